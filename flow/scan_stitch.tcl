# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location after global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
set block [ord::get_db_block]

# ---------------------------------------------------------------- clock domains
# A flop's domain is the clock port found behind its CLK pin, through
# buffers, inverters and clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains are laid out from the edge that holds the scan ports: along the
# edge is "across" and away from it is "depth".
set port_edge $::env(SCAN_PORT_EDGE)

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$port_edge eq "west"} {
    dict lappend flops $clock [list $inst $x $y]
  } else {
    dict lappend flops $clock [list $inst $y $x]
  }
}

# ---------------------------------------------------------------- order
# Each domain's flops are cut into bands of equal count along the port
# edge, one band a chain. A band is walked away from the edge along one
# half and back along the other, up one column and down the next, so that
# both ends of every chain lie near the scan ports.
proc serpentine {entries column_width outward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst depth across
    set column [expr {int($depth / $column_width)}]
    set key [expr {$column % 2 ? -$across : $across}]
    lappend keyed [list [expr {$outward ? $column : -$column}] $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc band_order {entries column_width} {
  set half [expr {[llength $entries] / 2}]
  set lower [serpentine [lrange $entries 0 [expr {$half - 1}]] $column_width 1]
  set upper [serpentine [lrange $entries $half end] $column_width 0]
  return [concat $lower $upper]
}

# A chain that ends on a synchronizer's first stage would take its scan
# output from a node that may be metastable, so the nearest flop before it
# that is no such stage takes the end instead.
proc keep_off_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index == $last} {
    return $chain
  }
  set keeper [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $keeper]
}

set column_width [dbu $::env(SCAN_COLUMN_WIDTH)]
set chains [dict create]
foreach {clock indexes} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "no flops on clock $clock"
  }
  set entries [lsort -integer -index 2 [dict get $flops $clock]]
  set count [llength $indexes]
  set total [llength $entries]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set chain [band_order [lrange $entries $first $last] $column_width]
    dict set chains [lindex $indexes $band] [keep_off_end $chain $::env(SCAN_NO_END)]
  }
}

# ---------------------------------------------------------------- stitch
# scan_in[k] feeds the first flop, each QN feeds the next SI, and the last
# QN takes over scan_out[k], or its port buffer, from the RTL's tie-low.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return [$bterm getNet]
}

proc sole_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc link_chain {chain entry_net} {
  set previous $entry_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# A spliced chain goes in ahead of a sink that the RTL already feeds, a
# cell pin (instance/pin) or a port: the chain takes the sink's net as its
# input, and the sink moves to the chain's last flop.
set splices [dict create {*}$::env(SCAN_SPLICE)]

proc splice_sink {spec} {
  if {[string first / $spec] >= 0} {
    lassign [split $spec /] inst_name pin_name
    return [[$::block findInst $inst_name] findITerm $pin_name]
  }
  return [$::block findBTerm $spec]
}

set report [open $::build_dir/reports/scan_chains.txt w]
dict for {index chain} $chains {
  if {[dict exists $splices $index]} {
    set sink [splice_sink [dict get $splices $index]]
    if {$sink eq "NULL"} {
      error "splice point [dict get $splices $index] of chain $index is missing"
    }
    set entry_net [$sink getNet]
    $sink disconnect
    $sink connect [link_chain $chain $entry_net]
    # A DEF reader joins a net and a port of one name, so the net that now
    # enters the chain gives up the port's name.
    if {[string first / [dict get $splices $index]] < 0 && [$entry_net getName] eq [$sink getName]} {
      $entry_net rename scan_splice_$index
    }
  } else {
    set last_net [link_chain $chain [port_net "scan_in\[$index\]"]]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_driver [sole_driver [$out_bterm getNet]]
    if {$out_driver eq "NULL"} {
      error "scan_out\[$index\] has no driver"
    }
    set buffer_input [[$out_driver getInst] findITerm A]
    if {$buffer_input ne "NULL"} {
      $buffer_input disconnect
      $buffer_input connect $last_net
    } else {
      $out_bterm disconnect
      $out_bterm connect $last_net
    }
  }

  puts $report "chain $index [llength $chain] flops"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "chain %d: %5d flops" $index [llength $chain]]
}
close $report

# ---------------------------------------------------------------- tie cells
# Tie cells and nets that drove only the scan outputs go.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm L]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ---------------------------------------------------------------- checks
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops have no scan input"
}

save_stage
