#!/usr/bin/env python3
# ============================================================================
# budget_guard.py   Partition pins that a routed top takes past their budgets
# ============================================================================
#
# The top times its paths into and out of the partitions through their
# timing views, so a path may take far more of a partition budget than the
# budget allows while its slack stays large (run top-33: the load bus
# reached 608.7 ps of its 590 ps budget at u_part6/ld_data[13] with 150.8 ps
# of flat setup slack, and some load, command and halo inputs arrived up to
# 15 ps before their minimum delays). Flat timing of a routed stage of the
# top with the routed partition (checks/flat_timing.tcl, the same sessions as
# `make check-port-budgets`) gives each pin's figures, and every pin is
# written with the time that the top's repair must gain there to stand
# GUARD ps inside its budget:
#
#   late  inputs and outputs   figure - (budget - GUARD)
#   early inputs               (minimum delay + GUARD) - figure
#   early outputs              figure - (promised minimum delay - GUARD)
#
# An output's early figure is the most that the top's hold asks of the pin
# (the earliest time that it lets data leave, less the mean and the hold
# uncertainty), and its promise is X of the partition's -min -X.
#
# A pin well inside its budget has a gain below 0, the time that the repair
# may still spend there. flow/eco.tcl turns each entry into a bound of the
# repair's own session, so that hold cells on a path shared with a pin near
# its late budget do not take that budget (run top-34: hold cells at the
# high unload station's inputs took the unload bus from under 580 ps to
# 673.5 ps). The file is generated; it is not committed.

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

from common import CheckError, existing, main_guard  # noqa: E402
from flat_timing import session  # noqa: E402
from port_budgets import (SIDES, UNCONNECTED, group_budgets, port_delays, read_budgets,  # noqa: E402
                          read_constraints)

DIRECTIONS = {"load": "in", "command": "in", "reset": "in", "halo_n_rx": "in", "halo_s_rx": "in",
              "unload": "out", "done": "out", "halo_n_tx": "out", "halo_s_tx": "out"}
# Early figures are judged on these groups only, as check-port-budgets judges
# them pin by pin; the reset keeps a minimum delay of 0 and is left out.
EARLY_GROUPS = ("load", "command", "halo_n_rx", "halo_s_rx")
EARLY_OUTPUTS = ("unload", "done", "halo_n_tx", "halo_s_tx")


def entries(late_pins, early_pins, delays, budgets, guard, asks=None):
    """(pin, kind, gain, figure, budget) of each pin."""
    found = []
    for (partition, group, name), value in sorted(late_pins.items()):
        if value is None:
            if (partition, group) not in UNCONNECTED and group in DIRECTIONS:
                raise CheckError(f"{partition}/{name}: no late figure at SS")
            continue
        direction = DIRECTIONS[group]
        budget = budgets[group][(direction, "late")]
        gain = value - (budget - guard)
        found.append((f"{partition}/{name}", f"{direction}_late", gain, value, budget))
    for (partition, group, name), value in sorted(early_pins.items()):
        if group not in EARLY_GROUPS:
            continue
        if value is None:
            if (partition, group) not in UNCONNECTED:
                raise CheckError(f"{partition}/{name}: no early figure at FF")
            continue
        minimum = port_delays(delays, name, "in", "early")
        if len(minimum) != 1:
            raise CheckError(f"{name} has {len(minimum) or 'no'} minimum delays in the constraints, not one")
        gain = minimum[0] + guard - value
        found.append((f"{partition}/{name}", "in_early", gain, value, minimum[0]))
    for (partition, group, name), (value, _) in sorted((asks or {}).items()):
        if group not in EARLY_OUTPUTS:
            continue
        if value is None:
            if (partition, group) not in UNCONNECTED:
                raise CheckError(f"{partition}/{name}: no early figure at FF")
            continue
        minimum = port_delays(delays, name, "out", "early")
        if len(minimum) != 1:
            raise CheckError(f"{name} has {len(minimum) or 'no'} minimum delays in the constraints, not one")
        promise = 0.0 - minimum[0]
        gain = value - (promise - guard)
        found.append((f"{partition}/{name}", "out_early", gain, value, promise))
    return found


def main():
    parser = argparse.ArgumentParser(description="Partition pins within a guard of their budgets.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--guard", type=float, required=True, help="ps kept in hand at each budget")
    parser.add_argument("--part-sdc", default=ROOT / "constraints" / "dcv_part.func.sdc")
    parser.add_argument("--sdc-dir", default=ROOT / "constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    delays, uncertainty = read_constraints(arguments.part_sdc)
    budgets = group_budgets(delays, arguments.part_sdc)
    inputs = {key: existing(getattr(arguments, key), key.replace("_", " "))
              for key in ("top_netlist", "top_spef", "part_netlist", "part_spef")}
    extra = {"FLAT_BUDGETS": "1", "FLAT_UNCERTAINTY": f"{uncertainty['setup']} {uncertainty['hold']}"}
    with ThreadPoolExecutor(max_workers=2) as pool:
        started = {side: pool.submit(session, "func", corner, inputs, "propagated", arguments.sdc_dir, work, extra)
                   for side, corner in SIDES.items()}
        sessions = {side: future.result() for side, future in started.items()}

    late_pins, early_pins = {}, {}
    read_budgets(*sessions["late"], late_pins=late_pins)
    asks = {}
    _, _, early_pins = read_budgets(*sessions["early"], asks=asks)
    if not late_pins or not early_pins or not asks:
        raise CheckError(f"no pin figures in {sessions['late'][0]} or {sessions['early'][0]}")
    found = entries(late_pins, early_pins, delays, budgets, arguments.guard, asks)

    lines = [f"# Made by flow/budget_guard.py from flat timing of {arguments.top_netlist}",
             f"# with {arguments.part_netlist}; GUARD {arguments.guard:g} ps. Generated, not committed.",
             "# pin kind gain (ps) figure budget",
             "set ::budget_guard {"]
    lines += [f"  {{{pin} {kind} {gain:.1f} {value:.1f} {budget:.1f}}}" for pin, kind, gain, value, budget in found]
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    kinds = {}
    for pin, kind, gain, _, _ in found:
        count, within, worst = kinds.get(kind, (0, 0, None))
        kinds[kind] = (count + 1, within + (gain > 0), (gain, pin) if worst is None or gain > worst[0] else worst)
    for kind, (count, within, worst) in sorted(kinds.items()):
        print(f"{kind:<9} {count:5d} pins, {within:4d} within {arguments.guard:g} ps of their budget;"
              f" most to gain {worst[0]:.1f} ps at {worst[1]}")
    print(f"{len(found)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    main_guard(main)
