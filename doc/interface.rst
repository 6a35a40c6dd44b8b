==========================================
Itaipu-DCV deconvolver: interface
==========================================

.. ------------------------------------------------------------------------
.. interface.rst  ports, registers and access rules of dcv_top and dcv_part
.. ------------------------------------------------------------------------

1. Overview
===========

``dcv_top`` takes one 128x256-pixel tile with its eight point-spread kernels
on the ingest port, runs a programmed number of Richardson-Lucy iterations on
it in eight ``dcv_part`` partitions, and returns the restored estimate on the
egress port. Everything here is at ``KERNEL_TAPS`` = 7 unless a formula is
given. ``KERNEL_TAPS`` is a constant of the package ``dcv_pkg``, so that every
partition instance uses the same abstract.

The symbols below are used throughout.

=============  ==================================  ==========
symbol         meaning                             value at 7
=============  ==================================  ==========
T              ``KERNEL_TAPS`` (odd, 5 to 9)       7
R              (T-1)/2, kernel radius              3
H              T-1, halo width in pixels           6
FR             64 + 2H, frame rows                 76
FW             10, frame words in a frame row      10
NW             FR x FW, frame words                760
NM             ceil(NW / 256), macros per buffer   3
=============  ==================================  ==========

2. Clocks and resets
====================

The block has two clock domains. No signal crosses between them except the
ring's held registers (section 5.3) and the two resets' own paths.

=============  =====  ==========================================================
port           dir    description
=============  =====  ==========================================================
``clk``        in     core clock, 888.9 ps in ``func``, 10 ns in ``shift``
``rst_n``      in     core reset, active low, asynchronous at the port
``ring_clk``   in     ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in     ring reset, active low, asynchronous at the port
=============  =====  ==========================================================

2.1 Reset distribution
----------------------

Each reset is synchronized once in the top's south strip by a two-stage
synchronizer with asynchronous clear, followed by two plain flip-flops, so
that both the assertion and the release reach the rest of the domain on a
clock edge. From there the reset reaches every unit of its domain, the top's
own units and each partition's port register included, through the same
number of register stages. The whole domain therefore enters and leaves reset
on one edge. Every other register uses a synchronous reset.

The following table gives the depth of each reset. Edge 1 is the first
rising edge of the domain's clock after the reset port rises (with the port's
setup met). The domain's registers are held in reset up to and including edge
D, and run from edge D+1 on. Assertion acts one edge earlier, because the
synchronizer's clear bypasses its two stages: counted from the port's fall,
the registers take their reset values on edge D-1 (7 for ``rst_n``, 5 for
``ring_rst_n``). ``in_ready`` and ``out_valid`` take the reset one stage
earlier and are already low on edge 7. ``ring_out_valid`` is low from edge 6
on: the last byte to leave on ``ring_out`` is the one that its register
loaded on edge 4, and the byte on ``ring_in`` at edge 5 is dropped, like
every later one up to the first that section 5.2 names. A low pulse of one
clock period or longer resets the whole domain.

==============  =====  ======================================================
reset           D      stages
==============  =====  ======================================================
``rst_n``       8      2 synchronizer, 2 plain, 3 stations, 1 partition port
                       register (``RST_CORE_DEPTH``)
``ring_rst_n``  6      2 synchronizer, 2 plain, 1 station, 1 partition port
                       register (``RST_RING_DEPTH``)
==============  =====  ======================================================

Every clock-gate enable is ORed with its domain's reset, so registers behind a
closed gate are reset too. Every ready and valid output of the block is low
while its domain is in reset, from the edges given above. No transfer
therefore completes on an edge at which the registers that would take it
reset, and every byte or beat that leaves was made before the reset acted.

