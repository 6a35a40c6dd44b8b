# ============================================================================
# clock_arrival.tcl   Clock arrival at one level's port registers
# ============================================================================

# One session reads one level at one corner. Results are printed on lines
# that start with ARRIVAL, which clock_arrival.py reads.

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$what $path is missing or empty"
  }
  return $path
}

# ---------------------------------------------------------------- design
# The first Liberty file sets the units (ps, fF) that the constraints use.
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty [need_file $lib Liberty]
}

set level $::env(ARRIVAL_LEVEL)
read_verilog [need_file $::env(ARRIVAL_NETLIST) netlist]
link_design $level
read_spef [need_file $::env(ARRIVAL_SPEF) SPEF]

# ---------------------------------------------------------------- constraints
# After the tree, the constraints' port budgets count from the mean clock
# arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc [need_file $::env(ARRIVAL_SDC) constraints]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- annotation
# Drivers without parasitics, less those whose net has no load, such as the
# kernel bank's unused read bits and the top row's north halo outputs.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counts [dict create unannotated 0 partial 0 dangling 0]
set kind ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$name eq "" || $kind eq ""} {
    continue
  }
  set class $kind
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$kind eq "unannotated" && ($pin ne "" || $port ne "")} {
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      set class dangling
    }
  }
  dict incr counts $class
  if {$class ne "dangling"} {
    puts "ARRIVAL missing $class $name"
  }
}
puts "ARRIVAL annotation [dict get $counts unannotated] [dict get $counts partial] [dict get $counts dangling]"

# ---------------------------------------------------------------- registers
# Flip-flops of the kit only. Macros and partitions have clock pins of their
# own, which sign-off leaves out of the mean as well. A port path that ends
# on a clock gate's enable names no port register.
set flops {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set flops [get_full_name $pin] $pin
    }
  }
}

proc clock_pins_of {data_pins} {
  set pins {}
  foreach pin $data_pins {
    set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
    if {[dict exists $::flops $clock_pin]} {
      dict set pins $clock_pin [dict get $::flops $clock_pin]
    }
  }
  return [dict values $pins]
}

# Ports by name, each bit of a bus included.
proc ports_named {names} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    regsub {\[\d+\]$} [get_full_name $port] {} base
    if {$base in $names} {
      lappend found $port
    }
  }
  return $found
}

proc port_groups {level} {
  if {$level eq "dcv_top"} {
    return {
      ingest_in  clk      in  {in_valid in_last in_data}
      ingest_out clk      out {in_ready}
      egress_in  clk      in  {out_ready}
      egress_out clk      out {out_valid out_last out_data}
      ring_in    ring_clk in  {ring_in_valid ring_in_data}
      ring_out   ring_clk out {ring_out_valid ring_out_data}
    }
  }
  return {
    load       clk      in  {ld_valid ld_tag ld_data}
    command    clk      in  {cmd_valid cmd_op cmd_arg}
    reset      clk      in  {rst_n}
    straps     clk      in  {pos_row pos_col}
    halo_rx    clk      in  {halo_n_rx_valid halo_n_rx_data halo_s_rx_valid halo_s_rx_data}
    unload     clk      out {ul_valid ul_data}
    done       clk      out {sts_done}
    halo_tx    clk      out {halo_n_tx_valid halo_n_tx_data halo_s_tx_valid halo_s_tx_data}
    ring_in    ring_clk in  {ring_rst_n ring_in_valid ring_in_data}
    ring_out   ring_clk out {ring_out_valid ring_out_data}
  }
}

# ---------------------------------------------------------------- arrivals
# Registers take the rising edge. A register's arrival is taken midway
# between its early and late arrival, as sign-off takes its mean; the late
# and early means are printed beside it.
proc report_group {clock group pins} {
  set middle {}
  set late {}
  set early {}
  foreach pin $pins {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20} {
      continue
    }
    lappend middle [expr {($max + $min) / 2.0}]
    lappend late $max
    lappend early $min
  }
  set count [llength $middle]
  if {$count == 0} {
    puts "ARRIVAL group $clock $group 0 - - - - -"
    return
  }
  puts [format "ARRIVAL group %s %s %d %.1f %.1f %.1f %.1f %.1f" $clock $group $count \
    [tcl::mathfunc::min {*}$middle] [expr {[tcl::mathop::+ {*}$middle] / $count}] [tcl::mathfunc::max {*}$middle] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

foreach clock {clk ring_clk} {
  report_group $clock all [dict values $flops]
}

set ports_only {}
foreach {group clock direction names} [port_groups $level] {
  set ports [ports_named $names]
  if {[llength $ports] == 0} {
    set data {}
  } elseif {$direction eq "in"} {
    set data [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set data [get_fanin -to $ports -startpoints_only -flat]
  }
  set pins [clock_pins_of $data]
  report_group $clock $group $pins
  foreach pin $pins {
    dict set ports_only $clock $pin 1
  }
}
foreach clock {clk ring_clk} {
  report_group $clock ports [expr {[dict exists $ports_only $clock] ? [dict keys [dict get $ports_only $clock]] : {}}]
}

# ---------------------------------------------------------------- partitions
# At the top, the partitions' own clock pins, where their trees start.
if {$level eq "dcv_top"} {
  set part_pins {}
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "dcv_part"} {
      lappend part_pins [get_pins [get_full_name $cell]/clk]
    }
  }
  report_group clk partitions $part_pins
}

puts "ARRIVAL done"
