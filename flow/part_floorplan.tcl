# ============================================================================
# part_floorplan.tcl   Partition outline, macros, keep-outs and spine pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(PREVIOUS)
link_design $::env(TOP)
tool_settings

set block [ord::get_db_block]

# ---------------------------------------------------------------- outline
# The spine edge is the west edge (x = 0), so the abstract serves both the
# unrotated east column and the mirrored west column.
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)

initialize_floorplan -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

set site_width  [microns [[lindex [$block getRows] 0] getSpacing]]
set pin_pitch   [microns [[[ord::get_db_tech] findLayer M4] getPitchY]]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ---------------------------------------------------------------- macros
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set frame_master fakeram_256x128
set line_master  fakeregfile_128x64
set estimate [macros_of $frame_master $::env(ESTIMATE_MACROS)]
set observed [macros_of $frame_master $::env(OBSERVED_MACROS)]
set conv     [macros_of $line_master  $::env(CONV_LINE_BUFFERS)]
set corr     [macros_of $line_master  $::env(CORR_LINE_BUFFERS)]

foreach {group count} [list estimate 3 observed 3 conv 2 corr 2] {
  if {[llength [set $group]] != $count} {
    error "found [llength [set $group]] $group macros, expected $count"
  }
}

set frame_width  [microns [[[lindex $estimate 0] getMaster] getWidth]]
set frame_height [microns [[[lindex $estimate 0] getMaster] getHeight]]
set line_height  [microns [[[lindex $conv 0] getMaster] getHeight]]

# Three columns against the east edge, 12 um channels between them. Every
# macro is placed R0 with its pins (all on its west edge) towards the spine,
# and on the M4 track grid so that each pin lies on a track.
set gap     $::env(PIN_ACCESS_GAP)
set channel $::env(COLUMN_CHANNEL)

set far_x    [snap_down [expr {$die_width - $frame_width}] $site_width]
set middle_x [snap_down [expr {$far_x - $channel - $frame_width}] $site_width]
set near_x   [snap_down [expr {$middle_x - $channel - $frame_width}] $site_width]
set south_y  0.0
set north_y  [snap_down [expr {$die_height - $frame_height}] $pin_pitch]

# Two estimate macros take the near column and the third the middle one,
# because the stream reads and rewrites the estimate every cycle. The
# observed buffer fills the slots behind.
set frame_slots [list \
  [lindex $estimate 0] $near_x   $south_y \
  [lindex $estimate 1] $near_x   $north_y \
  [lindex $estimate 2] $middle_x $south_y \
  [lindex $observed 0] $middle_x $north_y \
  [lindex $observed 1] $far_x    $south_y \
  [lindex $observed 2] $far_x    $north_y]

foreach {inst x y} $frame_slots {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# Line buffers stand in the logic region, the convolver's pair at the south
# end and the correlator's at the north end, each pair spread across the
# region's depth so that neither stands in front of the near column's pins.
set logic_depth [expr {$near_x - $gap}]
lassign $::env(LINE_BUFFER_GRID) line_step line_phase

proc line_buffer_x {fraction} {
  set x [expr {$fraction * $::logic_depth}]
  return [expr {$::line_phase + round(($x - $::line_phase) / $::line_step) * $::line_step}]
}

set line_slots {}
foreach inst $conv fraction $::env(LINE_BUFFER_DEPTH) {
  lappend line_slots $inst [line_buffer_x $fraction] 0.0
}
foreach inst $corr fraction $::env(LINE_BUFFER_DEPTH) {
  lappend line_slots $inst [line_buffer_x $fraction] [snap_down [expr {$die_height - $line_height}] $pin_pitch]
}

foreach {inst x y} $line_slots {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

foreach inst [concat $estimate $observed $conv $corr] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- keep-outs
# A hard keep-out holds each macro's pin-access gap free of cells.
foreach inst [concat $estimate $observed $conv $corr] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  cut_rows [expr {$x0 - $gap}] [microns [$box yMin]] $x0 [microns [$box yMax]]
}

# The channels between columns are soft: global placement leaves them to
# the repeaters of the middle and far macros, which legalisation may put there.
foreach west_x [list $near_x $middle_x] {
  set x0 [expr {$west_x + $frame_width}]
  set x1 [expr {$x0 + $channel - $gap}]
  create_blockage -region [list $x0 0 $x1 $die_height] -soft
}

# The strip between the tiers is too thin for logic, but its rows are kept
# to the east edge with their taps and fillers. The rows' extent is the
# core area that utilization is counted over, and a strip cut short left
# the core at 85% of the die. A soft keep-out keeps global placement out.
create_blockage -region [list [expr {$near_x - $gap}] [expr {$south_y + $frame_height}] $die_width $north_y] -soft

# ---------------------------------------------------------------- pins
# All ports on the spine edge in the spine's bit order, bit 0 to the south.
# The halo links cluster at the ends next to the junctions, and the load
# bus, control and unload bus fill the middle with clk at its centre.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set term [$bterm getName]
      if {$term eq $name || [string match "$name\\\[*\\\]" $term]} {
        lappend matched $term
      }
    }
    if {[llength $matched] == 0} {
      error "port $name is missing from the netlist"
    }
    lappend bits {*}[lsort -dictionary $matched]
  }
  return $bits
}

