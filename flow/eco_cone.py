#!/usr/bin/env python3
# ============================================================================
# eco_cone.py   Changed registers and their new cones, frozen against patched
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from itertools import product
from pathlib import Path


class ConeError(Exception):
    pass


# ---------------------------------------------------------------- liberty
BRACES = re.compile(r"[{}]")


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ConeError("a Liberty group does not close")


def groups(text, kind):
    """(name, body) of each group of a kind, nested ones too."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*([^)\s]+)\s*\)\s*\{{", text):
        yield match.group(1).strip('"'), text[match.end() - 1:group_end(text, match.end() - 1)]


def read_liberty(paths):
    """{cell: {"inputs": [...], "outputs": {pin: function}, "kind": ...}} of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            kind = "gate"
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            inputs, outputs = [], {}
            for bus, bus_body in groups(body, "bus"):
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    outputs[bus] = None
                elif direction:
                    inputs.append(bus)
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction is None or pin.split("[")[0] in outputs or pin.split("[")[0] in inputs:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin] = function.group(1) if function else None
            # A cell with an output of no stated function is a macro.
            if kind == "gate" and any(function is None for function in outputs.values()):
                kind = "macro"
            cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


COMPILED = {}


def compiled(function, inputs):
    """A Liberty function as a Python expression over bit-parallel integers."""
    if function in COMPILED:
        return COMPILED[function]
    if not re.fullmatch(r"[()!A-Za-z0-9_ *+]*", function):
        raise ConeError(f"cannot read the cell function '{function}'")
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if name not in inputs:
            raise ConeError(f"function '{function}' names {name}, which is not an input")
    COMPILED[function] = compile(expression.strip(), function, "eval")
    return COMPILED[function]


# ---------------------------------------------------------------- netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)


