==========================================
Itaipu-DCV deconvolver: specification
==========================================

.. ------------------------------------------------------------------------
.. specification.rst  design, sizes, floorplan and verification plan
.. ------------------------------------------------------------------------

1. Design
=========

Itaipu-DCV restores one 128x256-pixel tile at a time by Richardson-Lucy
deconvolution. The tile is cut into eight 64x64 subtiles, each with its own
point-spread kernel. Each subtile is held, together with a halo, by one of
eight hardened partitions (``dcv_part``), and the partitions run the
iterations in lock-step. The top level (``dcv_top``) takes the tile and its
kernels on the ingest port, loads the partitions, exchanges the halos between
neighbours after every iteration but the last, and returns the restored
estimate on the egress port. A register ring on its own 100 MHz clock sets the
iteration count and reads status. The chip carries four of these blocks, one
per camera.

The ports, registers and access rules are specified in "Itaipu-DCV
deconvolver: interface", which is binding wherever this document and it
overlap. This document gives the design behind them and derives its sizes
and margins. T stands for ``KERNEL_TAPS``, H = T-1 for the halo width and R =
(T-1)/2 for the kernel radius, as in section 1 of the interface.

The main figures of the block at T = 7 are listed below, with the run behind
each measured figure.

====================  ==============================================  ==================
item                  value                                           run
====================  ==============================================  ==================
PDK                   ASAP7
core clock            888.9 ps (1.125 GHz) at SS, 0.63 V, 100 C
tile                  128 x 256 pixels, eight 64 x 64 subtiles
kernel                7 taps, symmetric, separable, one per subtile
iterations            1 to 16 a tile, 4 after a ring reset
throughput            one pixel-iteration per cycle per partition
tile time             34,027 cycles for 4 iterations, bound 35,000    bench run workload
block outline         298.296 x 767.880 um (300.888 x 767.880 in      top-41 (top-22)
                      release 1.0)
partition outline     144.288 x 171.720 um (145.584 x 171.720 in      part-28 (part-15)
                      release 1.0)
partition cells       21,725 cells, 5,203 taps and end caps, 10       part-28
                      macros
block logic cells     193,436 (8 partitions and the top's own         part-28, top-41
                      19,636)
SRAM macros           81
====================  ==============================================  ==================

Release 1.2 (runs part-28 and top-41, made again by the clean build
clean-07) is signed off at both levels (sections 13 and 15). It is release
1.1 (runs part-26 and top-37), which removed hold cells at their causes and
derived a smaller partition outline from release 1.0 (section 10.1), with
a minimum output delay of its own on every partition output and the top's
repair bound to it (sections 7.6.2 and 7.6.3). Releases 1.1 and 1.0 stay
buildable from their own commits. Release 1.3 is release 1.2 with ECO 1,
a floor on the estimate, applied to the routed partition (section 16).

1.1 Algorithm
-------------

Each iteration applies the Richardson-Lucy update of "An FPGA-oriented
Hardware Implementation of Richardson-Lucy Deconvolution Algorithm for
Hyperspectral Images", section 2.2.1, to every pixel of the tile:

1. the estimate is convolved with the subtile's kernel;
2. the observed image is divided by the result;
3. the ratio is correlated with the same kernel;
4. the correlation is multiplied into the estimate.

The kernel is separable and symmetric. Every two-dimensional pass is done as
a vertical one-dimensional pass followed by a horizontal one (section 2.1.2 of
the same document), on a pixel stream with T-1 line buffers ahead of the
vertical pass (section 4.2.3). Because the kernel is symmetric, one 1-D kernel
serves both directions, and the correlation uses the same taps as the
convolution ("Hardware accelerator for a rear-view generation system",
section 3.1.1). Taps are 8-bit unsigned with seven fraction bits, following
the quantization of section 3.2.1 of the Richardson-Lucy document. Outer tile
edges are extended by the reflective boundary condition of its section 2.1.3,
mirrored about the pixel edge.

Each partition works on its subtile plus a halo, in the manner of the block
processing with a stored border in section 3.1.2 of the rear-view document.
The convolution and the correlation each need R pixels beyond their output on
every side, so one iteration of a 64x64 core needs the old estimate over a
border of 2R = T-1 = H pixels. The halo is therefore H pixels wide, and it is
refreshed from the neighbours after every iteration.

2. Data formats
===============

Pixels move and are stored as 8-pixel words, lane 0 holding the lowest x in
the least significant bits. The arithmetic at every narrowing point, with its
rounding, saturation and zero-divisor result, is given in section 6 of the
interface, and the port beats in its sections 3 and 4. The reference model
follows section 6 bit for bit.

The internal words are listed below.

======================  =====  ================================================
word                    bits   contents
======================  =====  ================================================
estimate frame word     128    eight 16-bit estimates
observed frame word     128    eight 12-bit observed pixels, zero-extended
line-buffer word        64     one column x, four 16-bit lines
kernel bank word        64     taps 0 to R, tap i in byte i (at most 40 bits)
load-bus beat           110    ingest beat unchanged, with a 14-bit tag
unload word             128    one core word of the estimate
halo beat               64     lanes 0 to 3, then lanes 4 to 7 of a frame word
command                 8      valid, 4-bit op, 3-bit argument
======================  =====  ================================================

3. Levels, clocks, modes and resets
===================================

The names below are used by the constraints and by the sign-off limits.

=====================  ===============  ======================================
item                   name             value
=====================  ===============  ======================================
top level              ``dcv_top``      one instance per camera
partition level        ``dcv_part``     eight instances of one abstract
core clock             ``clk``          888.9 ps in ``func``, 10 ns in ``shift``
ring clock             ``ring_clk``     10 ns in both modes, asynchronous
core reset             ``rst_n``        active low, asynchronous at the port
ring reset             ``ring_rst_n``   active low, asynchronous at the port
modes                  ``func``,        ``shift`` holds ``scan_en`` at 1
                       ``shift``
sizing parameter       ``KERNEL_TAPS``  7, odd, 5 to 9 allowed
=====================  ===============  ======================================

The clock targets apply in both modes: 27 ps of setup and 8 ps of hold
uncertainty, setup checked at SS and hold at SS and FF, with on-chip
variation.

3.1 Resets
----------

No ASAP7 scan flop has an asynchronous reset, so every register uses a
synchronous reset. Each reset is synchronized once in the south strip by two
``DFFASRHQNx1_ASAP7_75t_R`` flops with asynchronous clear, which stay off the
scan chains. Two plain flops follow each synchronizer, and only then does the
reset fan out through stations of one common depth to every unit of the
domain, the top's own units and each partition's port register included. The
whole domain therefore enters and leaves reset on one clock edge. The depths
(8 core edges, 6 ring edges) and the behaviour of a reset of one domain alone
are given in section 2 of the interface.

Every clock-gate enable is ORed with its domain's reset inside
``dcv_clock_gate``, so registers behind a closed gate are reset too. Every
ready and valid output is held low by its domain's reset.

3.2 Ring to core crossing
-------------------------

The ring registers that the core uses (``ITER_COUNT``) cross as held values
with a toggle. The ring side re-sends the held values at a fixed interval,
flipping the toggle each time, and the core takes them on a change of the
synchronized toggle (``dcv_sync``). The held values are stable from one
re-send to the next, so a value is never split. Status and error bits cross
back the same way. The interval is set so that a transfer completes within
the 24 ``ring_clk`` periods of section 2.2 of the interface.

Each sender's period and toggle take the ring reset, which also resets the
status receiver: the count sender directly, the status sender through a
synchronizer of its own in the core domain. A core reset leaves the status
sender running, so its held value changes at phase 0 alone, and the core's
reset values reach the ring at the next transfer (section 17.1).

After a core reset the core holds no count, ``count_valid`` is low, and
``in_ready`` stays low until the first transfer has arrived. The sequencer
captures the core's copy when the first beat of a tile is accepted, so a
write during a tile takes effect at the next tile.

4. Partition units and pipeline
===============================

Each partition contains the units below.

=========================  =====================  ==================================
unit                       module                 contents
=========================  =====================  ==================================
partition top              ``dcv_part``           port registers, phase sequencer
estimate buffer            ``dcv_frame_buffer``   NM ``fakeram_256x128``
observed buffer            ``dcv_frame_buffer``   NM ``fakeram_256x128``
convolver                  ``dcv_conv``           vertical and horizontal pass,
                                                  two ``fakeregfile_128x64``
divider                    ``dcv_divider``        pipelined, one quotient a cycle
correlator and update      ``dcv_correlator``     vertical and horizontal pass,
                                                  two ``fakeregfile_128x64``,
                                                  update multiplier
address controller         ``dcv_addr_ctrl``      frame addressing, mirror-source
                                                  reads, load filter, halo send
                                                  and receive, unload
ring node                  ``dcv_ring_node``      one ring register and parser
=========================  =====================  ==================================

The SRAMs sit behind ``dcv_sram_256x128`` and ``dcv_linebuf_128x64``, and the
clock gates and synchronizers behind ``dcv_clock_gate`` and ``dcv_sync``. The
platform's behavioural models of these macros are not used, because the RAM
model ORs writes into the array and the register-file model has other ports.
The project's own models (``rtl/models``) follow the pins of the LEF.

4.1 Frame
---------

A partition's frame is FR = 64 + 2H rows of 10 words (80 pixels, x = -8 to
71), stored in row-major order. The 80 columns hold the 64-pixel core, the
halo on each side and the unused pixels that round it up to whole words, so
every frame word lines up with an ingest and an egress word. Word 0 and word
9 of a row hold the west and east halo. The frame for each allowed T is
derived below (NW = 10 FR words, NM = ceil(NW / 256) macros per buffer).

====  ====  ====  =====  ===  ==============  ===========================
T     H     FR    NW     NM   words spare     SRAMs in the block
====  ====  ====  =====  ===  ==============  ===========================
5     4     72    720    3    48 of 768       8 x (6 + 4) + 1 = 81
7     6     76    760    3    8 of 768        8 x (6 + 4) + 1 = 81
9     8     80    800    4    224 of 1,024    8 x (8 + 4) + 1 = 97
====  ====  ====  =====  ===  ==============  ===========================

The convolution is valid over (64 + 2R) squared pixels (70 x 70 at T = 7) and
the correlation over the 64 x 64 core.

4.2 Stream and frame-buffer access
----------------------------------

An iteration streams the frame in raster order, one pixel a cycle, in rows
of 80 cycles. The pipeline reads the estimate, convolves it vertically and
horizontally, divides the aligned observed pixel by the convolution,
correlates the ratio vertically and horizontally, and multiplies the
correlation into the old estimate, which it re-reads from the frame. The new
estimate is written in place. Row m is written only after stream row m+H has
been read, and the convolver's line buffers still hold the old rows that the
window needs, so the update in place is safe.

The frame buffers are single-port, and no macro sees a read and a write in
one cycle. The access streams that share a buffer in each phase, and the
order that applies between them, are listed below.

==============  ===================================  ===================  ==========================
phase           estimate buffer                      observed buffer      order
==============  ===================================  ===================  ==========================
load            one write per kept beat              one write per kept   one access a cycle
                                                     beat
iteration       stream read (row fr), re-read        stream read (row     fixed cycle of each
                (row fr-H), write (row fr-H)         fr-R)                8-cycle group
halo phase      send reads, receive writes on        none                 free, the two address
                different cycles                                          sets are disjoint
unload          one read per ``PULL``                none                 one access a cycle
==============  ===================================  ===================  ==========================

In an iteration the estimate buffer uses three of the eight cycles of a
group and the observed buffer one. The exact cycle rules are in section 7.5
of the interface. In a halo phase the words sent are core words and the words
received are halo words (section 7.6 of the interface), so no word is both
read and written in one phase.

A word beyond the tile's outer edge is never stored. Where the stream needs
one, it reads the mirror source instead, with its lanes reversed at the west
and east tile edges, or the mirrored row at the south edge. At the north edge
the convolver and the correlator fold the virtual rows from their own line
buffers. The rules are in section 7.3 of the interface.

4.3 Line buffers and kernel
---------------------------

A line-buffer word holds one column of four 16-bit lines, so a pair of
``fakeregfile_128x64`` macros holds 8 lines of up to 128 columns. A pass needs
T-1 lines (4, 6 or 8) of 80 columns, which fits at every allowed T, with no
spare line at T = 9. Each cycle a pair reads column x and writes it back
shifted by one line a cycle later, at a different address.

The partition keeps the R+1 unique taps of its kernel in registers. The top's
kernel bank keeps the eight kernels in eight words of one
``fakeregfile_64x64``, 8(R+1) bits each (24, 32 or 40 bits).

5. Top units and halo network
=============================

The top's own units are listed below, with their places in the routed top
of run top-22. Ingest, egress and the junctions J1 to J3 are bound to
regions of the floorplan, together with the unnamed gates that lie between
their own registers, and each row's unload join to the spine beside its
partitions' unload pins. From run top-18 on, the spine stations are bound
to their places in the bus plan (section 8). The other units follow their
connections.

=====================  ======================  =========================================
unit                   module                  placement (run top-22)
=====================  ======================  =========================================
ingest distributor     ``dcv_ingest``          south strip, west half
kernel bank            ``dcv_kernel_bank``     south strip, one ``fakeregfile_64x64``
                                               behind ``dcv_kernel_ram_64x64``
