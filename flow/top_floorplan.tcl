# ============================================================================
# top_floorplan.tcl   Top outline, partitions, kernel bank and south pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(PREVIOUS)
link_design $::env(TOP)
tool_settings

set block [ord::get_db_block]
set db    [ord::get_db]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ---------------------------------------------------------------- outline
# Two columns of four partitions on either side of the spine channel,
# above the south strip. Partition rows start on a multiple of the step on
# which cell rows and M4 and M6 tracks repeat (8.64 um), so every
# partition's pins and supply straps fall on the top's tracks.
set part_master  [$db findMaster dcv_part]
set part_width   [microns [$part_master getWidth]]
set part_height  [microns [$part_master getHeight]]
set strip        $::env(SOUTH_STRIP)
set spine        $::env(SPINE_CHANNEL)
set row_channel  $::env(ROW_CHANNEL)
set rows         $::env(PARTITION_ROWS)

set die_width  [expr {2 * $part_width + $spine}]
set die_height [expr {$strip + $rows * $part_height + ($rows - 1) * $row_channel}]

initialize_floorplan -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

set site_width [microns [[lindex [$block getRows] 0] getSpacing]]

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# The step on which cell rows and the M4 and M6 tracks all repeat.
set step [[[lindex [$block getRows] 0] getSite] getHeight]
foreach layer {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchY]
  set step [expr {$step * $pitch / [gcd $step $pitch]}]
}
foreach offset [list $strip [expr {$part_height + $row_channel}]] {
  if {[dbu $offset] % $step != 0} {
    error "a partition row at $offset um leaves the shared grid of [microns $step] um"
  }
}

# ---------------------------------------------------------------- partitions
# Partition p = 2 row + column. The west column is mirrored about the y
# axis, so that every spine edge faces the channel.
set spine_west [expr {$part_width}]
set spine_east [expr {$part_width + $spine}]
for {set index 0} {$index < 2 * $rows} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    error "partition u_part$index is missing"
  }
  set row    [expr {$index / 2}]
  set column [expr {$index % 2}]
  set y [expr {$strip + $row * ($part_height + $row_channel)}]
  if {$column == 0} {
    place_macro -macro_name u_part$index -location [list 0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name u_part$index -location [list $spine_east $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- unload joins
# Synthesis flattens the unload bus's row joins and rebuilds them as one OR4
# a bit, whose inputs come from two partition rows, so that two rows' buses
# meet at one gate. Each such gate is split again into an OR2 a row, named
# as the RTL's row instance, and one OR2 that joins the rows.
proc partition_row {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] isBlock] &&
        [regexp {^u_part([0-9]+)$} [$inst getName] -> index] && [string match ul_* [[$iterm getMTerm] getName]]} {
      return [expr {$index / 2}]
    }
  }
  return -1
}

set join_master [$db findMaster $::env(UNLOAD_JOIN_CELL)]
set joins {}
foreach inst [$block getInsts] {
  if {![string match OR4* [[$inst getMaster] getName]]} {
    continue
  }
  set by_row [dict create]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      dict lappend by_row [partition_row [$iterm getNet]] [$iterm getNet]
    }
  }
  if {![dict exists $by_row -1] && [dict size $by_row] == 2} {
    lappend joins $inst $output $by_row
  }
}

set serial 0
foreach {inst output by_row} $joins {
  set row_nets {}
  dict for {row nets} [lsort -stride 2 -integer -index 0 $by_row] {
    if {[llength $nets] != 2} {
      error "unload join [$inst getName] takes [llength $nets] bits of row $row"
    }
    set gate [odb::dbInst_create $block $join_master u_unload_row$row.join_$serial]
    set net  [odb::dbNet_create $block u_unload_row$row.row_data_$serial]
    [$gate findITerm A] connect [lindex $nets 0]
    [$gate findITerm B] connect [lindex $nets 1]
    [$gate findITerm Y] connect $net
    lappend row_nets $net
  }
  set half [expr {[lindex [dict keys $by_row] 0] < $rows / 2 ? "low" : "high"}]
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block $join_master unload_${half}_join_$serial]
  [$gate findITerm A] connect [lindex $row_nets 0]
  [$gate findITerm B] connect [lindex $row_nets 1]
  [$gate findITerm Y] connect $output
  incr serial
}
puts "$serial unload joins split by partition row"

