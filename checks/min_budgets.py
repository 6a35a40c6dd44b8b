#!/usr/bin/env python3
# ============================================================================
# min_budgets.py   Minimum input and output delays from flat timing at FF
# ============================================================================
#
# Inputs: each pin's earliest arrival over the eight partitions, less a
# margin, rounded down. Outputs: each pin's earliest departure (its arrival
# at the pin) over the eight partitions, less the hold uncertainty and a
# margin, rounded down; the constraints give it as -min -X, a promise that
# the data changes no earlier than X after the mean. --only writes the
# input or the output blocks alone, so that budgets that a layout already
# meets are not moved by another run's figures.

import argparse
import math
import re
from pathlib import Path

from common import BUILD, ROOT, CheckError, main_guard
from port_budgets import GROUP_PORTS, UNCONNECTED, port_delays, read_budgets, read_constraints

GROUPS = {"spine": ("load", "command"), "halo": ("halo_n_rx", "halo_s_rx"),
          "spine_out": ("unload", "done"), "halo_out": ("halo_n_tx", "halo_s_tx")}
PREFIXES = {"load": "ld", "command": "cmd", "halo_n_rx": "halo_n_rx", "halo_s_rx": "halo_s_rx"}
OUTPUTS = ("unload", "done", "halo_n_tx", "halo_s_tx")
SECTIONS = {"inputs": ("spine", "halo"), "outputs": ("spine_out", "halo_out")}
SDC_FILES = [ROOT / "constraints" / f"dcv_part.{mode}.sdc" for mode in ("func", "shift", "views")]
TOML_FILE = ROOT / "signoff" / "dcv_part.toml"
LINE_WIDTH = 110


def bit_key(name):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    return (match.group(1), -1 if match.group(2) is None else int(match.group(2)))


def earliest(pins, group):
    """Earliest flat arrival of each pin of a group over the partitions."""
    found = {}
    for (partition, pin_group, name), value in pins.items():
        if pin_group != group:
            continue
        if value is None:
            if (partition, group) not in UNCONNECTED:
                raise CheckError(f"{partition}/{name} has no early arrival")
            continue
        found[name] = min(found.get(name, value), value)
    if not found:
        raise CheckError(f"no pin of {group} in the log")
    return found


def minimum_delays(pins, margin, step):
    """Each group's pins by minimum delay, in ps."""
    result = {}
    for group in PREFIXES:
        values = {}
        for name, arrival in earliest(pins, group).items():
            delay = max(0, math.floor((arrival - margin) / step) * step)
            values.setdefault(delay, []).append(name)
        result[group] = {delay: sorted(names, key=bit_key) for delay, names in sorted(values.items())}
    return result


def wrapped(words, first, indent, width=LINE_WIDTH):
    lines, line = [], first
    for word in words:
        if len(line) + len(word) + 2 > width and line.strip("# "):
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return lines


def output_minimums(asks, uncertainty, margin, step):
    """Each output group's pins by promised minimum delay X, in ps: the
    earliest departure over the partitions, less the hold uncertainty and
    the margin, rounded down, and at least 0."""
    result = {}
    for group in OUTPUTS:
        departures = {}
        for (partition, pin_group, name), (_, departure) in asks.items():
            if pin_group != group:
                continue
            if departure is None:
                if (partition, group) not in UNCONNECTED:
                    raise CheckError(f"{partition}/{name} has no early departure")
                continue
            departures[name] = min(departures.get(name, departure), departure)
        if not departures:
            raise CheckError(f"no pin of {group} in the log")
        values = {}
        for name, departure in departures.items():
            delay = max(0, math.floor((departure - uncertainty - margin) / step) * step)
            values.setdefault(delay, []).append(name)
        result[group] = {delay: sorted(names, key=bit_key) for delay, names in sorted(values.items())}
    return result


def provenance(margin, step, source, outputs=False):
    if outputs:
        text = (f"Made by checks/min_budgets.py, which alone edits this block, from flat timing at FF ({source}): "
                f"each pin's earliest departure over the eight partitions, less the hold uncertainty and {margin} "
                f"ps, rounded down to {step} ps; -min -X promises no change before X ps after the mean.")
    else:
        text = (f"Made by checks/min_budgets.py, which alone edits this block, from flat timing at FF ({source}): "
                f"each pin's earliest arrival over the eight partitions, less {margin} ps, rounded down to {step} ps.")
    return wrapped(text.split(), "# ", "# ", width=82)


# ---------------------------------------------------------------- SDC block
def sdc_block(section, delays, margin, step, source):
    outputs = section in SECTIONS["outputs"]
    lines = [f"# begin min_budgets.py {section}"] + provenance(margin, step, source, outputs)
    for group in GROUPS[section]:
        for delay, names in delays[group].items():
            name = f"{group}_min_{delay}"
            body = wrapped(names, f"set {name} [get_ports {{", " " * (len(name) + 17))
            body[-1] += "}]"
            lines += body
            if outputs:
                value = f"-{delay}" if delay else "0"
                lines.append(f"set_output_delay {{*}}$core_clock -min {value:<3} ${name}")
            else:
                lines.append(f"set_input_delay {{*}}$core_clock -min {delay:<3} ${name}")
    lines.append(f"# end min_budgets.py {section}")
    return lines


