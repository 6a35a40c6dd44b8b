# Itaipu-DCV deconvolver

Itaipu-DCV is the Richardson-Lucy deblurring deconvolver of a flowcell
sequencer's image processor, in ASAP7 at 1.125 GHz (888.9 ps at SS, 0.63 V,
100 C). It restores one 128x256-pixel tile at a time, with one seven-tap
point-spread kernel for each 64x64 subtile, by 1 to 16 iterations run in
lock-step in eight hardened partitions (`dcv_part`). The partitions stand in
four mirrored pairs on a central spine in the top (`dcv_top`), which loads
them from the 96-bit ingest port, exchanges their halos after every
iteration, and returns the estimate on the 128-bit egress port. A register
ring on its own 100 MHz clock sets the iteration count.

![dcv_top routed](doc/images/dcv_top.png)

The design is specified in [doc/specification.rst](doc/specification.rst)
and [doc/interface.rst](doc/interface.rst), which is complete enough to
verify from. The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what a chip needs to
place, feed, clock and test the block is in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2** (commit 97be3ca) is routed to GDS at full size and **signed
off** at both levels. `make signoff` on a clean checkout of that commit
with an empty `build/` (run clean-07, [runs/clean-07.rst](runs/clean-07.rst))
built both levels, byte for byte the layouts of runs part-28 and top-41,
ran the whole `signoff run` of each in both modes at SS, TT and FF, and
passed every own check, the port-budget check included. Both levels gave
SIGNOFF PASS
([runs/signoff/clean-07_dcv_part.txt](runs/signoff/clean-07_dcv_part.txt),
[runs/signoff/clean-07_dcv_top.txt](runs/signoff/clean-07_dcv_top.txt)),
and `signoff run --release` passed at both levels (section "Release").

Release 1.2 is release 1.1 with a partition contract that covers the
outputs' minimum side. In release 1.1 the junctions' registers, which take
their clock late, asked up to 52.9 ps more of the halo transmit outputs
than the minimum output delay of 0 promised, and the corrected port-budget
check (commit c5fded0) failed on them. Every unload, done and halo
transmit pin now promises a minimum output delay of its own, which the
partition keeps as routed, and the top's repair pads its own side of any
link whose hold asks more (specification, sections 7.6.2 and 7.6.3).
Function, RTL, pins, port order, clocks, modes and outlines are those of
release 1.1.

**Release 1.1** (commit 3cd27c5, run clean-04) and **release 1.0** (commit
19f7211, run clean-03) stay buildable from their own commits, for example
`git checkout 3cd27c5 && make signoff`. A clean build of 19f7211 gave
release 1.0's GDS and DEF files byte for byte (run rebuild-10).

## Release 1.2 against release 1.1

Counts come from the cell-class script (`make -f flow/flow.mk
LEVEL=<level> classes`) on the routed databases, and the other figures
from each level's sign-off and the own checks (specification, sections
7.6, 10.1 and 13; [runs/top-39.rst](runs/top-39.rst) to
[runs/top-41.rst](runs/top-41.rst), [runs/clean-07.rst](runs/clean-07.rst)).

| figure | release 1.1 | release 1.2 | runs |
|---|---|---|---|
| partition hold cells (scan only, inputs, elsewhere) | 467 (19, 12, 436) | 477 (20, 12, 445) | part-26, part-28 |
| partition own cells | 21,597 | 21,725 | same |
| partition sign-off, setup SS / hold FF | +38.5 / +9.9 ps | +44.0 / +9.9 ps | clean-04, clean-07 |
| top hold cells (scan only, inputs, elsewhere) | 1,333 (52, 74, 1,207) | 1,037 (73, 46, 918) | top-37, top-41 |
| top own cells | 19,549 | 19,636 | same |
| top sign-off, setup SS / hold FF | +49.7 / +6.6 ps | +59.2 / +8.4 ps | clean-04, clean-07 |
| flat timing, setup SS / hold FF | +28.8 / +7.1 ps | +28.8 / +8.6 ps | clean-04, clean-07 |
| output minimum side, worst pin against its promise | 52.9 ps over 0 (u_part4/halo_s_tx_data[14]) | 9.9 ps inside 25 ps (u_part4/halo_s_tx_data[57]) | check of c5fded0 and of b537ea2 |
| port budgets, load / command / unload (590 ps) | 573.8 / 573.5 / 569.2 ps | 568.8 / 559.8 / 544.9 ps | clean-04, clean-07 |
| block logic cells, hold cells | 192,325, 5,069 | 193,436, 4,853 | same |
| die areas | 24,777.1 and 229,055.5 um2 | unchanged | |

