# ============================================================================
# test_checks.py   Own checks on small good and bad inputs
# ============================================================================

import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "checks"
CELLS = "asap7sc7p5t"


def tool_environment():
    """The tool commands of tools/tools.mk, where make has not exported them."""
    environment = dict(os.environ)
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        match = re.match(r"(\w+)\s*\?=\s*(.+)$", line)
        if match and match.group(1) not in environment:
            environment[match.group(1)] = match.group(2).strip()
    return environment


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, "-B", str(CHECKS / script), *map(str, arguments)], capture_output=True,
                            text=True, env=tool_environment(), cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------- partition ports
PART_PORTS = [
    ("clk", "INPUT", 1), ("rst_n", "INPUT", 1), ("ring_clk", "INPUT", 1), ("ring_rst_n", "INPUT", 1),
    ("pos_row", "INPUT", 2), ("pos_col", "INPUT", 1), ("ld_valid", "INPUT", 1), ("ld_tag", "INPUT", 14),
    ("ld_data", "INPUT", 96), ("ul_valid", "OUTPUT", 1), ("ul_data", "OUTPUT", 128), ("cmd_valid", "INPUT", 1),
    ("cmd_op", "INPUT", 4), ("cmd_arg", "INPUT", 3), ("sts_done", "OUTPUT", 1), ("halo_n_tx_valid", "OUTPUT", 1),
    ("halo_n_tx_data", "OUTPUT", 64), ("halo_n_rx_valid", "INPUT", 1), ("halo_n_rx_data", "INPUT", 64),
    ("halo_s_tx_valid", "OUTPUT", 1), ("halo_s_tx_data", "OUTPUT", 64), ("halo_s_rx_valid", "INPUT", 1),
    ("halo_s_rx_data", "INPUT", 64), ("ring_in_valid", "INPUT", 1), ("ring_in_data", "INPUT", 8),
    ("ring_out_valid", "OUTPUT", 1), ("ring_out_data", "OUTPUT", 8), ("scan_en", "INPUT", 1),
    ("scan_in", "INPUT", 5), ("scan_out", "OUTPUT", 5),
]


def port_bits():
    for name, direction, width in PART_PORTS:
        for bit in range(width):
            yield (name if width == 1 else f"{name}[{bit}]"), direction


