# ============================================================================
# image.tcl   Picture of a stage's layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# ---------------------------------------------------------------- view
# Cells, macros, blockages and the supply grid; signal wires are hidden.
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Clock false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names true
  Blockages/Placement true
} {
  lappend options -display_option [list $control $value]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$longest / $::env(IMAGE_PIXELS)}] $::env(IMAGE)
