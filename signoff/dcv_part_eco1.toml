# ============================================================================
# dcv_part_eco1.toml   Sign-off configuration of the ECO 1 partition
# ============================================================================

# The partition of release 1.2 with ECO 1 applied to its routed layout. The
# modes, port budgets, macros, scan and crossings are those of
# signoff/dcv_part.toml; the RTL is the patched copy of make eco1-src.
include = "signoff/dcv_part_eco1.limits.toml"
design  = "build/eco1/src/designs/dcv_part.json"

# ---------------------------------------------------------------- layout
# A stage's layout can be judged while working, as with -D stage=3_3_dpl.
[vars]
stage = "final"

[files]
synth = "build/dcv_part_eco1/synth.v"
def   = "build/dcv_part_eco1/$stage.def"
gds   = "build/dcv_part_eco1/final.gds"

# ---------------------------------------------------------------- frozen layout
# The ECO starts from the frozen partition's routed layout. Its pins,
# outline, clock tree and every placed cell stay as they were. The old
# next-state gate of the changed register drove nothing else and goes.
[frozen]
start  = "build/dcv_part/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_23834_"]
reason = "_23834_ (NAND2x1) formed u_correlator.out_estimate[0]$_DFF_P_/D alone and drove nothing once the new cone took that pin"

# ---------------------------------------------------------------- ECO targets
[[goal]]
figure = "cells_added"
max    = 30

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "cells_resized"
max    = 30

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dcv_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcv_part.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The partition's own budgets are derived in its functional SDC: 5 ns on a
# ring port, 620 ps on the reset, 590 ps on the spine buses (load, command,
# unload, done), 440 ps on the halo inputs and 400 ps on every other core
# port, outside, on either side. The load, command and halo data inputs
# take minimum delays of their own, pin by pin, in the entries ahead of
# their groups' entries, and every other port a minimum delay of 0.
[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[4]", "scan_out[4]"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.62]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# begin min_budgets.py
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-15 and top-22, clean build clean-03): each pin's earliest
# arrival over the eight partitions, less 5 ps, rounded down to 5 ps.

[[timing.port]]
name      = ["ld_data[76]", "ld_tag[4]"]
input_ns  = [0.035, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[12]", "ld_data[13]", "ld_data[16]", "ld_data[18]", "ld_data[29]", "ld_data[33]",
             "ld_data[34]", "ld_data[38]", "ld_data[39]", "ld_data[41]", "ld_data[46]", "ld_data[47]",
             "ld_data[53]", "ld_data[56]", "ld_data[59]", "ld_data[61]", "ld_data[62]", "ld_data[69]",
             "ld_data[84]", "ld_data[91]", "ld_data[95]", "ld_tag[1]", "ld_tag[6]", "ld_tag[11]"]
input_ns  = [0.040, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[0]", "ld_data[6]", "ld_data[8]", "ld_data[19]", "ld_data[27]", "ld_data[28]",
             "ld_data[42]", "ld_data[50]", "ld_data[51]", "ld_data[52]", "ld_data[54]", "ld_data[57]",
             "ld_data[60]", "ld_data[64]", "ld_data[68]", "ld_data[74]", "ld_data[77]", "ld_data[79]",
             "ld_data[82]", "ld_data[83]", "ld_data[87]", "ld_data[90]", "ld_tag[7]"]
input_ns  = [0.045, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[1]", "ld_data[2]", "ld_data[3]", "ld_data[4]", "ld_data[7]", "ld_data[9]",
             "ld_data[10]", "ld_data[14]", "ld_data[22]", "ld_data[23]", "ld_data[26]", "ld_data[30]",
             "ld_data[37]", "ld_data[40]", "ld_data[49]", "ld_data[55]", "ld_data[58]", "ld_data[63]",
             "ld_data[66]", "ld_data[73]", "ld_data[85]", "ld_data[86]", "ld_data[92]", "ld_data[94]",
             "ld_tag[3]", "ld_tag[13]"]
input_ns  = [0.050, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[15]", "ld_data[17]", "ld_data[20]", "ld_data[24]", "ld_data[25]", "ld_data[31]",
             "ld_data[35]", "ld_data[43]", "ld_data[44]", "ld_data[45]", "ld_data[67]", "ld_data[70]",
             "ld_data[72]", "ld_data[75]", "ld_data[80]", "ld_data[88]", "ld_data[89]", "ld_tag[2]",
             "ld_tag[8]", "ld_tag[10]", "ld_tag[12]"]
input_ns  = [0.055, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[5]", "ld_data[11]", "ld_data[21]", "ld_data[32]", "ld_data[36]", "ld_data[65]",
             "ld_tag[0]", "ld_tag[9]", "ld_valid"]
