# ============================================================================
# test_eco_cone.py   Changed-cone comparison on small netlists
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "eco_cone.py"

LIBERTY = """
library (small) {
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (NOR3) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B * !C)"; }
  }
  cell (DFF) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# Three registers a, b, c take their next state from three inputs; the
# register 'low' takes the OR of a and b, 'keep' the AND of b and c.
FROZEN = """
module top(clk, x, y, z, out);
  input clk;
  input x;
  input y;
  input z;
  output out;
  DFF ra (.CLK(clk), .D(x), .QN(na));
  DFF rb (.CLK(clk), .D(y), .QN(nb));
  DFF rc (.CLK(clk), .D(z), .QN(nc));
  INV g1 (.A(na), .Y(a));
  INV g2 (.A(nb), .Y(b));
  INV g3 (.A(nc), .Y(c));
  OR2 g4 (.A(a), .B(b), .Y(low_d));
  AND2 g5 (.A(b), .B(c), .Y(keep_d));
  DFF low (.CLK(clk), .D(low_d), .QN(out));
  DFF keep (.CLK(clk), .D(keep_d), .QN(keep_q));
endmodule
"""


def patched(low, keep):
    return FROZEN.replace("  OR2 g4 (.A(a), .B(b), .Y(low_d));\n", low).replace(
        "  AND2 g5 (.A(b), .B(c), .Y(keep_d));\n", keep)


# 'low' also rises when all three registers are 0: a floor of one.
FLOOR = ("  OR2 p1 (.A(a), .B(b), .Y(s1));\n"
         "  NOR3 p2 (.A(a), .B(b), .C(c), .Y(s2));\n"
         "  OR2 p3 (.A(s1), .B(s2), .Y(low_d));\n")
# 'keep' written with its inputs swapped: the same logic.
SWAPPED = "  AND2 p4 (.A(c), .B(b), .Y(keep_d));\n"
# 'keep' changed: OR in place of AND.
CHANGED = "  OR2 p4 (.A(b), .B(c), .Y(keep_d));\n"


def run(tmp_path, text, expect=("low",), frozen=FROZEN, routed=None, new=()):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "frozen.v").write_text(frozen)
    (tmp_path / "patched.v").write_text(text)
    extra = ["--new", *new] if new else []
    if routed is not None:
        (tmp_path / "routed.v").write_text(routed)
        extra += ["--routed", str(tmp_path / "routed.v")]
    result = subprocess.run(
        [sys.executable, "-B", str(SCRIPT), "--frozen", str(tmp_path / "frozen.v"),
         "--patched", str(tmp_path / "patched.v"), "--lib", str(tmp_path / "cells.lib"),
         "--expect", *expect, "--tcl", str(tmp_path / "cone.tcl"), "--report", str(tmp_path / "cone.txt"), *extra],
        capture_output=True, text=True, timeout=120)
    return result.returncode, (tmp_path / "cone.txt").read_text()


needs_abc = pytest.mark.skipif(shutil.which("yosys-abc") is None, reason="yosys-abc is not on PATH")


@needs_abc
def test_floor_alone_passes(tmp_path):
    code, report = run(tmp_path, patched(FLOOR, SWAPPED))
    assert code == 0, report
    assert "proved equal                       1" in report
    cone = (tmp_path / "cone.tcl").read_text()
    assert "NOR3" in cone and "{low} D {net {eco_net0}}" in cone
    # The OR of a and b exists in the frozen netlist and is read from g4.
    assert "{inst {g4} Y}" in cone


@needs_abc
def test_second_register_fails(tmp_path):
    code, report = run(tmp_path, patched(FLOOR, CHANGED))
    assert code == 1
    assert "keep: pin D differs" in report
    assert report.rstrip().endswith("CONE FAIL")


def test_expected_register_unchanged_fails(tmp_path):
    code, report = run(tmp_path, FROZEN)
    assert code == 1
    assert "changed                            0" in report


def test_unknown_cell_fails(tmp_path):
    code, report = run(tmp_path, patched(FLOOR.replace("NOR3", "NOR3X"), SWAPPED))
    assert code == 1
    assert "no Liberty view of NOR3X" in report


# ---------------------------------------------------------------- new and renamed registers
# Synthesis names 'keep' after its cell type. In the patched netlist it
# loses a reset (a new name) and reads a new register 'sync' in place of c.
# The routed layout clocks 'keep' from a tree buffer.
NAMED = FROZEN.replace("DFF keep (", "DFF \\keep$_SDFF_PP0_  (")
ROUTED = NAMED.replace("DFF \\keep$_SDFF_PP0_  (.CLK(clk)", "BUF t1 (.A(clk), .Y(leaf));\n  DFF \\keep$_SDFF_PP0_  (.CLK(leaf)")
SYNC = NAMED.replace("DFF \\keep$_SDFF_PP0_  (", "DFF \\keep$_DFF_P_  (").replace(
    "  AND2 g5 (.A(b), .B(c), .Y(keep_d));\n",
    "  DFF \\sync$_DFF_P_  (.CLK(clk), .D(z), .QN(ns));\n  INV p5 (.A(ns), .Y(s));\n"
    "  AND2 p4 (.A(b), .B(s), .Y(keep_d));\n")


@needs_abc
def test_new_register_takes_peer_clock(tmp_path):
    code, report = run(tmp_path, SYNC, expect=("keep$_SDFF_PP0_",), frozen=NAMED, routed=ROUTED,
                       new=("sync$_DFF_P_=keep$_SDFF_PP0_",))
    assert code == 0, report
    assert "keep$_DFF_P_ as keep$_SDFF_PP0_" in report
    cone = (tmp_path / "cone.tcl").read_text()
    assert "{sync$_DFF_P_} DFF {CLK {net {leaf}} D {port {z}}}" in cone
    assert "{keep$_SDFF_PP0_} D {net {eco_net0}}" in cone


@needs_abc
def test_unlisted_new_register_fails(tmp_path):
    code, report = run(tmp_path, SYNC, expect=("keep$_SDFF_PP0_",), frozen=NAMED, routed=ROUTED)
    assert code == 1
    assert "['sync$_DFF_P_'] new" in report
