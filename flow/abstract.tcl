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

# The partition's own metal inside the opened windows stays closed: its
# router may jog on a free track between pins there (on M6, 0.2 um long, at
# the spine edge of part-13), and a top wire on that track touched it (35
# shorts and two M6.S.2 markers at sign-off, run top-12). Each wire segment
# and via on the layer that reaches into a window becomes an obstruction,
# less the pin shapes of its own net, which the top must still reach.
proc own_metal {layer windows} {
  set boxes {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      set rects {}
      if {[$shape isVia]} {
        # A via's shape is the box around all its layers; only its own
        # enclosure on this layer is kept, placed by the via's lower left.
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
          continue
        }
        set parts [$via getBoxes]
        set x0 [tcl::mathfunc::min {*}[lmap part $parts {$part xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap part $parts {$part yMin}]]
        set dx [expr {[$shape xMin] - $x0}]
        set dy [expr {[$shape yMin] - $y0}]
        foreach part $parts {
          if {[$part getTechLayer] eq $layer} {
            lappend rects [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                                [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach rect $rects {
        foreach window $windows {
          lassign $window a b c d
          if {[lindex $rect 0] < $c && [lindex $rect 2] > $a && [lindex $rect 1] < $d && [lindex $rect 3] > $b} {
            lappend boxes {*}[carve $rect $pins]
            break
          }
        }
      }
    }
  }
  return $boxes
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
    set own [own_metal $layer $windows]
    foreach rect $own {
      lappend lines [lef_rect $rect]
    }
    puts [format "%-3s %5d pin windows, %4d pieces of own metal in them" $name [llength $windows] [llength $own]]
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
