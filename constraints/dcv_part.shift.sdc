# ============================================================================
# dcv_part.shift.sdc   Partition constraints in scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clocks
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The frame buffers and line buffers have a typical Liberty view only, so
# their own delays carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ---------------------------------------------------------------- mode
# Shift mode: every chain shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the partition's registers.
#
# The functional budgets stand in shift too, where the 10 ns clock leaves
# them ample room.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- spine inputs
# The load bus and the commands come down the spine from stations up to
# 300 um away, and the reset from its local buffer tree. Flat timing of the
# routed top put their outside part at up to 544, 512 and 586 ps (run
# top-07), so they get 590 and 620 ps.
set spine_inputs [get_ports {ld_valid ld_tag[*] ld_data[*] cmd_valid cmd_op[*] cmd_arg[*]}]
set_input_delay {*}$core_clock -max 590 $spine_inputs
set_input_delay {*}$core_clock -min 0   $spine_inputs

set reset_input [get_ports rst_n]
set_input_delay {*}$core_clock -max 620 $reset_input
set_input_delay {*}$core_clock -min 0   $reset_input

# ---------------------------------------------------------------- halo inputs
# A junction's output register stands in the channel beside the pins
# (up to 414 ps outside, run top-07).
set halo_inputs [get_ports {halo_n_rx_valid halo_n_rx_data[*] halo_s_rx_valid halo_s_rx_data[*]}]
set_input_delay {*}$core_clock -max 440 $halo_inputs
set_input_delay {*}$core_clock -min 0   $halo_inputs

# ---------------------------------------------------------------- other core inputs
set core_inputs [get_ports {pos_row[*] pos_col scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0   $core_inputs

# ---------------------------------------------------------------- spine outputs
# The unload bus and the done flags run through the row joins to a station
# up to 300 um away (up to 564 ps outside, run top-07).
set spine_outputs [get_ports {ul_valid ul_data[*] sts_done}]
set_output_delay {*}$core_clock -max 590 $spine_outputs
set_output_delay {*}$core_clock -min 0   $spine_outputs

# ---------------------------------------------------------------- other core outputs
set core_outputs [get_ports {halo_n_tx_valid halo_n_tx_data[*] halo_s_tx_valid halo_s_tx_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ---------------------------------------------------------------- ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[4]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------- position straps
# The straps are tied at the top and never change. The ring node keeps its
# own copy, so that path is bounded to one core period instead of being
# timed against clk, and its hold is not checked.
set straps [get_ports {pos_row[*] pos_col}]
set_max_delay 888.9 -ignore_clock_latency -from $straps -to [get_clocks ring_clk]
set_false_path -hold -from $straps -to [get_clocks ring_clk]
