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
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [leads_to_scan_out $out 0]} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      break
    }
    # The exit that moves is the last cell before the scan_out port. Cells
    # ahead of it may drive the flop's functional loads too, and stay, so
    # they must not invert the chain's output.
    set inst [$next getInst]
    set out [[$inst findITerm Y] getNet]
    foreach bterm [$out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        if {$inverted} {
          error "an odd number of inverters stands between [$tail getName] and its scan output's last cell"
        }
        return $next
      }
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net $out
  }
  error "the chain that ends on [$tail getName] has no exit"
}

# ---------------------------------------------------------------- order
# A chain is walked down its clock tree, depth first, so that neighbours in
# the chain share as much of the tree as they can and only the tree's last
# stages differ between them. Where two flops share less of the tree, the
# derates of the part that they do not share take hold margin, however
# equal their arrivals (run top-23: 169 of 252 padded shift paths crossed
# between leaf nets with a rise under 5 ps).
# The flops on the leaf nets of the chain's first and last flops stay at
# the ends, near the ports.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input "NULL"
    foreach pin {A CLK} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# At each net the flops and subtrees are taken nearest first from where
# the chain stands, so that the links stay short.
proc tree_order {node x y} {
  global tree_children tree_flops tree_x tree_y tree_count
  set items {}
  if {[info exists tree_flops($node)]} {
    foreach inst $tree_flops($node) {
      lassign [$inst getLocation] fx fy
      lappend items [list flop $inst $fx $fy]
    }
  }
  if {[info exists tree_children($node)]} {
    foreach child $tree_children($node) {
      lappend items [list net $child [expr {$tree_x($child) / $tree_count($child)}] \
                       [expr {$tree_y($child) / $tree_count($child)}]]
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind name ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind name ix iy
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $name
      set x $ix
      set y $iy
    } else {
      lassign [tree_order $name $x $y] part x y
      lappend order {*}$part
    }
  }
  return [list $order $x $y]
}

proc order_chain {chain} {
  global tree_children tree_flops tree_x tree_y tree_count
  array unset tree_children
  array unset tree_flops
  array unset tree_x
  array unset tree_y
  array unset tree_count
  set first_leaf [[[[lindex $chain 0] findITerm CLK] getNet] getName]
  set last_leaf  [[[[lindex $chain end] findITerm CLK] getNet] getName]
  set ends [dict create]
  set roots {}
  foreach inst $chain {
    set path [clock_path $inst]
    set leaf [lindex $path end]
    if {$leaf eq $first_leaf || $leaf eq $last_leaf} {
      dict lappend ends $leaf [list $inst [clock_arrival $inst]]
      continue
    }
    lappend tree_flops($leaf) $inst
    lassign [$inst getLocation] x y
    set parent ""
    foreach net $path {
      if {![info exists tree_count($net)]} {
        set tree_count($net) 0
        set tree_x($net) 0
        set tree_y($net) 0
        if {$parent eq ""} {
          lappend roots $net
        } else {
          lappend tree_children($parent) $net
        }
      }
      incr tree_count($net)
      incr tree_x($net) $x
      incr tree_y($net) $y
      set parent $net
    }
  }

  # The end groups go latest clock first.
  set order [lmap entry [lsort -real -decreasing -index 1 [dict get $ends $first_leaf]] {lindex $entry 0}]
  lassign [[lindex $order end] getLocation] x y
  foreach root $roots {
    lassign [tree_order $root $x $y] part x y
    lappend order {*}$part
  }
  if {$last_leaf ne $first_leaf} {
    lappend order {*}[lmap entry [lsort -real -decreasing -index 1 [dict get $ends $last_leaf]] {lindex $entry 0}]
  }
  return $order
}

# The largest rise of clock arrival from one flop to the next, the count
# of rises over limit ps, and the count of steps between leaf nets.
proc chain_rises {chain limit} {
  set worst -1e9
  set over 0
  set crossings 0
  set previous ""
  set previous_leaf ""
  foreach inst $chain {
    set arrival [clock_arrival $inst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      set rise [expr {$arrival - $previous}]
      set worst [expr {max($worst, $rise)}]
      if {$rise > $limit} {
        incr over
      }
      if {$leaf ne $previous_leaf} {
        incr crossings
      }
    }
    set previous $arrival
    set previous_leaf $leaf
  }
  return [list $worst $over $crossings]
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
  set old_nets [list [$exit getNet]]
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

proc reorder_scan_chains {step no_end report_path chains_path} {
  set report [open $report_path w]
  set lists [dict create]
  foreach chain [trace_scan_chains] {
    set order [keep_off_end [order_chain $chain] $no_end]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
      error "reordering the chain from [[lindex $chain 0] getName] lost flops"
    }
    if {![regexp {^scan_out\[([0-9]+)\]$} [exit_port [chain_exit [lindex $chain end]]] -> index]} {
      error "the chain from [[lindex $chain 0] getName] ends on no scan_out port"
    }
    lassign [chain_rises $chain $step] before_worst before_over before_crossings
    set before_wire [chain_wire $chain]
    restitch_chain $chain $order
    lassign [chain_rises $order $step] after_worst after_over after_crossings
    set after_wire [chain_wire $order]
    set line [format "chain %2d: %5d flops, leaf changes %4d -> %4d, rises over %g ps %4d -> %4d, worst rise %6.1f -> %6.1f ps, links %7.1f -> %7.1f um" \
                $index [llength $order] $before_crossings $after_crossings $step $before_over $after_over \
                $before_worst $after_worst $before_wire $after_wire]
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
