#!/usr/bin/env python3
# ============================================================================
# min_budgets.py   Minimum input delays from flat timing at FF
# ============================================================================

import argparse
import math
import re
from pathlib import Path

from common import BUILD, ROOT, CheckError, main_guard
from port_budgets import UNCONNECTED, group_budgets, read_budgets, read_constraints

GROUPS = {"spine": ("load", "command"), "halo": ("halo_n_rx", "halo_s_rx")}
PREFIXES = {"load": "ld", "command": "cmd", "halo_n_rx": "halo_n_rx", "halo_s_rx": "halo_s_rx"}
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


def provenance(margin, step, source):
    text = (f"Made by checks/min_budgets.py, which alone edits this block, from flat timing at FF ({source}): "
            f"each pin's earliest arrival over the eight partitions, less {margin} ps, rounded down to {step} ps.")
    return wrapped(text.split(), "# ", "# ", width=82)


# ---------------------------------------------------------------- SDC block
def sdc_block(section, delays, margin, step, source):
    lines = [f"# begin min_budgets.py {section}"] + provenance(margin, step, source)
    for group in GROUPS[section]:
        for delay, names in delays[group].items():
            name = f"{group}_min_{delay}"
            body = wrapped(names, f"set {name} [get_ports {{", " " * (len(name) + 17))
            body[-1] += "}]"
            lines += body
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


def replace_block(path, marker, block):
    text = path.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if line == f"# begin {marker}"]
    ends = [index for index, line in enumerate(text) if line == f"# end {marker}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckError(f"{path} has no single block '# begin {marker}' to '# end {marker}'")
    path.write_text("\n".join(text[:starts[0]] + block + text[ends[0] + 1:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the partition's minimum input delays from flat timing.")
    parser.add_argument("--log", default=BUILD / "checks" / "budgets" / "func_FF.log",
                        help="session log of make check-port-budgets at FF")
    parser.add_argument("--source", required=True, help="runs that made the layouts, named in the blocks")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--step", type=int, default=5)
    parser.add_argument("--write", action="store_true", help="rewrite the SDC and toml blocks")
    arguments = parser.parse_args()

    _, _, pins = read_budgets(arguments.log, 0)
    delays = minimum_delays(pins, arguments.margin, arguments.step)
    margin = f"{arguments.margin:g}"
    for group, values in delays.items():
        counts = ", ".join(f"{delay} ps x{len(names)}" for delay, names in values.items())
        print(f"{group:<10} {counts}")
    if not arguments.write:
        return 0

    for path in SDC_FILES:
        for section in GROUPS:
            replace_block(path, f"min_budgets.py {section}",
                          sdc_block(section, delays, margin, arguments.step, arguments.source))
    budgets = group_budgets(read_constraints(SDC_FILES[0])[0], SDC_FILES[0])
    maximum = {group: budgets[group][("in", "late")] for group in PREFIXES}
    replace_block(TOML_FILE, "min_budgets.py", toml_block(delays, maximum, margin, arguments.step, arguments.source))
    print(f"wrote {', '.join(str(path.relative_to(ROOT)) for path in SDC_FILES + [TOML_FILE])}")
    return 0


if __name__ == "__main__":
    main_guard(main)
