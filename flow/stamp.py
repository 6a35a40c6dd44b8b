#!/usr/bin/env python3
# ============================================================================
# stamp.py   Checksum of a stage's inputs, rewritten only on change
# ============================================================================

import hashlib
import sys
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | NAME=VALUE]...")
    stamp = Path(sys.argv[1])

    lines = []
    for item in sys.argv[2:]:
        # A long setting is no file name at all.
        try:
            path = Path(item)
            is_file, exists = path.is_file(), path.exists()
        except OSError:
            is_file, exists = False, False
        if is_file:
            lines.append(f"file {item} {file_digest(path)}")
        elif "=" in item and not exists:
            lines.append(f"value {item}")
        else:
            sys.exit(f"stamp.py: input {item} is missing")
    text = "\n".join(lines) + "\n"

    # The stamp's date moves only when the content does, so make reruns a
    # stage on a change of its inputs and never on a touch.
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
