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

# Every spine and halo data input takes a minimum delay of its own, below
# its earliest arrival in flat timing at FF, so the partition adds no hold
# cells for a launch that the top never gives. The flat hold check at FF
# holds the top to these values. The reset keeps a minimum delay of 0.
# begin min_budgets.py spine
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-15 and top-22, clean build clean-03): each pin's earliest
# arrival over the eight partitions, less 5 ps, rounded down to 5 ps.
set load_min_35 [get_ports {ld_data[76] ld_tag[4]}]
set_input_delay {*}$core_clock -min 35  $load_min_35
set load_min_40 [get_ports {ld_data[12] ld_data[13] ld_data[16] ld_data[18] ld_data[29] ld_data[33]
                            ld_data[34] ld_data[38] ld_data[39] ld_data[41] ld_data[46] ld_data[47]
                            ld_data[53] ld_data[56] ld_data[59] ld_data[61] ld_data[62] ld_data[69]
                            ld_data[84] ld_data[91] ld_data[95] ld_tag[1] ld_tag[6] ld_tag[11]}]
set_input_delay {*}$core_clock -min 40  $load_min_40
set load_min_45 [get_ports {ld_data[0] ld_data[6] ld_data[8] ld_data[19] ld_data[27] ld_data[28] ld_data[42]
                            ld_data[50] ld_data[51] ld_data[52] ld_data[54] ld_data[57] ld_data[60]
                            ld_data[64] ld_data[68] ld_data[74] ld_data[77] ld_data[79] ld_data[82]
                            ld_data[83] ld_data[87] ld_data[90] ld_tag[7]}]
set_input_delay {*}$core_clock -min 45  $load_min_45
set load_min_50 [get_ports {ld_data[1] ld_data[2] ld_data[3] ld_data[4] ld_data[7] ld_data[9] ld_data[10]
                            ld_data[14] ld_data[22] ld_data[23] ld_data[26] ld_data[30] ld_data[37]
                            ld_data[40] ld_data[49] ld_data[55] ld_data[58] ld_data[63] ld_data[66]
                            ld_data[73] ld_data[85] ld_data[86] ld_data[92] ld_data[94] ld_tag[3] ld_tag[13]}]
set_input_delay {*}$core_clock -min 50  $load_min_50
set load_min_55 [get_ports {ld_data[15] ld_data[17] ld_data[20] ld_data[24] ld_data[25] ld_data[31]
                            ld_data[35] ld_data[43] ld_data[44] ld_data[45] ld_data[67] ld_data[70]
                            ld_data[72] ld_data[75] ld_data[80] ld_data[88] ld_data[89] ld_tag[2] ld_tag[8]
                            ld_tag[10] ld_tag[12]}]
set_input_delay {*}$core_clock -min 55  $load_min_55
set load_min_60 [get_ports {ld_data[5] ld_data[11] ld_data[21] ld_data[32] ld_data[36] ld_data[65] ld_tag[0]
                            ld_tag[9] ld_valid}]
set_input_delay {*}$core_clock -min 60  $load_min_60
set load_min_65 [get_ports {ld_data[48] ld_data[71] ld_data[78]}]
set_input_delay {*}$core_clock -min 65  $load_min_65
set load_min_75 [get_ports {ld_tag[5]}]
set_input_delay {*}$core_clock -min 75  $load_min_75
set load_min_80 [get_ports {ld_data[81]}]
set_input_delay {*}$core_clock -min 80  $load_min_80
set load_min_85 [get_ports {ld_data[93]}]
set_input_delay {*}$core_clock -min 85  $load_min_85
set command_min_70 [get_ports {cmd_arg[1] cmd_valid}]
set_input_delay {*}$core_clock -min 70  $command_min_70
set command_min_75 [get_ports {cmd_arg[0] cmd_op[0] cmd_op[1] cmd_op[2] cmd_op[3]}]
set_input_delay {*}$core_clock -min 75  $command_min_75
set command_min_80 [get_ports {cmd_arg[2]}]
set_input_delay {*}$core_clock -min 80  $command_min_80
# end min_budgets.py spine

set reset_input [get_ports rst_n]
set_input_delay {*}$core_clock -max 620 $reset_input
set_input_delay {*}$core_clock -min 0   $reset_input

