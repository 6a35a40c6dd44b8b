# ============================================================================
# dcv_top_eco2.toml   Sign-off configuration of the ECO 2 top level
# ============================================================================

# The top of release 1.3 with ECO 2 applied to its routed layout, and the
# ECO 1 partition in its eight places. The modes, port budgets, scan and
# power sources are those of signoff/dcv_top.toml; the RTL is the patched
# copy of make eco2-src.
include = "signoff/dcv_top_eco2.limits.toml"
design  = "build/eco2/src/designs/dcv_top.json"

# ---------------------------------------------------------------- layout
# A stage's layout can be judged while working, as with -D stage=3_3_dpl.
[vars]
stage = "final"

[files]
synth = "build/dcv_top_eco2/synth.v"
def   = "build/dcv_top_eco2/$stage.def"
gds   = "build/dcv_top_eco2/final.gds"

# ---------------------------------------------------------------- frozen layout
# The ECO starts from the frozen top's routed layout. Its pins, outline,
# clock tree and every placed cell stay as they were, but for the two new
# flops on the toggle's clock net and the gates that the new cones left
# driving nothing.
[frozen]
start  = "build/dcv_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_regs.u_sender_reset_sync.meta$_DFF_P_",
  "u_regs.u_sender_reset_sync.sync_out$_DFF_P_",
  "_21551_",
  "_21554_",
  "_21556_",
  "_21560_",
  "_21564_",
  "_21565_",
  "_19761_",
  "_19785_",
  "_19787_",
  "_19767_",
  "_19769_",
  "hold9662",
  "_19773_",
  "_19775_",
  "_19777_",
  "_19779_",
  "_19781_",
  "_19783_",
  "_21767_",
  "_21563_",
  "_21562_",
  "hold9110",
  "rebuffer481",
  "_19771_",
  "_19763_",
  "_19766_",
  "_19762_"
]
reason = "the two synchronizer flops are new, on the toggle's clock net; the 27 removed gates (two of them hold cells and one a repair inverter) formed the old next state of the changed registers and drove nothing once the new cones took their pins"

# ---------------------------------------------------------------- ECO targets
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dcv_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcv_top.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification budgets the south-edge and ring ports in functional
# mode. The scan ports carry nothing outside shift and keep a short budget
# there. In shift the tester takes 4 ns of the 10 ns cycle on either side,
# and every other port keeps its functional budget.
[[timing.port]]
name      = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.36]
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

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name   = "dcv_part"
lef    = "build/dcv_part_eco1/dcv_part.lef"
gds    = "build/dcv_part_eco1/final.gds"
report = "build/signoff/dcv_part_eco1/report.json"

[macro.lib]
slow    = "build/dcv_part_eco1/dcv_part_slow.lib"
typical = "build/dcv_part_eco1/dcv_part_typical.lib"
fast    = "build/dcv_part_eco1/dcv_part_fast.lib"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset port clears only its own two-stage synchronizer, whose release is retimed twice more"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.count_toggle", "u_regs.status_toggle"]
reason = "toggles that announce a new held value to the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset_local1.out_data"]
reason = "the ring reset, which starts the status sender's period in the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.sent_count", "u_regs.sent_status"]
reason = "held values, stable for half a send period on either side of their toggle's flip; a ring reset changes sent_count no earlier than the edge of a flip, and the core takes it within three clk edges"

# Functional mode drops the setup check on the scan data ports, so they
# count as asynchronous there. Shift times them against their clocks.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data reaches only the scan flops' SI pins, which scan_en held at 0 deselects in func"

# ---------------------------------------------------------------- power
[power]
macro_mw.fakeregfile_64x64 = 1.0