2.2 Reset of one domain alone
-----------------------------

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) abandons any tile in
progress. ``in_ready`` and ``out_valid`` go low, every partition returns to
idle, and the sticky core error bits clear. ``ITER_COUNT``, ``count_refused``
and the partitions' ``SCRATCH`` keep their values, and the core-side bits of
``STATUS``, ``ERROR`` and ``TILES`` read 0 within 24 ``ring_clk`` periods of
the edge at which the core enters reset. After the release ``in_ready`` stays
low until the core has received one transfer of the ring's held registers
(section 5.3), which takes at most 24 ``ring_clk`` periods. The next tile then
runs with the iteration count that the ring holds.

A ring reset alone returns every ring register to its reset value and drops
any frame in flight. The core keeps running. Within 24 ``ring_clk`` periods
after the release the core's copy of the iteration count follows the ring's
reset value (4), and a tile that starts after that uses it. A tile that starts
while the ring is in reset takes the count from before the reset or 4. A tile
already started keeps the count that it captured.

With both resets applied, the first transfer to the core arrives within 24
``ring_clk`` periods after the later of the two releases, because the ring
sends nothing while it is in reset.

3. Ingest port
==============

==============  =====  ======  ===============================================
port            dir    width   description
==============  =====  ======  ===============================================
``in_valid``    in     1       beat valid
``in_ready``    out    1       beat accepted when both are high on a ``clk`` edge
``in_last``     in     1       marks the last beat of a tile
``in_data``     in     96      kernel or pixel beat
==============  =====  ======  ===============================================

A tile is 4,104 beats: eight kernel beats, one for each subtile in row-major
order (subtile s = 2 x subtile row + subtile column, row 0 holding tile rows 0
to 63), then 4,096 pixel beats in raster order, 16 beats a tile row, tile row
0 first. ``in_last`` must be high on beat 4,104 and low on every other beat.

Kernel beat: tap i (i = 0 to T-1) in ``in_data[8i+7:8i]``, unsigned, seven
fraction bits (value tap/128). The remaining bytes are ignored. The block keeps
taps 0 to R (R is the centre tap) and uses tap T-1-i = tap i. If any tap
T-1-i differs from tap i, the sticky error bit ``kernel_asymmetric`` is set when
the beat is accepted, also for a tile that is then abandoned, and the tile is
processed with the kept taps.

Pixel beat of tile row y and beat b (0 to 15): lane l (0 to 7) is the pixel at
x = 8b + l, in ``in_data[12l+11:12l]``, 12-bit unsigned.

3.1 Framing errors
------------------

The distributor counts accepted beats. The load ends on its count, and
``in_last`` is looked at on every beat.

* Early ``in_last`` (high on beat n < 4,104): ``in_last_early`` is set, the
  tile is abandoned (no iteration runs and nothing leaves on egress), and the
  next beat is beat 1 of a new tile.
* Missing ``in_last`` (low on beat 4,104): ``in_last_missing`` is set and the
  tile is processed normally. When the distributor next accepts beats, it
  drops every beat up to and including the next one with ``in_last`` high; the
  beat after that is beat 1 of a new tile.

``in_ready`` stays high, also after an early ``in_last`` on the eighth kernel
beat, which has no kernel delivery.

3.2 When ``in_ready`` is high
-----------------------------

``in_ready`` is high only while the distributor can take a beat of the current
tile, or is dropping beats: during the eight kernel beats, during the 4,096
pixel beats, and while dropping. It is low in reset, until the first ring
transfer after a core reset, for the kernel delivery between the eighth kernel
beat and the first pixel beat (at most 24 cycles), and from the last pixel beat
through the edge after the one that accepts the tile's last egress beat. The block never loads a
tile while it iterates or unloads another.

4. Egress port
==============

==============  =====  ======  ===============================================
port            dir    width   description
==============  =====  ======  ===============================================
``out_valid``   out    1       beat valid
``out_ready``   in     1       beat taken when both are high on a ``clk`` edge
``out_last``    out    1       high on beat 4,096 of a tile
``out_data``    out    128     eight 16-bit estimate pixels
==============  =====  ======  ===============================================

Egress returns 4,096 beats in the ingest's raster order. Lane l of beat b of
tile row y is the estimate at x = 8b + l, in ``out_data[16l+15:16l]``.
``out_valid`` stays high and ``out_data`` stable until the beat is taken.
``out_ready`` may be low for any number of cycles.