# ---------------------------------------------------------------- toml block
def toml_block(delays, maximum, margin, step, source):
    lines = ["# begin min_budgets.py"] + provenance(margin, step, source)
    for group in PREFIXES:
        for delay, names in delays[group].items():
            quoted = [f'"{name}",' for name in names]
            quoted[-1] = quoted[-1].rstrip(",") + "]"
            lines += ["", "[[timing.port]]"] + wrapped(quoted, "name      = [", " " * 13)
            lines += [f"input_ns  = [{delay / 1000:.3f}, {maximum[group] / 1000:.2f}]",
                      'driver    = "BUFx4_ASAP7_75t_R"', "load_ff   = 4.0"]
    lines.append("# end min_budgets.py")
    return lines


def toml_output_block(delays, maximum, margin, step, source):
    lines = ["# begin min_budgets.py outputs"] + provenance(margin, step, source, outputs=True)
    for group in OUTPUTS:
        for delay, names in delays[group].items():
            quoted = [f'"{name}",' for name in names]
            quoted[-1] = quoted[-1].rstrip(",") + "]"
            lines += ["", "[[timing.port]]"] + wrapped(quoted, "name      = [", " " * 13)
            lines += [f"output_ns = [{-delay / 1000:.3f}, {maximum[group] / 1000:.2f}]",
                      'driver    = "BUFx4_ASAP7_75t_R"', "load_ff   = 4.0"]
    lines.append("# end min_budgets.py outputs")
    return lines


def replace_block(path, marker, block):
    text = path.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if line == f"# begin {marker}"]
    ends = [index for index, line in enumerate(text) if line == f"# end {marker}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckError(f"{path} has no single block '# begin {marker}' to '# end {marker}'")
    path.write_text("\n".join(text[:starts[0]] + block + text[ends[0] + 1:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the partition's minimum input and output delays from flat "
                                                 "timing.")
    parser.add_argument("--log", default=BUILD / "checks" / "budgets" / "func_FF.log",
                        help="session log of make check-port-budgets at FF")
    parser.add_argument("--source", required=True, help="runs that made the layouts, named in the blocks")
    parser.add_argument("--margin", type=float, default=5.0, help="ps below each input's earliest arrival")
    parser.add_argument("--output-margin", type=float, default=10.0,
                        help="ps below each output's earliest departure, after the hold uncertainty")
    parser.add_argument("--step", type=int, default=5)
    parser.add_argument("--only", choices=sorted(SECTIONS), help="write the input or the output blocks alone")
    parser.add_argument("--write", action="store_true", help="rewrite the SDC and toml blocks")
    arguments = parser.parse_args()

    asks = {}
    _, _, pins = read_budgets(arguments.log, 0, asks=asks)
    constraints, uncertainty = read_constraints(SDC_FILES[0])
    if "hold" not in uncertainty:
        raise CheckError(f"{SDC_FILES[0]} has no hold uncertainty")
    delays = minimum_delays(pins, arguments.margin, arguments.step)
    delays.update(output_minimums(asks, uncertainty["hold"], arguments.output_margin, arguments.step))
    for group, values in delays.items():
        counts = ", ".join(f"{delay} ps x{len(names)}" for delay, names in values.items())
        print(f"{group:<10} {'in ' if group in PREFIXES else 'out'} {counts}")
    if not arguments.write:
        return 0

    kinds = [arguments.only] if arguments.only else sorted(SECTIONS)

    def late(group, direction):
        found = port_delays(constraints, GROUP_PORTS[group], direction, "late")
        if len(found) != 1:
            raise CheckError(f"{SDC_FILES[0]} gives {GROUP_PORTS[group]} {len(found) or 'no'} maximum delays, not one")
        return found[0]
    for path in SDC_FILES:
        for kind in kinds:
            for section in SECTIONS[kind]:
                margin = arguments.output_margin if kind == "outputs" else arguments.margin
                replace_block(path, f"min_budgets.py {section}",
                              sdc_block(section, delays, f"{margin:g}", arguments.step, arguments.source))
    if "inputs" in kinds:
        maximum = {group: late(group, "in") for group in PREFIXES}
        replace_block(TOML_FILE, "min_budgets.py",
                      toml_block(delays, maximum, f"{arguments.margin:g}", arguments.step, arguments.source))
    if "outputs" in kinds:
        maximum = {group: late(group, "out") for group in OUTPUTS}
        replace_block(TOML_FILE, "min_budgets.py outputs",
                      toml_output_block(delays, maximum, f"{arguments.output_margin:g}", arguments.step,
                                        arguments.source))
    print(f"wrote {', '.join(str(path.relative_to(ROOT)) for path in SDC_FILES + [TOML_FILE])}")
    return 0


if __name__ == "__main__":
    main_guard(main)
