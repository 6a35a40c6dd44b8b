# ============================================================================
# stage_netlist.tcl   Netlist of a saved stage, for flat timing inside the flow
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(NETLIST_STAGE)
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $::env(NETLIST_OUT)
