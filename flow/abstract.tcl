# ============================================================================
# abstract.tcl   Partition abstract and one timing view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage [file rootname [file tail $::env(PREVIOUS)]]
set block [ord::get_db_block]
set out_dir $build_dir

# ---------------------------------------------------------------- abstract
# Before routing, M3 holds no shapes and would stay open to the top. Every
# layer that the partition routes on is closed over its whole outline.
if {$::env(VIEW) eq "lef"} {
  set die [$block getDieArea]
  foreach layer $::env(ABSTRACT_LAYERS) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(TOP).lef
  exit
}

# ---------------------------------------------------------------- timing view
# One corner a session, from constraints without driving cells, so the
# view's arcs carry neither the other corner's clock nor a port driver.
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$::env(VIEW) $out_dir/$::env(TOP)_$::env(VIEW).lib