# ---------------------------------------------------------------- kernel bank
# The kernel bank stands in the south strip west of the spine, pins west
# towards the ingest logic, with its pin-access gap kept free.
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "the kernel bank macro is missing"
}
set bank_width  [microns [[$bank getMaster] getWidth]]
set bank_height [microns [[$bank getMaster] getHeight]]
set m4_pitch    [microns [[[ord::get_db_tech] findLayer M4] getPitchY]]
set bank_x [snap_down [expr {$spine_west - $::env(KERNEL_BANK_OFFSET) - $bank_width}] $site_width]
set bank_y [snap_down [expr {($strip - $bank_height) / 2}] $m4_pitch]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
$bank setPlacementStatus FIRM
cut_rows [expr {$bank_x - $::env(PIN_ACCESS_GAP)}] $bank_y $bank_x [expr {$bank_y + $bank_height}]

# ---------------------------------------------------------------- regions
# Ingest stays in the west half of the south strip and egress in its east
# half, and each halo junction in the channel whose partitions it joins.
# Regions may not overlap, so the sequencer, the registers and J0 are left
# to follow their ports into the strip. The regions bind their members
# only: repair buffers go wherever timing takes them. A region takes one
# box or a list of boxes.
proc unit_region {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  foreach piece [expr {[llength [lindex $box 0]] > 1 ? $box : [list $box]}] {
    odb::dbBox_create $region {*}[lmap value $piece {dbu $value}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name has no members"
  }
  foreach piece [expr {[llength [lindex $box 0]] > 1 ? $box : [list $box]}] {
    lassign $piece x0 y0 x1 y1
    puts [format "region %-14s %6d cells  x %7.2f..%7.2f  y %7.2f..%7.2f" $name $members $x0 $x1 $y0 $y1]
  }
}

unit_region ingest [list 0 0 $spine_west $strip] {u_ingest.*}
unit_region egress [list $spine_east 0 $die_width $strip] {u_egress.*}
set reach $::env(JUNCTION_REACH)
for {set row 1} {$row < $rows} {incr row} {
  set channel_top [expr {$strip + $row * ($part_height + $row_channel)}]
  unit_region junction$row [list [expr {$spine_west - $reach}] [expr {$channel_top - $row_channel}] \
    [expr {$spine_east + $reach}] $channel_top] [list u_halo_switch.u_junction$row.*]
}

# Synthesis names only registers and clock gates after their module. The
# junctions' crossbar gates and the egress queue's multiplexers, which lie
# between their own unit's registers alone, then went to the spine (511
# AO gates beside J1 in run top-06, 1,510 nets from the spine into the
# egress region). A gate joins a junction's group when every cell that its
# nets reach is a member, a partition or another unnamed gate, and one is
# a member. Nets of more than 32 pins (resets, scan enable) are not
# followed.
proc unnamed {inst} {
  return [regexp {^_[0-9]+_$} [$inst getName]]
}

proc claim_gates {group} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set claimed 0
  while {1} {
    set added 0
    foreach inst [$::block getInsts] {
      if {![unnamed $inst] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set touches 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [[$peer getMaster] isBlock] || [unnamed $peer]} {
            continue
          }
          if {[dict exists $members [$peer getName]]} {
            set touches 1
          } else {
            set foreign 1
          }
        }
      }
      if {$touches && !$foreign} {
        $group addInst $inst
        dict set members [$inst getName] 1
        incr added
      }
    }
    incr claimed $added
    if {$added == 0} {
      break
    }
  }
  puts "group [$group getName] takes $claimed unnamed gates"
}

foreach name $::env(CLAIMED_REGIONS) {
  claim_gates [$block findGroup $name]
}

