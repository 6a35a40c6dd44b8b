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

**Release 1.4** is release 1.3 with ECO 2 in the top (specification,
section 17). Through a core reset the ring's copies of `STATUS`, `ERROR`
and `TILES` could keep their old values up to the release, depending on
where in the core's status send period the reset landed. The status
sender's period and toggle now take the ring reset, through a synchronizer
of their own, and a core reset leaves them running, so the core's reset
values reach the ring within 24 `ring_clk` periods. The frozen design is
release 1.2 (commit 97be3ca), which `make` rebuilds byte for byte. ECO 1
(the estimate floor, [eco/eco1.patch](eco/eco1.patch), section 16) stays
in the partition, and ECO 2's RTL and bench changes are one patch,
[eco/eco2.patch](eco/eco2.patch), which `make eco2-src` applies to a copy
of ECO 1's patched sources under `build/eco2/src`. ECO 2 is a scripted
stage on the frozen routed top ([flow/eco2.mk](flow/eco2.mk),
[flow/eco2_stages.mk](flow/eco2_stages.mk)): the patched top is
synthesized and compared with the frozen synthesis at every register,
clock gate, SRAM and output (20 registers change and 2 are new), and the
cone of 25 gates and 2 flops is copied in, with 27 dead cells removed and
78 nets routed again. The top's pins, clock tree and placed cells are
unchanged, and the partition is the ECO 1 partition of release 1.3.

Both levels of release 1.4 are **signed off** in run eco-02
([runs/eco-02.rst](runs/eco-02.rst)): SIGNOFF PASS at `dcv_part_eco1`
([runs/signoff/eco-02_dcv_part_eco1.txt](runs/signoff/eco-02_dcv_part_eco1.txt))
and at `dcv_top_eco2`
([runs/signoff/eco-02_dcv_top_eco2.txt](runs/signoff/eco-02_dcv_top_eco2.txt)),
and every own check passed on the ECO layouts (`make checks-eco2`,
`make top-eco2-equiv`). The clean build of run clean-09
([runs/clean-09.rst](runs/clean-09.rst)) made every layout again byte for
byte and gave the same verdicts, and both levels pass the release bars.

## Release 1.4 against release 1.3

The figures of release 1.3 come from run eco-01, and those of release 1.4
from run eco-02. Slacks are in ps.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| top cells added, removed, resized, moved | 0, 0, 0, 0 | 27, 27, 0, 0 |
| top nets rerouted | 0 | 122 |
| top pins, outline, clock tree, placement of the frozen cells | as release 1.2 | as release 1.2 (sign-off frozen check) |
| partition | ECO 1 | ECO 1, unchanged |
| top's flow report, setup SS / hold FF | +60.3 / +8.6 | +46.5 / +8.6 |
| top sign-off, setup SS / hold FF | +59.2 / +8.4 | +59.2 / +8.4 |
| top sign-off, shift setup SS | +685.0 | +643.2 (the new crossing) |
| partition sign-off, setup SS / hold FF | +44.0 / +9.9 | +44.0 / +9.9 |
| flat timing, setup SS / hold FF | +28.8 / +8.6 | +28.9 / +8.6 |
| top power at the workload, IR drop | 546.3 mW, 1.81% | 546.3 mW, 1.81% |
| top mutants caught, all and control | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| first 0 read after a core reset (bench run core_reset_status on each RTL) | never, at 6 of 16 points | 9.2 to 16.0 ring periods |

Still open:

- Survivors 100, 108 and 25 of the top's draw are caught by no bench run
  and are not proved equivalent; 25, the status receiver's warm-up one
  edge shorter, is new, because ECO 2 resets the status sender with the
  ring. They stand in [signoff/pending](signoff/pending), as do the two
  survivors proved equivalent (16 and 24).
- The legalizer placed one ECO inverter (`eco2_cell11`) 74.6 um from its
  target, since the spine has no free site near `dcv_top_regs` with the
  frozen cells locked. Its path reads +60.2 ps at sign-off.
- The ECO top's final netlist is proved against the patched RTL from a
  reset of both domains; in the mode that covers every power-up the
  checker gave no answer (tools/README.rst, section 8).
