#!/usr/bin/env python3
# ============================================================================
# bus_plan.py   Spine bus plan of the top, from its layout
# ============================================================================

import argparse
import gzip
import hashlib
import heapq
import math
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
        self.shapes = {}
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

    def route(self, words, index, shapes=None):
        """Wire length of each layer in one net's routing, in um, and its segments added to shapes."""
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
                if shapes is not None:
                    shapes.append((layer, last or (x, y), (x, y)))
                last = (x, y)
                index = close + 1
                continue
            index += 1
        return {key: value for key, value in lengths.items() if value > 0}

    def read_shapes(self, nets):
        """Routed segments of the given nets, in database units, from a second pass over NETS."""
        wanted = set(nets)
        inside = False
        for words in tokens_of(self.path):
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS" and len(words) == 2
                continue
            if words[0] == "END":
                break
            if words[0] != "-" or self.name(words[1]) not in wanted:
                continue
            index = 2
            while index < len(words) and words[index] == "(":
                index += 4
            shapes = []
            self.route(words, index, shapes)
            self.shapes[self.name(words[1])] = shapes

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

    def centre(self, inst):
        """Middle of a placed cell, in um."""
        component = self.components[inst]
        width, height = self.library.master(component["master"])["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["location"][0] + width / 2, component["location"][1] + height / 2)


# ============================================================================
# Routed paths
# ============================================================================

class Route:
    """One net's routed segments as a graph in the plane.

    Layers are joined wherever their points meet, as the vias of one net
    do, and a segment is split at every point that lies on it, so that a
    branch starting mid-segment is joined there.
    """

    def __init__(self, shapes):
        self.segments = [(start, end) for _, start, end in shapes]

    def snap(self, point):
        """The point of the wire nearest to a pin, and the gap to it, in database units."""
        best = None
        for start, end in self.segments:
            x = min(max(point[0], min(start[0], end[0])), max(start[0], end[0]))
            y = min(max(point[1], min(start[1], end[1])), max(start[1], end[1]))
            gap = abs(x - point[0]) + abs(y - point[1])
            if best is None or gap < best[0]:
                best = (gap, (x, y))
        return best

    def distances(self, start, ends):
        """Wire length from start to each of ends, or None where the wire does not join them."""
        points = {point for segment in self.segments for point in segment} | {start} | set(ends)
        by_x, by_y = defaultdict(list), defaultdict(list)
        for point in points:
            by_x[point[0]].append(point)
            by_y[point[1]].append(point)
        edges = defaultdict(list)
        for one, two in self.segments:
            if one == two:
                continue
            if one[0] == two[0]:
                low, high = sorted((one[1], two[1]))
                line = sorted(point for point in by_x[one[0]] if low <= point[1] <= high)
            else:
                low, high = sorted((one[0], two[0]))
                line = sorted(point for point in by_y[one[1]] if low <= point[0] <= high)
            for near, far in zip(line, line[1:]):
                length = abs(far[0] - near[0]) + abs(far[1] - near[1])
                edges[near].append((far, length))
                edges[far].append((near, length))
        best = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            length, point = heapq.heappop(queue)
            if length > best[point]:
                continue
            for other, step in edges[point]:
                if length + step < best.get(other, math.inf):
                    best[other] = length + step
                    heapq.heappush(queue, (length + step, other))
        return [best.get(end) for end in ends]


class Wires:
    """Routed wire from each net's driver to each of its loads, in um."""

    def __init__(self, layout, graph):
        self.layout, self.graph = layout, graph
        self.measured = {}
        self.unjoined = set()
        self.widest_gap = 0.0

    def point(self, terminal):
        location = self.layout.terminal_location(terminal)
        if location is None:
            return None
        return (round(location[0] * self.layout.units), round(location[1] * self.layout.units))

    def to_load(self, net, load):
        if net not in self.measured:
            self.measured[net] = self.measure(net)
        return self.measured[net][load]

    def measure(self, net):
        loads = self.graph.loads.get(net, [])
        driver = self.graph.driver.get(net)
        start = self.point(driver) if driver else None
        ends = [self.point(load) for load in loads]
        shapes = self.layout.shapes.get(net)
        lengths = [None] * len(loads)
        if shapes and start is not None and None not in ends:
            route = Route(shapes)
            snapped = [route.snap(point) for point in [start] + ends]
            self.widest_gap = max([self.widest_gap] + [gap / self.layout.units for gap, _ in snapped])
            lengths = route.distances(snapped[0][1], [point for _, point in snapped[1:]])
        result = {}
        for load, length, end in zip(loads, lengths, ends):
            # A load that the wire does not reach is given its straight distance.
            if length is None:
                self.unjoined.add(net)
                length = 0.0 if start is None or end is None else abs(end[0] - start[0]) + abs(end[1] - start[1])
            result[load] = length / self.layout.units
        return result


def bit_paths(graph, wires, segment):
    """Longest register-to-register path from each source, as source, length in um and sink."""
    farthest = {}

    def reach(net):
        if net in farthest:
            return farthest[net]
        farthest[net] = None
        best = None
        for load in graph.loads.get(net, []):
            if load in segment.sinks:
                tail = (0.0, load)
            elif load[0] in segment.cells:
                tails = [reach(output) for output in graph.outputs[load[0]].values() if output in segment.nets]
                tails = [tail for tail in tails if tail is not None]
                if not tails:
                    continue
                tail = max(tails)
            else:
                continue
            length = wires.to_load(net, load) + tail[0]
            if best is None or length > best[0]:
                best = (length, tail[1])
        farthest[net] = best
        return best

    paths = []
    for inst, pin in sorted(segment.sources):
        found = reach(graph.outputs[inst][pin])
        if found is not None:
            paths.append(((inst, pin), found[0], found[1]))
    return paths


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


def layer_totals(layout, nets):
    totals = defaultdict(float)
    for net in nets:
        for layer, length in layout.wire.get(net, {}).items():
            totals[layer] += length
    return totals


def bit_layers(layout, bits):
    """Mean share of a bit's wire on each layer, over the bits that have wire."""
    shares, counted = defaultdict(float), 0
    for nets in bits:
        totals = layer_totals(layout, nets)
        whole = sum(totals.values())
        if whole == 0:
            continue
        counted += 1
        for layer, length in totals.items():
            shares[layer] += length / whole
    return {layer: share / counted for layer, share in shares.items()} if counted else {}


def layer_order(layer):
    return int(re.sub(r"\D", "", layer) or 0)


def layer_text(shares):
    if not shares:
        return "none"
    return ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in sorted(shares.items(),
                                                                          key=lambda item: layer_order(item[0]))
                     if share >= 0.005)


