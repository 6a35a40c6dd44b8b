#!/usr/bin/env python3
# ============================================================================
# reset_x.py   Four-state reset simulation of RTL and synthesized netlists
# ============================================================================

import argparse
import re
from pathlib import Path

from common import (BUILD, ROOT, CheckError, cell_models, design_files, existing, level_setting, macro_models,
                    main_guard, run, shown, sim_threads, tool)

# Alone, a partition's reset passes only its own port register.
PARTITION_DEPTH = 1
HOLD_RING_EDGES = 12
RUN_RING_EDGES = 300
CORE_PER_RING = 10000 / 889


def reset_depths(level, source):
    if level == "dcv_part":
        return PARTITION_DEPTH, PARTITION_DEPTH
    text = existing(source / "rtl" / "dcv_pkg.sv", "package").read_text()
    depths = []
    for name in ("RST_CORE_DEPTH", "RST_RING_DEPTH"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise CheckError(f"rtl/dcv_pkg.sv sets no {name}")
        depths.append(int(match.group(1)))
    return tuple(depths)


def sources(level, source, work, rtl, netlists):
    macros = level_setting("dcv_part", "MACROS")
    if level == "dcv_top":
        macros += level_setting("dcv_top", "MACROS")
    bench = [ROOT / "checks" / "reset_x_tb.sv"]
    models = macro_models(macros, source)
    if rtl:
        return bench + [existing(source / "tb" / "dcv_icg_model.sv", "clock-gate model")] + models + rtl
    return bench + cell_models(work / "cells") + models + [existing(path, "netlist") for path in netlists]


def read_result(log, depths):
    """Edges checked and unknowns seen; a line that is not the bench's fails the run."""
    result, unknowns, released = None, [], False
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("RESET UNKNOWN "):
            unknowns.append(text[len("RESET UNKNOWN "):])
        elif re.fullmatch(r"RESET RELEASE \d+ core_edge \d+ ring_edge \d+", text):
            released = True
        elif (match := re.fullmatch(r"RESET EDGES core (\d+) (\d+) ring (\d+) (\d+) unknown (\d+)", text)):
            result = [int(value) for value in match.groups()]
        else:
            raise CheckError(f"{log}:{number}: unparsed line '{line}'")
    if result is None or not released:
        raise CheckError(f"{log}: the simulation did not finish")
    core_edges, core_checked, ring_edges, ring_checked, unknown = result
    # The run may end between an edge and its sample.
    if core_checked < core_edges - depths[0] - 1 or ring_checked < ring_edges - depths[1] - 1:
        raise CheckError(f"{log}: checked {core_checked} of {core_edges} core and {ring_checked} of {ring_edges} ring edges")
    if ring_edges < HOLD_RING_EDGES + RUN_RING_EDGES or core_edges < int(ring_edges * CORE_PER_RING) - 2:
        raise CheckError(f"{log}: the run ended early, after {core_edges} core and {ring_edges} ring edges")
    return core_checked, ring_checked, unknown, unknowns


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", choices=["dcv_part", "dcv_top"])
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="the level's synthesized netlist (default: build/<level>/synth.v)")
    parser.add_argument("--part-netlist", help="the partition's netlist (default: build/dcv_part/synth.v)")
    parser.add_argument("--top-netlist", help="the top's netlist (default: build/dcv_top/synth.v)")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder of the designs, RTL and testbench models (default: the checkout)")
    parser.add_argument("--work", default=BUILD / "checks" / "reset")
    arguments = parser.parse_args()

    work = Path(arguments.work) / f"{arguments.level}_{arguments.view}"
    work.mkdir(parents=True, exist_ok=True)
    depths = reset_depths(arguments.level, arguments.source)
    own = {"dcv_part": arguments.part_netlist, "dcv_top": arguments.top_netlist}
    own[arguments.level] = own[arguments.level] or arguments.netlist

    design, rtl, netlists = None, [], []
    if arguments.view == "rtl":
        design, rtl = design_files(arguments.source, arguments.level)
    else:
        netlists.append(Path(own["dcv_part"] or BUILD / "dcv_part" / "synth.v"))
        if arguments.level == "dcv_top":
            netlists.append(Path(own["dcv_top"] or BUILD / "dcv_top" / "synth.v"))
    files = sources(arguments.level, arguments.source, work, rtl, netlists)
    file_list = work / "reset_x.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    command = tool("SIM") + ["-f", file_list, "--top-module", "reset_x_tb", "--threads", sim_threads(),
                             f"+core_depth={depths[0]}", f"+ring_depth={depths[1]}",
                             f"+hold_ring_edges={HOLD_RING_EDGES}", f"+run_ring_edges={RUN_RING_EDGES}"]
    if arguments.view == "netlist":
        command.append("-nospecify")
    if arguments.level == "dcv_top":
        command.append("-DRESET_TOP")
    log = work / "simulation.log"
    code = run(command, log, timeout=1800)
    if code != 0:
        raise CheckError(f"the simulator exited with {code}; see {log}")
    core_checked, ring_checked, unknown, unknowns = read_result(log, depths)

    name = f"{arguments.level} {arguments.view}"
    print(f"reset of {name}: depths {depths[0]} core and {depths[1]} ring edges, "
          f"{core_checked} clk and {ring_checked} ring_clk edges checked, {unknown} unknown samples")
    if design is not None:
        print(f"  design {shown(design)}, {len(rtl)} RTL files")
    for netlist in netlists:
        print(f"  netlist {netlist}")
    for line in unknowns:
        print(f"  {line}")
    if unknown:
        print(f"RESET FAIL: {name}")
        return 1
    print(f"RESET PASS: {name}")
    return 0


if __name__ == "__main__":
    main_guard(main)
