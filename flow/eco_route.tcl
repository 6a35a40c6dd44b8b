# ============================================================================
# eco_route.tcl   Route of the nets that the patch left unrouted
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]] $::env(CORNERS)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ---------------------------------------------------------------- global route
# Guides for every net, with the capacities of the frozen global route. The
# detailed router follows them only on nets without wires.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "[llength $unrouted] nets without wires: [lsort $unrouted]"
global_route -congestion_report_file $build_dir/reports/$stage.congestion.rpt

# ---------------------------------------------------------------- detailed route
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set drc_report $build_dir/reports/$stage.drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $drc_report -verbose 1

for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
  drt::check_drc -output_file $drc_report
  set handle [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$left == 0} {
    break
  }
  puts "detailed route called again on $left markers"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                 -output_drc $drc_report -verbose 1
}

# ---------------------------------------------------------------- checks
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
if {$markers > 0 || $faults > 0} {
  write_db  $build_dir/$stage.rejected.odb
  write_def $build_dir/$stage.rejected.def
  error "the ECO route left $markers markers and $faults wiring faults"
}

# ---------------------------------------------------------------- results
# Saved ahead of extraction, which drops the router's patches.
save_stage
read_extracted
report_stage