def spine_span(layout, segment):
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


# Spine stations by bus. The registers at a bus's far ends (distributor,
# collector, sequencer) are not stations.
STATIONS = {
    "load": (("low", r"u_load_(station|valid)_low\."), ("high", r"u_load_(station|valid)_high\.")),
    "unload": (("low", r"u_unload_(station|valid)_low\."), ("high", r"u_unload_(station|valid)_high\.")),
    "command and done": (("command low", r"u_command_station_low\."), ("command high", r"u_command_station_high\."),
                         ("done low", r"u_done_station_low\."), ("done high", r"u_done_station_high\.")),
    "ring": (("top node", r"u_regs\.u_node\."), ("output", r"u_ring_out_station\.")),
    **{f"halo J{junction}": (("junction in", rf"u_halo_switch\.u_junction{junction}\.g_in\["),
                             ("junction out", rf"u_halo_switch\.u_junction{junction}\.g_out\["))
       for junction in range(ROWS)},
}


def is_clock_gate(graph, inst):
    return "GCLK" in graph.master(inst)["pins"]


def stations(layout, graph, bus, registers):
    """Name, units, registers, clock gates, x, y and extent of y of each station of a bus."""
    found = []
    for name, pattern in STATIONS[bus]:
        flops = [inst for inst in registers if re.match(pattern, inst) and not is_clock_gate(graph, inst)]
        if not flops:
            continue
        gates = [inst for inst, pins in graph.outputs.items() if "GCLK" in pins and re.match(pattern, inst)]
        places = [layout.centre(inst) for inst in flops]
        xs, ys = [point[0] for point in places], [point[1] for point in places]
        units = sorted({re.sub(r"\[\d+\]", "[*]", unit_of(inst)) for inst in flops})
        found.append({"name": name, "units": units, "registers": len(flops), "gates": len(gates),
                      "x": statistics.fmean(xs), "y": statistics.fmean(ys), "low": min(ys), "high": max(ys)})
    return found


