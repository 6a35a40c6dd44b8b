# ============================================================================
# test_handoff.py   Hand-off manifest and folder check on small folders
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FLOW = ROOT / "flow"
db = pytest.importorskip("klayout.db")

VIEWS = ["dcv_top.gds", "dcv_part.lef", "dcv_part.spef", "dcv_top.func.sdc"]
STANDALONE_SDC = "create_clock -name clk -period 888.9 [get_ports {clk}]\n" \
                 "set_input_delay 590 -clock [get_clocks {clk}] -max -reference_pin [get_pins {r/CLK}] [get_ports a]\n"


def write_gds(path, orientations):
    layout = db.Layout()
    top = layout.create_cell("dcv_top")
    part = layout.create_cell("dcv_part")
    part.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    for index, code in enumerate(orientations):
        top.insert(db.CellInstArray(part.cell_index(), db.Trans(code % 4, code >= 4, 2000 * index, 0)))
    layout.write(str(path))


def run(script, *arguments):
    result = subprocess.run([sys.executable, "-B", str(FLOW / script), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def folder(tmp_path):
    handoff = tmp_path / "handoff"
    handoff.mkdir()
    # Four mirrored about the y axis (MY) and four upright.
    write_gds(handoff / "dcv_top.gds", [6, 0] * 4)
    (handoff / "dcv_part.lef").write_text("VERSION 5.8 ;\n")
    (handoff / "dcv_part.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    (handoff / "dcv_top.func.sdc").write_text(STANDALONE_SDC)
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": "PASS", "inputs": {}}))
    return handoff, report


def manifest(handoff, report):
    return run("handoff_manifest.py", handoff, "--signoff", f"dcv_part={report}", "--signoff", f"dcv_top={report}",
               "--corners", "dcv_part.spef", "--corner-text", "slow, typical and fast alike")


def check(handoff):
    return run("handoff_check.py", handoff, *VIEWS)


# ---------------------------------------------------------------- good folder
def test_good_folder_passes(folder):
    handoff, report = folder
    assert manifest(handoff, report)[0] == 0
    text = (handoff / "MANIFEST").read_text()
    assert "dcv_top    PASS" in text and "dcv_part.spef" in text
    code, output = check(handoff)
    assert code == 0, output
    assert output.rstrip().endswith("PASS")


# ---------------------------------------------------------------- bad folders
def test_missing_report_fails(folder):
    handoff, report = folder
    code, output = run("handoff_manifest.py", handoff, "--signoff", f"dcv_top={report.parent / 'none.json'}")
    assert code != 0 and "no sign-off report" in output


def test_report_without_verdict_fails(folder):
    handoff, report = folder
    report.write_text(json.dumps({"inputs": {}}))
    code, output = manifest(handoff, report)
    assert code != 0 and "no verdict" in output


@pytest.mark.parametrize("line", ["source /opt/signoff/sdc.tcl\n", "set helper /opt/elsewhere/sdc.tcl\n",
                                  "package require clock_arrival\n"])
def test_sdc_that_reads_a_file_fails(folder, line):
    handoff, report = folder
    (handoff / "dcv_top.func.sdc").write_text(line + STANDALONE_SDC)
    manifest(handoff, report)
    code, output = check(handoff)
    assert code != 0 and "dcv_top.func.sdc:1" in output


def test_empty_and_missing_views_fail(folder):
    handoff, report = folder
    (handoff / "dcv_part.lef").write_text("")
    (handoff / "dcv_part.spef").unlink()
    manifest(handoff, report)
    code, output = check(handoff)
    assert code != 0 and "dcv_part.lef: empty" in output and "dcv_part.spef: missing" in output


@pytest.mark.parametrize("orientations", [[6, 0] * 3 + [6], [0] * 8, [6, 0] * 4 + [0], [6, 4] * 4])
def test_wrong_partition_placements_fail(folder, orientations):
    handoff, report = folder
    write_gds(handoff / "dcv_top.gds", orientations)
    manifest(handoff, report)
    code, output = check(handoff)
    assert code != 0 and "dcv_part instances in dcv_top" in output


def test_file_changed_after_manifest_fails(folder):
    handoff, report = folder
    manifest(handoff, report)
    (handoff / "dcv_part.lef").write_text("VERSION 5.7 ;\n")
    code, output = check(handoff)
    assert code != 0 and "differs from its checksum" in output
