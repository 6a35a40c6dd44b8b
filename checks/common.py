# ============================================================================
# common.py   Paths, kit views and tool calls of the checks
# ============================================================================

import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
VT_FLAVOURS = ("L", "R", "SL")
VT_NAMES = ("LVT", "RVT", "SLVT")


class CheckError(Exception):
    """An input is missing or a step could not run, so the check fails."""


# ---------------------------------------------------------------- build files
def stage_key(path):
    """Order of a stage's file: final last, then by stage and step number."""
    if path.stem == "final":
        return (99, 99)
    match = re.match(r"(\d+)_(\d+)_", path.name) or re.match(r"(\d+)_()[a-z]", path.name)
    if match is None:
        return (-1, -1)
    return (int(match.group(1)), int(match.group(2)) if match.group(2) else 98)


def latest_stage_file(level, suffix, build=BUILD, folder=None):
    """The level's file of the latest stage that wrote one with this suffix,
    in folder or else in build/<level>."""
    folder = Path(folder) if folder else Path(build) / level
    candidates = [path for path in folder.glob(f"*.{suffix}") if stage_key(path) >= (0, 0)]
    if not candidates:
        raise CheckError(f"no stage of {level} in {folder} wrote a .{suffix} file")
    return max(candidates, key=stage_key)


def latest_def(level, build=BUILD, folder=None):
    return latest_stage_file(level, "def", build, folder)


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


# ---------------------------------------------------------------- settings
def level_setting(level, name):
    """A value of flow/<level>.mk, as make would expand a plain list."""
    text = (ROOT / "flow" / f"{level}.mk").read_text()
    match = re.search(rf"^{name}\s*:?=\s*(.*)$", text, re.M)
    if match is None:
        raise CheckError(f"flow/{level}.mk sets no {name}")
    return match.group(1).split()


# ---------------------------------------------------------------- kit views
def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(home) / "platforms" / "asap7"
    if not folder.is_dir():
        raise CheckError(f"no ASAP7 platform in {folder}")
    return folder


def level_lefs(level, abstracts=True, part_folder=None):
    """Kit, macro and, for the top, partition LEFs. With part_folder given,
    the partition's abstract is read from there instead of the folder that
    flow/dcv_top.mk names."""
    lef = platform() / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVOURS]
    files += [lef / f"{macro}.lef" for macro in level_setting(level, "MACROS")]
    if level == "dcv_top" and abstracts:
        for path in level_setting(level, "EXTRA_LEFS"):
            path = ROOT / path
            if part_folder and path.name == "dcv_part.lef":
                path = Path(part_folder) / path.name
            files.append(path)
    return [existing(path, "LEF") for path in files]


def corner_libs(corner, macros):
    """Cell Liberty of one corner (SS, TT or FF), LVT first, then the macros' own views."""
    folder = platform() / "lib" / "NLDM"
    files = []
    for vt in VT_NAMES:
        files += [
            folder / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
            folder / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            folder / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
            folder / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
            folder / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
        ]
    files += [folder / f"{macro}.lib" for macro in macros]
    return [existing(path, "Liberty") for path in files]


def cell_models(folder):
    """The kit's cell models for every threshold flavour, under folder.

    Only the RVT models ship. The LVT and SLVT copies rename the modules and
    drop the primitives, which every file of the kit repeats, so that each
    is defined once.
    """
    source = platform() / "verilog" / "stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(originals) != 5:
        raise CheckError(f"expected five cell model files in {source}, found {len(originals)}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    written, primitives = [], {}
    for original in originals:
        text = original.read_text()
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(0).split()[1].split("(")[0], match.group(0))
        text = primitive.sub("", text)
        for vt in VT_FLAVOURS:
            target = folder / f"{original.stem}_{vt}.v"
            target.write_text(text if vt == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(target)
    table = folder / "primitives.v"
    table.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    return [table] + written


def macro_models(macros, source=ROOT):
    return [existing(Path(source) / "rtl" / "models" / f"{macro}.v", "macro model") for macro in macros]


# ---------------------------------------------------------------- sources
def shown(path):
    """A path as the records give it, from the project's root where it lies there."""
    path = Path(os.path.normpath(Path(path).absolute()))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def design_files(source, level):
    """The design description of a level in a source folder, and its RTL.

    Its paths count from the project's root, as the bench and sign-off read
    them. A copy of the sources under build/ must name its own files, or the
    frozen RTL would run in its place, so a file outside the copy fails.
    """
    source = Path(os.path.normpath(Path(source).absolute()))
    design = existing(source / "designs" / f"{level}.json", "design description")
    try:
        names = json.loads(design.read_text())["files"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{shown(design)} could not be read: {error}")
    files = []
    for name in names:
        path = Path(os.path.normpath(ROOT / name))
        if source != ROOT and not path.is_relative_to(source):
            raise CheckError(f"{shown(design)} names {name}, which is not in {shown(source)}")
        files.append(existing(path, "RTL"))
    return design, files


# ---------------------------------------------------------------- tools
def tool(variable):
    """The command held in a make variable of tools/tools.mk."""
    value = os.environ.get(variable)
    if not value:
        raise CheckError(f"{variable} is not set; run the check through make")
    return shlex.split(value)


def sim_threads():
    return os.environ.get("SIM_THREADS", "2")


def run(command, log, environment=None, timeout=3600, cwd=ROOT):
    """Run a command with its output in log; a time-out or a crash is an error."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    settings = dict(os.environ)
    settings.update(environment or {})
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                    env=settings, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s; see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    return result.returncode


def write_netlist(def_file, lefs, netlist, log, threads=2):
    """Gate netlist of a layout, through the layout tool."""
    environment = {"CHECK_DEF": str(def_file), "CHECK_LEFS": " ".join(str(lef) for lef in lefs),
                   "CHECK_NETLIST": str(netlist)}
    Path(netlist).unlink(missing_ok=True)
    code = run(tool("PNR") + ["-threads", str(threads), "-no_splash", "-exit", ROOT / "checks" / "netlist.tcl"],
               log, environment)
    if code != 0 or not Path(netlist).is_file():
        raise CheckError(f"no netlist written from {def_file} (exit {code}); see {log}")
    return Path(netlist)


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