tile sequencer         ``dcv_sequencer``       spine, beside rows 0 and 1
halo switch            ``dcv_halo_switch``     junctions ``dcv_halo_junction``, J0 in
                                               the spine beside row 0, J1 to J3 in the
                                               channels between rows
egress collector       ``dcv_egress``          south strip, east half, credit FIFO
registers, ring node   ``dcv_top_regs``        spine, beside row 0
unload row joins       ``dcv_unload_merge``    spine, beside each row's unload pins
spine stations         ``dcv_station``         spine, low and high stations of each bus
                                               (section 8)
=====================  ======================  =========================================

5.1 Load, kernels and unload
----------------------------

The distributor counts the accepted beats. It writes the eight kernel beats
into the kernel bank and tags every pixel beat with its tile row and beat
index before broadcasting it on the load bus. Each partition keeps the beats
that fall in its frame, from its position straps (``pos_row``, ``pos_col``,
tied at the top). After the eighth kernel beat the sequencer reads the bank
and sends each partition its kernel as one load-bus beat, while ``in_ready``
is low for at most 24 cycles.

The sequencer then runs the phases of section 8.2 of the interface. Each
phase is a command sent to all eight partitions with the same latency, and
the sequencer waits for all eight ``sts_done`` pulses. For the unload it
issues one ``PULL`` per egress beat, in egress order, as the collector's FIFO
has room. The FIFO must hold at least the pull round trip (command path, the
4 cycles of ``PULL_LATENCY`` and the unload path, about 12 cycles in all, an
estimate) for egress to sustain one beat a cycle.

5.2 Halo network
----------------

Every partition has two halo port pairs, one at each end of its spine edge,
each a 64-bit link with a valid in each direction. Junction Jr (r = 1 to 3)
joins the north ports of row r-1 and the south ports of row r, and J0 joins
the south ports of row 0. In each of the five phases every partition sends on
at most one link and receives on at most one, so a junction routes by the
phase alone. Each junction holds an input and an output register per link,
which gives the 3-cycle halo latency of section 8.

The beats of one exchange follow from the phase table in section 7.6 of the
interface: 8H words each for north and south, 64 words across and H words
for each diagonal phase, at two beats a word.

====  ============  ============  ========  ============  ===================
T     north         south         across    diagonals     beats an exchange
====  ============  ============  ========  ============  ===================
5     64            64            128       2 x 8         272
7     96            96            128       2 x 12        344
9     128           128           128       2 x 16        416
====  ============  ============  ========  ============  ===================

In general an exchange is 36H + 128 beats.

5.3 Register ring
-----------------

The ring is a chain of ten ``ring_clk`` registers: the top's node (the input
port register), the nodes of partitions 0 to 7 and the output register. The
frame format and the registers are in section 5 of the interface. The ring
leaves partition p on its ``ring_out`` pins and enters partition p+1, so the
spine carries the chain up and back (9 wires each way).

6. Tile schedule
================

6.1 Iteration
-------------

The stream runs FR rows of 80 cycles, whole words at every T, so an
iteration takes

  t_iter = 80 FR + t_drain

cycles. At T = 7 this is 76 x 80 = 6,080 stream cycles plus the drain. The
drain covers the pipeline after the last read, the last write and the command
and done paths. The plan allows 60 cycles for it, which gives t_iter = 6,140.
The testbench measures only whole tiles, so the drain remains an estimate.

6.2 Tile budget
---------------

The budget of a four-iteration tile at T = 7 is derived below, with
continuous ingest and ``out_ready`` held high. It is counted from the first
accepted ingest beat to the last egress beat, as the testbench counts it
(``FIGURE tile_cycles``).

===================================================  =============================  =========
item                                                 formula                        cycles
===================================================  =============================  =========
kernel beats and kernel delivery (estimate)          8 + delivery + latency         40
pixel load                                           4,096 beats                    4,096
load latency to the first ``ITER`` (estimate)        bus, frame write, command      10
four iterations (drain estimated)                    4 (80 x 76 + 60)               24,560
three halo exchanges (latency estimated)             3 (344 + 5 x 12)               1,212
unload (pull latency estimated)                      4,096 + pull latency (12)      4,108
planned total                                                                       34,026
measured total, bench run workload                                                  34,027
bound                                                                               35,000
===================================================  =============================  =========

The halo term counts about 12 cycles of command, read, link, write and done
latency for each of the five phases. The bench run workload measures 34,027
cycles for a tile, which is also the sign-off figure
``bench_tile_cycles`` of build/signoff/dcv_part. It lies one cycle from the
planned total and leaves 973 cycles (2.8%) below the bound. The split of the
measured total among the terms above was not measured.

6.3 Scaling with the kernel size
--------------------------------

The tile bound scales with T as

  B(T) = 35,000 x (8,192 + 4 F^2) / 31,296,  F = 64 + 2(T-1)

which keeps the load and unload fixed and lets four iterations of F x F
pixels grow. This design's total at each T follows from sections 6.1 and 6.2
with FR = F rows of 80 cycles and 36H + 128 halo beats. Both are compared
below.

====  ====  =========  ========================================  =========  =========
T     F     B(T)       design total                              total      margin
====  ====  =========  ========================================  =========  =========
5     72    32,351     8,254 + 4 (5,760 + 60) + 3 (272 + 60)     32,530     -179
7     76    35,000     8,254 + 4 (6,080 + 60) + 3 (344 + 60)     34,026     974
9     80    37,791     8,254 + 4 (6,400 + 60) + 3 (416 + 60)     35,522     2,269
====  ====  =========  ========================================  =========  =========

The fixed part, 8,254 cycles, is the kernel, load, load latency and unload
terms of section 6.2. Every total in this table is planned, and only T = 7
was run on the testbench, at 34,027 cycles (bench run workload). At T = 5
the 80-cycle rows still stream 80 columns for a 72-pixel frame, and the
estimate misses the scaled bound by about 179 cycles (0.6%). Five taps
therefore cannot be chosen with rows of 80 cycles unless about 180 cycles of
overhead are removed.

7. Floorplan and clocking
=========================

7.1 Block
---------

Four mirrored pairs of partitions stack along a vertical spine channel, with
the south strip below them. Row 0 holds tile rows 0 to 63 and sits at the
south, nearest the ports. West-column partitions are placed mirrored about
the y axis (MY) and east-column ones unrotated (R0). Every partition
interface sits on its spine edge (west in the abstract) in the spine's bit
order, bit 0 at the south end, so both columns use one abstract.

The regions of the block are listed below, as laid out in run top-22.

===============================  =====================  ======================================
region                           size (um)              contents
===============================  =====================  ======================================
block                            300.888 x 767.880      2 x 145.584 + 9.72 wide,
                                                        51.84 + 4 x 171.72 + 3 x 9.72 high
south strip                      300.888 x 51.84        ports and port registers, ingest,
                                                        egress, kernel bank, reset
                                                        synchronizers
spine channel                    9.72 wide              load and unload buses, stations, row
                                                        unload joins, sequencer, ring node,
                                                        J0, clock trunk, command, ring, scan,
                                                        resets
channel between stacked rows     9.72 high              junctions J1 to J3
partition                        145.584 x 171.720      four rows in each column
===============================  =====================  ======================================

Every channel between partitions is 9.72 um (36 rows of 0.27 um), inside the
10 um limit, as ``flow/check_floorplan.py`` and ``checks/targets.py`` measure
on the top's layout. The partition height and the south strip are set by the
8.64 um step on which the top's cell rows and its M4 and M6 tracks repeat
(run part-05). A partition and one channel take 181.44 um, 21 steps, so every
partition instance lands on the top's tracks, and the south strip is six
steps (51.84 um). Row r of the partitions starts at y = 51.84 + 181.44 r, and
its clock pin lies 85.884 um above that (137.72, 319.16, 500.60 and
682.04 um).

The top is routed (run top-22). Its global route ends within 5 tracks of the
capacity left after 15% of every layer is held back, on 116 gcell edges,
and its detailed route leaves no marker. The junctions J1 to J3 stand in
the channels within 40 um of the spine (section 7.3).

The routing layers are listed below.

=============  ==================  =============================================
level          signal layers       power
=============  ==================  =============================================
``dcv_part``   M1 to M6            grid on M1 to M6, supply pins on M6
``dcv_top``    M1 to M7            M8 and M9 over the block, M7 drops to the
                                   partitions' M6 pins
=============  ==================  =============================================

The partition leaves M6 over the first 60 um of its logic region, next to
the spine edge, to the top (run part-10), so that the top can reach M7 over
the partitions, and M5 over the 0.9 um beside its M4 pins (run part-12),
from which the top drops onto them.

7.2 Partition outline
---------------------

Inside a partition the six ``fakeram_256x128`` (16.72 x 84 um) stand in two
tiers of three columns against the outer edge, R0, with their M4 pins facing
the spine. Two estimate macros fill the column nearest the logic, the third
takes the middle column, and the observed buffer stands behind. Every macro
pin edge keeps a 5 um access gap, the channels between macro columns are 12
um, and the middle and far macros' signals cross the near column on M5 and
M6, where tracks are reserved. The four line buffers (8.36 x 33.6 um) stand in
the logic region, two near each end, pins facing the spine, each with its own
access gap.

The macro columns take 5 + 3 x 16.72 + 2 x 12 = 79.2 um of the depth, and
the logic region with the line buffers takes the rest. Along the
spine the two tiers need 2 x 84 = 168 um, and the height is the least whole
number of cell rows above that for which a partition and one channel are a
multiple of 8.64 um: 636 rows, 171.720 um (run part-05). The depth is then
set by the utilization target of 53%, counted as standard cells, taps and
macros over the core area. Release 1.0 derived it from the routed
partition of run part-10 (3,550.9 um^2 of standard cells, 145.584 um).
With the hold cells removed at their causes (section 10), the routed
partition of run part-21 gives the areas below:

  A_macro = 6 x 16.72 x 84 + 4 x 8.36 x 33.6 = 8,426.9 + 1,123.6 = 9,550.5 um^2

  A_cell = 3,436.6 um^2

  A_tap = 151.7 um^2

  A_core = (9,550.5 + 3,436.6 + 151.7) / 0.53 = 24,790 um^2, so 144.36 x 171.720 um

The depth is rounded to the 0.432 um step that holds whole sites and M3 and
M5 tracks, which gives 144.288 um (334 steps). The macros do not bind it:
the logic region keeps 65.1 um of depth in front of the near column. The core is the whole outline,
because the cell rows run to the east edge between the macro tiers. The line
buffers stand on the same step, at x = 19.602 and 42.498 um (runs part-25 and part-26), so their pin
columns keep clear of the M5 tracks.

The routed partition of run part-26 measures as listed below. The same
figures are read by its sign-off run (``signoff run signoff/dcv_part.toml
--record`` on that layout, ``runs/signoff/part-26.txt``).

=============================  ===========================================
figure                         value
=============================  ===========================================
outline and core               144.288 x 171.720 um, 24,777.1 um^2
                               (145.584 x 171.720 um, 24,999.7 um^2 in
                               release 1.0)
aspect ratio                   1.19 (limit 1.5)
standard cells                 21,597, 3,458.3 um^2
taps and end caps              5,203, 151.7 um^2
macros                         10, 9,550.5 um^2
utilization                    53.12%
=============================  ===========================================

7.3 Spine channel tracks
------------------------

The spine channel's vertical tracks, from the pitches of the ASAP7 technology
LEF, are listed below.

=======  ==========  =====================
layer    pitch (um)  tracks in 9.72 um
=======  ==========  =====================
M3       0.036       270
M5       0.048       202
M7       0.064       151
total                623
=======  ==========  =====================

The plan counted the wires along the spine where the most pass (just above
the south strip), and the two halo clusters of one column where they meet
their junction in a channel arm. The routed figures of run top-22 are the
nets whose global-route guides cross the busiest line along the spine (the
middle of row 1) and into the busiest arm (the east arm of J1), each counted
on every layer on which it crosses, as "Itaipu-DCV deconvolver: spine bus
plan" (``doc/bus_plan.rst``, section 5) sorts them. Both are listed below.

===========================  ==========  ============  ========  ============
wires                        spine plan  spine top-22  arm plan  arm top-22
===========================  ==========  ============  ========  ============
load bus (valid, tag, data)  111         110           0         51
unload bus (valid, data)     129         238           0         105
command and done             about 20    12            0         5
ring, up and back            18          15            0         1
halo links                   0           0             260       119
scan, at most                81          28            0         32
resets and clock trunks      4           12            0         47
other top logic              0           1             0         114
total                        363         416           260       474
===========================  ==========  ============  ========  ============

Along the spine 363 of 623 tracks (58%) were planned, and the routed top
uses 416 (67%) at the middle of row 1 and 158 to 394 at the middles of the
other rows. Most of the difference is the unload bus. Each row's two
partitions are joined beside their pins, and the joined buses of rows 0 and
1 meet at the low station, so between row 1 and that station the bus of
row 1 runs down beside the high station's bus to the collector. That makes
238 crossings where the plan counted one bus of 129. The scan wires,
planned at their most, take 28 tracks.

At the ends of each row the plan ran the halo clusters of both columns (130
wires each, 65 each way) at most 8 um in the channel before turning into a
channel arm, which took the count to the channel's capacity of 623, with
the overflow on M7 over the partitions' spine-side margin. Every micrometre
of that margin on both sides adds 31 tracks. The halo clusters no longer
enter the spine (section 7.4). At 10 um from a row end the routed top uses
20 to 404 tracks, and the M7 over the partitions' margins carries up to 558
nets at the ends of rows 0 and 1, as the reserve of the plan.

