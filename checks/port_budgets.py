#!/usr/bin/env python3
# ============================================================================
# port_budgets.py   Partition port budgets against flat timing
# ============================================================================

import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import BUILD, ROOT, CheckError, existing, main_guard
from flat_timing import resolve, session

# Late figures come from the slow corner, early ones from the fast corner.
SIDES = {"late": "SS", "early": "FF"}
# The top row's north halo ports face no junction, so no path runs there.
UNCONNECTED = {("u_part6", "halo_n_rx"), ("u_part6", "halo_n_tx"), ("u_part7", "halo_n_rx"), ("u_part7", "halo_n_tx")}


# Each group of flat_timing.tcl and one of its ports, which names the
# group's late budget in the partition's constraints. The minimum delays of
# the input groups are judged pin by pin.
GROUP_PORTS = {"load": "ld_valid", "command": "cmd_valid", "reset": "rst_n", "halo_n_rx": "halo_n_rx_valid",
               "halo_s_rx": "halo_s_rx_valid", "unload": "ul_valid", "done": "sts_done",
               "halo_n_tx": "halo_n_tx_valid", "halo_s_tx": "halo_s_tx_valid"}
PIN_GROUPS = ("load", "command", "reset", "halo_n_rx", "halo_s_rx")


def read_constraints(sdc):
    """Core port delays of the partition's constraints and the clock uncertainties that it sets, in ps."""
    text = existing(sdc, "partition constraints").read_text()
    members = {}
    for name, body in re.findall(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", text, re.M):
        members[name] = [re.compile(re.escape(port).replace(r"\*", ".*") + "$") for port in body.strip("{}").split()]
    delays = []
    for command, flag, value, name in re.findall(
            r"^(set_input_delay|set_output_delay)\s+\{\*\}\$core_clock\s+-(max|min)\s+(-?[\d.]+)\s+\$(\w+)\s*$", text, re.M):
        direction = "in" if command == "set_input_delay" else "out"
        delays.append((members.get(name, []), direction, "late" if flag == "max" else "early", float(value)))
    uncertainty = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^set_clock_uncertainty\s+-{side}\s+([\d.]+)\s", text, re.M)
        if match is not None:
            uncertainty[side] = float(match.group(1))
    return delays, uncertainty


def port_delays(delays, port, direction, side):
    return [value for patterns, found_direction, found_side, value in delays
            if (found_direction, found_side) == (direction, side) and any(pattern.match(port) for pattern in patterns)]


def group_budgets(delays, sdc):
    """Late and early delay of each group's named port, in ps."""
    budgets = {}
    for group, port in GROUP_PORTS.items():
        direction = "in" if group in PIN_GROUPS else "out"
        found = {side: port_delays(delays, port, direction, side) for side in SIDES}
        if any(len(values) != 1 for values in found.values()):
            raise CheckError(f"{sdc} gives no single pair of core delays for {port} ({group})")
        budgets[group] = {(direction, side): values[0] for side, values in found.items()}
    return budgets


def judge_pins(pins, delays):
    """Each input pin's earliest flat arrival against its own minimum delay.

    Returns, by group, the minimum delays and the pin of least margin, and
    the faults."""
    earliest, failures = {}, []
    for (partition, group, name), value in pins.items():
        if value is None:
            if (partition, group) not in UNCONNECTED:
                failures.append(f"{partition}/{name}: no early figure at FF")
            continue
        if (group, name) not in earliest or value < earliest[(group, name)][0]:
            earliest[(group, name)] = (value, partition)

    rows = {}
    for (group, name), (value, partition) in sorted(earliest.items()):
        found = port_delays(delays, name, "in", "early")
        if len(found) != 1:
            failures.append(f"{group}: {name} has {len(found) or 'no'} minimum delays in the constraints, not one")
            continue
        margin = value - found[0]
        budgets, worst = rows.get(group, ([], None))
        budgets.append(found[0])
        if worst is None or margin < worst[0]:
            worst = (margin, value, found[0], f"{partition}/{name}")
        rows[group] = (budgets, worst)
        if margin < 0:
            failures.append(f"{group} in early: {partition}/{name} arrives at {value:.1f} ps, {-margin:.1f} ps "
                            f"before its minimum delay of {found[0]:.1f} ps")
    for group in PIN_GROUPS:
        if group not in rows:
            failures.append(f"{group}: no input pin with an early figure at FF")
    return rows, failures


def judge_outputs(asks, delays):
    """Each output pin's most asked early figure over the partitions
    against the minimum delay that it promises (-min -X promises X).

    Returns, by group, the promises and the pin of least margin, and the
    faults."""
    asked, failures = {}, []
    for (partition, group, name), (value, _) in asks.items():
        if value is None:
            if (partition, group) not in UNCONNECTED:
                failures.append(f"{partition}/{name}: no early figure at FF")
            continue
        if (group, name) not in asked or value > asked[(group, name)][0]:
            asked[(group, name)] = (value, partition)

    rows = {}
    for (group, name), (value, partition) in sorted(asked.items()):
        found = port_delays(delays, name, "out", "early")
        if len(found) != 1:
            failures.append(f"{group}: {name} has {len(found) or 'no'} minimum delays in the constraints, not one")
            continue
        promise = 0.0 - found[0]
        margin = promise - value
        promises, worst = rows.get(group, ([], None))
        promises.append(promise)
        if worst is None or margin < worst[0]:
            worst = (margin, value, promise, f"{partition}/{name}")
        rows[group] = (promises, worst)
        if margin < 0:
            failures.append(f"{group} out early: the top's hold asks {value:.1f} ps of {partition}/{name}, "
                            f"{-margin:.1f} ps more than its minimum delay promises ({promise:.1f} ps)")
    for group in GROUP_PORTS:
        if group not in PIN_GROUPS and group not in rows:
            failures.append(f"{group}: no output pin with an early figure at FF")
    return rows, failures


def read_budgets(log, code, late_pins=None, asks=None):
    """BUDGET lines of one session; an unparsed one is an error. Each pin's
    late figure goes into late_pins where that is given, and each output
    pin's early figure and earliest departure into asks."""
    means, worst, pins = {}, {}, {}
    for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if re.match(r"\[?(ERROR|Error)\b", text):
            raise CheckError(f"{log}:{number}: {text}")
        if not text.startswith("BUDGET "):
            continue
        words = text.split()
        try:
            if len(words) == 5 and words[2] == "mean":
                means[words[1]] = (float(words[3]), int(words[4]))
            elif len(words) == 6 and words[2] == "pin" and words[3] in PIN_GROUPS:
                pins[(words[1], words[3], words[4])] = None if words[5] == "none" else float(words[5])
            elif len(words) == 7 and words[2] == "ask" and words[3] in GROUP_PORTS and words[3] not in PIN_GROUPS:
                if asks is not None:
                    asks[(words[1], words[3], words[4])] = tuple(None if word == "none" else float(word)
                                                                 for word in words[5:7])
            elif len(words) == 6 and words[2] == "late" and words[3] in GROUP_PORTS:
                if late_pins is not None:
                    late_pins[(words[1], words[3], words[4])] = None if words[5] == "none" else float(words[5])
            elif len(words) == 7 and words[3] in ("in", "out") and words[4] in SIDES:
                value = None if words[5] == "none" else float(words[5])
                worst[(words[1], words[2], words[3], words[4])] = (value, words[6])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{log}:{number}: unparsed line '{text}'")
    if code != 0:
        raise CheckError(f"the timing session exited with {code}; see {log}")
    if len(means) != 8:
        raise CheckError(f"{log} gives the mean clock arrival of {len(means)} partitions, not 8")
    return means, worst, pins


def main():
    parser = argparse.ArgumentParser(description="Check the partition's port budgets against flat timing.")
    parser.add_argument("--part-build", type=Path, default=BUILD / "dcv_part", help="the partition's build folder")
    parser.add_argument("--top-build", type=Path, default=BUILD / "dcv_top", help="the top's build folder")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--part-spef")
    parser.add_argument("--part-sdc", default=ROOT / "constraints" / "dcv_part.func.sdc")
    parser.add_argument("--sdc-dir", default=ROOT / "constraints", help="folder of dcv_top.func.sdc")
    parser.add_argument("--work", default=BUILD / "checks" / "budgets")
    arguments = parser.parse_args()
    arguments.estimated = False

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    delays, uncertainty = read_constraints(arguments.part_sdc)
    budgets = group_budgets(delays, arguments.part_sdc)
    for side in ("setup", "hold"):
        if side not in uncertainty:
            raise CheckError(f"{arguments.part_sdc} has no {side} uncertainty")
    inputs = resolve(arguments, work)
    for key, path in inputs.items():
        print(f"  {key.replace('_', ' '):<13} {path}")

    extra = {"FLAT_BUDGETS": "1", "FLAT_UNCERTAINTY": f"{uncertainty['setup']} {uncertainty['hold']}"}
    with ThreadPoolExecutor(max_workers=2) as pool:
        started = {side: pool.submit(session, "func", corner, inputs, "propagated", arguments.sdc_dir, work, extra)
                   for side, corner in SIDES.items()}
        sessions = {side: future.result() for side, future in started.items()}

    failures, rows = [], {}
    for side, (log, code) in sessions.items():
        asks = {}
        means, worst, pins = read_budgets(log, code, asks=asks)
        for (partition, group, direction, found_side), (value, pin) in worst.items():
            if found_side != side:
                continue
            if value is None:
                if (partition, group) not in UNCONNECTED:
                    failures.append(f"{partition} {group}: no {side} figure at {SIDES[side]}")
                continue
            if (partition, group) in UNCONNECTED:
                failures.append(f"{partition} {group}: a path through ports that face no junction")
            # Late figures and outputs' early figures are worst at their
            # largest, inputs' early figures at their smallest.
            key = (group, direction, side)
            largest = side == "late" or direction == "out"
            if key not in rows or (value > rows[key][0] if largest else value < rows[key][0]):
                rows[key] = (value, pin)
        if side == "early":
            pin_rows, pin_failures = judge_pins(pins, delays)
            failures += pin_failures
            output_rows, output_failures = judge_outputs(asks, delays)
            failures += output_failures

    print("port budgets of dcv_part against flat timing of dcv_top (func), times in ps from the partition's "
          "mean clock arrival")
    print(f"{'group':<10} {'dir':<4} {'side':<6} {'corner':<7} {'budget':>9} {'flat':>8} {'margin':>7}  worst pin")
    for (group, direction, side), (value, pin) in sorted(rows.items()):
        if (direction, side) not in budgets[group]:
            failures.append(f"{group}: the constraints give it no {direction} budget")
            continue
        budget = budgets[group][(direction, side)]

        # Inputs, early: each pin against its own minimum delay, shown as the
        # group's range and the pin of least margin.
        if side == "early" and direction == "in":
            if group not in pin_rows:
                continue
            pin_budgets, (margin, value, _, pin) = pin_rows[group]
            low, high = min(pin_budgets), max(pin_budgets)
            limit = f"{low:.0f}" if low == high else f"{low:.0f}-{high:.0f}"
            print(f"{group:<10} {direction:<4} {side:<6} {SIDES[side]:<7} {limit:>9} {value:8.1f} {margin:7.1f}  "
                  f"{pin}{'' if margin >= 0 else '  BELOW BUDGET'}")
            continue

        # Outputs, early: the top's hold may ask of each pin no more than its
        # own minimum delay promises, shown as the group's range and the pin
        # of least margin.
        if side == "early" and direction == "out":
            if group not in output_rows:
                continue
            promises, (margin, value, _, pin) = output_rows[group]
            low, high = min(promises), max(promises)
            limit = f"{low:.0f}" if low == high else f"{low:.0f}-{high:.0f}"
            print(f"{group:<10} {direction:<4} {side:<6} {SIDES[side]:<7} {limit:>9} {value:8.1f} {margin:7.1f}  "
                  f"{pin}{'' if margin >= 0 else '  OVER BUDGET'}")
            continue

        # Late: the top's side may take up to the budget.
        limit = budget
        margin = limit - value
        print(f"{group:<10} {direction:<4} {side:<6} {SIDES[side]:<7} {limit:9.1f} {value:8.1f} {margin:7.1f}  {pin}"
              f"{'' if margin >= 0 else '  OVER BUDGET'}")
        if margin < 0:
            failures.append(f"{group} {direction} {side}: {value:.1f} ps against a budget of {limit:.1f} ps at {pin}")
    if len(rows) != 18:
        failures.append(f"{len(rows)} of 18 group figures found")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"PORT BUDGETS FAIL: {len(failures)} faults")
        return 1
    print("PORT BUDGETS PASS")
    return 0


if __name__ == "__main__":
    main_guard(main)