# ---------------------------------------------------------------- halo inputs
# A junction's output register stands in the channel beside the pins
# (up to 414 ps outside, run top-07).
set halo_inputs [get_ports {halo_n_rx_valid halo_n_rx_data[*] halo_s_rx_valid halo_s_rx_data[*]}]
set_input_delay {*}$core_clock -max 440 $halo_inputs

# begin min_budgets.py halo
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-15 and top-22, clean build clean-03): each pin's earliest
# arrival over the eight partitions, less 5 ps, rounded down to 5 ps.
set halo_n_rx_min_35 [get_ports {halo_n_rx_data[0] halo_n_rx_data[3] halo_n_rx_data[12] halo_n_rx_data[16]
                                 halo_n_rx_data[17] halo_n_rx_data[19] halo_n_rx_data[30] halo_n_rx_data[32]
                                 halo_n_rx_data[34] halo_n_rx_data[35] halo_n_rx_data[36] halo_n_rx_data[38]
                                 halo_n_rx_data[40] halo_n_rx_data[44] halo_n_rx_data[46] halo_n_rx_data[49]
                                 halo_n_rx_data[61]}]
set_input_delay {*}$core_clock -min 35  $halo_n_rx_min_35
set halo_n_rx_min_40 [get_ports {halo_n_rx_data[2] halo_n_rx_data[4] halo_n_rx_data[6] halo_n_rx_data[9]
                                 halo_n_rx_data[11] halo_n_rx_data[14] halo_n_rx_data[15] halo_n_rx_data[20]
                                 halo_n_rx_data[21] halo_n_rx_data[22] halo_n_rx_data[25] halo_n_rx_data[26]
                                 halo_n_rx_data[27] halo_n_rx_data[42] halo_n_rx_data[45] halo_n_rx_data[47]
                                 halo_n_rx_data[51] halo_n_rx_data[54] halo_n_rx_data[55] halo_n_rx_data[56]
                                 halo_n_rx_data[57] halo_n_rx_data[62]}]
set_input_delay {*}$core_clock -min 40  $halo_n_rx_min_40
set halo_n_rx_min_45 [get_ports {halo_n_rx_data[7] halo_n_rx_data[8] halo_n_rx_data[10] halo_n_rx_data[23]
                                 halo_n_rx_data[28] halo_n_rx_data[29] halo_n_rx_data[31] halo_n_rx_data[33]
                                 halo_n_rx_data[39] halo_n_rx_data[41] halo_n_rx_data[53] halo_n_rx_data[58]
                                 halo_n_rx_data[60] halo_n_rx_data[63]}]
set_input_delay {*}$core_clock -min 45  $halo_n_rx_min_45
set halo_n_rx_min_50 [get_ports {halo_n_rx_data[1] halo_n_rx_data[5] halo_n_rx_data[13] halo_n_rx_data[18]
                                 halo_n_rx_data[24] halo_n_rx_data[43] halo_n_rx_data[48] halo_n_rx_valid}]
set_input_delay {*}$core_clock -min 50  $halo_n_rx_min_50
set halo_n_rx_min_55 [get_ports {halo_n_rx_data[50] halo_n_rx_data[52] halo_n_rx_data[59]}]
set_input_delay {*}$core_clock -min 55  $halo_n_rx_min_55
set halo_n_rx_min_60 [get_ports {halo_n_rx_data[37]}]
set_input_delay {*}$core_clock -min 60  $halo_n_rx_min_60
set halo_s_rx_min_25 [get_ports {halo_s_rx_data[0] halo_s_rx_data[1] halo_s_rx_data[2] halo_s_rx_data[3]
                                 halo_s_rx_data[4] halo_s_rx_data[5] halo_s_rx_data[6] halo_s_rx_data[7]
                                 halo_s_rx_data[13] halo_s_rx_data[16] halo_s_rx_data[17]}]
set_input_delay {*}$core_clock -min 25  $halo_s_rx_min_25
set halo_s_rx_min_30 [get_ports {halo_s_rx_data[8] halo_s_rx_data[9] halo_s_rx_data[10] halo_s_rx_data[11]
                                 halo_s_rx_data[12] halo_s_rx_data[14] halo_s_rx_data[15] halo_s_rx_data[18]
                                 halo_s_rx_data[19] halo_s_rx_data[21] halo_s_rx_data[23] halo_s_rx_data[24]
                                 halo_s_rx_data[27] halo_s_rx_data[35]}]
