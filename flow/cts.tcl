# ============================================================================
# cts.tcl   Clock trees, timing repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)
read_timing
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins
# Left on the net, the SRAMs would get a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net for the build and
# are hung on the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend held $iterm $net
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $held] / 2}] SRAM clock pins held off the tree"

# ---------------------------------------------------------------- trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
                     -buf_list $::env(CTS_BUFFERS) \
                     -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
                     -max_skew $::env(CTS_MAX_SKEW)

# ---------------------------------------------------------------- clock gates
# The tree takes a clock gate's input as a leaf, so the gate's own delay
# and its subtree come on top of the other leaves. An ICGx1 driving its
# subtree's first buffer 17 to 25 um away took 55 to 70 ps at SS, and the
# registers behind the junctions' gates were clocked up to 40 ps after
# the others at FF, which took hold cells on every link into them (run
# top-25). The gates take CLOCK_GATE_CELL once the tree is built.
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  puts "$resized clock gates take $::env(CLOCK_GATE_CELL)"
}

# A clock of a few registers may be left with none, and its port then drives
# the registers directly. One buffer is put in as the tree.
foreach port [get_ports -quiet $::env(CLOCK_PORTS)] {
  set net [$block findNet [get_full_name $port]]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
                  -buffer_name clkbuf_[$net getName]_root -net_name clknet_[$net getName]_root
    puts "clock [$net getName]: buffer put in ahead of $sinks sinks"
  }
}

# ---------------------------------------------------------------- hang the SRAMs
# Each SRAM gets a strong buffer of its own beside its clock pins (25 fF
# each). The buffer is fed from the net of its clock's tree that brings the
# SRAM's arrival nearest to the registers' mean less SRAM_CLOCK_LEAD, which
# eases hold at the SRAM inputs. A leaf net alone left the far columns on
# 100 um of bare wire, over 250 ps late. The nearest few nets of each level
# of the tree are tried, and each try is timed.
proc tree_levels {net level} {
  set found [list $net $level]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]] ||
        [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[tree_levels [$out getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return {}
}

proc register_arrivals {nets} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set gap [dbu $::env(PIN_ACCESS_GAP)]
set tries $::env(SRAM_CLOCK_TRIES)
estimate_parasitics -placement

set by_macro [dict create]
foreach {iterm root} $held {
  dict lappend by_macro [[$iterm getInst] getName] $iterm $root
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A buffer that takes a long wire off the trunk slows every register
# behind it: hung at the SRAMs, the partition's ten buffers raised the
# registers' mean arrival at SS from 182 to 232 ps, and the top built its
# tree 80 ps deeper to match (runs part-21 and top-27). Each SRAM's aim
# is therefore taken from the registers' arrivals before any SRAM is
# hung, and a tap that moves their mean by more than SRAM_TRUNK_RISE is
# passed over.
set first_means [dict create]
set serial 0
dict for {name pins} $by_macro {
  lassign $pins first root
  set macro [$block findInst $name]
  set levels [tree_levels $root 0]
  set arrivals [register_arrivals [dict keys $levels]]
  if {[llength $arrivals] == 0} {
    error "no registers found on the tree of [$root getName] for $name"
  }
  set mean_now [mean $arrivals]
  if {![dict exists $first_means [$root getName]]} {
    dict set first_means [$root getName] $mean_now
  }
  set target [expr {[dict get $first_means [$root getName]] - $::env(SRAM_CLOCK_LEAD)}]

  # The buffer stands just outside the macro's pin-access gap.
  lassign [$first getAvgXY] found px py
  set bx [expr {[[$macro getBBox] xMin] - $gap - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$serial]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$serial]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach {iterm net} $pins {
    $iterm connect $sram_net
  }
  incr serial

  # Candidates: the nearest nets of each level.
  set ranked [dict create]
  dict for {net level} $levels {
    set xy [driver_xy $net]
    if {[llength $xy] == 0} {
      continue
    }
    lassign $xy dx dy
    dict lappend ranked $level [list [expr {abs($dx - $bx) + abs($dy - $py)}] $net]
  }
  # The buffer is tried at each place of SRAM_CLOCK_PLACES: beside the SRAM
  # (sram) and beside the tapped net's driver (tap). Beside the driver it
  # takes the long wire on its own strong output, and the tree's upper nets
  # reach the SRAM up to SRAM_CLOCK_LEAD ahead of the registers. An empty
  # SRAM_TRUNK_RISE passes no tap over for its rise of the registers' mean.
  set best ""
  set best_gap 1e12
  set least ""
  set least_rise 1e12
  dict for {level entries} $ranked {
    foreach entry [lrange [lsort -real -index 0 $entries] 0 [expr {$tries - 1}]] {
      set net [lindex $entry 1]
      foreach place $::env(SRAM_CLOCK_PLACES) {
        if {$place eq "sram"} {
          set location [list $bx $py]
        } else {
          set location [driver_xy $net]
        }
        $buffer setLocation {*}$location
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/[[$first getMTerm] getName]] arrival_max_rise]
        set rise [expr {[mean [register_arrivals [dict keys $levels]]] - $mean_now}]
        puts [format "    try %-28s level %d, %-4s %6.1f ps, registers %+5.1f ps" [$net getName] $level $place $arrival $rise]
        if {($::env(SRAM_TRUNK_RISE) eq "" || $rise <= $::env(SRAM_TRUNK_RISE)) && abs($arrival - $target) < $best_gap} {
          set best_gap [expr {abs($arrival - $target)}]
          set best [list $net $arrival $level $place $location]
        }
        if {$rise < $least_rise} {
          set least_rise $rise
          set least [list $net $arrival $level $place $location]
        }
        [$buffer findITerm A] disconnect
      }
    }
  }
  if {$best eq ""} {
    set best $least
  }
  lassign $best net arrival level place location
  $buffer setLocation {*}$location
  [$buffer findITerm A] connect $net
  puts [format "  %-48s on %-28s level %d, %-4s %6.1f ps against %6.1f ps" $name [$net getName] $level $place $arrival $target]
}
global_connect

# ---------------------------------------------------------------- repair
# The port budgets now count from the tree's mean arrival, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# ---------------------------------------------------------------- scan order
# Chains stitched by place cross the tree's branches freely, and each climb
# in clock arrival from one flop to the next took hold cells in shift. The
# chains keep their flops and ports and are reordered along the tree.
source [file dirname [info script]]/scan_order.tcl
reorder_scan_chains $::env(SCAN_ORDER_STEP) $::env(SCAN_NO_END) $build_dir/reports/scan_order.txt \
                    $build_dir/reports/scan_chains.txt
estimate_parasitics -placement
hold_inputs_deferred

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold repair may use the kit's delay cells, which the platform bars
# elsewhere. One is worth two or three buffers at the fast corner.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
set_dont_use $::env(HOLD_CELLS)
hold_inputs_restored

# ---------------------------------------------------------------- legalise
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_stage

save_stage
