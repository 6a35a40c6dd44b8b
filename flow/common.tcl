# ============================================================================
# common.tcl   Libraries, stage database and timing set-up of a level
# ============================================================================

set build_dir $::env(BUILD)
set stage     $::env(STAGE)

# ---------------------------------------------------------------- libraries
# With corners named, each reads its own Liberty list, as SLOW_CORNER_LIBS
# for the corner slow.
proc read_libraries {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# ---------------------------------------------------------------- tool settings
# Settings of the layout tool itself live in the tool folder, which names
# them in PNR_SETTINGS.
proc tool_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# ---------------------------------------------------------------- databases
proc load_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
  tool_settings
}

proc save_stage {} {
  write_db  $::build_dir/$::stage.odb.tmp
  write_def $::build_dir/$::stage.def
  file rename -force $::build_dir/$::stage.odb.tmp $::build_dir/$::stage.odb
}

# ---------------------------------------------------------------- timing
# Up to placement the slow corner alone is loaded. The constraints carry
# the uncertainty and the 5% derates.
#
# Once ::clock_tree_built is set, the constraints' port budgets count from
# the tree's mean arrival and the clocks are propagated.
proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# ---------------------------------------------------------------- input hold
# An input's hold path holds no logic, so its slack is the gap between the
# port reference register's clock and the port register's. Ahead of routing
# the estimated trees put that gap up to 15 ps off the extracted one (in
# run part-13 the global route read ld_data_q[49]'s clock at 127.5 ps at FF,
# the routed layout 112.5), and the repairs padded each spine input by
# 224 ps at SS where half served. With PORT_HOLD_ROUTED set, the inputs'
# hold is left out of the repairs ahead of routing, and the repair on the
# routed extraction (eco.tcl) mends it.
proc timed_inputs {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $::env(CLOCK_PORTS)} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc hold_inputs_deferred {} {
  if {$::env(PORT_HOLD_ROUTED)} {
    set_false_path -hold -from [timed_inputs]
  }
}

proc hold_inputs_restored {} {
  if {$::env(PORT_HOLD_ROUTED)} {
    unset_path_exceptions -hold -from [timed_inputs]
  }
}

# The timer takes extracted wires only through a SPEF file, which stays
# beside the stage's database.
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build_dir/$::stage.spef
  read_spef $::build_dir/$::stage.spef
}

# ---------------------------------------------------------------- keep-outs
# A hard keep-out with the rows under it cut away, so that no tap or end
# cap lands inside it.
proc cut_rows {x0 y0 x1 y1} {
  set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  lassign $box bx0 by0 bx1 by1
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set step    [$row getSpacing]
    set count   [$row getSiteCount]
    lassign [$row getOrigin] row_x row_y
    set left    [expr {max(0, ($bx0 - $row_x) / $step)}]
    set resume  [expr {min($count, ($bx1 - $row_x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_w $site $row_x $row_y $orient HORIZONTAL $left $step
    }
    if {$resume < $count} {
      odb::dbRow_create [ord::get_db_block] ${name}_e $site [expr {$row_x + $resume * $step}] $row_y \
        $orient HORIZONTAL [expr {$count - $resume}] $step
    }
  }
}

# A box less a list of windows, as bands of rectangles, all in database
# units.
proc carve {outline windows} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach window $windows {
    lassign $window a b c d
    lappend edges [expr {max($y0, min($y1, $b))}] [expr {max($y0, min($y1, $d))}]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]

  set bands {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low  [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window a b c d
      if {$b > $low} {
        break
      }
      if {$d >= $high && $c > $x0 && $a < $x1} {
        lappend spans [list [expr {max($x0, $a)}] [expr {min($x1, $c)}]]
      }
    }
    set open {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if {$a > $x} {
        lappend open [list $x $a]
      }
      set x [expr {max($x, $c)}]
    }
    if {$x < $x1} {
      lappend open [list $x $x1]
    }
    if {[llength $bands] > 0 && [lindex $bands end 2] eq $open && [lindex $bands end 1] == $low} {
      lset bands end 1 $high
    } else {
      lappend bands [list $low $high $open]
    }
  }

  set rects {}
  foreach band $bands {
    lassign $band low high open
    foreach span $open {
      lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
    }
  }
  return $rects
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
