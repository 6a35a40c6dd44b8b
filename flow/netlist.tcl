# ============================================================================
# netlist.tcl   Gate netlist of a stage, without physical-only cells
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $stage
set block [ord::get_db_block]

# ---------------------------------------------------------------- ports
# Ports named in DROP_PORTS leave the netlist, with their nets kept as
# wires, for a check against a reference that lacks them.
foreach name $::env(DROP_PORTS) {
  set dropped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name || [string match "$name\\\[*\\\]" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {$dropped == 0} {
    error "no port $name to drop"
  }
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
