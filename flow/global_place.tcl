# ============================================================================
# global_place.tcl   Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
read_timing
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ---------------------------------------------------------------- placement
global_placement -timing_driven -routability_driven \
                 -density $::env(PLACE_DENSITY) \
                 -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_stage

save_stage
