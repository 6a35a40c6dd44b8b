# ============================================================================
# eco.tcl   Timing repair on the routed layout's extracted wires
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)
set ::clock_tree_built 1
read_timing
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_guides $build_dir/5_1_grt.guide
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ---------------------------------------------------------------- before
# The routed stage's own extraction is read, because extracting here would
# drop the router's patches from the layout that this stage saves.
read_spef $build_dir/[file rootname [file tail $::env(PREVIOUS)]].spef

# ---------------------------------------------------------------- partition budgets
# Every partition pin carries the time that flat timing of the previous
# stage, with the routed partition, gives it to gain against its budget less
# BUDGET_GUARD ps (flow/budget_guard.py; below 0 where it is well inside).
# Each becomes a bound of this session: inputs take a maximum delay to the
# pin for the late budget and a minimum delay to it for the early one,
# outputs a maximum delay from the pin for the late budget and, where
# needed (below), a minimum delay from it for the promised minimum delay.
# A bound is first set at the clock's period (or 0, the hold check's own
# edge), where the pin's slack is read, and then moved by that slack, the
# gain and the repair's margin, so that the repair's margin is reached
# only with the gain made, and a hold cell
# on a path near its late budget is seen to take setup. A bound to a pin
# replaces the pin's own check, so it is never looser than that check: it
# stays at the period (or 0) where the pin is further inside its budget
# than its slack. The bounds live in this session only; the constraints
# are unchanged.
#
# A bound from an output pin starts every path there and cuts the paths
# from the partition's clock through it (STA-3441). Under the maximum delay
# alone, an output pin's hold goes unchecked in these sessions: on the
# layout of run top-37's 5_2_drt, u_part4/halo_s_tx_data[14] had no
# minimum path under the bound and +40.1 ps of hold slack at the fast
# corner without it. An output pin that must gain time at its promised
# minimum delay, or whose own hold check reads below the repair's margin,
# therefore takes a minimum delay from the pin as well, set with
# -ignore_clock_latency: the path then starts at 0 on the pin and ends at
# the register's hold time, so one value serves both corners (with the
# capture clock's latency in it, a value read at the fast corner asked the
# slow corner for the difference of the two latencies, and the repair put
# 1,100 more hold cells on these paths in a trial of 5_3_eco). The value
# is read at the fast corner, where the figures are taken, and stands at
# least where the pin's own hold check stood: the pin's slack through it
# is read before any bound is set, and a path from the pin has slack under
# a bound of V equal to its slack under 0 less V.
proc path_slack {pin side from {corner {}}} {
  set options [list -path_delay $side [expr {$from ? "-from" : "-to"}] $pin -group_path_count 1]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    error "no $side path [expr {$from ? "from" : "to"}] [get_full_name $pin] for its budget bound"
  }
  return [get_property [lindex $paths 0] slack]
}
proc through_slack {pin side corner} {
  set paths [find_timing_paths -path_delay $side -through $pin -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path through [get_full_name $pin] at the $corner corner for its budget bound"
  }
  return [get_property [lindex $paths 0] slack]
}
proc set_bound {kind pin value} {
  switch $kind {
    in_late   { set_max_delay $value -to $pin }
    out_late  { set_max_delay $value -from $pin }
    in_early  { set_min_delay $value -to $pin }
    out_early { set_min_delay $value -ignore_clock_latency -from $pin }
    default   { error "budget bound: unknown kind $kind" }
  }
}
if {$::env(BUDGET_GUARD) ne ""} {
  set guard_file $build_dir/guard/[file rootname [file tail $::env(PREVIOUS)]].guard.tcl
  source $guard_file
  set period [get_property [get_clocks clk] period]
  set start [dict create in_late $period out_late $period in_early 0 out_early 0]
  set fast [lindex $::env(CORNERS) end]
  # Each output pin's own hold slack, before any bound cuts it.
  set own_hold [dict create]
  set left_out 0
  foreach entry $::budget_guard {
    lassign $entry name kind gain
    if {$kind eq "out_early"} {
      set own [through_slack [get_pins $name] min $fast]
      if {$gain > 0 || $own < $::env(ECO_HOLD_MARGIN)} {
        dict set own_hold $name $own
      } else {
        incr left_out
      }
    }
  }
  set pins {}
  foreach entry $::budget_guard {
    lassign $entry name kind gain
    if {$kind eq "out_early" && ![dict exists $own_hold $name]} {
      continue
    }
    set pin [get_pins $name]
    if {[llength $pin] != 1 || ![dict exists $start $kind]} {
      error "budget bound: $name ($kind) names [llength $pin] pins"
    }
    set_bound $kind $pin [dict get $start $kind]
    lappend pins [list $pin $kind $gain]
  }
  set counts [dict create in_late {0 0} out_late {0 0} in_early {0 0} out_early {0 0}]
  set bounds {}
  foreach item $pins {
    lassign $item pin kind gain
    if {$kind eq "out_early"} {
      set own [dict get $own_hold [get_full_name $pin]]
      set value [expr {[path_slack $pin min 1 $fast] + max($gain - $::env(ECO_HOLD_MARGIN), -$own)}]
      set binding [expr {$gain > 0}]
    } elseif {$kind eq "in_early"} {
      set value [expr {[path_slack $pin min 0] + $gain - $::env(ECO_HOLD_MARGIN)}]
      set value [expr {max(0.0, $value)}]
      set binding [expr {$value > 0.0}]
    } else {
      set value [expr {$period - [path_slack $pin max [expr {$kind eq "out_late"}]] - $gain + $::env(ECO_SETUP_MARGIN)}]
      set binding [expr {$value < $period}]
      set value [expr {min($period, $value)}]
    }
    lappend bounds [list $kind $pin $value]
    lassign [dict get $counts $kind] all tight
    dict set counts $kind [list [incr all] [expr {$tight + ($binding && $gain > 0)}]]
  }
  foreach bound $bounds {
    set_bound {*}$bound
  }
  dict for {kind pair} $counts {
    puts "partition budget bounds, $kind: [lindex $pair 0] pins, [lindex $pair 1] to gain time ($guard_file)"
  }
  puts "partition budget bounds, out_early: $left_out output pins left to their own hold check's cut (no gain to make,\
        own hold slack at or above the margin)"
}

