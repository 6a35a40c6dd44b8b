==========================================
Itaipu-DCV deconvolver: design review
==========================================

.. ------------------------------------------------------------------------
.. design_review.rst  review findings, fixes and covering tests
.. ------------------------------------------------------------------------

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it, and every fault that could
be shown with a failing case is kept below. Each finding names the tests and
runs that now cover it. Bench runs are the runs of ``tb/dcv_tb.sv``, named
runs such as part-11 are those of ``runs/runs.csv``, and an item that is
still open is marked so. Sections cited as "interface" and "specification"
are those of "Itaipu-DCV deconvolver: interface" and "Itaipu-DCV
deconvolver: specification".

1. First review
===============

The findings of the first review are listed below.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+=======+======================================+==========+======================================+============================+
| DR-01 | The spine was planned 24 um wide     | high     | Spine and row channels are 9.72 um.  | flow/check_floorplan.py    |
|       | between the two columns, 2.4 times   |          | Halo switching moved to junctions    | and checks/targets.py      |
|       | the 10 um limit on channels between  |          | between the rows, with a halo port   | (channels 9.72 um). Run    |
|       | partitions, and its cut of 826 wires |          | pair at each end of every            | top-22 covers the routed   |
|       | still left only about 1% of the      |          | partition's spine edge, so only the  | top: global route within 5 |
|       | tracks spare.                        |          | load, unload and control wires run   | tracks of its reduced      |
|       |                                      |          | along the spine (363 wires on 623    | capacity, no marker in     |
|       |                                      |          | tracks). M7 over the partitions'     | detailed route, and up to  |
|       |                                      |          | spine-side margin is the reserve.    | 416 tracks (67%) across    |
|       |                                      |          |                                      | the spine, against the 363 |
|       |                                      |          |                                      | planned, and 474 into a    |
|       |                                      |          |                                      | junction arm, against 260  |
|       |                                      |          |                                      | (doc/bus_plan.rst, section |
|       |                                      |          |                                      | 5, and specification,      |
|       |                                      |          |                                      | section 7.3).              |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-02 | In the across phase partition (1,0)  | high     | The links carry 64-bit half-words,   | The assertion in           |
|       | read word 8 of row 6+k and wrote its |          | and a partition reads its own word   | rtl/dcv_frame_buffer.sv,   |
|       | partner's word into word 9 of row k  |          | and writes the received one on       | active in every bench run. |
|       | about 6 cycles later. On 46 of the   |          | alternate cycles. The streams that   | Bench runs workload and    |
|       | 64 beats both fell in one            |          | share a buffer in each phase are     | edges (halo exchanges).    |
|       | single-port macro in the same cycle  |          | listed in the specification, section | tests/unit/part (eight     |
|       | (read 168 and write 109 in macro 0,  |          | 4.2.                                 | partitions, all five       |
|       | for example).                        |          |                                      | phases).                   |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-03 | The partition needed 58 um of logic, | high     | The outline is 145.584 x 171.720 um, | Runs part-04, part-05 and  |
|       | 8.36 um of line buffers, three macro |          | sized from the LEFs and the routed   | part-11 with the           |
|       | columns of 16.72 um and two 12 um    |          | cell area (53.03% in run part-11,    | partition's layout         |
|       | channels, 140.5 um in a 135 um       |          | aspect 1.18). Two estimate macros    | pictures.                  |
|       | outline. The line buffers blocked    |          | fill the near column and the third   | flow/check_floorplan.py    |
|       | the estimate macros' M4 pins, three  |          | the middle one, every macro pin edge | (keep-outs, pin sides,     |
|       | estimate macros did not fit a        |          | keeps a 5 um access gap, the line    | utilization).              |
|       | two-slot column, and 135 x 196 um    |          | buffers stand in the logic region    |                            |
|       | gave 50% utilization instead of 53%. |          | near the ends, and M5 and M6 tracks  |                            |
|       |                                      |          | over the near column are reserved.   |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-04 | A beat accepted on the edge at which | high     | Every unit of a domain, the top's    | Bench runs core_reset and  |
|       | the synchronous reset cleared the    |          | included, gets the reset at one      | ring_reset. make           |
|       | port register was lost. The top's    |          | depth. Ready and valid outputs are   | check-reset                |
|       | ring node left reset two edges       |          | held low in reset, the reset is ORed | (checks/reset_x.py).       |
|       | before partition 0's, so a ring byte |          | into every clock-gate enable, and    |                            |
|       | in the first cycle after reset was   |          | the first ring edge that takes a     |                            |
|       | misparsed. Registers behind a closed |          | byte is specified (interface,        |                            |
|       | clock gate were never reset.         |          | sections 2.1 and 5.2).               |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-05 | A kernel summing to 129/128 drove    | medium   | Every narrowing point has a stated   | Bench run kernels. The     |
|       | the correlation to 4.063, beyond     |          | width and rounds and saturates       | saturation tests of        |
|       | Q2.14, and it wrapped. A deblurred   |          | (interface, section 6). The estimate | tests/test_model.py.       |
|       | point source peaking 6.3 times       |          | is scaled by 4 for two bits of       |                            |
|       | higher overflowed a 16-bit estimate  |          | headroom, the convolution enters the |                            |
|       | scaled by 16. An all-255 kernel gave |          | divider saturated at 20 bits, and    |                            |
|       | a 24-bit convolution into a 16-bit   |          | the model matches bit for bit.       |                            |
|       | divisor.                             |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-06 | With ``in_last`` on pixel beat       | medium   | The load ends on the distributor's   | Bench run framing.         |
|       | 2,048, a load that ended on          |          | count. An early ``in_last`` abandons |                            |
|       | ``in_last`` left the upper           |          | the tile, a missing one lets the     |                            |
|       | partitions waiting forever, and a    |          | tile finish and drops beats through  |                            |
|       | load that ended on the count took    |          | the next ``in_last``, and each sets  |                            |
|       | the next tile 2,056 beats out of     |          | a sticky error bit (interface,       |                            |
|       | step.                                |          | section 3.1).                        |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-07 | An iteration count written from 7 to | medium   | Ring registers cross as held values  | Bench runs count, ring and |
|       | 8 (0111 to 1000) and sampled through |          | with a synchronized toggle and are   | ring_reset. The crossings  |
|       | one synchronizer per bit could be    |          | captured at tile start. Headers      | check of the partition's   |
|       | read as any value, so a tile might   |          | carry bit 7, and a node ignores      | sign-off                   |
|       | run 15 iterations. A ring reset      |          | bytes after its reset until it sees  | (build/signoff/dcv_part).  |
|       | ending mid-frame made the nodes      |          | one. Counts outside 1 to 16 are      | The top's crossings check  |
|       | parse a data byte as a header, and   |          | refused and set ``count_refused``.   | awaits the routed top.     |
|       | counts of 0 or above 16 had no       |          |                                      |                            |
|       | defined outcome.                     |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-08 | The chain plan held at most 34,500   | medium   | The chains follow the first          | make check-scan            |
|       | flops at the top's ports, against an |          | synthesis's flop counts. There are   | (checks/scan_shift.py):    |
|       | estimated 36,000 (8 x 3,900 in the   |          | 40 port chains, none over 1,200      | partition chains of 1,171  |
|       | partitions and 4,800 in the top).    |          | flops, each partition's four core    | to 1,172 flops and a ring  |
|       |                                      |          | chains go to their own port chains,  | chain of 31, top chains of |
|       |                                      |          | and the ring-domain flops of all     | 651 to 652 flops and chain |
|       |                                      |          | levels form one chain.               | 39 of 315.                 |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-09 | Filling the mirror words by reading  | medium   | The first fix wrote mirror words as  | Bench runs edges and       |
|       | and copying needed at least 160      |          | second writes in free slots. The     | workload (34,027 cycles a  |
|       | single-port accesses on macro 0 of   |          | second review (R2-2 and R2-5) showed | tile with continuous       |
|       | partition (0,0) after the load,      |          | that this left stale mirrors and did | ingest).                   |
|       | against 100 free, and 198 in each    |          | not keep up with a continuous load,  |                            |
|       | exchange.                            |          | so mirror words are no longer stored |                            |
|       |                                      |          | and the stream reads their sources   |                            |
|       |                                      |          | (interface, section 7.3).            |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| DR-10 | At 9 taps a kernel is 72 bits and a  | medium   | The bank stores the (T+1)/2 unique   | The mirror tests of        |
|       | kernel-bank word 64. With a mirror   |          | taps, at most 40 bits, in one word.  | tests/test_model.py (5, 7  |
|       | about the sample centre, an 8-pixel  |          | The mirror is about the pixel edge   | and 9 taps). Run taps-01   |
|       | halo word needs two source words.    |          | (x = -k takes x = k-1), so every     | (synthesis at each size).  |
|       |                                      |          | mirrored word has one source word.   |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+

