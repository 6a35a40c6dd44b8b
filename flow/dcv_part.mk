# ============================================================================
# dcv_part.mk   Settings of the partition level
# ============================================================================

TOP               := dcv_part
MACROS            := fakeram_256x128 fakeregfile_128x64
BLACKBOXES        :=

# ---------------------------------------------------------------- floorplan
FLOORPLAN_TCL     := part_floorplan.tcl
PLACE_SITE        := asap7sc7p5t
DIE_WIDTH         := 144.288
DIE_HEIGHT        := 171.720
PIN_ACCESS_GAP    := 5
COLUMN_CHANNEL    := 12
ESTIMATE_MACROS   := *estimate*
OBSERVED_MACROS   := *observed*
CONV_LINE_BUFFERS := u_conv.*
CORR_LINE_BUFFERS := u_correlator.*
# The line buffers' pins lie three M4 tracks apart on their west edge. Where
# an M5 track ran over the whole pin column, the router dropped a via onto
# every pin from that one track (657 markers). Each line buffer's x is
# therefore snapped to the 0.432 um step of sites and M3 and M5 tracks, at
# the phase that puts the pin column's centre 18 nm east of an M5 track.
LINE_BUFFER_DEPTH := 0.30 0.65
LINE_BUFFER_GRID  := 0.432 0.162
PIN_LAYER         := M4
MACRO_ORIENTATIONS := R0
PIN_EDGE_MARGIN   := 1.0
HALO_PIN_LAYER    := M6
HALO_PIN_DEPTH    := 1.0
BUS_PIN_TRACKS    := 8
BUS_PIN_DEPTH     := 0.5

FLOORPLAN_VARS    := TOP DIE_WIDTH DIE_HEIGHT PIN_ACCESS_GAP COLUMN_CHANNEL ESTIMATE_MACROS \
                     OBSERVED_MACROS CONV_LINE_BUFFERS CORR_LINE_BUFFERS LINE_BUFFER_DEPTH LINE_BUFFER_GRID \
                     PIN_LAYER PIN_EDGE_MARGIN HALO_PIN_LAYER HALO_PIN_DEPTH BUS_PIN_TRACKS BUS_PIN_DEPTH \
                     M6_STRAP_WIDTH M6_STRAP_PITCH M6_STRAP_OFFSET

# ---------------------------------------------------------------- scan
# Chains by clock: four core chains, and the ring domain on chain 4.
SCAN_CHAINS       := clk {0 1 2 3} ring_clk {4}
SCAN_COLUMN_WIDTH := 10
SCAN_PORT_EDGE    := west
SCAN_SPLICE       :=
SCAN_EXCLUDE      :=
SCAN_NO_END       := *sync.meta*
# Chains are reordered along the built tree (flow/scan_order.tcl), whose
# report counts the rises of clock arrival over this many ps.
SCAN_ORDER_STEP   := 5
SCAN_VARS         := SCAN_PORT_EDGE SCAN_CHAINS SCAN_SPLICE SCAN_EXCLUDE SCAN_COLUMN_WIDTH SCAN_NO_END

# ---------------------------------------------------------------- power grid
PDN_TCL           := part_pdn.tcl
TAP_CELL          := TAPCELL_ASAP7_75t_L
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 1.08 0.54
M5_STRAP_WIDTH    := 0.12
M5_STRAP_PITCH    := 5.4
M5_STRAP_OFFSET   := 1.0
NEAR_COLUMN_M5_PITCH := 10.8
M6_STRAP_WIDTH    := 0.288
M6_STRAP_PITCH    := 5.4
M6_STRAP_OFFSET   := 1.0
PDN_VARS          := TAP_CELL TAP_DISTANCE MACRO_ROW_HALO M5_STRAP_WIDTH M5_STRAP_PITCH \
                     M5_STRAP_OFFSET NEAR_COLUMN_M5_PITCH M6_STRAP_WIDTH M6_STRAP_PITCH M6_STRAP_OFFSET

# ---------------------------------------------------------------- placement
SIGNAL_LAYERS     := M2-M6
CLOCK_LAYERS      := M4-M6
PLACE_DENSITY     := 0.70
CELL_PAD          := 0
IMAGE_PIXELS      := 1400
PLACE_VARS        := SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD DONT_USE