5. Register ring port
=====================

==================  =====  ======  ===========================================
port                dir    width   description
==================  =====  ======  ===========================================
``ring_in_valid``   in     1       byte valid, sampled on ``ring_clk``
``ring_in_data``    in     8       ring byte
``ring_out_valid``  out    1       byte valid
``ring_out_data``   out    8       ring byte
==================  =====  ======  ===========================================

The ring has no ready. Every byte that enters leaves ``ring_out`` exactly
``RING_LATENCY`` = 10 ``ring_clk`` cycles later, changed only where section
5.2 says. It passes the top's node, whose register is the port register, the
eight partitions' nodes in the order of partition index 0 to 7, and the
output register. Each node is one register, with its parser and its read
substitution ahead of it.

5.1 Frame format
----------------

A frame is three bytes, which may have idle cycles between them.

======  =====================================================================
byte    contents
======  =====================================================================
header  bit 7 = 1, bit 6 = write (1) or read (0), bits 5:4 = 0, bits 3:0 node
address bit 7 = 0, bits 6:0 register address
data    bit 7 = 0, bits 6:0 write data, or on a read the register's value as
        the addressed node sets it
======  =====================================================================

Node 0 is the top. Node 1 + p is partition p, where p = 2 x ``pos_row`` +
``pos_col``. A node parses bytes as they pass. A byte with bit 7 set starts a
new frame wherever the parser is. After the node's reset it ignores every byte
until it sees a header. A header with bits 5:4 not zero, or a node number
above 8, addresses no node.

5.2 What a node does
--------------------

The addressed node acts on the data byte as it passes: on a write it writes
bits 6:0 to the register, and on a read it replaces bits 6:0 with the
register's value. Every other byte, and every byte of a frame for another
node, passes unchanged. An address with no register reads 0 and ignores
writes.

The first byte that the ring takes after a ring reset is the one sampled at
``ring_in`` on edge ``RST_RING_DEPTH`` + 1 = 7 (section 2.1). A byte sampled
on an earlier edge is dropped.

5.3 Top registers (node 0)
--------------------------

=======  =============  ======  ======  ==========================================
address  name           access  reset   bits
=======  =============  ======  ======  ==========================================
0x00     ``ITER_COUNT`` RW      4       6:0 iteration count, 1 to 16
0x01     ``STATUS``     RO      0       0 busy (from the edge that accepts a
                                        tile's first beat to the edge that
                                        accepts its last egress beat or an
                                        early ``in_last``; 0 while beats are
                                        dropped);
                                        1 count_valid (core holds a count)