def summarize(layout, graph, wires, found, setup, hold):
    """Figures of every segment, keyed by bus."""
    figures = defaultdict(list)
    for segment in found:
        paths = bit_paths(graph, wires, segment)
        inserted, synthesized, logic = repeaters(layout, graph, segment.cells)
        figures[segment.bus].append({
            "segment": segment, "bits": len(segment.bits), "paths": paths,
            "total": sum(sum(layout.wire.get(net, {}).values()) for net in segment.nets),
            "span": spine_span(layout, segment), "inserted": inserted, "synthesized": synthesized,
            "logic": logic, "layers": bit_layers(layout, segment.bits),
            "setup": setup["segments"][(segment.bus, segment.label)],
            "hold": hold["segments"][(segment.bus, segment.label)],
        })
    return figures


def bus_figures(layout, graph, bus, entries):
    """The worst bit, all the wire, layers, stations and repeaters of a bus."""
    nets = set().union(*(entry["segment"].nets for entry in entries))
    registers = sorted(set().union(*(entry["segment"].registers(graph) for entry in entries)))
    worst = max(((path, entry["segment"].label) for entry in entries for path in entry["paths"]),
                key=lambda item: item[0][1], default=None)
    return {
        "worst": worst,
        "total": sum(sum(layout.wire.get(net, {}).values()) for net in nets),
        "layers": bit_layers(layout, [bit for entry in entries for bit in entry["segment"].bits]),
        "stations": stations(layout, graph, bus, registers),
        "repeaters": len(set().union(*(entry["inserted"] for entry in entries))),
    }


# ---------------------------------------------------------------- flat timing
# Setup is read at the slow corner, hold at the fast one.
SIDES = {"setup": "SS", "hold": "FF"}


def stage_of(path):
    return "6_final" if Path(path).stem == "final" else Path(path).stem


def slack_value(text, path, number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}:{number}: slack '{text}' is not a number")


def read_bus_timing(path):
    """Sources, and the worst path of each bus and segment by side, of one session's query file."""
    path = existing(path, "bus timing")
    found = {"sources": {}, "buses": {}, "segments": {}}
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "source" and len(fields) == 3:
            found["sources"][fields[1]] = fields[2]
        elif fields[0] == "segment" and len(fields) == 7 and fields[3] in SIDES:
            found["segments"][(fields[1], fields[2], fields[3])] = \
                {"slack": slack_value(fields[4], path, number), "from": fields[5], "to": fields[6]}
        elif fields[0] == "bus" and len(fields) == 7 and fields[2] in SIDES:
            found["buses"][(fields[1], fields[2])] = \
                {"slack": slack_value(fields[3], path, number), "segment": fields[4], "from": fields[5],
                 "to": fields[6]}
        elif fields == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not ended:
        raise CheckError(f"{path} ends before its last line; the session that wrote it did not finish")
    return found


