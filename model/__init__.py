# ============================================================================
# __init__.py   Reference model package
# ============================================================================

from .dcv_model import (
    egress_beats,
    ingest_beats,
    iterate,
    iterate_partition,
    kernel_beat,
    kernel_taps,
    mirror_index,
    parse_egress,
    parse_ingest,
    partition_frame,
    run_tile,
)