input_ns  = [0.060, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[48]", "ld_data[71]", "ld_data[78]"]
input_ns  = [0.065, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_tag[5]"]
input_ns  = [0.075, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[81]"]
input_ns  = [0.080, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ld_data[93]"]
input_ns  = [0.085, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["cmd_arg[1]", "cmd_valid"]
input_ns  = [0.070, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["cmd_arg[0]", "cmd_op[0]", "cmd_op[1]", "cmd_op[2]", "cmd_op[3]"]
input_ns  = [0.075, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["cmd_arg[2]"]
input_ns  = [0.080, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[0]", "halo_n_rx_data[3]", "halo_n_rx_data[12]", "halo_n_rx_data[16]",
             "halo_n_rx_data[17]", "halo_n_rx_data[19]", "halo_n_rx_data[30]", "halo_n_rx_data[32]",
             "halo_n_rx_data[34]", "halo_n_rx_data[35]", "halo_n_rx_data[36]", "halo_n_rx_data[38]",
             "halo_n_rx_data[40]", "halo_n_rx_data[44]", "halo_n_rx_data[46]", "halo_n_rx_data[49]",
             "halo_n_rx_data[61]"]
input_ns  = [0.035, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[2]", "halo_n_rx_data[4]", "halo_n_rx_data[6]", "halo_n_rx_data[9]",
             "halo_n_rx_data[11]", "halo_n_rx_data[14]", "halo_n_rx_data[15]", "halo_n_rx_data[20]",
             "halo_n_rx_data[21]", "halo_n_rx_data[22]", "halo_n_rx_data[25]", "halo_n_rx_data[26]",
             "halo_n_rx_data[27]", "halo_n_rx_data[42]", "halo_n_rx_data[45]", "halo_n_rx_data[47]",
             "halo_n_rx_data[51]", "halo_n_rx_data[54]", "halo_n_rx_data[55]", "halo_n_rx_data[56]",
             "halo_n_rx_data[57]", "halo_n_rx_data[62]"]
input_ns  = [0.040, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[7]", "halo_n_rx_data[8]", "halo_n_rx_data[10]", "halo_n_rx_data[23]",
             "halo_n_rx_data[28]", "halo_n_rx_data[29]", "halo_n_rx_data[31]", "halo_n_rx_data[33]",
             "halo_n_rx_data[39]", "halo_n_rx_data[41]", "halo_n_rx_data[53]", "halo_n_rx_data[58]",
             "halo_n_rx_data[60]", "halo_n_rx_data[63]"]
input_ns  = [0.045, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[1]", "halo_n_rx_data[5]", "halo_n_rx_data[13]", "halo_n_rx_data[18]",
             "halo_n_rx_data[24]", "halo_n_rx_data[43]", "halo_n_rx_data[48]", "halo_n_rx_valid"]
input_ns  = [0.050, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[50]", "halo_n_rx_data[52]", "halo_n_rx_data[59]"]
input_ns  = [0.055, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_data[37]"]
input_ns  = [0.060, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_data[0]", "halo_s_rx_data[1]", "halo_s_rx_data[2]", "halo_s_rx_data[3]",
             "halo_s_rx_data[4]", "halo_s_rx_data[5]", "halo_s_rx_data[6]", "halo_s_rx_data[7]",
             "halo_s_rx_data[13]", "halo_s_rx_data[16]", "halo_s_rx_data[17]"]
input_ns  = [0.025, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_data[8]", "halo_s_rx_data[9]", "halo_s_rx_data[10]", "halo_s_rx_data[11]",
             "halo_s_rx_data[12]", "halo_s_rx_data[14]", "halo_s_rx_data[15]", "halo_s_rx_data[18]",
             "halo_s_rx_data[19]", "halo_s_rx_data[21]", "halo_s_rx_data[23]", "halo_s_rx_data[24]",
             "halo_s_rx_data[27]", "halo_s_rx_data[35]"]
input_ns  = [0.030, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_data[20]", "halo_s_rx_data[22]", "halo_s_rx_data[25]", "halo_s_rx_data[26]",
             "halo_s_rx_data[28]", "halo_s_rx_data[29]", "halo_s_rx_data[30]", "halo_s_rx_data[32]",
             "halo_s_rx_data[33]", "halo_s_rx_data[34]", "halo_s_rx_data[36]", "halo_s_rx_data[37]",
             "halo_s_rx_data[38]", "halo_s_rx_data[40]", "halo_s_rx_data[44]", "halo_s_rx_data[49]"]
input_ns  = [0.035, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_data[31]", "halo_s_rx_data[39]", "halo_s_rx_data[41]", "halo_s_rx_data[42]",
             "halo_s_rx_data[45]", "halo_s_rx_data[46]", "halo_s_rx_data[47]", "halo_s_rx_data[50]",
             "halo_s_rx_data[51]", "halo_s_rx_data[53]", "halo_s_rx_data[54]", "halo_s_rx_data[55]",
             "halo_s_rx_data[56]", "halo_s_rx_data[60]", "halo_s_rx_data[62]"]
input_ns  = [0.040, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_data[43]", "halo_s_rx_data[48]", "halo_s_rx_data[52]", "halo_s_rx_data[57]",
             "halo_s_rx_data[58]", "halo_s_rx_data[59]", "halo_s_rx_data[61]", "halo_s_rx_data[63]"]
input_ns  = [0.045, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_rx_valid"]
input_ns  = [0.050, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
# end min_budgets.py
# begin min_budgets.py outputs
# Made by checks/min_budgets.py, which alone edits this block, from flat timing
# at FF (runs part-26 and top-37, clean build clean-04): each pin's earliest
# departure over the eight partitions, less the hold uncertainty and 10 ps,
# rounded down to 5 ps; -min -X promises no change before X ps after the mean.

[[timing.port]]
name      = ["ul_data[0]", "ul_data[1]", "ul_data[2]", "ul_data[3]", "ul_data[4]", "ul_data[5]",
             "ul_data[6]", "ul_data[7]", "ul_data[8]", "ul_data[9]", "ul_data[10]", "ul_data[11]",
             "ul_data[12]", "ul_data[13]", "ul_data[14]", "ul_data[15]", "ul_data[16]", "ul_data[17]",
             "ul_data[18]", "ul_data[19]", "ul_data[20]", "ul_data[21]", "ul_data[22]", "ul_data[23]",
             "ul_data[24]", "ul_data[25]", "ul_data[26]", "ul_data[27]", "ul_data[28]", "ul_data[29]",
             "ul_data[30]", "ul_data[32]", "ul_data[33]", "ul_data[34]", "ul_data[36]", "ul_data[37]",
             "ul_data[38]", "ul_data[39]", "ul_data[40]", "ul_data[41]", "ul_data[42]", "ul_data[43]",
             "ul_data[44]", "ul_data[45]", "ul_data[46]", "ul_data[47]", "ul_data[48]", "ul_data[49]",
             "ul_data[50]", "ul_data[51]", "ul_data[52]", "ul_data[53]", "ul_data[54]", "ul_data[55]",
             "ul_data[56]", "ul_data[57]", "ul_data[58]", "ul_data[59]", "ul_data[60]", "ul_data[61]",
             "ul_data[62]", "ul_data[63]", "ul_data[64]", "ul_data[65]", "ul_data[66]", "ul_data[67]",
             "ul_data[68]", "ul_data[69]", "ul_data[70]", "ul_data[71]", "ul_data[72]", "ul_data[73]",
             "ul_data[74]", "ul_data[75]", "ul_data[76]", "ul_data[77]", "ul_data[78]", "ul_data[79]",
             "ul_data[80]", "ul_data[81]", "ul_data[82]", "ul_data[83]", "ul_data[84]", "ul_data[85]",
             "ul_data[86]", "ul_data[87]", "ul_data[88]", "ul_data[89]", "ul_data[90]", "ul_data[91]",
             "ul_data[92]", "ul_data[93]", "ul_data[94]", "ul_data[95]", "ul_data[96]", "ul_data[98]",
             "ul_data[99]", "ul_data[101]", "ul_data[102]", "ul_data[103]", "ul_data[104]", "ul_data[105]",
             "ul_data[106]", "ul_data[108]", "ul_data[109]", "ul_data[110]", "ul_data[111]", "ul_data[112]",
             "ul_data[114]", "ul_data[117]", "ul_data[118]", "ul_data[119]", "ul_data[120]", "ul_data[122]",
             "ul_data[123]", "ul_data[126]"]
output_ns = [0.000, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ul_data[97]", "ul_data[116]", "ul_data[124]", "ul_data[125]", "ul_data[127]"]
output_ns = [-0.005, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ul_data[31]", "ul_data[35]", "ul_data[100]", "ul_data[113]", "ul_data[115]", "ul_data[121]",
             "ul_valid"]
output_ns = [-0.010, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ul_data[107]"]
output_ns = [-0.020, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["sts_done"]
output_ns = [-0.005, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[11]", "halo_n_tx_data[31]", "halo_n_tx_data[45]", "halo_n_tx_data[47]",
             "halo_n_tx_data[58]", "halo_n_tx_data[59]", "halo_n_tx_data[63]"]
output_ns = [-0.015, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[1]", "halo_n_tx_data[2]", "halo_n_tx_data[4]", "halo_n_tx_data[6]",
             "halo_n_tx_data[9]", "halo_n_tx_data[13]", "halo_n_tx_data[15]", "halo_n_tx_data[18]",
             "halo_n_tx_data[23]", "halo_n_tx_data[28]", "halo_n_tx_data[29]", "halo_n_tx_data[34]",
             "halo_n_tx_data[36]", "halo_n_tx_data[37]", "halo_n_tx_data[40]", "halo_n_tx_data[42]",
             "halo_n_tx_data[50]", "halo_n_tx_data[51]", "halo_n_tx_data[53]", "halo_n_tx_data[54]",
             "halo_n_tx_data[55]"]
output_ns = [-0.020, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[5]", "halo_n_tx_data[8]", "halo_n_tx_data[10]", "halo_n_tx_data[14]",
             "halo_n_tx_data[16]", "halo_n_tx_data[20]", "halo_n_tx_data[27]", "halo_n_tx_data[35]",
             "halo_n_tx_data[41]", "halo_n_tx_data[49]", "halo_n_tx_data[56]"]
output_ns = [-0.025, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[0]", "halo_n_tx_data[3]", "halo_n_tx_data[17]", "halo_n_tx_data[21]",
             "halo_n_tx_data[26]", "halo_n_tx_data[33]", "halo_n_tx_data[39]", "halo_n_tx_data[44]",
             "halo_n_tx_data[46]"]
output_ns = [-0.030, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[7]", "halo_n_tx_data[12]", "halo_n_tx_data[22]", "halo_n_tx_data[24]",
             "halo_n_tx_data[25]", "halo_n_tx_data[30]", "halo_n_tx_data[32]", "halo_n_tx_data[38]",
             "halo_n_tx_data[48]", "halo_n_tx_data[60]", "halo_n_tx_data[61]", "halo_n_tx_data[62]",
             "halo_n_tx_valid"]
output_ns = [-0.035, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[43]", "halo_n_tx_data[52]", "halo_n_tx_data[57]"]
output_ns = [-0.040, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_tx_data[19]"]
output_ns = [-0.060, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[13]", "halo_s_tx_data[35]"]
output_ns = [-0.010, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[15]", "halo_s_tx_data[20]", "halo_s_tx_data[26]", "halo_s_tx_data[41]",
             "halo_s_tx_data[47]"]
output_ns = [-0.015, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[6]", "halo_s_tx_data[7]", "halo_s_tx_data[19]", "halo_s_tx_data[24]",
             "halo_s_tx_data[25]", "halo_s_tx_data[30]", "halo_s_tx_data[33]", "halo_s_tx_data[36]",
             "halo_s_tx_data[37]", "halo_s_tx_data[39]", "halo_s_tx_data[40]", "halo_s_tx_data[44]",
             "halo_s_tx_data[48]", "halo_s_tx_data[49]", "halo_s_tx_data[50]", "halo_s_tx_data[53]"]
output_ns = [-0.020, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[4]", "halo_s_tx_data[5]", "halo_s_tx_data[12]", "halo_s_tx_data[22]",
             "halo_s_tx_data[28]", "halo_s_tx_data[34]", "halo_s_tx_data[38]", "halo_s_tx_data[51]",
             "halo_s_tx_data[52]", "halo_s_tx_data[54]", "halo_s_tx_data[56]", "halo_s_tx_data[57]"]
output_ns = [-0.025, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[0]", "halo_s_tx_data[1]", "halo_s_tx_data[2]", "halo_s_tx_data[3]",
             "halo_s_tx_data[9]", "halo_s_tx_data[16]", "halo_s_tx_data[23]", "halo_s_tx_data[42]",
             "halo_s_tx_data[60]", "halo_s_tx_valid"]
output_ns = [-0.030, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[8]", "halo_s_tx_data[11]", "halo_s_tx_data[17]", "halo_s_tx_data[21]",
             "halo_s_tx_data[32]", "halo_s_tx_data[55]", "halo_s_tx_data[63]"]
output_ns = [-0.035, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[18]", "halo_s_tx_data[46]", "halo_s_tx_data[58]"]
output_ns = [-0.040, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[43]", "halo_s_tx_data[62]"]
output_ns = [-0.045, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[10]", "halo_s_tx_data[61]"]
output_ns = [-0.050, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[45]", "halo_s_tx_data[59]"]
output_ns = [-0.055, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[29]"]
output_ns = [-0.060, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[31]"]
output_ns = [-0.065, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_s_tx_data[14]", "halo_s_tx_data[27]"]
output_ns = [-0.075, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
# end min_budgets.py outputs

[[timing.port]]
name      = ["ld_*", "cmd_*", "ul_*", "sts_done"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["halo_n_rx_*", "halo_s_rx_*"]
input_ns  = [0.0, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The kernel bank lies outside the partition, in the top's RTL that the
# bench brings along, and needs only its model here.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "static"
from   = ["pos_row", "pos_col"]
reason = "position straps, tied at the top, that the ring node copies for its POSITION register"

# ---------------------------------------------------------------- power
[power]
macro_mw.fakeram_256x128    = 2.5
macro_mw.fakeregfile_128x64 = 1.5
