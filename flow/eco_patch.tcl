# ============================================================================
# eco_patch.tcl   Changed cone copied into the routed partition
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
read_db $::env(PREVIOUS)
tool_settings
set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build_dir/reports

# ---------------------------------------------------------------- kept for the parent
# The final stage took the parent's routing reserve out of the database,
# and the correlator lies under its M6 box. The blockages come back from the
# frozen fill stage, whose layout still holds those of its global route.
# A level without a reserve (the top) has nothing to restore.
if {[llength $::env(PARENT_RESERVE)] > 0} {
  set handle [open $::env(RESERVE_DEF)]
  set text [read $handle]
  close $handle
  regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units
  set scale [expr {[$block getDbUnitsPerMicron] / $def_units}]
  set reserve {}
  foreach {name x0 y0 x1 y1} $::env(PARENT_RESERVE) {
    lappend reserve [list $name [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  set restored 0
  foreach {- name a b c d} [regexp -all -inline -line {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text] {
    set box [lmap value [list $a $b $c $d] {expr {$value * $scale}}]
    foreach area $reserve {
      lassign $area layer rx0 ry0 rx1 ry1
      lassign $box bx0 by0 bx1 by1
      if {$layer eq $name && $bx0 >= $rx0 && $by0 >= $ry0 && $bx1 <= $rx1 && $by1 <= $ry1} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box
        incr restored
        break
      }
    }
  }
  if {$restored == 0} {
    error "no routing blockage of PARENT_RESERVE found in $::env(RESERVE_DEF)"
  }
  puts "$restored routing blockages of the parent's reserve restored"
}

# ---------------------------------------------------------------- before
# Each net's pins, to find the nets that the patch touches.
proc pins_of_nets {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
      }]]
    }
  }
  return $pins
}
set before [pins_of_nets]
remove_fillers

# ---------------------------------------------------------------- cone
# The data come from flow/eco_cone.py: each new cell with its master, its
# inputs (a new net, or the net on a frozen cell's pin) and its output net,
# and each register pin that moves onto a new net.
source $::env(CONE_TCL)

proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    inst {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [set net [[$inst findITerm $pin] getNet]] eq "NULL"} {
        error "the frozen layout has no net on $name/$pin"
      }
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "the cone takes a $kind, which the patch cannot make"
    }
  }
  return $net
}

set added {}
foreach entry $cone_cells {
  lassign $entry name master inputs output_pin output_net
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name ($master)"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect [source_net $source]
  }
  [$inst findITerm $output_pin] connect [source_net [list net $output_net]]
  lappend added $inst
}

set freed {}
foreach entry $cone_sinks {
  lassign $entry name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  lappend freed [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [source_net $source]
}

# ---------------------------------------------------------------- dead gates
# Gates that drive nothing any more go, back to the registers and ports
# they read. Registers, macros and clock cells stay whatever they drive.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
# Nets go by name, since one can be freed twice and destroyed in between.
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) would be left driving nothing"
    }
    set driven 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads_of [$output getNet]] > 0} {
        incr driven
      }
    }
    if {$driven > 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend freed [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------- placement
# Each new cell starts at the mean of the cells it connects to and is then
# legalized with every other cell locked, so that only new cells move.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ($pass > 0 || $peer ni $added)} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- touched nets
# Nets whose pins changed or moved lose their wires and are routed again in
# the next stage; every other net keeps its wires.
set after [pins_of_nets]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}

# ---------------------------------------------------------------- report
set handle [open $build_dir/reports/$stage.txt w]
puts $handle "cells added    [llength $added]"
foreach inst $added {
  puts $handle "  [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {microns $value}]"
}
puts $handle "cells removed  [llength $removed]"
foreach entry $removed {
  puts $handle "  $entry"
}
puts $handle "nets touched   [llength $touched]"
foreach name [lsort $touched] {
  puts $handle "  $name"
}
close $handle
puts "[llength $added] cells added, [llength $removed] removed, [llength $touched] nets touched"

save_stage
