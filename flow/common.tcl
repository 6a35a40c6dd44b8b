# ============================================================================
# common.tcl   Libraries, stage database and timing set-up of a level
# ============================================================================

set build_dir $::env(BUILD)
set stage     $::env(STAGE)

# ---------------------------------------------------------------- libraries
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- databases
proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
}

proc save_stage {} {
  write_db  $::build_dir/$::stage.odb.tmp
  write_def $::build_dir/$::stage.def
  file rename -force $::build_dir/$::stage.odb.tmp $::build_dir/$::stage.odb
}

# ---------------------------------------------------------------- timing
# The slow corner alone is loaded. The constraints carry the uncertainty
# and the 5% derates.
proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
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

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