2. Second review
================

The plan with the fixes of the first review was reviewed again in the same
way. The five cases found are listed below, and their fixes are among the
departures from the architecture plan in section 11 of the specification.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+=======+======================================+==========+======================================+============================+
| R2-1  | After a reset of one domain alone    | high     | The ring side re-sends its held      | Bench runs core_reset and  |
|       | the core's iteration count was lost  |          | registers periodically with the      | ring_reset.                |
|       | or stale. The core took a value only |          | toggle, and ``in_ready`` stays low   | tests/unit/top.            |
|       | on a toggle change, which came with  |          | after a core reset until the first   |                            |
|       | the next write, and whether the      |          | transfer has arrived (specification, |                            |
|       | reset left the two toggles equal     |          | section 3.2).                        |                            |
|       | depended on the parity of the        |          |                                      |                            |
|       | earlier writes.                      |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R2-2  | Mirror words copied from received    | high     | Mirror words are no longer stored.   | tests/test_model.py        |
|       | halo words were not refreshed        |          | The stream reads the mirror source   | (partition decomposition   |
|       | between iterations. Word 0 of the    |          | at stream time, so every mirror      | at every position). Bench  |
|       | south halo rows of partition (1,0),  |          | follows the current halo             | runs edges and workload.   |
|       | for example, was written at the load |          | (specification, section 4.2).        |                            |
|       | from word 1, and kept that value     |          |                                      |                            |
|       | after every exchange changed word 1. |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R2-3  | The egress budget of 461.9 ps was    | medium   | Port budgets count from the mean     | The clocks and slack       |
|       | counted from the ideal clock at the  |          | clock arrival at the registers, the  | checks of both levels'     |
|       | port while the port registers hung   |          | convention of the sign-off timing    | sign-off: port registers   |
|       | on the balanced tree, so the trunk's |          | check, so the trunk's insertion      | 17.0 ps (partition) and    |
|       | insertion delay came out of it.      |          | delay does not come out of them. The | 38.3 ps (top) from the     |
|       |                                      |          | port registers stay on the balanced  | mean, limit 44.4 ps        |
|       |                                      |          | tree, near the mean (specification,  | (build/signoff/dcv_part,   |
|       |                                      |          | sections 7.5 and 7.6).               | build/signoff/dcv_top).    |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R2-4  | The reset synchronizer's             | high     | Two plain flops follow each          | make check-reset           |
|       | asynchronous clear drove the         |          | synchronizer before any fan-out, so  | (checks/reset_x.py). The   |
|       | stations directly, so a reset        |          | both assertion and release reach the | crossings check of the     |
|       | assertion reached synchronous flops  |          | stations on a clock edge             | partition's sign-off       |
|       | between clock edges and could leave  |          | (specification, section 3.1).        | (build/signoff/dcv_part).  |
|       | a station metastable or split the    |          |                                      |                            |
|       | domain's entry into reset by a       |          |                                      |                            |
|       | cycle.                               |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R2-5  | With continuous ingest a corner      | medium   | Mirror writes are removed, so the    | Bench runs workload and    |
|       | partition at the south tile edge     |          | load writes one word per kept beat   | edges, with continuous     |
|       | needs 11 mirror writes for each of   |          | and needs no free slots.             | ingest.                    |
|       | its H source rows (its own edge word |          |                                      |                            |
|       | and the ten words of the mirrored    |          |                                      |                            |
|       | row), while a tile row of 16 beats   |          |                                      |                            |
|       | leaves it 7 free cycles, so the      |          |                                      |                            |
|       | mirror writes fall behind by 4 a     |          |                                      |                            |
|       | row.                                 |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+