# ---------------------------------------------------------------- input setup
# The top's input budgets count from the register nearest the mean clock
# arrival. Flat timing chooses it over both levels' registers, whose mean
# the partitions' flops move later: in run top-40 flat timing launched the
# inputs from a junction register at 558.5 ps at SS, where this session
# launched them from an egress register at 527.1 ps, and in_valid read
# +23.0 ps of setup flat against +54.4 ps here. With ECO_PORT_SETUP_MARGIN
# set, each input's maximum delay is raised by that much for this session,
# so that the repair keeps its margin against the later reference too.
if {[info exists ::env(ECO_PORT_SETUP_MARGIN)] && $::env(ECO_PORT_SETUP_MARGIN) > 0} {
  set raised 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $::env(CLOCK_PORTS)} {
      continue
    }
    with_output_to_variable report [list report_checks -from $port -path_delay max]
    if {![regexp {\(input port clocked by (\S+)\)} $report -> clock]} {
      continue
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $report -> budget]} {
      error "no input external delay found in the setup path from $name"
    }
    set_input_delay -max [expr {$budget + $::env(ECO_PORT_SETUP_MARGIN)}] {*}[at_mean_arrival $clock] $port
    incr raised
  }
  puts "$raised inputs' maximum delays raised by $::env(ECO_PORT_SETUP_MARGIN) ps for the setup repair"
}