# The chip's bumps feed the block on a 50 um grid. Each feed point is on the
# M9 strap of its net nearest to a grid point, the grid starting 25 um in
# from the south-west corner. The arrays below are written by
# flow/power_sources.py from the routed top.
[power.sources]
VDD = [
  ["M9",   26.3,  25.0], ["M9",   74.9,  25.0], ["M9",  123.5,  25.0], ["M9",  177.5,  25.0], ["M9",  226.1,  25.0], ["M9",  274.7,  25.0],
  ["M9",   26.3,  75.0], ["M9",   74.9,  75.0], ["M9",  123.5,  75.0], ["M9",  177.5,  75.0], ["M9",  226.1,  75.0], ["M9",  274.7,  75.0],
  ["M9",   26.3, 125.0], ["M9",   74.9, 125.0], ["M9",  123.5, 125.0], ["M9",  177.5, 125.0], ["M9",  226.1, 125.0], ["M9",  274.7, 125.0],
  ["M9",   26.3, 175.0], ["M9",   74.9, 175.0], ["M9",  123.5, 175.0], ["M9",  177.5, 175.0], ["M9",  226.1, 175.0], ["M9",  274.7, 175.0],
  ["M9",   26.3, 225.0], ["M9",   74.9, 225.0], ["M9",  123.5, 225.0], ["M9",  177.5, 225.0], ["M9",  226.1, 225.0], ["M9",  274.7, 225.0],
  ["M9",   26.3, 275.0], ["M9",   74.9, 275.0], ["M9",  123.5, 275.0], ["M9",  177.5, 275.0], ["M9",  226.1, 275.0], ["M9",  274.7, 275.0],
  ["M9",   26.3, 325.0], ["M9",   74.9, 325.0], ["M9",  123.5, 325.0], ["M9",  177.5, 325.0], ["M9",  226.1, 325.0], ["M9",  274.7, 325.0],
  ["M9",   26.3, 375.0], ["M9",   74.9, 375.0], ["M9",  123.5, 375.0], ["M9",  177.5, 375.0], ["M9",  226.1, 375.0], ["M9",  274.7, 375.0],
  ["M9",   26.3, 425.0], ["M9",   74.9, 425.0], ["M9",  123.5, 425.0], ["M9",  177.5, 425.0], ["M9",  226.1, 425.0], ["M9",  274.7, 425.0],
  ["M9",   26.3, 475.0], ["M9",   74.9, 475.0], ["M9",  123.5, 475.0], ["M9",  177.5, 475.0], ["M9",  226.1, 475.0], ["M9",  274.7, 475.0],
  ["M9",   26.3, 525.0], ["M9",   74.9, 525.0], ["M9",  123.5, 525.0], ["M9",  177.5, 525.0], ["M9",  226.1, 525.0], ["M9",  274.7, 525.0],
  ["M9",   26.3, 575.0], ["M9",   74.9, 575.0], ["M9",  123.5, 575.0], ["M9",  177.5, 575.0], ["M9",  226.1, 575.0], ["M9",  274.7, 575.0],
  ["M9",   26.3, 625.0], ["M9",   74.9, 625.0], ["M9",  123.5, 625.0], ["M9",  177.5, 625.0], ["M9",  226.1, 625.0], ["M9",  274.7, 625.0],
  ["M9",   26.3, 675.0], ["M9",   74.9, 675.0], ["M9",  123.5, 675.0], ["M9",  177.5, 675.0], ["M9",  226.1, 675.0], ["M9",  274.7, 675.0],
  ["M9",   26.3, 725.0], ["M9",   74.9, 725.0], ["M9",  123.5, 725.0], ["M9",  177.5, 725.0], ["M9",  226.1, 725.0], ["M9",  274.7, 725.0],
]
VSS = [
  ["M9",   23.6,  25.0], ["M9",   77.6,  25.0], ["M9",  126.2,  25.0], ["M9",  174.8,  25.0], ["M9",  223.4,  25.0], ["M9",  277.4,  25.0],
  ["M9",   23.6,  75.0], ["M9",   77.6,  75.0], ["M9",  126.2,  75.0], ["M9",  174.8,  75.0], ["M9",  223.4,  75.0], ["M9",  277.4,  75.0],
  ["M9",   23.6, 125.0], ["M9",   77.6, 125.0], ["M9",  126.2, 125.0], ["M9",  174.8, 125.0], ["M9",  223.4, 125.0], ["M9",  277.4, 125.0],
  ["M9",   23.6, 175.0], ["M9",   77.6, 175.0], ["M9",  126.2, 175.0], ["M9",  174.8, 175.0], ["M9",  223.4, 175.0], ["M9",  277.4, 175.0],
  ["M9",   23.6, 225.0], ["M9",   77.6, 225.0], ["M9",  126.2, 225.0], ["M9",  174.8, 225.0], ["M9",  223.4, 225.0], ["M9",  277.4, 225.0],
  ["M9",   23.6, 275.0], ["M9",   77.6, 275.0], ["M9",  126.2, 275.0], ["M9",  174.8, 275.0], ["M9",  223.4, 275.0], ["M9",  277.4, 275.0],
  ["M9",   23.6, 325.0], ["M9",   77.6, 325.0], ["M9",  126.2, 325.0], ["M9",  174.8, 325.0], ["M9",  223.4, 325.0], ["M9",  277.4, 325.0],
  ["M9",   23.6, 375.0], ["M9",   77.6, 375.0], ["M9",  126.2, 375.0], ["M9",  174.8, 375.0], ["M9",  223.4, 375.0], ["M9",  277.4, 375.0],
  ["M9",   23.6, 425.0], ["M9",   77.6, 425.0], ["M9",  126.2, 425.0], ["M9",  174.8, 425.0], ["M9",  223.4, 425.0], ["M9",  277.4, 425.0],
  ["M9",   23.6, 475.0], ["M9",   77.6, 475.0], ["M9",  126.2, 475.0], ["M9",  174.8, 475.0], ["M9",  223.4, 475.0], ["M9",  277.4, 475.0],
  ["M9",   23.6, 525.0], ["M9",   77.6, 525.0], ["M9",  126.2, 525.0], ["M9",  174.8, 525.0], ["M9",  223.4, 525.0], ["M9",  277.4, 525.0],
  ["M9",   23.6, 575.0], ["M9",   77.6, 575.0], ["M9",  126.2, 575.0], ["M9",  174.8, 575.0], ["M9",  223.4, 575.0], ["M9",  277.4, 575.0],
  ["M9",   23.6, 625.0], ["M9",   77.6, 625.0], ["M9",  126.2, 625.0], ["M9",  174.8, 625.0], ["M9",  223.4, 625.0], ["M9",  277.4, 625.0],
  ["M9",   23.6, 675.0], ["M9",   77.6, 675.0], ["M9",  126.2, 675.0], ["M9",  174.8, 675.0], ["M9",  223.4, 675.0], ["M9",  277.4, 675.0],
  ["M9",   23.6, 725.0], ["M9",   77.6, 725.0], ["M9",  126.2, 725.0], ["M9",  174.8, 725.0], ["M9",  223.4, 725.0], ["M9",  277.4, 725.0],
]
