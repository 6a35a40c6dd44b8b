#!/usr/bin/env python3
# ============================================================================
# flat_timing.py   Flat timing of both levels, by mode and corner
# ============================================================================

import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import (BUILD, ROOT, CheckError, corner_libs, existing, latest_def, latest_stage_file, level_lefs,
                    level_setting, main_guard, platform, run, stage_key, tool)

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
# Setup is judged at the slow corner only, hold at both.
JUDGED = {("setup", "SS"), ("hold", "SS"), ("hold", "FF")}
THREADS_PER_SESSION = 2
ESTIMATED = "estimated, not sign-off"


def block_macros():
    return level_setting("dcv_part", "MACROS") + level_setting("dcv_top", "MACROS")


def timing_lefs():
    """Technology, cells and macros; the partition's abstract stays out."""
    return unique(lef for level in ("dcv_part", "dcv_top") for lef in level_lefs(level, abstracts=False))


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def unique(paths):
    return list(dict.fromkeys(paths))


# ---------------------------------------------------------------- coverage
# report_parasitic_annotation judges a net by its driver's parasitics, so
# the top's half of a net driven from inside a partition would go unseen.
# Every net of each netlist with two or more pins must be in its own SPEF.
IDENTIFIER = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*\])?")


def plain(name):
    return name.replace("\\", "")


def netlist_nets(path):
    """Pins on each net of a flat netlist, its aliases, and the nets that tie cells drive."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", existing(path, "netlist").read_text(), flags=re.S)
    widths, pins, aliases, constant = {}, {}, [], set()

    def references(expression):
        found = []
        for match in IDENTIFIER.finditer(expression):
            if match.group(1):
                found.append(match.group(1))
            elif match.group(4) is not None:
                found.append(f"{match.group(2)}[{match.group(4)}]")
            elif match.group(2) in widths:
                low, high = widths[match.group(2)]
                found += [f"{match.group(2)}[{bit}]" for bit in range(low, high + 1)]
            else:
                found.append(match.group(2))
        return found

    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.match(r"\s*\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in (plain(item.strip()) for item in declared.group(4).split(",") if item.strip()):
                if declared.group(1):
                    low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                    widths[name] = (low, high)
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    pins.setdefault(bit, 0)
                    if words[0] != "wire":
                        pins[bit] += 1
        elif words[0] == "assign":
            left, right = statement.split("=", 1)
            aliases.append((references(left.replace("assign", "", 1)), references(right)))
        else:
            head = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if head is None:
                raise CheckError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            tie = head.group(1).startswith("TIE")
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", head.group(3)):
                for net in references(expression):
                    pins[net] = pins.get(net, 0) + 1
                    if tie:
                        constant.add(net)
    return pins, aliases, constant


def spef_nets(path):
    names, nets = {}, set()
    with open(existing(path, "SPEF"), errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(plain(names.get(name, name)))
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
    return nets


def coverage(netlist, spef):
    """Nets with two or more pins that the SPEF lacks, and which of them tie cells drive."""
    pins, aliases, constant = netlist_nets(netlist)
    covered = spef_nets(spef)
    groups = {net: {net} for net in pins}
    for left, right in aliases:
        for one, two in zip(left, right):
            merged = groups.setdefault(one, {one}) | groups.setdefault(two, {two})
            for net in merged:
                groups[net] = merged
    missing, seen = [], set()
    for net in pins:
        group = frozenset(groups[net])
        if group in seen:
            continue
        seen.add(group)
        if sum(pins.get(name, 0) for name in group) >= 2 and not group & covered:
            missing.append((min(group), bool(group & constant)))
    return missing


# ---------------------------------------------------------------- estimates
def estimate(level, def_file, work, part_folder):
    """Netlist and placement-estimated SPEF of a placed level."""
    macros = level_setting(level, "MACROS")
    libs = corner_libs("SS", macros)
    if level == "dcv_top":
        libs.append(existing(Path(part_folder) / "dcv_part_slow.lib", "partition timing view"))
    netlist, spef = work / f"{level}.v", work / f"{level}.spef"
    for path in (netlist, spef):
        path.unlink(missing_ok=True)
    lefs = level_lefs(level, part_folder=part_folder)
    environment = {"CHECK_DEF": str(def_file), "CHECK_LEFS": " ".join(map(str, lefs)),
                   "CHECK_LIBS": " ".join(map(str, libs)), "CHECK_RC": str(platform() / "setRC.tcl"),
                   "CHECK_NETLIST": str(netlist), "CHECK_SPEF": str(spef)}
    log = work / f"estimate_{level}.log"
    code = run(tool("PNR") + ["-threads", str(THREADS_PER_SESSION), "-no_splash", "-exit",
                              ROOT / "checks" / "netlist.tcl"], log, environment)
    if code != 0 or not netlist.is_file() or not spef.is_file():
        raise CheckError(f"no estimate of {level} from {def_file} (exit {code}); see {log}")
    return netlist, spef


# ---------------------------------------------------------------- sessions
def session(mode, corner, inputs, clocks, sdc_dir, work, extra=None):
    libs = corner_libs(corner, unique(block_macros()))
    environment = {"FLAT_LEFS": " ".join(map(str, timing_lefs())), "FLAT_LIBS": " ".join(map(str, libs)),
                   "FLAT_TOP_NETLIST": str(inputs["top_netlist"]), "FLAT_PART_NETLIST": str(inputs["part_netlist"]),
                   "FLAT_TOP_SPEF": str(inputs["top_spef"]), "FLAT_PART_SPEF": str(inputs["part_spef"]),
                   "FLAT_SDC": str(existing(Path(sdc_dir) / f"dcv_top.{mode}.sdc", "constraints")), "FLAT_CLOCKS": clocks,
                   "FLAT_REPORTS": str(work / f"{mode}_{corner}"), **(extra or {})}
    log = work / f"{mode}_{corner}.log"
    code = run(tool("PNR") + ["-threads", str(THREADS_PER_SESSION), "-no_splash", "-exit",
                              ROOT / "checks" / "flat_timing.tcl"], log, environment, timeout=3600)
    return log, code


def read_session(log, code):
    """The session's figures; a tool error, or a line of ours that does not parse, is an error."""
    result = {"warnings": [], "missing": []}
    for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if re.match(r"\[?(ERROR|Error)\b", text):
            raise CheckError(f"{log}:{number}: {text}")
        if re.match(r"\[?(WARNING|Warning)\b", text):
            result["warnings"].append(text)
            continue
        if not text.startswith("FLAT "):
            continue
        words = text.split()
        if words[1] == "partitions" and len(words) == 10:
            result["partitions"] = words[2:]
        elif words[1] == "missing" and len(words) == 4:
            result["missing"].append(f"{words[2]} {words[3]}")
        elif words[1] == "annotation" and len(words) == 6 and all(word.isdigit() for word in words[2:]):
            result["annotation"] = dict(zip(("unannotated", "partial", "constant", "dangling"), map(int, words[2:])))
        elif words[1] in ("setup", "hold") and len(words) == 6:
            try:
                result[words[1]] = (float(words[2]), float(words[3]), words[4], words[5])
            except ValueError:
                raise CheckError(f"{log}:{number}: unparsed line '{text}'")
        elif words[1] in ("setup", "hold") and len(words) == 4 and words[2] == "none":
            result[words[1]] = (None, float(words[3]), "-", "-")
        elif words[1:] == ["done"]:
            result["done"] = True
        else:
            raise CheckError(f"{log}:{number}: unparsed line '{text}'")
    if code != 0:
        raise CheckError(f"the timing session exited with {code}; see {log}")
    for key in ("partitions", "annotation", "setup", "hold", "done"):
        if key not in result:
            raise CheckError(f"{log} has no {key} result")
    return result


