# ============================================================================
# top_pdn.tcl   Top taps and power grid, M8 and M9 down to the partitions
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
# M8 and M9 cover the whole block and carry its supply pins, where the
# chip's bumps feed it. M7 runs over everything and drops onto the
# partitions' M6 pins. The cells of the south strip and the channels hang
# on M5 and M6 straps between the partitions; M5_STRAP_OFFSET puts both
# supplies' M5 straps over the spine's rows.
#
# The via cut pitches keep V6 and V8 at the deck's spacing: pdngen's own
# arrays break it on M6 to M7 and on M8 to M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $::env(M7_STRAP_PITCH) \
               -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
               -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
               -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(V8_CUT_PITCH)

# ---------------------------------------------------------------- partitions
# The partitions' M6 supply pins meet the M7 straps that cross them.
define_pdn_grid -macro -name partitions -cells {^dcv_part$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# ---------------------------------------------------------------- kernel bank
# The bank's supply bars are M4 across its 8.36 um width. At the core
# grid's pitch two M5 straps of VDD and one of VSS crossed it, and sign-off
# read 3.4% of drop there (run top-07), so its M5 straps are denser.
define_pdn_grid -macro -name kernel_bank -cells {^fakeregfile_64x64$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid kernel_bank -layer M5 -width 0.12 -pitch $::env(KERNEL_BANK_M5_PITCH) -offset 0.5
add_pdn_connect -grid kernel_bank -layers {M4 M5}
add_pdn_connect -grid kernel_bank -layers {M5 M6}

# ---------------------------------------------------------------- halo pins
# The partitions' halo pins lie on M6 at their spine edges, where the
# top's M6 straps across the spine would meet them. Each run of such pins
# gets an M6 blockage across the spine, widened by the strap keep-out, for
# as long as the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set keep_out [dbu $::env(STRAP_PIN_KEEP_OUT)]
set across   [dbu $::env(SPINE_CHANNEL)]
set strap_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set spans {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer eq $m6} {
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set spans [lsort -integer -index 1 $spans]
  set runs {}
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    if {[llength $runs] > 0 && $y0 - [lindex $runs end 3] < $keep_out} {
      lset runs end 0 [expr {min([lindex $runs end 0], $x0)}]
      lset runs end 2 [expr {max([lindex $runs end 2], $x1)}]
      lset runs end 3 [expr {max([lindex $runs end 3], $y1)}]
    } else {
      lappend runs $span
    }
  }
  foreach run $runs {
    lassign $run x0 y0 x1 y1
    lappend strap_blockages [odb::dbObstruction_create $block $m6 \
      [expr {$x0 - $across}] [expr {$y0 - $keep_out}] [expr {$x1 + $across}] [expr {$y1 + $keep_out}]]
  }
}
puts "[llength $strap_blockages] runs of partition pins on M6 kept clear of straps"

pdngen

foreach blockage $strap_blockages {
  odb::dbObstruction_destroy $blockage
}

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
