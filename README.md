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

**Release 1.0** (commit 19f7211) is routed to GDS at full size and **signed
off** at both levels, as described below. Release 1.0 is rebuilt from its
own commit: `git checkout 19f7211 && make signoff`.

The current flow on `main` carries the area recovery planned as **release
1.1** (see "Area recovery" below). Its partition (run part-26) and its top
(run top-37, 29 checks with drc) each give SIGNOFF PASS, and the top passes
flat timing and every port budget. Release 1.1 is **not declared** until
`make signoff` from a clean checkout of the current flow, `make handoff`
and `signoff run --release` have passed on it.

For release 1.0, `make
signoff` on a clean checkout of commit 19f7211 with an empty `build/` (run
clean-03, [runs/clean-03.rst](runs/clean-03.rst)) built both levels, ran the
whole `signoff run` of each in both modes at SS, TT and FF and then the
project's own checks. It ended in SIGNOFF PASS on the partition `dcv_part`
(run part-15, excerpt in [runs/signoff/dcv_part.txt](runs/signoff/dcv_part.txt))
and on the top `dcv_top` with its eight partitions (run top-22, excerpt in
[runs/signoff/dcv_top.txt](runs/signoff/dcv_top.txt)). Flat timing of the
top with its eight partitions and extracted wires passes in both modes at
SS and FF, the partition's port budgets hold against it, and every own
check passes. The RTL is frozen since commit a2df015 (one later change,
listed in the specification's section 14). Figures below are from the RTL
of commit 327ba9c, the flow of commit 19f7211 and the runs named.

Closed since the first pass (runs part-14, part-15, top-17 to top-22):

- The partition's inputs no longer take hold cells ahead of routing, whose
  estimates put the port registers' clocks up to 15 ps late
  ([runs/part-14.rst](runs/part-14.rst)). After the routed repair, each
  input gives back the hold cells that its slack can spare: the 119 spine
  inputs hold 206 cells in place of 296, none three or more
  ([runs/part-15.rst](runs/part-15.rst)). The partition's sign-off setup
  rose from +4.4 (part-13) to +29.3 ps. The top, laid out again on it,
  reads +79.0 ps in place of +33.8 ps (top-21), from a new layout of its
  own logic ([runs/top-22.rst](runs/top-22.rst)).
- The top's hold repair behind the global route reads the placement
  estimate, the spine stations are bound to their places, and the top's own
  cells fell from 22,719 (top-16) to 20,928. The unload bus's outside part
  is 539.2 of its 590 ps ([runs/top-17.rst](runs/top-17.rst),
  [runs/top-22.rst](runs/top-22.rst)).
- The top's four surviving mutants of run top-16 are caught (22 and 25) or
  proved equivalent (16 and 24) (specification, section 13).

Still open, and listed in the specification's section 13 and in
[signoff/pending](signoff/pending):

- Top mutants 16 and 24 survive the bench because no port can show them,
  and stand in the pending list with their proofs. Mutant 24 is proved in
  three parts whose joins are read from the RTL, and with `scan_en` low
  only. The sign-off runs' other survivors pass their bars and are listed
  in `build/signoff/<level>/mutants/mutants.csv` (the partition's 1, 92, 95
  and 108, the top's 100 and 107).
- The give-back walks only chains of buffers from an input. Cells behind a
  gate stay: the partition's worst setup path, `ld_valid` (+29.3 ps),
  holds an HB3 and an HB1 after an AND gate. At the top it is left off,
  where it would free 7 of the 39 cells on its inputs (runs/part-15.rst,
  section 4). 1,814 of the top's 2,557 hold cells sit on scan chains,
  whose order does not follow the clock tree.
- The top's DRC runs on 478 of its 2,387 windows, as the sign-off command
  draws them. Power and drop are estimates, because the SRAMs have typical
  views only.

## Area recovery (current flow, not released)

The current flow removes hold cells at their causes and shrinks the
partition to the specification's 53% utilization (specification, sections
7.2, 7.6, 9.1 and 10.1). Counts come from the cell-class script
(`make -f flow/flow.mk LEVEL=<level> classes`) on the routed databases.

| figure | release 1.0 | current flow | runs |
|---|---|---|---|
| partition outline | 145.584 x 171.720 um, 24,999.7 um2 | 144.288 x 171.720 um, 24,777.1 um2 | part-15, part-26 |
| partition utilization | 53.04% | 53.12% | same |
| partition hold cells (scan only, inputs, elsewhere) | 1,963 (919, 350, 694) | 467 (19, 12, 436) | same |
| partition own cells | 23,210 | 21,597 | same |
| partition sign-off, setup SS / hold FF | +29.3 / +10.3 ps, SIGNOFF PASS | +38.5 / +9.9 ps, SIGNOFF PASS | clean-03, part-26 ([runs/signoff/part-26.txt](runs/signoff/part-26.txt)) |
| top outline | 300.888 x 767.880 um, 231,046 um2 | 298.296 x 767.880 um, 229,055.5 um2 | top-22, top-37 |
| top hold cells (scan only, inputs, elsewhere) | 2,557 (1,796, 46, 715) | 1,283 (55, 75, 1,153) in top-36 | top-22, top-36 |
| top own cells | 20,928 | 19,549 | top-22, top-37 |
| top sign-off, setup SS / hold FF | +79.0 / +10.7 ps, SIGNOFF PASS | +49.7 / +6.6 ps, SIGNOFF PASS | clean-03, top-37 ([runs/signoff/top-37.txt](runs/signoff/top-37.txt)) |
| flat timing, setup SS / hold FF | +28.3 / +10.3 ps | +28.8 / +7.1 ps | clean-03, top-37 |
| port budgets, load / command / unload (590 ps) | 548.1 / 507.5 / 539.2 ps | 573.8 / 573.5 / 569.2 ps, all within | clean-03, top-37 |

What landed:

- Scan chains are ordered along the built clock tree (`flow/scan_order.tcl`):
  scan-only hold cells fell from 919 to 19 in the partition and from 1,796
  to 55 in the top.
- The partition's spine and halo inputs have minimum input delays per pin,
  derived from flat timing (`checks/min_budgets.py`), and
  `make check-port-budgets` judges them pin by pin. The partition's input
  hold cells fell from 350 to 12.
- The partition outline is derived again at 53%, each SRAM's clock buffer
  stands beside its SRAM (the partition's view then states a clock tree path
  of 106.6 ps), and the top routes on it.
- The top's repair holds every partition pin 10 ps inside its budget, from
  flat timing of its own routed stages with the routed partition
  (`flow/budget_guard.py`, specification section 7.6.2). Without it the
  load and unload buses took 608.7 and 612.9 ps of their 590 ps (run top-33).
- The top takes a third repair round on its own extraction, and its
  detailed route keeps clear of the partitions' grid via stacks at their
  top and bottom edges (runs top-36 and top-37).
- The global route deletes its congestion report before each call, since
  the router writes none where no edge is over capacity; a fresh `build/`
  stopped at the partition's global route without this (CI on 558ce19).

Still open:

- Release 1.1 needs `make signoff` from a clean checkout, `make handoff`
  and `signoff run --release` at both levels on the current flow.
  `runs/signoff.csv` holds the figures of the recorded runs part-26 and
  top-37.
- SRAM inputs keep 293 hold cells in each partition, and the top's links
  into its gated registers and the partitions' minimum input delays take
  most of the top's 1,153 other hold cells (specification, section 10.1).
- The integration notes and the hand-off describe release 1.0. The bus
  plan, pin orders and layout pictures are drawn from run top-37.

## Targets

The targets below are those of release 1.0.

The table gives each target of the requirements against its measured figure
and the run that gave it. Run names are the rows of
[runs/runs.csv](runs/runs.csv), sign-off runs are named by their output
folder, and bench figures come from `signoff run signoff/dcv_top.toml --only
lock,design,bench`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 888.9 ps | partition +29.3 ps; top +79.0 ps; flat (top and 8 partitions) +28.3 ps | build/signoff/dcv_part (part-15), build/signoff/dcv_top (top-22), `make check-flat-timing`, all in clean-03 |
| hold at FF | no violation | partition +10.3 ps; top +10.7 ps; flat +10.3 ps | same |
| placed setup at SS (within 5% of the period) | -44 ps or better | partition +27.4 ps, top +29.4 ps at the clock tree | part-15, top-22 |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off sdc check passes at both levels | build/signoff |
| modes | func, shift at 100 MHz | both timed at SS, TT and FF at both levels | build/signoff |
| full scan | every flop on a chain | partition 4 chains of 1,171 to 1,172 and a ring chain of 31; top 40 port chains, none over 1,200; each shifted through on the routed netlists | `make check-scan` |
| clock gating | throughout | 17 gates in each partition, 48 in the top's own logic | synthesis |
| ingest and egress budgets | 360 ps in, 400 ps out | in the top's SDC, met in its sign-off | build/signoff/dcv_top |
| ring port budgets | 5 ns | in both levels' SDC, met | build/signoff |
| partition port budgets | (own, specification section 7.6) | 590, 620 and 440 ps on the spine buses, reset and halo inputs, 400 ps elsewhere; flat timing within them: unload 539.2 of 590 ps (572.8 in run top-16), closest the halo transmit outputs at 371.5 of 400 ps | `make check-port-budgets` in clean-03 |
| SLVT share | at most 32% of cells | partition 9.2%, top 16.6%, block 9.9% | `make check-targets` in clean-03 |
| partition utilization | 53% | 53.04% routed | part-15, build/signoff/dcv_part |
| top channels | at most 10 um | 9.72 um spine and row channels | `make check-targets` |
| static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.86%; top 1.70% (estimates: SRAM power from the stated figures) | build/signoff (part-15, top-22) |
| layers | partition M1-M6, top M1-M7, M8/M9 power | partition routed on M2 to M6, top on M2 to M7 with its grid on M8 and M9 | build/signoff |
| throughput | four-iteration tile in 35,000 cycles | 34,027 cycles | bench run workload |
| latency ingest to farthest partition | at most 6 cycles | 3 | `make latency` |
| latency partition to egress | at most 6 cycles | 4 | `make latency` |
| halo latency, any neighbour | at most 5 cycles | 3 | `make latency` |
| partition size | about 26,000 cells as placed | 23,210 cells and 5,203 taps and end caps (19,196 at synthesis) | part-15 |
| top's own size | about 16,000 cells | 20,928 routed (22,719 in run top-16), planned at about 21,000; cells by class in specification section 10 | top-22 |
| SRAMs | 81 | 81 (ten a partition and the kernel bank) | |
| kernel size | 5 to 9 taps, chosen from counted cells | 7 | taps-01 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 100% and 99.4%, mutants 29 of 30 and 17 of 20; top 99.2% and 98.6%, mutants 28 of 30 and 18 of 20 | build/signoff (clean-03) |

## Release

Release 1.0 is the RTL, constraints and flow of commit 19f7211, from which
`make signoff` on a clean checkout gave the figures above (run clean-03).
Later commits change only documents and run records. Both levels pass the
release bars of the sign-off command (`signoff run signoff/NAME.toml
--release`) on these layouts, run on copies of the build folder of run
clean-02, whose layouts equal those of clean-03.

| level | release run | verdict | time |
|---|---|---|---|
| `dcv_part` | build/signoff-release/dcv_part, -j 4 | SIGNOFF PASS, 29 checks passed | 21 min |
| `dcv_top` | build/signoff-release/dcv_top, -j 6 | SIGNOFF PASS, 30 checks passed | 42 min |

The status lines are in
[runs/signoff/release_dcv_part.txt](runs/signoff/release_dcv_part.txt) and
[runs/signoff/release_dcv_top.txt](runs/signoff/release_dcv_top.txt). The
hand-off folder of the release is described below, with the checksums of
its files in [runs/clean-03.rst](runs/clean-03.rst).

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