def bus_timing(path, side, top_def, labels):
    """One side's slack of every bus and segment, from a session on this layout's own netlist."""
    found = read_bus_timing(path)
    sources = found["sources"]
    for key in ("top_netlist", "constraints", "liberty", "clocks"):
        if key not in sources:
            raise CheckError(f"{path} does not name its {key.replace('_', ' ')}")
    corner = SIDES[side]
    rerun = "run make check-flat-timing"
    if Path(sources["constraints"]).name != "dcv_top.func.sdc":
        raise CheckError(f"{path} was timed with {sources['constraints']}, not the functional constraints")
    if f"_{corner}_" not in Path(sources["liberty"]).name:
        raise CheckError(f"{path} was timed with {Path(sources['liberty']).name}, not at {corner}")
    if sources["clocks"] != "propagated":
        raise CheckError(f"{path} was timed with {sources['clocks']} clocks, not the routed clock tree")
    netlist = Path(sources["top_netlist"])
    if netlist.parent.resolve() != top_def.parent.resolve() or stage_of(netlist) != stage_of(top_def):
        raise CheckError(f"{path} timed {netlist}, not the netlist of {top_def}; {rerun}")
    if not netlist.is_file():
        raise CheckError(f"{netlist}, which {path} timed, no longer exists; {rerun}")
    made = Path(path).stat().st_mtime
    if made < top_def.stat().st_mtime or made < netlist.stat().st_mtime:
        raise CheckError(f"{path} is older than {top_def} or its netlist; {rerun}")

    result = {"path": Path(path), "buses": {}, "segments": {}}
    expected = {(bus, label) for bus, label in labels}
    listed = {(bus, label) for bus, label, listed_side in found["segments"] if listed_side == side}
    if listed != expected:
        missing = sorted(expected - listed) or sorted(listed - expected)
        raise CheckError(f"{path} and flow/bus_plan.py differ on the segments: "
                         + ", ".join(f"{bus}: {label}" for bus, label in missing[:3]))
    for bus in BUSES:
        entry = found["buses"].get((bus, side))
        if entry is None or entry["slack"] is None:
            raise CheckError(f"{path}: no {side} path was found on the {bus} bus")
        result["buses"][bus] = entry
    for bus, label in sorted(expected):
        entry = found["segments"][(bus, label, side)]
        if entry["slack"] is None:
            raise CheckError(f"{path}: no {side} path was found on {bus}: {label}")
        result["segments"][(bus, label)] = entry
    return result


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


def terminal_text(terminal):
    inst, pin = terminal
    return f"``{inst}/{pin}``" if inst != "PIN" else f"``{pin}``"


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


def track_summary(track):
    """The busiest place along the spine, at a row end and in a junction arm, against the plan."""
    lines = []
    for kind, places, plan in (("along the spine", [entry for entry in track if entry["place"].endswith("middle")],
                                track_use.PLAN_ALONG),
                               ("at a row end", [entry for entry in track if entry["place"].endswith(" end")],
                                track_use.PLAN_ROW_END),
                               ("into a junction arm", [entry for entry in track if "arm" in entry["place"]],
                                track_use.PLAN_ARM)):
        if not places:
            continue
        busiest = max(places, key=lambda entry: entry["used"])
        lines.append((kind, plan, busiest["place"], busiest["used"], busiest["capacity"],
                      f"{100.0 * busiest['used'] / busiest['capacity']:.0f}%"))
    return lines


CARRIED = ("load", "unload", "command and done", "ring", "halo links", "scan", "clock", "reset", "other")


def repeated(graph, net):
    """The terminal that drives a net and those that it ends on, followed through repeaters."""
    driver, seen = graph.driver.get(net), {net}
    while driver and driver[0] != "PIN" and graph.kind(driver[0]) == "repeater":
        inputs = [name for pin, name in graph.inputs[driver[0]].items() if pin not in NON_DATA_PINS]
        if len(inputs) != 1 or inputs[0] in seen:
            break
        seen.add(inputs[0])
        driver = graph.driver.get(inputs[0])
    ends, queue = [], [net]
    while queue:
        for inst, pin in graph.loads.get(queue.pop(), []):
            if inst != "PIN" and graph.kind(inst) == "repeater":
                outputs = [name for name in graph.outputs[inst].values() if name not in seen]
                seen.update(outputs)
                queue += outputs
            else:
                ends.append((inst, pin))
    return driver, ends


