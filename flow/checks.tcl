# ============================================================================
# checks.tcl   Gate on constraints, macro placement and supply pins
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $stage
set block [ord::get_db_block]
set faults {}

# ---------------------------------------------------------------- constraints
# Every query of the constraints must find something. The queries are
# wrapped while the file is read, so that an empty one is caught even
# where the command that uses it accepts an empty list.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::unchecked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_timing
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
foreach item $unmatched {
  lappend faults "constraint matches nothing: $item"
}

if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose]} {
  lappend faults "timing set-up has unconstrained endpoints, unclocked registers or loops"
}

# ---------------------------------------------------------------- macros
# Macros must be fixed, inside the core, in an allowed orientation and clear
# of each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance is on a supply net, and the grid
# reaches each of them.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  lappend faults "$open_pins supply pins are not on a supply net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$::env(GRID_CHECK) -error_file $build_dir/reports/$stage.$net.grid.rpt} message]} {
    lappend faults "grid of $net: $message"
  }
}

# ---------------------------------------------------------------- verdict
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "[llength $faults] checks failed on $stage"
}
puts "checks of $stage passed: constraints, [llength $macros] macros, supplies"