3. ECO 1
========

ECO 1, the floor on the estimate, is described in section 12 of
"Itaipu-DCV Deconvolver Block: Architecture Plan". It had one review of
its own, made in the same way and independently of the ECO's design, from
the requirements, the plan and the built release 1.2. Three faults
could be shown with a failing case, and they are listed below with the
fixes of section 16 of the specification. The floor formula, the unchanged
registers, scan and clock tree, the egress, halo and mirror data, the zero
divisor, the timing of the changed stage, the partition's frozen placement
with its refill, the top level's check, the lock and the rebuild of the
frozen databases were worked out again and found sound.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+=======+======================================+==========+======================================+============================+
| E-1   | The top's layout does not change, so | high     | The top's table starts from the      | The frozen check of the    |
|       | a ``[frozen]`` table that starts     |          | frozen top's routed netlist and      | sign-off run of            |
|       | from the frozen top's DEF compares   |          | keeps ports, netlist and clock tree. | dcv_top_eco1 in run        |
|       | the final DEF with itself. The       |          | An own check holds the top's DEF     | eco-01. make               |
|       | frozen check cannot run on that, and |          | equal to the frozen one and its GDS  | check-top-layout, seen to  |
|       | dcv_top_eco1 would end in SIGNOFF    |          | different only in the ``dcv_part``   | fail once on a changed     |
|       | FAIL.                                |          | cell (specification, section 16.5).  | DEF.                       |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| E-2   | The final stage removes the parent's | high     | The ECO's patch stage recreates the  | The LEF comparison of run  |
|       | routing reserve (M6 over x = 0 to 60 |          | reserve as the frozen global route   | eco-01 (LEF PASS). lvs and |
|       | um, and M5 along the edge) before    |          | does, and the final stage removes it | drc of the sign-off run of |
|       | the database is saved, and the       |          | again before writing. The ECO fails  | dcv_top_eco1 in run        |
|       | correlator lies under the M6 area.   |          | when its LEF differs from the frozen | eco-01, on the merged GDS. |
|       | ECO routing there either changes the |          | one (specification, section 16.4).   |                            |
|       | LEF or shorts against the top's      |          |                                      |                            |
|       | frozen M6 wires, as seven jogs gave  |          |                                      |                            |
|       | 35 LVS shorts in run top-12.         |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
| E-3   | The sign-off command runs the bench  | medium   | The patched bench reads the copy's   | The bench of the sign-off  |
|       | from the project's root, where       |          | cases, every expected output is      | runs of dcv_part_eco1 and  |
|       | ``tests/cases`` holds release 1.2's  |          | generated again by the patched       | dcv_top_eco1 in run        |
|       | outputs. With the floor, kernels     |          | model, and the model's tests change  | eco-01. The dark case,     |
|       | (the all-zero kernel subtile, 4,096  |          | in the copy (specification, section  | which fails on the frozen  |
|       | zeros) and edges (216 zeros) give 1  |          | 16.3).                               | design.                    |
|       | where the files expect 0, so bench,  |          |                                      |                            |
|       | gatesim, coverage and mutants fail.  |          |                                      |                            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------+
