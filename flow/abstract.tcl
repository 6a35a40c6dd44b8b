# ============================================================================
# abstract.tcl   Partition abstract and one timing view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

set source_stage [file rootname [file tail $::env(PREVIOUS)]]
load_stage $source_stage
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out_dir $build_dir

# ---------------------------------------------------------------- abstract
# Every layer that the partition routes on is closed over its outline,
# except a window around each pin shape and the areas that its routing left
# to the top (PARENT_RESERVE). A pin's window reaches one pitch along the
# layer's direction and one spacing across it, so that the top reaches the
# pin on its own track while every other track stays closed.
proc pin_windows {layer} {
  set pitch   [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  set spacing [$layer getSpacing]
  set windows {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set dx $pitch
          set dy $spacing
        } else {
          set dx $spacing
          set dy $pitch
        }
        lappend windows [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $windows
}

proc lef_rect {rect} {
  return [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {microns $value}]]
}

if {$::env(VIEW) eq "lef"} {
  set draft $out_dir/$::env(TOP).draft.lef
  write_abstract_lef -bloat_occupied_layers $draft
  set handle [open $draft]
  set text [read $handle]
  close $handle
  file delete $draft

  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set lines [list "  OBS"]
  foreach name $::env(ABSTRACT_LAYERS) {
    set layer [$tech findLayer $name]
    lappend lines "    LAYER $name ;"
    set windows [pin_windows $layer]
    foreach {reserved x0 y0 x1 y1} $::env(PARENT_RESERVE) {
      if {$reserved eq $name} {
        lappend windows [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
      }
    }
    foreach rect [carve $outline $windows] {
      lappend lines [lef_rect $rect]
    }
    puts [format "%-3s %5d pin windows" $name [llength $windows]]
  }
  lappend lines "  END"

  # The written obstructions are replaced by those above.
  set first [string first "\n  OBS\n" $text]
  set last  [string first "\n  END\n" $text $first]
  if {$first < 0 || $last < 0} {
    error "no obstructions found in the written abstract"
  }
  set text "[string range $text 0 $first][join $lines \n][string range $text [expr {$last + 6}] end]"
  set handle [open $out_dir/$::env(TOP).lef w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# ---------------------------------------------------------------- timing view
# One corner a session, from constraints without driving cells, so the
# view's arcs carry neither the other corner's clock nor a port driver. A
# routed partition is timed on its extracted wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
set spef $build_dir/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(TOP)_$::env(VIEW) $out_dir/$::env(TOP)_$::env(VIEW).lib
