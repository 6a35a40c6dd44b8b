# ============================================================================
# image.tcl   Picture of a stage's layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# ---------------------------------------------------------------- view
# Cells, macros, blockages and the supply grid. Signal and clock wires are
# shown only when IMAGE_NETS is 1, for a routed stage.
set wires [expr {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) eq "1" ? "true" : "false"}]
set options {}
foreach {control value} [list \
  Nets/Signal $wires \
  Nets/Clock $wires \
  Nets/Power false \
  Nets/Ground false \
  Misc/Instances/Names true \
  Blockages/Placement true] {
  lappend options -display_option [list $control $value]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$longest / $::env(IMAGE_PIXELS)}] $::env(IMAGE)
