# ============================================================================
# dcv_part.toml   Sign-off configuration of the partition
# ============================================================================

include = "signoff/dcv_part.limits.toml"
design  = "designs/dcv_part.json"

# ---------------------------------------------------------------- layout
# A stage's layout can be judged while working, as with -D stage=3_3_dpl.
[vars]
stage = "final"

[files]
synth = "build/dcv_part/synth.v"
def   = "build/dcv_part/$stage.def"
gds   = "build/dcv_part/final.gds"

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
# port, outside, on either side.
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
