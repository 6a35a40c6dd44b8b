# ============================================================================
# dcv_part.mk   Settings of the partition level
# ============================================================================

TOP               := dcv_part
MACROS            := fakeram_256x128 fakeregfile_128x64
BLACKBOXES        :=

# ---------------------------------------------------------------- floorplan
FLOORPLAN_TCL     := part_floorplan.tcl
PLACE_SITE        := asap7sc7p5t
DIE_WIDTH         := 148.608
DIE_HEIGHT        := 171.720
PIN_ACCESS_GAP    := 5
COLUMN_CHANNEL    := 12
ESTIMATE_MACROS   := *estimate*
OBSERVED_MACROS   := *observed*
CONV_LINE_BUFFERS := u_conv.*
CORR_LINE_BUFFERS := u_correlator.*
LINE_BUFFER_DEPTH := 0.30 0.65
PIN_LAYER         := M4
MACRO_ORIENTATIONS := R0
PIN_EDGE_MARGIN   := 1.0
HALO_PIN_TRACKS   := 3
BUS_PIN_TRACKS    := 8

FLOORPLAN_VARS    := TOP DIE_WIDTH DIE_HEIGHT PIN_ACCESS_GAP COLUMN_CHANNEL ESTIMATE_MACROS \
                     OBSERVED_MACROS CONV_LINE_BUFFERS CORR_LINE_BUFFERS LINE_BUFFER_DEPTH \
                     PIN_LAYER PIN_EDGE_MARGIN HALO_PIN_TRACKS BUS_PIN_TRACKS

# ---------------------------------------------------------------- scan
# Chains by clock: four core chains, and the ring domain on chain 4.
SCAN_CHAINS       := clk {0 1 2 3} ring_clk {4}
SCAN_COLUMN_WIDTH := 10
SCAN_PORT_EDGE    := west
SCAN_SPLICE       :=
SCAN_EXCLUDE      :=
SCAN_NO_END       := *sync.meta*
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

# ---------------------------------------------------------------- abstract
ABSTRACT_LAYERS   := M1 M2 M3 M4 M5 M6

# ---------------------------------------------------------------- equivalence
# The scan outputs are tied low in the RTL and carry the chains here, so
# they leave both sides; scan_en is held at 0.
EQUIV_CLOCK_LIST  := 'clk' 'ring_clk'
EQUIV_DROP_PORTS  := scan_out
EQUIV_CONSTANTS   := scan_en: 0
PHYSICAL_CELLS    := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL
