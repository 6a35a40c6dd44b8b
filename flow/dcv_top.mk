# ============================================================================
# dcv_top.mk   Settings of the top level
# ============================================================================

TOP               := dcv_top
MACROS            := fakeregfile_64x64
BLACKBOXES        := dcv_part

# The partition enters as its abstract and its timing views, and its own
# GDS in the merge.
EXTRA_LEFS        := build/dcv_part/dcv_part.lef
EXTRA_LIBS        := build/dcv_part/dcv_part_slow.lib
EXTRA_FAST_LIBS   := build/dcv_part/dcv_part_fast.lib
EXTRA_TYPICAL_LIBS := build/dcv_part/dcv_part_typical.lib
EXTRA_GDS         := build/dcv_part/final.gds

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
UNLOAD_JOIN_CELL  := OR2x2_ASAP7_75t_R
JUNCTION_REACH    := 40
CLAIMED_REGIONS   := ingest egress junction1 junction2 junction3
# Spine stations as region name, place (a partition row or a junction) and
# members.
STATION_PLACES    := stations_low row1 {u_load_station_low.* u_load_valid_low.* u_command_station_low.* u_done_station_low.*} \
                     stations_high J2 {u_load_station_high.* u_load_valid_high.* u_command_station_high.* u_done_station_high.*}
STATION_FILL      := 0.5

# Repair buffers no net against crosstalk, which sign-off does not judge.
NOISE_REPAIR      := 0

FLOORPLAN_VARS    := NOISE_REPAIR TOP SOUTH_STRIP SPINE_CHANNEL ROW_CHANNEL PARTITION_ROWS KERNEL_BANK_OFFSET \
                     PIN_ACCESS_GAP PIN_LAYER PORT_PIN_TRACKS UNLOAD_JOIN_CELL JUNCTION_REACH CLAIMED_REGIONS STATION_PLACES \
                     STATION_FILL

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
# Chains are reordered along the built tree (flow/scan_order.tcl), whose
# report counts the rises of clock arrival over this many ps.
SCAN_ORDER_STEP   := 5
SCAN_VARS         := SCAN_PORT_EDGE SCAN_CHAINS SCAN_SPLICE SCAN_EXCLUDE SCAN_COLUMN_WIDTH SCAN_NO_END

# ---------------------------------------------------------------- power grid
PDN_TCL           := top_pdn.tcl
TAP_CELL          := TAPCELL_ASAP7_75t_L
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 0.54 0.54
# With the partitions' workload power, straps of 1.6 um every 10.8 um on
# M8 and M9 gave 2.8% of static drop at the top (limit 2.0%, run top-10),
# most of it in the thin top layers between the feed points, so their pitch
# halves. Wider straps need more than the 1.1 um left between them, and M7
# straps every 5.4 um took too many of the tracks over the partitions that
# the spine's buses use (global route 520 edges short, run top-11).
# The spine's rows run from 0.54 to 9.18 um east of the partitions' edge.
# With the VDD straps on M5 one pitch apart, one of them fell past the
# rows' end, so the cells at the spine's east edge drew their current along
# 5 um of M1 and M2 rail, and sign-off read 2.08% of drop there (run
# top-14). The straps stand at 0.616, 3.316, 6.016 and 8.716 um east of
# the edge (VSS, VDD, VSS, VDD), all over the rows: an offset of 0.4 um
# with partitions 145.584 um deep, and of 4.504 um at 144.288 um.
M5_STRAP_OFFSET   := 4.504
M7_STRAP_WIDTH    := 0.544
M7_STRAP_PITCH    := 10.8
# The M7 straps keep their place against the partitions' edges, at 2.216
# and 7.616 um into the spine: an offset of 2.0 um at a partition depth
# of 145.584 um, 11.504 um at 144.288 um. At 2.0 um with partitions
# 142.992 um deep, the straps fell within 0.6 um of both edges, where the
# top's wires drop onto the partitions' pins, and the detailed route left
# 1,750 markers (run top-26).
M7_STRAP_OFFSET   := 11.504
TOP_STRAP_WIDTH   := 1.6
TOP_STRAP_PITCH   := 5.4
TOP_STRAP_OFFSET  := 2.0
V6_CUT_PITCH      := 0.078
V8_CUT_PITCH      := 0.114
STRAP_PIN_KEEP_OUT := 0.5
KERNEL_BANK_M5_PITCH := 1.08
PDN_VARS          := M5_STRAP_OFFSET STRAP_PIN_KEEP_OUT KERNEL_BANK_M5_PITCH SPINE_CHANNEL TAP_CELL TAP_DISTANCE MACRO_ROW_HALO M7_STRAP_WIDTH M7_STRAP_PITCH \
                     M7_STRAP_OFFSET TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET \
                     V6_CUT_PITCH V8_CUT_PITCH

