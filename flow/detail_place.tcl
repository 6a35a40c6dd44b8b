# ============================================================================
# detail_place.tcl   Design repair and detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
read_timing
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
# scan_en is held at 0 in this mode, and its net needs a buffer tree all
# the same for shift.
repair_design -case_ports

# ---------------------------------------------------------------- legalise
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_stage

save_stage
