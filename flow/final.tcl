# ============================================================================
# final.tcl   Final database, netlist, extraction and timing report
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)

# ---------------------------------------------------------------- kept for the parent
# The routing blockages that kept areas free for the parent have done their
# work. The abstract states those areas itself.
foreach {name x0 y0 x1 y1} $::env(PARENT_RESERVE) {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [$box xMin] >= [dbu $x0] && [$box yMin] >= [dbu $y0] &&
        [$box xMax] <= [dbu $x1] && [$box yMax] <= [dbu $y1]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# ---------------------------------------------------------------- checks
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the filled layout"
}

# ---------------------------------------------------------------- outputs
# The database and DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out taps and fillers.
save_stage
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $build_dir/$stage.v

# ---------------------------------------------------------------- timing
# The constraints are read on the extraction, as sign-off reads them, so
# that the port budgets count from the register that sign-off takes.
# Read ahead of it, on no wires, they took another, and the top's inputs
# read up to 11 ps less hold than in the routed repair (run top-28).
read_extracted
set ::clock_tree_built 1
read_timing
report_stage