set setup_missed 0
set hold_missed 0
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set setup [sta::worst_slack -max -scene $scene]
  set hold  [sta::worst_slack -min -scene $scene]
  puts [format "routed, %-4s setup %7.1f ps, hold %7.1f ps" $scene $setup $hold]
  set setup_missed [expr {$setup_missed || $setup < $::env(ECO_SETUP_MARGIN)}]
  set hold_missed  [expr {$hold_missed || $hold < $::env(ECO_HOLD_MARGIN)}]
}

# Each net's pins and their places, to find the nets that the repair touches.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# ---------------------------------------------------------------- clock slew
# Clock buffers whose register pins read over ECO_CLOCK_SLEW at the slow
# corner take ECO_CLOCK_BUFFER.
set clock_drivers {}
if {$::env(ECO_CLOCK_SLEW) > 0} {
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ||
        [get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $cell ref_name]] && [get_property $cell ref_name] ne $::env(ECO_CLOCK_BUFFER)} {
        dict set clock_drivers [get_full_name $cell] 1
      }
    }
  }
}
puts "[dict size $clock_drivers] clock buffers over the slew target"

# ---------------------------------------------------------------- hold cells
# A hold cell whose output slew at the slow corner exceeds ECO_HOLD_SLEW on
# the routed wires takes the next stronger hold cell. The repair of design
# rules passes them by: hold16435, which the global route's repair put on
# in_ready, read 317.6 ps here and 321.4 ps at sign-off, against the 320 ps
# of Liberty (run top-13). They are found before the repair, while the
# routed wires' extraction still holds for every net.
set weak_hold {}
if {$::env(ECO_HOLD_SLEW) > 0} {
  foreach inst [$block getInsts] {
    set index [lsearch -exact $::env(HOLD_CELLS) [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $::env(HOLD_CELLS)] - 1} {
      continue
    }
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {[get_property $output slew_max] > $::env(ECO_HOLD_SLEW)} {
      lappend weak_hold [list [$inst getName] [lindex $::env(HOLD_CELLS) [expr {$index + 1}]]]
    }
  }
}
puts "[llength $weak_hold] hold cells over the slew target: [lmap entry $weak_hold {lindex $entry 0}]"

# ---------------------------------------------------------------- port buffers
# Every switching port must meet a buffer or an inverter, never logic. The
# repairs leave most ports so. Each one left meeting logic or a register
# gets a buffer of its own here, once no later repair can remove it.
proc only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![regexp $::env(PORT_BUFFER_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::env(CLOCK_PORTS) &&
      ![only_buffers $net]} {
    lappend bare $bterm
  }
}
puts "[llength $bare] ports meet logic"

