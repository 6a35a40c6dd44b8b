# ============================================================================
# conftest.py   Import paths for the model and the case generator
# ============================================================================

import sys
from pathlib import Path

TESTS = Path(__file__).resolve().parent

for folder in (TESTS.parent, TESTS):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))
