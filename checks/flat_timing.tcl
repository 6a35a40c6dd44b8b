# ============================================================================
# flat_timing.tcl   Flat timing of the top with its eight partitions
# ============================================================================

# One session times one mode at one corner. Results are printed on lines
# that start with FLAT, which flat_timing.py reads.

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$what $path is missing or empty"
  }
  return $path
}

# ---------------------------------------------------------------- libraries
# The partition's abstract is not read, so that its netlist is linked.
foreach lef $::env(FLAT_LEFS) {
  read_lef [need_file $lef LEF]
}

# The first Liberty file sets the units (ps, fF) that the constraints use.
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need_file $lib Liberty]
}

# ---------------------------------------------------------------- netlists
read_verilog [need_file $::env(FLAT_PART_NETLIST) "partition netlist"]
read_verilog [need_file $::env(FLAT_TOP_NETLIST) "top netlist"]
link_design -hier dcv_top

set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == true" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [string match dcv_part* [get_property $cell ref_name]]} {
    lappend partitions $name
  }
}
if {[llength $partitions] != 8} {
  error "the top holds [llength $partitions] partitions, not 8"
}
puts "FLAT partitions [lsort $partitions]"

# ---------------------------------------------------------------- constraints
# With a clock tree built, the constraints' port budgets count from the
# tree's mean arrival, and every clock is propagated.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc [need_file $::env(FLAT_SDC) constraints]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- parasitics
read_spef [need_file $::env(FLAT_TOP_SPEF) "top SPEF"]
set part_spef [need_file $::env(FLAT_PART_SPEF) "partition SPEF"]
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# ---------------------------------------------------------------- annotation
# Drivers without parasitics, sorted: tie cells' nets apart, and drivers
# whose net has no load at all apart again.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counts [dict create unannotated 0 partial 0 constant 0 dangling 0]
set listed 0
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
  if {$pin ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set class constant
  } elseif {$kind eq "unannotated" && ($pin ne "" || $port ne "")} {
    set net [get_nets -quiet -of_objects [expr {$pin ne "" ? $pin : $port}]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      set class dangling
    }
  }
  dict incr counts $class
  if {$class in {unannotated partial} && $listed < 20} {
    puts "FLAT missing $class $name"
    incr listed
  }
}
puts "FLAT annotation [dict get $counts unannotated] [dict get $counts partial] [dict get $counts constant] [dict get $counts dangling]"

# ---------------------------------------------------------------- slack
foreach {side flag} {setup max hold min} {
  with_output_to_variable total {
    report_tns -$flag -digits 1
  }
  set paths [find_timing_paths -path_delay $flag -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FLAT $side none [lindex $total end]"
    continue
  }
  set worst [lindex $paths 0]
  puts [format "FLAT %s %.1f %s %s %s" $side [get_property $worst slack] [lindex $total end] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# ---------------------------------------------------------------- reports
set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports.hold.rpt
puts "FLAT done"
