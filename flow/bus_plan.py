#!/usr/bin/env python3
# ============================================================================
# bus_plan.py   Spine bus plan of the top, from its layout
# ============================================================================

import argparse
import gzip
import hashlib
import re
import statistics
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

from common import BUILD, CheckError, existing, latest_def, level_lefs, main_guard  # noqa: E402

import track_use  # noqa: E402

PARTITIONS = 8
ROWS = 4
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE")
# Registers and clock gates are the cells with a CLK pin.
SEQUENTIAL_PINS = {"CLK"}
NON_DATA_PINS = {"CLK", "SE", "SI"}
CONTROL_FANOUT = 4


# ============================================================================
# Views
# ============================================================================

def tokens_of(path):
    """Statements of a LEF or DEF file as lists of words."""
    opener = gzip.open if str(path).endswith(".gz") else open
    words = []
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
            if words and words[0] in ("MACRO", "END", "PIN", "PORT", "OBS", "SITE", "LAYER") and len(words) <= 2 \
                    and not line.rstrip().endswith(";"):
                yield words
                words = []
    if words:
        yield words


class Library:
    """Cell and block masters: size, class and each pin's direction and place."""

    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            self.read(existing(path, "LEF"))

    def read(self, path):
        master, pin, layer = None, None, None
        for words in tokens_of(path):
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                self.masters[words[1]] = master
            elif master is None:
                continue
            elif key == "END" and len(words) == 2 and words[1] == master["name"]:
                master, pin = None, None
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": "INPUT", "layer": None, "centre": None}
                master["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                pin = None
            elif key == "OBS":
                pin = None
            elif key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif key == "SIZE" and pin is None and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT" and pin["centre"] is None:
                numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
                pin["centre"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                pin["layer"] = layer

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"cell {name} is in no LEF")
        return self.masters[name]


def place(orient, x, y, width, height):
    """A point of a master, in the placed instance's frame, relative to its origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn(orient, x, y):
    """A pin shape's offset turned about its pin's placed point."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Layout:
    """One DEF: components, ports, connectivity and routed wire by layer."""

    def __init__(self, path, library=None, sections=("COMPONENTS", "PINS", "NETS")):
        self.path = existing(path, "DEF")
        self.library = library
        self.sections = sections
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.wire = {}
        self.routed_nets = 0
        self.read()

    def read(self):
        section = None
        for words in tokens_of(self.path):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key in ("COMPONENTS", "PINS", "NETS") and len(words) == 2:
                    section = key if key in self.sections else "skip"
                elif key in ("SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES") \
                        and len(words) == 2:
                    section = "skip"
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    self.die = tuple(number / self.units for number in (numbers[0], numbers[1], numbers[-2],
                                                                        numbers[-1]))
                continue
            if key == "END":
                section = None
                continue
            if section == "COMPONENTS" and key == "-":
                self.component(words)
            elif section == "PINS" and key == "-":
                self.port(words)
            elif section == "NETS" and key == "-":
                self.net(words)
        if self.die is None or not self.components and not self.ports:
            raise CheckError(f"{self.path} has no die area, components or pins")

    @staticmethod
    def name(word):
        return word.replace("\\", "")

    def component(self, words):
        entry = {"master": words[2], "source": None, "location": None, "orient": "N"}
        for index, word in enumerate(words):
            if word == "SOURCE":
                entry["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                entry["orient"] = words[index + 5]
        self.components[self.name(words[1])] = entry

    def port(self, words):
        entry = {"net": None, "direction": "INPUT", "layer": None, "location": None, "use": "SIGNAL"}
        shape = None
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = self.name(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                numbers = [float(item) for item in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", item)][:4]
                shape = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif word in ("PLACED", "FIXED", "COVER") and entry["location"] is None:
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                dx, dy = turn(orient, *(shape or (0.0, 0.0)))
                entry["location"] = ((x + dx) / self.units, (y + dy) / self.units)
        self.ports[self.name(words[1])] = entry

    def net(self, words):
        name = self.name(words[1])
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((self.name(words[index + 1]), self.name(words[index + 2])))
            index += 4
        self.nets[name] = terminals
        if "ROUTED" in words or "FIXED" in words[index:] or "COVER" in words[index:]:
            lengths = self.route(words, index)
            if lengths:
                self.wire[name] = lengths
                self.routed_nets += 1

    def route(self, words, index):
        """Wire length of each layer in one net's routing, in um."""
        lengths = defaultdict(float)
        layer, last, routing = None, None, False
        count = len(words)
        while index < count:
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") if index + 1 < count else False
                if routing:
                    layer, last = words[index + 2], None
                    index += 3
                    continue
            elif routing and word == "NEW":
                layer, last = words[index + 1], None
                index += 2
                continue
            elif routing and word in ("RECT", "VIRTUAL"):
                close = words.index(")", index)
                if word == "VIRTUAL":
                    last = None
                index = close + 1
                continue
            elif routing and word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
                continue
            elif routing and word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / self.units
                last = (x, y)
                index = close + 1
                continue
            index += 1
        return {key: value for key, value in lengths.items() if value > 0}

    # ---------------------------------------------------------------- places
    def terminal_location(self, terminal):
        inst, pin = terminal
        if inst == "PIN":
            return self.ports[pin]["location"]
        component = self.components[inst]
        master = self.library.master(component["master"])
        width, height = master["size"]
        if component["location"] is None:
            return None
        centre = master["pins"].get(pin, {}).get("centre") or (width / 2, height / 2)
        dx, dy = place(component["orient"], centre[0], centre[1], width, height)
        return (component["location"][0] + dx, component["location"][1] + dy)

    def half_perimeter(self, net):
        points = [point for point in map(self.terminal_location, self.nets[net]) if point is not None]
        if len(points) < 2:
            return 0.0
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    """Drivers and loads of every signal net, with each cell's role."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    port = layout.ports.get(pin)
                    if port is None:
                        continue
                    if port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = layout.components.get(inst)
                if component is None:
                    raise CheckError(f"net {net} names instance {inst}, which is not placed")
                direction = library.master(component["master"])["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst][pin] = net
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net

    def master(self, inst):
        return self.library.master(self.layout.components[inst]["master"])

    def kind(self, inst):
        """block, register, repeater, tie or logic."""
        if inst == "PIN":
            return "port"
        master = self.master(inst)
        if master["class"].startswith("BLOCK"):
            return "block"
        if SEQUENTIAL_PINS & set(master["pins"]):
            return "register"
        if TIE.match(master["name"]):
            return "tie"
        if REPEATER.match(master["name"]):
            return "repeater"
        return "logic"


class Terminals:
    """Instance pins picked by the instance's name and the pin's name."""

    def __init__(self, instance, pin=None):
        self.instance = re.compile(instance)
        self.pin = re.compile(pin) if pin else None

    def matches(self, inst):
        return inst != "PIN" and self.instance.match(inst) is not None

    def sources(self, graph):
        found = []
        for inst, pins in graph.outputs.items():
            if self.matches(inst):
                found += [(inst, pin, net) for pin, net in pins.items() if self.pin is None or self.pin.match(pin)]
        return found

    def is_sink(self, graph, inst, pin):
        if not self.matches(inst):
            return False
        if self.pin is not None:
            return self.pin.match(pin) is not None
        return pin not in NON_DATA_PINS


class Segment:
    """The nets, cells and registers between a bus's sources and its sinks."""

    def __init__(self, bus, label, group, sources, sinks, depth=8):
        self.bus, self.label, self.group = bus, label, group
        self.source_spec, self.sink_spec, self.depth = sources, sinks, depth
        self.nets, self.cells, self.bits = set(), set(), []
        self.sources, self.sinks = set(), set()

    def trace(self, graph):
        starts = self.source_spec.sources(graph)
        level = {net: 0 for _, _, net in starts}
        reached, fan_in = set(), defaultdict(set)
        queue = list(level)
        while queue:
            net = queue.pop()
            for inst, pin in graph.loads.get(net, []):
                if self.sink_spec.is_sink(graph, inst, pin):
                    reached.add(net)
                    self.sinks.add((inst, pin))
                    continue
                if inst == "PIN" or graph.kind(inst) not in ("repeater", "logic"):
                    continue
                step = 0 if graph.kind(inst) == "repeater" else 1
                for output in graph.outputs[inst].values():
                    fan_in[output].add(net)
                    if output not in level and level[net] + step <= self.depth:
                        level[output] = level[net] + step
                        queue.append(output)

        # Keep the nets that lead to a sink.
        keep, queue = set(reached), list(reached)
        while queue:
            for earlier in fan_in.get(queue.pop(), ()):
                if earlier not in keep:
                    keep.add(earlier)
                    queue.append(earlier)
        self.nets = keep
        self.sources = {(inst, pin) for inst, pin, net in starts if net in keep}
        self.cells = {graph.driver[net][0] for net in keep if net in graph.driver and graph.driver[net][0] != "PIN"
                      and graph.kind(graph.driver[net][0]) in ("repeater", "logic")}
        self.bits = self.group_bits(graph)
        return self

    def group_bits(self, graph):
        """Nets joined through the segment's cells, one group a bit.

        A net that feeds many gates of the segment (a valid or select) is a
        control and joins no bits, so that a collector's muxes do not merge
        the whole bus into one.
        """
        parent = {net: net for net in self.nets}
        fanout = defaultdict(int)
        for cell in self.cells:
            for net in graph.inputs[cell].values():
                fanout[net] += 1

        def find(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for cell in self.cells:
            outputs = [net for net in graph.outputs[cell].values() if net in self.nets]
            for output in outputs:
                for net in graph.inputs[cell].values():
                    if net in self.nets and fanout[net] <= CONTROL_FANOUT:
                        parent[find(net)] = find(output)
        groups = defaultdict(list)
        for net in self.nets:
            groups[find(net)].append(net)
        return list(groups.values())

    def registers(self, graph):
        """Register instances at both ends, by unit."""
        names = {inst for inst, _ in self.sources} | {inst for inst, _ in self.sinks}
        return sorted(name for name in names if name != "PIN" and graph.kind(name) == "register")


# ============================================================================
# Buses
# ============================================================================

def partitions(rows):
    return "u_part[" + "".join(str(2 * row + column) for row in rows for column in (0, 1)) + "]$"


LOW, HIGH = partitions((0, 1)), partitions((2, 3))
BUSES = ("load", "unload", "halo J0", "halo J1", "halo J2", "halo J3", "command and done", "ring")


def segments():
    found = [
        Segment("load", "distributor to stations", "clk",
                Terminals(r"u_ingest\.ld_"), Terminals(r"u_load_(station|valid)_(low|high)\.")),
        Segment("load", "low stations to rows 0 and 1", "clk",
                Terminals(r"u_load_(station|valid)_low\."), Terminals(LOW, r"ld_")),
        Segment("load", "high stations to rows 2 and 3", "clk",
                Terminals(r"u_load_(station|valid)_high\."), Terminals(HIGH, r"ld_")),
        Segment("unload", "rows 0 and 1 to the low stations", "clk",
                Terminals(LOW, r"ul_"), Terminals(r"u_unload_(station|valid)_low\.")),
        Segment("unload", "rows 2 and 3 to the high stations", "clk",
                Terminals(HIGH, r"ul_"), Terminals(r"u_unload_(station|valid)_high\.")),
        Segment("unload", "stations to the collector", "clk",
                Terminals(r"u_unload_(station|valid)_(low|high)\."), Terminals(r"u_egress\."), depth=2),
    ]
    for junction in range(ROWS):
        found += [
            Segment(f"halo J{junction}", "partitions to junction in", "clk",
                    Terminals(r"u_part\d$", r"halo_[ns]_tx_"),
                    Terminals(rf"u_halo_switch\.u_junction{junction}\.g_in")),
            Segment(f"halo J{junction}", "junction out to partitions", "clk",
                    Terminals(rf"u_halo_switch\.u_junction{junction}\.g_out"),
                    Terminals(r"u_part\d$", r"halo_[ns]_rx_")),
        ]
    found += [
        Segment("command and done", "sequencer to command stations", "clk",
                Terminals(r"u_sequencer\.cmd_"), Terminals(r"u_command_station_")),
        Segment("command and done", "low command station to rows 0 and 1", "clk",
                Terminals(r"u_command_station_low\."), Terminals(LOW, r"cmd_")),
        Segment("command and done", "high command station to rows 2 and 3", "clk",
                Terminals(r"u_command_station_high\."), Terminals(HIGH, r"cmd_")),
        Segment("command and done", "rows 0 and 1 to the low done station", "clk",
                Terminals(LOW, r"sts_done"), Terminals(r"u_done_station_low\.")),
        Segment("command and done", "rows 2 and 3 to the high done station", "clk",
                Terminals(HIGH, r"sts_done"), Terminals(r"u_done_station_high\.")),
        Segment("command and done", "done stations to the sequencer", "clk",
                Terminals(r"u_done_station_"), Terminals(r"u_sequencer\."), depth=2),
        Segment("ring", "top node to partition 0", "ring_clk",
                Terminals(r"u_regs\.u_node\."), Terminals(r"u_part0$", r"ring_in_")),
    ]
    for index in range(PARTITIONS - 1):
        found.append(Segment("ring", f"partition {index} to partition {index + 1}", "ring_clk",
                             Terminals(rf"u_part{index}$", r"ring_out_"),
                             Terminals(rf"u_part{index + 1}$", r"ring_in_")))
    found.append(Segment("ring", "partition 7 to the output station", "ring_clk",
                         Terminals(r"u_part7$", r"ring_out_"), Terminals(r"u_ring_out_station\.")))
    return found


PORT_GROUPS = {
    "load": ("ld_",), "unload": ("ul_",), "halo J0": ("halo_s_tx_",), "halo J1": ("halo_s_tx_",),
    "halo J2": ("halo_s_tx_",), "halo J3": ("halo_s_tx_",), "command and done": ("cmd_", "sts_done"),
    "ring": ("ring_in_",),
}


def port_width(library, bus):
    """Bits of one partition port group, from the abstract."""
    pins = library.master("dcv_part")["pins"]
    return sum(1 for name in pins if name.startswith(PORT_GROUPS[bus]))


# ============================================================================
# Figures
# ============================================================================

def unit_of(name):
    """Register group: the instance name without its last level, and a clock gate with its registers."""
    gate = re.sub(r"(\.g_gated)?\.u_\w*gate(\.u_icg)?$", "", name)
    if gate != name:
        return gate
    return name.rsplit(".", 1)[0] if "." in name else name


def bit_lengths(layout, segment, routed):
    values = []
    for nets in segment.bits:
        if routed:
            values.append(sum(sum(layout.wire.get(net, {}).values()) for net in nets))
        else:
            values.append(sum(layout.half_perimeter(net) for net in nets))
    return values


def layer_share(layout, nets):
    totals = defaultdict(float)
    for net in nets:
        for layer, length in layout.wire.get(net, {}).items():
            totals[layer] += length
    whole = sum(totals.values())
    if whole == 0:
        return "none"
    ordered = sorted(totals.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0))
    return ", ".join(f"{layer} {100 * length / whole:.0f}%" for layer, length in ordered if length / whole >= 0.005)


def spine_span(layout, segment, graph):
    ys = []
    for net in segment.nets:
        for terminal in layout.nets[net]:
            point = layout.terminal_location(terminal)
            if point is not None:
                ys.append(point[1])
    return (min(ys), max(ys)) if ys else (0.0, 0.0)


def repeaters(layout, graph, cells):
    inserted = [cell for cell in cells if graph.kind(cell) == "repeater" and layout.components[cell]["source"]]
    other = [cell for cell in cells if graph.kind(cell) == "repeater" and not layout.components[cell]["source"]]
    logic = [cell for cell in cells if graph.kind(cell) == "logic"]
    return inserted, other, logic


def row_spans(layout, library):
    """South strip, partition rows and junction channels along the spine."""
    height = library.masters.get("dcv_part", {}).get("size", (0.0, 0.0))[1]
    bottoms = []
    for row in range(ROWS):
        component = layout.components.get(f"u_part{2 * row}")
        if component is None or component["location"] is None or not height:
            return []
        bottoms.append(component["location"][1])
    spans = [("south strip", layout.die[1], bottoms[0])]
    for row, bottom in enumerate(bottoms):
        if row > 0:
            spans.append((f"channel J{row}", bottoms[row - 1] + height, bottom))
        spans.append((f"partition row {row}", bottom, bottom + height))
    return spans


def station_places(layout, graph, names):
    """Each register unit: count, centre and extent in um."""
    units = defaultdict(list)
    for name in names:
        location = layout.components[name]["location"]
        if location is not None:
            units[unit_of(name)].append(location)
    rows = []
    for unit, points in sorted(units.items()):
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        rows.append((unit, len(points), statistics.fmean(xs), statistics.fmean(ys), min(ys), max(ys), min(xs), max(xs)))
    return rows


# ---------------------------------------------------------------- timing reports
PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def read_paths(path):
    """Paths of a report_checks listing: group, kind, slack and the pins of the data path."""
    paths, block = [], []
    for line in Path(path).read_text(errors="replace").splitlines() + ["Startpoint: end"]:
        if line.startswith("Startpoint:") and block:
            parsed = parse_path(block)
            if parsed:
                paths.append(parsed)
            block = []
        block.append(line)
    return paths


def parse_path(lines):
    start = lines[0].split()[1].replace("\\", "")
    group, kind, slack, pins = None, None, None, []
    arrival_done = False
    for line in lines:
        text = line.strip()
        if text.startswith("Path Group:"):
            group = text.split(":", 1)[1].strip()
        elif text.startswith("Path Type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.endswith("data arrival time") and not arrival_done:
            arrival_done = True
        elif "slack (" in text:
            slack = float(text.split()[0])
        elif not arrival_done:
            match = PIN_LINE.match(line)
            if match:
                pins.append(match.group(1).replace("\\", ""))
    if slack is None or group is None:
        return None
    # The data path starts at the startpoint's own pin.
    for index, pin in enumerate(pins):
        if pin == start or pin.rsplit("/", 1)[0] == start or (pin.rsplit("/", 1)[0] == start.split("/")[0]):
            pins = pins[index:]
            break
    return {"group": group, "kind": kind, "slack": slack, "pins": pins}


def pin_net(layout, graph, pin, drivers_only=False):
    if "/" not in pin:
        port = layout.ports.get(pin)
        if port is None or drivers_only and port["direction"] != "INPUT":
            return None
        return port["net"]
    inst, name = pin.rsplit("/", 1)
    if inst not in layout.components:
        return None
    if name in graph.outputs.get(inst, {}):
        return graph.outputs[inst][name]
    return None if drivers_only else graph.inputs.get(inst, {}).get(name)


def path_ends(layout, graph, pins):
    """First and last top-level driver nets of a path, and the terminals that it starts and ends on."""
    top = []
    for pin in pins:
        inst, name = pin.rsplit("/", 1) if "/" in pin else ("PIN", pin)
        if inst == "PIN" and pin in layout.ports or inst in layout.components:
            top.append((inst, name, pin_net(layout, graph, pin, drivers_only=True)))
    if not top:
        return None
    drivers = [(inst, name, net) for inst, name, net in top if net is not None]
    if not drivers:
        return None
    first, last = drivers[0], drivers[-1]
    end_inst, end_pin = pins[-1].rsplit("/", 1) if "/" in pins[-1] else ("PIN", pins[-1])
    start_inst = pins[0].rsplit("/", 1)[0] if "/" in pins[0] else "PIN"
    # In flat timing a path may start or end on a register inside a partition.
    start_inside = start_inst.split("/")[0] if "/" in start_inst else None
    end_inside = end_inst.split("/")[0] if "/" in end_inst else None
    return first, last, (end_inst, end_pin), start_inside, end_inside


def segment_slack(layout, graph, segment, paths, kind):
    """Worst listed slack of the segment's paths, or a bound on it."""
    chosen = [path for path in paths if path["kind"] == kind and path["group"] == segment.group]
    if not chosen:
        return None, "no path of its clock reported"
    sink_terminals = set(segment.sinks)
    sink_blocks = {inst for inst, _ in segment.sinks if graph.kind(inst) == "block"}
    source_blocks = {inst for inst, _ in segment.sources if graph.kind(inst) == "block"}
    on_bus, ending_here = [], []
    for path in chosen:
        ends = path_ends(layout, graph, path["pins"])
        if ends is None:
            continue
        first, last, end, start_inside, inside = ends
        if inside is not None:
            ends_on_sink = inside in sink_blocks and last[2] in segment.nets
        else:
            ends_on_sink = end in sink_terminals
        starts_on_source = first[2] in segment.nets and \
            ((first[0], first[1]) in segment.sources or start_inside in source_blocks)
        if ends_on_sink and starts_on_source:
            on_bus.append(path["slack"])
        elif ends_on_sink or inside in sink_blocks:
            ending_here.append(path["slack"])
    if on_bus:
        return min(on_bus), "reported"
    bound = max(path["slack"] for path in chosen)
    if ending_here:
        bound = min(bound, min(ending_here))
    return bound, "bound"


def timing_source(top_def, flat_reports):
    """The reports that the slack figures come from, and how to label them."""
    if flat_reports:
        setup = [flat_reports / f"func_SS.setup{part}.rpt" for part in ("", ".top", ".inputs")]
        hold = [flat_reports / f"func_{corner}.hold{part}.rpt" for corner in ("SS", "FF")
                for part in ("", ".top", ".inputs")]
        if all(path.is_file() for path in setup + hold):
            return setup, hold, ("the flat timing of the top with its eight partitions and extracted wires, in "
                                 f"the func mode (``{relative(flat_reports)}/func_*.rpt``)")
    stage = top_def.stem if top_def.stem != "final" else "6_final"
    reports = top_def.parent / "reports"
    candidates = sorted(reports.glob("*.setup.rpt"), key=lambda path: path.name)
    chosen = reports / f"{stage}.setup.rpt"
    if not chosen.is_file():
        earlier = [path for path in candidates if path.name.split(".")[0] <= stage]
        if not earlier:
            raise CheckError(f"no timing report of the top in {reports}")
        chosen = earlier[-1]
    hold = chosen.with_name(chosen.name.replace(".setup.", ".hold."))
    stage = chosen.name.split(".")[0]
    wires = "wires estimated from placement" if stage < "5_1" else \
        "wires estimated from global route" if stage < "5_2" else "extracted wires"
    label = f"the top's own stage reports ``{relative(chosen)}`` and ``{relative(hold)}``, with the partitions " \
            f"as timing views and {wires}, not from flat timing"
    return [chosen], [hold] if hold.is_file() else [], label


def flat_reports_for(top_def):
    """The flat timing's report folder, where it was made from this routed database."""
    summary = BUILD / "checks" / "flat_timing.txt"
    folder = BUILD / "checks" / "flat"
    if not summary.is_file() or not (folder / "func_SS.setup.rpt").is_file():
        return None, "no flat timing run found"
    text = summary.read_text(errors="replace")
    if "estimated" in text.split("\n", 3)[0] or "estimated parasitics" in text:
        return None, "the last flat timing run used estimated parasitics"
    named = re.search(r"top netlist\s+(\S+)", text)
    if named is None or Path(named.group(1)).stem not in ("6_final", "final"):
        return None, "the last flat timing run was not on the routed top"
    if (folder / "func_SS.setup.rpt").stat().st_mtime < top_def.stat().st_mtime:
        return None, "the last flat timing run is older than the top's database"
    return folder, None


# ---------------------------------------------------------------- latency
def latency_bounds(interface):
    """Cycles and bounds of the fixed latencies in the interface's section 8.1."""
    text = existing(interface, "interface specification").read_text()
    section = text.split("8.1 Spine and junction latency", 1)
    if len(section) != 2:
        raise CheckError(f"{interface} has no section 8.1 on spine latency")
    rows = re.findall(r"^(\S[^\n]*?)\s+(\d+)\s+(\d+)\s*$", section[1].split("\n8.2", 1)[0], re.M)
    found = {}
    for path, cycles, bound in rows:
        key = "load" if "in_data" in path else "unload" if "ul_valid" in path else "halo" if "halo" in path else None
        if key:
            found[key] = (int(cycles), int(bound), path.strip())
    if set(found) != {"load", "unload", "halo"}:
        raise CheckError(f"section 8.1 of {interface} lacks a row of {sorted({'load', 'unload', 'halo'} - set(found))}")
    return found


def measured_latency(log):
    if not log.is_file():
        return {}
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE latency_(\w+) (\d+)", line)
        if match:
            figures[{"ingest": "load", "egress": "unload", "halo": "halo"}.get(match.group(1), match.group(1))] = \
                int(match.group(2))
    return figures


def package_value(name):
    text = (ROOT / "rtl" / "dcv_pkg.sv").read_text()
    match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if match is None:
        raise CheckError(f"rtl/dcv_pkg.sv defines no {name}")
    return int(match.group(1))


# ============================================================================
# Document
# ============================================================================

def table(header, rows):
    """A reStructuredText simple table."""
    cells = [list(map(str, header))] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def slack_text(result):
    value, how = result
    if value is None:
        return "not reported"
    return f"{value:.1f}" if how == "reported" else f">= {value:.1f}"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def summarize(layout, graph, found, routed, setup_paths, hold_paths):
    """Figures of every segment, keyed by bus."""
    figures = defaultdict(list)
    for segment in found:
        lengths = bit_lengths(layout, segment, routed)
        inserted, synthesized, logic = repeaters(layout, graph, segment.cells)
        figures[segment.bus].append({
            "segment": segment, "bits": len(segment.bits), "lengths": lengths,
            "span": spine_span(layout, segment, graph), "inserted": inserted, "synthesized": synthesized,
            "logic": logic, "layers": layer_share(layout, segment.nets) if routed else "not routed",
            "setup": segment_slack(layout, graph, segment, setup_paths, "max"),
            "hold": segment_slack(layout, graph, segment, hold_paths, "min"),
        })
    return figures


def worst(results):
    values = [result for result in results if result[0] is not None]
    if not values:
        return None, "none"
    reported = [result for result in values if result[1] == "reported"]
    bounded = [result for result in values if result[1] == "bound"]
    low_reported = min(reported)[0] if reported else None
    low_bound = min(bounded)[0] if bounded else None
    if low_reported is not None and (low_bound is None or low_reported <= low_bound):
        return low_reported, "reported"
    return low_bound, "bound"


def write_document(path, layout, graph, library, figures, context):
    routed = context["routed"]
    title = "Itaipu-DCV deconvolver: spine bus plan"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [".. " + "-" * 72, ".. bus_plan.rst   Spine buses as laid out, generated by flow/bus_plan.py",
              ".. " + "-" * 72, ""]
    lines += [f".. source {context['def']} sha256 {context['digest']}", ""]

    # ---------------------------------------------------------------- buses
    lines += [heading("1. Buses", "="), ""]
    lines += [paragraph("The spine carries the load bus up to the eight partitions, the unload bus down from "
                        "them, the command and done signals, and the register ring. Each is registered in spine "
                        "stations, so that every partition sees the same latency. The halo links leave the spine "
                        "at the ends of each partition and meet at the junction between the two rows that they "
                        "join (J0 below row 0, J1 to J3 between the rows). This document is written from the "
                        "top's layout by ``flow/bus_plan.py`` and is regenerated with ``make bus-plan``."), ""]
    if routed:
        lines += [paragraph(f"The figures come from the routed top ``{context['def']}``. A length is the routed "
                            "wire of a bit's nets."), ""]
    else:
        lines += [paragraph(f"The top is not routed yet, and the figures come from the unrouted stage "
                            f"``{context['def']}``. A length is therefore the half-perimeter of the placed pins "
                            "of a bit's nets, and no layer use can be given. This document must be generated again "
                            "from the routed database before hand-off."), ""]
    for note in context["notes"]:
        lines += [paragraph(note), ""]

    lines += [paragraph("The following table sums up each bus. Width is the bits of one partition port (one way "
                        "of one halo port for the links). A length is that of one bit from register to register, "
                        "summed over the nets that repeaters and gates join. Station units are the register "
                        "groups of the spine stations and junctions on the bus. Repeaters are the buffers and "
                        "inverters that the flow inserted. Slack is the worst setup slack of the bus's paths in "
                        "ps, where >= marks a bound (section 4)."), ""]
    rows = []
    for bus in BUSES:
        entries = figures.get(bus, [])
        if not entries:
            rows.append((bus, port_width(library, bus), "-", "-", "-", "-", "-", "not found"))
            continue
        lengths = [value for entry in entries for value in entry["lengths"]] or [0.0]
        stations = {unit_of(name) for entry in entries for name in entry["segment"].registers(graph)
                    if re.search(r"station|valid_(low|high)|junction\d\.g_", name)}
        rows.append((bus, port_width(library, bus), len(stations), figure(min(lengths)),
                     figure(statistics.fmean(lengths)), figure(max(lengths)),
                     sum(len(entry["inserted"]) for entry in entries),
                     slack_text(worst([entry["setup"] for entry in entries]))))
    lines += [table(("bus", "width", "station units", "min um", "mean um", "max um", "repeaters", "setup slack"),
                    rows), ""]

    # ---------------------------------------------------------------- segments
    lines += [heading("2. Segments", "="), ""]
    lines += [paragraph("Each bus is measured segment by segment, from a register or partition pin to the next "
                        "register or partition pin. Bits are the separate groups of nets in a segment, joined "
                        "through its repeaters and gates. A valid or select that feeds more than "
                        f"{CONTROL_FANOUT} gates of the segment is a group of its own. Span is the extent along "
                        "the spine (y, in um) of all the segment's pins. Gates are the row joins, reset gates and "
                        "collector multiplexers on the data path."), ""]
    for number, bus in enumerate(BUSES, 1):
        entries = figures.get(bus, [])
        lines += [heading(f"2.{number} {bus[0].upper() + bus[1:]}", "-"), ""]
        if not entries:
            lines += ["No segment of this bus was found in the layout.", ""]
            continue
        lines += [paragraph(f"The segments of the {bus} bus measure as follows, with lengths in um and slack in "
                            "ps."), ""]
        rows = []
        for entry in entries:
            lengths = entry["lengths"] or [0.0]
            rows.append((entry["segment"].label, entry["bits"], figure(min(lengths)),
                         figure(statistics.fmean(lengths)), figure(max(lengths)),
                         f"{entry['span'][0]:.1f} to {entry['span'][1]:.1f}", len(entry["inserted"]),
                         len(entry["logic"]), entry["layers"], slack_text(entry["setup"]), slack_text(entry["hold"])))
        lines += [table(("segment", "bits", "min", "mean", "max", "span", "repeaters", "gates", "layers",
                         "setup", "hold"), rows), ""]

    # ---------------------------------------------------------------- stations
    lines += [heading("3. Stations", "="), ""]
    spans = row_spans(layout, library)
    if spans:
        lines += [paragraph("The partition rows and the channels between them lie along the spine as follows "
                            "(y in um), for reading the places below."), ""]
        lines += [table(("stretch", "from y", "to y"), [(name, f"{low:.3f}", f"{high:.3f}")
                                                        for name, low, high in spans]), ""]
    lines += [paragraph("The registers at the ends of the spine segments are listed below by unit, with the "
                        "centre and the extent of their placed cells in um. A clock gate is counted with the "
                        "registers that it drives. The partitions' port registers lie inside the partitions and "
                        "are not listed."), ""]
    rows = []
    for bus in BUSES:
        names = sorted({name for entry in figures.get(bus, []) for name in entry["segment"].registers(graph)})
        for unit, count, x, y, y0, y1, x0, x1 in station_places(layout, graph, names):
            rows.append((bus, f"``{unit}``", count, f"{x:.1f}", f"{y:.1f}", f"{x0:.1f} to {x1:.1f}",
                         f"{y0:.1f} to {y1:.1f}"))
    lines += [table(("bus", "unit", "cells", "x", "y", "x extent", "y extent"), rows), ""]

    # ---------------------------------------------------------------- latency
    lines += [heading("4. Latency and slack", "="), ""]
    bounds, measured = context["bounds"], context["measured"]
    source = f"``{context['latency_log']}``"
    lines += [paragraph("The fixed latencies are counted in ``clk`` edges as the interface specification "
                        "(section 8.1) counts them. The measured figures come from the latency testbench on the "
                        f"RTL, {source}" + ("." if measured else ", which was not found, so no latency was "
                                              "measured.")), ""]
    rows = []
    for bus in ("load", "unload", "halo"):
        cycles, bound, path_text = bounds[bus]
        got = measured.get(bus)
        verdict = "-" if got is None else ("met" if got <= bound else "missed")
        rows.append((bus, path_text, cycles, "-" if got is None else got, bound, verdict))
    lines += [table(("bus", "path", "specified", "measured", "bound", "result"), rows), ""]
    lines += [paragraph(context["equal_depth"]), ""]
    lines += [paragraph("The ring passes one register in every node and the output station, "
                        f"{context['ring_latency']} ``ring_clk`` cycles in all (``RING_LATENCY``). It has no "
                        "latency bound."), ""]
    lines += [paragraph(f"The slack figures come from {context['timing']}. Setup is taken at the slow corner and "
                        "hold at every corner that the reports hold. The flat reports list the worst path to "
                        "each of the top's own registers and through each of the partitions' bus inputs, besides "
                        "the worst paths of each clock group, one for each endpoint. A segment's slack is that of "
                        "the worst listed path from its sources to its sinks. Where none is listed, because "
                        "another path to the same endpoint is worse, its slack is no worse than that path, nor "
                        "than the least critical path listed in its group, and the smaller is given as a "
                        "bound."), ""]
    if context["timing_note"]:
        lines += [paragraph(context["timing_note"]), ""]

    # ---------------------------------------------------------------- track use
    lines += [heading("5. Track use", "="), ""]
    if context["track"] is None:
        lines += [paragraph("Track use is not given, because no global route of this layout was found."), ""]
    else:
        lines += [paragraph("The tracks that the global route of the same layout "
                            f"(``{context['guide']}``) takes are counted below as nets whose route guides cross "
                            "a line. Across the spine channel the line runs from edge to edge at 10 um from "
                            "each end of a partition row and at its middle, and counts the vertical layers. At "
                            "a junction the line runs along the spine's edge through the row channel, and counts "
                            "the horizontal layers into each arm. Capacity is the channel's width over each "
                            "layer's pitch, with nothing held back. Over partitions is the M7 of the partitions' "
                            f"margins within {track_use.MARGIN:.0f} um of the spine, which the plan keeps in "
                            "reserve. Plan is the count of the specification (section 7.3): 363 wires along "
                            "the spine, 623 at a row end, and 260 into each arm of a junction."), ""]
        lines += [table(("place", "line (um)", "nets by layer", "nets", "capacity", "use", "over partitions",
                         "plan"), track_use.text_rows(context["track"])), ""]

    # ---------------------------------------------------------------- limits
    lines += [heading("6. Limits", "="), ""]
    lines += ["The following is not measured here:", ""]
    items = ["the partitions' own wire from their pins to their port registers, which lies inside the abstract;",
             "the scan stitch, which shares the output net of each station flop, so a bit's length includes the "
             "short hop to the next flop of its chain;"]
    if not routed:
        items.append("layer use and routed length, since the top is not routed;")
    items.append("the inverter that synthesis puts behind the inverted output of each scan flop, which is not "
                 f"counted as a repeater ({context['synthesized']} on the buses).")
    for item in items:
        lines += textwrap.wrap(f"* {item}", width=78, subsequent_indent="  ", break_on_hyphens=False)
    lines += [""]
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


# ============================================================================
# Main
# ============================================================================

def top_database(argument):
    if argument:
        return existing(argument, "top DEF")
    final = BUILD / "dcv_top" / "final.def"
    if final.is_file() and final.stat().st_size > 0:
        return final
    return latest_def("dcv_top")


def is_routed(layout):
    return layout.routed_nets > 0.5 * max(1, len([net for net in layout.nets if len(layout.nets[net]) > 1]))


def main():
    parser = argparse.ArgumentParser(description="Write the spine bus plan from the top's layout.")
    parser.add_argument("--def", dest="def_file", help="top layout (default: final.def, else the latest stage)")
    parser.add_argument("--lefs", nargs="+", help="LEF views (default: the top's kit, macro and partition LEFs)")
    parser.add_argument("--flat-reports", help="folder of the flat timing's func_*.rpt (default: build/checks/flat)")
    parser.add_argument("--timing-reports", nargs="+", help="report_checks listings to take slack from instead")
    parser.add_argument("--latency-log", default=BUILD / "bench" / "sim" / "logs" / "latency.log")
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--output", default=ROOT / "doc" / "bus_plan.rst")
    arguments = parser.parse_args()

    top_def = top_database(arguments.def_file)
    library = Library(arguments.lefs or level_lefs("dcv_top"))
    print(f"reading {top_def}")
    layout = Layout(top_def, library)
    graph = Graph(layout, library)
    routed = is_routed(layout)
    # The east column ends on the die's east edge, so its x tells the width that the layout was placed with.
    notes = []
    east = layout.components.get("u_part1")
    if "dcv_part" in library.masters and east and east["location"]:
        width = library.masters["dcv_part"]["size"][0]
        if abs(east["location"][0] + width - layout.die[2]) > 0.01:
            notes.append(f"Note that the partition abstract ({width:.3f} um wide) is not the one that this layout "
                         "was placed with, so the x of the partitions' pins is off by the difference.")

    found = [segment.trace(graph) for segment in segments()]
    missing = [f"{segment.bus}: {segment.label}" for segment in found if not segment.nets]

    # ---------------------------------------------------------------- timing
    timing_note = None
    if arguments.timing_reports:
        setup_files = [Path(path) for path in arguments.timing_reports if ".hold." not in Path(path).name]
        hold_files = [Path(path) for path in arguments.timing_reports if ".hold." in Path(path).name]
        timing = "the reports " + ", ".join(f"``{relative(path)}``" for path in arguments.timing_reports)
    else:
        flat = Path(arguments.flat_reports) if arguments.flat_reports else None
        if flat is None and routed:
            flat, reason = flat_reports_for(top_def)
            if flat is None:
                timing_note = f"The flat timing was not used because {reason}. Run ``make check-flat-timing`` " \
                              "on the routed levels and generate this document again."
        setup_files, hold_files, timing = timing_source(top_def, flat)
    setup_paths = [path for file in setup_files for path in read_paths(existing(file, "timing report"))]
    hold_paths = [path for file in hold_files for path in read_paths(existing(file, "timing report"))]
    if not setup_paths:
        raise CheckError(f"no path in {', '.join(map(str, setup_files))}")

    # ---------------------------------------------------------------- latency
    bounds = latency_bounds(Path(arguments.interface))
    measured = measured_latency(Path(arguments.latency_log))
    command, done = defaultdict(set), defaultdict(set)
    for segment in found:
        if segment.bus == "command and done" and "command station to" in segment.label:
            for inst, _ in segment.sinks:
                command[inst].update(unit_of(source) for source, _ in segment.sources)
        elif segment.bus == "command and done" and segment.label.startswith("rows"):
            for inst, _ in segment.sources:
                done[inst].update(unit_of(sink) for sink, _ in segment.sinks)
    stations_fed = {unit_of(inst) for segment in found if segment.label == "sequencer to command stations"
                    for inst, _ in segment.sinks}
    equal = (len(command) == PARTITIONS and len(done) == PARTITIONS
             and all(len(units) == 1 and units <= stations_fed for units in command.values())
             and all(len(units) == 1 for units in done.values()))
    if equal:
        equal_depth = ("Every partition takes its commands from exactly one command station, which the "
                       "sequencer drives directly, and returns its done pulse through exactly one done station, "
                       "so all eight see each command on the same edge and report on the same edge.")
    else:
        equal_depth = (f"The command stations reach {len(command)} and the done stations {len(done)} of the "
                       "eight partitions through one station each, so equal depth is not shown.")
        missing.append("command and done: one station to every partition")

    # ---------------------------------------------------------------- track use
    guide = top_def.parent / "5_1_grt.guide"
    track = None
    if routed and guide.is_file():
        spans = row_spans(layout, library)
        rows = [(bottom, top) for name, bottom, top in spans if name.startswith("partition row")]
        channels = [top - bottom for name, bottom, top in spans if name.startswith("channel")]
        width = library.masters["dcv_part"]["size"][0]
        spine = (layout.components["u_part0"]["location"][0] + width, layout.components["u_part1"]["location"][0])
        if len(rows) == ROWS and channels:
            track = track_use.measure(guide, track_use.guide_units(top_def), spine, rows, channels[0])

    figures = summarize(layout, graph, found, routed, setup_paths, hold_paths)
    synthesized = sum(len(entry["synthesized"]) for entries in figures.values() for entry in entries)
    context = {
        "def": relative(top_def), "digest": file_digest(top_def), "routed": routed, "notes": notes,
        "bounds": bounds, "measured": measured, "latency_log": relative(arguments.latency_log),
        "equal_depth": equal_depth, "ring_latency": package_value("RING_LATENCY"), "timing": timing,
        "timing_note": timing_note, "synthesized": synthesized, "track": track, "guide": relative(guide),
    }
    output = Path(arguments.output)
    write_document(output, layout, graph, library, figures, context)
    print(f"wrote {output} from {'routed' if routed else 'unrouted'} {top_def}")
    for bus in BUSES:
        for entry in figures.get(bus, []):
            lengths = entry["lengths"] or [0.0]
            print(f"  {bus:<17} {entry['segment'].label:<40} {entry['bits']:>4} bits  "
                  f"{min(lengths):7.1f} {statistics.fmean(lengths):7.1f} {max(lengths):7.1f} um  "
                  f"{len(entry['inserted']):4d} repeaters  setup {slack_text(entry['setup'])}")
    if missing:
        for item in missing:
            print(f"  not found: {item}")
        raise CheckError(f"{len(missing)} bus segments were not found in {top_def}")
    if not routed:
        print("BUS PLAN WRITTEN FROM AN UNROUTED STAGE")
    return 0


if __name__ == "__main__":
    main_guard(main)