In a channel arm the two clusters of one column, 260 wires, were planned
against 623 horizontal tracks (M2, M4 and M6 in 9.72 um). The routed top
uses 256 to 474 into the arms of J1 to J3, at most 76% of them. In the
busiest arm, the east arm of J1, 119 tracks carry the halo links and 156
carry load and unload nets. The rest are the top's other logic (114), the
scan, clock and reset trees (79), the command and done nets (5) and the
ring (1).

The requirements' estimate of about 2,300 spine wires assumed that every halo
bus runs the length of the block to one switch. Switching between neighbours
only, at the junctions, removes those runs.

The global route of run top-06 ended 13,733 tracks over capacity, mostly
where the spine crosses J1. The cause was placement, not the track budget:
synthesis names only registers and clock gates after their module, so the
junctions' crossbar gates (about 1,000 a junction) and the egress queue's
multiplexers were free of their regions and gathered in the spine (run
top-07). The top's floorplan now gives such gates to the region of the unit
whose cells they join, and with the partition's pins of run part-12 the
top's global route ends within 5 tracks of its reduced capacity on 116
edges, and its detailed route has no marker (run top-22).

7.4 Pins
--------

A partition's spine edge holds 545 pins, whose places are listed in
"Itaipu-DCV deconvolver: pin orders" (``doc/pin_order.rst``, written by
``flow/pin_order.py`` from the layouts). The 285 pins of the load and unload
buses, the command, the ring, scan, straps, clocks and resets sit on M4 along
the middle (y = 34.0 to 143.1 um) at a pitch of 0.384 um, each 0.5 um deep.
The partition leaves M5 over the 0.9 um beside them to the top, which drops
onto them from there. The two halo clusters of 130 pins sit on M6 at the
ends (y = 1.3 to 21.4 um and 150.5 to 170.7 um), on every other M6 track
clear of the partition's supply straps, each 1 um deep, so that the top
reaches them from M7 over the partition and not through the spine (run
part-12). A cluster therefore spans 20.1 um of the edge, not the 8 um of
the plan. The top's south edge carries ingest in the west half and egress
in the east half, each in the neighbours' lane order, with the ring, scan,
clock and reset pins between them.

7.5 Clock
---------

The core clock enters at the south edge and runs up the spine channel as a
trunk with branches to the eight partition clock pins, at the middle of each
spine edge. The tree is built by the layout tool's clock tree stage, which
counts the partition's insertion delay from the clock tree path arcs of its
timing view (section 10.1)
and so balances the top's own flops to the partitions' registers. SRAM clock
pins hang on the register tree. The ring clock has its own small tree. No
separate branch is built for the port registers of ingest and egress: they
stay on the balanced tree, within the sign-off limit of the mean arrival.

The measured clock figures are listed below. The partition's come from its
sign-off (build/signoff/dcv_part, run part-28), the top's from its sign-off
(build/signoff/dcv_top, run top-41), both made again in run clean-07, and
the arrivals at the partitions' clock pins from the clock-arrival check
(``make check-clock-arrival``, group ``partitions``, each pin at the mean
of its early and late arrival) on those runs' sign-off SPEF. Release 1.1's
figures (runs part-26 and top-37) follow in brackets; its clock-pin figure
gave the earliest early and the latest late arrival instead, which read
293.6 and 333.6 ps in run top-41.

=====================================  ==================  ========================
figure                                 value               run
=====================================  ==================  ========================
partition clock latency, mean, SS      166.1 (165.7) ps    build/signoff/dcv_part
partition clock skew                   21.9 (22.5) ps      build/signoff/dcv_part
partition port registers from mean     10.6 (11.8) ps      build/signoff/dcv_part
                                       (limit 44.4 ps)
top clock latency, mean, SS            494.9 (496.2) ps    build/signoff/dcv_top
top clock skew                         75.6 (74.6) ps      build/signoff/dcv_top
top port registers from mean           23.7 (18.4) ps      build/signoff/dcv_top
                                       (limit 44.4 ps)
partition clock pins, SS               308.6 to 319.9 ps   top-41
                                       (294.1 to 333.8
                                       ps)
=====================================  ==================  ========================

7.6 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers, which
is the convention of the sign-off timing check. The internal budgets that
follow are listed below.

=============  ========  ===========  ========  ================================
group          external  uncertainty  budget    ports
=============  ========  ===========  ========  ================================
inputs         360 ps    27 ps        501.9 ps  ``in_valid``, ``in_last``,
                                                ``in_data``, ``out_ready``
outputs        400 ps    27 ps        461.9 ps  ``in_ready``, ``out_valid``,
                                                ``out_last``, ``out_data``
ring ports     5 ns      27 ps        4,973 ps  ``ring_in_*``, ``ring_out_*``
=============  ========  ===========  ========  ================================

An input budget runs from the port to the port register's data pin, its setup
included, and an output budget from the port register's clock pin to the
port.

The partition's core ports were planned at 400 ps outside: a station's clock
to output, two repeated 100 um stages of M5 and the last buffer into the pin
(about 320 ps derated), and 30 ps of spread between the station's and the
partition's clocks. Flat timing of the routed top with its eight partitions
(``make check-port-budgets``) measured more on the spine buses: 544, 512 and
586 ps on the load, command and reset inputs, 414 ps on the halo inputs, and
564 ps on the unload outputs (run top-07, with the partition of run
part-12). Those budgets were wrong, and the partition's constraints now
carry the corrected ones below (run part-13). The flat figures are those of
release 1.2 (run top-41 with the partition of run part-28, made again by
run clean-07); release 1.1's (run top-37, partition part-26) follow in
brackets. A late figure is the top's share of the cycle at SS. An early
figure is taken at FF: for an input the earliest arrival of any of its
pins, and for an output the most that the top's hold asks of any of its
pins, the time after the mean before which the data may not change. Every
core input and output pin has a minimum delay of its own, so those are
given as a range: an input's ``-min`` delay may not exceed the pin's
arrival (section 7.6.1), and an output's ``-min -X`` promises no change
before X ps, which the top's ask may not exceed (section 7.6.3). The
minimum column gives X for the outputs.

==============  ===========================  ===========  =======  ===================  ===================
group           ports                        minimum      maximum  flat, late           flat, early
==============  ===========================  ===========  =======  ===================  ===================
load            ``ld_*``                     35 to 85 ps  590 ps   568.8 (573.8) ps     62.1 (67.7) ps
command         ``cmd_*``                    70 to 80 ps  590 ps   559.8 (573.5) ps     102.1 (101.3) ps
reset           ``rst_n``                    0            620 ps   545.7 (505.2) ps     95.1 (120.3) ps
halo receive,   ``halo_n_rx_*``              35 to 60 ps  440 ps   343.2 (362.6) ps     53.2 (51.7) ps
north
halo receive,   ``halo_s_rx_*``              25 to 50 ps  440 ps   366.7 (407.9) ps     47.3 (50.1) ps
south
unload          ``ul_*``                     0 to 20 ps   590 ps   544.9 (569.2) ps     -0.4 (-4.1) ps
                                             (0)
done            ``sts_done``                 5 ps (0)     590 ps   433.4 (347.4) ps     -56.3 (0.0) ps
halo transmit,  ``halo_n_tx_*``              15 to 60 ps  400 ps   361.9 (319.7) ps     27.1 (22.2) ps
north                                        (0)
halo transmit,  ``halo_s_tx_*``              10 to 75 ps  400 ps   370.7 (351.5) ps     25.4 (52.9) ps
south                                        (0)
other           ``pos_*``, ``scan_*``        0            400 ps   -                    -
ring            ``ring_*``                   0            5 ns     -                    -
==============  ===========================  ===========  =======  ===================  ===================

Every group holds its late budget in run top-41. The load inputs are the
closest, at 568.8 of 590 ps (``u_part0/ld_data[86]``), then the command
inputs at 559.8 ps (``u_part7/cmd_op[0]``), which the top's repair holds
10 ps inside their budgets (section 7.6.2). Every minimum side holds too,
each pin against its own minimum delay (sections 7.6.1 and 7.6.3).

In release 1.1 the halo transmit outputs did not hold their minimum side.
The junctions' registers that capture them stand behind clock gates and
take the clock after the partitions' mean arrival (section 10.1, cause 4),
so their hold at FF asked the partition to keep its output up to 52.9 ps
after the point that a minimum output delay of 0 guarantees
(``u_part4/halo_s_tx_data[14]``, run top-37; 41.0 ps at
``u_part3/halo_s_tx_data[32]`` in release 1.0's run top-22). The block's
hold was met, because the partition's own clock-to-output at FF was longer
than its contract promised, but a partition rebuilt to its budgets alone
could have launched its halo outputs earlier. Until commit c5fded0 the
budget check took each output group's smallest early figure, which is its
best pin, and so passed. Minimum output delays of each halo transmit pin
alone were tried first (runs part-27 and top-38): the partition met them
with 21 more hold cells, but the top built on it asked up to 38.8 ps at
other pins, because the asks move with the top's layout. Release 1.2
therefore gives every core output pin a promise that the partition keeps
as routed (section 7.6.3) and binds the top's repair to it (section
7.6.2).

The top's share of the unload outputs was 564.1, 565.9, 603.7, 578.0 and
572.8 ps in runs top-07, top-10, top-12, top-14 and top-16, so it moved by
some 40 ps from one placement of the top to the next, and in run top-12 it
exceeded the budget by 13.7 ps (``u_part7/ul_data[85]``) while the path
itself met timing flat. A budget of 620 ps would have left the unload
outputs 73 ps of their 103.5 ps of output slack at SS, but a partition run
with it read +2.5 ps of setup at sign-off on a spine input, ``ld_data[19]``
(``runs/top-13.rst``, section 4), so the budget stays at 590 ps. Part of
the unload share was hold cells ahead of the unload stations: three of
them, 135 ps at SS, on the worst bit of run top-18. On the current flow,
without the top's budget bounds, the load and unload shares were 608.7 and
612.9 ps (run top-33). Bounds on the pins within 10 ps of their budgets
alone left the unload outputs, then well inside, unbounded, and hold cells
at the high unload station's inputs took their share to 673.5 ps in the
first repair round and 619.2 ps at the end (run top-34). Section 7.6.2
gives the repair that holds them.

The top's own port timing is judged by its sign-off (section 13).

7.6.1 Minimum input delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every load, command and halo receive input is launched by a register of the
top (a station, the distributor or a junction) and reaches the pin through
repeaters and wire. With a minimum delay of 0 the partition padded these
inputs for a launch at its own clock edge, which the top never gives. The
release 1.0 layouts (run clean-03) carry 206 hold cells on the 119 spine
inputs and 128 on the halo inputs. Each of these pins now has a minimum
delay of its own. It is the pin's earliest arrival at FF over the eight
instances, from the partition's mean clock arrival, in flat timing of run
top-22 with the partition of run part-15 (clean build clean-03), less a
margin of 5 ps, rounded down to a multiple of 5 ps.
``checks/min_budgets.py`` writes the values from the FF session of ``make
check-port-budgets`` into the partition's three constraint files and into
``signoff/dcv_part.toml``. The reset, the position straps, the scan inputs
and the ring keep a minimum delay of 0.

The margin covers only a small move of the top's arrivals between
layouts. The difference between the flow's and sign-off's reference
registers is kept by the routed repair (``ECO_PORT_HOLD_MARGIN``, 3 ps,
against 0.7 and -0.1 ps measured in runs part-17 and part-20). A larger
change of the top is met by the top itself: its repair times each
partition input against the hold check of the partition's fast timing
view, which carries the partition's own padding, so wherever the top's
arrival falls short of what the partition needs, the top pads its side.
Margins of 25, 15 and 10 ps left 303, 60 and 69 hold cells on the
partition's inputs (runs part-17, part-18 and part-20, the first two with
a larger ``ECO_PORT_HOLD_MARGIN``), and 5 ps left 16 (run part-21).

``make check-port-budgets`` judges the minimum delays pin by pin. It
fails on any pin whose earliest flat arrival at FF, over the eight
instances, falls below the pin's own minimum delay in
``constraints/dcv_part.func.sdc``, and on any input pin of a budget group
that has no single minimum delay there. On the layouts of runs part-28 and
top-41 (run clean-07) it reads the figures below, each group by the pin of
least margin.

==============  ===========  ==================================  ========  =======
group           minimum      pin of least margin                 flat      margin
==============  ===========  ==================================  ========  =======
load            35 to 85 ps  ``u_part2/ld_data[43]``             68.8 ps   13.8 ps
command         70 to 80 ps  ``u_part5/cmd_op[1]``               106.5 ps  31.5 ps
reset           0            ``u_part1/rst_n``                   95.1 ps   95.1 ps
halo_n_rx       35 to 60 ps  ``u_part3/halo_n_rx_data[63]``      57.6 ps   12.6 ps
halo_s_rx       25 to 50 ps  ``u_part4/halo_s_rx_valid``         65.7 ps   15.7 ps
==============  ===========  ==================================  ========  =======

Every minimum side holds there by at least 12.6 ps (11.7 ps in run
top-37). The minimum delays themselves are still those derived from
release 1.0's top (run top-22): on the current top, without its budget
bounds, 15 pins arrived up to 15.0 ps before them (``u_part2/ld_data[93]``,
run top-33), and the top now pads its own side to meet them (section
7.6.2) rather than the partition being derived again from each new top.

