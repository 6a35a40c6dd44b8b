# ============================================================================
# cell_classes.tcl   A level's own cells counted by class
# ============================================================================

source [file dirname [info script]]/common.tcl

if {$::env(PREVIOUS) eq "synth"} {
  read_libraries
  read_verilog $build_dir/synth.v
  link_design $::env(TOP)
  tool_settings
} else {
  load_stage $::env(PREVIOUS)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- origin
# Synthesis names its cells after the RTL (u_*) or by number (_123_). The
# floorplan's unload joins and every later cell carry the name that their
# stage or repair gave them.
proc from_synthesis {name} {
  return [expr {[string match u_* $name] || [regexp {^_[0-9]+_$} $name] || [string match unload_*_join_* $name]}]
}

proc repeater_master {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc inserted {inst} {
  return [expr {![from_synthesis [$inst getName]] && [repeater_master [$inst getMaster]]}]
}

proc single {iterms direction} {
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] &&
        (($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]))} {
      return $net
    }
  }
  return "NULL"
}

# ---------------------------------------------------------------- buses
# An end of a repeated net is named by the partition pin or the port that
# it meets, or else by the unit of the register or gate.
proc pin_bus {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_part([0-9]+)$} [$inst getName] -> index]} {
      return kernel
    }
    set row [expr {$index / 2}]
    switch -regexp -- $pin {
      {^ld_}         { return load }
      {^ul_}         { return unload }
      {^(cmd_|sts_)} { return "command and done" }
      {^halo_s_}     { return "halo J$row" }
      {^halo_n_}     { return "halo J[expr {$row + 1}]" }
      {^ring_}       { return ring }
      {^scan_}       { return scan }
      {^rst}         { return reset }
      default        { return other }
    }
  }
  if {[regexp {^(SI|SE)$} $pin]} {
    return scan
  }
  return [unit_bus [$inst getName]]
}

proc unit_bus {name} {
  switch -regexp -- $name {
    {^u_(ingest|load_station|load_valid)}     { return load }
    {^(u_egress|u_unload|unload_)}            { return unload }
    {^u_halo_switch\.u_junction([0-9])}       { regexp {u_junction([0-9])} $name -> row; return "halo J$row" }
    {^u_(sequencer|command_station|done_station)} { return "command and done" }
    {^u_(regs|ring_out)}                      { return ring }
    {^u_kernel_bank}                          { return kernel }
    {^u_(core|ring)_reset}                    { return reset }
    default                                   { return "" }
  }
}

proc port_bus {name} {
  switch -regexp -- $name {
    {^(in_valid|in_last|in_data)} { return load }
    {^(in_ready|out_)}            { return unload }
    {^scan_}                      { return scan }
    {^(rst_n|ring_rst_n)}         { return reset }
    {^ring_}                      { return ring }
    default                       { return other }
  }
}