What changed:

- Each unload, done and halo transmit pin has a minimum output delay of its
  own, from its earliest flat departure less the hold uncertainty and
  10 ps (`checks/min_budgets.py --only outputs`), and `make
  check-port-budgets` judges every output pin against it.
- The top's routed repair bounds the hold side of every partition output
  that must gain. Until now the bound on the outputs' late side cut their
  hold paths from the repair's view (specification, section 7.6.2).
- The repair of design rules runs again after each setup repair (two
  slews over the limit in run top-39), the top's routed hold aim is 8 ps
  (sign-off read +5.03 ps with 6 ps, run top-39), and the top's inputs are
  repaired for setup against the later reference register that flat
  timing takes (flat +23.0 ps in run top-40).

Still open:

- SRAM inputs keep 281 hold cells in each partition, and the top's links
  into its gated registers take most of the top's 918 other hold cells:
  the junctions' registers still take the clock after the partitions'
  mean (specification, section 10.1).
- The two surviving mutants of the top (16 and 24) are proved equivalent
  and listed in [signoff/pending](signoff/pending).
- Power and IR drop are estimates, because the SRAMs have typical views
  only, and the DRC deck runs on the windows that the sign-off command
  draws.

## Targets

The table gives each target of the requirements against its measured figure
in release 1.2 and the run that gave it. Run names are the rows of
[runs/runs.csv](runs/runs.csv), and sign-off runs are named by their output
folder in run clean-07 (commit 97be3ca), which made the layouts of runs
part-28 and top-41.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 888.9 ps | partition +44.0 ps; top +59.2 ps; flat (top and 8 partitions) +28.8 ps | build/signoff/dcv_part, build/signoff/dcv_top, `make check-flat-timing`, all in clean-07 |
| hold at FF | no violation | partition +9.9 ps; top +8.4 ps; flat +8.6 ps | same |
| placed setup at SS (within 5% of the period) | -44 ps or better | partition +36.0 ps, top +46.2 ps at the clock tree | part-28, top-41 (`4_1_cts` logs) |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off sdc check passes at both levels | build/signoff, clean-07 |
| modes | func, shift at 100 MHz | both timed at SS, TT and FF at both levels; shift setup +235.3 and +685.0 ps at SS | build/signoff, clean-07 |
| full scan | every flop on a chain | partition 4 chains of 1,171 to 1,172 and a ring chain of 31; top 40 port chains, none over 1,200; each shifted through on the routed netlists | `make check-scan`, clean-07 |
| clock gating | throughout | 17 gates in each partition, 48 in the top's own logic | cell classes, part-28, top-41 |
| ingest and egress budgets | 360 ps in, 400 ps out | in the top's SDC, met in its sign-off | build/signoff/dcv_top, clean-07 |
| ring port budgets | 5 ns | in both levels' SDC, met | build/signoff, clean-07 |
| partition port budgets | (own, specification section 7.6) | late side met: load 568.8, command 559.8, unload 544.9 of 590 ps; input minimum delays met by at least 12.6 ps; output promises held by at least 9.9 ps | `make check-port-budgets`, clean-07 |
| SLVT share | at most 32% of cells | partition 10.5%, top 13.1%, block 10.8% | `make check-targets`, clean-07 |
| partition utilization | 53% | 53.13% routed | part-28, build/signoff/dcv_part |
| top channels | at most 10 um | 9.72 um spine and row channels | `make check-targets`, clean-07 |
| static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.74%; top 1.81% (estimates: SRAM power from the stated figures) | build/signoff, clean-07 |
| layers | partition M1-M6, top M1-M7, M8/M9 power | partition routed on M2 to M6, top on M2 to M7 with its grid on M8 and M9 | build/signoff |
| throughput | four-iteration tile in 35,000 cycles | 34,027 cycles | bench run workload, clean-07 |
| latency ingest to farthest partition | at most 6 cycles | 3 | `make latency`, clean-07 |
| latency partition to egress | at most 6 cycles | 4 | `make latency`, clean-07 |
| halo latency, any neighbour | at most 5 cycles | 3 | `make latency`, clean-07 |
| partition size | about 26,000 cells as placed | 21,725 cells and 5,203 taps and end caps (19,196 at synthesis) | part-28 |
| top's own size | about 16,000 cells | 19,636 routed; cells by class in specification section 10 | top-41 |
| SRAMs | 81 | 81 (ten a partition and the kernel bank) | |
| kernel size | 5 to 9 taps, chosen from counted cells | 7 | taps-01 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 100% and 99.4%, mutants 29 of 30 and 17 of 20; top 99.2% and 98.6%, mutants 28 of 30 and 18 of 20 | build/signoff, clean-07 |