7.6.2 The top's repair against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times the paths into and out of each partition through the
partition's timing views, which carry the partition's own side of every
path. A path may therefore take more than its budget while its slack stays
large: in run top-33 the load bus took 608.7 ps of its 590 ps at
``u_part6/ld_data[13]`` with 150.8 ps of flat setup slack, through
single-drive inverters on 220 um of spine wire from the high station at
junction 2 to the top of row 3. The budget is the contract under which the
partition signs off alone, so the top holds it.

Before each of its three routed repair rounds (``5_3_eco`` to ``5_5_eco``),
the top's flow times its input stage flat with the routed partition, in
the sessions of ``make check-port-budgets`` (``flow/budget_guard.py``).
Each partition pin then carries the time that it must gain to stand
``BUDGET_GUARD`` (10 ps) inside its budget, below 0 where it is further
inside. The repair's session (``flow/eco.tcl``) bounds every pin by it: an
input takes a maximum delay to the pin (late) and a minimum delay to the
pin (early), an output a maximum delay from the pin (late) and, where it
must gain, a minimum delay from the pin (early, against the promise of
section 7.6.3). A bound is first set at the period (or 0 for a minimum),
the pin's slack is read there, and the bound is then moved by that slack,
the gain and the repair's margin, so that the repair reaches its margin
only with the gain made. A bound to an input replaces that pin's own
check, so it is never set looser than the check. A bound from an output
pin makes the pin the start of every path through it and cuts the paths
that reach it from the partition's clock (STA-3441). With the maximum
delay alone, as up to release 1.1, the output pins' own hold therefore
went unchecked in the repair's session: on the layout of run top-37's
``5_2_drt``, ``u_part4/halo_s_tx_data[14]`` had no minimum path under the
bound and +40.1 ps of hold slack at FF without it. An output pin that
must gain at its promise, or whose own hold slack at FF reads below the
repair's margin (6 ps), now takes a minimum delay from the pin, at least
where its own hold check stood. That bound is set with
``-ignore_clock_latency``, so that the path runs from 0 at the pin to the
register's hold time at either corner. With the capture clock's latency
in it, the value read at FF asked the slow corner for the difference of
the two corners' latencies, and a trial of the first round put 2,080
hold cells where run top-37 had put 965. The hold repair runs first with
every setup check kept, so that a hold cell for a near partition does not
take a far partition's budget, and then as before for what is left. The
bounds exist only in the repair's session: the constraints, sign-off and
flat timing are unchanged, and ``make check-port-budgets`` judges the
result.

In run top-35 the first round found 8 inputs past their late budget less
10 ps and 139 before their minimum delay plus 10 ps, and the second round
none. The bounds cost 508 own cells, most of them hold cells on the load
and halo inputs (19,498 own cells against 18,990 in run top-33). In run
top-41, the layout of release 1.2, the guard read the figures below before
each round (logs ``5_2_drt.guard.log`` to ``5_4_eco.guard.log`` of ``make
top-final``); run top-37's first round read 194, 4 and 0 where this one
reads 90, 14 and 101. The final layout passes the check (section 7.6).

===========  ==========================  ==========================  ==========================  ===================
before       inputs within 10 ps of      inputs within 10 ps of      outputs within 10 ps of     outputs within
             their minimum delay         their late budget           their promise               10 ps of their
                                                                                                 late budget
===========  ==========================  ==========================  ==========================  ===================
5_3_eco      90, most to gain 27.1 ps    14, most to gain 31.4 ps    101, most to gain 14.8 ps   0
5_4_eco      0                           2, most to gain 3.5 ps      5, most to gain 5.4 ps      3, most to gain
                                                                                                 14.9 ps
5_5_eco      0                           0                           0                           0
===========  ==========================  ==========================  ==========================  ===================

The top's own input ports count from the register nearest the mean clock
arrival too. The repair's session and the top's sign-off choose it among
the top's registers, and flat timing among both levels' registers, whose
mean the partitions' flops move later. In run top-40 flat timing launched
the inputs 31.4 ps later at SS than the repair (a junction register at
558.5 ps against an egress register at 527.1 ps), and ``in_valid`` read
+23.0 ps of setup flat against +54.4 ps in the flow, below the floor of
+24 ps. The repair's session therefore raises every top input's maximum
delay by ``ECO_PORT_SETUP_MARGIN`` (30 ps) for its setup repair, and run
top-41 reads +28.8 ps flat. In the same way the design-rule repair runs
again after each setup repair, because the setup repair's buffering left
an INVx1 on the unload row join at 390 ps of slew in run top-39.

7.6.3 Minimum output delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unload, done and halo transmit pin promises a minimum delay of its
own: ``set_output_delay -min -X`` says that the pin's data changes no
earlier than X ps after the partition's mean clock arrival, which the
partition's own hold check at the pin holds it to. X is the pin's earliest
departure at FF over the eight instances (its arrival at the pin, from the
mean), in flat timing of run top-37 with the partition of run part-26
(clean build clean-04), less the hold uncertainty of 8 ps and a margin of
10 ps, rounded down to a multiple of 5 ps, and at least 0.
``checks/min_budgets.py --only outputs`` writes the values from the FF
session of ``make check-port-budgets`` into the partition's three
constraint files and ``signoff/dcv_part.toml``; the input minimums of
section 7.6.1 were not written again. The scan outputs keep 0. The values
are:

==============  ===================================================
group           X, ps (pins)
==============  ===================================================
unload          0 (116), 5 (5), 10 (7), 20 (1)
done            5 (1)
halo_n_tx       15 (7), 20 (21), 25 (11), 30 (9), 35 (13), 40 (3),
                60 (1)
halo_s_tx       10 (2), 15 (5), 20 (16), 25 (12), 30 (10), 35 (7),
                40 (3), 45 (2), 50 (2), 55 (2), 60 (1), 65 (1), 75 (2)
==============  ===================================================

The margin of 10 ps is that of the partition's repairs (``HOLD_MARGIN``,
10 ps ahead of routing), so that the partition as routed keeps most
promises without new cells. Rebuilt with these constraints, the partition
(run part-28) has 16 hold cells before its output ports, where run part-26
had none, and 477 hold cells in all against 467 (section 10.1); it signs
off with +9.9 ps of hold at FF. The top pads its own side of any output
whose hold asks more than the promise less 10 ps (section 7.6.2): 101 pins
in the first round of run top-41, and 49 of the top's hold cells stand
after partition outputs.

``make check-port-budgets`` judges each output pin: the most that the
top's hold asks of it over the eight instances may not exceed its X. On
the layouts of runs part-28 and top-41 (run clean-07) it reads the figures
below, each group by the pin of least margin. On release 1.1's layouts
with these promises, 8 halo_s_tx pins failed by up to 11.6 ps
(``u_part4/halo_s_tx_data[46]``).

==============  ===========  ==================================  ========  =======
group           X            pin of least margin                 ask       margin
==============  ===========  ==================================  ========  =======
unload          0 to 20 ps   ``u_part0/ul_data[85]``             -10.0 ps  10.0 ps
done            5 ps         ``u_part4/sts_done``                -56.3 ps  61.3 ps
halo_n_tx       15 to 60 ps  ``u_part3/halo_n_tx_data[28]``      9.7 ps    10.3 ps
halo_s_tx       10 to 75 ps  ``u_part4/halo_s_tx_data[57]``      15.1 ps   9.9 ps
==============  ===========  ==================================  ========  =======

The promises come from one top's layout, as the input minimums did, and
the top is bound to them rather than the partition derived again from each
new top. A later top whose clocks move the junctions' registers further
from the partitions' mean pays for it with hold cells on its own side.

8. Spine bus plan
=================

Each spine bus is registered in stations along the spine, so that every
latency bound holds with a cycle to spare. The load, unload and command buses
each have a low station for rows 0 and 1 and a high station for rows 2 and 3,
and each row's two unload buses are joined beside its own pins before they
reach a station. The low load, command and done stations stand in the spine
beside row 1's load and command pins and the high ones at J2, on both sides
of its channel. The unload stations stand beside the unload pins of rows 0
and 2. Each is bound to a region of the floorplan that is sized for half of
the spine's rows that it covers, so the rest of the spine stays open to the
repair's and the clock tree's buffers. At J1, the busiest crossing of the
spine, the low stations overflowed the global route (run top-17). The buses
are listed below with the layers of the plan.

==============  ========  ========  ============================================
bus             width     layers    registers on the way
==============  ========  ========  ============================================
load            111       M5, M7    port register, distributor, low or high
                                    station
unload          129       M5, M7    row join (no register), low or high
                                    station, collector and its FIFO, port
                                    register
halo            65 + 65   M2 to M7  junction input and output
command, done   about 20  M5, M7    one command and one done station for
                                    every partition
ring            9 + 9     M5, M7    one register in every node
==============  ========  ========  ============================================

The lengths, layers, repeaters and flat slack of every segment, as routed,
are given in "Itaipu-DCV deconvolver: spine bus plan", generated from the
routed top of run top-37 and its flat timing. There the longest load bit
runs 704.0 um from the distributor to the low station, and the longest
unload bit 686.2 um from the high station to the collector, each counted
from register to register along its longest path. The worst flat setup
slack is +102.0 ps on the load bus, +100.6 ps on the unload bus, +163.6 ps
on command and done, and +298.4, +311.7, +326.1 and +344.1 ps on the links
of J0 to J3. In release 1.0 (run top-22) the longest load bit ran 524.3 um
and the longest unload bit 787.6 um, with +125.4 and +152.8 ps.

The fixed latencies, from section 8.1 of the interface, are listed below
against the bounds of the requirements. The measured column is that of the
latency testbench (``tb/dcv_latency_tb.sv``, ``make latency``), which times
every partition and every halo link.

==========================================================  =========  ========  =====
path                                                        specified  measured  bound
==========================================================  =========  ========  =====
``in_data`` accepted to every partition's ``ld_valid_q``    3          3         6
partition ``ul_valid`` to ``out_valid`` at the port         4          4         6
partition ``halo_*_tx`` reg to any neighbour's rx reg       3          3         5
==========================================================  =========  ========  =====

The halo figure holds for every link, the across and diagonal ones included,
because every link passes one junction's input and output registers.

9. Scan and power
=================

9.1 Scan
--------

Full scan uses the kit's ``SDFHx*`` flops, whose output is inverted, so the
stitching takes the inversion into account. Chains never mix the two clocks
and never end on a synchronizer's first stage, and clock gates take
``scan_en`` as their test enable. The top's 40 chains are allocated in
section 9 of the interface.

Chains are stitched by location after global placement, which fixes each
chain's flops, its ports and its length. Once the clock tree is built,
each chain is ordered again along the tree (``flow/scan_order.tcl``). The
chain is walked down its clock tree depth first, and at each tree net the
flops and subtrees are taken nearest first from where the chain stands.
Neighbours in a chain then share all but the tree's last stages, so the 5%
derates of the part that they do not share, and the skew between
branches, take little of the shift path's hold margin, and the links stay
short. The flops on the leaf nets of the chain's first and last flops stay
at the ends, next to the scan ports, and a chain still never ends on a
synchronizer's first stage. Stitched by location alone, 560 to 830 of a
core chain's 1,171 steps changed leaf net, and the partition took 919
hold cells on scan paths only and the top 1,796 (release 1.0). Ordered by
clock arrival alone, the top's links doubled (runs top-23 and top-24). No
lockup latch is needed, because every chain stays in one clock domain.

The chains as stitched are listed below. The lengths are those that the scan
shift check (``make check-scan``) listed and shifted through, on the routed
netlists of runs part-15 and top-22.

