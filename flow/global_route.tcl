# ============================================================================
# global_route.tcl   Global route, repair on its wires, antennas
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)
set ::clock_tree_built 1
read_timing
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
file mkdir $build_dir/reports

# ---------------------------------------------------------------- kept for the parent
# Boxes of a layer that this level's wires leave to the level above, as
# layer x0 y0 x1 y1 in microns. The blockages keep the wide-metal spacing
# from the supply straps on that layer, which the router checks them
# against, and leave the level's own pins on it free. The final stage
# takes them out again.
set block [ord::get_db_block]
foreach {name x0 y0 x1 y1} $::env(PARENT_RESERVE) {
  set layer [[ord::get_db_tech] findLayer $name]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          set gap [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
          lappend straps [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                               [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
      }
    }
  }
  # Pins on the layer are kept free in runs, since the router holds the
  # blockage to the wide-metal spacing and no blockage fits between two.
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && ![[$bterm getNet] isSpecial]} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set runs {}
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin px0 py0 px1 py1
    if {[llength $runs] > 0 && $py0 - [lindex $runs end 3] < 4 * [$layer getPitch]} {
      lset runs end 0 [expr {min([lindex $runs end 0], $px0)}]
      lset runs end 2 [expr {max([lindex $runs end 2], $px1)}]
      lset runs end 3 [expr {max([lindex $runs end 3], $py1)}]
    } else {
      lappend runs $pin
    }
  }
  foreach run $runs {
    lassign $run px0 py0 px1 py1
    set gap [$layer getSpacing [expr {min($px1 - $px0, $py1 - $py0)}] [expr {max($px1 - $px0, $py1 - $py0)}]]
    lappend straps [list [expr {$px0 - $gap}] [expr {$py0 - $gap}] [expr {$px1 + $gap}] [expr {$py1 + $gap}]]
  }
  set pieces [carve [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] $straps]
  foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
  }
  puts "$name kept for the parent in [llength $pieces] blockages"
}

# ---------------------------------------------------------------- capacity
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ---------------------------------------------------------------- route
set congestion $build_dir/reports/$stage.congestion.rpt
# The router writes its congestion report only where some gcell edge ends
# over capacity (run part-26: none after the first route, and no file). A
# report left from an earlier run would then be read as this one's, so each
# call deletes it first. With no report written, a full route's final table
# or overflow line must say zero, or the stage stops; an incremental pass
# prints neither, so its result is undecided (returns 0) and the caller
# routes again in full.
proc route_globally {args} {
  file delete -force $::congestion
  utl::teeStringBegin
  global_route -congestion_report_file $::congestion {*}$args
  set text [utl::teeStringEnd]
  if {[file exists $::congestion]} {
    return 1
  }
  if {"-end_incremental" in $args} {
    puts "global_route $args: no congestion report written and no overflow figure printed; undecided"
    return 0
  }
  set total [regexp -all -inline -line {^Total\s+[0-9]+\s+[0-9]+\s+\S+\s+([0-9]+) / +([0-9]+) / +([0-9]+)\s*$} $text]
  set lines [regexp -all -inline {Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges} $text]
  if {[llength $total] > 0} {
    set said [lindex $total end]
  } elseif {[llength $lines] > 0} {
    set said [lindex $lines end-1]
  } else {
    error "global_route $args wrote no congestion report and printed no overflow figure"
  }
  if {$said != 0} {
    error "global_route $args wrote no congestion report but printed an overflow of $said tracks"
  }
  puts "global_route $args: no congestion report written; the router prints an overflow of 0"
  return 1
}
# Rounds against congestion run to their limit, rather than ending once two
# rounds gain little, which left a few edges a track over.
route_globally -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "before repair, %-4s setup %7.1f ps, hold %7.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# ---------------------------------------------------------------- repair
global_route -start_incremental
hold_inputs_deferred
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# A level may repair hold on the placement estimate (HOLD_ESTIMATE), where
# the global routes' estimate reads its clock tree later than the routed
# wires do (dcv_top.mk).
if {$::env(HOLD_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
}
# Hold repair may use the kit's delay cells, which the platform bars
# elsewhere. One is worth two or three buffers at the fast corner.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
set_dont_use $::env(HOLD_CELLS)
hold_inputs_restored
detailed_placement
check_placement -verbose
set decided [route_globally -end_incremental]

# The incremental pass can leave a few edges a track over. Where it leaves
# more than ROUTE_AGAIN_EDGES, or any further over than the limit, a full
# route starts from the repaired netlist. The congestion report counts
# against the adjusted capacity, so an edge one track over still has free
# tracks of the share held back. More edges, or any edge further over,
# stop the flow ahead of detailed routing.
proc overflow_edges {report} {
  # No report: route_globally has read a zero overflow from the router.
  if {![file exists $report]} {
    return {0 0}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set excess 0
  foreach {match over} [regexp -all -inline {congestion:([0-9]+)} $text] {
    set excess [expr {max($excess, $over)}]
  }
  return [list [regexp -all -line {^violation type:} $text] $excess]
}
lassign [overflow_edges $congestion] edges excess
if {!$decided || $edges > $::env(ROUTE_AGAIN_EDGES) || $excess > $::env(ROUTE_EXCESS_LIMIT)} {
  if {![route_globally -congestion_iterations 100 -verbose]} {
    error "the full global route gave no decided overflow figure"
  }
}
lassign [overflow_edges $congestion] edges excess
puts "gcell edges over the adjusted capacity: $edges, by up to $excess tracks"
if {$edges > $::env(ROUTE_EDGE_LIMIT) || $excess > $::env(ROUTE_EXCESS_LIMIT)} {
  write_db $build_dir/$stage.rejected.odb
  error "global route leaves $edges gcell edges over capacity, by up to $excess tracks"
}

# ---------------------------------------------------------------- antennas
# ASAP7's technology LEF has no antenna rules, so any violation found here
# means the rules were changed under the flow.
set antennas [check_antennas -report_file $build_dir/reports/5_1_grt.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# ---------------------------------------------------------------- results
estimate_parasitics -global_routing
report_stage
write_guides $build_dir/5_1_grt.guide

save_stage