def carried(net, graph, bus_nets):
    """What a net carries, as one of the buses, a clock, scan or a reset, else other."""
    if net in bus_nets:
        return bus_nets[net]
    driver, ends = repeated(graph, net)
    source, output = driver or ("", "")
    pins = [pin for _, pin in ends]
    if output == "GCLK" or any(pin in ("CLK", "clk", "ring_clk") for pin in pins):
        return "clock"
    if any(pin in ("SI", "SE") or pin.startswith("scan_") for pin in pins) or output.startswith("scan_"):
        return "scan"
    if "reset" in source or "rst" in output or any("rst" in pin for pin in pins):
        return "reset"
    return "other"


def track_contents(track, graph, found):
    """Nets across the busiest line along the spine and into the busiest arm, by what they carry."""
    bus_nets = {}
    for segment in found:
        for net in segment.nets:
            bus_nets.setdefault(net, "halo links" if segment.bus.startswith("halo") else segment.bus)
    places = [max((entry for entry in track if entry["place"].endswith("middle")), key=lambda entry: entry["used"]),
              max((entry for entry in track if "arm" in entry["place"]), key=lambda entry: entry["used"])]
    counts = []
    for entry in places:
        kinds = defaultdict(int)
        for nets in entry["nets"].values():
            for net in nets:
                kinds[carried(net.replace("\\", ""), graph, bus_nets)] += 1
        counts.append(kinds)
    rows = [(kind, *[kinds.get(kind, 0) for kinds in counts]) for kind in CARRIED]
    rows.append(("total", *[sum(kinds.values()) for kinds in counts]))
    return [entry["place"] for entry in places], rows