## Release

| release | commit | clean build | layouts | `make signoff` | `make handoff` | `--release`, partition | `--release`, top |
|---|---|---|---|---|---|---|---|
| 1.2 | 97be3ca | clean-07 | part-28, top-41 | SIGNOFF PASS at both levels, every own check | PASS, 17 views, 0 faults (at a74f987, documents only) | SIGNOFF PASS, 29 passed, 40 min | SIGNOFF PASS, 30 passed, 79 min |
| 1.1 | 3cd27c5 | clean-04 | part-26, top-37 | SIGNOFF PASS at both levels, every own check of that commit | PASS, 17 views, 0 faults | SIGNOFF PASS, 29 passed, 41 min | SIGNOFF PASS, 30 passed, 75 min |
| 1.0 | 19f7211 | clean-03 | part-15, top-22 | SIGNOFF PASS at both levels, every own check | PASS, 17 views, 0 faults | SIGNOFF PASS, 29 passed, 21 min | SIGNOFF PASS, 30 passed, 42 min |

Release 1.2 is the RTL, constraints and flow of commit 97be3ca. Its
release runs ran on the layouts that run clean-07 made again byte for byte
(DEF and GDS checksums compared), beside other runs, so their times are
longer than unshared runs'. The top's ran in the main checkout at 97be3ca
on the layout of run top-41, with the partition's sign-off of run part-28.
The partition's ran on the layout of run part-28 in a checkout of b537ea2,
whose partition constraints and configuration equal those of 97be3ca. The
later commits change only steps of the routed repair that the partition
does not take, and its layout came out byte for byte the same. Their status
lines are in
[runs/signoff/release-1.2_dcv_part.txt](runs/signoff/release-1.2_dcv_part.txt)
and [runs/signoff/release-1.2_dcv_top.txt](runs/signoff/release-1.2_dcv_top.txt),
and the hand-off checksums in [runs/clean-07.rst](runs/clean-07.rst).

Release 1.1's figures: partition setup +38.5 ps and hold +9.9 ps, top
+49.7 and +6.6 ps, flat +28.8 and +7.1 ps (run clean-04,
[runs/clean-04.rst](runs/clean-04.rst)); its release runs' status lines
are in [runs/signoff/release-1.1_dcv_part.txt](runs/signoff/release-1.1_dcv_part.txt)
and [runs/signoff/release-1.1_dcv_top.txt](runs/signoff/release-1.1_dcv_top.txt).
Release 1.0's figures: partition setup +29.3 ps and hold +10.3 ps, top
+79.0 and +10.7 ps, flat +28.3 and +10.3 ps, die areas 24,999.7 and
231,046 um2 (run clean-03, [runs/clean-03.rst](runs/clean-03.rst)). Its
release runs ran on copies of run clean-02's build folder, whose layouts
equal those of clean-03; their status lines are in
[runs/signoff/release_dcv_part.txt](runs/signoff/release_dcv_part.txt) and
[runs/signoff/release_dcv_top.txt](runs/signoff/release_dcv_top.txt).

## Use

`make test` runs the model's tests and the tests of the project's own checks
(pytest, under 30 s). Other targets:

| target | what it runs |
|---|---|
| `make unit` | unit benches of the datapath, the partition and the top's units |
| `make bench`, `make latency` | the top-level bench and the latency bench in the simulator |
| `make part-final`, `make part-gds`, `make part-views` | the partition from synthesis to GDS and its LEF and Liberty views |
| `make top-final`, `make top-gds` | the top with its eight partitions |
| `make check-scan check-reset check-flat-timing check-port-budgets check-targets` | the project's own checks (`checks/README.rst`) |
| `make check-clock-arrival` | clock arrival at each level's port registers at SS, TT and FF, from the sign-off runs' SPEF |
| `make bus-plan pin-order doc-images` | the bus plan, pin orders and layout pictures of `doc/`, from the routed layouts (the bus plan also from the flat timing of `make check-flat-timing`) |
| `make signoff` | both layouts, both sign-off runs and every own check, in that order |
| `make release` | `make signoff`, then both sign-off runs with the release bars, into `build/signoff-release/` |
| `make handoff` | builds the hand-off views and collects them into `build/handoff/` (below) |

Every stage saves its database under `build/<level>/` and reruns only when
the checksums of its inputs change. `build/` may be a link to a larger
disk.

Sign-off is the installed `signoff` command, which the project needs:
`signoff run signoff/dcv_part.toml`, then `signoff run signoff/dcv_top.toml`.
Items not met yet stand in [signoff/pending](signoff/pending). The tools that
synthesize, place and route, simulate and check equivalence, their versions
and the steps that each runs are described in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.

## Hand-off

`make handoff` builds every view through the flow's own targets, as `make
signoff` does, but does not run sign-off again. It copies the views into
`build/handoff/`, writes `MANIFEST` and checks the folder. The folder
contains the following files.

| file | contents |
|---|---|
| `dcv_top.gds`, `dcv_part.gds` | layouts; the top holds eight partitions, four MY and four R0 |
| `dcv_part.lef` | abstract of the partition |
| `dcv_part_slow.lib`, `_typical.lib`, `_fast.lib` | timing views of the partition at SS, TT and FF |
| `dcv_top.v`, `dcv_part.v` | routed netlists, without taps and fillers |
| `dcv_top.spef`, `dcv_part.spef` | extracted wires of each level, for every corner |
| `dcv_top.func.sdc`, `dcv_top.shift.sdc`, `dcv_part.func.sdc`, `dcv_part.shift.sdc` | standalone constraints of each level and mode |
| `dcv_part.port_budgets.toml` | the partition's port budgets |
| `bus_plan.rst`, `pin_order.rst` | bus plan and pin orders |
| `MANIFEST` | sign-off verdicts, corners of the SPEF files, checksum and size of every file |

The committed constraints take their port reference from the sign-off
command's helper, which integration will not have. The hand-off SDC of each
level and mode is therefore written back by a timing session of the routed
level at SS, TT and FF (`flow/standalone_sdc.tcl`), with every port delay
counted from a reference pin, the register whose clock arrives nearest the
mean at all three corners. A second session reads that file with `source`
refused and must time every data port at every corner within 0.1 ps of the
committed constraints (`make part-sdc top-sdc`). Sign-off chooses its
reference register in one session a corner, so its register can differ
from the hand-off's.

The ASAP7 platform has one extraction rule set (`rcx_patterns.rules`), so
one SPEF of each level serves the slow, typical and fast corners alike, and
the manifest says so. It is the flow's own extraction of the final layout,
from which the partition's timing views are also made.

`MANIFEST` records each level's verdict from `build/signoff/<level>/report.json`
and how many of the files that sign-off judged are unchanged since, and
`make handoff` fails where a report is missing. `flow/handoff_check.py` then
fails on a missing or empty view, on an SDC that sources a file or names
`/opt`, on a top GDS without exactly four MY and four R0 partition
instances, and on a file that differs from its checksum.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds simulation models of the macros |
| `tb/` | top-level testbench and latency bench |
| `model/`, `tests/` | bit-exact Python model, its tests, the bench's case files (`tests/cases/`, generated by `tests/gen_cases.py`) and unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and ECO scripts |
| `checks/` | the project's own checks beside sign-off |
| `signoff/`, `designs/` | sign-off configuration, locked limits and design descriptions |
| `doc/` | specification, interface, design review, bus plan and pin orders |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
