# ============================================================================
# scan_swap.tcl   Replace every flip-flop by the kit's scan flop
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- swap
# DFFHQNx1..3 become SDFHx1..3 of the same flavour. Both have only QN, so
# the data function is unchanged, and the chains invert from flop to flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set refused {}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The reset synchronizers' asynchronous-clear flops stay off the chains.
set kept 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[excluded $inst_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master] && ![string match SDFH* $master]} {
      lappend refused "$inst_name ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }

  # The scan flop has two more pins, so the cell is made anew under the
  # same name, in the same placement group, rather than swapped in place.
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master -> SDFHx${drive}_ASAP7_75t_$flavour"
}

# A register without a scan twin would leave a hole in the chains.
if {[llength $refused] > 0} {
  puts "registers without a scan twin:"
  foreach name $refused {
    puts "  $name"
  }
  error "[llength $refused] registers cannot be scanned"
}

# ---------------------------------------------------------------- report
set total 0
dict for {change count} $swapped {
  puts [format "%6d  %s" $count $change]
  incr total $count
}
puts "swapped $total flops to scan flops, left $kept cells off the chains by name"

save_stage