==========================  ======  =========  ========================
chains                      chains  flops      flops a chain
==========================  ======  =========  ========================
partition core              4       4,687      1,171 to 1,172
partition ring domain       1       31         31
top core                    7       4,563      651 to 652
ring domain, all levels     1       315        315 (chain 39: eight
                                               partition ring chains and
                                               the top's 67 ring flops)
==========================  ======  =========  ========================

No chain at the top's ports exceeds 1,200 flops, which is 12 us of shift at
10 ns.

9.2 Power and IR drop
---------------------

The partition grid runs on M1 to M6 with supply pins on M6. The top's grid
uses straps of 1.6 um every 5.4 um on M8 and M9 over the whole block, and
drops to the partitions' M6 pins through M7 straps of 0.544 um every
10.8 um. The top is fed at points on its M9 straps on a 50 um grid, which
stand for the chip's bumps over the block. Each point lies on the M9 strap
of its net nearest to a grid point, the grid starting 25 um in from the
south-west corner; ``flow/power_sources.py`` writes them from the routed
top into ``signoff/dcv_top.toml``. With straps of 1.6 um every 10.8 um on
M8 and M9 the drop at the top was 2.8% at the partitions of row 3 (run
top-10), most of it in the thin top layers between the feed points. The
cells of the spine and the other channels hang on M5 straps of 0.12 um
every 5.4 um and M6 straps of 0.288 um every 5.4 um. The M5 straps stand at
an offset of 0.4 um, which puts both supplies' straps over the spine's rows
(x = 146.124 to 154.764 um): at 1.0 um one VDD strap lay past the rows' end,
and the cells at the spine's east edge reached 2.08% of drop (run top-14).

Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is divided between them as listed below.

=================  ============  ==================================================
level              drop limit    path
=================  ============  ==================================================
``dcv_part``       1.0%          M6 supply pins to the cells and macros
``dcv_top``        2.0%          feed points to the partitions' M6 pins and the
                                 top's own cells
total              3.0%
=================  ============  ==================================================

The power and drop of both levels, from their sign-off runs
build/signoff/dcv_part (run part-15) and build/signoff/dcv_top (run
top-22), both made in run clean-02, are listed below. They rest on the
SRAMs' Liberty views, which hold the typical corner only, and on stated
macro power, so they are estimates.
The power is taken at TT with the activity of the workload test. At the
top, each partition counts with the power of its own sign-off run, and its
drop is the top's share, from the feed points to the partitions' M6 pins
and the top's own cells.

================================  ===================  ==================
figure                            value (estimate)     limit
================================  ===================  ==================
partition power, workload, TT     66.9 mW
of which macros                   57.6 mW
partition static drop, VDD        0.86%                1.0%
partition static drop, VSS        0.79%                1.0%
block power, workload, TT         545.8 mW
of which the partitions and       542.7 mW
the kernel bank
top static drop, VDD              1.64%                2.0%
top static drop, VSS              1.70%                2.0%
================================  ===================  ==================

9.3 Threshold voltage
---------------------

Cells come from the R library. SLVT cells are allowed for timing repair up to
32% of the logic cells at each level. The shares measured by
``checks/targets.py`` (``make check-targets``) on the routed layouts of runs
part-15 and top-22 are listed below. Taps, fill, decaps, end caps and
macros are not counted.

=============================  ==========================  =========
level                          SLVT cells                  share
=============================  ==========================  =========
``dcv_part``                   2,126 of 23,210             9.2%
``dcv_top``, own cells         3,469 of 20,928             16.6%
block                          20,477 of 206,608           9.9%
=============================  ==========================  =========

10. Size
========

The requirements estimate 26,000 cells a partition as placed, 224,000 cells
and 81 SRAMs for the block. T was chosen from the partition's counted cells.
The partition was synthesized at each allowed T from the same RTL (run
taps-01), and its counts are listed below with those of the placed and routed
partition at T = 7.

=========================================  ==========  ======================
count                                      cells       run
=========================================  ==========  ======================
synthesis, T = 5                           17,092      taps-01
synthesis, T = 7                           19,706      taps-01
synthesis, T = 9                           21,854      taps-01
placed at T = 7, taps and end caps         26,203      taps-01 (part-04
included                                               layout)
routed at T = 7, standard cells            23,210      part-15 (release 1.0)
routed at T = 7, standard cells            21,597      part-26 (release 1.1)
routed at T = 7, standard cells            21,725      part-28 (release 1.2)
routed at T = 7, taps and end caps         5,203       part-15, part-26
=========================================  ==========  ======================

Synthesis counts include the macros and clock gates. ``KERNEL_TAPS`` stays
at 7, whose 26,203 instances as placed lie within 1% of the estimate. Nine
taps would need four macros in each frame buffer (97 SRAMs in the block) and
a larger core with more taps, some 29,600 cells as placed. No logic is added
to reach a size. The top's own logic holds 20,928 cells and one
``fakeregfile_64x64`` in run top-22, and the block 206,608 logic cells and 81
SRAMs (release 1.0). In release 1.1 the top's own logic holds 19,549 cells
(run top-37), and the block 192,325 logic cells. In release 1.2 they are
19,636 (run top-41) and 193,436.

The sign-off limits cap the synthesized count at 52,000 cells for the
partition and 32,000 for the top's own logic, twice the requirements'
estimates, because synthesis settings alone move a count by half. They are
ceilings and leave the estimates above as the figures to compare with.

The requirements estimate about 16,000 cells for the top's own logic.
``flow/cell_classes.tcl`` (``make -f flow/flow.mk LEVEL=dcv_top classes``)
counts them by class from synthesis (``CLASSES_STAGE=synth``) and from the
routed database. The counts are listed below for the synthesis of run
top-22, for run top-16, for run top-20, whose repair behind the global
route times hold on the placement estimate (``runs/top-17.rst``), for run
top-21, which also leaves the inputs' hold to the routed repair
(``runs/top-21.rst``, section 2), and for run top-22, the same top on the
partition of run part-15 (``runs/top-22.rst``, section 2), and for run
top-37 of release 1.1 (made again by run clean-04). Taps and end caps are
not counted.

=============================  ==========  ========  ========  ========  ========  ========
class                          synthesis   top-16    top-20    top-21    top-22    top-37
=============================  ==========  ========  ========  ========  ========  ========
synthesized logic              12,137      12,237    12,337    12,296    12,311    12,323
logic rebuilt by repair        0           379       289       371       334       244
repeaters                      0           4,801     4,797     4,474     4,594     4,392
hold cells                     0           4,150     1,413     2,353     2,557     1,333
clock buffers                  0           734       818       849       685       813
clock gates                    48          48        48        48        48        48
port buffers                   0           90        98        121       119       115
tie cells                      2           280       280       280       280       281
own cells                      12,187      22,719    20,080    20,792    20,928    19,549
=============================  ==========  ========  ========  ========  ========  ========

The repeaters follow the lengths of the spine buses, about one for every 84
to 92 um of a load or unload bit's nets, 1,352 on the load bus and 1,723 on
the unload bus in run top-20. The hold cells of run top-16 did not follow a
need. The repair behind the global route timed the clock tree on the global
routes, which put its arrivals at FF 61 to 135 ps later than the placement
estimate, and 3,559 of the 4,150 hold cells were spare on the routed wires.
In run top-41 of release 1.2 the same script counts 12,372 cells of
synthesized logic, 215 rebuilt by repair, 4,771 repeaters, 1,037 hold
cells, 804 clock buffers, 48 clock gates, 109 port buffers and 280 tie
cells, 19,636 own cells in all.

10.1 Hold cells by cause
------------------------

The cell-class script also counts the hold cells by kind. A hold cell is
counted on scan paths only when every sink beyond it, through inserted
repeaters, is a scan input, and on inputs when its tree starts at a port.
The counts are listed below for release 1.0 (runs part-15 and top-22),
release 1.1 (runs part-26 and top-37, made again by run clean-04) and
release 1.2 (runs part-28 and top-41, made again by run clean-07).

==============================  ========  ========  ========  ========  ========  ========
hold cells                      part-15   part-26   part-28   top-22    top-37    top-41
==============================  ========  ========  ========  ========  ========  ========
all                             1,963     467       477       2,557     1,333     1,037
on scan paths only              919       19        20        1,796     52        73
on inputs                       350       12        12        46        74        46
elsewhere                       694       436       445       715       1,207     918
of which before SRAM inputs     422       293       281       79        36        27
of which before output ports    -         0         16        -         -         -
of which before partition       -         -         -         -         670       416
inputs
of which after partition        -         -         -         -         -         49
outputs
own cells of the level          23,210    21,597    21,725    20,928    19,549    19,636
==============================  ========  ========  ========  ========  ========  ========

In the top of release 1.2, the 416 cells before partition inputs (357
behind gates and 59 behind registers) hold the partitions' minimum input
delays and the 49 after partition outputs their output promises (section
7.6.2): 367 of the top's hold cells lie on the load bus and 378 on the
halo links (junctions 0 to 3: 56, 49, 130 and 143), against 102 on the
unload bus. In run top-37 the halo links held 745 and the load bus 341.
A dash marks a kind that does not occur at the level, or that this
table's sources did not split out for the run.

Their causes, and what was done about each, are listed below.

1. **Scan order.** Chains stitched by location crossed between branches of
   the clock tree at most steps, and the derates of the unshared part took
   hold margin in shift. The chains now follow the tree (section 9.1).
2. **Partition inputs.** A minimum input delay of 0 made the partition pad
   every spine and halo input for a launch at its own clock edge. Each of
   these pins now has a minimum delay below its flat arrival (section
   7.6.1), and the routed repair keeps that delay less
   ``ECO_PORT_HOLD_MARGIN``, where it used to set every input to minus that
   margin. The 12 input cells left stand on the reset, position strap and
   scan inputs, whose minimum delays stay at 0. Where the top's arrival
   falls short of a pin's minimum delay, the top pads its own side
   (section 7.6.2).
3. **SRAM inputs.** The SRAM models hold every input for 50 ps, with over
   300 ps of setup to spare at every SRAM input. A lead of 70 ps took the
   cells before SRAM inputs from 491 to 14 when the SRAMs' buffers hung on
   the tree's trunk (run part-17), but the trunk's load raised the
   registers' mean arrival by 52 ps, and the top's tree grew 80 ps deeper
   (run top-27). With the trunk kept free, a 70 ps lead left 267 cells
   (run part-24), and the partition's timing view then stated a clock tree
   path of 86 ps at SS where release 1.0's stated 120 ps, which moved the
   top's registers 34 ps later against the partitions' (run top-30). The
   lead therefore stays at 20 ps, with each SRAM's buffer beside the SRAM
   (``SRAM_CLOCK_PLACES``): the view then states 106.6 ps (run part-26),
   and the top built on it routes (run top-33). This cause stays, with 293
   cells.
4. **Links into the top's gated registers.** The junctions' and the
   unload stations' registers stand behind ICGx1 gates, which drive their
   subtrees' first buffer 17 to 25 um away and take 55 to 70 ps at SS, so
   these registers take the clock after the partitions' outputs (444
   cells on the halo links and 475 on the unload bus in run top-31).
   Stronger gates (ICGx3) moved the reference register of the top's port
   budgets and cost the top's inputs their setup margin (run top-29), so
   they were taken back. In run top-41 the unload bus holds 102 hold
   cells, where the top's first hold pass keeps the unload budget's bounds
   (section 7.6.2), and the halo links hold 378, most of them for the
   halo receive inputs' minimum delays. The same late clocks make the
   junctions' hold ask more of the halo transmit outputs than a minimum
   output delay of 0 guarantees (section 7.6). Since release 1.2 each
   output pin promises what the partition gives as routed (section 7.6.3)
   and the top pads the rest, with 49 cells after partition outputs. The
   cause itself stays open: the junctions' registers still take the clock
   after the partitions' mean.

11. Departures from the architecture plan
=========================================

This design departs from "Itaipu-DCV Deconvolver Block: Architecture Plan" in
the six points below.

1. Mirror words are never written into the frame. The stream reads the
   mirror source word with its lanes reversed at the west and east tile
   edges, or the mirrored row at the south edge, and at the north edge the
   convolver and the correlator fold the virtual rows from their own line
   buffers. The plan wrote each mirror word as a second write in a free slot.
   Removing every mirror write means a mirror can never be stale after a halo
   exchange, and it never competes with the load for write slots.
2. The ring's held registers are re-sent periodically with a toggle, and
   ``in_ready`` stays low after a core reset until the first transfer has
   arrived. The plan sent a value once per write. With the re-send, a reset of
   one domain never leaves the two copies apart, whatever the parity of the
   earlier writes.
3. Each reset synchronizer is followed by two plain flops before any fan-out.
   The synchronizer's asynchronous clear makes the assertion arrive between
   clock edges, and the plain flops retime it, so both the assertion and the
   release of a reset reach the stations on a clock edge. Two flops are used
   because the first one can go metastable on the assertion.
4. The partition's budgets on the spine buses are 590 ps outside (620 ps on
   the reset, 440 ps on the halo inputs), not the 400 ps of every port in
   the plan. Flat timing of the routed top showed that the stations' wires
   take more than 400 ps (section 7.6).
5. The stream runs rows of 80 cycles (whole words) instead of 76. This costs
   4 x 76 = 304 cycles an iteration, 4.95% of 6,140, and it fixes every
   frame-buffer access to one cycle of each 8-cycle group, so the single-port
   rule holds by construction in every row.
6. The halo pins lie on M6 alone, 20.1 um along each end of the spine edge,
   not on M4 and M6 within 8 um. On M4 every halo wire had to enter the
   spine, which overflowed at the junctions. On M6 the top reaches them from
   M7 over the partition (section 7.4).

12. Verification plan
=====================

The self-checking top-level testbench (``tb/dcv_tb.sv``) is written from the
interface and this document, independently of the RTL. Every run compares
each egress beat with the reference model bit for bit. The assertion in
``rtl/dcv_frame_buffer.sv`` (no read and write in one cycle on any macro) is
active in all of them, as is the check in the line buffers' model
(``rtl/models/fakeregfile_128x64.v``) that every write lands on a rising
edge of the read clock, since both ports run on the core clock (section
4.3).

12.1 Testbench runs
-------------------

The runs of the top-level testbench are listed below.

==============  ==============================================================
run             case
==============  ==============================================================
workload        back-to-back tiles with continuous ingest, ``out_ready`` high
                and four iterations, printing ``FIGURE tile_cycles`` against
                35,000 and giving the activity for power
stalls          random gaps on ``in_valid`` and long low periods of
                ``out_ready``, with no beat lost, repeated or reordered
core_reset      ``rst_n`` alone in each phase of a tile, with a beat offered
                in the first cycle after release, ``in_ready`` low until the
                first ring transfer and a correct next tile; in the halo
                exchange once in the middle of each of the five phases (twice
                in the across phase), each followed by a whole tile
ring_reset      ``ring_rst_n`` alone mid-frame and mid-tile, with ring bytes on
                the edges up to edge 7 (the first one taken), the tile in
                progress keeping its count and the next one taking the reset
                value 4, and twelve ring resets with the core holding a
                count, each read of ``STATUS`` with its data byte on edge 10
                returning 0 (interface, section 5.3)