# ---------------------------------------------------------------- scan shift
def scan_def(chains):
    """A placed partition whose chains hold the given numbers of scan flops."""
    components = []
    nets = {name: [f"PIN {name}"] for name, _ in port_bits()}
    for chain, length in enumerate(chains):
        clock = "ring_clk" if chain == 4 else "clk"
        nets.pop(f"scan_in[{chain}]")
        nets.pop(f"scan_out[{chain}]")
        previous = f"PIN scan_in[{chain}]"
        for index in range(length):
            name = f"chain{chain}_flop{index}"
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {1080 * index} {270 * chain} ) N ;")
            nets[clock].append(f"{name} CLK")
            nets["scan_en"].append(f"{name} SE")
            nets["ld_valid"].append(f"{name} D")
            nets[f"link{chain}_{index}"] = [previous, f"{name} SI"]
            previous = f"{name} QN"
        nets[f"link{chain}_{length}"] = [previous, f"PIN scan_out[{chain}]"]

    net_of = {pin[4:]: net for net, pins in nets.items() for pin in pins if pin.startswith("PIN ")}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dcv_part ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 20000 ) ;",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    bits = list(port_bits())
    lines.append(f"PINS {len(bits)} ;")
    lines += [f"- {name} + NET {net_of[name]} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in bits]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"- {net} {' '.join(f'( {pin} )' for pin in pins)} ;" for net, pins in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def chain_list(chains):
    text = ""
    for chain, length in enumerate(chains):
        text += f"chain {chain} {length} flops\n" + "".join(f"  chain{chain}_flop{index}\n" for index in range(length))
    return text


@pytest.fixture
def scan_layout(tmp_path):
    chains = [3, 2, 4, 1, 2]
    layout = tmp_path / "part.def"
    layout.write_text(scan_def(chains))
    return tmp_path, layout, chains


def test_scan_shift_passes_matching_chains(scan_layout):
    folder, layout, chains = scan_layout
    listing = folder / "chains.txt"
    listing.write_text(chain_list(chains))
    code, output = run_check("scan_shift.py", "dcv_part", "--part-def", layout, "--part-chains", listing,
                             "--work", folder / "work")
    assert code == 0, output
    assert "SCAN PASS: 5 chains of dcv_part" in output
    assert re.search(r"^\s+0\s+3\s+3\s+inverting\s+inverting\s+0\s+pass$", output, re.M)
    assert re.search(r"^\s+1\s+2\s+2\s+true\s+true\s+0\s+pass$", output, re.M)


def test_scan_shift_fails_on_a_wrong_length(scan_layout):
    folder, layout, chains = scan_layout
    listing = folder / "chains.txt"
    listing.write_text(chain_list([3, 3, 4, 1, 2]))
    code, output = run_check("scan_shift.py", "dcv_part", "--part-def", layout, "--part-chains", listing,
                             "--work", folder / "work")
    assert code == 1
    assert re.search(r"^\s+1\s+3\s+2\s+inverting\s+true\s+0\s+FAIL$", output, re.M), output
    assert "SCAN FAIL: 1 of 5 chains" in output


def test_scan_shift_fails_on_a_broken_chain(tmp_path):
    layout = tmp_path / "part.def"
    layout.write_text(scan_def([3, 2, 4, 1, 2]).replace("( chain2_flop1 QN ) ( chain2_flop2 SI )", "( chain2_flop1 QN )"))
    listing = tmp_path / "chains.txt"
    listing.write_text(chain_list([3, 2, 4, 1, 2]))
    code, output = run_check("scan_shift.py", "dcv_part", "--part-def", layout, "--part-chains", listing,
                             "--work", tmp_path / "work")
    assert code == 1
    assert re.search(r"^\s+2\s+4\s+-\s+true\s+-\s+\d+\s+FAIL$", output, re.M), output


def test_scan_shift_reads_the_latest_stage_of_a_build_folder(tmp_path):
    chains = [3, 2, 4, 1, 2]
    eco, frozen = tmp_path / "dcv_part_eco1", tmp_path / "dcv_part" / "reports"
    eco.mkdir()
    frozen.mkdir(parents=True)
    (eco / "final.def").write_text(scan_def(chains))
    (eco / "5_7_route.def").write_text(scan_def(chains).replace("( chain2_flop1 QN ) ( chain2_flop2 SI )",
                                                                "( chain2_flop1 QN )"))
    (frozen / "scan_chains.txt").write_text(chain_list(chains))
    code, output = run_check("scan_shift.py", "dcv_part", "--part-build", eco, "--part-chains",
                             frozen / "scan_chains.txt", "--work", tmp_path / "work")
    assert code == 0, output
    assert f"layout of dcv_part {eco / 'final.def'}" in output
    assert f"chains of dcv_part {frozen / 'scan_chains.txt'}" in output
    code, output = run_check("scan_shift.py", "dcv_part", "--part-build", eco, "--work", tmp_path / "work")
    assert code == 1
    assert f"FAIL: chain list {eco / 'reports' / 'scan_chains.txt'} is missing" in output, output


def test_scan_shift_fails_on_a_missing_chain_list(scan_layout):
    folder, layout, _ = scan_layout
    code, output = run_check("scan_shift.py", "dcv_part", "--part-def", layout, "--part-chains", folder / "none.txt",
                             "--work", folder / "work")
    assert code == 1
    assert "FAIL: chain list" in output


# ---------------------------------------------------------------- reset
def reset_netlist(output_reset=True):
    """A partition whose ul_valid and ring_out_valid come from reset flops, or ul_valid from one without."""
    declarations = []
    for name, direction, width in PART_PORTS:
        vector = "" if width == 1 else f"[{width - 1}:0] "
        declarations.append(f"  {direction.lower()} {vector}{name};")
    ports = ", ".join(name for name, _, _ in PART_PORTS)
    valid_input = "nor_core" if output_reset else "core_state"
    return f"""module dcv_part ({ports});
{chr(10).join(declarations)}
  wire core_reset, ring_reset, nor_core, nor_ring, core_state, ring_state, low;
  DFFHQNx1_ASAP7_75t_R port_rst (.CLK(clk), .D(rst_n), .QN(core_reset));
  DFFHQNx1_ASAP7_75t_R port_ring_rst (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_reset));
  NOR2x1_ASAP7_75t_R core_gate (.A(core_reset), .B(ld_valid), .Y(nor_core));
  NOR2x1_ASAP7_75t_R ring_gate (.A(ring_reset), .B(ring_in_valid), .Y(nor_ring));
  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(clk), .D({valid_input}), .QN(core_state));
  DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(nor_ring), .QN(ring_state));
  INVx1_ASAP7_75t_R core_out (.A(core_state), .Y(ul_valid));
  INVx1_ASAP7_75t_R ring_out (.A(ring_state), .Y(ring_out_valid));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  BUFx2_ASAP7_75t_R done_out (.A(low), .Y(sts_done));
  BUFx2_ASAP7_75t_R north_out (.A(low), .Y(halo_n_tx_valid));
  BUFx2_ASAP7_75t_R south_out (.A(low), .Y(halo_s_tx_valid));
endmodule
"""


def test_reset_passes_known_outputs(tmp_path):
    netlist = tmp_path / "part.v"
    netlist.write_text(reset_netlist(output_reset=True))
    code, output = run_check("reset_x.py", "dcv_part", "netlist", "--netlist", netlist, "--work", tmp_path)
    assert code == 0, output
    assert "RESET PASS: dcv_part netlist" in output
    assert ", 0 unknown samples" in output


def test_reset_fails_on_an_unreset_output(tmp_path):
    netlist = tmp_path / "part.v"
    netlist.write_text(reset_netlist(output_reset=False))
    code, output = run_check("reset_x.py", "dcv_part", "netlist", "--netlist", netlist, "--work", tmp_path)
    assert code == 1
    assert "  ul_valid=x at 1556 ps, clk edge 2" in output, output
    assert "RESET FAIL: dcv_part netlist" in output


def test_reset_fails_on_a_missing_netlist(tmp_path):
    code, output = run_check("reset_x.py", "dcv_part", "netlist", "--netlist", tmp_path / "none.v", "--work", tmp_path)
    assert code == 1
    assert "FAIL: netlist" in output


def test_reset_fails_on_a_copy_whose_design_names_the_frozen_rtl(tmp_path):
    source = tmp_path / "src"
    (source / "designs").mkdir(parents=True)
    (source / "rtl").mkdir()
    (source / "rtl" / "dcv_pkg.sv").write_text("package dcv_pkg;\nendpackage\n")
    (source / "designs" / "dcv_part.json").write_text('{"top": "dcv_part", "files": ["rtl/dcv_pkg.sv"]}')
    code, output = run_check("reset_x.py", "dcv_part", "rtl", "--source", source, "--work", tmp_path / "work")
    assert code == 1
    assert f"dcv_part.json names rtl/dcv_pkg.sv, which is not in {source}" in output, output


# ---------------------------------------------------------------- targets
def lef_macro(name, kind, width, height):
    return f"MACRO {name}\n  CLASS {kind} ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY {height} ;\n  SITE {CELLS} ;\nEND {name}\n"


TARGET_LEF = (f"VERSION 5.8 ;\nSITE {CELLS}\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\nEND {CELLS}\n"
              + lef_macro("INVx1_ASAP7_75t_R", "CORE", 0.162, 0.27)
              + lef_macro("INVx1_ASAP7_75t_SL", "CORE", 0.162, 0.27)
              + lef_macro("TAPCELL_ASAP7_75t_R", "CORE WELLTAP", 0.108, 0.27)
              + lef_macro("FILLER_ASAP7_75t_R", "CORE SPACER", 0.054, 0.27)
              + lef_macro("RAM", "BLOCK", 6.0, 8.3)
              + lef_macro("dcv_part", "BLOCK", 10.0, 12.0) + "END LIBRARY\n")


def def_text(design, die, rows, components, regions="", routed=False):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"] + rows
    if regions:
        lines += [f"REGIONS {regions.count('-')} ;", regions, "END REGIONS"]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS"]
    if routed:
        lines += ["NETS 1 ;", "- a ( u0 A ) ( u1 Y ) + ROUTED M2 ( 0 0 ) ( 1000 0 ) ;", "END NETS"]
    return "\n".join(lines + ["END DESIGN"]) + "\n"


def part_layout(slvt_cells=20):
    components = ["- ram RAM + FIXED ( 0 0 ) N ;"]
    components += [f"- u{index} INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(160 - slvt_cells)]
    components += [f"- s{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(slvt_cells)]
    components += [f"- tap{index} TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;" for index in range(4)]
    components += [f"- fill{index} FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(50)]
    rows = [f"ROW row0 {CELLS} 0 0 N DO 185 BY 40 STEP 54 270 ;"]
    return def_text("dcv_part", (10000, 12000), rows, components, routed=True)


def top_layout(spine_um=9.72):
    strip, row_gap, width, height = 5.0, 9.72, 10.0, 12.0
    components = []
    for index in range(8):
        row, column = divmod(index, 2)
        x = 0 if column == 0 else width + spine_um
        y = strip + row * (height + row_gap)
        components.append(f"- u_part{index} dcv_part + FIXED ( {round(x * 1000)} {round(y * 1000)} ) "
                          f"{'FN' if column == 0 else 'N'} ;")
    components += [f"- t{index} INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(30)]
    components += [f"- ts{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(2)]
    die_width = round((2 * width + spine_um) * 1000)
    regions = (f"- ingest ( 0 0 ) ( 10000 {round(strip * 1000)} ) ;\n"
               f"- egress ( {die_width - 10000} 0 ) ( {die_width} {round(strip * 1000)} ) ;")
    rows = [f"ROW row0 {CELLS} 0 0 N DO 100 BY 10 STEP 54 270 ;"]
    return def_text("dcv_top", (die_width, 100000), rows, components, regions=regions)


LATENCY_LOG = "ingest: 3 cycles\nFIGURE latency_ingest 3\nFIGURE latency_egress 4\nFIGURE latency_halo {halo}\nBENCH PASS\n"


@pytest.fixture
def target_inputs(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text(TARGET_LEF)
    for flavour, suffix in (("RVT", "R"), ("SLVT", "SL")):
        (tmp_path / f"cells_{flavour}_SS.lib").write_text(f"library (x) {{\n  cell (INVx1_ASAP7_75t_{suffix}) {{\n  }}\n}}\n")
    (tmp_path / "part.def").write_text(part_layout())
    (tmp_path / "top.def").write_text(top_layout())
    (tmp_path / "latency.log").write_text(LATENCY_LOG.format(halo=3))
    return tmp_path


def target_arguments(folder, **changes):
    files = {"part-def": folder / "part.def", "top-def": folder / "top.def", "latency-log": folder / "latency.log"}
    files.update(changes)
    arguments = []
    for key, path in files.items():
        arguments += [f"--{key}", path]
    arguments += ["--part-lef", folder / "cells.lef", "--top-lef", folder / "cells.lef"]
    arguments += ["--liberty", folder / "cells_RVT_SS.lib", "--liberty", folder / "cells_SLVT_SS.lib"]
    return arguments


def test_targets_pass_on_good_layouts(target_inputs):
    code, output = run_check("targets.py", *target_arguments(target_inputs))
    assert code == 0, output
    assert re.search(r"SLVT share, dcv_part\s+12\.5% \(20 of 160\)", output)
    assert re.search(r"SLVT share, whole block\s+12\.3% \(162 of 1312\)", output)
    assert re.search(r"partition utilization\s+52\.8%\s+53% \+-1\s+pass", output)
    assert re.search(r"spine channel, widest of 4\s+9\.720 um", output)
    assert re.search(r"south strip channel, widest of 2\s+0\.000 um", output)
    assert "TARGETS PASS" in output


def test_targets_miss_wide_spine_slvt_and_latency(target_inputs):
    (target_inputs / "top.def").write_text(top_layout(spine_um=12.0))
    (target_inputs / "part.def").write_text(part_layout(slvt_cells=60))
    (target_inputs / "latency.log").write_text(LATENCY_LOG.format(halo=6))
    code, output = run_check("targets.py", *target_arguments(target_inputs))
    assert code == 1
    assert re.search(r"spine channel, widest of 4\s+12\.000 um.*MISS", output)
    assert re.search(r"SLVT share, dcv_part\s+37\.5%.*MISS", output)
    assert re.search(r"latency halo \(cycles\)\s+6\s+<= 5\s+MISS", output)
    assert "TARGETS FAIL: 4 missed" in output


def test_targets_fail_on_a_bench_of_other_rtl(target_inputs):
    source = target_inputs / "src"
    (source / "designs").mkdir(parents=True)
    (source / "rtl").mkdir()
    names = [source / "rtl" / name for name in ("dcv_pkg.sv", "dcv_top.sv")]
    for name in names:
        name.write_text(f"// {name.name}\n")
    (source / "designs" / "dcv_top.json").write_text('{"files": [%s]}' % ", ".join(f'"{name}"' for name in names))
    bench = target_inputs / "latency.f"
    bench.write_text(f"tb/dcv_latency_tb.sv\n{names[0]}\n{names[1]}\n")
    arguments = target_arguments(target_inputs) + ["--bench-files", bench, "--source", source]
    code, output = run_check("targets.py", *arguments)
    assert code == 0, output
    assert "(RTL of " in output
    bench.write_text(f"tb/dcv_latency_tb.sv\n{names[0]}\nrtl/dcv_top.sv\n")
    code, output = run_check("targets.py", *arguments)
    assert code == 1
    assert f"did not compile {names[1]} of {source / 'designs' / 'dcv_top.json'} (1 files)" in output, output


def test_targets_fail_on_a_missing_latency_log(target_inputs):
    code, output = run_check("targets.py", *target_arguments(target_inputs, **{"latency-log": target_inputs / "none"}))
    assert code == 1
    assert "FAIL: latency log" in output


def test_targets_fail_on_an_incomplete_latency_log(target_inputs):
    (target_inputs / "latency.log").write_text("FIGURE latency_ingest 3\nBENCH PASS\n")
    code, output = run_check("targets.py", *target_arguments(target_inputs))
    assert code == 1
    assert "lacks latency_egress, latency_halo" in output


# ---------------------------------------------------------------- flat timing
FLAT_PART = """module dcv_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_R i0 (.A(stored), .Y(q));
endmodule
"""

SPEF_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "0"
*PROGRAM "0"
*VERSION "0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""


def spef_net(name, pins):
    """A net of two or more pins, the driver first, as a chain of resistors."""
    lines = [f"*D_NET {name} {0.2 * len(pins):.2f}", "*CONN"]
    for kind, pin, direction in pins:
        lines.append(f"{kind} {pin} {direction}")
    lines.append("*CAP")
    lines += [f"{index} {pin} 0.2" for index, (_, pin, _) in enumerate(pins, 1)]
    lines.append("*RES")
    lines += [f"{index} {pins[index - 1][1]} {pins[index][1]} 0.01" for index in range(1, len(pins))]
    return "\n".join(lines + ["*END", ""])


def flat_design(folder, drop_top_net=False):
    top_nets = ["in_buffered"] + [f"link{index}" for index in range(1, 9)]
    parts = "".join(f"  dcv_part u_part{index} (.clk(clk), .d({top_nets[index]}), .q({top_nets[index + 1]}));\n"
                    for index in range(8))
    (folder / "top.v").write_text(f"""module dcv_top (clk, ring_clk, in_data, out_data);
  input clk;
  input ring_clk;
  input in_data;
  output out_data;
  wire {', '.join(top_nets)};
  BUFx2_ASAP7_75t_R b_in (.A(in_data), .Y(in_buffered));
{parts}  BUFx2_ASAP7_75t_R b_out (.A(link8), .Y(out_data));
endmodule
""")
    (folder / "part.v").write_text(FLAT_PART)

    part_spef = SPEF_HEAD.format(design="dcv_part") + "*PORTS\nclk I\nd I\nq O\n\n"
    part_spef += spef_net("clk", [("*P", "clk", "I"), ("*I", "r0:CLK", "I")])
    part_spef += spef_net("d", [("*P", "d", "I"), ("*I", "r0:D", "I")])
    part_spef += spef_net("stored", [("*I", "r0:QN", "O"), ("*I", "i0:A", "I")])
    part_spef += spef_net("q", [("*I", "i0:Y", "O"), ("*P", "q", "O")])
    (folder / "part.spef").write_text(part_spef)

    top_spef = SPEF_HEAD.format(design="dcv_top") + "*PORTS\nclk I\nring_clk I\nin_data I\nout_data O\n\n"
    top_spef += spef_net("clk", [("*P", "clk", "I")] + [("*I", f"u_part{index}:clk", "I") for index in range(8)])
    top_spef += spef_net("in_data", [("*P", "in_data", "I"), ("*I", "b_in:A", "I")])
    top_spef += spef_net("in_buffered", [("*I", "b_in:Y", "O"), ("*I", "u_part0:d", "I")])
    for index in range(1, 9):
        if drop_top_net and index == 4:
            continue
        load = ("*I", f"u_part{index}:d", "I") if index < 8 else ("*I", "b_out:A", "I")
        top_spef += spef_net(f"link{index}", [("*I", f"u_part{index - 1}:q", "O"), load])
    top_spef += spef_net("out_data", [("*I", "b_out:Y", "O"), ("*P", "out_data", "O")])
    (folder / "top.spef").write_text(top_spef)

    (folder / "dcv_top.func.sdc").write_text("""create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay 100 -clock clk [get_ports in_data]
set_output_delay 100 -clock clk [get_ports out_data]
""")


def flat_arguments(folder, **changes):
    files = {"top-netlist": folder / "top.v", "part-netlist": folder / "part.v",
             "top-spef": folder / "top.spef", "part-spef": folder / "part.spef"}
    files.update(changes)
    arguments = ["--mode", "func", "--corner", "SS", "--sdc-dir", folder, "--work", folder / "work"]
    for key, path in files.items():
        arguments += [f"--{key}", path]
    return arguments


def test_flat_timing_passes_an_annotated_design(tmp_path):
    flat_design(tmp_path)
    code, output = run_check("flat_timing.py", *flat_arguments(tmp_path))
    assert code == 0, output
    assert re.search(r"^func\s+SS\s+setup WNS\s+\d+\.\d .*unannotated 0, partial 0, tie nets 0, warnings 0$",
                     output, re.M), output
    assert "SPEF of dcv_top: 0 nets of two or more pins missing" in output
    assert "FLAT TIMING PASS" in output
    assert "estimated" not in output


def test_flat_timing_fails_on_a_missing_spef(tmp_path):
    flat_design(tmp_path)
    code, output = run_check("flat_timing.py", *flat_arguments(tmp_path, **{"part-spef": tmp_path / "none.spef"}))
    assert code == 1
    assert "FAIL: part spef" in output and "is missing or empty" in output


def test_flat_timing_fails_on_an_unannotated_net(tmp_path):
    flat_design(tmp_path, drop_top_net=True)
    code, output = run_check("flat_timing.py", *flat_arguments(tmp_path))
    assert code == 1
    assert "dcv_top: 1 nets missing from" in output and "as link4" in output, output
    assert "FLAT TIMING FAIL" in output


# ---------------------------------------------------------------- port budgets
BUDGET_INPUTS = ["rst_n", "ld_valid", "cmd_valid", "halo_n_rx_valid", "halo_s_rx_valid"]
BUDGET_OUTPUTS = ["ul_valid", "sts_done", "halo_n_tx_valid", "halo_s_tx_valid"]


def budget_design(folder, load_budget, late_capture=None):
    """Eight partitions with one register behind each budgeted port, fed and read by top registers.

    A buffer ahead of each top register that takes a partition output keeps
    the top's side of its hold above the flop's hold time, as wires do. The
    register named by late_capture (partition index, output) takes its clock
    through four buffers and its data without one, so that its hold asks
    more of the partition's output than a minimum output delay of 0 gives."""
    ports = ", ".join(["clk"] + BUDGET_INPUTS + BUDGET_OUTPUTS)
    body = [f"module dcv_part ({ports});", "  input clk;"]
    body += [f"  input {name};" for name in BUDGET_INPUTS]
    body += [f"  output {name};" for name in BUDGET_OUTPUTS]
    for name in BUDGET_INPUTS:
        body.append(f"  wire {name}_q;")
        body.append(f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK(clk), .D({name}), .QN({name}_q));")
    for name in BUDGET_OUTPUTS:
        body.append(f"  wire {name}_n;")
        body.append(f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK(clk), .D(ld_valid_q), .QN({name}_n));")
        body.append(f"  INVx1_ASAP7_75t_R i_{name} (.A({name}_n), .Y({name}));")
    (folder / "part.v").write_text("\n".join(body + ["endmodule", ""]))

    # The top row's north halo ports face no junction and stay open.
    top = ["module dcv_top (clk, ring_clk, in_data);", "  input clk;", "  input ring_clk;", "  input in_data;",
           "  wire source_n, source;",
           "  DFFHQNx1_ASAP7_75t_R r_source (.CLK(clk), .D(in_data), .QN(source_n));",
           "  INVx1_ASAP7_75t_R i_source (.A(source_n), .Y(source));"]
    for index in range(8):
        pins = [".clk(clk)"]
        for name in BUDGET_INPUTS:
            if index < 6 or name != "halo_n_rx_valid":
                pins.append(f".{name}(source)")
        for name in BUDGET_OUTPUTS:
            if (index, name) == late_capture:
                top.append(f"  wire p{index}_{name}, clk_late0, clk_late1, clk_late2, clk_late3;")
                for stage in range(4):
                    source = "clk" if stage == 0 else f"clk_late{stage - 1}"
                    top.append(f"  BUFx2_ASAP7_75t_R c_late{stage} (.A({source}), .Y(clk_late{stage}));")
                top.append(f"  DFFHQNx1_ASAP7_75t_R r_p{index}_{name} (.CLK(clk_late3), .D(p{index}_{name}), .QN());")
                pins.append(f".{name}(p{index}_{name})")
            elif index < 6 or name != "halo_n_tx_valid":
                top.append(f"  wire p{index}_{name}, p{index}_{name}_late;")
                top.append(f"  BUFx2_ASAP7_75t_R b_p{index}_{name} (.A(p{index}_{name}), .Y(p{index}_{name}_late));")
                top.append(f"  DFFHQNx1_ASAP7_75t_R r_p{index}_{name} (.CLK(clk), .D(p{index}_{name}_late), .QN());")
                pins.append(f".{name}(p{index}_{name})")
        top.append(f"  dcv_part u_part{index} ({', '.join(pins)});")
    (folder / "top.v").write_text("\n".join(top + ["endmodule", ""]))

    (folder / "part.spef").write_text(SPEF_HEAD.format(design="dcv_part") + "*PORTS\nclk I\n\n"
                                      + spef_net("clk", [("*P", "clk", "I"), ("*I", "r_ld_valid:CLK", "I")]))
    (folder / "top.spef").write_text(SPEF_HEAD.format(design="dcv_top") + "*PORTS\nclk I\n\n"
                                     + spef_net("clk", [("*P", "clk", "I"), ("*I", "r_source:CLK", "I")]))
    (folder / "dcv_top.func.sdc").write_text("""create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay 100 -clock clk [get_ports in_data]
""")
    groups = {"spine_inputs": ("set_input_delay", "{ld_valid cmd_valid}", load_budget),
              "reset_input": ("set_input_delay", "rst_n", 620), "halo_inputs":
              ("set_input_delay", "{halo_n_rx_valid halo_s_rx_valid}", 440),
              "spine_outputs": ("set_output_delay", "{ul_valid sts_done}", 590),
              "core_outputs": ("set_output_delay", "{halo_n_tx_valid halo_s_tx_valid}", 400)}
    lines = ["set_clock_uncertainty -setup 27 [get_clocks clk]", "set_clock_uncertainty -hold  8  [get_clocks clk]"]
    for name, (command, members, budget) in groups.items():
        lines += [f"set {name} [get_ports {members}]", f"{command} {{*}}$core_clock -max {budget} ${name}",
                  f"{command} {{*}}$core_clock -min 0   ${name}"]
    (folder / "part.sdc").write_text("\n".join(lines + [""]))


def budget_arguments(folder):
    return ["--top-netlist", folder / "top.v", "--part-netlist", folder / "part.v", "--top-spef", folder / "top.spef",
            "--part-spef", folder / "part.spef", "--part-sdc", folder / "part.sdc", "--sdc-dir", folder,
            "--work", folder / "work"]


def test_port_budgets_pass_within_budget(tmp_path):
    budget_design(tmp_path, load_budget=590)
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 0, output
    assert re.search(r"^load\s+in\s+late\s+SS\s+590\.0\s+\d+\.\d", output, re.M), output
    assert "PORT BUDGETS PASS" in output


def test_port_budgets_fail_over_budget(tmp_path):
    budget_design(tmp_path, load_budget=10)
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 1
    assert re.search(r"^load\s+in\s+late\s+SS\s+10\.0\s+\d+\.\d .*OVER BUDGET$", output, re.M), output
    assert "PORT BUDGETS FAIL" in output


def test_port_budgets_fail_on_one_output_whose_hold_asks_too_much(tmp_path):
    budget_design(tmp_path, load_budget=590, late_capture=(3, "sts_done"))
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 1, output
    assert re.search(r"^done\s+out\s+early\s+FF\s+0\s+\d+\.\d\s+-\d+\.\d  u_part3/sts_done  OVER BUDGET$",
                     output, re.M), output
    assert re.search(r"done out early: the top's hold asks \d+\.\d ps of u_part3/sts_done, \d+\.\d ps more than its "
                     r"minimum delay promises \(0\.0 ps\)", output), output
    assert "PORT BUDGETS FAIL" in output


def test_port_budgets_fail_on_missing_budgets(tmp_path):
    budget_design(tmp_path, load_budget=590)
    (tmp_path / "part.sdc").write_text("set_clock_uncertainty -setup 27 [get_clocks clk]\n")
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 1
    assert "gives no single pair of core delays for ld_valid" in output


def pin_budget_inputs(folder, arrivals):
    """A session log at FF with the given early arrival of each input pin, and constraints with minimum delays."""
    lines = [f"BUDGET u_part{index} mean 100.0 500" for index in range(8)]
    for index in range(8):
        for (group, pin), value in arrivals.items():
            lines.append(f"BUDGET u_part{index} pin {group} {pin} {value + index:.1f}")
        for group in ("load", "command", "reset", "halo_n_rx", "halo_s_rx"):
            lines.append(f"BUDGET u_part{index} {group} in early 30.0 u_part{index}/x")
    (folder / "func_FF.log").write_text("\n".join(lines + ["FLAT done", ""]))
    (folder / "part.sdc").write_text("""set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set spine_inputs [get_ports {ld_valid ld_data[*] cmd_valid}]
set_input_delay {*}$core_clock -max 590 $spine_inputs
set load_min_20 [get_ports {ld_valid ld_data[0]}]
set_input_delay {*}$core_clock -min 20  $load_min_20
set load_min_40 [get_ports {ld_data[1]}]
set_input_delay {*}$core_clock -min 40  $load_min_40
set command_min_50 [get_ports {cmd_valid}]
set_input_delay {*}$core_clock -min 50  $command_min_50
set reset_input [get_ports rst_n]
set_input_delay {*}$core_clock -max 620 $reset_input
set_input_delay {*}$core_clock -min 0   $reset_input
set halo_inputs [get_ports {halo_n_rx_valid halo_s_rx_valid}]
set_input_delay {*}$core_clock -max 440 $halo_inputs
set_input_delay {*}$core_clock -min 10  $halo_inputs
""")


def judged_pins(folder, arrivals):
    sys.path.insert(0, str(CHECKS))
    import port_budgets
    pin_budget_inputs(folder, arrivals)
    _, _, pins = port_budgets.read_budgets(folder / "func_FF.log", 0)
    delays, _ = port_budgets.read_constraints(folder / "part.sdc")
    return port_budgets.judge_pins(pins, delays)


BUDGET_ARRIVALS = {("load", "ld_valid"): 45.0, ("load", "ld_data[0]"): 30.0, ("load", "ld_data[1]"): 65.0,
                   ("command", "cmd_valid"): 80.0, ("reset", "rst_n"): 54.0, ("halo_n_rx", "halo_n_rx_valid"): 41.0,
                   ("halo_s_rx", "halo_s_rx_valid"): 31.0}


def test_port_budgets_judge_every_pin_against_its_own_minimum(tmp_path):
    rows, failures = judged_pins(tmp_path, BUDGET_ARRIVALS)
    assert failures == []
    budgets, (margin, value, budget, pin) = rows["load"]
    assert sorted(budgets) == [20.0, 20.0, 40.0]
    assert (margin, value, budget, pin) == (10.0, 30.0, 20.0, "u_part0/ld_data[0]")


def test_port_budgets_fail_on_a_pin_below_its_minimum(tmp_path):
    arrivals = dict(BUDGET_ARRIVALS)
    arrivals[("load", "ld_data[1]")] = 36.5
    rows, failures = judged_pins(tmp_path, arrivals)
    assert failures == ["load in early: u_part0/ld_data[1] arrives at 36.5 ps, 3.5 ps before its minimum delay "
                        "of 40.0 ps"], failures
    assert rows["load"][1][3] == "u_part0/ld_data[1]"


def test_port_budgets_fail_on_a_pin_without_a_minimum(tmp_path):
    arrivals = dict(BUDGET_ARRIVALS)
    arrivals[("command", "cmd_op[0]")] = 90.0
    _, failures = judged_pins(tmp_path, arrivals)
    assert failures == ["command: cmd_op[0] has no minimum delays in the constraints, not one"], failures


def test_port_budgets_fail_on_an_unparsed_pin_line(tmp_path):
    judged_pins(tmp_path, BUDGET_ARRIVALS)
    import port_budgets
    log = tmp_path / "func_FF.log"
    log.write_text(log.read_text().replace("BUDGET u_part3 pin load ld_valid 48.0", "BUDGET u_part3 pin load ld_valid"))
    with pytest.raises(port_budgets.CheckError, match=r"unparsed line 'BUDGET u_part3 pin load ld_valid'"):
        port_budgets.read_budgets(log, 0)


def test_port_budgets_fail_flat_on_an_early_arrival(tmp_path):
    budget_design(tmp_path, load_budget=590)
    sdc = tmp_path / "part.sdc"
    sdc.write_text(sdc.read_text().replace("-min 0   $spine_inputs", "-min 800 $spine_inputs"))
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 1
    assert re.search(r"^load\s+in\s+early\s+FF\s+800\s+\d+\.\d\s+-\d+\.\d  u_part\d/ld_valid  BELOW BUDGET$",
                     output, re.M), output
    assert re.search(r"command in early: u_part\d/cmd_valid arrives at \d+\.\d ps", output), output
    assert "PORT BUDGETS FAIL" in output


def output_budget_inputs(folder, asks):
    """A session log at FF with the given early figure and departure of each output pin, and constraints with
    per-pin minimum output delays (-min -X promises X ps)."""
    lines = [f"BUDGET u_part{index} mean 100.0 500" for index in range(8)]
    for index in range(8):
        for (group, pin), (value, departure) in asks.items():
            figure = "none" if value is None else f"{value - index:.1f}"
            lines.append(f"BUDGET u_part{index} ask {group} {pin} {figure} {departure + index:.1f}")
    (folder / "func_FF.log").write_text("\n".join(lines + ["FLAT done", ""]))
    (folder / "part.sdc").write_text("""set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set spine_outputs [get_ports {ul_valid ul_data[*] sts_done}]
set_output_delay {*}$core_clock -max 590 $spine_outputs
set unload_min_0 [get_ports {ul_valid ul_data[0]}]
set_output_delay {*}$core_clock -min 0   $unload_min_0
set done_min_5 [get_ports {sts_done}]
set_output_delay {*}$core_clock -min -5  $done_min_5
set core_outputs [get_ports {halo_n_tx_valid halo_s_tx_valid scan_out[0]}]
set_output_delay {*}$core_clock -max 400 $core_outputs
set scan_outputs [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0   $scan_outputs
set halo_n_tx_min_20 [get_ports {halo_n_tx_valid}]
set_output_delay {*}$core_clock -min -20 $halo_n_tx_min_20
set halo_s_tx_min_35 [get_ports {halo_s_tx_valid}]
set_output_delay {*}$core_clock -min -35 $halo_s_tx_min_35
""")


def judged_outputs(folder, asks):
    sys.path.insert(0, str(CHECKS))
    import port_budgets
    output_budget_inputs(folder, asks)
    found = {}
    port_budgets.read_budgets(folder / "func_FF.log", 0, asks=found)
    delays, _ = port_budgets.read_constraints(folder / "part.sdc")
    return port_budgets.judge_outputs(found, delays), found


# (group, pin): (most that the top's hold asks at u_part0, earliest departure at u_part0); the other
# partitions ask less and depart later.
OUTPUT_ASKS = {("unload", "ul_valid"): (-4.0, 30.0), ("unload", "ul_data[0]"): (-12.5, 22.0),
               ("done", "sts_done"): (3.0, 31.0), ("halo_n_tx", "halo_n_tx_valid"): (12.0, 50.0),
               ("halo_s_tx", "halo_s_tx_valid"): (30.5, 61.4)}


def test_port_budgets_judge_every_output_against_its_own_promise(tmp_path):
    (rows, failures), _ = judged_outputs(tmp_path, OUTPUT_ASKS)
    assert failures == [], failures
    promises, (margin, value, promise, pin) = rows["halo_s_tx"]
    assert promises == [35.0] and (round(margin, 1), value, promise, pin) == (4.5, 30.5, 35.0,
                                                                               "u_part0/halo_s_tx_valid")
    assert sorted(rows["unload"][0]) == [0.0, 0.0] and rows["unload"][1][3] == "u_part0/ul_valid"


def test_port_budgets_fail_on_an_output_that_the_top_asks_too_much_of(tmp_path):
    asks = dict(OUTPUT_ASKS)
    asks[("halo_n_tx", "halo_n_tx_valid")] = (27.5, 50.0)
    (rows, failures), _ = judged_outputs(tmp_path, asks)
    assert failures == ["halo_n_tx out early: the top's hold asks 27.5 ps of u_part0/halo_n_tx_valid, 7.5 ps more "
                        "than its minimum delay promises (20.0 ps)"], failures
    assert rows["halo_n_tx"][1][0] == -7.5


def test_port_budgets_fail_on_an_output_without_a_promise_or_a_figure(tmp_path):
    asks = dict(OUTPUT_ASKS)
    asks[("unload", "ul_data[1]")] = (-20.0, 40.0)
    asks[("halo_s_tx", "halo_s_tx_valid")] = (None, 61.4)
    (rows, failures), _ = judged_outputs(tmp_path, asks)
    assert "unload: ul_data[1] has no minimum delays in the constraints, not one" in failures, failures
    assert "u_part0/halo_s_tx_valid: no early figure at FF" in failures, failures
    assert "halo_s_tx: no output pin with an early figure at FF" in failures, failures


def test_port_budgets_fail_on_an_unparsed_ask_line(tmp_path):
    judged_outputs(tmp_path, OUTPUT_ASKS)
    import port_budgets
    log = tmp_path / "func_FF.log"
    log.write_text(log.read_text().replace("BUDGET u_part2 ask done sts_done 1.0 33.0",
                                           "BUDGET u_part2 ask done sts_done 1.0"))
    with pytest.raises(port_budgets.CheckError, match=r"unparsed line 'BUDGET u_part2 ask done sts_done 1.0'"):
        port_budgets.read_budgets(log, 0, asks={})


def test_port_budgets_read_each_output_promise_in_flat_timing(tmp_path):
    # The late-clocked capture register asks more of u_part3/sts_done than a
    # promise of 0 gives (the test above); a promise of 300 ps of its own
    # covers it, and a second minimum delay on the pin is a fault.
    budget_design(tmp_path, load_budget=590, late_capture=(3, "sts_done"))
    sdc = tmp_path / "part.sdc"
    text = sdc.read_text()
    sdc.write_text(text + "set done_min_300 [get_ports {sts_done}]\n"
                   "set_output_delay {*}$core_clock -min -300 $done_min_300\n")
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 1, output
    assert "gives no single pair of core delays for sts_done" in output, output
    sdc.write_text(text.replace("set_output_delay {*}$core_clock -min 0   $spine_outputs",
                                "set unload_min_0 [get_ports {ul_valid}]\n"
                                "set_output_delay {*}$core_clock -min 0   $unload_min_0\n"
                                "set done_min_300 [get_ports {sts_done}]\n"
                                "set_output_delay {*}$core_clock -min -300 $done_min_300"))
    code, output = run_check("port_budgets.py", *budget_arguments(tmp_path))
    assert code == 0, output
    assert re.search(r"^done\s+out\s+early\s+FF\s+300\s+\d+\.\d\s+\d+\.\d  u_part3/sts_done$", output, re.M), output
    assert "PORT BUDGETS PASS" in output


def min_budgets_module():
    sys.path.insert(0, str(CHECKS))
    import min_budgets
    return min_budgets


def test_min_budgets_derive_each_output_promise_from_its_earliest_departure(tmp_path):
    min_budgets = min_budgets_module()
    _, asks = judged_outputs(tmp_path, OUTPUT_ASKS)
    asks[("u_part6", "halo_n_tx", "halo_n_tx_valid")] = (None, None)
    delays = min_budgets.output_minimums(asks, 8.0, 10.0, 5)
    # 61.4 - 8 - 10 = 43.4 -> 40; 22.0 - 18 = 4.0 -> 0; 31.0 - 18 = 13.0 -> 10.
    assert delays["halo_s_tx"] == {40: ["halo_s_tx_valid"]}
    assert delays["unload"] == {0: ["ul_data[0]"], 10: ["ul_valid"]}
    assert delays["done"] == {10: ["sts_done"]}
    block = min_budgets.sdc_block("halo_out", delays, "10", 5, "runs x")
    assert "set_output_delay {*}$core_clock -min -40 $halo_s_tx_min_40" in block
    assert block[0] == "# begin min_budgets.py halo_out" and block[-1] == "# end min_budgets.py halo_out"


def test_min_budgets_fail_on_an_output_without_a_departure(tmp_path):
    min_budgets = min_budgets_module()
    _, asks = judged_outputs(tmp_path, OUTPUT_ASKS)
    asks[("u_part3", "done", "sts_done")] = (2.0, None)
    with pytest.raises(min_budgets.CheckError, match=r"u_part3/sts_done has no early departure"):
        min_budgets.output_minimums(asks, 8.0, 10.0, 5)


# ---------------------------------------------------------------- clock arrival
ARRIVAL_INPUTS = [("ld_valid", "clk"), ("cmd_valid", "clk"), ("rst_n", "clk"), ("pos_col", "clk"),
                  ("halo_n_rx_valid", "clk"), ("ring_in_valid", "ring_clk")]
ARRIVAL_OUTPUTS = [("ul_valid", "clk"), ("sts_done", "clk"), ("halo_n_tx_valid", "clk"), ("ring_out_valid", "ring_clk")]


def arrival_design(folder, drop_output=None, drop_net=None):
    """A partition with one register behind each port group, its SPEF and constraints, as a sign-off folder holds them."""
    outputs = [(name, clock) for name, clock in ARRIVAL_OUTPUTS if name != drop_output]
    names = ["clk", "ring_clk"] + [name for name, _ in ARRIVAL_INPUTS + outputs]
    body = [f"module dcv_part ({', '.join(names)});", "  input clk;", "  input ring_clk;"]
    body += [f"  input {name};" for name, _ in ARRIVAL_INPUTS]
    body += [f"  output {name};" for name, _ in outputs]
    nets = {"clk": [("*P", "clk", "I")], "ring_clk": [("*P", "ring_clk", "I")]}
    for name, clock in ARRIVAL_INPUTS:
        body += [f"  wire {name}_n;", f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK({clock}), .D({name}), .QN({name}_n));"]
        nets[clock].append(("*I", f"r_{name}:CLK", "I"))
        nets[name] = [("*P", name, "I"), ("*I", f"r_{name}:D", "I")]
    for name, clock in outputs:
        body += [f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK({clock}), .D(ld_valid_n), .QN({name}));"]
        nets[clock].append(("*I", f"r_{name}:CLK", "I"))
        nets[name] = [("*I", f"r_{name}:QN", "O"), ("*P", name, "O")]
    nets["ld_valid_n"] = [("*I", "r_ld_valid:QN", "O")] + [("*I", f"r_{name}:D", "I") for name, _ in outputs]
    part = folder / "build" / "dcv_part"
    part.mkdir(parents=True)
    (part / "6_final.v").write_text("\n".join(body + ["endmodule", ""]))

    ports = "".join(f"{name} {direction[0]}\n" for name, direction in
                    [("clk", "I"), ("ring_clk", "I")] + [(name, "I") for name, _ in ARRIVAL_INPUTS] +
                    [(name, "O") for name, _ in outputs])
    spef = SPEF_HEAD.format(design="dcv_part") + "*PORTS\n" + ports + "\n"
    spef += "".join(spef_net(name, pins) for name, pins in nets.items() if name != drop_net)
    parasitics = folder / "signoff" / "dcv_part" / "parasitics"
    parasitics.mkdir(parents=True)
    for corner in ("SS", "TT", "FF"):
        (parasitics / f"{corner}.spef").write_text(spef)
    (folder / "dcv_part.func.sdc").write_text("""create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
""")


def arrival_liberty():
    """The kit's one Liberty file that the arrival designs use; all fifteen take 15 s to read."""
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"


def arrival_arguments(folder, *corners):
    arguments = ["--level", "dcv_part", "--build", folder / "build", "--signoff", folder / "signoff",
                 "--sdc-dir", folder, "--work", folder / "work", "--liberty", arrival_liberty()]
    for corner in corners:
        arguments += ["--corner", corner]
    return arguments


def test_clock_arrival_passes_every_group(tmp_path):
    arrival_design(tmp_path)
    code, output = run_check("clock_arrival.py", *arrival_arguments(tmp_path))
    assert code == 0, output
    assert re.search(r"^dcv_part\s+FF\s+clk\s+ports\s+8\s+\d+\.\d", output, re.M), output
    assert re.search(r"^dcv_part\s+SS\s+ring_clk\s+ring_out\s+1\s+\d+\.\d", output, re.M), output
    assert "CLOCK ARRIVAL PASS" in output


def test_clock_arrival_reads_each_level_from_its_own_folders(tmp_path):
    arrival_design(tmp_path)
    (tmp_path / "build" / "dcv_part").rename(tmp_path / "dcv_part_eco1")
    (tmp_path / "signoff" / "dcv_part").rename(tmp_path / "signoff_eco1")
    arguments = arrival_arguments(tmp_path, "SS") + ["--part-build", tmp_path / "dcv_part_eco1",
                                                    "--part-signoff", tmp_path / "signoff_eco1"]
    code, output = run_check("clock_arrival.py", *arguments)
    assert code == 0, output
    assert f"dcv_part netlist {tmp_path / 'dcv_part_eco1' / '6_final.v'}" in output
    assert f"dcv_part spef    {tmp_path / 'signoff_eco1' / 'parasitics'}/<corner>.spef" in output
    assert "CLOCK ARRIVAL PASS" in output


def test_clock_arrival_fails_on_a_group_without_registers_and_an_unannotated_net(tmp_path):
    arrival_design(tmp_path, drop_output="sts_done", drop_net="cmd_valid")
    code, output = run_check("clock_arrival.py", *arrival_arguments(tmp_path, "SS"))
    assert code == 1
    assert "FAIL: dcv_part SS: no register of clk in group done" in output, output
    assert "FAIL: dcv_part SS: 1 unannotated and 0 partial drivers (unannotated cmd_valid)" in output, output
    assert "CLOCK ARRIVAL FAIL" in output


def test_clock_arrival_fails_on_a_missing_spef(tmp_path):
    arrival_design(tmp_path)
    (tmp_path / "signoff" / "dcv_part" / "parasitics" / "TT.spef").unlink()
    code, output = run_check("clock_arrival.py", *arrival_arguments(tmp_path))
    assert code == 1
    assert "FAIL: sign-off SPEF" in output and "is missing or empty" in output


TOP_ARRIVAL_INPUTS = [("in_valid", "clk"), ("out_ready", "clk"), ("ring_in_valid", "ring_clk")]
TOP_ARRIVAL_OUTPUTS = [("in_ready", "clk"), ("out_valid", "clk"), ("ring_out_valid", "ring_clk")]
PART_VIEW = """library (dcv_part_{view}) {{
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (dcv_part) {{
    pin (clk) {{ direction : input; clock : true; capacitance : 1.0; }}
  }}
}}
"""


def top_arrival_design(folder, partitions):
    """A top with one register behind each port group and the given number of partitions on clk."""
    names = ["clk", "ring_clk"] + [name for name, _ in TOP_ARRIVAL_INPUTS + TOP_ARRIVAL_OUTPUTS]
    body = [f"module dcv_top ({', '.join(names)});", "  input clk;", "  input ring_clk;"]
    body += [f"  input {name};" for name, _ in TOP_ARRIVAL_INPUTS]
    body += [f"  output {name};" for name, _ in TOP_ARRIVAL_OUTPUTS]
    nets = {"clk": [("*P", "clk", "I")], "ring_clk": [("*P", "ring_clk", "I")]}
    for name, clock in TOP_ARRIVAL_INPUTS:
        body += [f"  wire {name}_n;", f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK({clock}), .D({name}), .QN({name}_n));"]
        nets[clock].append(("*I", f"r_{name}:CLK", "I"))
        nets[name] = [("*P", name, "I"), ("*I", f"r_{name}:D", "I")]
    for name, clock in TOP_ARRIVAL_OUTPUTS:
        body += [f"  DFFHQNx1_ASAP7_75t_R r_{name} (.CLK({clock}), .D(in_valid_n), .QN({name}));"]
        nets[clock].append(("*I", f"r_{name}:CLK", "I"))
        nets[name] = [("*I", f"r_{name}:QN", "O"), ("*P", name, "O")]
    for index in range(partitions):
        body.append(f"  dcv_part u_part{index} (.clk(clk));")
        nets["clk"].append(("*I", f"u_part{index}:clk", "I"))
    nets["in_valid_n"] = [("*I", "r_in_valid:QN", "O")] + [("*I", f"r_{name}:D", "I") for name, _ in TOP_ARRIVAL_OUTPUTS]
    top = folder / "build" / "dcv_top"
    top.mkdir(parents=True)
    (top / "6_final.v").write_text("\n".join(body + ["endmodule", ""]))
    part = folder / "build" / "dcv_part"
    part.mkdir(parents=True)
    for view in ("slow", "typical", "fast"):
        (part / f"dcv_part_{view}.lib").write_text(PART_VIEW.format(view=view))

    ports = "".join(f"{name} {direction[0]}\n" for name, direction in
                    [("clk", "I"), ("ring_clk", "I")] + [(name, "I") for name, _ in TOP_ARRIVAL_INPUTS] +
                    [(name, "O") for name, _ in TOP_ARRIVAL_OUTPUTS])
    spef = SPEF_HEAD.format(design="dcv_top") + "*PORTS\n" + ports + "\n"
    spef += "".join(spef_net(name, pins) for name, pins in nets.items())
    parasitics = folder / "signoff" / "dcv_top" / "parasitics"
    parasitics.mkdir(parents=True)
    for corner in ("SS", "TT", "FF"):
        (parasitics / f"{corner}.spef").write_text(spef)
    (folder / "dcv_top.func.sdc").write_text("""create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
""")


def top_arrival_arguments(folder):
    return ["--level", "dcv_top", "--build", folder / "build", "--signoff", folder / "signoff",
            "--sdc-dir", folder, "--work", folder / "work", "--corner", "SS", "--liberty", arrival_liberty()]


def test_clock_arrival_reports_the_partitions_clock_pins(tmp_path):
    top_arrival_design(tmp_path, partitions=2)
    code, output = run_check("clock_arrival.py", *top_arrival_arguments(tmp_path))
    assert code == 0, output
    assert re.search(r"^dcv_top\s+SS\s+clk\s+partitions\s+2\s+\d+\.\d", output, re.M), output
    assert "CLOCK ARRIVAL PASS" in output


def test_clock_arrival_fails_on_a_top_without_partitions(tmp_path):
    top_arrival_design(tmp_path, partitions=0)
    code, output = run_check("clock_arrival.py", *top_arrival_arguments(tmp_path))
    assert code == 1
    assert "FAIL: dcv_top SS: no register of clk in group partitions" in output, output
    assert "CLOCK ARRIVAL FAIL" in output


# ---------------------------------------------------------------- per-pin late figures and budget bounds
def test_port_budgets_read_late_pin_figures(tmp_path):
    judged_pins(tmp_path, BUDGET_ARRIVALS)
    import port_budgets
    log = tmp_path / "func_FF.log"
    log.write_text(log.read_text() + "BUDGET u_part0 late load ld_data[1] 601.5\nBUDGET u_part6 late halo_n_tx x none\n")
    late = {}
    port_budgets.read_budgets(log, 0, late_pins=late)
    assert late == {("u_part0", "load", "ld_data[1]"): 601.5, ("u_part6", "halo_n_tx", "x"): None}
    log.write_text(log.read_text() + "BUDGET u_part0 late load ld_data[2]\n")
    with pytest.raises(port_budgets.CheckError, match=r"unparsed line 'BUDGET u_part0 late load ld_data\[2\]'"):
        port_budgets.read_budgets(log, 0, late_pins=late)


def budget_guard_module():
    import importlib.util
    spec = importlib.util.spec_from_file_location("budget_guard", ROOT / "flow" / "budget_guard.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_budget_guard_gives_each_pin_its_gain(tmp_path):
    guard = budget_guard_module()
    pin_budget_inputs(tmp_path, BUDGET_ARRIVALS)
    delays, _ = guard.read_constraints(tmp_path / "part.sdc")
    budgets = {"load": {("in", "late"): 590.0}, "unload": {("out", "late"): 590.0}}
    late = {("u_part6", "load", "ld_data[1]"): 608.7, ("u_part6", "unload", "ul_data[3]"): 542.6}
    early = {("u_part2", "load", "ld_data[1]"): 44.0, ("u_part2", "reset", "rst_n"): 3.0}
    found = guard.entries(late, early, delays, budgets, 10.0)
    assert [(pin, kind, round(gain, 1)) for pin, kind, gain, _, _ in found] == [
        ("u_part6/ld_data[1]", "in_late", 28.7), ("u_part6/ul_data[3]", "out_late", -37.4),
        ("u_part2/ld_data[1]", "in_early", 6.0)]


def test_budget_guard_fails_on_a_pin_without_a_figure(tmp_path):
    guard = budget_guard_module()
    pin_budget_inputs(tmp_path, BUDGET_ARRIVALS)
    delays, _ = guard.read_constraints(tmp_path / "part.sdc")
    budgets = {"load": {("in", "late"): 590.0}}
    with pytest.raises(guard.CheckError, match=r"u_part6/ld_data\[1\]: no late figure at SS"):
        guard.entries({("u_part6", "load", "ld_data[1]"): None}, {}, delays, budgets, 10.0)
    with pytest.raises(guard.CheckError, match=r"cmd_op\[0\] has no minimum delays in the constraints"):
        guard.entries({}, {("u_part2", "command", "cmd_op[0]"): 90.0}, delays, budgets, 10.0)


def test_budget_guard_bounds_each_output_by_its_promise(tmp_path):
    guard = budget_guard_module()
    _, asks = judged_outputs(tmp_path, OUTPUT_ASKS)
    delays, _ = guard.read_constraints(tmp_path / "part.sdc")
    asks = {key: value for key, value in asks.items() if key[0] == "u_part0"}
    found = guard.entries({}, {}, delays, {}, 10.0, asks)
    # gain = figure - (promise - guard): the top must add this much to the pin's hold side.
    assert [(pin, kind, round(gain, 1), promise) for pin, kind, gain, _, promise in found] == [
        ("u_part0/sts_done", "out_early", 8.0, 5.0), ("u_part0/halo_n_tx_valid", "out_early", 2.0, 20.0),
        ("u_part0/halo_s_tx_valid", "out_early", 5.5, 35.0), ("u_part0/ul_data[0]", "out_early", -2.5, 0.0),
        ("u_part0/ul_valid", "out_early", 6.0, 0.0)]
    asks[("u_part0", "done", "sts_done")] = (None, 31.0)
    with pytest.raises(guard.CheckError, match=r"u_part0/sts_done: no early figure at FF"):
        guard.entries({}, {}, delays, {}, 10.0, asks)


# ---------------------------------------------------------------- top layout
def top_gds(path, partition_box=(0, 0, 100, 50), inverter_box=(0, 0, 10, 20), partition_cells=("INV",)):
    """A top with two partitions and an inverter; the partition holds the given cells."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    metal = layout.layer(19, 0)
    names = dict.fromkeys(("dcv_top", "dcv_part", "INV") + tuple(partition_cells))
    cells = {name: layout.create_cell(name) for name in names}
    cells["INV"].shapes(metal).insert(db.Box(*inverter_box))
    for name in partition_cells:
        if name != "INV":
            cells[name].shapes(metal).insert(db.Box(0, 0, 12, 20))
    cells["dcv_part"].shapes(metal).insert(db.Box(*partition_box))
    for index, name in enumerate(partition_cells):
        cells["dcv_part"].insert(db.CellInstArray(cells[name].cell_index(), db.Trans(20 * index, 0)))
    cells["dcv_top"].insert(db.CellInstArray(cells["dcv_part"].cell_index(), db.Trans(0, 0)))
    cells["dcv_top"].insert(db.CellInstArray(cells["dcv_part"].cell_index(), db.Trans(db.Trans.M0, 0, 200)))
    cells["dcv_top"].insert(db.CellInstArray(cells["INV"].cell_index(), db.Trans(300, 0)))
    cells["dcv_top"].shapes(metal).insert(db.Text("VDD", db.Trans(5, 5)))
    layout.write(str(path))


def partition_gds(path, **changes):
    """The partition's own GDS, the partition cell of top_gds alone."""
    import klayout.db as db
    full = path.with_suffix(".full.gds")
    top_gds(full, **changes)
    layout = db.Layout()
    layout.read(str(full))
    layout.delete_cell(layout.cell("dcv_top").cell_index())
    layout.write(str(path))


def top_layout_inputs(folder, eco_changes):
    frozen_top, frozen_part = folder / "dcv_top", folder / "dcv_part"
    eco_top, eco_part = folder / "dcv_top_eco1", folder / "dcv_part_eco1"
    for path in (frozen_top, frozen_part, eco_top, eco_part):
        path.mkdir()
    for name in ("6_final.def", "6_final.v", "6_final.spef"):
        text = f"# {name}\nDESIGN dcv_top ;\n" + "".join(f"- u_cell{index} INVx1_ASAP7_75t_R ;\n" for index in range(5))
        (frozen_top / name).write_text(text)
        (eco_top / name).write_text(text)
    (eco_top / "final.def").write_text((frozen_top / "6_final.def").read_text())
    for path in (frozen_part, eco_part):
        (path / "dcv_part.lef").write_text("MACRO dcv_part\n  SIZE 100 BY 50 ;\nEND dcv_part\n")
    top_gds(frozen_top / "final.gds")
    top_gds(eco_top / "final.gds", **eco_changes)
    partition_gds(eco_part / "final.gds", **eco_changes)
    arguments = ["--top", eco_top, "--part", eco_part, "--frozen-top", frozen_top, "--frozen-part", frozen_part]
    for kind, name in (("def", "6_final.def"), ("gds", "final.gds")):
        arguments += [f"--release-{kind}-sha256", hashlib.sha256((frozen_top / name).read_bytes()).hexdigest()]
    return arguments


def test_top_layout_passes_a_change_inside_the_partition(tmp_path):
    arguments = top_layout_inputs(tmp_path, {"partition_box": (0, 0, 100, 60), "partition_cells": ("INV", "NAND2")})
    code, output = run_check("top_layout.py", *arguments)
    assert code == 0, output
    assert "new cell NAND2, used by dcv_part alone" in output
    assert "GDS cells: 3 frozen, 4 ECO, 2 identical by content, 0 changed outside dcv_part" in output
    assert "TOP LAYOUT PASS" in output


def test_top_layout_fails_on_a_changed_def_line(tmp_path):
    arguments = top_layout_inputs(tmp_path, {"partition_box": (0, 0, 100, 60)})
    final = tmp_path / "dcv_top_eco1" / "final.def"
    final.write_text(final.read_text().replace("u_cell3 INVx1", "u_cell3 INVx2"))
    code, output = run_check("top_layout.py", *arguments)
    assert code == 1
    assert re.search(r"^ECO final\.def\s+frozen 6_final\.def \(line 6\)\s+FAIL", output, re.M), output
    assert "TOP LAYOUT FAIL: 1 faults" in output


def test_top_layout_fails_on_a_changed_cell_outside_the_partition(tmp_path):
    arguments = top_layout_inputs(tmp_path, {"partition_box": (0, 0, 100, 60), "inverter_box": (0, 0, 10, 22)})
    code, output = run_check("top_layout.py", *arguments)
    assert code == 1
    assert "cell INV differs from the frozen top's" in output, output
    assert "TOP LAYOUT FAIL" in output


def test_top_layout_fails_on_the_frozen_partition(tmp_path):
    arguments = top_layout_inputs(tmp_path, {})
    code, output = run_check("top_layout.py", *arguments)
    assert code == 1
    assert "cell dcv_part equals the frozen partition's, so the merge took the wrong partition" in output, output


def test_top_layout_fails_on_a_missing_gds(tmp_path):
    arguments = top_layout_inputs(tmp_path, {"partition_box": (0, 0, 100, 60)})
    (tmp_path / "dcv_top_eco1" / "final.gds").unlink()
    code, output = run_check("top_layout.py", *arguments)
    assert code == 1
    assert "FAIL: GDS" in output and "is missing or empty" in output
