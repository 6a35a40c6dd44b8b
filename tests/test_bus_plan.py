# ============================================================================
# test_bus_plan.py   Bus plan and pin order scripts on tiny layouts
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

FLOW = Path(__file__).resolve().parents[1] / "flow"
sys.path.insert(0, str(FLOW))

import bus_plan  # noqa: E402
import pin_order  # noqa: E402

UNITS = 1000


# ---------------------------------------------------------------- views
def pin(name, direction, rect):
    return f"""  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT {rect} ;
    END
  END {name}
"""


def cell(name, kind, width, height, pins):
    return f"MACRO {name}\n  CLASS {kind} ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY {height} ;\n" + "".join(pins) + \
        f"END {name}\n"


LEF = "VERSION 5.8 ;\n" + cell("BUF", "CORE", 0.216, 0.27, [
    pin("A", "INPUT", "0.01 0.1 0.03 0.2"), pin("Y", "OUTPUT", "0.1 0.1 0.12 0.2")]) + \
    cell("SDFF", "CORE", 0.864, 0.27, [
    pin("CLK", "INPUT", "0.01 0.1 0.03 0.2"), pin("D", "INPUT", "0.1 0.1 0.12 0.2"),
    pin("SE", "INPUT", "0.2 0.1 0.22 0.2"), pin("SI", "INPUT", "0.3 0.1 0.32 0.2"),
    pin("QN", "OUTPUT", "0.5 0.1 0.52 0.2")]) + cell("OR2", "CORE", 0.216, 0.27, [
    pin("A", "INPUT", "0.01 0.1 0.03 0.2"), pin("B", "INPUT", "0.05 0.1 0.07 0.2"),
    pin("Y", "OUTPUT", "0.1 0.1 0.12 0.2")]) + cell("dcv_part", "BLOCK", 40, 50, [
    pin("ld_valid", "INPUT", "0 10 0.1 10.1"), pin("halo_s_rx_valid", "INPUT", "0 1 0.1 1.1"),
    pin("halo_n_tx_valid", "OUTPUT", "0 49 0.1 49.1")]) + "END LIBRARY\n"


def dbu(value):
    return int(round(value * UNITS))