framing         early and missing ``in_last``, each followed by a good tile
kernels         all-255, all-zero and 129/128-sum kernels, an asymmetric
                kernel and a saturated point source, from ``tests/cases``
edges           strong content at the outer tile edges and the subtile
                boundaries, with continuous ingest
iters           iteration counts 1, 2 and 16
count           ``ITER_COUNT`` written during a tile, and writes of 0, 17 and
                127
ring            every register of every node, idle cycles inside frames,
                headers that address no node, and a header in mid-frame
==============  ==============================================================

12.2 Latency testbench
----------------------

The latency testbench drives single transfers into an idle block and
measures each fixed latency of section 8 cycle-exact, for every partition and
every halo link, the across and diagonal ones included. It also measures
``PULL_LATENCY`` and ``RING_LATENCY``.

12.3 Reference model tests
--------------------------

The model's tests (``tests/test_model.py``) check the arithmetic of section 6
of the interface at its saturation and rounding points, the mirror at 5, 7
and 9 taps, and the partition decomposition: eight frames with their halos,
run at every partition position, must give the same tile as the whole-tile
computation for every iteration count.

12.4 Own checks
---------------

The project's own checks, beside the sign-off command, are described in
"Itaipu-DCV deconvolver: own checks" (``checks/README.rst``). Their
results on the routed layouts of runs part-28 and top-41, as ``make
signoff`` of run clean-07 ran them, are listed below.

====================================  ============================  ========================================
check                                 run by                        result
====================================  ============================  ========================================
scan shift through every chain of     ``make check-scan``           pass, 5 partition chains and 40 top
both levels                                                         chains (section 9.1)
four-state reset, RTL and netlists    ``make check-reset``          pass, no unknown control output after
of both levels                                                      either reset
flat timing with extracted            ``make check-flat-timing``    pass: setup +28.8 ps at SS, hold
parasitics, both modes, SS and FF                                   +8.6 ps at FF (func and shift)
partition port budgets against flat   ``make check-port-budgets``   pass: every late budget, every input
timing                                                              minimum (12.6 ps or more) and every
                                                                    output promise (9.9 ps or more)
targets: SLVT share, utilization,     ``make check-targets``        pass (SLVT 10.5%, 13.1% and 10.8%,
channels, latencies                                                 utilization 53.1%, channels 9.72 um,
                                                                    latencies 3, 4 and 3)
clock arrival at the port registers   ``make check-clock-arrival``  pass (section 7.5)
floorplan: utilization, keep-outs,    ``flow/check_floorplan.py``   pass on the routed partition and top
pin sides, macros, chains, layers     (``--stage routed``)          of runs part-28 and top-41 (partition
                                                                    53.1%, top channels 9.720 um, 40
                                                                    chains)
====================================  ============================  ========================================

12.5 Checks of every landing
----------------------------

The checks of every landing (``.ci/run``) run on a clean checkout. They are
the project's own tests (``make test``), the sign-off command's function
checks ``--only lock,design,bench,coverage,mutants`` of
``dcv_top_eco2`` on the patched copy of ECO 2, the cone checks of both
ECOs (``make eco1-cone-check``, ``make eco2-cone-check``), the partition's
flow to placement with its equivalence and floorplan checks, and early
sign-off runs of ``dcv_part``, ``dcv_part_eco1``, ``dcv_top`` and
``dcv_top_eco2`` on their placed or synthesized netlists. The top is
synthesized on the placed partition's views for them. Layout from the
clock tree on and every other sign-off check run only in ``make signoff``.

13. Sign-off
============

Both levels are signed off in release 1.2. ``make signoff`` on a clean
checkout of commit 97be3ca with an empty build folder (run clean-07,
``runs/clean-07.rst``) built both levels, byte for byte the layouts of runs
part-28 and top-41, ran the whole sign-off of each in the func and shift
modes at SS, TT and FF, and passed every own check of section 12.4. The
partition (build/signoff/dcv_part) and the top (build/signoff/dcv_top,
with the partition judged by its own run) each ended in SIGNOFF PASS, with
their figures within their bands of ``runs/signoff.csv``. The status lines
are in ``runs/signoff/clean-07_dcv_part.txt`` and
``runs/signoff/clean-07_dcv_top.txt``.

Release 1.1 was signed off in the same way by run clean-04 from commit
3cd27c5 (runs part-26 and top-37, ``runs/clean-04.rst``), and release 1.0
by run clean-03 from commit 19f7211 (runs part-15 and top-22). Release
1.1's port-budget check judged each output group by its best pin, and the
corrected check (commit c5fded0) fails release 1.1's halo transmit outputs
(section 7.6).

The main figures of releases 1.2 and 1.1 are listed below. Power and drop
are estimates (section 9.2), and slacks are in ps.

=====================================  ==============  ==============  ==============  ==============  ==============
figure                                 ``dcv_part``    ``dcv_part``    ``dcv_top``     ``dcv_top``     limit
                                       1.2 (part-28)   1.1 (part-26)   1.2 (top-41)    1.1 (top-37)
=====================================  ==============  ==============  ==============  ==============  ==============
setup slack, func, SS                  +44.0           +38.5           +59.2           +49.7           0
hold slack, func, FF                   +9.9            +9.9            +8.4            +6.6            0
setup slack, shift, SS                 +235.3          +234.3          +685.0          +651.7          0
hold slack, shift, FF                  +9.9            +9.9            +8.4            +6.6            0
die area, um2                          24,777.1        24,777.1        229,055.5       229,055.5
utilization                            53.13%          53.12%          88.07%          88.07%          53% (partition)
cell area, um2                         3,463.0         3,458.3         3,059.6         3,065.8
wire length, um                        227,372         227,597         564,427         572,328
clock latency, mean, SS                166.1 ps        165.7 ps        494.9 ps        496.2 ps
clock skew                             21.9 ps         22.5 ps         75.6 ps         74.6 ps
port registers from the mean           10.6 ps         11.8 ps         23.7 ps         18.4 ps         44.4 ps
static drop, worst rail                0.74%           0.76%           1.81%           1.81%           1.0%, 2.0%
power, workload, TT                    67.00 mW        66.99 mW        546.3 mW        546.3 mW
router markers                         0               0               0               0               0
DRC, LVS                               pass            pass            pass            pass
mutants caught, all                    29 of 30        29 of 30        28 of 30        28 of 30        85%
mutants caught, control                17 of 20        17 of 20        18 of 20        18 of 20        70%
coverage, lines and branches           100%, 99.4%     100%, 99.4%     99.2%, 98.6%    99.2%, 98.6%    90%
bench tile cycles                      34,027          34,027          34,027          34,027          35,000
verdict                                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
=====================================  ==============  ==============  ==============  ==============  ==============

The top's slack is taken with the partitions as their timing views. Flat
timing of the top with its eight partitions and their extracted wires
(section 12.4) gives +28.8 ps of setup at SS and +8.6 ps of hold at FF in
release 1.2 (+28.8 and +7.1 ps in release 1.1), and +682.5 and +8.6 ps in
shift. The DRC deck runs on the windows that the sign-off command draws.
The surviving mutants of run top-16 are a status synchronizer's output
inverted (16), a line buffer's write clock inverted (22), a halo half-word
flag that keeps its value through a core reset (24), and a shorter ring
warm-up count (25).

Their state is listed below. In runs clean-07, clean-04 and clean-03, as
in runs clean-01 and clean-02, the bench catches 28 of the top's 30 mutants and 18
of 20 in control logic, with lines and branches at 99.2% and 98.6%, and
the partition's own run reads 29 of 30 and 17 of 20, with 100% and 99.4%.
Of the four, 16 and 24 survive.

========  ================================================================
mutant    state
========  ================================================================
16        equivalent to the RTL: the receiver compares the synchronized
          toggle with its own delayed copy, so it takes the same flips.
          Proved in ``dcv_top_regs`` (``make mutant-equiv MUTANT=top16``)
          and listed in ``signoff/pending``
22        caught by the check in the line buffers' model (section 12)
24        equivalent to the RTL in the block, with ``scan_en`` low.
          Every core reset lasts at least two edges behind the top's
          synchronizer, so the flag differs only while the partition is
          in reset. The partition's done and valid outputs then match the
          RTL, and only its link data can differ, while the link's valid
          is low, which the halo switch never takes. Proved in three
          parts: the address controller behind the reset path (``make
          mutant-equiv MUTANT=top24_ctrl``), the partition reading the
          controller's halo outputs only under its reset and send flags
          (``make mutant-induction MUTANT=top24_reads``) and the switch
          (``MUTANT=top24_switch``). Three joins between the parts are
          read from the RTL and not proved: partition 4's reset passes
          through three more plain stages than the controller's harness
          has, its link data goes to the halo switch alone, and the
          partition proof's boxes stand for the units off the links. Shift
          mode is not covered. Listed in ``signoff/pending``
25        caught by the ring_reset run. It takes the first status
          transfer after a ring reset one edge early, and the interface
          (section 5.3) now requires ``STATUS`` to read its reset value on
          a read whose data byte enters on edge 10 after the release
========  ================================================================

14. RTL freeze
==============