set_input_delay {*}$core_clock -min 30  $halo_s_rx_min_30
set halo_s_rx_min_35 [get_ports {halo_s_rx_data[20] halo_s_rx_data[22] halo_s_rx_data[25] halo_s_rx_data[26]
                                 halo_s_rx_data[28] halo_s_rx_data[29] halo_s_rx_data[30] halo_s_rx_data[32]
                                 halo_s_rx_data[33] halo_s_rx_data[34] halo_s_rx_data[36] halo_s_rx_data[37]
                                 halo_s_rx_data[38] halo_s_rx_data[40] halo_s_rx_data[44] halo_s_rx_data[49]}]
set_input_delay {*}$core_clock -min 35  $halo_s_rx_min_35
set halo_s_rx_min_40 [get_ports {halo_s_rx_data[31] halo_s_rx_data[39] halo_s_rx_data[41] halo_s_rx_data[42]
                                 halo_s_rx_data[45] halo_s_rx_data[46] halo_s_rx_data[47] halo_s_rx_data[50]
                                 halo_s_rx_data[51] halo_s_rx_data[53] halo_s_rx_data[54] halo_s_rx_data[55]
                                 halo_s_rx_data[56] halo_s_rx_data[60] halo_s_rx_data[62]}]
set_input_delay {*}$core_clock -min 40  $halo_s_rx_min_40
set halo_s_rx_min_45 [get_ports {halo_s_rx_data[43] halo_s_rx_data[48] halo_s_rx_data[52] halo_s_rx_data[57]
                                 halo_s_rx_data[58] halo_s_rx_data[59] halo_s_rx_data[61] halo_s_rx_data[63]}]
set_input_delay {*}$core_clock -min 45  $halo_s_rx_min_45
set halo_s_rx_min_50 [get_ports {halo_s_rx_valid}]
set_input_delay {*}$core_clock -min 50  $halo_s_rx_min_50
# end min_budgets.py halo