# ---------------------------------------------------------------- inputs
def resolve(arguments, work):
    folders = {"dcv_part": arguments.part_build, "dcv_top": arguments.top_build}
    if arguments.estimated:
        part_def = existing(arguments.part_def or latest_def("dcv_part", folder=folders["dcv_part"]), "DEF")
        top_def = existing(arguments.top_def or latest_def("dcv_top", folder=folders["dcv_top"]), "DEF")
        with ThreadPoolExecutor(max_workers=2) as pool:
            part = pool.submit(estimate, "dcv_part", part_def, work, folders["dcv_part"])
            top = pool.submit(estimate, "dcv_top", top_def, work, folders["dcv_part"])
            part_netlist, part_spef = part.result()
            top_netlist, top_spef = top.result()
        print(f"estimated parasitics of {part_def} and {top_def}")
        return {"top_netlist": top_netlist, "part_netlist": part_netlist, "top_spef": top_spef, "part_spef": part_spef}
    inputs = {}
    for level, key in (("dcv_top", "top"), ("dcv_part", "part")):
        netlist = getattr(arguments, f"{key}_netlist")
        spef = getattr(arguments, f"{key}_spef")
        folder = folders[level]
        if netlist is None and spef is None:
            netlist, spef = latest_stage_file(level, "v", folder=folder), latest_stage_file(level, "spef", folder=folder)
            if stage_key(netlist) != stage_key(spef):
                raise CheckError(f"the latest netlist {netlist.name} and SPEF {spef.name} of {level} are of different stages")
        inputs[f"{key}_netlist"] = existing(netlist or latest_stage_file(level, "v", folder=folder), f"{key} netlist")
        inputs[f"{key}_spef"] = existing(spef or latest_stage_file(level, "spef", folder=folder), f"{key} spef")
    return inputs