The RTL was frozen at commit a2df015 ("Join each partition row's unload
buses beside its own pins"). A later change to the RTL needs a stated
reason, which is a report's finding, a review finding or a failing test.

The following table lists the RTL changes since the freeze, each with its
reason.

=======  ====================================  ====================================
commit   change                                reason
=======  ====================================  ====================================
327ba9c  the partition's assertions wait for   the top's gate-level runs stopped at
         the first reset                       time 0 on ``a_load_idle`` from random
                                               start states (sign-off gatesim of
                                               dcv_top); the synthesized netlist is
                                               unchanged
f978089  ECO 1 in ``eco/eco1.patch``, applied  an estimate pixel at 0 never rises
         to a copy only: the new estimate is   again, and a dim cluster beside a
         held at 1 (section 16)                dark background loses its edge. The
                                               bench's dark case fails on the RTL
                                               of release 1.2
aedbe68  ECO 2 in ``eco/eco2.patch``, applied  through a core reset the ring's
         to a copy only: the status sender     copies of ``STATUS``, ``ERROR`` and
         takes the ring reset, and a core      ``TILES`` keep their old values;
         reset leaves it running (section 17)  the bench's core_reset_status run
                                               fails on the RTL of release 1.3
=======  ====================================  ====================================

15. Release
===========

Release 1.2 is the RTL, constraints and flow of commit 97be3ca. ``make
signoff`` on a clean checkout of that commit (run clean-07,
``runs/clean-07.rst``) made the layouts of runs part-28 and top-41 and gave
the figures of section 13, and ``make handoff`` on the same build passed.
Both levels also pass the sign-off command's release bars on those
layouts, as the following table shows. Release 1.1 (commit 3cd27c5, run
clean-04) and release 1.0 (commit 19f7211, run clean-03) are rebuilt from
their own commits (``git checkout 3cd27c5``, then ``make signoff``), whose
constraints, flow and ``runs/signoff.csv`` belong to them.

=========  ==================================================  ==============  ==============  ==============
level      run                                                 release 1.2     release 1.1     release 1.0
=========  ==================================================  ==============  ==============  ==============
dcv_part   ``signoff run signoff/dcv_part.toml --release``     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
dcv_top    ``signoff run signoff/dcv_top.toml --release``      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
=========  ==================================================  ==============  ==============  ==============

The items that stay open in release 1.2 are the two mutants proved
equivalent (16 and 24, section 13), the partial DRC windows, the power and
drop estimates of section 9.2, the 281 hold cells before SRAM inputs in
each partition, and the top's hold cells on links into gated registers,
whose late clocks the partitions' output promises and the top's own
padding now cover (section 10.1).

Release 1.3 is release 1.2 with ECO 1 (section 16). Its partition is the
routed partition of release 1.2 with the ECO's cone, and its top keeps the
layout of run top-41 with the ECO partition merged into its GDS. It is
judged by the sign-off runs of ``dcv_part_eco1`` and ``dcv_top_eco1`` in
run eco-01, with the specification's limits, as release 1.2 was
(section 16.5). Both gave SIGNOFF PASS, again in run clean-08, which built
release 1.3 from an empty build folder with every layout byte for byte
equal, and with the release bars (30 and 31 checks passed). Every own
check passed on the ECO layouts in both runs.

Release 1.4 is release 1.3 with ECO 2 (section 17). Its partition is the
ECO 1 partition of release 1.3, and its top is the routed top of release
1.2 with the ECO's cone and the ECO partition merged into its GDS. It is
judged by the sign-off runs of ``dcv_part_eco1`` and ``dcv_top_eco2`` in
run eco-02, with the specification's limits. Both gave SIGNOFF PASS, and
every own check passed on the ECO layouts. Run clean-09 built release 1.4 from an
empty build folder with every layout byte for byte equal and gave the same
verdicts, and both levels pass the release bars (30 and 31 checks
passed).

16. ECO 1
=========

Release 1.3 is release 1.2 with ECO 1, which holds the update's result at
one LSB. The change lies in the next state of one register of the
correlator. It is applied as a scripted ECO to the routed partition of
release 1.2, whose pins, clock tree, placed cells and abstract it keeps,
and the top's layout is not changed. The layout figures of this section
come from the ECO's layout run, run eco-01, and release 1.3 is judged by
the sign-off runs of ``dcv_part_eco1`` and ``dcv_top_eco1`` in run eco-01
(section 16.5).

16.1 Change
-----------

The update multiplies the correlation into the old estimate, so an
estimate pixel that rounds to 0 can never rise again. In a dark background
beside a dim cluster such a pixel stays at 0 for the rest of the tile, and
the cluster loses its edge. From ECO 1 on the new estimate is

  e' = max(1, min(65,535, (e g + 2^13) >> 14))

where release 1.2 computes min(65,535, (e g + 2^13) >> 14) (interface,
section 6). The first estimate, 4 o, is unchanged. Every pixel that leaves
the block after one or more iterations is therefore at least 1. Function,
ports, register ring and tile schedule are otherwise unchanged, and a tile
takes as many cycles as in release 1.2.

In ``dcv_correlator`` the change falls in the saturation stage, from
``rounded_1`` to ``out_estimate``. Only the next state of
``out_estimate[0]`` changes, as the following table shows, with saturate =
\|rounded_1[17:16].

====================  ====================================  ==========================================
register bits         release 1.2                           release 1.3
====================  ====================================  ==========================================
out_estimate[15:1]    saturate ? 0x7FFF : rounded_1[15:1]   unchanged
out_estimate[0]       saturate \| rounded_1[0]              saturate \| rounded_1[0] \|
                                                            (rounded_1[15:1] == 0)
====================  ====================================  ==========================================

No register is added, removed or renamed. The partition's scan chains,
clock gates, clock tree and pins therefore stay as they are.

16.2 Frozen design
------------------

ECO 1 starts from release 1.2 (commit 97be3ca), which stays frozen. Its
RTL, constraints, testbench, test cases and flow are not edited, and
``make`` rebuilds its routed databases byte for byte. The rebuild must
give the checksums of run clean-07, listed below (sha256, first eight
digits).

==============  ==============================  ==============================
database        partition (``build/dcv_part``)  top (``build/dcv_top``)
==============  ==============================  ==============================
routed DEF      d8ee974f                        37bb6851
GDS             d2cb0e71                        871bb22d
==============  ==============================  ==============================

The ECO's partition is built in ``build/dcv_part_eco1``, beside the frozen
partition in ``build/dcv_part``, and its top in ``build/dcv_top_eco1``.

16.3 Patch
----------

Every RTL, model, test-generator, case and bench change of ECO 1 is held
in one patch, ``eco/eco1.patch``. ``make eco1-src`` copies ``rtl/``,
``tb/``, ``model/``, ``designs/``, ``tests/conftest.py``,
``tests/gen_cases.py``, ``tests/test_model.py`` and ``tests/cases/`` to
``build/eco1/src`` and applies the patch there. The checkout itself is
never patched. The ECO's synthesis, bench and sign-off read the copy, in
which the following differs from release 1.2.

* The RTL holds the change of section 16.1, and the design descriptions
  list the patched RTL.
* The patched model gives the new estimate of section 16.1, and its tests
  change with it.
* Every expected output is generated again by the patched model. Two cases
  change. After the first iteration only zeros change: the all-zero
  kernel subtile of kernels gives 4,096 ones, and 216 pixels of edges
  become 1. Later iterations convolve those ones, so the expected outputs
  (kernels at two iterations, edges at three) differ in more pixels, as
  the table below gives. Every other case's expected output is unchanged,
  byte for byte.
* The patched bench reads its cases from ``build/eco1/src/tests/cases``.
  The sign-off command runs the bench from the project's root, where
  ``tests/cases`` holds release 1.2's expected outputs, which fail against
  the floor.
* The bench has a new case, dark, and an assertion on the floor (section
  16.6).

The expected outputs that the patched model changes are counted below.

==========  ==========  ================  ======  ==================================
case        iterations  pixels changed    0 to 1  others
==========  ==========  ================  ======  ==================================
kernels     2           4,414             4,096   318 in subtiles 0 and 3, by up to 12
edges       3           412               216     196, by up to 3
==========  ==========  ================  ======  ==================================

16.4 ECO steps
--------------

``make part-eco1`` runs the partition's steps below, and ``make top-eco1``
then the top's.

1. **Synthesis.** The patched RTL is synthesized with the frozen synthesis
   rule and settings.
2. **Cone comparison** (``flow/eco_cone.py``). The frozen and the patched
   synthesized netlists are compared at every cone end, which is each
   input of a register, clock gate or macro and each output port.
   Registers, clock gates and macros are paired by name, while net and
   gate names are not compared. Ends whose structure digests are equal are
   alike. Ends whose structure differs are simulated bit-parallel with
   random and sparse patterns, and those that simulation does not tell
   apart are proved equal together in one combinational check (ABC's
   ``cec``). The stage fails on any changed end other than the D input of
   ``u_correlator.out_estimate[0]`` (``ECO1_REGISTERS``). It writes the
   new cone as Tcl lists, in the frozen routed netlist's names, and stops
   at nets whose logic the frozen netlist already holds.
3. **Patch** (stage ``5_6_patch``, ``flow/eco_patch.tcl``), on the frozen
   routed database ``6_final.odb``. The frozen final stage removed the
   parent's routing reserve (``PARENT_RESERVE``: M6 over x = 0 to 60 um
   along the spine edge, and M5 over x = 0 to 0.9 um between y = 33 and
   144.5 um, section 7.1) before it saved the database, and the correlator
   lies under the M6 area. The stage therefore first recreates the reserve
   as routing blockages, those of the frozen global route, read back from
   the frozen fill stage's DEF (88 on M6 and 1 on M5, the counts that the
   frozen global route printed). Without them the router can use M6 there,
   and a wire of the partition's own nets in the reserve either closes it
   in the abstract, which then differs from the frozen one, or touches the
   top's frozen M6 wires, as seven jogs did in run top-12 (35 LVS shorts).
   The stage then removes the fillers, adds the cone and moves the D pin
   of ``out_estimate[0]`` onto the cone's output. The register is an
   ``SDFHx1`` scan flop, whose D is its functional input. Gates that drive
   nothing any more are removed, the new cells are legalized with every
   other cell locked, and the wires of the nets whose pins changed are
   removed.
4. **Route** (stage ``5_7_route``, ``flow/eco_route.tcl``). A global route
   with the frozen layer adjustments (``ROUTE_ADJUSTMENTS``) gives the
   guides, and the detailed router routes only the nets without wires. The
   stage fails if a router marker or a wiring fault is left.
5. **Fill, final stage and views.** The frozen stage scripts run unchanged
   in the ECO's folder. ``6_1_fill`` (``fill.tcl``) fills again, ``6_final``
   (``final.tcl``) removes the reserve again and writes the DEF, netlist
   and SPEF, and ``abstract.tcl`` writes the LEF and one timing view per
   corner in a session of its own. The GDS is then streamed.
   ``flow/lef_compare.py`` fails unless the new LEF equals the frozen one
   shape for shape and text for text, with the obstruction counts per
   layer, the partition's own metal included.
6. **Top.** The top's layout is the frozen one. ``build/dcv_top_eco1``
   holds copies of the frozen top's DEF, netlist and SPEF, and the top's
   GDS is merged again with the ECO partition's GDS in place of the
   frozen partition's.

The cone comparison of run eco-01 read the figures below. The proved
equal count is one of pairs of driving nets, so ends that share a net
count once.

=========================================  ==========================================
figure                                     run eco-01
=========================================  ==========================================
registers, clock gates and macros paired   4,745 (4,718 registers, 17 clock gates,
                                           10 SRAMs)
cone ends                                  11,179
alike by structure                         9,473
proved equal, pairs of nets                1,685
changed                                    1, ``u_correlator.out_estimate[0]`` D
new cone                                   7 cells, 1 pin moved
=========================================  ==========================================

The cone reads the QN pins of ``rounded_1[0]`` to ``rounded_1[15]`` and
the frozen gate ``_23833_``, an AND2 of the QN pins of ``rounded_1[16]``
and ``rounded_1[17]``, whose output is the inverse of saturate. Its cells,
as the patch stage of run eco-01 placed them, are listed below.

==============  ==========  ===================================  ==================================  ================
cell            type        output                               inputs                              place (um)
==============  ==========  ===================================  ==================================  ================
``eco1_cell6``  INVx1       rounded_1[0]                         QN of rounded_1[0]                  39.042, 79.65
``eco1_cell5``  INVx1       saturate                             ``_23833_``                         43.956, 79.11
``eco1_cell3``  AND4x1      rounded_1[8:5] == 0                  QN of rounded_1[5] to [8]           41.148, 78.57
``eco1_cell4``  AND4x1      rounded_1[12:9] == 0                 QN of rounded_1[9] to [12]          44.550, 79.65
``eco1_cell2``  AND5x1      rounded_1[8:1] == 0                  ``eco1_cell3``, QN of rounded_1[1]  40.068, 78.84
                                                                 to [4]
``eco1_cell1``  AND5x1      rounded_1[15:1] == 0                 ``eco1_cell2``, ``eco1_cell4``, QN  44.928, 80.19
                                                                 of rounded_1[13] to [15]
``eco1_cell0``  OR3x1       next state of out_estimate[0]        ``eco1_cell1``, ``eco1_cell5``,     41.958, 79.65
                                                                 ``eco1_cell6``
==============  ==========  ===================================  ==================================  ================

The old next-state gate, ``_23834_`` (NAND2x1 of the QN of
``rounded_1[0]`` and the output of ``_23833_``), drove nothing else and is
the one gate removed. The stages of run eco-01 read the figures below.

=============================================  ==========================================  ============
figure                                         value                                       stage
=============================================  ==========================================  ============
blockages of the parent's reserve restored     89                                          5_6_patch
cells added, removed                           7, 1 (``_23834_``)                          5_6_patch
largest move in legalization                   0.6 um, new cells only                      5_6_patch
nets with their wires removed                  24: 16 QN nets of ``rounded_1``, the        5_6_patch
                                               output of ``_23833_`` and the 7 new nets
router markers, wiring faults                  0, 0                                        5_7_route
standard cells                                 21,731 (21,725 in run part-28)              6_final
utilization                                    53.14% (53.13%)                             6_final
setup at SS, hold at FF, flow's report         +36.9 ps, +10.0 ps (the same in the         6_final
                                               frozen ``6_final``)
LEF obstructions, M1 to M6, and pins           1, 1, 1, 712, 3, 98 and 547, as in the      abstract
                                               frozen LEF (LEF PASS)
=============================================  ==========================================  ============

The old net of the D pin went with its gate and is not among the 24. No
timing repair was needed after the route.

16.5 Sign-off configurations
----------------------------

Release 1.3 is signed off with ``signoff/dcv_part_eco1.toml`` and
``signoff/dcv_top_eco1.toml``. Each includes the locked limits of the same
name, which equal the frozen level's limits, and keeps the frozen level's
modes, port budgets, macros, scan and crossings. Both read the design
descriptions of the patched copy. The partition's synthesis is the patched
one, and the top's is the frozen top's, whose own logic the patch does not
touch. The top's ``dcv_part`` macro is the ECO partition's LEF, GDS and
timing views, with the sign-off run of ``dcv_part_eco1`` as its report.

The ``[frozen]`` table of each level names the layout that the ECO starts
from and what must stay as it was. The tables are listed below.

=================  ==================================  =========================  ==========================================
level              start                               kept                       allowed to differ
=================  ==================================  =========================  ==========================================
``dcv_part_eco1``  frozen partition's routed DEF       ports, pins, pin order,    the new cells, the wires of the touched
                   (``build/dcv_part/6_final.def``)    outline, clock tree,       nets, and ``_23834_``, which is listed
                                                       placement                  under ``except`` with its reason
``dcv_top_eco1``   frozen top's routed netlist         ports, netlist, clock      the ``dcv_part`` macro's views. The DEF
                   (``build/dcv_top/6_final.v``)       tree                       and GDS are held by
                                                                                  ``make check-top-layout``
=================  ==================================  =========================  ==========================================

The top starts from its routed netlist and not from its DEF, because its
final DEF is the frozen one, and a start equal to the final DEF cannot be
compared ("Itaipu-DCV deconvolver: design review", section 3, E-1).
``make check-top-layout`` holds the top's DEF equal to the frozen one and
its GDS different only in the ``dcv_part`` cell. It was seen to fail on a
changed DEF.

The ECO's size is bounded by the goals below. The measured column comes
from a sign-off run of ``dcv_part_eco1`` with the frozen check alone, on
the layout of run eco-01.

=================  =================  =================  ========================
figure             ``dcv_part_eco1``  ``dcv_top_eco1``   partition, frozen check
=================  =================  =================  ========================
cells added        at most 30         0                  7
cells removed      at most 30         0                  1
cells resized      at most 30         0                  0
cells moved        0                                     0
nets rerouted      at most 200                           25
=================  =================  =================  ========================

Every target of release 1.2 stands on the ECO levels, as listed below.

=========================================  =============================================================
target                                     bound
=========================================  =============================================================
setup at SS, func and shift                +24 ps or more at each level and flat
hold at FF, func and shift                 +5 ps or more at each level and flat
static IR drop                             1.0% in the partition, 2.0% in the top
tile cycles, latencies                     35,000 for a four-iteration tile, and 6, 6 and 5 cycles
                                           (section 8)
SLVT share, utilization, channels          32%, 53% in the partition, 10 um
port budgets                               late budgets, input minimum delays and output promises
                                           (section 7.6)
scan and reset                             shift through every chain and the four-state reset run, on
                                           the ECO netlists
=========================================  =============================================================

16.6 Tests
----------

