# ============================================================================
# detail_route.tcl   Detailed route on the global guides
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_guides $build_dir/5_1_grt.guide
file mkdir $build_dir/reports

# ---------------------------------------------------------------- block edges
# A block's grid puts via stacks on the rails along its top and bottom
# edges, half outside its outline, and its abstract does not show them
# (dcv_part: M3 pads 17 nm and M4 pads 12 nm beyond the edge). A strip of
# EDGE_KEEPOUT_HEIGHT um on each layer of EDGE_KEEPOUT_LAYERS, outside those
# edges of every instance of EDGE_KEEPOUT_MASTERS, keeps the router's wires
# clear of them (run top-36: M3.S.6 corner spacing of 14 nm at u_part5's
# top edge, found by sign-off's DRC only).
set block [ord::get_db_block]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(EDGE_KEEPOUT_MASTERS)} {
    continue
  }
  set box [$inst getBBox]
  set height [dbu $::env(EDGE_KEEPOUT_HEIGHT)]
  foreach name $::env(EDGE_KEEPOUT_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $height}]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $height}] [$box xMax] [$box yMin]
    incr strips 2
  }
}
puts "$strips routing blockages along block edges"

# ---------------------------------------------------------------- route
set drc_report $build_dir/reports/5_2_drt.drc.rpt
file delete -force $drc_report
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $drc_report -verbose 1

# ---------------------------------------------------------------- checks
# The router's own report counts the markers left. A layout with markers
# is kept for study under another name, so that the stage never counts as
# done.
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
if {$markers > 0 || $faults > 0} {
  write_db  $build_dir/5_2_drt.rejected.odb
  write_def $build_dir/5_2_drt.rejected.def
  error "detailed route left $markers markers and $faults wiring faults"
}

# ---------------------------------------------------------------- results
# Saved ahead of extraction, which drops the router's patches.
save_stage
read_extracted
report_stage