# ---------------------------------------------------------------- other core inputs
set core_inputs [get_ports {pos_row[*] pos_col scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0   $core_inputs

# ---------------------------------------------------------------- spine outputs
# The unload bus and the done flags run through the row joins to a station
# up to 300 um away (up to 564 ps outside, run top-07).
set spine_outputs [get_ports {ul_valid ul_data[*] sts_done}]
set_output_delay {*}$core_clock -max 590 $spine_outputs

# Every spine and halo output takes a minimum delay of its own: -min -X
# promises that the pin's data changes no earlier than X ps after the mean
# clock arrival. X is the pin's earliest departure in flat timing at FF,
# less the hold uncertainty and a margin, so the partition keeps it as
# routed; the top's hold may ask no more of the pin, and the top's repair
# is bound to that (specification, section 7.6.2). Scan outputs keep 0.
# begin min_budgets.py spine_out
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-26 and top-37, clean build clean-04): each pin's earliest
# departure over the eight partitions, less the hold uncertainty and 10 ps,
# rounded down to 5 ps; -min -X promises no change before X ps after the mean.
set unload_min_0 [get_ports {ul_data[0] ul_data[1] ul_data[2] ul_data[3] ul_data[4] ul_data[5] ul_data[6]
                             ul_data[7] ul_data[8] ul_data[9] ul_data[10] ul_data[11] ul_data[12]
                             ul_data[13] ul_data[14] ul_data[15] ul_data[16] ul_data[17] ul_data[18]
                             ul_data[19] ul_data[20] ul_data[21] ul_data[22] ul_data[23] ul_data[24]
                             ul_data[25] ul_data[26] ul_data[27] ul_data[28] ul_data[29] ul_data[30]
                             ul_data[32] ul_data[33] ul_data[34] ul_data[36] ul_data[37] ul_data[38]
                             ul_data[39] ul_data[40] ul_data[41] ul_data[42] ul_data[43] ul_data[44]
                             ul_data[45] ul_data[46] ul_data[47] ul_data[48] ul_data[49] ul_data[50]
                             ul_data[51] ul_data[52] ul_data[53] ul_data[54] ul_data[55] ul_data[56]
                             ul_data[57] ul_data[58] ul_data[59] ul_data[60] ul_data[61] ul_data[62]
                             ul_data[63] ul_data[64] ul_data[65] ul_data[66] ul_data[67] ul_data[68]
                             ul_data[69] ul_data[70] ul_data[71] ul_data[72] ul_data[73] ul_data[74]
                             ul_data[75] ul_data[76] ul_data[77] ul_data[78] ul_data[79] ul_data[80]
                             ul_data[81] ul_data[82] ul_data[83] ul_data[84] ul_data[85] ul_data[86]
                             ul_data[87] ul_data[88] ul_data[89] ul_data[90] ul_data[91] ul_data[92]
                             ul_data[93] ul_data[94] ul_data[95] ul_data[96] ul_data[98] ul_data[99]
                             ul_data[101] ul_data[102] ul_data[103] ul_data[104] ul_data[105] ul_data[106]
                             ul_data[108] ul_data[109] ul_data[110] ul_data[111] ul_data[112] ul_data[114]
                             ul_data[117] ul_data[118] ul_data[119] ul_data[120] ul_data[122] ul_data[123]
                             ul_data[126]}]
set_output_delay {*}$core_clock -min 0   $unload_min_0
set unload_min_5 [get_ports {ul_data[97] ul_data[116] ul_data[124] ul_data[125] ul_data[127]}]
set_output_delay {*}$core_clock -min -5  $unload_min_5
set unload_min_10 [get_ports {ul_data[31] ul_data[35] ul_data[100] ul_data[113] ul_data[115] ul_data[121]
                              ul_valid}]
set_output_delay {*}$core_clock -min -10 $unload_min_10
set unload_min_20 [get_ports {ul_data[107]}]
set_output_delay {*}$core_clock -min -20 $unload_min_20
set done_min_5 [get_ports {sts_done}]
set_output_delay {*}$core_clock -min -5  $done_min_5
# end min_budgets.py spine_out

# ---------------------------------------------------------------- other core outputs
set core_outputs [get_ports {halo_n_tx_valid halo_n_tx_data[*] halo_s_tx_valid halo_s_tx_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max 400 $core_outputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0   $scan_outputs

# begin min_budgets.py halo_out
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-26 and top-37, clean build clean-04): each pin's earliest
# departure over the eight partitions, less the hold uncertainty and 10 ps,
# rounded down to 5 ps; -min -X promises no change before X ps after the mean.
set halo_n_tx_min_15 [get_ports {halo_n_tx_data[11] halo_n_tx_data[31] halo_n_tx_data[45] halo_n_tx_data[47]
                                 halo_n_tx_data[58] halo_n_tx_data[59] halo_n_tx_data[63]}]
set_output_delay {*}$core_clock -min -15 $halo_n_tx_min_15
set halo_n_tx_min_20 [get_ports {halo_n_tx_data[1] halo_n_tx_data[2] halo_n_tx_data[4] halo_n_tx_data[6]
                                 halo_n_tx_data[9] halo_n_tx_data[13] halo_n_tx_data[15] halo_n_tx_data[18]
                                 halo_n_tx_data[23] halo_n_tx_data[28] halo_n_tx_data[29] halo_n_tx_data[34]
                                 halo_n_tx_data[36] halo_n_tx_data[37] halo_n_tx_data[40] halo_n_tx_data[42]
                                 halo_n_tx_data[50] halo_n_tx_data[51] halo_n_tx_data[53] halo_n_tx_data[54]
                                 halo_n_tx_data[55]}]
set_output_delay {*}$core_clock -min -20 $halo_n_tx_min_20
set halo_n_tx_min_25 [get_ports {halo_n_tx_data[5] halo_n_tx_data[8] halo_n_tx_data[10] halo_n_tx_data[14]
                                 halo_n_tx_data[16] halo_n_tx_data[20] halo_n_tx_data[27] halo_n_tx_data[35]
                                 halo_n_tx_data[41] halo_n_tx_data[49] halo_n_tx_data[56]}]
set_output_delay {*}$core_clock -min -25 $halo_n_tx_min_25
set halo_n_tx_min_30 [get_ports {halo_n_tx_data[0] halo_n_tx_data[3] halo_n_tx_data[17] halo_n_tx_data[21]
                                 halo_n_tx_data[26] halo_n_tx_data[33] halo_n_tx_data[39] halo_n_tx_data[44]
                                 halo_n_tx_data[46]}]
set_output_delay {*}$core_clock -min -30 $halo_n_tx_min_30
set halo_n_tx_min_35 [get_ports {halo_n_tx_data[7] halo_n_tx_data[12] halo_n_tx_data[22] halo_n_tx_data[24]
                                 halo_n_tx_data[25] halo_n_tx_data[30] halo_n_tx_data[32] halo_n_tx_data[38]
                                 halo_n_tx_data[48] halo_n_tx_data[60] halo_n_tx_data[61] halo_n_tx_data[62]
                                 halo_n_tx_valid}]
set_output_delay {*}$core_clock -min -35 $halo_n_tx_min_35
set halo_n_tx_min_40 [get_ports {halo_n_tx_data[43] halo_n_tx_data[52] halo_n_tx_data[57]}]
set_output_delay {*}$core_clock -min -40 $halo_n_tx_min_40
set halo_n_tx_min_60 [get_ports {halo_n_tx_data[19]}]
set_output_delay {*}$core_clock -min -60 $halo_n_tx_min_60
set halo_s_tx_min_10 [get_ports {halo_s_tx_data[13] halo_s_tx_data[35]}]
set_output_delay {*}$core_clock -min -10 $halo_s_tx_min_10
set halo_s_tx_min_15 [get_ports {halo_s_tx_data[15] halo_s_tx_data[20] halo_s_tx_data[26] halo_s_tx_data[41]
                                 halo_s_tx_data[47]}]
set_output_delay {*}$core_clock -min -15 $halo_s_tx_min_15
set halo_s_tx_min_20 [get_ports {halo_s_tx_data[6] halo_s_tx_data[7] halo_s_tx_data[19] halo_s_tx_data[24]
                                 halo_s_tx_data[25] halo_s_tx_data[30] halo_s_tx_data[33] halo_s_tx_data[36]
                                 halo_s_tx_data[37] halo_s_tx_data[39] halo_s_tx_data[40] halo_s_tx_data[44]
                                 halo_s_tx_data[48] halo_s_tx_data[49] halo_s_tx_data[50] halo_s_tx_data[53]}]
set_output_delay {*}$core_clock -min -20 $halo_s_tx_min_20
set halo_s_tx_min_25 [get_ports {halo_s_tx_data[4] halo_s_tx_data[5] halo_s_tx_data[12] halo_s_tx_data[22]
                                 halo_s_tx_data[28] halo_s_tx_data[34] halo_s_tx_data[38] halo_s_tx_data[51]
                                 halo_s_tx_data[52] halo_s_tx_data[54] halo_s_tx_data[56] halo_s_tx_data[57]}]
set_output_delay {*}$core_clock -min -25 $halo_s_tx_min_25
set halo_s_tx_min_30 [get_ports {halo_s_tx_data[0] halo_s_tx_data[1] halo_s_tx_data[2] halo_s_tx_data[3]
                                 halo_s_tx_data[9] halo_s_tx_data[16] halo_s_tx_data[23] halo_s_tx_data[42]
                                 halo_s_tx_data[60] halo_s_tx_valid}]
set_output_delay {*}$core_clock -min -30 $halo_s_tx_min_30
set halo_s_tx_min_35 [get_ports {halo_s_tx_data[8] halo_s_tx_data[11] halo_s_tx_data[17] halo_s_tx_data[21]
                                 halo_s_tx_data[32] halo_s_tx_data[55] halo_s_tx_data[63]}]
set_output_delay {*}$core_clock -min -35 $halo_s_tx_min_35
set halo_s_tx_min_40 [get_ports {halo_s_tx_data[18] halo_s_tx_data[46] halo_s_tx_data[58]}]
set_output_delay {*}$core_clock -min -40 $halo_s_tx_min_40
set halo_s_tx_min_45 [get_ports {halo_s_tx_data[43] halo_s_tx_data[62]}]
set_output_delay {*}$core_clock -min -45 $halo_s_tx_min_45
set halo_s_tx_min_50 [get_ports {halo_s_tx_data[10] halo_s_tx_data[61]}]
set_output_delay {*}$core_clock -min -50 $halo_s_tx_min_50
set halo_s_tx_min_55 [get_ports {halo_s_tx_data[45] halo_s_tx_data[59]}]
set_output_delay {*}$core_clock -min -55 $halo_s_tx_min_55
set halo_s_tx_min_60 [get_ports {halo_s_tx_data[29]}]
set_output_delay {*}$core_clock -min -60 $halo_s_tx_min_60
set halo_s_tx_min_65 [get_ports {halo_s_tx_data[31]}]
set_output_delay {*}$core_clock -min -65 $halo_s_tx_min_65
set halo_s_tx_min_75 [get_ports {halo_s_tx_data[14] halo_s_tx_data[27]}]
set_output_delay {*}$core_clock -min -75 $halo_s_tx_min_75
# end min_budgets.py halo_out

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