# An input pin left open reads as 0.
OPEN = "1'b0"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        module = re.search(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if module is None:
            raise ConeError(f"{path}: no module found")
        body = module.group(2)
        self.inputs, self.outputs = set(), set()
        for kind, width, names in DECLARATION.findall(body):
            bits = [None]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = range(min(high, low), max(high, low) + 1)
            for name in [net_name(name) for name in names.split(",")]:
                expanded = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                if kind == "input":
                    self.inputs.update(expanded)
                elif kind == "output":
                    self.outputs.update(expanded)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        declarations = set(match.start() for match in DECLARATION.finditer(body))
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            cell = library.get(master)
            if cell is None:
                raise ConeError(f"{path}: no Liberty view of {master} ({name})")
            connections = {}
            for pin, value in CONNECTION.findall(pins):
                if value.startswith("{"):
                    for bit, part in enumerate(reversed([part for part in value[1:-1].split(",") if part.strip()])):
                        connections[f"{pin}[{bit}]"] = net_name(part)
                elif value:
                    connections[pin] = net_name(value)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    if net in self.driver:
                        raise ConeError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.library = library
        self.path = path

    def cell(self, name):
        return self.library.get(self.instances[name][0])


# Synthesis names a register after its cell type too ($_DFF_P_, $_SDFFE_PP0P_),
# so a register that gains or loses a reset or an enable is renamed.
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return CELL_TYPE.sub("", name)


def rename_registers(netlist, reference):
    """Give the netlist's registers the names that reference uses for the same register."""
    names = {register_base(name): name for name in reference.instances if reference.cell(name)["kind"] != "gate"}
    mapping = {}
    for name in list(netlist.instances):
        if netlist.cell(name)["kind"] != "gate" and name not in reference.instances:
            other = names.get(register_base(name))
            if other is not None and other not in netlist.instances:
                mapping[name] = other
    for old, new in mapping.items():
        netlist.instances[new] = netlist.instances.pop(old)
    for table in (netlist.driver, *netlist.loads.values()):
        items = table.items() if isinstance(table, dict) else enumerate(table)
        for key, (name, pin) in list(items):
            if name in mapping:
                table[key] = (mapping[name], pin)
    return mapping


# ---------------------------------------------------------------- structure
def leaf_key(netlist, net):
    """What a net is where a cone stops, or None inside logic."""
    if net in ("1'b0", "1'h0"):
        return ("constant", 0)
    if net in ("1'b1", "1'h1"):
        return ("constant", 1)
    if net not in netlist.driver:
        if net in netlist.inputs:
            return ("port", net)
        return ("undriven", net)
    name, pin = netlist.driver[net]
    cell = netlist.cell(name)
    if cell is None or cell["kind"] != "gate" or cell["outputs"].get(pin) is None:
        return ("pin", name, pin)
    if not cell["inputs"]:
        function = cell["outputs"][pin].strip()
        if function in ("0", "1"):
            return ("constant", int(function))
    return None


def structure(netlist):
    """{net: digest}: equal digests are equal logic over equal leaves."""
    digests = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in digests:
                stack.pop()
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                digests[current] = hashlib.sha1(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            cell = netlist.cell(name)
            pending = [connections.get(input_pin, OPEN) for input_pin in cell["inputs"]
                       if connections.get(input_pin, OPEN) not in digests]
            if pending:
                if len(stack) > 200000:
                    raise ConeError(f"{netlist.path}: combinational loop near {current}")
                stack.extend(pending)
                continue
            parts = [cell["outputs"][pin]] + [f"{input_pin}={digests[connections.get(input_pin, OPEN)]}"
                                               for input_pin in cell["inputs"]]
            digests[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return digests[net]

    return visit


def ends(netlist):
    """{(instance, pin) or ("port", name): net} of every input of a register, clock gate or macro, and every output port."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.cell(name)
        if cell["kind"] == "gate":
            continue
        for pin, net in connections.items():
            if pin not in cell["outputs"] and pin.split("[")[0] not in cell["outputs"]:
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


# ---------------------------------------------------------------- cones
def cone(netlist, net):
    """Gates of a net's fan-in up to its leaves, inputs first, and the leaves."""
    order, leaves, seen = [], set(), set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(netlist.driver[current][0])
            continue
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, current)
        if key is not None:
            leaves.add(current)
            continue
        stack.append((current, True))
        name, _ = netlist.driver[current]
        _, connections = netlist.instances[name]
        for input_pin in netlist.cell(name)["inputs"]:
            stack.append((connections.get(input_pin, OPEN), False))
    return order, leaves


def simulate(netlist, nets, values, mask):
    """Bit-parallel values of the nets, with the leaves taken from values by leaf key."""
    known = {}
    for net in nets:
        order, leaves = cone(netlist, net) if net not in known else ([], set())
        for leaf in leaves - known.keys():
            key = leaf_key(netlist, leaf)
            known[leaf] = mask if key == ("constant", 1) else 0 if key == ("constant", 0) else values[key]
        for name in order:
            master, connections = netlist.instances[name]
            cell = netlist.cell(name)
            if all(connections.get(pin) in known for pin in cell["outputs"] if pin in connections):
                continue
            arguments = {pin: known[connections.get(pin, OPEN)] for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in connections and function is not None:
                    known[connections[pin]] = eval(compiled(function, cell["inputs"]), {}, arguments) & mask
    return known


def leaf_keys(netlist, nets):
    keys = set()
    for net in nets:
        keys |= {leaf_key(netlist, leaf) for leaf in cone(netlist, net)[1]}
    return keys - {("constant", 0), ("constant", 1)}


def differing(frozen, patched, pairs, words=64, seed=1):
    """{pair: counterexample} of the (frozen net, patched net) pairs that random and sparse patterns tell apart."""
    keys = sorted(leaf_keys(frozen, [a for a, _ in pairs]) | leaf_keys(patched, [b for _, b in pairs]))
    generator = random.Random(seed)
    width = 64 * words
    mask = (1 << width) - 1

    # Sparse and dense patterns reach wide AND and OR terms, such as a
    # test of fifteen bits for zero, which even patterns almost never do.
    def pattern(joined, inverted):
        word = mask
        for _ in range(joined):
            word &= generator.getrandbits(width)
        return word ^ mask if inverted else word

    found = {}
    for joined, inverted in ((1, False), (2, False), (4, False), (6, False), (2, True), (4, True), (6, True)):
        values = {key: pattern(joined, inverted) for key in keys}
        before = simulate(frozen, [a for a, _ in pairs], values, mask)
        after = simulate(patched, [b for _, b in pairs], values, mask)
        for pair in pairs:
            difference = before[pair[0]] ^ after[pair[1]]
            if difference and pair not in found:
                bit = (difference & -difference).bit_length() - 1
                leaves = leaf_keys(frozen, [pair[0]]) | leaf_keys(patched, [pair[1]])
                found[pair] = {repr(key): (values[key] >> bit) & 1 for key in leaves}
    return found


def blif(netlist, nets, keys, handle):
    """The nets' cones as one BLIF model, the leaves as inputs in the order of keys."""
    names = {key: f"x{index}" for index, key in enumerate(keys)}
    handle.write(".model cones\n.inputs " + " ".join(names.values()) + "\n")
    handle.write(".outputs " + " ".join(f"y{index}" for index in range(len(nets))) + "\n")
    handle.write(".names c0\n.names c1\n1\n")
    signal, count = {}, 0
    for net in nets:
        order, leaves = cone(netlist, net)
        for leaf in leaves:
            key = leaf_key(netlist, leaf)
            signal[leaf] = f"c{key[1]}" if key[0] == "constant" else names[key]
        for name in order:
            master, connections = netlist.instances[name]
            cell = netlist.cell(name)
            if all(connections.get(pin) in signal for pin in cell["outputs"] if pin in connections):
                continue
            inputs = [connections.get(pin, OPEN) for pin in cell["inputs"]]
            code = None
            for pin, function in cell["outputs"].items():
                if pin not in connections or function is None:
                    continue
                count += 1
                code = compiled(function, cell["inputs"])
                rows = ["".join(map(str, bits)) + " 1" for bits in product((0, 1), repeat=len(inputs))
                        if eval(code, {}, dict(zip(cell["inputs"], bits))) & 1]
                handle.write(f".names {' '.join(signal[value] for value in inputs)} n{count}\n")
                handle.write("".join(row + "\n" for row in rows))
                signal[connections[pin]] = f"n{count}"
    for index, net in enumerate(nets):
        handle.write(f".names {signal[net]} y{index}\n1 1\n")
    handle.write(".end\n")


def proved_equal(frozen, patched, pairs, abc, seconds):
    """True where every pair is proved equal, False where some pair is proved different; an error otherwise."""
    keys = sorted(leaf_keys(frozen, [a for a, _ in pairs]) | leaf_keys(patched, [b for _, b in pairs]))
    with tempfile.TemporaryDirectory() as folder:
        paths = [Path(folder) / "frozen.blif", Path(folder) / "patched.blif"]
        for path, netlist, nets in zip(paths, (frozen, patched), ([a for a, _ in pairs], [b for _, b in pairs])):
            with open(path, "w") as handle:
                blif(netlist, nets, keys, handle)
        try:
            result = subprocess.run([abc, "-c", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            raise ConeError(f"the proof of {len(pairs)} register inputs took over {seconds} s")
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True
    if "NOT EQUIVALENT" in text:
        return False
    raise ConeError(f"the proof of {len(pairs)} register inputs gave no answer: {text.strip()[-300:]}")


# ---------------------------------------------------------------- main
def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_source(entry):
    kind, = [key for key in ("net", "inst", "port", "constant") if key in entry]
    if kind == "inst":
        return f"{{inst {tcl_word(entry['inst'])} {entry['pin']}}}"
    return f"{{{kind} {tcl_word(entry[kind])}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", help="routed netlist of the frozen layout, whose cells the cone may read")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="the registers whose inputs may change")
    parser.add_argument("--new", nargs="+", default=[], metavar="REGISTER=PEER",
                        help="registers that only the patched netlist holds; an input that a new register shares "
                             "with PEER there (its clock) takes PEER's net in the routed netlist")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--tcl", required=True, help="the cone to copy, as Tcl lists")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        library = read_liberty(arguments.lib)
        frozen = Netlist(arguments.frozen, library)
        patched = Netlist(arguments.patched, library)
        routed = Netlist(arguments.routed, library) if arguments.routed else frozen
        renamed = rename_registers(patched, frozen)

        # ------------------------------------------------------------ registers
        # Registers, clock gates and macros pair by name. A change of size or
        # flavour is no change of logic.
        held = {name for name in frozen.instances if frozen.cell(name)["kind"] != "gate"}
        other = {name for name in patched.instances if patched.cell(name)["kind"] != "gate"}
        peers = dict(entry.split("=", 1) for text in arguments.new for entry in text.split())
        expected = sorted(name for text in arguments.expect for name in text.split())
        if held - other or other - held != set(peers):
            raise ConeError(f"registers, clock gates or macros differ: {sorted(held - other)[:5]} gone, "
                            f"{sorted(other - held)[:5]} new, {sorted(peers)} expected new")
        for name, peer in peers.items():
            if patched.cell(name)["kind"] != "flop" or peer not in held or peer not in routed.instances:
                raise ConeError(f"new register {name} or its peer {peer} is not a register of both netlists")
        changed = {}
        for name in sorted(held):
            before_cell, after_cell = frozen.cell(name), patched.cell(name)
            if (before_cell["kind"], before_cell["outputs"]) != (after_cell["kind"], after_cell["outputs"]):
                changed[name] = f"cell {frozen.instances[name][0]} became {patched.instances[name][0]}"

        frozen_digest, patched_digest = structure(frozen), structure(patched)
        before, after = ends(frozen), ends(patched)
        after = {end: net for end, net in after.items() if end[0] not in peers}
        if before.keys() != after.keys():
            raise ConeError(f"the cone ends differ: {sorted(before.keys() ^ after.keys())[:5]}")
        pairs, same = {}, 0
        for end, net in before.items():
            if frozen_digest(net) == patched_digest(after[end]):
                same += 1
            else:
                pairs.setdefault((net, after[end]), []).append(end)

        # Ends that differ in structure are told apart by simulation, and the
        # rest are proved equal together.
        examples = differing(frozen, patched, list(pairs))
        for pair, example in examples.items():
            for end in pairs[pair]:
                changed[end[0] if end[0] != "port" else "port " + end[1]] = f"pin {end[1]} differs, for example at " + \
                    ", ".join(f"{key}={value}" for key, value in sorted(example.items())[:4])
        rest = [pair for pair in pairs if pair not in examples]
        if rest and not proved_equal(frozen, patched, rest, arguments.abc, arguments.seconds):
            raise ConeError(f"{len(rest)} cone ends agree in simulation, but the proof finds a difference")
        lines.append(f"registers, clock gates and macros  {len(held)}")
        lines.append(f"cone ends                          {len(before)}")
        lines.append(f"alike by structure                 {same}")
        lines.append(f"proved equal                       {len(rest)}")
        lines.append(f"changed                            {len(changed)}")
        for name, words in sorted(changed.items()):
            lines.append(f"  {name}: {words}")
        lines.append(f"renamed                            {len(renamed)}")
        for old, new in sorted(renamed.items()):
            lines.append(f"  {old} as {new}")
        lines.append(f"new                                {len(peers)}")
        for name, peer in sorted(peers.items()):
            lines.append(f"  {name}: {patched.instances[name][0]}, shared inputs from {peer}")
        if sorted(changed) != expected:
            raise ConeError(f"the changed {sorted(changed)} are not the expected {expected}")

        # ------------------------------------------------------------ cone
        # The new cone stops at every net whose logic the frozen netlist
        # already holds, taken from the frozen gate that drives it, so that
        # shared logic is reused rather than copied.
        known = {}
        for net, (driver, pin) in frozen.driver.items():
            if driver not in routed.instances or frozen.cell(driver)["kind"] != "gate":
                continue
            if routed.cell(driver)["outputs"].get(pin) == frozen.cell(driver)["outputs"].get(pin):
                known.setdefault(frozen_digest(net), (driver, pin))
        cells, nets, sinks = [], {}, []

        def reference(net):
            key = leaf_key(patched, net)
            if key is not None and key[0] == "constant":
                return {"constant": key[1]}
            if key is not None and key[0] == "port":
                return {"port": net}
            if key is not None and key[0] == "pin" and key[1] in peers:
                if net not in nets:
                    add_register(key[1], key[2], net)
                return {"net": nets[net]}
            if key is not None and key[0] == "pin":
                if key[1] not in routed.instances:
                    raise ConeError(f"leaf {key[1]}/{key[2]} is not in the routed netlist")
                return {"inst": key[1], "pin": key[2]}
            if key is not None:
                raise ConeError(f"net {net} of the patched netlist is {key[0]}")
            digest = patched_digest(net)
            if digest in known:
                return {"inst": known[digest][0], "pin": known[digest][1]}
            if net not in nets:
                name, pin = patched.driver[net]
                master, connections = patched.instances[name]
                cell = patched.cell(name)
                other = [output for output in cell["outputs"] if output != pin and output in connections]
                if other:
                    raise ConeError(f"{name} ({master}) drives {other} too, which the cone does not copy")
                index = len(cells)
                nets[net] = f"{arguments.prefix}_net{index}"
                entry = {"name": f"{arguments.prefix}_cell{index}", "master": master, "from": name,
                         "output": (pin, nets[net]), "inputs": {}}
                cells.append(entry)
                for input_pin in cell["inputs"]:
                    entry["inputs"][input_pin] = reference(connections.get(input_pin, OPEN))
            return {"net": nets[net]}

        # A new register keeps its name, so that sign-off pairs it with the
        # RTL. Inputs that it shares with its peer in the patched netlist
        # (the clock) take the peer's routed net, and the others their cones.
        def add_register(name, pin, net):
            master, connections = patched.instances[name]
            cell = patched.cell(name)
            other = [output for output in cell["outputs"] if output != pin and output in connections]
            if other:
                raise ConeError(f"{name} ({master}) drives {other} too, which the cone does not copy")
            nets[net] = f"{arguments.prefix}_net{len(cells)}"
            entry = {"name": name, "master": master, "from": name, "output": (pin, nets[net]), "inputs": {}}
            cells.append(entry)
            _, peer_connections = patched.instances[peers[name]]
            for input_pin in cell["inputs"]:
                value = connections.get(input_pin, OPEN)
                if value != OPEN and peer_connections.get(input_pin) == value:
                    routed_net = routed.instances[peers[name]][1].get(input_pin)
                    if routed_net is None:
                        raise ConeError(f"peer {peers[name]} has no net on {input_pin} in the routed netlist")
                    entry["inputs"][input_pin] = {"net": routed_net}
                else:
                    entry["inputs"][input_pin] = reference(value)

        for end, net in sorted(after.items()):
            if end[0] in changed and frozen_digest(before[end]) != patched_digest(net):
                sinks.append({"inst": end[0], "pin": end[1], "source": reference(net)})
        unread = set(peers) - {entry["name"] for entry in cells}
        if unread:
            raise ConeError(f"new registers {sorted(unread)} feed no changed register")
        lines.append(f"cone                               {len(cells)} cells to add, {len(sinks)} pins to move")
        for entry in cells:
            inputs = ", ".join(f"{pin}={value.get('net') or value.get('port') or value.get('constant')}"
                               if "inst" not in value else f"{pin}={value['inst']}/{value['pin']}"
                               for pin, value in entry["inputs"].items())
            lines.append(f"  {entry['name']:12s} {entry['master']:24s} {entry['output'][1]} <- {inputs}")
        for sink in sinks:
            lines.append(f"  {sink['inst']}/{sink['pin']} <- {tcl_source(sink['source'])}")

        text = [f"# Made by flow/eco_cone.py from {arguments.patched} against {arguments.frozen}.",
                "set cone_cells {"]
        for entry in cells:
            inputs = " ".join(f"{pin} {tcl_source(value)}" for pin, value in entry["inputs"].items())
            text.append(f"  {{{tcl_word(entry['name'])} {entry['master']} {{{inputs}}} {entry['output'][0]} {entry['output'][1]}}}")
        text.append("}")
        text.append("set cone_sinks {")
        for sink in sinks:
            text.append(f"  {{{tcl_word(sink['inst'])} {sink['pin']} {tcl_source(sink['source'])}}}")
        text.append("}")
        Path(arguments.tcl).write_text("\n".join(text) + "\n")
        lines.append("CONE PASS")
        code = 0
    except Exception as error:
        lines.append(f"error: {error}")
        lines.append("CONE FAIL")
        code = 1
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return code


if __name__ == "__main__":
    sys.exit(main())
