# ============================================================================
# part_pdn.tcl   Partition taps and power grid, M1 to M6
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
set block [ord::get_db_block]

# ---------------------------------------------------------------- taps
lassign $::env(MACRO_ROW_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL) \
        -endcap_master $::env(TAP_CELL) \
        -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 under every row, M5 straps up and M6 straps across.
# The M6 straps are the partition's supply pins, which the top reaches
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
               -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -pitch $::env(M6_STRAP_PITCH) \
               -offset $::env(M6_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macro grids
# The macros' supplies are M4 bars across their width. M5 straps over each
# macro join them to the M6 straps. Over the near column the straps are
# sparse, because the middle and far macros' signals cross it on M5 and M6.
proc macro_names {master x_min x_max} {
  set names {}
  foreach inst [$::block getInsts] {
    set x [microns [[$inst getBBox] xMin]]
    if {[[$inst getMaster] getName] eq $master && $x >= $x_min && $x < $x_max} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Instance names hold brackets, which the grid's patterns read as regular
# expressions: every run of such characters is matched as a class.
proc regex_of {names} {
  set patterns {}
  foreach name $names {
    regsub -all {[^A-Za-z0-9_]+} $name {[^A-Za-z0-9_]+} pattern
    lappend patterns "^$pattern\$"
  }
  return [join $patterns |]
}

set frame_x [lsort -real -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  microns [[$inst getBBox] xMin]
}]]
set near_x [lindex $frame_x 0]
set near_column [macro_names fakeram_256x128 $near_x [expr {$near_x + 1}]]
set back_columns [macro_names fakeram_256x128 [expr {$near_x + 1}] 1e9]

define_pdn_grid -macro -name near_column -instances [regex_of $near_column] \
                -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid near_column -layer M5 -width $::env(M5_STRAP_WIDTH) \
               -pitch $::env(NEAR_COLUMN_M5_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid near_column -layers {M4 M5}
add_pdn_connect -grid near_column -layers {M5 M6}

define_pdn_grid -macro -name back_columns -instances [regex_of $back_columns] \
                -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid back_columns -layer M5 -width $::env(M5_STRAP_WIDTH) \
               -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid back_columns -layers {M4 M5}
add_pdn_connect -grid back_columns -layers {M5 M6}

define_pdn_grid -macro -name line_buffers -cells {^fakeregfile_128x64$} \
                -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid line_buffers -layer M5 -width $::env(M5_STRAP_WIDTH) \
               -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid line_buffers -layers {M4 M5}
add_pdn_connect -grid line_buffers -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- supply pins
# Rails and macro straps that touch the outline become pin shapes as well.
# The pins are made again from the M6 shapes alone.
set m6 [[ord::get_db_tech] findLayer M6]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin $m6 {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "$net pin: [llength $shapes] shapes on M6"
  }
}

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
