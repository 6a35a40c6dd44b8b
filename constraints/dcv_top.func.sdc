# ============================================================================
# dcv_top.func.sdc   Top-level constraints in functional mode
# ============================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clocks
create_clock -name clk      -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kernel bank has a typical Liberty view only, so its own delays carry
# twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------- mode
# Functional mode: scan shift is off, and with it every clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- ingest and egress
set south_inputs [get_ports {in_valid in_last in_data[*] out_ready}]
set_input_delay {*}$core_clock -max 360 $south_inputs
set_input_delay {*}$core_clock -min 0   $south_inputs

set south_outputs [get_ports {in_ready out_valid out_last out_data[*]}]
set_output_delay {*}$core_clock -max 400 $south_outputs
set_output_delay {*}$core_clock -min 0   $south_outputs

# ---------------------------------------------------------------- register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------- scan ports
# Chains 0 to 38 shift on clk and chain 39 on ring_clk. Outside shift the
# scan ports carry nothing, so they keep only a short budget and the length
# of the spine is left to the path inside.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 100 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_out]

# Scan data reaches only the scan flops' SI pins and the chain ends, and
# scan_en is held at 0 here, so no functional capture depends on it. The
# equivalence checks with scan_en at 0 prove that. The setup check goes,
# and the hold check stays.
set_false_path -setup -from [get_ports $core_scan_in]
set_false_path -setup -to   [get_ports $core_scan_out]

set_input_delay  {*}$ring_clock -max 5000 [get_ports {scan_in[39]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[39]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[39]}]

# ---------------------------------------------------------------- resets
# Both resets are asynchronous at the port and reach only the clear pins of
# their own synchronizers, so they get a bound of 888.9 ps in place of a
# budget, and no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- ring and core crossings
# The ring's held registers cross to the core, and the core's status back to
# the ring, only behind a synchronized toggle. Each path is bounded to
# 888.9 ps, one functional core period, so the held value has settled before
# the toggle is seen, and hold is not checked between the unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
