# ============================================================================
# synth.tcl   Synthesis of one level to a gate netlist
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# Standard cells come first, so that their units (ps, fF) hold. Macro views
# come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# ---------------------------------------------------------------- rules
# Registers pair by name with the RTL and keep their polarity, so the
# equivalence check and the scan swap see the registers as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
set read_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------- results
report_results                    > $out_dir/reports/results.rpt
report_cell_usage                 > $out_dir/reports/cells.rpt
report_design_area                > $out_dir/reports/area.rpt
report_checks -path_count 20      > $out_dir/reports/paths.rpt
report_check_types -violators     > $out_dir/reports/limits.rpt

write_netlist $out_dir/$top.v
