# ============================================================================
# scan_order.tcl   Scan chains reordered along the built clock tree
# ============================================================================

# ---------------------------------------------------------------- chains
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan flop whose QN drives a net, through buffers and inverter pairs
# that a repair may have put on the link.
proc link_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {$inverted} {
        error "an odd number of inverters links [$inst getName] to a scan input"
      }
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc trace_scan_chains {} {
  set successor [dict create]
  set heads {}
  foreach inst [$::block getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set source [link_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      lappend heads $inst
    } elseif {[dict exists $successor [$source getName]]} {
      error "[$source getName] feeds two scan inputs"
    } else {
      dict set successor [$source getName] $inst
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    set current $head
    while {[dict exists $successor [$current getName]]} {
      set current [dict get $successor [$current getName]]
      lappend chain $current
    }
    lappend chains $chain
  }
  return $chains
}

# The chain's exit: the scan_out port, or the buffer that leads to it,
# that the last flop's QN drives.
proc leads_to_scan_out {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [leads_to_scan_out [$out getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc chain_exit {tail} {
  set net [[$tail findITerm QN] getNet]
  set exits {}
  foreach bterm [$net getBTerms] {
    lappend exits $bterm
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [leads_to_scan_out [$out getNet] 0]} {
      lappend exits $iterm
    }
  }
  if {[llength $exits] != 1} {
    error "the chain that ends on [$tail getName] has [llength $exits] exits"
  }
  return [lindex $exits 0]
}

# ---------------------------------------------------------------- order
# Flops on one leaf net of the tree come together, latest clock first. The
# leaf groups of a chain fall into bands of SCAN_ORDER_STEP ps by their
# clock arrival, taken latest first, and within a band in serpentine order
# of place, away from the scan ports and back on alternate bands. A shift
# path then climbs by at most one band's width plus its group's spread.
# The groups that hold the chain's first and last flops stay at the ends,
# near the ports.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc order_chain {chain step column_width port_edge} {
  set groups [dict create]
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $inst [clock_arrival $inst]]
  }
  set first_leaf [[[[lindex $chain 0] findITerm CLK] getNet] getName]
  set last_leaf  [[[[lindex $chain end] findITerm CLK] getNet] getName]

  set bands [dict create]
  set ends [dict create]
  dict for {leaf members} $groups {
    set sum 0.0
    set x 0
    set y 0
    foreach member $members {
      lassign $member inst arrival
      set sum [expr {$sum + $arrival}]
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $members]
    set mean [expr {$sum / $count}]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {$port_edge eq "west"} {
      set depth $x
      set across $y
    } else {
      set depth $y
      set across $x
    }
    set ordered [lmap member [lsort -real -decreasing -index 1 $members] {lindex $member 0}]
    if {$leaf eq $first_leaf || $leaf eq $last_leaf} {
      dict set ends $leaf $ordered
      continue
    }
    set band [expr {int(floor($mean / $step))}]
    dict lappend bands $band [list $ordered [expr {$depth / $column_width}] $across]
  }

  set order [dict get $ends $first_leaf]
  set outward 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set keyed {}
    foreach entry [dict get $bands $band] {
      lassign $entry members column across
      set key [expr {$column % 2 ? -$across : $across}]
      lappend keyed [list [expr {$outward ? $column : -$column}] $key $members]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $item 2]
    }
    set outward [expr {!$outward}]
  }
  if {$last_leaf ne $first_leaf} {
    lappend order {*}[dict get $ends $last_leaf]
  }
  return $order
}

# The largest rise of clock arrival from one flop to the next, and the
# count of rises over limit ps.
proc chain_rises {chain limit} {
  set worst -1e9
  set over 0
  set previous ""
  foreach inst $chain {
    set arrival [clock_arrival $inst]
    if {$previous ne ""} {
      set rise [expr {$arrival - $previous}]
      set worst [expr {max($worst, $rise)}]
      if {$rise > $limit} {
        incr over
      }
    }
    set previous $arrival
  }
  return [list $worst $over]
}

proc chain_wire {chain} {
  set length 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [microns $length]
}

# ---------------------------------------------------------------- restitch
proc restitch_chain {chain order} {
  set entry [[[lindex $chain 0] findITerm SI] getNet]
  set exit [chain_exit [lindex $chain end]]
  set old_nets {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $exit disconnect
  set previous $entry
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $exit connect $previous

  # A repair buffer left driving nothing goes with its net.
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match port_buffer_* [$inst getName]]} {
        break
      }
      set up [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $up
    }
  }
}

proc exit_port {exit} {
  if {[string match *dbBTerm* $exit]} {
    return [$exit getName]
  }
  set inst [$exit getInst]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] &&
          [leads_to_scan_out [[[$iterm getInst] findITerm Y] getNet] 0]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set inst $next
  }
  error "no scan port behind the chain's exit"
}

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

proc reorder_scan_chains {step column_width port_edge no_end report_path chains_path} {
  set report [open $report_path w]
  set lists [dict create]
  foreach chain [trace_scan_chains] {
    set order [keep_off_end [order_chain $chain $step [dbu $column_width] $port_edge] $no_end]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
      error "reordering the chain from [[lindex $chain 0] getName] lost flops"
    }
    if {![regexp {^scan_out\[([0-9]+)\]$} [exit_port [chain_exit [lindex $chain end]]] -> index]} {
      error "the chain from [[lindex $chain 0] getName] ends on no scan_out port"
    }
    lassign [chain_rises $chain $step] before_worst before_over
    set before_wire [chain_wire $chain]
    restitch_chain $chain $order
    lassign [chain_rises $order $step] after_worst after_over
    set after_wire [chain_wire $order]
    set line [format "chain %2d: %5d flops, rises over %g ps %4d -> %4d, worst rise %6.1f -> %6.1f ps, links %7.1f -> %7.1f um" \
                $index [llength $order] $step $before_over $after_over $before_worst $after_worst $before_wire $after_wire]
    puts $line
    puts $report $line
    dict set lists $index $order
  }
  close $report

  set handle [open $chains_path w]
  foreach index [lsort -integer [dict keys $lists]] {
    set order [dict get $lists $index]
    puts $handle "chain $index [llength $order] flops"
    foreach inst $order {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
}
