#!/usr/bin/env python3
# ============================================================================
# clock_arrival.py   Clock arrival at the port registers, by corner
# ============================================================================

import argparse
import os
import re
import shlex
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import BUILD, ROOT, CheckError, corner_libs, existing, latest_stage_file, level_setting, main_guard, run

LEVELS = ("dcv_top", "dcv_part")
CORNERS = ("SS", "TT", "FF")
PART_VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SESSIONS = 3
GROUPS = {
    "dcv_top": ("ingest_in", "ingest_out", "egress_in", "egress_out", "ring_in", "ring_out", "partitions"),
    "dcv_part": ("load", "command", "reset", "straps", "halo_rx", "unload", "done", "halo_tx", "ring_in", "ring_out"),
}
# The kit's Liberty files carry timing groups on output ports, which the
# timer reports as it reads them and ignores.
LIBERTY_WARNING = re.compile(r"Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.")


def session(level, corner, arguments, work):
    if arguments.liberty:
        libs = [existing(path, "Liberty") for path in arguments.liberty]
    else:
        libs = corner_libs(corner, level_setting(level, "MACROS"))
    if level == "dcv_top":
        libs.append(existing(arguments.folders["dcv_part"] / f"dcv_part_{PART_VIEWS[corner]}.lib",
                             "partition timing view"))
    netlist = latest_stage_file(level, "v", folder=arguments.folders[level])
    environment = {
        "ARRIVAL_LEVEL": level,
        "ARRIVAL_LIBS": " ".join(map(str, libs)),
        "ARRIVAL_NETLIST": str(netlist),
        "ARRIVAL_SPEF": str(existing(arguments.runs[level] / "parasitics" / f"{corner}.spef", "sign-off SPEF")),
        "ARRIVAL_SDC": str(existing(arguments.sdc_dir / f"{level}.{arguments.mode}.sdc", "constraints")),
    }
    log = work / f"{level}_{corner}.log"
    command = shlex.split(os.environ.get("STA", "sta")) + ["-no_splash", "-threads", "1", "-exit",
                                                          ROOT / "checks" / "clock_arrival.tcl"]
    code = run(command, log, environment, timeout=1800)
    return netlist, environment["ARRIVAL_SPEF"], log, code


def read_session(level, log, code):
    """Arrivals by clock and group; a tool error, a warning or a line that does not parse is an error."""
    groups, missing, annotation, done = {}, [], None, False
    for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if re.match(r"\[?(ERROR|Error)\b", text):
            raise CheckError(f"{log}:{number}: {text}")
        if re.match(r"\[?(WARNING|Warning)\b", text) and not LIBERTY_WARNING.match(text):
            raise CheckError(f"{log}:{number}: {text}")
        if not text.startswith("ARRIVAL "):
            continue
        words = text.split()
        if words[1] == "annotation" and len(words) == 5 and all(word.isdigit() for word in words[2:]):
            annotation = tuple(map(int, words[2:]))
        elif words[1] == "missing" and len(words) == 4:
            missing.append(f"{words[2]} {words[3]}")
        elif words[1] == "group" and len(words) == 10 and words[4].isdigit():
            if words[4] == "0":
                groups[(words[2], words[3])] = None
                continue
            try:
                groups[(words[2], words[3])] = (int(words[4]), *map(float, words[5:]))
            except ValueError:
                raise CheckError(f"{log}:{number}: unparsed line '{text}'")
        elif words[1:] == ["done"]:
            done = True
        else:
            raise CheckError(f"{log}:{number}: unparsed line '{text}'")
    if code != 0 or not done:
        raise CheckError(f"the timer stopped early on {level} (exit {code}); see {log}")
    if annotation is None:
        raise CheckError(f"{log}: no annotation count")
    return groups, missing, annotation


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at each level's port registers, from sign-off's SPEF.")
    parser.add_argument("--level", choices=LEVELS, action="append", help="default: both")
    parser.add_argument("--corner", choices=CORNERS, action="append", help="default: SS, TT and FF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder of the levels' routed netlists and views")
    parser.add_argument("--signoff", type=Path, default=BUILD / "signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--part-build", type=Path, help="the partition's build folder (default: in --build)")
    parser.add_argument("--top-build", type=Path, help="the top's build folder (default: in --build)")
    parser.add_argument("--part-signoff", type=Path, help="the partition's sign-off run (default: in --signoff)")
    parser.add_argument("--top-signoff", type=Path, help="the top's sign-off run (default: in --signoff)")
    parser.add_argument("--liberty", action="append",
                        help="cell and macro Liberty for every corner (default: the kit's views of each corner)")
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "constraints")
    parser.add_argument("--work", type=Path, default=BUILD / "checks" / "arrival")
    arguments = parser.parse_args()
    levels = arguments.level or list(LEVELS)
    corners = arguments.corner or list(CORNERS)
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.folders = {"dcv_part": arguments.part_build or arguments.build / "dcv_part",
                         "dcv_top": arguments.top_build or arguments.build / "dcv_top"}
    arguments.runs = {"dcv_part": arguments.part_signoff or arguments.signoff / "dcv_part",
                      "dcv_top": arguments.top_signoff or arguments.signoff / "dcv_top"}

    jobs = [(level, corner) for level in levels for corner in corners]
    for level, corner in jobs:
        existing(arguments.runs[level] / "parasitics" / f"{corner}.spef", "sign-off SPEF")
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        futures = {job: pool.submit(session, *job, arguments, arguments.work) for job in jobs}
        sessions = {job: future.result() for job, future in futures.items()}

    failures = []
    print("clock arrival at the registers, mode " + arguments.mode + ", propagated clocks, times in ps")
    print("each register's arrival is midway between its early and late arrival; early and late are group means")
    for level in levels:
        netlist, spef, _, _ = sessions[(level, corners[0])]
        print(f"  {level} netlist {netlist}")
        print(f"  {level} spef    {Path(spef).parent}/<corner>.spef")
        if level == "dcv_top":
            print(f"  {level} views   {arguments.folders['dcv_part']}/dcv_part_{{slow,typical,fast}}.lib")
    print(f"{'level':9} {'corner':6} {'clock':9} {'registers':11} {'count':>5} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'early':>7} {'late':>7}")
    for level, corner in jobs:
        _, _, log, code = sessions[(level, corner)]
        groups, missing, (unannotated, partial, dangling) = read_session(level, log, code)
        if unannotated or partial:
            failures.append(f"{level} {corner}: {unannotated} unannotated and {partial} partial drivers "
                            f"({', '.join(missing[:5])})")
        for clock, group in [("clk", "all"), ("ring_clk", "all"), ("clk", "ports"), ("ring_clk", "ports")] + \
                [(clock, group) for clock, group in groups if group in GROUPS[level]]:
            figures = groups.get((clock, group))
            if figures is None:
                failures.append(f"{level} {corner}: no register of {clock} in group {group}")
                print(f"{level:9} {corner:6} {clock:9} {group:11} {0:>5}")
                continue
            count, low, mean, high, early, late = figures
            print(f"{level:9} {corner:6} {clock:9} {group:11} {count:>5} {low:7.1f} {mean:7.1f} {high:7.1f} "
                  f"{early:7.1f} {late:7.1f}")
        for group in GROUPS[level]:
            if not any(name == group for _, name in groups):
                failures.append(f"{level} {corner}: group {group} not reported")
        print(f"{level:9} {corner:6} drivers without parasitics on a loaded net: {unannotated + partial}, "
              f"on a net without load: {dangling}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("CLOCK ARRIVAL " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    main_guard(main)