def main():
    parser = argparse.ArgumentParser(description="Time the top with its eight partitions flat.")
    parser.add_argument("--mode", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corner", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--part-build", type=Path, default=BUILD / "dcv_part", help="the partition's build folder")
    parser.add_argument("--top-build", type=Path, default=BUILD / "dcv_top", help="the top's build folder")
    parser.add_argument("--top-netlist", help="default: the top's latest stage netlist")
    parser.add_argument("--part-netlist", help="default: the partition's latest stage netlist")
    parser.add_argument("--top-spef", help="default: the top's SPEF of the same stage")
    parser.add_argument("--part-spef", help="default: the partition's SPEF of the same stage")
    parser.add_argument("--estimated", action="store_true",
                        help="time placed layouts with parasitics estimated from placement; not a sign-off result")
    parser.add_argument("--top-def", help="with --estimated: the top's layout (default: its latest DEF)")
    parser.add_argument("--part-def", help="with --estimated: the partition's layout (default: its latest DEF)")
    parser.add_argument("--clocks", choices=["propagated", "ideal"],
                        help="default: propagated, or ideal with --estimated")
    parser.add_argument("--sdc-dir", default=ROOT / "constraints", help="folder of dcv_top.<mode>.sdc")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, each of two threads")
    parser.add_argument("--work", default=BUILD / "checks" / "flat")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    clocks = arguments.clocks or ("ideal" if arguments.estimated else "propagated")
    inputs = resolve(arguments, work)
    for key, path in inputs.items():
        print(f"  {key.replace('_', ' '):<13} {path}")

    failures, coverage_lines = [], []
    for level, netlist, spef in (("dcv_part", inputs["part_netlist"], inputs["part_spef"]),
                                 ("dcv_top", inputs["top_netlist"], inputs["top_spef"])):
        missing = coverage(netlist, spef)
        ties = sum(1 for _, constant in missing if constant)
        judged = [name for name, constant in missing if not (constant and arguments.estimated)]
        coverage_lines.append(f"SPEF of {level}: {len(missing)} nets of two or more pins missing, {ties} of them tie nets")
        if judged:
            failures.append(f"{level}: {len(judged)} nets missing from {spef}, as {', '.join(judged[:3])}")

    runs = [(mode, corner) for mode in arguments.mode for corner in arguments.corner]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        started = {run_key: pool.submit(session, *run_key, inputs, clocks, arguments.sdc_dir, work) for run_key in runs}
        sessions = {run_key: future.result() for run_key, future in started.items()}

    lines = []
    for (mode, corner), (log, code) in sessions.items():
        try:
            result = read_session(log, code)
        except CheckError as error:
            failures.append(str(error))
            lines.append(f"{mode:<5}  {corner}  no result")
            continue
        annotation = result["annotation"]
        if annotation["unannotated"]:
            failures.append(f"{mode} {corner}: {annotation['unannotated']} drivers without parasitics, as "
                            f"{', '.join(result['missing'][:3])}")
        if not arguments.estimated:
            if annotation["partial"]:
                failures.append(f"{mode} {corner}: {annotation['partial']} drivers with parasitics on part of their net")
            if annotation["constant"]:
                failures.append(f"{mode} {corner}: {annotation['constant']} tie cells without parasitics")
            if result["warnings"]:
                failures.append(f"{mode} {corner}: {len(result['warnings'])} warnings, first: {result['warnings'][0]}")
        for side in ("setup", "hold"):
            slack = result[side][0]
            if (side, corner) in JUDGED and slack is not None and slack < 0:
                failures.append(f"{mode} {corner}: {side} slack {slack:.1f} ps, {result[side][2]} to {result[side][3]}")
        setup, hold = result["setup"], result["hold"]
        note = f"  ({ESTIMATED})" if arguments.estimated else ""
        lines.append(f"{mode:<5}  {corner}  setup WNS {figure(setup[0]):>8} TNS {setup[1]:9.1f}   "
                     f"hold WNS {figure(hold[0]):>7} TNS {hold[1]:8.1f}   unannotated {annotation['unannotated']}, "
                     f"partial {annotation['partial']}, tie nets {annotation['constant']}, "
                     f"warnings {len(result['warnings'])}{note}")
        lines.append(f"             worst setup {setup[2]} -> {setup[3]}")
        lines.append(f"             worst hold  {hold[2]} -> {hold[3]}")

    print(f"flat timing of dcv_top with 8 partitions, {clocks} clocks, times in ps")
    for line in coverage_lines + lines:
        print(line)
    print("Macros have one Liberty view, used at both corners. Setup is judged at SS, hold at SS and FF.")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FLAT TIMING FAIL{' (' + ESTIMATED + ')' if arguments.estimated else ''}: {len(failures)} faults")
        return 1
    print(f"FLAT TIMING PASS{' (' + ESTIMATED + ')' if arguments.estimated else ''}")
    return 0


if __name__ == "__main__":
    main_guard(main)
