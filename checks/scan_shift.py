#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Scan shift simulation of a level's layout netlist
# ============================================================================

import argparse
import re
from pathlib import Path

from common import (BUILD, ROOT, CheckError, cell_models, existing, latest_def, level_lefs, level_setting,
                    macro_models, main_guard, run, sim_threads, tool, write_netlist)

PART_CORE_CHAINS = 4
PART_RING_CHAIN = 4
TOP_RING_CHAIN = 39
PARTITIONS = 8
# Cycles after the longest chain over which each chain's output is compared.
COMPARED_CYCLES = 128


# ---------------------------------------------------------------- chain lists
def read_chains(path):
    """Chain index to flop count, from a stitching report."""
    chains, current, members = {}, None, 0
    header = re.compile(r"chain (\d+) (\d+) flops")
    for number, line in enumerate(existing(path, "chain list").read_text().splitlines(), 1):
        match = header.fullmatch(line.strip())
        if match:
            if current is not None and members != chains[current]:
                raise CheckError(f"{path}: chain {current} lists {members} flops, its header {chains[current]}")
            current, members = int(match.group(1)), 0
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} appears twice")
            chains[current] = int(match.group(2))
        elif line.startswith("  ") and line.strip() and current is not None:
            members += 1
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if current is not None and members != chains[current]:
        raise CheckError(f"{path}: chain {current} lists {members} flops, its header {chains[current]}")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


def expected_chains(level, part_list, top_list):
    """Flops on each scan port of the level, in port order."""
    part = read_chains(part_list)
    if sorted(part) != list(range(PART_CORE_CHAINS + 1)):
        raise CheckError(f"{part_list} holds chains {sorted(part)}, not 0 to {PART_CORE_CHAINS}")
    if level == "dcv_part":
        return [part[index] for index in range(PART_CORE_CHAINS + 1)]

    # The top's chains 0 to 31 are the partitions' core chains, and chain 39
    # runs through every partition's ring chain before the top's own.
    top = read_chains(top_list)
    own = list(range(PARTITIONS * PART_CORE_CHAINS, TOP_RING_CHAIN + 1))
    if sorted(top) != own:
        raise CheckError(f"{top_list} holds chains {sorted(top)}, not {own[0]} to {own[-1]}")
    lengths = [part[index % PART_CORE_CHAINS] for index in range(PARTITIONS * PART_CORE_CHAINS)]
    lengths += [top[index] for index in own[:-1]]
    lengths.append(PARTITIONS * part[PART_RING_CHAIN] + top[TOP_RING_CHAIN])
    return lengths


# ---------------------------------------------------------------- judging
def read_trace(log, chains):
    """Per-cycle scan_in and scan_out bits; any other line fails the run."""
    inputs, outputs, ended = [], [], None
    line_form = re.compile(rf"SCAN (\d+) ([01]{{{chains}}}) ([01xzXZ]{{{chains}}})")
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        match = line_form.fullmatch(line.strip())
        if match and ended is None:
            if int(match.group(1)) != len(inputs):
                raise CheckError(f"{log}:{number}: cycle {match.group(1)} out of order")
            inputs.append([int(bit) for bit in match.group(2)])
            outputs.append(match.group(3).lower())
        elif re.fullmatch(r"SCAN END (\d+)", line.strip()) and ended is None:
            ended = int(line.split()[2])
        else:
            raise CheckError(f"{log}:{number}: unparsed line '{line}'")
    if ended is None or ended != len(inputs):
        raise CheckError(f"{log}: the simulation did not finish its {len(inputs)} cycles")
    return inputs, outputs