def write_document(path, layout, graph, library, figures, context):
    title = "Itaipu-DCV deconvolver: spine bus plan"
    setup, hold = context["setup"], context["hold"]
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [".. " + "-" * 72, ".. bus_plan.rst   Spine buses as laid out, generated by flow/bus_plan.py",
              ".. " + "-" * 72, ""]
    lines += [f".. source {context['def']} sha256 {context['digest']}"]
    for timing in (setup, hold):
        lines += [f".. timing {relative(timing['path'])} sha256 {file_digest(timing['path'])}"]
    lines += [""]

    # ---------------------------------------------------------------- buses
    lines += [heading("1. Buses", "="), ""]
    lines += [paragraph("The spine carries the load bus up to the eight partitions, the unload bus down from "
                        "them, the command and done signals, and the register ring. Each is registered in spine "
                        "stations, so that every partition sees the same latency. The halo links leave the spine "
                        "at the ends of each partition and meet at the junction between the two rows that they "
                        "join (J0 below row 0, J1 to J3 between the rows). This document is written from the "
                        "top's layout and its flat timing by ``flow/bus_plan.py`` and is regenerated with "
                        "``make bus-plan``."), ""]
    lines += [paragraph(f"The figures come from the routed top ``{context['def']}``. A bit's length is the "
                        "routed wire from the register or partition pin that drives it to the farthest register "
                        "or partition pin that it reaches, along the route of each net and through the repeaters "
                        "and gates between. Where a bit fans out, as a load bit does to four partitions, or is "
                        "gathered, as an unload bit is by the row joins, only its longest path is its length. The "
                        "wire of its other branches counts in the total."), ""]
    for note in context["notes"]:
        lines += [paragraph(note), ""]

    layers = sorted({layer for bus in BUSES for layer, share in context["buses"][bus]["layers"].items()
                     if share >= 0.005}, key=layer_order)
    lines += [paragraph("The following table sums up each bus. Width is the bits of one partition port (one way "
                        "of one halo port for the links). Worst bit is the length of the bus's longest "
                        "register-to-register path and total is all the routed wire of its nets, both in um. "
                        f"The {layers[0]} to {layers[-1]} columns give the share of a bit's wire on each layer "
                        "in percent, as the mean over the bus's bits. Stations and registers count the spine "
                        "stations of the bus and their registers (section 3). Repeaters are the buffers and "
                        "inverters that the flow inserted. Setup is the worst slack at SS and hold the worst at "
                        "FF, in ps, from the flat timing (section 4)."), ""]
    rows = []
    for bus in BUSES:
        summary = context["buses"][bus]
        worst = summary["worst"]
        rows.append((bus, port_width(library, bus), figure(worst[0][1] if worst else None), figure(summary["total"], 0),
                     *[f"{100 * summary['layers'].get(layer, 0.0):.0f}" for layer in layers],
                     len(summary["stations"]), sum(station["registers"] for station in summary["stations"]),
                     summary["repeaters"], figure(setup["buses"][bus]["slack"]), figure(hold["buses"][bus]["slack"])))
    lines += [table(("bus", "width", "worst bit", "total", *layers, "stations", "registers", "repeaters", "setup",
                     "hold"), rows), ""]

    lines += [paragraph("The worst bit of each bus runs as follows, with its length in um."), ""]
    rows = []
    for bus in BUSES:
        worst = context["buses"][bus]["worst"]
        if worst is None:
            rows.append((bus, "-", "-", "-", "-"))
            continue
        (source, length, sink), label = worst
        rows.append((bus, label, terminal_text(source), terminal_text(sink), figure(length)))
    lines += [table(("bus", "segment", "from", "to", "length"), rows), ""]

    # ---------------------------------------------------------------- segments
    lines += [heading("2. Segments", "="), ""]
    lines += [paragraph("Each bus is measured segment by segment, from a register or partition pin to the next "
                        "register or partition pin. Bits are the separate groups of nets in a segment, joined "
                        "through its repeaters and gates. A valid or select that feeds more than "
                        f"{CONTROL_FANOUT} gates of the segment is a group of its own. Min, mean and max are "
                        "taken over the longest paths from each of the segment's driving registers or pins, and "
                        "total is all the segment's wire, in um. Span is the extent along the spine (y, in um) "
                        "of all the segment's pins. Gates are the row joins, reset gates and collector "
                        "multiplexers on the data path. Layers give the mean share of a bit's wire on each "
                        "layer. Setup (SS) and hold (FF) are the worst slack of the segment's own paths in "
                        "ps."), ""]
    for number, bus in enumerate(BUSES, 1):
        entries = figures.get(bus, [])
        lines += [heading(f"2.{number} {bus[0].upper() + bus[1:]}", "-"), ""]
        lines += [paragraph(f"The segments of the {bus} bus measure as follows."), ""]
        rows = []
        for entry in entries:
            lengths = [length for _, length, _ in entry["paths"]] or [None]
            known = [length for length in lengths if length is not None]
            rows.append((entry["segment"].label, entry["bits"], figure(min(known) if known else None),
                         figure(statistics.fmean(known) if known else None), figure(max(known) if known else None),
                         figure(entry["total"], 0), f"{entry['span'][0]:.1f} to {entry['span'][1]:.1f}",
                         len(entry["inserted"]), len(entry["logic"]), layer_text(entry["layers"]),
                         figure(entry["setup"]["slack"]), figure(entry["hold"]["slack"])))
        lines += [table(("segment", "bits", "min", "mean", "max", "total", "span", "repeaters", "gates", "layers",
                         "setup", "hold"), rows), ""]

    # ---------------------------------------------------------------- stations
    lines += [heading("3. Stations", "="), ""]
    spans = row_spans(layout, library)
    if spans:
        lines += [paragraph("The partition rows and the channels between them lie along the spine as follows "
                            "(y in um), for reading the places below."), ""]
        lines += [table(("stretch", "from y", "to y"), [(name, f"{low:.3f}", f"{high:.3f}")
                                                        for name, low, high in spans]), ""]
    lines += [paragraph("The spine stations of each bus are listed below, with the registers of the bus in "
                        "each, the clock gates of the station, and the centre of the registers' placed cells "
                        "(x and y) and their extent along the spine, in um. The registers at a bus's far ends "
                        "(the distributor, the collector and the sequencer) and the partitions' port registers "
                        "are not stations."), ""]
    rows = []
    for bus in BUSES:
        for station in context["buses"][bus]["stations"]:
            rows.append((bus, station["name"], ", ".join(f"``{unit}``" for unit in station["units"]),
                         station["registers"], station["gates"], f"{station['x']:.1f}", f"{station['y']:.1f}",
                         f"{station['low']:.1f} to {station['high']:.1f}"))
    lines += [table(("bus", "station", "units", "registers", "clock gates", "x", "y", "y extent"), rows), ""]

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
    lines += [paragraph("The slack figures come from the flat timing of the top with its eight partitions and "
                        "extracted wires in the func mode, setup at SS "
                        f"(``{relative(setup['path'])}``) and hold at FF (``{relative(hold['path'])}``). In "
                        "that session ``checks/bus_timing.tcl`` queries the worst path of every segment of "
                        "every bus, from the segment's registers or partition pins to the next ones, and a "
                        "bus's figure is the worst of its segments. Paths that start or end inside a partition "
                        "are taken through its pins to its port registers. Scan inputs are not endpoints of a "
                        "query, so the scan stitch between station flops is not counted. Every figure is the "
                        "slack of a path that was found. Where a query finds no path, no document is "
                        "written."), ""]
    lines += [paragraph("The worst path of each bus is listed below, with its slack in ps."), ""]
    rows = []
    for bus in BUSES:
        for side, timing in (("setup", setup), ("hold", hold)):
            entry = timing["buses"][bus]
            rows.append((bus, side, figure(entry["slack"]), entry["segment"], f"``{entry['from']}``",
                         f"``{entry['to']}``"))
    lines += [table(("bus", "check", "slack", "segment", "from", "to"), rows), ""]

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
                            "reserve. Plan is the count of the specification (section 7.3): "
                            f"{track_use.PLAN_ALONG} wires along the spine, {track_use.PLAN_ROW_END} at a row "
                            f"end, and {track_use.PLAN_ARM} into each arm of a junction."), ""]
        lines += [table(("place", "line (um)", "nets by layer", "nets", "capacity", "use", "over partitions",
                         "plan"), track_use.text_rows(context["track"])), ""]
        lines += [paragraph("The busiest line of each kind is compared with the plan below."), ""]
        lines += [table(("where", "plan", "busiest line", "nets", "capacity", "use"),
                        track_summary(context["track"])), ""]
        places, rows = context["contents"]
        lines += [paragraph(f"The nets across the busiest line along the spine ({places[0]}) and into the "
                            f"busiest junction arm ({places[1]}) are sorted below by what they carry, each on "
                            "every layer on which it crosses, as above. A net of a bus segment counts with its "
                            "bus. The others are followed through their repeaters. Clock nets end on a clock "
                            "pin or start at a clock gate, scan nets end on a scan input or enable or start at "
                            "a scan port, and reset nets start at a reset synchronizer or end on a reset pin. "
                            "Other nets are the top's own logic."), ""]
        lines += [table(("carries", *places), rows), ""]

    # ---------------------------------------------------------------- limits
    lines += [heading("6. Limits", "="), ""]
    lines += ["The following is not measured here:", ""]
    items = ["the partitions' own wire from their pins to their port registers, which lies inside the abstract, "
             "so a length that starts or ends at a partition stops at its pin;",
             "the scan stitch, which shares the output net of each station flop and is left out of every path, "
             "though its wire counts in the total;",
             "the pins' own metal, since a pin is joined to its wire at the point nearest to the centre of the "
             f"pin's first shape, at most {context['widest_gap']:.2f} um away;",
             "the inverter that synthesis puts behind the inverted output of each scan flop, which is not "
             f"counted as a repeater ({context['synthesized']} on the buses)."]
    if context["unjoined"]:
        items.insert(0, f"the route of {context['unjoined']} nets, whose wire does not join a driver and a load, "
                        "which are given the straight distance between the two;")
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
    parser = argparse.ArgumentParser(description="Write the spine bus plan from the top's layout and flat timing.")
    parser.add_argument("--def", dest="def_file", help="routed top layout (default: final.def, else the latest stage)")
    parser.add_argument("--lefs", nargs="+", help="LEF views (default: the top's kit, macro and partition LEFs)")
    parser.add_argument("--bus-timing", nargs=2, metavar=("SETUP", "HOLD"),
                        default=[BUILD / "checks" / "flat" / f"func_{corner}.buses.txt" for corner in ("SS", "FF")],
                        help="bus queries of the flat timing at SS and at FF (default: build/checks/flat)")
    parser.add_argument("--latency-log", default=BUILD / "bench" / "sim" / "logs" / "latency.log")
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--output", default=ROOT / "doc" / "bus_plan.rst")
    arguments = parser.parse_args()

    top_def = top_database(arguments.def_file)
    labels = [(segment.bus, segment.label) for segment in segments()]
    setup = bus_timing(Path(arguments.bus_timing[0]), "setup", top_def, labels)
    hold = bus_timing(Path(arguments.bus_timing[1]), "hold", top_def, labels)

    library = Library(arguments.lefs or level_lefs("dcv_top"))
    print(f"reading {top_def}")
    layout = Layout(top_def, library)
    if not is_routed(layout):
        raise CheckError(f"{top_def} is not routed, so no bus has a routed length")
    graph = Graph(layout, library)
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
    if missing:
        for item in missing:
            print(f"  not found: {item}")
        raise CheckError(f"{len(missing)} bus segments were not found in {top_def}")
    layout.read_shapes(set().union(*(segment.nets for segment in found)))
    wires = Wires(layout, graph)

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
    if not equal:
        raise CheckError(f"the command stations reach {len(command)} and the done stations {len(done)} of the "
                         "eight partitions through one station each, so equal depth is not shown")
    equal_depth = ("Every partition takes its commands from exactly one command station, which the sequencer "
                   "drives directly, and returns its done pulse through exactly one done station, so all eight "
                   "see each command on the same edge and report on the same edge.")

    # ---------------------------------------------------------------- track use
    guide = top_def.parent / "5_1_grt.guide"
    track = None
    if guide.is_file():
        spans = row_spans(layout, library)
        rows = [(bottom, top) for name, bottom, top in spans if name.startswith("partition row")]
        channels = [top - bottom for name, bottom, top in spans if name.startswith("channel")]
        width = library.masters["dcv_part"]["size"][0]
        spine = (layout.components["u_part0"]["location"][0] + width, layout.components["u_part1"]["location"][0])
        if len(rows) == ROWS and channels:
            track = track_use.measure(guide, track_use.guide_units(top_def), spine, rows, channels[0])

    contents = track_contents(track, graph, found) if track else None
    figures = summarize(layout, graph, wires, found, setup, hold)
    buses = {bus: bus_figures(layout, graph, bus, figures[bus]) for bus in BUSES}
    synthesized = sum(len(entry["synthesized"]) for entries in figures.values() for entry in entries)
    context = {
        "def": relative(top_def), "digest": file_digest(top_def), "notes": notes, "buses": buses,
        "setup": setup, "hold": hold, "bounds": bounds, "measured": measured,
        "latency_log": relative(arguments.latency_log), "equal_depth": equal_depth,
        "ring_latency": package_value("RING_LATENCY"), "synthesized": synthesized, "track": track,
        "guide": relative(guide), "unjoined": len(wires.unjoined), "widest_gap": wires.widest_gap,
        "contents": contents,
    }
    output = Path(arguments.output)
    write_document(output, layout, graph, library, figures, context)
    print(f"wrote {output} from {top_def}")
    for bus in BUSES:
        summary = buses[bus]
        worst = summary["worst"][0][1] if summary["worst"] else None
        print(f"  {bus:<17} worst bit {figure(worst):>7} um  total {summary['total']:8.0f} um  "
              f"{summary['repeaters']:4d} repeaters  setup {figure(setup['buses'][bus]['slack']):>7}  "
              f"hold {figure(hold['buses'][bus]['slack']):>6} ps")
    print(f"  pins at most {wires.widest_gap:.2f} um from their wire; {len(wires.unjoined)} nets not joined")
    return 0


if __name__ == "__main__":
    main_guard(main)
