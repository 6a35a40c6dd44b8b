# ============================================================================
# netlist.tcl   Gate netlist of a layout, with estimated parasitics
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- names
# The scan splice leaves a net with the name of a port that now sits on
# another net (scan_out[39] at the top). The netlist writer would rename it
# in the netlist alone, and a SPEF written beside it would no longer match,
# so it is renamed in the database first.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set renamed "[regsub -all {\W} $name _]inner"
    $net rename $renamed
    puts "renamed net $name to $renamed, because it is not on port $name"
  }
}

# ---------------------------------------------------------------- netlist
# Taps, fill, decaps and end caps have no signal pin and no model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
puts "physical cells left out: $physical"
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  source $::env(CHECK_RC)
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