def measure(inputs, outputs, chain):
    """The delay and polarity at which scan_out repeats scan_in to the end."""
    cycles = len(inputs)
    for delay in range(1, cycles - COMPARED_CYCLES + 1):
        for inverted in (0, 1):
            if all(outputs[cycle][chain] == str(inputs[cycle - delay][chain] ^ inverted)
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


def judge(lengths, inputs, outputs):
    rows, failures = [], 0
    for chain, length in enumerate(lengths):
        unknown = sum(1 for cycle in range(min(length, len(outputs)), len(outputs))
                      if outputs[cycle][chain] not in "01")
        delay, inverted = measure(inputs, outputs, chain)
        wanted = length % 2
        passed = delay == length and inverted == wanted and unknown == 0
        failures += not passed
        rows.append((chain, length, "-" if delay is None else str(delay),
                     "inverting" if wanted else "true",
                     "-" if inverted is None else ("inverting" if inverted else "true"),
                     unknown, "pass" if passed else "FAIL"))
    return rows, failures


# ---------------------------------------------------------------- simulation
def simulate(level, work, netlists, lengths, log):
    macros = level_setting("dcv_part", "MACROS")
    if level == "dcv_top":
        macros += level_setting("dcv_top", "MACROS")
    files = [ROOT / "checks" / "scan_shift_tb.sv"] + cell_models(work / "cells") + macro_models(macros) + netlists
    file_list = work / "scan_shift.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    cycles = max(lengths) + COMPARED_CYCLES
    command = tool("SIM") + ["-f", file_list, "--top-module", "scan_shift_tb", "-nospecify",
                             "--threads", sim_threads(), f"+cycles={cycles}"]
    if level == "dcv_top":
        command.append("-DSCAN_TOP")
    code = run(command, log, timeout=1800)
    if code != 0:
        raise CheckError(f"the simulator exited with {code}; see {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=["dcv_part", "dcv_top"])
    parser.add_argument("--def", dest="def_file", help="the level's layout (default: its latest DEF)")
    parser.add_argument("--part-def", help="the partition's layout, for the top (default: its latest DEF)")
    parser.add_argument("--part-build", type=Path, default=BUILD / "dcv_part", help="the partition's build folder")
    parser.add_argument("--top-build", type=Path, default=BUILD / "dcv_top", help="the top's build folder")
    parser.add_argument("--part-chains", help="default: reports/scan_chains.txt of the partition's build folder")
    parser.add_argument("--top-chains", help="default: reports/scan_chains.txt of the top's build folder")
    parser.add_argument("--work", default=BUILD / "checks" / "scan")
    arguments = parser.parse_args()

    work = Path(arguments.work) / arguments.level
    work.mkdir(parents=True, exist_ok=True)
    part_chains = Path(arguments.part_chains or arguments.part_build / "reports" / "scan_chains.txt")
    top_chains = Path(arguments.top_chains or arguments.top_build / "reports" / "scan_chains.txt")
    lengths = expected_chains(arguments.level, part_chains, top_chains)

    if arguments.level == "dcv_part" and arguments.def_file:
        arguments.part_def = arguments.def_file
    part_def = existing(arguments.part_def or latest_def("dcv_part", folder=arguments.part_build), "DEF")
    netlists = [write_netlist(part_def, level_lefs("dcv_part"), work / "dcv_part.v", work / "netlist_dcv_part.log")]
    sources = [f"layout of dcv_part {part_def}", f"chains of dcv_part {part_chains}"]
    if arguments.level == "dcv_top":
        top_def = existing(arguments.def_file or latest_def("dcv_top", folder=arguments.top_build), "DEF")
        lefs = level_lefs("dcv_top", part_folder=arguments.part_build)
        netlists.append(write_netlist(top_def, lefs, work / "dcv_top.v", work / "netlist_dcv_top.log"))
        sources += [f"layout of dcv_top {top_def}", f"chains of dcv_top {top_chains}"]

    log = work / "simulation.log"
    simulate(arguments.level, work, netlists, lengths, log)
    inputs, outputs = read_trace(log, len(lengths))
    rows, failures = judge(lengths, inputs, outputs)

    print(f"scan shift of {arguments.level}, {len(inputs)} cycles at 100 MHz with scan_en high")
    for source in sources:
        print(f"  {source}")
    print(f"{'chain':>5}  {'flops':>6}  {'measured':>8}  {'polarity':<9}  {'seen':<9}  {'unknown':>7}  result")
    for row in rows:
        print(f"{row[0]:>5}  {row[1]:>6}  {row[2]:>8}  {row[3]:<9}  {row[4]:<9}  {row[5]:>7}  {row[6]}")
    if failures:
        print(f"SCAN FAIL: {failures} of {len(rows)} chains of {arguments.level}")
        return 1
    print(f"SCAN PASS: {len(rows)} chains of {arguments.level}")
    return 0


if __name__ == "__main__":
    main_guard(main)