proc place_run {bits start_y pitch_tracks} {
  set y $start_y
  set size [list $::env(BUS_PIN_DEPTH) [microns [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getWidth]]]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $::env(PIN_LAYER) -location [list 0 $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch_tracks * $::pin_pitch}]
  }
  return $y
}

# Ports sit on the M4 tracks of the block, which the top's tracks match
# because each partition origin is a multiple of the track pitch.
set pin_track_origin [microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 0]]

proc track_y {y} {
  return [expr {$::pin_track_origin + round(($y - $::pin_track_origin) / $::pin_pitch) * $::pin_pitch}]
}

# The halo pins lie on M6, so that the top reaches them from M7 over the
# partition and not through the spine channel. They take every other M6
# track clear of the supply straps and reach a micron into the block,
# which gives the top's M7 tracks room to drop onto them.
set halo_layer [[ord::get_db_tech] findLayer $::env(HALO_PIN_LAYER)]
set halo_grid  [$block findTrackGrid $halo_layer]
lassign [$halo_grid getGridPatternY 0] halo_origin halo_count halo_track
set halo_origin [microns $halo_origin]
set halo_track  [microns $halo_track]
set strap_step  [expr {$::env(M6_STRAP_PITCH) / 2.0}]
set strap_clear [expr {$::env(M6_STRAP_WIDTH) / 2.0 + 2 * $halo_track - [microns [$halo_layer getWidth]] / 2.0}]

proc halo_tracks {from to} {
  set tracks {}
  set y [expr {$::halo_origin + ceil(($from - $::halo_origin) / $::halo_track - 1e-6) * $::halo_track}]
  while {$y <= $to + 1e-6} {
    set strap [expr {$::env(M6_STRAP_OFFSET) + round(($y - $::env(M6_STRAP_OFFSET)) / $::strap_step) * $::strap_step}]
    if {abs($y - $strap) >= $::strap_clear} {
      lappend tracks $y
    }
    set y [expr {$y + $::halo_track}]
  }
  return [lmap {y skip} $tracks {set y}]
}

proc place_halo {bits tracks} {
  if {[llength $tracks] < [llength $bits]} {
    error "[llength $bits] halo pins need [llength $bits] free $::env(HALO_PIN_LAYER) tracks, [llength $tracks] found"
  }
  foreach bit $bits y [lrange $tracks 0 [expr {[llength $bits] - 1}]] {
    place_pin -pin_name $bit -layer $::env(HALO_PIN_LAYER) -location [list 0 $y] \
      -pin_size [list $::env(HALO_PIN_DEPTH) [microns [$::halo_layer getWidth]]] -force_to_die_boundary
  }
}

set south_halo  [port_bits {halo_s_rx_valid halo_s_rx_data halo_s_tx_valid halo_s_tx_data}]
set north_halo  [port_bits {halo_n_tx_valid halo_n_tx_data halo_n_rx_valid halo_n_rx_data}]
set below_clock [port_bits {ld_valid ld_tag ld_data cmd_valid cmd_op cmd_arg sts_done
                            pos_row pos_col rst_n scan_en scan_in scan_out}]
set above_clock [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data
                            ring_out_valid ring_out_data ul_valid ul_data}]

set edge_margin $::env(PIN_EDGE_MARGIN)
set bus_pitch   $::env(BUS_PIN_TRACKS)

place_halo $south_halo [halo_tracks $edge_margin $die_height]
set north_tracks [lreverse [halo_tracks 0 [expr {$die_height - $edge_margin}]]]
place_halo [lreverse $north_halo] $north_tracks

set clock_y [track_y [expr {$die_height / 2}]]
set bus_step [expr {$bus_pitch * $pin_pitch}]
place_run $below_clock [expr {$clock_y - [llength $below_clock] * $bus_step}] $bus_pitch
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list 0 $clock_y] -force_to_die_boundary \
  -pin_size [list $::env(BUS_PIN_DEPTH) [microns [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getWidth]]]
place_run $above_clock [expr {$clock_y + $bus_step}] $bus_pitch

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports were not placed"
}

# ---------------------------------------------------------------- report
puts [format "outline %.3f x %.3f um, core %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
foreach {inst x y} [concat $frame_slots $line_slots] {
  puts [format "  %-48s %-20s x %8.3f y %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts [format "logic region %.3f um deep" $logic_depth]

save_stage