# ---------------------------------------------------------------- clock tree
# SRAM clock pins hang on the register tree. Setup and hold are repaired
# at both corners, hold with a margin for the flat timing of the levels.
CLOCK_PORTS       := clk ring_clk
PORT_BUFFER       := BUFx2_ASAP7_75t_R
PORT_BUFFER_CELLS := ^(BUF|HB|INV|CKINV)
SRAM_MASTERS      := fake*
CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS       := BUFx12f_ASAP7_75t_SL
CTS_LEAF_BUFFER   := BUFx4f_ASAP7_75t_SL
CTS_MAX_SKEW      := 30
SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
# The SRAMs hold their inputs for 50 ps after the clock, and an earlier
# SRAM clock saves hold cells (491 at a lead of 20 ps, 267 at 70 ps with
# the trunk kept free, runs part-16 and part-24). But the partition's
# timing views then state a clock tree path of 86 ps at SS where release
# 1.0's stated 120, the top's tree put its own registers 34 ps later
# against the partitions' (mean 509.3 ps against 474.9), and the top took
# 1,467 hold cells on the halo links and missed the load and unload
# budgets (run top-30). The lead stays at release 1.0's 20 ps.
SRAM_CLOCK_LEAD   := 20
SRAM_CLOCK_TRIES  := 3
# Each SRAM's buffer stands beside the SRAM (SRAM_CLOCK_PLACES), and no
# tap is passed over for what it adds to the registers' mean arrival
# (SRAM_TRUNK_RISE empty). Beside the tapped net's driver and with that
# rule (run part-25), the view stated a clock tree path of 98.2 ps at SS,
# and the top built on it left 479 gcell edges over capacity (run top-32).
# So placed (run part-26), the view states 106.6 ps, the partition holds
# 467 hold cells in place of 423, and the top on it routes (169 edges, run
# top-33).
SRAM_TRUNK_RISE   :=
SRAM_CLOCK_PLACES := sram
SETUP_MARGIN      := 10
HOLD_MARGIN       := 10
PORT_HOLD_ROUTED  := 1
HOLD_CELLS        := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
CLOCK_GATE_CELL   :=
CTS_VARS          := CLOCK_GATE_CELL CLOCK_PORTS SRAM_MASTERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_MAX_SKEW \
                     SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_TRIES SRAM_TRUNK_RISE SRAM_CLOCK_PLACES PIN_ACCESS_GAP SETUP_MARGIN HOLD_MARGIN PORT_HOLD_ROUTED HOLD_CELLS CLOCK_WIRE_LAYER SIGNAL_LAYERS CLOCK_LAYERS DONT_USE

# ---------------------------------------------------------------- routing
# The top needs more tracks along the spine than its 9.72 um channel holds,
# and reaches M7 over the partitions only through M6. The partition leaves
# M6 over the first 60 um of its logic region to the top, between its own
# supply straps, and M5 over the 0.9 um next to its M4 pins (34.0 to
# 143.1 um), from which the top drops onto them. The halo clusters on M6
# keep that M5 for the partition's own way to them. With M5 kept to the edge, the top's router
# reached those pins only through the partition's M5 (4,130 markers in a
# trial detailed route of the top, most of them at the M4 pins).
PARENT_RESERVE    := M6 0 0 60 171.72 M5 0 33 0.9 144.5

# Global route holds back a fifth of M2 to M5, which carry the pin column
# and the traffic that M6 leaves in the kept area, and a quarter of M6.
ROUTE_ADJUSTMENTS := M2-M5 0.20 M6 0.25
ROUTE_EDGE_LIMIT  := 10
ROUTE_EXCESS_LIMIT := 1

# Fillers of each flavour, so that every gap takes its neighbours' implant.
FILL_CELLS        := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ROUTE_VARS        := PARENT_RESERVE ROUTE_ADJUSTMENTS ROUTE_EDGE_LIMIT ROUTE_EXCESS_LIMIT SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN PORT_HOLD_ROUTED HOLD_CELLS \
                     CLOCK_WIRE_LAYER DONT_USE

# The routed layout is repaired once more on its extracted wires, which
# read the clock trees faster than the estimates did. Flat timing of both
# levels reads hold inside a partition 4 to 6 ps worse than alone.
ECO_HOLD_MARGIN   := 6
ECO_SETUP_MARGIN  := 0
# The inputs' hold cells now come in on routed wires. Two of them read
# 325.6 and 328 ps of slew at sign-off against the 320 ps limit (hold4354/A
# and a halo input's port buffer, first build of run part-14), so the
# routed repair keeps a slew margin and strengthens weak hold cells, as at
# the top.
ECO_SLEW_MARGIN   := 20
ECO_CLOCK_SLEW    := 0
ECO_CLOCK_BUFFER  :=
ECO_CASE_PORTS    := scan_en
# The inputs' hold is first repaired here (PORT_HOLD_ROUTED), against the
# reference register that both corners give. Sign-off takes the fast
# corner's own, as at the top (flow/eco.tcl), which launched 0.7 ps later
# at FF than the flow's in run part-17 and 0.1 ps earlier in run part-20.
ECO_PORT_HOLD_MARGIN := 3
ECO_HOLD_SLEW     := 256
ECO_HOLD_TRIM     := 2
ECO_ROUTE_CALLS   := 2
ECO_VARS          := $(ROUTE_VARS) ECO_ROUTE_CALLS ECO_HOLD_MARGIN ECO_PORT_HOLD_MARGIN ECO_HOLD_SLEW ECO_HOLD_TRIM ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_BUFFER ECO_CASE_PORTS \
                     CLOCK_PORTS PORT_BUFFER PORT_BUFFER_CELLS

# ---------------------------------------------------------------- abstract
ABSTRACT_LAYERS   := M1 M2 M3 M4 M5 M6

# ---------------------------------------------------------------- equivalence
# The scan outputs are tied low in the RTL and carry the chains here, so
# they leave both sides; scan_en is held at 0.
EQUIV_CLOCK_LIST  := 'clk' 'ring_clk'
EQUIV_DROP_PORTS  := scan_out
EQUIV_CONSTANTS   := scan_en: 0
PHYSICAL_CELLS    := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL
