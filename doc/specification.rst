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

The main figures of the block at T = 7 are listed below.

=======================  ======================================================
item                     value
=======================  ======================================================
PDK                      ASAP7
core clock               888.9 ps (1.125 GHz) at SS, 0.63 V, 100 C
tile                     128 x 256 pixels, eight 64 x 64 subtiles
kernel                   7 taps, symmetric, separable, one per subtile
iterations               1 to 16 a tile, 4 after a ring reset
throughput               one pixel-iteration per cycle per partition
tile time                34,026 cycles for 4 iterations (estimate), bound 35,000
block outline            302 x 766 um
partition outline        146 x 172 um (estimate until the first placement)
cells                    about 224,000 (estimate)
SRAM macros              81
=======================  ======================================================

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

The top's own units are listed below. All of them except the stations and
the junctions J1 to J3 sit in the south strip.

=====================  ======================  =====================================
unit                   module                  placement
=====================  ======================  =====================================
ingest distributor     ``dcv_ingest``          south strip, west half
kernel bank            ``dcv_kernel_bank``     south strip, one ``fakeregfile_64x64``
                                               behind ``dcv_kernel_ram_64x64``
tile sequencer         ``dcv_sequencer``       south strip
halo switch            ``dcv_halo_switch``     junctions ``dcv_halo_junction``,
                                               J0 in the south strip, J1 to J3 in
                                               the channels between rows
egress collector       ``dcv_egress``          south strip, east half, credit FIFO
ring node              ``dcv_ring_node``       south strip
spine stations         ``dcv_station``         spine channel, at fixed rows
=====================  ======================  =====================================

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
and done paths. It is estimated at 60 cycles until the RTL's latencies are
known, which gives t_iter = 6,140.

6.2 Tile budget
---------------

The budget of a four-iteration tile at T = 7 is derived below, with
continuous ingest and ``out_ready`` held high. It is counted from the first
accepted ingest beat to the last egress beat, as the testbench counts it
(``FIGURE tile_cycles``).

===================================================  =============================  =========
item                                                 formula                        cycles
===================================================  =============================  =========
kernel beats and kernel delivery                     8 + delivery + latency         40
pixel load                                           4,096 beats                    4,096
load latency to the first ``ITER``                   bus, frame write, command      10
four iterations                                      4 (80 x 76 + 60)               24,560
three halo exchanges                                 3 (344 + 5 x 12)               1,212
unload                                               4,096 + pull latency (12)      4,108
total                                                                               34,026
bound                                                                               35,000
===================================================  =============================  =========

The halo term counts about 12 cycles of command, read, link, write and done
latency for each of the five phases. Every term except the 4,096 load beats
and the stream cycles is an estimate until the RTL's latencies are measured,
and so is the total. The margin on these estimates is 974 cycles (2.8%).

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
terms of section 6.2. At T = 5 the 80-cycle rows still stream 80 columns for
a 72-pixel frame, and the estimate misses the scaled bound by about 179
cycles (0.6%). Five taps therefore cannot be chosen with rows of 80 cycles
unless about 180 cycles of overhead are removed.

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

The regions of the block are listed below.

===============================  ================  ==========================================
region                           size (um)         contents
===============================  ================  ==========================================
block                            302 x 766         2 x 146 + 9.72 wide,
                                                   48 + 4 x 172 + 3 x 9.72 high
south strip                      302 x 48          ports, ingest, egress, kernel bank,
                                                   sequencer, ring node, J0, reset
                                                   synchronizers, port registers
spine channel                    9.72 wide         load and unload buses, stations, clock
                                                   trunk, command, ring, scan, resets
channel between stacked rows     9.72 high         junctions J1 to J3
partition                        146 x 172         four rows in each column
===============================  ================  ==========================================

Every channel between partitions is 9.72 um (36 rows of 0.27 um), inside the
10 um limit. Row r of the partitions starts at y = 48 + 181.72 r, and its
spine-edge middle lies at y = 134 + 181.72 r (134, 316, 497 and 679 um).

The routing layers are listed below.

=============  ==================  =============================================
level          signal layers       power
=============  ==================  =============================================
``dcv_part``   M1 to M6            grid on M1 to M6, supply pins on M6
``dcv_top``    M1 to M7            M8 and M9 over the block, M7 drops to the
                                   partitions' M6 pins
=============  ==================  =============================================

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
the logic region with the line buffers takes the remaining 66.8 um of a 146
um depth. Along the spine the two tiers need 2 x 84 = 168 um. The length is
then set by the utilization target of 53%, counted as standard cells, taps and
macros over the core area:

  A_macro = 6 x 16.72 x 84 + 4 x 8.36 x 33.6 = 8,426.9 + 1,123.6 = 9,550.5 um^2

  A_cell = 26,000 x 0.14 = 3,640 um^2 (estimate)

  A_tap = about 150 um^2 (estimate, taps every 25 um in every row segment)

  A_core = (9,550.5 + 3,640 + 150) / 0.53 = 25,171 um^2, so 146 x 172.4 um

