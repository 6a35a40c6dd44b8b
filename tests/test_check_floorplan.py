# ============================================================================
# test_check_floorplan.py   Floorplan check on small good and bad layouts
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "check_floorplan.py"
UNITS = 1000

# ---------------------------------------------------------------- views
TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core
""" + "".join(f"""LAYER M{level}
  TYPE ROUTING ;
  DIRECTION {'HORIZONTAL' if level % 2 else 'VERTICAL'} ;
  PROPERTY LEF58_NOTE "
    TYPE ROUTING ;
  " ;
END M{level}
""" for level in range(1, 10)) + "END LIBRARY\n"


def pin(name, direction, rect, use="SIGNAL"):
    return f"""  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER M2 ;
        RECT {rect} ;
    END
  END {name}
"""


def cell(name, kind, width, pins):
    return f"MACRO {name}\n  CLASS {kind} ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY 0.27 ;\n" + "".join(pins) + f"END {name}\n"


CELLS_LEF = "VERSION 5.8 ;\n" + cell("BUF", "CORE", 0.216, [
    pin("A", "INPUT", "0.01 0.1 0.03 0.2"), pin("Y", "OUTPUT", "0.1 0.1 0.12 0.2")]) + cell("SDFF", "CORE", 0.864, [
    pin("CLK", "INPUT", "0.01 0.1 0.03 0.2"), pin("D", "INPUT", "0.1 0.1 0.12 0.2"),
    pin("SE", "INPUT", "0.2 0.1 0.22 0.2"), pin("SI", "INPUT", "0.3 0.1 0.32 0.2"),
    pin("QN", "OUTPUT", "0.5 0.1 0.52 0.2")]) + cell("TAP", "CORE WELLTAP", 0.108, []) + "END LIBRARY\n"

RAM_LEF = """VERSION 5.8 ;
MACRO RAM
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  PIN addr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.1 5.1 ;
    END
  END addr
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8 0.1 8.1 ;
    END
  END dout
END RAM
END LIBRARY
"""

PART_LEF = """VERSION 5.8 ;
MACRO dcv_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 25 0.1 25.1 ;
    END
  END clk