def def_text(components, pins, nets):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN test ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(100)} {dbu(200)} ) ;"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, source in components:
        origin = f" + SOURCE {source}" if source else ""
        lines.append(f"    - {name} {master}{origin} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -36 0 ) ( 36 72 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, (connections, routing) in nets.items():
        joined = " ".join(f"( {instance} {pin_name} )" for instance, pin_name in connections)
        lines.append(f"    - {name} {joined} + USE SIGNAL")
        if routing:
            lines.append("      " + routing)
        lines.append("      ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


# A load station bit drives partition 0 through one inserted buffer: 30 um
# of M5 up the spine, then 2 um of M4 across to the pin.
TOP_COMPONENTS = [
    ("u_load_valid_low.out_data$_SDFF_PP0_", "SDFF", 50.0, 10.0, "N", None),
    ("rebuffer1", "BUF", 50.0, 40.0, "N", "TIMING"),
    ("u_part0", "dcv_part", 0.0, 60.0, "FN", None),
]
TOP_NETS = {
    "station_q": ([("u_load_valid_low.out_data$_SDFF_PP0_", "QN"), ("rebuffer1", "A")],
                  "+ ROUTED M5 ( 50500 10150 ) ( * 40150 ) NEW M4 ( 50500 40150 ) ( 50000 * ) VIA45"),
    "ld_valid_0": ([("rebuffer1", "Y"), ("u_part0", "ld_valid")],
                   "+ ROUTED M4 ( 50110 40150 ) ( 40000 * ) NEW M5 ( 40000 40150 ) ( * 70050 )"),
}


@pytest.fixture
def views(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    layout = tmp_path / "6_final.def"
    layout.write_text(def_text(TOP_COMPONENTS, [("clk", "INPUT", 50.0, 0.0)], TOP_NETS))
    (tmp_path / "6_final.v").write_text("module test;\nendmodule\n")
    return lef, layout


def timing_file(path, netlist, corner, empty_bus=None):
    """Bus queries of a flat timing session, every one with a path but those of empty_bus."""
    lines = [f"source\ttop_netlist\t{netlist}", "source\tconstraints\t/constraints/dcv_top.func.sdc",
             f"source\tliberty\t/lib/asap7sc7p5t_AO_LVT_{corner}_nldm_211120.lib.gz", "source\tclocks\tpropagated"]
    for segment in bus_plan.segments():
        for side in ("setup", "hold"):
            slack = "none\t-\t-" if segment.bus == empty_bus else "50.0\tfrom/QN\tto/D"
            lines.append(f"segment\t{segment.bus}\t{segment.label}\t{side}\t{slack}")
    for bus in bus_plan.BUSES:
        for side in ("setup", "hold"):
            found = "none\t-\t-\t-" if bus == empty_bus else "50.0\tsome segment\tfrom/QN\tto/D"
            lines.append(f"bus\t{bus}\t{side}\t{found}")
    path.write_text("\n".join(lines + ["end"]) + "\n")
    return path


def run_bus_plan(lef, layout_file, tmp_path, setup, hold):
    return subprocess.run([sys.executable, FLOW / "bus_plan.py", "--def", layout_file, "--lefs", lef,
                           "--bus-timing", setup, hold, "--output", tmp_path / "bus_plan.rst"],
                          capture_output=True, text=True)


# ---------------------------------------------------------------- bus plan
def test_routed_lengths_and_layers(views):
    lef, layout_file = views
    library = bus_plan.Library([lef])
    layout = bus_plan.Layout(layout_file, library)
    assert layout.wire["station_q"] == pytest.approx({"M5": 30.0, "M4": 0.5})
    assert layout.wire["ld_valid_0"] == pytest.approx({"M4": 10.11, "M5": 29.9})
    assert bus_plan.is_routed(layout)


def test_segment_follows_repeaters_to_the_partition(views):
    lef, layout_file = views
    library = bus_plan.Library([lef])
    layout = bus_plan.Layout(layout_file, library)
    graph = bus_plan.Graph(layout, library)
    segment = bus_plan.Segment("load", "low station to row 0", "clk",
                               bus_plan.Terminals(r"u_load_valid_low\."),
                               bus_plan.Terminals(r"u_part0$", r"ld_")).trace(graph)
    assert segment.nets == {"station_q", "ld_valid_0"}
    assert len(segment.bits) == 1
    inserted, synthesized, logic = bus_plan.repeaters(layout, graph, segment.cells)
    assert inserted == ["rebuffer1"] and not synthesized and not logic
    layout.read_shapes(segment.nets)
    paths = bus_plan.bit_paths(graph, bus_plan.Wires(layout, graph), segment)
    # Half a micron of the first net's M4 runs past the buffer's input.
    assert paths == [(("u_load_valid_low.out_data$_SDFF_PP0_", "QN"), pytest.approx(70.49), ("u_part0", "ld_valid"))]


def test_mirrored_partition_pin_sits_on_its_spine_edge(views):
    lef, layout_file = views
    library = bus_plan.Library([lef])
    layout = bus_plan.Layout(layout_file, library)
    x, y = layout.terminal_location(("u_part0", "ld_valid"))
    assert x == pytest.approx(39.95) and y == pytest.approx(70.05)


def test_route_is_followed_to_each_load():
    # A trunk up x = 0 with a branch leaving it halfway, and a stray piece.
    route = bus_plan.Route([("M3", (0, 0), (0, 100)), ("M2", (0, 50), (30, 50)), ("M4", (30, 50), (30, 50)),
                            ("M5", (90, 90), (95, 90))])
    assert route.distances((0, 0), [(0, 100), (30, 50), (0, 50), (95, 90)]) == [100, 80, 50, None]
    assert route.snap((33, 52)) == (5, (30, 50))


# Two registers gathered by an OR gate into one: 10 um and 50.05 um of wire
# to the gate's inputs, then 5 um to the sink.
GATHER_COMPONENTS = [
    ("u_src1.q$_DFF_P_", "SDFF", 0.0, 0.0, "N", None),
    ("u_src2.q$_DFF_P_", "SDFF", 0.0, 40.0, "N", None),
    ("join", "OR2", 10.5, 0.0, "N", None),
    ("u_dst.q$_DFF_P_", "SDFF", 15.5, 0.0, "N", None),
]
GATHER_NETS = {
    "a": ([("u_src1.q$_DFF_P_", "QN"), ("join", "A")], "+ ROUTED M2 ( 510 150 ) ( 10510 * )"),
    "b": ([("u_src2.q$_DFF_P_", "QN"), ("join", "B")],
          "+ ROUTED M2 ( 510 40150 ) ( 10560 * ) NEW M3 ( 10560 40150 ) ( * 150 )"),
    "y": ([("join", "Y"), ("u_dst.q$_DFF_P_", "D")], "+ ROUTED M2 ( 10610 150 ) ( 15610 * )"),
}


def test_gathered_bit_length_is_its_longest_path(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    layout_file = tmp_path / "gather.def"
    layout_file.write_text(def_text(GATHER_COMPONENTS, [], GATHER_NETS))
    library = bus_plan.Library([lef])
    layout = bus_plan.Layout(layout_file, library)
    graph = bus_plan.Graph(layout, library)
    segment = bus_plan.Segment("unload", "sources to sink", "clk", bus_plan.Terminals(r"u_src"),
                               bus_plan.Terminals(r"u_dst\.")).trace(graph)
    layout.read_shapes(segment.nets)
    paths = bus_plan.bit_paths(graph, bus_plan.Wires(layout, graph), segment)
    assert len(segment.bits) == 1
    assert [round(length, 2) for _, length, _ in paths] == [15.0, 55.05]
    assert sum(sum(layout.wire[net].values()) for net in segment.nets) == pytest.approx(65.05)


def test_missing_segments_fail(views, tmp_path):
    lef, layout_file = views
    netlist = layout_file.with_suffix(".v")
    result = run_bus_plan(lef, layout_file, tmp_path, timing_file(tmp_path / "func_SS.buses.txt", netlist, "SS"),
                          timing_file(tmp_path / "func_FF.buses.txt", netlist, "FF"))
    assert result.returncode == 1
    assert "bus segments were not found" in result.stdout
    assert "Traceback" not in result.stdout + result.stderr


def test_bus_without_a_path_fails(views, tmp_path):
    lef, layout_file = views
    netlist = layout_file.with_suffix(".v")
    result = run_bus_plan(lef, layout_file, tmp_path,
                          timing_file(tmp_path / "func_SS.buses.txt", netlist, "SS", empty_bus="halo J2"),
                          timing_file(tmp_path / "func_FF.buses.txt", netlist, "FF"))
    assert result.returncode == 1
    assert "no setup path was found on the halo J2 bus" in result.stdout
    assert not (tmp_path / "bus_plan.rst").exists()


@pytest.mark.parametrize("fault, message", [
    ("older", "is older than"),
    ("netlist", "not the netlist of"),
    ("corner", "not at SS"),
    ("cut", "ends before its last line"),
    ("line", "unparsed line"),
])
def test_timing_that_does_not_fit_the_layout_fails(views, tmp_path, fault, message):
    lef, layout_file = views
    netlist = layout_file.with_suffix(".v")
    if fault == "netlist":
        netlist = tmp_path / "5_2_drt.v"
        netlist.write_text("module test;\nendmodule\n")
    setup = timing_file(tmp_path / "func_SS.buses.txt", netlist, "FF" if fault == "corner" else "SS")
    hold = timing_file(tmp_path / "func_FF.buses.txt", netlist, "FF")
    text = setup.read_text()
    if fault == "older":
        os.utime(setup, (layout_file.stat().st_mtime - 60,) * 2)
    elif fault == "cut":
        setup.write_text(text.replace("end\n", ""))
    elif fault == "line":
        setup.write_text(text.replace("segment\tload", "segment load", 1))
    result = run_bus_plan(lef, layout_file, tmp_path, setup, hold)
    assert result.returncode == 1
    assert message in result.stdout
    assert "Traceback" not in result.stdout + result.stderr


@pytest.mark.parametrize("script, option", [("bus_plan.py", "--def"), ("pin_order.py", "--part-def")])
def test_missing_database_fails_cleanly(tmp_path, script, option):
    result = subprocess.run([sys.executable, FLOW / script, option, tmp_path / "absent.def",
                             "--output", tmp_path / "out.rst"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL:" in result.stdout and "absent.def" in result.stdout
    assert "Traceback" not in result.stdout + result.stderr
    assert not (tmp_path / "out.rst").exists()


# ---------------------------------------------------------------- pin order
def test_partition_pins_in_clusters(tmp_path):
    layout_file = tmp_path / "part.def"
    pins = [("halo_s_rx_valid", "INPUT", 0.0, 1.0), ("ld_valid", "INPUT", 0.0, 25.0),
            ("halo_n_tx_valid", "OUTPUT", 0.0, 49.0)]
    pins += [(f"ld_data[{bit}]", "INPUT", 0.0, 26.0 + 0.384 * bit) for bit in range(4)]
    layout_file.write_text(def_text([], pins, {}))
    layout = bus_plan.Layout(layout_file, sections=("PINS",))
    lines, mixed = pin_order.partition_section(layout, 1)
    text = "\n".join(lines)
    assert not mixed
    assert "0.384" in text and "rising" in text
    order = [line.split()[0] for line in text.splitlines() if line.startswith("``")]
    assert order == ["``halo_s_rx_valid``", "``ld_valid``", "``ld_data``", "``halo_n_tx_valid``"]


def test_partition_pin_off_the_spine_edge_fails(tmp_path):
    layout_file = tmp_path / "part.def"
    layout_file.write_text(def_text([], [("ld_valid", "INPUT", 30.0, 25.0)], {}))
    layout = bus_plan.Layout(layout_file, sections=("PINS",))
    with pytest.raises(bus_plan.CheckError, match="off the spine edge"):
        pin_order.partition_section(layout, 1)