0x02     ``ERROR``      RO/W1C  0       0 count_refused (write 1 to clear);
                                        1 in_last_early; 2 in_last_missing;
                                        3 kernel_asymmetric (1 to 3 are the
                                        core's, sticky until a core reset)
0x03     ``TILES``      RO      0       6:0 tiles finished, modulo 128
0x04     ``ID``         RO      0x2D    6:0 block identifier
=======  =============  ======  ======  ==========================================

A write of 0 or of 17 to 127 to ``ITER_COUNT`` is refused: the register keeps
its value and ``count_refused`` is set. Each core-side bit changes within 3
``clk`` edges of the edge that accepts the beat that causes it. The core-side
bits of ``STATUS``, ``ERROR`` and ``TILES`` are at most 24 ``ring_clk`` periods
old, and a read never returns a combination of them that the core did not
hold.

After a ring reset these bits hold their reset value (0) until the first
transfer from the core that follows the release. With edges and D of
``ring_rst_n`` as in section 2.1, a read whose data byte enters ``ring_in`` on
edge D+4 (edge 10) or earlier returns the reset value. From the data byte on
edge D+5 on the bits can follow the core, and they do within 24 ``ring_clk``
periods of that edge.

5.4 Partition registers (nodes 1 to 8)
--------------------------------------

=======  =============  ======  ======  ==========================================
address  name           access  reset   bits
=======  =============  ======  ======  ==========================================
0x00     ``POSITION``   RO      strap   2:1 ``pos_row``, 0 ``pos_col``
0x01     ``SCRATCH``    RW      0       6:0 free for software
=======  =============  ======  ======  ==========================================

6. Arithmetic
=============

Every narrowing point rounds half up and saturates. The reference model does
the same bit for bit, in the same order.

======================  =====================================================
quantity                definition
======================  =====================================================
observed o              12-bit unsigned, as received
first estimate e        16-bit, e = 4 o (two bits of headroom above 4,095 x 4)
vertical pass v         min(2^20 - 1, (sum_i k_i e_{y+i-R} + 64) >> 7)
convolution c           min(2^20 - 1, (sum_j k_j v_{x+j-R} + 64) >> 7)
ratio r, Q2.14          c = 0: 65,535; else min(65,535, floor((o 2^16 +
                        floor(c/2)) / c))
vertical pass w         min(2^20 - 1, (sum_i k_i r_{y+i-R} + 64) >> 7)
correlation g, Q2.14    min(65,535, (sum_j k_j w_{x+j-R} + 64) >> 7)
new estimate            max(1, min(65,535, (e g + 2^13) >> 14))
======================  =====================================================

The floor of 1 on the new estimate comes with ECO 1 (release 1.3). Because
the update multiplies, an estimate of 0 would otherwise stay at 0 for the
rest of the tile. Release 1.2 lacks the floor, and its new estimate is
min(65,535, (e g + 2^13) >> 14). From release 1.3 on, every pixel that
leaves the block after one or more iterations is at least 1. The first
estimate is 4 o in both releases.

k_i is tap i of the subtile's kernel, with k_{T-1-i} = k_i. Each partition
computes the convolution and the ratio over its core and R pixels beyond it
on every side, and the correlation and the update over its core, all with its
own subtile's kernel. A pixel near a subtile border therefore takes the
neighbour's estimate values through the halo, but never the neighbour's
kernel. Each iteration
applies these to every pixel of the tile, with the estimate, the observed
image and the ratio extended beyond the tile's outer edges by mirroring about
the pixel edge: x = -1 takes x = 0, x = -m takes x = m-1, x = 128 + m takes
x = 127 - m, and likewise in y. Because the kernel is symmetric, the
convolution and the ratio of a mirrored image are mirrored too, so the
partitions may compute mirrored pixels or fold them, with the same result.

7. Partition (``dcv_part``)
===========================

7.1 Ports
---------

Every partition port is registered inside the partition. All ports sit on the
spine edge in the bit order given by the floorplan.

===================  =====  =====  =============================================
port                 dir    width  description
===================  =====  =====  =============================================
``clk``              in     1      core clock
``rst_n``            in     1      core reset, synchronous, active low
``ring_clk``         in     1      ring clock
``ring_rst_n``       in     1      ring reset, synchronous, active low
``pos_row``          in     2      strap, partition row 0 (south) to 3
``pos_col``          in     1      strap, 0 west, 1 east
``ld_valid``         in     1      load beat valid
``ld_tag``           in     14     {kind[1:0], row[7:0], word[3:0]}
``ld_data``          in     96     load beat data
``ul_valid``         out    1      unload word valid
``ul_data``          out    128    unload word, zero when not valid
``cmd_valid``        in     1      command valid
``cmd_op``           in     4      command
``cmd_arg``          in     3      command argument
``sts_done``         out    1      one-cycle pulse: the command has finished
``halo_n_tx_valid``  out    1      north halo link out
``halo_n_tx_data``   out    64
``halo_n_rx_valid``  in     1      north halo link in
``halo_n_rx_data``   in     64
``halo_s_tx_valid``  out    1      south halo link out
``halo_s_tx_data``   out    64
``halo_s_rx_valid``  in     1      south halo link in
``halo_s_rx_data``   in     64
``ring_in_valid``    in     1      ring from the previous node
``ring_in_data``     in     8
``ring_out_valid``   out    1      ring to the next node
``ring_out_data``    out    8
``scan_en``          in     1      scan shift enable
``scan_in``          in     5      chains 0 to 3 core, chain 4 ring domain
``scan_out``         out    5
===================  =====  =====  =============================================

7.2 Load bus
------------

``ld_tag.kind`` is 1 for a pixel beat and 2 for a kernel beat. A pixel beat
carries tile row ``row`` and beat ``word`` of the ingest, with its 96 bits
unchanged. A kernel beat carries in ``row[2:0]`` the partition index that
takes it, and taps 0 to R in ``ld_data[8R+7:0]`` (tap i in byte i).

Partition (``pos_row`` = pr, ``pos_col`` = pc) keeps the pixel beat when its
frame holds it: frame row fr = row - 64 pr + H in 0 to FR-1, and frame word
fw = word - 8 pc + 1 in 0 to 9. It writes lane l, zero-extended to 16 bits, to
frame word fr x 10 + fw of the observed buffer, and 4 times lane l to the same
word of the estimate buffer. One beat may be kept by up to four partitions.

7.3 Frame
---------

Frame word fr x 10 + fw, lane l, holds subtile pixel x = 8 fw + l - 8,
y = fr - H. Words 1 to 8 of rows H to H+63 are the partition's core. Word
a lies in macro floor(a / 256) at address a mod 256.

A word beyond the tile's outer edge is never written and never read. Where
the stream needs one, it reads its mirror source instead:

* west tile edge (``pos_col`` = 0), word 0: word 1 of the same row, lanes
  reversed (lane l takes lane 7-l);
* east tile edge (``pos_col`` = 1), word 9: word 8, lanes reversed;
* south tile edge (``pos_row`` = 0), row fr < H: row 2H-1-fr;
* north tile edge (``pos_row`` = 3), rows fr >= 64+H: folded inside the
  convolver and the correlator from lines already held in their line
  buffers (virtual row 64+H+j is row 63+H-j, which the line buffer holds at
  age 2j+1), because those rows of the estimate are rewritten by the
  iteration before the stream would read them.

7.4 Commands
------------

The sequencer sends every command to all eight partitions with the same
latency. A command is taken on a ``clk`` edge with ``cmd_valid`` high.

======  ================  =======================================================
op      name              action
======  ================  =======================================================
1       ``ITER``          one iteration over the frame; ``sts_done`` at the end
2       ``HALO_NORTH``    north halo phase (section 7.6); ``sts_done`` at the end
3       ``HALO_SOUTH``    south phase
4       ``HALO_ACROSS``   across phase
5       ``HALO_DIAG_N``   diagonal north phase
6       ``HALO_DIAG_S``   diagonal south phase
7       ``UNLOAD``        resets the unload pointer to the first core word
8       ``PULL``          partition ``cmd_arg`` sends its next core word
======  ================  =======================================================

Ops 0 and 9 to 15 do nothing. A command arriving while the partition is still
busy with ``ITER`` or a halo phase is an error of the sequencer and is ignored.
``sts_done`` pulses once for each ``ITER`` and halo command, after all of the
command's frame writes have landed.

On ``PULL``, the addressed partition reads its next core word in raster order
(rows H to H+63, words 1 to 8 in each) and drives it on ``ul_data`` with
``ul_valid`` exactly ``PULL_LATENCY`` = 4 cycles after the command reaches its
port register. A partition never drives ``ul_valid`` without a ``PULL``.

7.5 Iteration
-------------

An iteration streams the frame in raster order, one pixel a clock cycle,
``FR`` rows of 80 cycles (x = -8 to 71), and writes the new estimate of the
core back in place. In every group of 8 cycles the estimate buffer sees at most
one stream read (row fr), one re-read of the old estimate (row fr-H) and one
write of the new estimate (row fr-H), each in its own fixed cycle of the
group, and the observed buffer one stream read (row fr-R). No macro sees a
read and a write in one cycle, and the order between them is fixed by their
cycle in the group. Row m of the new estimate is written only after stream
row m+H has been read, and the convolver's line buffers hold rows m to m+H-1
as they were before the iteration, so the update in place is safe.

Each line buffer word holds one column x of four lines. The convolver's pair
holds the last T-1 = 6 estimate rows, and the correlator's pair the last 6
ratio rows. Every cycle a pair reads column x and writes column x back shifted
by one line, one cycle later. Read and write addresses are never equal in one
cycle.

7.6 Halo exchange
-----------------

Between iterations the sequencer runs five halo phases. In each, every
partition sends on at most one link and receives on at most one. A link
carries one 64-bit half-word a cycle with its valid: lanes 0 to 3 of a word
first, then lanes 4 to 7. A partition reads a word to send on one cycle and
writes a received word on another, never both in one cycle.

=============  ========================  ====================  =======================  =====
phase          sender (link)             words sent            receiver writes          beats
=============  ========================  ====================  =======================  =====
north          pr < 3 (north)            rows 64..63+H, 1..8   pr > 0 (south): rows     96
                                                               0..H-1, words 1..8
south          pr > 0 (south)            rows H..2H-1, 1..8    pr < 3 (north): rows     96
                                                               64+H..63+2H, words 1..8
across         all (south)               rows H..63+H, word    all (south): rows        128
                                         8 (pc 0) or 1 (pc 1)  H..63+H, word 9 (pc 0)
                                                               or 0 (pc 1)
diagonal N     pr < 3 (north)            rows 64..63+H, word   pr > 0 (south): rows     12
                                         8 (pc 0) or 1 (pc 1)  0..H-1, word 9 or 0
diagonal S     pr > 0 (south)            rows H..2H-1, word    pr < 3 (north): rows     12
                                         8 (pc 0) or 1 (pc 1)  64+H..63+2H, word 9 or 0
=============  ========================  ====================  =======================  =====

Words are sent and received in row-major order. In the north and south phases
the receiver is the partition of the same column one row away; in the
diagonal phases it is the other column's; in the across phase it is the
other partition of the same row. The junctions route by phase only.

8. Top units
============

8.1 Spine and junction latency
------------------------------

The following fixed latencies hold without contention and are measured by the
latency testbench. A latency counts the ``clk`` edges from the edge that
starts the transfer (an ingest beat accepted at the port, or the named
register loaded) to the edge that loads the far register, so an ingest beat
accepted on edge 0 is in the port register after edge 0 and in every
partition's ``ld_valid_q`` after edge 3.

=========================================================  =======  =====
path                                                       cycles   bound
=========================================================  =======  =====
``in_data`` accepted to every partition's ``ld_valid_q``    3        6
partition ``ul_valid`` to ``out_valid`` at the port         4        6
partition ``halo_*_tx`` reg to any neighbour's rx reg       3        5
=========================================================  =======  =====

8.2 Tile sequence
-----------------

The sequencer runs, for each tile: the kernel beats into the kernel bank; the
kernel delivery, one load-bus beat for each partition; the 4,096 pixel beats
on the load bus; then for each iteration ``ITER`` and, after every iteration
but the last, the five halo phases in the order north, south, across,
diagonal N, diagonal S; then ``UNLOAD`` and 4,096 ``PULL`` commands in egress
order, as the egress FIFO has room. It waits for all eight ``sts_done`` pulses
after each ``ITER`` and halo phase. The iteration count is captured from the
core's copy when the first beat of the tile is accepted.

9. Scan
=======

``scan_en`` high shifts every chain by one bit on each ``clk`` or ``ring_clk``
edge. In the RTL ``scan_out`` is zero; the chains are stitched by location
after placement, so a netlist's chains follow the list in the specification.
Chains never mix the two clocks.

======================  =====  ==========================================
port                    width  chains
======================  =====  ==========================================
``scan_en``             1      shift enable, also the clock gates' test enable
``scan_in``, ``scan_out``  40  0 to 31 partition p chain k at 4p+k;
                               32 to 38 top core; 39 ring domain of all levels
======================  =====  ==========================================