END dcv_part
END LIBRARY
"""


# ---------------------------------------------------------------- layouts
def dbu(value):
    return int(round(value * UNITS))


def def_text(die, rows, components, pins, nets, special_layer="M6"):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN test ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for index, (y, count) in enumerate(rows):
        lines.append(f"ROW row_{index} core 0 {dbu(y)} N DO {count} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y, *net in pins:
        lines.append(f"    - {name} + NET {net[0] if net else name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -36 0 ) ( 36 72 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 1 ;")
    lines.append(f"    - VDD ( * VDD ) + USE POWER + ROUTED {special_layer} 500 + SHAPE STRIPE ( 1000 0 ) ( 1000 50000 ) ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        joined = " ".join(f"( {instance} {pin_name} )" for instance, pin_name in connections)
        lines.append(f"    - {name} {joined} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def partition_layout(ram_orient="N", stray_pin=False, broken_chain=False, crowded_gap=False, borrowed_name=False):
    die = (100.0, 100.0)
    rows = [(0.27 * index, 1000) for index in range(200)]
    components = [("u_ram", "RAM", 70.0, 10.0, ram_orient), ("tap_0", "TAP", 0.0, 0.0, "N")]
    pins = [("clk", "INPUT", 0.0, 50.0), ("ring_clk", "INPUT", 0.0, 52.0), ("scan_en", "INPUT", 0.0, 54.0)]
    nets = {"clk": [("PIN", "clk")], "ring_clk": [("PIN", "ring_clk")], "scan_en": [("PIN", "scan_en")]}
    for chain in range(5):
        flop = f"u_flop_{chain}"
        components.append((flop, "SDFF", 10.0 + 2 * chain, 20.0, "N"))
        pins.append((f"scan_in[{chain}]", "INPUT", 0.0, 60.0 + 2 * chain))
        pins.append((f"scan_out[{chain}]", "OUTPUT", 0.0, 80.0 + 2 * chain))
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (flop, "SI")]
        if not (broken_chain and chain == 1):
            nets[f"scan_out[{chain}]"] = [("PIN", f"scan_out[{chain}]"), (flop, "QN")]
        clock = "ring_clk" if chain == 4 else "clk"
        nets[clock].append((flop, "CLK"))
        nets["scan_en"].append((flop, "SE"))
    if stray_pin:
        pins.append(("ul_valid", "OUTPUT", 100.0, 40.0))
    if crowded_gap:
        components.append(("u_buffer", "BUF", 67.0, 15.0, "N"))
    if borrowed_name:
        components.append(("u_spare", "BUF", 30.0, 30.0, "N"))
        nets["net_out_0"] = nets.pop("scan_out[0]")
        nets["net_out_0"][0] = ("PIN", "scan_out[0]")
        nets["scan_out[0]"] = [("u_spare", "Y")]
        pins[:] = [(*pin_entry, "net_out_0") if pin_entry[0] == "scan_out[0]" else pin_entry for pin_entry in pins]
    return die, rows, components, pins, nets


def top_layout(west_orient="FN", channel=9.72):
    die = (40.0 * 2 + channel + 20.0, 130.0)
    rows = [(0.27 * index, 2000) for index in range(100)]
    west_x = 10.0
    east_x = west_x + 40.0 + channel
    components = [("u_part0", "dcv_part", west_x, 10.0, west_orient), ("u_part1", "dcv_part", east_x, 10.0, "N"),
                  ("u_part2", "dcv_part", west_x, 69.72, "FN"), ("u_part3", "dcv_part", east_x, 69.72, "N")]
    pins = [(name, "INPUT", 5.0 + index, 0.0) for index, name in enumerate(["clk", "ring_clk", "in_valid"])]
    pins += [(f"scan_in[{chain}]", "INPUT", 10.0 + 0.5 * chain, 0.0) for chain in range(40)]
    pins += [(f"scan_out[{chain}]", "OUTPUT", 40.0 + 0.5 * chain, 0.0) for chain in range(40)]
    return die, rows, components, pins, {}


SETTINGS = "PIN_ACCESS_GAP    := 5\nMACRO_ROW_HALO    := 1.08 \\\n   0.54\nSIGNAL_LAYERS     := M2-M6\n"


def run_check(folder, level, layout, special_layer="M6", extra=(), settings=SETTINGS):
    folder = Path(folder)
    (folder / "tech.lef").write_text(TECH_LEF)
    (folder / "cells.lef").write_text(CELLS_LEF)
    (folder / "ram.lef").write_text(RAM_LEF)
    (folder / "part.lef").write_text(PART_LEF)
    (folder / "layout.def").write_text(def_text(*layout, special_layer=special_layer))
    (folder / "settings.mk").write_text(settings)
    command = [sys.executable, str(SCRIPT), level, str(folder / "layout.def"),
               "--lef", str(folder / "tech.lef"), "--lef", str(folder / "cells.lef"),
               "--lef", str(folder / "ram.lef"), "--lef", str(folder / "part.lef"),
               "--settings", str(folder / "settings.mk"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


# ---------------------------------------------------------------- partition
def test_good_partition_passes(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(), extra=["--require-scan"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FLOORPLAN PASS" in result.stdout
    assert "5 chains" in result.stdout


def test_flipped_macro_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(ram_orient="FN"))
    assert result.returncode == 1
    assert "orientation: macros not R0: u_ram (MY)" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(stray_pin=True))
    assert result.returncode == 1
    assert "off the west edge: ul_valid" in result.stdout


def test_cell_in_pin_access_gap_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(crowded_gap=True))
    assert result.returncode == 1
    assert "u_buffer stands in the pin-access gap of u_ram" in result.stdout


def test_broken_chain_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(broken_chain=True))
    assert result.returncode == 1
    assert "chain 1" in result.stdout


def test_net_named_after_another_port_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(borrowed_name=True))
    assert result.returncode == 1
    assert "nets bear the name of a port they do not reach: scan_out[0]" in result.stdout


def test_supply_above_m6_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(), special_layer="M7")
    assert result.returncode == 1
    assert "supply wires or pins on M7, above M6" in result.stdout


def test_routing_setting_above_m6_fails(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(), settings=SETTINGS.replace("M2-M6", "M2-M7"))
    assert result.returncode == 1
    assert "SIGNAL_LAYERS = M2-M7 reaches above M6" in result.stdout


def test_utilization_judged_when_routed(tmp_path):
    result = run_check(tmp_path, "dcv_part", partition_layout(), extra=["--stage", "routed"])
    assert result.returncode == 1
    assert "on the routed partition" in result.stdout


# ---------------------------------------------------------------- top
def test_good_top_passes(tmp_path):
    result = run_check(tmp_path, "dcv_top", top_layout())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 of 4 partitions" in result.stdout
    assert "not stitched" in result.stdout


def test_unmirrored_west_partition_fails(tmp_path):
    result = run_check(tmp_path, "dcv_top", top_layout(west_orient="N"))
    assert result.returncode == 1
    assert "u_part0 is R0, its column wants MY" in result.stdout


@pytest.mark.parametrize("channel", [10.5, 24.0])
def test_wide_channel_fails(tmp_path, channel):
    result = run_check(tmp_path, "dcv_top", top_layout(channel=channel))
    assert result.returncode == 1
    assert f"{channel:.3f} um between u_part0 and u_part1" in result.stdout


def test_missing_def_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "dcv_part", str(tmp_path / "none.def")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "missing" in result.stderr