- SRAM inputs keep 281 hold cells in each partition, and the junctions'
  registers still take the clock after the partitions' mean
  (specification, section 10.1).
- Power and IR drop are estimates, because the SRAMs have typical views
  only, and the DRC deck runs on the windows that the sign-off command
  draws.

## Targets

The table gives each target of the requirements against its measured figure
in release 1.4 and the run that gave it. Run names are the rows of
[runs/runs.csv](runs/runs.csv). Sign-off runs are named by their output
folder in run eco-02, and the own checks by their make target on the ECO
layouts (`make checks-eco2`, results in `build/checks-eco2`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 888.9 ps | partition +44.0 ps; top +59.2 ps; flat (top and 8 ECO partitions) +28.9 ps | build/signoff/dcv_part_eco1, build/signoff/dcv_top_eco2, check-flat-timing, all in eco-02 |
| hold at FF | no violation | partition +9.9 ps; top +8.4 ps; flat +8.6 ps | same |
| placed setup at SS (within 5% of the period) | -44 ps or better | partition +36.0 ps, top +46.2 ps at the clock tree (frozen stages) | part-28, top-41 (`4_1_cts` logs) |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off sdc check passes at both levels | build/signoff, eco-02 |
| modes | func, shift at 100 MHz | both timed at SS, TT and FF at both levels; shift setup +235.3 and +643.2 ps at SS | build/signoff, eco-02 |
| full scan | every flop on a chain | partition 4 chains of 1,171 to 1,172 and a ring chain of 31; top 40 port chains, none over 1,200; each shifted through on the ECO netlists. The 2 synchronizer flops of ECO 2 are on no chain | check-scan, eco-02 |
| clock gating | throughout | 17 gates in each partition, 48 in the top's own logic (unchanged by the ECOs) | cell classes, part-28, top-41 |
| ingest and egress budgets | 360 ps in, 400 ps out | in the top's SDC, met in its sign-off | build/signoff/dcv_top_eco2, eco-02 |
| ring port budgets | 5 ns | in both levels' SDC, met | build/signoff, eco-02 |
| partition port budgets | (own, specification section 7.6) | late side met: load 568.8, command 559.8, unload 544.9 of 590 ps; input minimum delays met by at least 12.6 ps; output promises held by at least 9.9 ps | check-port-budgets, eco-02 |
| SLVT share | at most 32% of cells | partition 10.5%, top 13.1%, block 10.8% | check-targets, eco-02 |
| partition utilization | 53% | 53.14% routed | build/signoff/dcv_part_eco1, eco-02 |
| top channels | at most 10 um | 9.72 um spine and row channels | check-targets, eco-02 |
| static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.74%; top 1.81% (estimates: SRAM power from the stated figures) | build/signoff, eco-02 |
| layers | partition M1-M6, top M1-M7, M8/M9 power | partition routed on M2 to M6, top on M2 to M7 with its grid on M8 and M9 | build/signoff, eco-02 |
| throughput | four-iteration tile in 35,000 cycles | 34,027 cycles | bench run workload, eco-02 |
| latency ingest to farthest partition | at most 6 cycles | 3 | check-targets (latency bench on the patched RTL), eco-02 |
| latency partition to egress | at most 6 cycles | 4 | same |
| halo latency, any neighbour | at most 5 cycles | 3 | same |
| partition size | about 26,000 cells as placed | 21,731 cells and 5,203 taps and end caps (19,403 at the synthesis of the patched RTL, 19,196 of the frozen) | eco-01 |
| top's own size | about 16,000 cells | 19,636 routed; cells by class in specification section 10 | top-41 |
| SRAMs | 81 | 81 (ten a partition and the kernel bank) | |
| kernel size | 5 to 9 taps, chosen from counted cells | 7 | taps-01 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 100% and 99.4%, mutants 29 of 30 and 17 of 20; top 99.2% and 98.6%, mutants 27 of 30 and 18 of 20 | build/signoff, eco-02 |
| ECO size (partition) | at most 30 cells added, removed and resized, none moved, 200 nets rerouted | 7, 1, 0, 0 and 25 | build/signoff/dcv_part_eco1, eco-02 |
| ECO size (top) | at most 40 cells added and removed, none resized or moved, 200 nets rerouted | 27, 27, 0, 0 and 122 | build/signoff/dcv_top_eco2, eco-02 |

## Release

| release | commit | clean build | layouts | `make signoff` | `make handoff` | `--release`, partition | `--release`, top |
|---|---|---|---|---|---|---|---|
| 1.4 | 5b58cce | clean-09 | eco-02 on part-28, top-41 and eco-01 | SIGNOFF PASS at `dcv_part_eco1` and `dcv_top_eco2`, every own check | PASS, 17 views, 0 faults | SIGNOFF PASS, 30 passed, 22 min | SIGNOFF PASS, 31 passed, 31 min |
| 1.3 | 2f77fae | clean-08 | eco-01 on part-28 and top-41 | SIGNOFF PASS at both ECO levels, every own check (at 0c0dcaf) | PASS, 17 views, 0 faults | SIGNOFF PASS, 30 passed, 42 min | SIGNOFF PASS, 31 passed, 97 min |
| 1.2 | 97be3ca | clean-07 | part-28, top-41 | SIGNOFF PASS at both levels, every own check | PASS, 17 views, 0 faults (at a74f987, documents only) | SIGNOFF PASS, 29 passed, 40 min | SIGNOFF PASS, 30 passed, 79 min |
| 1.1 | 3cd27c5 | clean-04 | part-26, top-37 | SIGNOFF PASS at both levels, every own check of that commit | PASS, 17 views, 0 faults | SIGNOFF PASS, 29 passed, 41 min | SIGNOFF PASS, 30 passed, 75 min |
| 1.0 | 19f7211 | clean-03 | part-15, top-22 | SIGNOFF PASS at both levels, every own check | PASS, 17 views, 0 faults | SIGNOFF PASS, 29 passed, 21 min | SIGNOFF PASS, 30 passed, 42 min |

Release 1.4 is the RTL, patches, constraints and flow of commit 5b58cce.
Run clean-09 ([runs/clean-09.rst](runs/clean-09.rst)) built it with `make
signoff` from an empty build folder in 72 minutes, after two earlier calls had stopped on
faults of the flow's make rules (fixed in 1b29062 and 5b58cce). Every
layout equals run eco-02's byte for byte, and both levels gave SIGNOFF
PASS with every own check. The release runs ran in the main checkout at 7862a4a on the
layouts of run eco-02, and `make handoff` there wrote 17 views with 0
faults. Their status lines are in
[runs/signoff/release-1.4_dcv_part_eco1.txt](runs/signoff/release-1.4_dcv_part_eco1.txt)
and [runs/signoff/release-1.4_dcv_top_eco2.txt](runs/signoff/release-1.4_dcv_top_eco2.txt).

Release 1.3 is the RTL, patch, constraints and flow of commit 2f77fae.
Run clean-08 ([runs/clean-08.rst](runs/clean-08.rst)) built it from an
empty build folder in three calls: the first stopped at the ECO's patch
stage, whose stamp read the cone before any rule had made it (fixed in
1a733c4), and `make signoff` at 0c0dcaf then found every layout stage up to
date and passed. All layouts equal those of run eco-01 and, for the frozen
levels, of run clean-07, byte for byte. The release runs ran in the main
checkout at 0c0dcaf on the layouts of run eco-01; commit 2f77fae changes
only the order of `make signoff`'s steps. Their status lines are in
[runs/signoff/release-1.3_dcv_part_eco1.txt](runs/signoff/release-1.3_dcv_part_eco1.txt)
and [runs/signoff/release-1.3_dcv_top_eco1.txt](runs/signoff/release-1.3_dcv_top_eco1.txt).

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

`make test` runs the model's tests, the tests of the project's own checks
and those of the ECOs' cone comparison (pytest, about 20 s). Other targets:

| target | what it runs |
|---|---|
| `make unit` | unit benches of the datapath, the partition and the top's units |
| `make bench`, `make latency` | the top-level bench and the latency bench in the simulator, on the frozen RTL |
| `make part-final`, `make part-gds`, `make part-views` | the frozen partition from synthesis to GDS and its LEF and Liberty views |
| `make top-final`, `make top-gds` | the frozen top with its eight partitions |
| `make eco1-src` | the patched copy of the sources in `build/eco1/src` |
| `make eco1-cone-check` | both RTLs synthesized and compared: only `out_estimate[0]` may differ |
| `make part-eco1`, `make top-eco1` | ECO 1 on the routed partition, its views and GDS, and the top's GDS merged again |
| `make part-eco1-equiv` | the ECO partition's final netlist against the patched RTL |
| `make checks-eco1`, `make check-top-layout` | the project's own checks on the layouts of release 1.3 (`checks/README.rst`) |
| `make eco2-src` | the patched copy of ECO 2 in `build/eco2/src`, on top of ECO 1's |
| `make eco2-cone-check` | both top RTLs synthesized and compared: only the status sender's 20 registers may differ, and 2 flops are new |
| `make top-eco2`, `make top-eco2-equiv` | ECO 2 on the routed top, its GDS with the ECO 1 partition, and its final netlist against the patched RTL |
| `make checks-eco2` | the project's own checks on the ECO 1 partition and the ECO 2 top |
| `make check-scan check-reset check-flat-timing check-port-budgets check-targets check-clock-arrival` | the same checks on the frozen layouts |
| `make bus-plan pin-order doc-images` | the bus plan, pin orders and layout pictures of `doc/`, from the layouts of release 1.4 (the bus plan also from the flat timing of `make checks-eco2`) |
| `make signoff` | the frozen levels, both ECOs, the sign-off runs of `dcv_part_eco1` and `dcv_top_eco2` and every own check on their layouts |
| `make signoff-frozen` | the frozen levels' own sign-off runs, as release 1.2 ran them |
| `make release` | `make signoff`, then both sign-off runs with the release bars, into `build/signoff-release/` |
| `make handoff` | builds the hand-off views of release 1.4 and collects them into `build/handoff/` (below) |

The top of release 1.3 (`make top-eco1`, `make checks-eco1`, `make
check-top-layout` and `signoff/dcv_top_eco1.toml`) is no longer part of
the release. Its targets stay in the tree, outside `make signoff` and the
checks of every landing, and run as release 1.3 ran them at commit
2f77fae.

Every stage saves its database under `build/<level>/` and reruns only when
the checksums of its inputs change. `build/` may be a link to a larger
disk.

Sign-off is the installed `signoff` command, which the project needs:
`signoff run signoff/dcv_part_eco1.toml`, then `signoff run
signoff/dcv_top_eco2.toml` for release 1.4 (`signoff/dcv_top_eco1.toml`
judges the top of release 1.3, and `signoff/dcv_part.toml` and
`signoff/dcv_top.toml` the frozen levels).
Items not met yet stand in [signoff/pending](signoff/pending). The tools that
synthesize, place and route, simulate and check equivalence, their versions
and the steps that each runs are described in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.

## Hand-off

`make handoff` builds every view through the flow's own targets, as `make
signoff` does, but does not run sign-off again. It copies the views of the
ECO 1 partition and the ECO 2 top into `build/handoff/`, writes `MANIFEST`
and checks the folder. The partition's views are those of release 1.3, its
LEF that of release 1.2, byte for byte; the top's GDS, netlist, SPEF and
standalone constraints are new (integration notes, section 9). The folder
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
| `rtl/` | SystemVerilog RTL of release 1.2, one module per file; `rtl/models/` holds simulation models of the macros |
| `eco/` | ECO 1 as one patch of the RTL, model, case generator, cases and bench, and ECO 2 as one patch of the RTL and bench |
| `tb/` | top-level testbench and latency bench |
| `model/`, `tests/` | bit-exact Python model, its tests, the bench's case files (`tests/cases/`, generated by `tests/gen_cases.py`), unit benches, and patches on which the ECOs' cone checks must fail (`tests/eco/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and ECO scripts |
| `checks/` | the project's own checks beside sign-off |
| `signoff/`, `designs/` | sign-off configuration, locked limits and design descriptions |
| `doc/` | specification, interface, design review, bus plan and pin orders |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