# The ends of a repeater's tree: up through inserted repeaters to the
# driver, and down through them to every sink.
proc tree_ends {inst} {
  set drivers {}
  set sinks {}
  set net [single [$inst getITerms] in]
  set seen [dict create [$inst getName] 1]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [inserted $driver] && ![dict exists $seen [$driver getName]]} {
      dict set seen [$driver getName] 1
      set net [single [$driver getITerms] in]
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend drivers [list port [$bterm getName]]
    }
    break
  }
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set out [single [$current getITerms] out]
    if {$out eq "NULL"} {
      continue
    }
    foreach iterm [$out getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$sink getName]]} {
        continue
      }
      dict set seen [$sink getName] 1
      if {[inserted $sink]} {
        lappend queue $sink
      } else {
        lappend sinks [list $sink [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$out getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return [list $drivers $sinks]
}

# A partition pin names the bus first, then a port, then the sinks' units
# (a scan input names the scan chain), then the driver's unit.
proc tree_bus {inst} {
  lassign [tree_ends $inst] drivers sinks
  set partition {}
  set ports {}
  set sink_units {}
  set driver_units {}
  foreach {side ends} [list driver $drivers sink $sinks] {
    foreach end $ends {
      lassign $end cell pin
      if {$cell eq "port"} {
        lappend ports [port_bus $pin]
      } elseif {[[$cell getMaster] isBlock]} {
        lappend partition [pin_bus $cell $pin]
      } else {
        set bus [pin_bus $cell $pin]
        if {$bus ne ""} {
          lappend ${side}_units $bus
        }
      }
    }
  }
  foreach found [list $partition $ports $sink_units $driver_units] {
    if {[llength $found] > 0} {
      set tally [dict create]
      foreach bus $found {
        dict incr tally $bus
      }
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    }
  }
  return "other logic"
}

# ---------------------------------------------------------------- classes
proc cell_class {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  set output [single [$inst getITerms] out]
  if {[string match TAPCELL* $cell]} {
    return "taps and end caps"
  }
  if {[regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {[regexp {^TIE(HI|LO)} $cell]} {
    return "tie cells"
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[regexp {^(clkbuf|clkload|clkinv)} $name] || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
    return "clock buffers"
  }
  if {[string match port_buffer_* $name]} {
    return "port buffers"
  }
  if {[from_synthesis $name]} {
    return "synthesized logic"
  }
  if {[string match hold* $name]} {
    return "hold cells"
  }
  if {[repeater_master $master]} {
    return repeaters
  }
  return "logic rebuilt by repair"
}

# ---------------------------------------------------------------- hold kinds
# A hold cell serves the scan paths only when every end beyond it (through
# inserted repeaters) is a scan input: a register's SI or a partition's
# scan_in pin. It serves an input when its tree starts at a port. The rest
# are named by the kinds of their tree's driver and sinks.
proc end_kind {end} {
  lassign $end cell pin
  if {$cell eq "port"} {
    return port
  }
  set master [$cell getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return sram
    }
    if {[string match scan_in* $pin]} {
      return "partition scan"
    }
    return partition
  }
  if {$pin eq "SI"} {
    return scan
  }
  if {[$master isSequential]} {
    return register
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  return gate
}

proc hold_kind {inst} {
  lassign [tree_ends $inst] drivers sinks
  set driver_kinds {}
  foreach end $drivers {
    lappend driver_kinds [end_kind $end]
  }
  if {"port" in $driver_kinds} {
    set ports {}
    foreach end $drivers {
      lassign $end cell pin
      if {$cell eq "port"} {
        lappend ports [regsub {\[[0-9]+\]$} $pin {}]
      }
    }
    return [list inputs "[lsort -unique $ports] to [lsort -unique [lmap end $sinks {end_kind $end}]]"]
  }
  set sink_kinds [lsort -unique [lmap end $sinks {end_kind $end}]]
  if {[llength $sinks] > 0 && [llength [lsearch -all -inline -not -regexp $sink_kinds {scan$}]] == 0} {
    return [list "scan only" "[lsort -unique $driver_kinds] to scan"]
  }
  return [list elsewhere "[lsort -unique $driver_kinds] to $sink_kinds"]
}

set counts [dict create]
set buses [dict create]
set kinds [dict create]
set causes [dict create]
set hold_masters [dict create]
set own 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set class [cell_class $inst]
  dict incr counts $class
  if {$class ni {"taps and end caps" fill}} {
    incr own
  }
  if {$class in {repeaters "hold cells"}} {
    dict incr buses [list $class [tree_bus $inst]]
  }
  if {$class eq "hold cells"} {
    lassign [hold_kind $inst] kind cause
    dict incr hold_masters [expr {[string match HB* [[$inst getMaster] getName]] ? "delay cells (HB)" : "buffers"}]
    dict incr kinds $kind
    dict incr causes [list $kind $cause]
  }
}

# ---------------------------------------------------------------- report
set report $build_dir/reports/classes_$::env(PREVIOUS).txt
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "cells of $::env(TOP) by class, from $::env(PREVIOUS)"
foreach class {"synthesized logic" "logic rebuilt by repair" repeaters "hold cells" "clock buffers" "clock gates"
               "port buffers" "tie cells"} {
  puts $handle [format "CLASS %-28s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $handle [format "CLASS %-28s %7d" "own cells" $own]
foreach class {"taps and end caps" fill} {
  puts $handle [format "CLASS %-28s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
foreach kind {"scan only" inputs elsewhere} {
  puts $handle [format "HOLD  %-28s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
foreach key [lsort [dict keys $hold_masters]] {
  puts $handle [format "HOLD  %-28s %7d" "of which $key" [dict get $hold_masters $key]]
}
foreach key [lsort [dict keys $causes]] {
  lassign $key kind cause
  puts $handle [format "CAUSE %-10s %-40s %7d" $kind $cause [dict get $causes $key]]
}
foreach key [lsort [dict keys $buses]] {
  lassign $key class bus
  puts $handle [format "BUS   %-12s %-18s %7d" $class $bus [dict get $buses $key]]
}
close $handle