# Each row's unload join stands in the spine beside its partitions' unload
# pins. The low station joins row 0's region and the high station row 2's,
# so that rows 1 and 3 send one joined bus each across a junction. The
# stations stay clear of the junctions, where the halo pins of both rows
# and the junctions' own wires already fill the spine. Regions are closed
# to every other cell, so each is kept to the span of the unload pins.
set unload_low  1e9
set unload_high -1e9
foreach mterm [$part_master getMTerms] {
  if {![string match ul_* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  set unload_low  [expr {min($unload_low, [microns [$box yMin]])}]
  set unload_high [expr {max($unload_high, [microns [$box yMax]])}]
}

for {set row 0} {$row < $rows} {incr row} {
  set y0 [expr {$strip + $row * ($part_height + $row_channel)}]
  set box [list $spine_west [expr {$y0 + $unload_low}] $spine_east [expr {$y0 + $unload_high}]]
  switch $row {
    0       { unit_region unload_low $box {u_unload_row0.* u_unload_station_low.* u_unload_valid_low.* unload_low_join_*} }
    2       { unit_region unload_high $box {u_unload_row2.* u_unload_station_high.* u_unload_valid_high.* unload_high_join_*} }
    default { unit_region unload_row$row $box [list u_unload_row$row.*] }
  }
}

# ---------------------------------------------------------------- stations
# Each spine station is bound to its place in the bus plan, a row (row1)
# or a junction (J2). At a row it stands in the spine beside the row's
# load, command and done pins. At a junction it takes the spine just south
# and just north of the channel, which the junction's own region holds.
# Each region is sized for STATION_FILL of the spine's rows, so the rest
# of the spine stays open to repair and clock tree buffers. No station
# stands at J1: there they overflowed the global route on 1,115 gcell edges
# (run top-17), where the junction's arms already carry the most nets.
set bus_low  1e9
set bus_high -1e9
foreach mterm [$part_master getMTerms] {
  if {[regexp {^(ld|cmd|sts)_} [$mterm getName]]} {
    set box [$mterm getBBox]
    set bus_low  [expr {min($bus_low, [microns [$box yMin]])}]
    set bus_high [expr {max($bus_high, [microns [$box yMax]])}]
  }
}

proc station_area {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

foreach {name place patterns} $::env(STATION_PLACES) {
  set area [station_area $patterns]
  if {$area == 0} {
    error "stations $name have no cells"
  }
  set length [expr {$area / $::env(STATION_FILL) / $spine}]
  if {[regexp {^row([0-9]+)$} $place -> row]} {
    set middle [expr {$strip + $row * ($part_height + $row_channel) + ($bus_low + $bus_high) / 2}]
    set boxes [list [list $spine_west [expr {$middle - $length / 2}] $spine_east [expr {$middle + $length / 2}]]]
  } elseif {[regexp {^J([1-9][0-9]*)$} $place -> junction]} {
    set channel_top [expr {$strip + $junction * ($part_height + $row_channel)}]
    set channel_bottom [expr {$channel_top - $row_channel}]
    set boxes [list [list $spine_west [expr {$channel_bottom - $length / 2}] $spine_east $channel_bottom] \
                    [list $spine_west $channel_top $spine_east [expr {$channel_top + $length / 2}]]]
  } else {
    error "station place $place is neither a row nor a junction"
  }
  unit_region $name $boxes $patterns
}

# ---------------------------------------------------------------- pins
# Every port on the south edge: ingest west of the spine and egress east of
# it, each in lane order from west to east, and the ring, scan, clocks and
# resets between, with clk at the centre of the spine.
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

set layer      [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set grid       [$block findTrackGrid $layer]
set pin_origin [microns [lindex [$grid getGridPatternX 0] 0]]
set pin_pitch  [microns [lindex [$grid getGridPatternX 0] 2]]
set pin_step   [expr {$::env(PORT_PIN_TRACKS) * $pin_pitch}]

proc track_x {x} {
  return [expr {$::pin_origin + round(($x - $::pin_origin) / $::pin_pitch) * $::pin_pitch}]
}

proc place_run {bits start_x step} {
  set x $start_x
  foreach bit $bits {
    place_pin -pin_name $bit -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set ingest  [port_bits {in_valid in_ready in_last in_data}]
set west    [port_bits {rst_n ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}]
set east    [port_bits {ring_clk scan_en scan_in scan_out}]
set egress  [port_bits {out_valid out_ready out_last out_data}]

set clock_x [track_x [expr {$die_width / 2}]]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $clock_x 0] -force_to_die_boundary

set west_start [expr {$clock_x - ([llength $west] + [llength $ingest]) * $pin_step}]
place_run [concat $ingest $west] $west_start $pin_step
place_run [concat $east $egress] [expr {$clock_x + $pin_step}] $pin_step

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
puts [format "outline %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $part_width $part_height]
puts [format "spine channel %.3f um, row channels %.3f um, south strip %.3f um" $spine $row_channel $strip]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-10s %-18s %-3s x %8.3f y %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}

save_stage