# ---------------------------------------------------------------- hold chains
# The hold cells between an input port and the first pin that is not a
# buffer or hold cell of a single load, port buffers passed through. The
# repair's buffers count as hold cells (a BUFx2 ahead of the port buffer of
# ld_data[87], run part-15).
proc hold_chain {port} {
  set chain {}
  set net [get_nets -quiet -of_objects $port]
  while {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set master [get_property $cell ref_name]
    if {$master in $::env(HOLD_CELLS) || [string match hold* [get_full_name $cell]]} {
      lappend chain $cell
    } elseif {![string match port_buffer_* [get_full_name $cell]]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $chain
}

# A cell's larger delay of rise and fall on the minimum paths.
proc cell_delay_min {cell} {
  set input  [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {max($rise, $fall)}]
}

# ---------------------------------------------------------------- repair
# Setup is repaired only where it fails, so that the repair does not trade
# the slack of met paths for area on a routed layout.
if {$setup_missed || $hold_missed || [llength $bare] > 0 || $::env(ECO_SLEW_MARGIN) > 0 || [dict size $clock_drivers] > 0 ||
    [llength $weak_hold] > 0} {
  set before [net_pins]
  global_route -start_incremental
  foreach name [dict keys $clock_drivers] {
    replace_cell [get_cells $name] $::env(ECO_CLOCK_BUFFER)
  }
  foreach entry $weak_hold {
    replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
  }
  set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set buffered {}
  foreach bterm $bare {
    set net [$bterm getNet]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    # A buffer and its net must not share a name, which the written netlist
    # would declare twice.
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
                    -buffer_name port_buffer_$base -net_name port_$base]
    } else {
      # The port leaves its net for a new one behind the buffer. The port's
      # net must keep the port's name, because a DEF reader joins a net and
      # a port of one name, which would close a loop through the buffer.
      $net rename port_$base
      set outer [odb::dbNet_create $block $name]
      if {$outer eq "NULL"} {
        error "no net can take the name of port $name"
      }
      set buffer [odb::dbInst_create $block $port_buffer port_buffer_$base]
      $bterm disconnect
      $bterm connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
      lassign [$bterm getFirstPinLocation] found px py
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      set buffer [$buffer getName]
    }
    lappend buffered $buffer
  }
  global_connect
  puts "[llength $buffered] ports given a buffer of their own"

  # A port buffer adds its own delay to a path that met setup before, as on
  # the top's out_ready (+19.3 ps routed, -25.9 ps after its buffer).
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[sta::worst_slack -max -scene $scene] < $::env(ECO_SETUP_MARGIN)} {
      set setup_missed 1
    }
  }
  # The functional constraints hold ECO_CASE_PORTS (scan_en) at 0, and the
  # timer then gives their nets no slew. Sign-off judges those slews all
  # the same (456 ps on 228 scan enable pins at SS in run top-09, where
  # the flow read 189 ps), so they are freed while slew and load are
  # repaired.
  proc repair_limits {} {
    if {$::env(ECO_SLEW_MARGIN) <= 0} {
      return
    }
    foreach port $::env(ECO_CASE_PORTS) {
      unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -case_ports
    foreach port $::env(ECO_CASE_PORTS) {
      set_case_analysis 0 [get_ports $port]
    }
  }
  repair_limits
  # The setup repair's buffering can leave a weak driver on a long net: in
  # run top-39's last round it put 258 buffers in for 0.4 ps short of the
  # margin, and rebuffer2149 (INVx1) then drove unload_low_join_56/B at
  # 390 and 402 ps against the 320 ps limit, which sign-off failed. Slew and
  # load are therefore repaired again after it.
  if {$setup_missed} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    repair_limits
  }
  # Port budgets count from one register's clock arrival, the one nearest
  # the mean (constraints, /opt/signoff/sdc.tcl at_mean_arrival). With both
  # corners loaded the register is chosen over both; sign-off loads one
  # corner at a time and chooses the fast corner's own. In run top-12 that
  # moved the inputs' launch 11.8 ps or more earlier at FF than the flow
  # read, and scan_in[33] missed hold by 3.6 ps at sign-off while the flow
  # read +8.2 ps. For the hold repair, the inputs' minimum delays are
  # lowered by ECO_PORT_HOLD_MARGIN against the same reference.
  if {$::env(ECO_PORT_HOLD_MARGIN) > 0} {
    set lowered 0
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $::env(CLOCK_PORTS)} {
        continue
      }
      with_output_to_variable report [list report_checks -from $port -path_delay min]
      if {![regexp {\(input port clocked by (\S+)\)} $report -> clock]} {
        continue
      }
      # Each input keeps its own minimum delay from the constraints, less
      # the margin.
      if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $report -> budget]} {
        error "no input external delay found in the hold path from $name"
      }
      set_input_delay -min [expr {$budget - $::env(ECO_PORT_HOLD_MARGIN)}] {*}[at_mean_arrival $clock] $port
      incr lowered
    }
    puts "$lowered inputs' minimum delays lowered by $::env(ECO_PORT_HOLD_MARGIN) ps for the hold repair"
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      if {[sta::worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
        set hold_missed 1
      }
    }
  }
  # Port buffers stand at their pins. Left free, the hold repair turns one
  # into a hold cell, whose weak output then drives the wire to the port
  # register (346 ps of slew at sign-off on a halo input 90 um from its
  # register, run part-14). Kept as they are, the repair adds its cells
  # beside the register.
  if {$hold_missed} {
    set port_buffers [get_cells -quiet port_buffer_*]
    if {[llength $port_buffers] > 0} {
      set_dont_touch $port_buffers
    }
    unset_dont_use $::env(HOLD_CELLS)
    # Under the budget bounds, a first pass keeps every setup check, so that
    # a hold cell for a near partition goes where it takes no far
    # partition's budget; the second cures what is left at any cost.
    if {$::env(BUDGET_GUARD) ne ""} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -skip_cell_moves
    set_dont_use $::env(HOLD_CELLS)
    if {[llength $port_buffers] > 0} {
      unset_dont_touch $port_buffers
    }
  }

  # The repair chooses its cells from a few fixed delays and pads an input
  # up to one cell past its aim (ld_data[93] took an HB3, an HB2 and an HB1
  # where the HB3 and the HB1 served, run part-14). Each input's chain of
  # hold cells then gives back, largest first, every cell whose delay at
  # the fast corner its hold slack can spare above ECO_HOLD_MARGIN with
  # ECO_HOLD_TRIM in hand. An input without a hold check keeps its cells.
  if {$::env(ECO_HOLD_TRIM) > 0} {
    set removed 0
    set given_back 0.0
    foreach port [all_inputs] {
      if {[get_full_name $port] in $::env(CLOCK_PORTS)} {
        continue
      }
      set chain [hold_chain $port]
      while {[llength $chain] > 0} {
        set end [lindex [get_pins -of_objects [lindex $chain end] -filter "direction == output"] 0]
        set slack [get_property $end slack_min]
        if {$slack > 1e6} {
          break
        }
        set spare [expr {$slack - $::env(ECO_HOLD_MARGIN) - $::env(ECO_HOLD_TRIM)}]
        set choice {}
        set choice_delay 0.0
        foreach cell $chain {
          set delay [cell_delay_min $cell]
          if {$delay <= $spare && $delay > $choice_delay} {
            set choice $cell
            set choice_delay $delay
          }
        }
        if {$choice eq ""} {
          break
        }
        remove_buffers [get_full_name $choice]
        incr removed
        set given_back [expr {$given_back + $choice_delay}]
        set chain [hold_chain $port]
      }
    }
    puts [format "%d hold cells given back on the inputs, %.1f ps at the fast corner" $removed $given_back]
  }
  detailed_placement
  check_placement -verbose

  # Nets whose pins were changed or moved lose their wires and are routed
  # again; all others keep theirs.
  set after [net_pins]
  set touched 0
  dict for {name entries} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "$touched nets touched by the repair"
  global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion.rpt

  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  set drc_report $build_dir/reports/$stage.drc.rpt
  file delete -force $drc_report
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                 -output_drc $drc_report -verbose 1

  # A call that stops with a few markers left goes on from its own wires
  # in the next (run top-28: 24 markers over u_part1 after the second
  # repair's 174 hold cells).
  for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
    drt::check_drc -output_file $drc_report
    set handle [open $drc_report]
    set left [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$left == 0} {
      break
    }
    puts "detailed route called again on $left markers"
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                   -output_drc $drc_report -verbose 1
  }
} else {
  puts "routed timing meets its margins, nothing to repair"
}

# ---------------------------------------------------------------- checks
set drc_report $build_dir/reports/$stage.drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
if {$markers > 0 || $faults > 0} {
  write_db  $build_dir/$stage.rejected.odb
  write_def $build_dir/$stage.rejected.def
  error "the repair's route left $markers markers and $faults wiring faults"
}

# ---------------------------------------------------------------- results
# Saved ahead of extraction, which drops the router's patches.
save_stage
read_extracted
report_stage