# ---------------------------------------------------------------- placement
SIGNAL_LAYERS     := M2-M7
CLOCK_LAYERS      := M4-M7
# With the junctions' and the egress queue's gates held in their regions,
# a target of 0.60 keeps each unit compact: the egress queue's paths met
# the clock tree stage at +7.1 ps, against -515.7 ps at 0.40 (trial runs
# before top-07).
PLACE_DENSITY     := 0.60
CELL_PAD          := 0
IMAGE_PIXELS      := 3000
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
# The kernel bank's SRAM holds its inputs for 50 ps, and with its clock
# 20 ps ahead of the registers they took 75 hold cells (run top-25), with
# 300 ps of setup to spare at its inputs.
SRAM_CLOCK_LEAD   := 70
SRAM_CLOCK_TRIES  := 3
# The kernel bank's buffer is tried beside the SRAM and beside each tapped
# net's driver, and a tap that moves the registers' mean by more than
# 1 ps is passed over (flow/cts.tcl).
SRAM_TRUNK_RISE   := 1
SRAM_CLOCK_PLACES := sram tap
SETUP_MARGIN      := 10
HOLD_MARGIN       := 10
PORT_HOLD_ROUTED  := 1
HOLD_CELLS        := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# ICGx3 gates (runs top-26 to top-29) took 50 ps at SS where ICGx1 took
# 55 to 70, but the junctions' gated registers, nearly half of the top's,
# still set the mean clock arrival, and the port budgets' reference
# register then stood 68 ps after the egress and ingest registers at SS:
# sign-off setup +4.4 ps on out_ready (run top-29). The gates stay as
# synthesis maps them.
CLOCK_GATE_CELL   :=
CTS_VARS          := CLOCK_GATE_CELL CLOCK_PORTS SRAM_MASTERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_MAX_SKEW \
                     SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_TRIES SRAM_TRUNK_RISE SRAM_CLOCK_PLACES PIN_ACCESS_GAP SETUP_MARGIN HOLD_MARGIN PORT_HOLD_ROUTED HOLD_CELLS CLOCK_WIRE_LAYER SIGNAL_LAYERS CLOCK_LAYERS DONT_USE

# ---------------------------------------------------------------- routing
PARENT_RESERVE    :=

# Global route holds back 15% of every layer. Up to 400 gcell edges may
# then stay up to 8 tracks over that reduced capacity: from 164 edges by
# up to 4 tracks, and from 351 by up to 8 with a quarter held back, the
# detailed route closed with no marker (trial runs of top-07).
ROUTE_ADJUSTMENTS := M2-M7 0.15
ROUTE_EDGE_LIMIT  := 400
ROUTE_EXCESS_LIMIT := 8
# The incremental route behind the repair is kept where it is within these
# limits. In run top-19 it left 289 edges over, and the full route that
# replaced it 568.
ROUTE_AGAIN_EDGES := $(ROUTE_EDGE_LIMIT)

# The global routes' estimate put the registers' clock arrivals at FF 61
# to 135 ps later than the placement estimate (median 99 ps), and read the
# hold slack at the hold cells 8.7 ps lower (median, 26 ps at the tenth
# percentile). The placement estimate reads that slack within 1 ps
# (median) of the routed extraction. Repaired on the global routes, the
# top took 3,142 hold cells in that stage, and 3,559 of its 4,150 hold
# cells were spare at 6 ps of margin on the routed wires (run top-16).
# Repaired on the placement estimate, the stage took 104 (run top-20).
HOLD_ESTIMATE     := placement

