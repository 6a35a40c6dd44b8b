# ============================================================================
# dcv_top.mk   Settings of the top level
# ============================================================================

TOP               := dcv_top
MACROS            := fakeregfile_64x64
BLACKBOXES        := dcv_part

# The partition enters as its abstract and its slow timing view.
EXTRA_LEFS        := build/dcv_part/dcv_part.lef
EXTRA_LIBS        := build/dcv_part/dcv_part_slow.lib

# ---------------------------------------------------------------- floorplan
FLOORPLAN_TCL     := top_floorplan.tcl
FLOORPLAN_INPUTS  := $(EXTRA_LEFS)
PLACE_SITE        := asap7sc7p5t
SOUTH_STRIP       := 51.84
SPINE_CHANNEL     := 9.72
ROW_CHANNEL       := 9.72
PARTITION_ROWS    := 4
KERNEL_BANK_OFFSET := 40
PIN_ACCESS_GAP    := 5
PIN_LAYER         := M5
PORT_PIN_TRACKS   := 10
MACRO_ORIENTATIONS := R0 MY

FLOORPLAN_VARS    := TOP SOUTH_STRIP SPINE_CHANNEL ROW_CHANNEL PARTITION_ROWS KERNEL_BANK_OFFSET \
                     PIN_ACCESS_GAP PIN_LAYER PORT_PIN_TRACKS

# ---------------------------------------------------------------- scan
# Seven top core chains. Chain 39 already runs through every partition's
# ring-domain chain in the RTL, and the top's ring flops are spliced in
# behind partition 7, ahead of the scan_out[39] port.
SCAN_CHAINS       := clk {32 33 34 35 36 37 38} ring_clk {39}
SCAN_SPLICE       := 39 scan_out[39]
SCAN_EXCLUDE      := u_core_reset_sync.* u_ring_reset_sync.*
SCAN_COLUMN_WIDTH := 10
SCAN_PORT_EDGE    := south
SCAN_NO_END       := *sync.meta*
SCAN_VARS         := SCAN_PORT_EDGE SCAN_CHAINS SCAN_SPLICE SCAN_EXCLUDE SCAN_COLUMN_WIDTH SCAN_NO_END

# ---------------------------------------------------------------- power grid
PDN_TCL           := top_pdn.tcl
TAP_CELL          := TAPCELL_ASAP7_75t_L
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 0.54 0.54
M7_STRAP_WIDTH    := 0.544
M7_STRAP_PITCH    := 10.8
M7_STRAP_OFFSET   := 2.0
TOP_STRAP_WIDTH   := 1.6
TOP_STRAP_PITCH   := 10.8
TOP_STRAP_OFFSET  := 2.0
V6_CUT_PITCH      := 0.078
V8_CUT_PITCH      := 0.114
PDN_VARS          := TAP_CELL TAP_DISTANCE MACRO_ROW_HALO M7_STRAP_WIDTH M7_STRAP_PITCH \
                     M7_STRAP_OFFSET TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET \
                     V6_CUT_PITCH V8_CUT_PITCH

# ---------------------------------------------------------------- placement
SIGNAL_LAYERS     := M2-M7
CLOCK_LAYERS      := M4-M7
PLACE_DENSITY     := 0.60
CELL_PAD          := 0
IMAGE_PIXELS      := 3000
PLACE_VARS        := SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD DONT_USE

# ---------------------------------------------------------------- equivalence
EQUIV_CLOCK_LIST  := 'clk' 'ring_clk'
EQUIV_DROP_PORTS  := scan_out
EQUIV_CONSTANTS   := scan_en: 0
PHYSICAL_CELLS    := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL
