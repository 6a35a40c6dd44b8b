# ============================================================================
# fill.tcl   Filler cells in every gap of the rows
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]

# ---------------------------------------------------------------- fill
# Taps and end caps stay where they are; fillers take every other site.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