The average cell area of 0.14 um^2 is an estimate: about 3,900 scan flops of
0.36 um^2 and 22,100 other cells of 0.10 um^2. The outline is 146 x 172 um
(25,112 um^2, 53.1%), with an aspect ratio of 1.18 against the limit of 1.5.
The standard cells then fill about 38% of the logic region outside the line
buffers and their gaps. The outline is confirmed from the first synthesis and
placement, whose cell count and area replace these estimates, and it joins
the sign-off limits at RTL freeze.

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

The wires that run along the spine, counted where the most pass (just above
the south strip), are listed below.

==========================================  =======
wires                                       count
==========================================  =======
load bus (valid, tag, data)                 111
unload bus (valid, data)                    129
command and done                            about 20
ring, up and back                           18
scan, at most                               81
resets and clock trunks                     4
along the spine                             363
halo clusters at a row end, two             260
at a row end                                623
==========================================  =======

Along the spine 363 of 623 tracks (58%) are used. At the ends of each row the
halo clusters of both columns (130 wires each, 65 each way) run at most 8 um
in the channel before turning into a channel arm, and there the count reaches
the channel's capacity. This worst case counts the scan wires of the south
end at every row, and they thin out above row 0. The overflow goes to M7 over
the partitions' spine-side margin, which the partitions do not route on and
the top's power drops keep clear of. Every micrometre of margin on both sides adds 31 tracks. The top's global route
must confirm these ends. In a channel arm the two clusters of one column, 260
wires, meet their junction against 623 horizontal tracks (M2, M4 and M6 in
9.72 um).

The requirements' estimate of about 2,300 spine wires assumed that every halo
bus runs the length of the block to one switch. Switching between neighbours
only, at the junctions, removes those runs.

7.4 Pins
--------

A partition's spine edge holds 545 pins. The 285 pins of the load and unload
buses, the command, the ring, scan, straps, clocks and resets sit along the
middle, about 0.5 um apart. The two halo clusters of 130 pins sit at the ends
within 8 um, where M4 and M6 give 166 + 125 = 291 tracks, so the pins use
45% of them. The top's south edge carries ingest in the west half and egress
in the east half, each in the neighbours' lane order, with the ring, scan,
clock and reset pins between them.

7.5 Clock
---------

The core clock enters at the south edge and runs up the spine channel as a
trunk with equal branches to the eight partition clock pins, at the middle of
each spine edge. The top's own flops are balanced to the insertion delay
that the partition's timing view gives, and SRAM clock pins hang on the
register tree. The port registers of ingest and egress are the exception:
they sit on one early branch near the south edge, so that the trunk's
insertion delay does not reach the port budgets and their skew stays small.
The ring clock has its own small tree.

The paths between the early port registers and the balanced top flops see
the insertion difference. The ingest side gains it on setup and needs hold
buffering. The egress side loses it on setup, so the collector's last stage
is placed next to the port registers.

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

8. Spine bus plan
=================

Each spine bus has stations at fixed rows, placed so that every latency
bound holds with a cycle to spare. The buses are listed below. Lengths are
taken from the floorplan and are estimates until the top is routed.

==============  ========  ====================  ========  ================================
bus             width     length (um, est.)     layers    stations
==============  ========  ====================  ========  ================================
load            111       631 along the spine,  M5, M7    port register, distributor,
                          up to 150 in the                spine station at J2
                          strip
unload          129       631 along the spine,  M5, M7    spine station at J2, collector
                          up to 150 in the                and its FIFO, port register
                          strip
halo            65 + 65   up to 40 per link     M2 to M7  junction input and output
command, done   about 20  631                   M5, M7    equal depth to every partition
ring            9 + 9     about 1,300 in all    M5, M7    one register in every node
==============  ========  ====================  ========  ================================

The longest hop of the load and unload buses runs from the south strip to the
station at J2 (y = 406.6 um), about 380 um, and the next from J2 to the middle
of row 3 (y = 679 um), about 273 um. A cycle of 888.9 ps must cover each hop
on repeated M5 or M7 wire. The repeater count and the worst flat slack of each
bus come from the routed top, which has not been run yet, and the bus plan is
checked against it.

The fixed latencies, from section 8.1 of the interface, are listed below
against the bounds of the requirements, as the latency testbench measures
them (``tb/dcv_latency_tb.sv``).