# Fillers of each flavour, so that every gap takes its neighbours' implant.
FILL_CELLS        := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The partitions' grid via stacks reach 17 nm (M3) and 12 nm (M4) past
# their top and bottom edges. 40 nm strips there hold the top's wires the
# 20 nm of corner spacing (M3.S.6) and more away from them.
EDGE_KEEPOUT_MASTERS := dcv_part
EDGE_KEEPOUT_LAYERS  := M3 M4
EDGE_KEEPOUT_HEIGHT  := 0.04
ROUTE_VARS        := EDGE_KEEPOUT_MASTERS EDGE_KEEPOUT_LAYERS EDGE_KEEPOUT_HEIGHT PARENT_RESERVE ROUTE_ADJUSTMENTS ROUTE_EDGE_LIMIT ROUTE_EXCESS_LIMIT SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN PORT_HOLD_ROUTED HOLD_CELLS \
                     CLOCK_WIRE_LAYER DONT_USE HOLD_ESTIMATE ROUTE_AGAIN_EDGES

# The routed layout is repaired once more on its extracted wires. The
# repair's route takes up to 1 ps of hold back from its aim: with an aim of
# 6 ps, run top-39's last round ended at +5.1 ps at FF and its sign-off at
# +5.03 ps, against a floor of +5 ps at every level. The aim keeps 3 ps
# above that floor.
ECO_HOLD_MARGIN   := 8
# Sign-off read this level's routed wires slower than its own extraction
# did: setup -14.4 ps where the flow read +12.6, and 16 slews up to 366 ps
# on the scan enable's buffers where the flow read none over 320 (run
# top-07). The repair keeps that much in hand here.
ECO_SETUP_MARGIN  := 30
ECO_SLEW_MARGIN   := 20
# Sign-off holds clock pins to 60 ps of slew at the typical corner. Leaves
# of the egress queue's gated clocks, on up to 14 fF of wire, gave 64.9 ps
# there and 75 ps at the slow corner (run top-07). Their drivers are made
# stronger where the slow corner reads over 60 ps.
ECO_CLOCK_SLEW    := 60
ECO_CLOCK_BUFFER  := BUFx12f_ASAP7_75t_SL
ECO_CASE_PORTS    := scan_en
# The inputs' budgets count from the register nearest the mean clock
# arrival. Chosen on the extraction, as the repair and sign-off choose it,
# it launched within 0.1 ps of the flow's (run top-25). Flat timing
# chooses it over both levels' registers before reading the extraction,
# and there the top's inputs read 11.2 ps less hold than the repair left
# them with a margin of 3 ps (in_data[19], -9.1 ps, run top-28). The
# repair lowers the inputs' minimum delays by this much.
ECO_PORT_HOLD_MARGIN := 15
# For the setup repair the inputs' maximum delays are raised by this much
# (flow/eco.tcl): flat timing's reference register launched them 31.4 ps
# later at SS than the repair's own, and in_valid read +23.0 ps flat
# against +54.4 ps in the flow (run top-40); in run top-37 the gap was
# 21.4 ps (+28.8 against +50.2). With the repair's 30 ps margin this keeps
# the inputs' flat setup near 28 ps at the larger gap.
ECO_PORT_SETUP_MARGIN := 30
# Hold cells keep a fifth of the 320 ps slew limit in hand (flow/eco.tcl).
ECO_HOLD_SLEW     := 256
ECO_HOLD_TRIM     := 0
ECO_ROUTE_CALLS   := 2
# The top's side of each partition path is held BUDGET_GUARD ps inside the
# partition's budget, which flat timing of the routed top and partition
# checks (make check-port-budgets). Without it the repair left the load
# bus at 608.7 of 590 ps and the unload bus at 612.9 ps, with 90 to 150 ps
# of flat setup slack on those paths, and 15 load, command and halo inputs
# up to 15 ps before their minimum delays (run top-33). With it, flat
# timing reads the load bus at 574.7 ps, the unload bus at 542.6 ps and
# every input at least 11.5 ps after its minimum delay (run top-35).
BUDGET_GUARD      := 10
# A third repair round on the second's own extraction (flow/flow.mk).
ECO_ROUNDS        := 3
ECO_VARS          := $(ROUTE_VARS) BUDGET_GUARD ECO_ROUTE_CALLS ECO_HOLD_MARGIN ECO_PORT_HOLD_MARGIN ECO_PORT_SETUP_MARGIN ECO_HOLD_SLEW ECO_HOLD_TRIM ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_BUFFER ECO_CASE_PORTS \
                     CLOCK_PORTS PORT_BUFFER PORT_BUFFER_CELLS

# ---------------------------------------------------------------- equivalence
EQUIV_CLOCK_LIST  := 'clk' 'ring_clk'
EQUIV_DROP_PORTS  := scan_out
EQUIV_CONSTANTS   := scan_en: 0
PHYSICAL_CELLS    := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL
