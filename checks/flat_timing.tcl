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

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as the top's sign-off reads them with the partitions as
# blocks. While the constraints are read, registers inside the partitions
# are kept out of that mean.
rename all_registers all_design_registers
proc all_registers {args} {
  set found [all_design_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set own {}
  foreach pin $found {
    if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]]} {
      lappend own $pin
    }
  }
  return $own
}
read_sdc [need_file $::env(FLAT_SDC) constraints]
rename all_registers {}
rename all_design_registers all_registers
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

# ---------------------------------------------------------------- buses
# In functional mode, the worst path of each spine bus, for the bus plan.
if {[file rootname [file tail $::env(FLAT_SDC)]] eq "dcv_top.func"} {
  source [file join [file dirname [info script]] bus_timing.tcl]
}

# ---------------------------------------------------------------- port budgets
# With FLAT_BUDGETS set, each partition port group prints what the top's
# side of its paths takes, against the partition's mean clock arrival:
#   inputs   late  arrival at the pin less the mean
#            early arrival at the pin less the mean
#   outputs  late  period less the setup uncertainty plus the mean, less the
#                  latest time that the top lets data leave the pin
#            early earliest time that the top lets data leave the pin, less
#                  the mean and the hold uncertainty
# Lines read BUDGET partition group direction side worst pin. Every input
# pin also prints its own early arrival, less the mean, on a line
# BUDGET partition pin group name early, and every output pin its early
# figure and its own earliest departure, the arrival at the pin less the
# mean, on a line BUDGET partition ask group name early departure, for the
# pin-by-pin minimum budgets (checks/min_budgets.py); every pin prints its
# late figure on a line BUDGET partition late group name late, for the
# top's repair of the pins over budget (flow/budget_guard.py).
proc budget_groups {} {
  return {
    load      in  {ld_valid ld_tag[*] ld_data[*]}
    command   in  {cmd_valid cmd_op[*] cmd_arg[*]}
    reset     in  {rst_n}
    halo_n_rx in  {halo_n_rx_valid halo_n_rx_data[*]}
    halo_s_rx in  {halo_s_rx_valid halo_s_rx_data[*]}
    unload    out {ul_valid ul_data[*]}
    done      out {sts_done}
    halo_n_tx out {halo_n_tx_valid halo_n_tx_data[*]}
    halo_s_tx out {halo_s_tx_valid halo_s_tx_data[*]}
  }
}

proc pin_value {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

if {[info exists ::env(FLAT_BUDGETS)] && $::env(FLAT_BUDGETS) eq "1"} {
  lassign $::env(FLAT_UNCERTAINTY) ::budget_setup_uncertainty ::budget_hold_uncertainty
  set period [get_property [get_clocks clk] period]
  foreach partition [lsort $partitions] {
    set arrivals {}
    foreach pin [get_pins -quiet $partition/*/CLK] {
      if {![regexp {DF} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      # Registers take the rising edge; a clock pin's fall is the other edge.
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20} {
        lappend arrivals [expr {($late + $early) / 2.0}]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register clock arrival found in $partition"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "BUDGET %s mean %.1f %d" $partition $mean [llength $arrivals]]
    foreach {group direction patterns} [budget_groups] {
      set late_worst ""
      set early_worst ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $partition/$pattern] {
          if {$direction eq "in"} {
            set late  [pin_value $pin arrival_max max]
            set early [pin_value $pin arrival_min min]
            set late  [expr {$late eq "" ? "" : $late - $mean}]
            set early [expr {$early eq "" ? "" : $early - $mean}]
          } else {
            set late  [pin_value $pin required_max min]
            set early [pin_value $pin required_min max]
            set late  [expr {$late eq "" ? "" : $period - $::budget_setup_uncertainty + $mean - $late}]
            set early [expr {$early eq "" ? "" : $early - $mean - $::budget_hold_uncertainty}]
          }
          set name [string range [get_full_name $pin] [string length $partition/] end]
          if {$direction eq "in"} {
            puts [expr {$early eq "" ? "BUDGET $partition pin $group $name none" :
                        [format "BUDGET %s pin %s %s %.1f" $partition $group $name $early]}]
          } else {
            set departure [pin_value $pin arrival_min min]
            set departure [expr {$departure eq "" ? "none" : [format %.1f [expr {$departure - $mean}]]}]
            puts [format "BUDGET %s ask %s %s %s %s" $partition $group $name \
                    [expr {$early eq "" ? "none" : [format %.1f $early]}] $departure]
          }
          puts [expr {$late eq "" ? "BUDGET $partition late $group $name none" :
                      [format "BUDGET %s late %s %s %.1f" $partition $group $name $late]}]
          if {$late ne "" && ($late_worst eq "" || $late > [lindex $late_worst 0])} {
            set late_worst [list $late [get_full_name $pin]]
          }
          # An input's worst early figure is its earliest arrival, an
          # output's the latest time that the top's hold asks of it.
          if {$early ne "" && ($early_worst eq "" ||
              ($direction eq "in" ? $early < [lindex $early_worst 0] : $early > [lindex $early_worst 0]))} {
            set early_worst [list $early [get_full_name $pin]]
          }
        }
      }
      foreach {side worst} [list late $late_worst early $early_worst] {
        if {$worst eq ""} {
          puts "BUDGET $partition $group $direction $side none -"
        } else {
          puts [format "BUDGET %s %s %s %s %.1f %s" $partition $group $direction $side {*}$worst]
        }
      }
    }
  }
}

puts "FLAT done"