==========================================================  ======  =====  =====
path                                                        cycles  bound  spare
==========================================================  ======  =====  =====
``in_data`` accepted to every partition's ``ld_valid_q``    3       6      3
partition ``ul_`` output reg to ``out_data``                4       6      2
partition ``halo_*_tx`` reg to any neighbour's rx reg       3       5      2
==========================================================  ======  =====  =====

The halo figure holds for every link, the across and diagonal ones included,
because every link passes one junction's input and output registers.

9. Scan and power
=================

9.1 Scan
--------

Full scan uses the kit's ``SDFHx*`` flops, whose output is inverted, so the
stitching takes the inversion into account. Chains never mix the two clocks
and never end on a synchronizer's first stage, and clock gates take
``scan_en`` as their test enable. Chains are stitched by location after
placement. The top's 40 chains are allocated in section 9 of the interface.

The chain lengths below follow from the flop estimates, and the first
synthesis's counts will replace them.

==========================  ============  =======  =====================
chains                      flops (est.)  chains   flops a chain (est.)
==========================  ============  =======  =====================
partition core              3,900         4        about 975
top core                    4,800         7        about 690
ring domain, all levels     about 300     1        about 300
==========================  ============  =======  =====================

No chain at the top's ports exceeds 1,200 flops, which is 12 us of shift at
10 ns.

9.2 Power and IR drop
---------------------

The partition grid runs on M1 to M6 with supply pins on M6. The top's grid
uses M8 and M9 over the whole block and drops to the partitions' M6 pins
through M7. The top is fed at points on its M9 straps on a 50 um grid, which
stand for the chip's bumps over the block.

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

The macro power used for the analysis is listed below, with the macro
counts of a partition and of the block. All of it is estimated.

========================  =========  ==========  =========  =========  =========
macro                     mW each    partition   mW         block      mW
========================  =========  ==========  =========  =========  =========
``fakeram_256x128``       2.5        6           15         48         120
``fakeregfile_128x64``    1.5        4           6          32         48
kernel bank               1.0                               1          1
total                                10          21         81         169
========================  =========  ==========  =========  =========  =========

The standard-cell power comes from the activity of the workload run, which
has not been run yet.

9.3 Threshold voltage
---------------------

Cells come from the R library. SLVT cells are allowed for timing repair up to
32% of the cells at each level, which is about 8,300 cells in a partition and
5,100 in the top's own logic at the estimated sizes.

10. Size
========

The sizes below are the requirements' estimates. The first synthesis counts
both levels at T = 7.

==========================  ==========  ====================================
level                       cells       SRAMs at T = 7
==========================  ==========  ====================================
``dcv_part``, each          26,000      10 (6 ``fakeram_256x128``, 4
                                        ``fakeregfile_128x64``)
``dcv_top``, own logic      16,000      1 ``fakeregfile_64x64``
block                       224,000     81
==========================  ==========  ====================================

T is then set to 5, 7 or 9, whichever brings the partition nearest 26,000
cells, within the limits of section 6.3. At T = 9 each frame buffer needs four
macros and the block holds 97 SRAMs. No logic is added to reach a size.

11. Departures from the architecture plan
=========================================

This design departs from "Itaipu-DCV Deconvolver Block: Architecture Plan" in
the five points below.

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
4. Port budgets count from the mean clock arrival at the port registers, and
   the port registers sit on one early branch of the clock tree near the
   south edge. The plan balanced every top flop to the partitions' insertion
   delay, which would have put the trunk's insertion delay into the ingest
   path (against hold) and the egress path (against setup).
5. The stream runs rows of 80 cycles (whole words) instead of 76. This costs
   4 x 76 = 304 cycles an iteration, 4.95% of 6,140, and it fixes every
   frame-buffer access to one cycle of each 8-cycle group, so the single-port
   rule holds by construction in every row.

12. Verification plan
=====================

The self-checking top-level testbench (``tb/dcv_tb.sv``) is written from the
interface and this document, independently of the RTL. Every run compares
each egress beat with the reference model bit for bit, and the
assertion in ``rtl/dcv_frame_buffer.sv`` (no read and write in one cycle on
any macro) is active in all of them.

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
                first ring transfer and a correct next tile
ring_reset      ``ring_rst_n`` alone mid-frame and mid-tile, with ring bytes on
                the edges up to edge 7 (the first one taken), the tile in
                progress keeping its count and the next one taking the reset
                value 4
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

The following checks are the project's own, beside the sign-off command:

* a scan shift simulation through every chain at both levels;
* a short four-state simulation in which no control output is unknown after
  either reset;
* flat timing across the hierarchy with extracted parasitics;
* a floorplan check (``flow/check_floorplan.py``) of utilization, keep-outs,
  pin sides, macro orientation, chains and routing layers;
* the targets that sign-off does not measure, such as the aspect ratio, the
  channel widths and the bus plan against the routed top.

13. RTL freeze
==============

Not yet declared.