The bench of the ECO levels is the patched bench in the patched copy, with
the expected outputs of the patched model. It runs every case of section
12.1 and one more, dark: a zero background with dim point sources and a
kernel whose weight lies mostly off its centre, at 1 and 4 iterations
(``+test=dark``). An assertion of the patched bench fails on any egress
pixel of 0 after an iteration. The dark case fails on the frozen RTL and on
the frozen netlist.

The tests of ECO 1 are listed below.

====================================  ====================================  ============================================
test                                  run by                                holds
====================================  ====================================  ============================================
bench, gate-level runs, coverage      sign-off of ``dcv_part_eco1`` and     the patched bench and cases on the patched
                                      ``dcv_top_eco1``                      RTL and on the ECO netlists
mutants                               sign-off of both ECO levels           the bench's mutant score on the patched RTL
model tests                           the patched ``tests/test_model.py``   the checks of section 12.3, changed for
                                                                            the floor
equivalence                           sign-off equiv and rtl of both ECO    each ECO netlist against its level's
                                      levels                                synthesis and against the patched RTL
final netlist against patched RTL     ``make part-eco1-equiv``              the ECO partition's ``6_final`` netlist,
                                                                            with ``scan_en`` at 0
scan shift, four-state reset          the scan and reset checks on the      every chain shifts through, no unknown
                                      ECO netlists                          control output after either reset
cone                                  ``make eco1-cone-check``              the synthesized netlists alone, without
                                                                            the routed layout
abstract                              ``flow/lef_compare.py``               the ECO LEF equal to the frozen one
top layout                            ``make check-top-layout``             the top DEF equal to the frozen one, the
                                                                            GDS different only in ``dcv_part``
====================================  ====================================  ============================================

Three of these checks were seen to fail on a faulty input. With
``tests/eco/two_registers.patch``, which also changes the next state of
``out_estimate[1]``, the cone check ends in CONE FAIL and names
``out_estimate[1]``. The LEF comparison failed on a LEF with one added M5
rectangle, and the top-layout check on a changed DEF.

In run eco-01 the cone comparison ended in CONE PASS, the LEF comparison
in LEF PASS, and ``make part-eco1-equiv`` in EQUIVALENT (exit 0); the same
job on the frozen partition's final netlist ended not equivalent (exit 1).
Both ECO levels gave SIGNOFF PASS, and every own check passed on the ECO
layouts, with the figures below.

==========================================  ========================  ========================
figure (run eco-01)                         ``dcv_part_eco1``         ``dcv_top_eco1``
==========================================  ========================  ========================
sign-off                                    PASS, 29 checks           PASS, 30 checks
setup at SS, func and shift                 +44.0 ps, +235.3 ps       +59.2 ps, +685.0 ps
hold at FF, func and shift                  +9.9 ps, +9.9 ps          +8.4 ps, +8.4 ps
power at the workload                       67.00 mW                  546.3 mW
static IR drop                              0.74%                     1.81%
lines and branches covered                  100%, 99.4%               99.2%, 98.6%
mutants caught, all and control             29 of 30, 17 of 20        28 of 30, 18 of 20
bench tile cycles (four iterations)         34,027                    34,027
==========================================  ========================  ========================

Flat timing of the top with its eight ECO partitions read +28.8 ps of setup
at SS and +8.6 ps of hold at FF in both modes.

These are the figures of release 1.2's frozen levels (run clean-07) to
0.1 ps, 0.01 mW and 0.01%: the ECO's cone lies far from every critical path
and every port.

17. ECO 2
=========

Release 1.4 is release 1.3 with ECO 2, which keeps the status crossing of
section 3.2 sending through a core reset. The change lies in the top's own
logic, in the status sender of ``dcv_top_regs``. It is applied as a
scripted ECO to the routed top of release 1.3, whose pins, clock tree and
placed cells it keeps, and the partition is the ECO 1 partition,
unchanged. The layout figures of this section come from run eco-02, and
release 1.4 is judged by the sign-off runs of ``dcv_part_eco1`` and
``dcv_top_eco2`` in that run (section 17.4).

17.1 Change
-----------

Up to release 1.3 the status sender was reset with the core. The reset held
its send phase at 0 and its toggle low, and cleared the held value on
whatever ``clk`` edge it landed. With the toggle already low no flip
reached the ring while the reset lasted, so the ring's copies of
``STATUS``, ``ERROR`` and ``TILES`` kept their old values until about 75 ns
after the release, against the 24 ``ring_clk`` periods of the interface
(sections 2.2 and 5.3). A reset that changed the held value on the edge at
which the ring took it after a flip could also leave a mix of old and
reset bits, which then stayed for the whole reset (found from the RTL, not
simulated).

From ECO 2 on, the send phase and toggle take the ring reset, through a
synchronizer of their own in the core domain (``u_sender_reset_sync``,
whose two flops have no reset and follow the ring's reset register within
two edges), and a core reset leaves them running. The held value loads at
phase 0 only, so it is stable for half a send period on either side of
every flip whichever domain is in reset, and a core reset reaches the ring
as the reset values loaded at the next phase 0. The ring reset, which
resets the receiver too, restarts the period. From the edge at which the
core enters reset, a read returns 0 after at most one send period to the
next phase 0, half a period to the flip, three ``ring_clk`` edges to the
capture and one to the node's read: 144 ``clk`` cycles and four ring
edges, 16.8 ``ring_clk`` periods, inside the 24 of the interface. The count sender in the ring domain is unchanged: a
ring reset changes ``sent_count`` no earlier than the edge of a flip, and
the core takes it within three ``clk`` edges of that flip.

17.2 Patch
----------

Every RTL, bench and design-description change of ECO 2 is held in
``eco/eco2.patch``. ``make eco2-src`` copies ECO 1's patched sources
(``build/eco1/src``) to ``build/eco2/src``, moves the paths that the
design descriptions and the bench name to the new folder, and applies the
patch there. The model and the cases are those of ECO 1. The copy differs
from ECO 1's in the following.

* ``rtl/dcv_top_regs.sv`` holds the change of section 17.1.
* The bench has a new run, core_reset_status (section 17.5), and the top's
  design description lists it.

17.3 ECO steps
--------------

``make top-eco2`` runs the steps of section 16.4 on the top, in
``build/dcv_top_eco2``, with the frozen top's routed database as the start
and the frozen partition's abstract and timing views, as the frozen top's
stages read them. The ECO 1 partition's abstract equals that one (section
16.4). The steps differ from the partition's in the following.

* The cone comparison pairs registers whose synthesized name changes with
  their cell type, as the held value's twelve flops do when they lose the
  core reset. It takes the two synchronizer flops as new registers
  (``ECO2_NEW``), each with a peer whose routed clock net it takes:
  ``status_toggle``, on the leaf net ``clknet_leaf_50_clk``. The twenty
  registers whose next state may change are ``core_send_phase[6:0]``,
  ``status_toggle`` and ``sent_status[11:0]`` (``ECO2_REGISTERS``).
* The top keeps no reserve for a parent, so the patch stage restores no
  blockage.
* The GDS is merged with the ECO 1 partition's GDS.

The cone comparison and the stages of run eco-02 read the figures below.

=============================================  ==========================================  ============
figure                                         value                                       stage
=============================================  ==========================================  ============
registers, clock gates and macros paired       4,695                                       cone
cone ends, alike by structure, proved equal    11,920, 10,703, 1,197 pairs of nets         cone
changed, renamed, new                          20, 12, 2                                   cone
new cone                                       25 gates and 2 flops, 20 pins moved         cone
cells added, removed                           27, 27 (24 gates of the old next state,     5_6_patch
                                               2 hold cells and 1 repair inverter on it)
largest move in legalization                   74.6 um (``eco2_cell11``), new cells only   5_6_patch
nets with their wires removed                  78                                          5_6_patch
router markers, wiring faults                  0, 0                                        5_7_route
setup at SS, hold at FF, flow's report         +46.5 ps, +8.6 ps (frozen ``6_final``:      6_final
                                               +60.3 ps, +8.6 ps)
=============================================  ==========================================  ============

The spine beside ``dcv_top_regs`` has no free site near the registers, and
the legalizer put ten of the new cells more than twelve rows from their
targets (DPL-9537), with every frozen cell locked. The farthest,
``eco2_cell11`` (the inverter before ``core_send_phase[6]``), drives
14.5 fF at 231 ps of slew at SS. That path is the flow's worst setup path
of the ECO top, and sign-off reads it at +60.2 ps at SS, 1.0 ps above the
top's worst path (+59.2 ps, unchanged). The two hold cells and the repair
inverter that the patch removed sat on the old next-state nets, and the
new cones left hold at FF as it was.

17.4 Sign-off configuration
---------------------------

Release 1.4 is signed off with ``signoff/dcv_part_eco1.toml``, unchanged
from release 1.3, and ``signoff/dcv_top_eco2.toml``, which includes the
locked limits of the same name (equal to the frozen top's). The top's
configuration keeps the modes, port budgets, macros, scan and power
sources of ``dcv_top_eco1``, reads the design description of the patched
copy and the patched top's synthesis, and lists one more crossing: the ring
reset register (``u_ring_reset_local1.out_data``) into the new synchronizer,
as scheme synchroniser. Its ``[frozen]`` table starts from the frozen top's
routed DEF and keeps the ports, pins, pin order, outline, clock tree and
placement, with the two new flops (added sinks of the clock tree) and the
27 removed cells under ``except``. The ECO's size is bounded by the goals
below, beside the figures that sign-off measured in run eco-02.

=================  =================  ==========
figure             goal               eco-02
=================  =================  ==========
cells added        at most 40         27
cells removed      at most 40         27
cells resized      0                  0
cells moved        0                  0
nets rerouted      at most 200        122
=================  =================  ==========

Every target of section 16.5 stands on release 1.4.

17.5 Tests
----------

The bench of ECO 2 is the bench of ECO 1 with one more run,
core_reset_status. It sets ``count_refused`` (a refused write of 0) and
``SCRATCH`` of node 5, and then, at 16 points spread over two send periods
of the core, runs a tile with an asymmetric kernel to its last egress beat
and a tile with ``in_last`` on its first pixel beat (``TILES`` = 1,
``ERROR`` bits 1 and 3 set), applies a core reset alone of 60
``ring_clk`` periods or more and reads ``STATUS``, ``ERROR`` and ``TILES``
back to back through it. Every read whose data byte enters ``ring_in``
more than 24 periods after edge 7 of the reset must return 0 in the
core-side bits, and every read must return either the value from before
the reset or 0 in them, never a mix or the old value after a 0.
``ITER_COUNT``, ``count_refused`` and ``SCRATCH`` must keep their values.

On the RTL of release 1.3 the run fails at 6 of the 16 points, in both
simulators: at those points the ring's copies never read 0 before the
release ("STATUS reads 02 on a data byte 24.8 ring periods after the reset
acted, the value from before the reset"). On the patched RTL it passes,
with the first 0 read 9.2 to 16.0 ring periods after the reset acts.

The tests of ECO 2 are listed below.

====================================  ====================================  ============================================
test                                  run by                                holds
====================================  ====================================  ============================================
bench, gate-level runs, coverage,     sign-off of ``dcv_top_eco2``          the patched bench on the patched RTL and on
mutants                                                                     the ECO top's netlists
equivalence                           sign-off equiv and rtl of             the ECO top's netlist against its synthesis
                                      ``dcv_top_eco2``                      and against the patched RTL
final netlist against patched RTL     ``make top-eco2-equiv``               the ECO top's ``6_final`` netlist from a
                                                                            reset of both domains, ``scan_en`` at 0
scan shift, four-state reset, flat    ``make checks-eco2``                  the own checks on the ECO 1 partition and
timing, port budgets, targets, clock                                        the ECO 2 top
arrival
cone                                  ``make eco2-cone-check``              the synthesized netlists alone, without
                                                                            the routed layout
====================================  ====================================  ============================================

Two of these were seen to fail on a faulty input. With
``tests/eco/eco2_count_sender.patch``, which also moves the count
sender's load to phase 1, the cone check ends in CONE FAIL and names
``sent_count``. The equivalence job on the frozen top's final netlist
against the patched RTL ended not equivalent (exit 1).

The figures of run eco-02 are listed below.

==========================================  ==========================
figure (run eco-02)                         ``dcv_top_eco2``
==========================================  ==========================
sign-off                                    PASS, 30 checks
setup at SS, func and shift                 +59.2 ps, +643.2 ps
hold at FF, func and shift                  +8.4 ps, +8.4 ps
power at the workload                       546.3 mW
static IR drop                              1.81%
lines and branches covered                  99.2%, 98.6%
mutants caught, all and control             27 of 30, 18 of 20
bench tile cycles (four iterations)         34,027
flat timing, setup at SS and hold at FF     +28.9 ps and +8.6 ps in func
==========================================  ==========================

Setup in func mode and hold in both modes equal release 1.3's to 0.1 ps,
and so do power and drop to 0.1 mW and 0.01%. The worst shift-mode setup
path is now the new crossing, from the ring reset register into
``u_sender_reset_sync``, which the constraints bound by a maximum delay
of 888.9 ps in both modes, as every crossing: +643.2 ps, where release
1.3's worst was +685.0 ps. The
mutant draw changes with the RTL. Its survivors are 16 and 24 (proved
equivalent), 100 and 108 (107 of release 1.3's draw), and 25, the status
receiver's warm-up one edge shorter, which ECO 2 makes unobservable at the
ports and which stands open in ``signoff/pending``. The partition's own
sign-off in run eco-02 gave the figures of release 1.3 again (section
16.6).
