# ============================================================================
# report.tcl   Timing, area and cell figures of a stage
# ============================================================================

# Utilization counts standard cells, taps and macros over the core area,
# as the partition's 53% target is stated. Fillers are left out.
proc report_stage {} {
  set block    [ord::get_db_block]
  set per_um   [$block getDbUnitsPerMicron]
  set core     [$block getCoreArea]
  set core_um2 [expr {double([$core dx]) * [$core dy] / $per_um / $per_um}]

  set count(all) 0
  foreach kind {cell tap fill macro flop buffer slvt lvt rvt} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set a [expr {double([$master getWidth]) * [$master getHeight] / $per_um / $per_um}]
    incr count(all)
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } else {
      set kind cell
      if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
        incr count(flop)
      }
      if {[regexp {^(BUF|HB)} $name]} {
        incr count(buffer)
      }
      switch -glob $name {
        *_SL { incr count(slvt) }
        *_L  { incr count(lvt) }
        *_R  { incr count(rvt) }
      }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $a}]
  }

  set used [expr {$area(cell) + $area(tap) + $area(macro)}]
  set utilization [expr {100.0 * $used / $core_um2}]
  set slvt_share [expr {$count(cell) > 0 ? 100.0 * $count(slvt) / $count(cell) : 0.0}]

  set wns  [sta::worst_slack -max]
  set tns  [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]

  set lines {}
  lappend lines [format "%-22s %s" stage $::stage]
  lappend lines [format "%-22s %10.1f ps" "setup WNS" $wns]
  lappend lines [format "%-22s %10.1f ps" "setup TNS" $tns]
  lappend lines [format "%-22s %10.1f ps" "hold WNS" $hold]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      lappend lines [format "%-22s %10.1f ps" "setup WNS $scene" [sta::worst_slack -max -scene $scene]]
      lappend lines [format "%-22s %10.1f ps" "setup TNS $scene" [sta::total_negative_slack -max -scene $scene]]
      lappend lines [format "%-22s %10.1f ps" "hold WNS $scene" [sta::worst_slack -min -scene $scene]]
      lappend lines [format "%-22s %10.1f ps" "hold TNS $scene" [sta::total_negative_slack -min -scene $scene]]
    }
  }
  lappend lines [format "%-22s %10d" "instances" $count(all)]
  lappend lines [format "%-22s %10d" "standard cells" $count(cell)]
  lappend lines [format "%-22s %10d" "flops" $count(flop)]
  lappend lines [format "%-22s %10d" "buffers" $count(buffer)]
  lappend lines [format "%-22s %10d" "taps and end caps" $count(tap)]
  lappend lines [format "%-22s %10d" "fillers" $count(fill)]
  lappend lines [format "%-22s %10d" "macros" $count(macro)]
  lappend lines [format "%-22s %10.1f um2" "cell area" $area(cell)]
  lappend lines [format "%-22s %10.1f um2" "tap area" $area(tap)]
  lappend lines [format "%-22s %10.1f um2" "macro area" $area(macro)]
  lappend lines [format "%-22s %10.1f um2" "core area" $core_um2]
  lappend lines [format "%-22s %10.2f %%" "utilization" $utilization]
  lappend lines [format "%-22s %10.2f %%" "SLVT share of cells" $slvt_share]
  lappend lines [format "%-22s %10d / %d / %d" "LVT / RVT / SLVT" $count(lvt) $count(rvt) $count(slvt)]

  file mkdir $::build_dir/reports
  set handle [open $::build_dir/reports/$::stage.summary w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]

  report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $::build_dir/reports/$::stage.setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $::build_dir/reports/$::stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build_dir/reports/$::stage.limits.rpt

  # Latency and skew of each clock, once the trees are built.
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set handle [open $::build_dir/reports/$::stage.clock.rpt w]
    foreach scene $scenes {
      puts $handle "---- $scene"
      with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
      with_output_to_variable skew {report_clock_skew -scenes $scene -digits 1}
      puts $handle $latency
      puts $handle $skew
    }
    close $handle
  }
}
