# ============================================================================
# bus_timing.tcl   Worst flat slack of each spine bus
# ============================================================================

# ---------------------------------------------------------------- ends
proc bus_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend found $cell
    }
  }
  return $found
}

# Registers only, since a clock gate starts no data path.
proc bus_sources {patterns} {
  set found {}
  foreach cell [bus_cells $patterns] {
    if {[regexp {DF} [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

# Register data pins and clock-gate enables. Scan inputs are left out, so
# that the stitch between neighbouring flops is not taken for the bus.
proc bus_sinks {patterns} {
  set found {}
  foreach cell [bus_cells $patterns] {
    set master [get_property $cell ref_name]
    if {[regexp {DF} $master]} {
      set name D
    } elseif {[regexp {^ICG} $master]} {
      set name ENA
    } else {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"] {
      lappend found $pin
    }
  }
  return $found
}

# A partition's pins stand for the port registers behind them, on which
# the paths start or end, so they are given as -through points.
proc bus_pins {partitions names} {
  set found {}
  foreach partition $partitions {
    foreach name $names {
      foreach pin [get_pins -quiet u_part$partition/$name] {
        lappend found $pin
      }
    }
  }
  return $found
}

# The options of one segment's query, or none where an end names nothing
# in the design. Between two partitions both lists of pins can fall on one
# net, which the timer warns of. Only the receiving pins are given, since
# the sending partition is the only one that reaches them.
proc bus_options {start end} {
  set options {}
  lassign $start kind patterns names
  if {$kind eq "cells"} {
    set objects [bus_sources $patterns]
    lappend options -from $objects
  } else {
    set objects [bus_pins $patterns $names]
    if {[lindex $end 0] ne "pins"} {
      lappend options -through $objects
    }
  }
  if {[llength $objects] == 0} {
    return {}
  }
  lassign $end kind patterns names
  if {$kind eq "cells"} {
    set objects [bus_sinks $patterns]
    lappend options -to $objects
  } else {
    set objects [bus_pins $patterns $names]
    lappend options -through $objects
  }
  if {[llength $objects] == 0} {
    return {}
  }
  return $options
}

# ---------------------------------------------------------------- segments
# Bus, label, start and end. Cells name the top's registers, pins the
# partitions' pins. The labels are those of flow/bus_plan.py.
set bus_rows_low {0 1 2 3}
set bus_rows_high {4 5 6 7}
set bus_load_low {u_load_station_low.* u_load_valid_low.*}
set bus_load_high {u_load_station_high.* u_load_valid_high.*}
set bus_unload_low {u_unload_station_low.* u_unload_valid_low.*}
set bus_unload_high {u_unload_station_high.* u_unload_valid_high.*}

set bus_segments [list \
  load "distributor to stations" [list cells u_ingest.ld_*] [list cells [concat $bus_load_low $bus_load_high]] \
  load "low stations to rows 0 and 1" [list cells $bus_load_low] [list pins $bus_rows_low ld_*] \
  load "high stations to rows 2 and 3" [list cells $bus_load_high] [list pins $bus_rows_high ld_*] \
  unload "rows 0 and 1 to the low stations" [list pins $bus_rows_low ul_*] [list cells $bus_unload_low] \
  unload "rows 2 and 3 to the high stations" [list pins $bus_rows_high ul_*] [list cells $bus_unload_high] \
  unload "stations to the collector" [list cells [concat $bus_unload_low $bus_unload_high]] \
    [list cells u_egress.*]]

for {set junction 0} {$junction < 4} {incr junction} {
  set prefix u_halo_switch.u_junction$junction
  lappend bus_segments \
    "halo J$junction" "partitions to junction in" \
      [list pins [concat $bus_rows_low $bus_rows_high] {halo_n_tx_* halo_s_tx_*}] [list cells $prefix.g_in*] \
    "halo J$junction" "junction out to partitions" \
      [list cells $prefix.g_out*] [list pins [concat $bus_rows_low $bus_rows_high] {halo_n_rx_* halo_s_rx_*}]
}

lappend bus_segments \
  "command and done" "sequencer to command stations" [list cells u_sequencer.cmd_*] \
    [list cells u_command_station_*] \
  "command and done" "low command station to rows 0 and 1" [list cells u_command_station_low.*] \
    [list pins $bus_rows_low cmd_*] \
  "command and done" "high command station to rows 2 and 3" [list cells u_command_station_high.*] \
    [list pins $bus_rows_high cmd_*] \
  "command and done" "rows 0 and 1 to the low done station" [list pins $bus_rows_low sts_done] \
    [list cells u_done_station_low.*] \
  "command and done" "rows 2 and 3 to the high done station" [list pins $bus_rows_high sts_done] \
    [list cells u_done_station_high.*] \
  "command and done" "done stations to the sequencer" [list cells u_done_station_*] [list cells u_sequencer.*] \
  ring "top node to partition 0" [list cells u_regs.u_node.*] [list pins 0 ring_in_*]

for {set partition 0} {$partition < 7} {incr partition} {
  lappend bus_segments ring "partition $partition to partition [expr {$partition + 1}]" \
    [list pins $partition ring_out_*] [list pins [expr {$partition + 1}] ring_in_*]
}
lappend bus_segments ring "partition 7 to the output station" [list pins 7 ring_out_*] \
  [list cells u_ring_out_station.*]

# ---------------------------------------------------------------- queries
# Tab-separated lines, since the names hold spaces and brackets.
set bus_file [open $::env(FLAT_REPORTS).buses.txt w]
foreach {key variable} {top_netlist FLAT_TOP_NETLIST top_spef FLAT_TOP_SPEF part_netlist FLAT_PART_NETLIST
                        part_spef FLAT_PART_SPEF constraints FLAT_SDC clocks FLAT_CLOCKS} {
  puts $bus_file "source\t$key\t$::env($variable)"
}
puts $bus_file "source\tliberty\t[lindex $::env(FLAT_LIBS) 0]"

set bus_worst [dict create]
set bus_order {}
foreach {bus label start end} $bus_segments {
  if {$bus ni $bus_order} {
    lappend bus_order $bus
  }
  set options [bus_options $start $end]
  foreach {side flag} {setup max hold min} {
    set found {}
    if {[llength $options] > 0} {
      foreach path [find_timing_paths {*}$options -path_delay $flag -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
          set found [list $slack [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$found eq ""} {
      puts $bus_file [join [list segment $bus $label $side none - -] "\t"]
      continue
    }
    lassign $found slack from to
    puts $bus_file [join [list segment $bus $label $side [format %.1f $slack] $from $to] "\t"]
    if {![dict exists $bus_worst $bus $side] || $slack < [lindex [dict get $bus_worst $bus $side] 0]} {
      dict set bus_worst $bus $side [list $slack $label $from $to]
    }
  }
}

# ---------------------------------------------------------------- buses
foreach bus $bus_order {
  foreach side {setup hold} {
    if {![dict exists $bus_worst $bus $side]} {
      puts $bus_file [join [list bus $bus $side none - - -] "\t"]
      continue
    }
    lassign [dict get $bus_worst $bus $side] slack label from to
    puts $bus_file [join [list bus $bus $side [format %.1f $slack] $label $from $to] "\t"]
  }
}
puts $bus_file "end"
close $bus_file
