#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Floorplan and scan targets of a placed level
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------- targets
LEVELS = {
    "dcv_part": {
        "pin_edge": "west",
        "signal_layer": "M6",
        "supply_layer": "M6",
        "utilization_pct": 53.0,
    },
    "dcv_top": {
        "pin_edge": "south",
        "signal_layer": "M7",
        "supply_layer": "M9",
        "channel_um": 10.0,
        "partition": "dcv_part",
    },
}
PART_CHAINS = 5
CORE_CHAINS_OF_PART = 4
TOP_CHAINS = 40
RING_CHAIN_OF_PART = 4
RING_CHAIN_OF_TOP = 39
LONGEST_CHAIN = 1200

# DEF orientation names of R0 and MY
UPRIGHT = "N"
MIRRORED_Y = "FN"
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

SUPPLY_USES = {"POWER", "GROUND"}
FILL_CLASSES = {"CORE SPACER"}
# Row-end and tap cells carry no signal pin, so they may stand in a pin-access gap.
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER"}
TOLERANCE_UM = 0.001


class Problems:
    def __init__(self):
        self.misses = []

    def miss(self, check, text):
        self.misses.append(f"{check}: {text}")


def note(text):
    print(f"  {text}")


# ---------------------------------------------------------------- reading
SECTION_WORDS = {"END", "MACRO", "PIN", "LAYER", "VIA", "VIARULE", "PORT", "OBS", "SITE", "UNITS", "PROPERTYDEFINITIONS"}


def statements(path, plain_names=False):
    """Yield the token lists of a LEF or DEF file, one statement at a time, with quoted strings left out."""
    tokens, quoted = [], False
    with open(path, errors="replace") as handle:
        for line in handle:
            ended = False
            for token in line.split():
                if quoted:
                    quoted = token.count('"') % 2 == 0
                    continue
                if token.startswith("#"):
                    break
                if token.startswith('"'):
                    quoted = token.count('"') % 2 == 1
                    tokens.append('""')
                    continue
                if plain_names:
                    token = token.replace("\\", "")
                if token == ";":
                    yield tokens
                    tokens, ended = [], True
                elif token.endswith(";"):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens, ended = [], True
                else:
                    tokens.append(token)
            # Section heads and ends stand on a line of their own without a semicolon.
            if tokens and not quoted and not ended and tokens[0] in SECTION_WORDS and len(tokens) <= 3:
                yield tokens
                tokens = []
    if tokens:
        yield tokens


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Library:
    def __init__(self):
        self.layers = []
        self.via_layers = defaultdict(set)
        self.masters = {}
        self.sites = {}

    def level(self, layer):
        return self.layers.index(layer) if layer in self.layers else None

    def read(self, path):
        master = pin = None
        section = None
        for words in statements(path):
            head = words[0]
            if head == "LAYER" and master is None and section is None and len(words) == 2:
                section = ("layer", words[1])
            elif head == "VIA" and master is None and section is None and len(words) >= 2:
                section = ("via", words[1])
            elif head == "VIARULE" and master is None and section is None:
                section = ("viarule", words[1])
            elif head == "SITE" and master is None and section is None and len(words) == 2:
                section = ("site", words[1])
            elif head == "MACRO" and len(words) == 2:
                master = Master(words[1])
                self.masters[master.name] = master
            elif head == "END":
                if pin is not None and len(words) == 2 and words[1] == pin[0]:
                    pin = None
                elif master is not None and len(words) == 2 and words[1] == master.name:
                    master = None
                elif section is not None and len(words) == 2 and words[1] == section[1]:
                    section = None
            elif section is not None:
                if section[0] == "layer" and head == "TYPE" and words[1] == "ROUTING" and section[1] not in self.layers:
                    self.layers.append(section[1])
                elif section[0] == "via" and head == "LAYER":
                    self.via_layers[section[1]].add(words[1])
                elif section[0] == "site" and head == "SIZE" and len(words) >= 4:
                    self.sites[section[1]] = (float(words[1]), float(words[3]))
            elif master is not None:
                if head == "CLASS":
                    master.kind = " ".join(words[1:])
                elif head == "SIZE" and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
                elif head == "PIN" and len(words) == 2:
                    pin = [words[1], {"direction": "", "use": "SIGNAL", "rects": []}, None]
                    master.pins[words[1]] = pin[1]
                elif pin is not None:
                    if head == "DIRECTION":
                        pin[1]["direction"] = words[1]
                    elif head == "USE":
                        pin[1]["use"] = words[1]
                    elif head == "LAYER":
                        pin[2] = words[1]
                    elif head == "RECT":
                        numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        if len(numbers) >= 4:
                            pin[1]["rects"].append((pin[2], *numbers[-4:]))


class Instance:
    def __init__(self, name, master, orient, status):
        self.name, self.master, self.orient, self.status = name, master, orient, status
        self.box = None


class Design:
    def __init__(self, library):
        self.library = library
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.instances = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = defaultdict(set)
        self.via_layers = defaultdict(set)

    def um(self, value):
        return float(value) / self.units

    def read(self, path):
        section = None
        for words in statements(path, plain_names=True):
            head = words[0]
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = head
            elif section == "COMPONENTS" and head == "-":
                self._component(words)
            elif section == "PINS" and head == "-":
                self._pin(words)
            elif section in ("NETS", "SPECIALNETS") and head == "-":
                self._net(words, special=section == "SPECIALNETS")
            elif section == "VIAS" and head == "-":
                self._via(words)
            elif section is None and head == "UNITS" and "MICRONS" in words:
                self.units = float(words[-1])
            elif section is None and head == "DIEAREA":
                points = self._points(words)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif section is None and head == "ROW":
                self._row(words)

    def _points(self, words):
        points, index = [], 0
        while index < len(words):
            if words[index] == "(":
                points.append((self.um(words[index + 1]), self.um(words[index + 2])))
                index += 3
            index += 1
        return points

    def _row(self, words):
        site_width, site_height = self.library.sites.get(words[2], (0.0, 0.0))
        x, y = self.um(words[3]), self.um(words[4])
        count_x = count_y = 1
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        horizontal = words[5] in ("N", "S", "FN", "FS")
        width, height = (site_width, site_height) if horizontal else (site_height, site_width)
        self.rows.append((x, y, x + width * count_x, y + height * count_y))

    def _component(self, words):
        name, master = words[1], words[2]
        status, orient, x, y = "UNPLACED", "N", 0.0, 0.0
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and index + 5 < len(words) and words[index + 1] == "(":
                status = word
                x, y = self.um(words[index + 2]), self.um(words[index + 3])
                orient = words[index + 5]
        instance = Instance(name, master, orient, status)
        cell = self.library.masters.get(master)
        if cell is not None:
            width, height = cell.width, cell.height
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            instance.box = (x, y, x + width, y + height)
        self.instances[name] = instance

    def _pin(self, words):
        name = words[1]
        entry = {"net": None, "direction": "", "use": "SIGNAL", "rects": [], "placed": None}
        layer, index = None, 2
        shapes = []
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                opens = [at for at in range(index + 2, min(index + 16, len(words))) if words[at] == "("][:2]
                if len(opens) == 2:
                    corners = [self.um(words[at + offset]) for at in opens for offset in (1, 2)]
                    shapes.append((layer, *corners))
            elif word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                point = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
                for shape in shapes:
                    entry["rects"].append(_place_rect(shape, point))
                shapes = []
                entry["placed"] = point
            index += 1
        self.pins[name] = entry

    def _net(self, words, special):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words):
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        if not special:
            self.nets[name] = connections
        kind = "supply" if special else "signal"
        after_layer = False
        for word in words[index:]:
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                after_layer = True
                continue
            if after_layer:
                self.routed_layers[kind].add(word)
                after_layer = False
            elif word in self.via_layers or word in self.library.via_layers:
                self.routed_layers[kind].update(self.via_layers.get(word) or self.library.via_layers[word])

    def _via(self, words):
        name = words[1]
        for index, word in enumerate(words):
            if word == "LAYERS":
                self.via_layers[name].update([words[index + 1], words[index + 3]])
            elif word in ("RECT", "POLYGON"):
                self.via_layers[name].add(words[index + 1])


def _place_rect(shape, point):
    """A DEF pin shape, relative to its placement point, in die coordinates."""
    layer, x0, y0, x1, y1 = shape
    x, y, orient = point
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    moved = [turned(a, b) for a, b in corners]
    xs, ys = [a + x for a, _ in moved], [b + y for _, b in moved]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def read_settings(path):
    """Make-style NAME := VALUE lines, continuations joined."""
    values = {}
    if not path:
        return values
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        found = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|\+=|=)\s*(.*)$", line)
        if found:
            values[found[1]] = " ".join(found[2].split())
    return values


# ---------------------------------------------------------------- geometry
def overlap(one, two):
    return min(one[2], two[2]) - max(one[0], two[0]) > TOLERANCE_UM and min(one[3], two[3]) - max(one[1], two[1]) > TOLERANCE_UM


def pin_edges(master, instance):
    """The sides of the placed macro that its signal pins lie on."""
    sides = set()
    for pin in master.pins.values():
        if pin["use"] in SUPPLY_USES:
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            gaps = {"west": x0, "east": master.width - x1, "south": y0, "north": master.height - y1}
            sides.add(min(gaps, key=gaps.get))
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }[instance.orient]
    return {flips.get(side, side) for side in sides}


def band(box, side, width):
    x0, y0, x1, y1 = box
    return {"west": (x0 - width, y0, x0, y1), "east": (x1, y0, x1 + width, y1),
            "south": (x0, y0 - width, x1, y0), "north": (x0, y1, x1, y1 + width)}[side]


def on_edge(rect, die, edge):
    """Whether a pin shape touches or crosses the given edge of the die."""
    x0, y0, x1, y1 = rect[1:]
    low, high, line = {"west": (x0, x1, die[0]), "east": (x0, x1, die[2]),
                       "south": (y0, y1, die[1]), "north": (y0, y1, die[3])}[edge]
    return low <= line + TOLERANCE_UM and high >= line - TOLERANCE_UM


# ---------------------------------------------------------------- checks
def check_pins(design, target, problems):
    edge = target["pin_edge"]
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in SUPPLY_USES}
    unplaced = sorted(name for name, pin in signal.items() if not pin["rects"])
    astray = sorted(name for name, pin in signal.items() if pin["rects"] and not all(on_edge(rect, design.die, edge) for rect in pin["rects"]))
    if unplaced:
        problems.miss("pins", f"{len(unplaced)} ports have no shape: {', '.join(unplaced[:8])}")
    if astray:
        problems.miss("pins", f"{len(astray)} ports are off the {edge} edge: {', '.join(astray[:8])}")
    # A written netlist joins a net to the port of its name, so a net that
    # takes a port's name without reaching it gives that port a second driver.
    borrowed = sorted(name for name in design.nets if name in design.pins and design.pins[name]["net"] != name)
    if borrowed:
        problems.miss("pins", f"{len(borrowed)} nets bear the name of a port they do not reach: {', '.join(borrowed[:8])}")
    note(f"pins: {len(signal) - len(unplaced) - len(astray)} of {len(signal)} signal ports on the {edge} edge")


def check_layers(design, target, settings, problems):
    library = design.library
    signal_top, supply_top = library.level(target["signal_layer"]), library.level(target["supply_layer"])
    if signal_top is None or supply_top is None:
        problems.miss("layers", f"the technology LEF defines no {target['signal_layer']} or {target['supply_layer']}")
        return
    for key, value in sorted(settings.items()):
        if not re.search(r"_LAYERS?$", key):
            continue
        limit = supply_top if re.search(r"SUPPLY|POWER|PDN", key) else signal_top
        named = [layer for layer in re.split(r"[\s,-]+", value) if layer in library.layers]
        if any(library.level(layer) > limit for layer in named):
            problems.miss("layers", f"the setting {key} = {value} reaches above {library.layers[limit]}")
    pin_layers = {rect[0] for pin in design.pins.values() if pin["use"] not in SUPPLY_USES for rect in pin["rects"]}
    supply_pin_layers = {rect[0] for pin in design.pins.values() if pin["use"] in SUPPLY_USES for rect in pin["rects"]}
    for kind, layers, limit in (("signal", design.routed_layers["signal"] | pin_layers, signal_top),
                                ("supply", design.routed_layers["supply"] | supply_pin_layers, supply_top)):
        high = sorted(layer for layer in layers if layer in library.layers and library.level(layer) > limit)
        if high:
            problems.miss("layers", f"{kind} wires or pins on {', '.join(high)}, above {library.layers[limit]}")
    used = sorted(design.routed_layers["signal"] & set(library.layers), key=library.level)
    note(f"layers: signal routing {'on ' + ', '.join(used) if used else 'not present yet'}, "
         f"supply on {', '.join(sorted(design.routed_layers['supply'] & set(library.layers), key=library.level)) or 'nothing'}")


def macros_of(design):
    found = []
    for instance in design.instances.values():
        master = design.library.masters.get(instance.master)
        if master is not None and master.kind.startswith("BLOCK"):
            found.append((instance, master))
    return sorted(found, key=lambda pair: pair[0].name)


def check_placed(design, problems):
    missing = sorted({instance.master for instance in design.instances.values() if instance.master not in design.library.masters})
    if missing:
        problems.miss("views", f"no LEF for {', '.join(missing[:8])}")
    unplaced = [instance.name for instance in design.instances.values() if instance.status == "UNPLACED"]
    if unplaced:
        problems.miss("placement", f"{len(unplaced)} instances are unplaced: {', '.join(unplaced[:5])}")
    for instance, _ in macros_of(design):
        x0, y0, x1, y1 = instance.box
        if x0 < design.die[0] - TOLERANCE_UM or y0 < design.die[1] - TOLERANCE_UM or x1 > design.die[2] + TOLERANCE_UM or y1 > design.die[3] + TOLERANCE_UM:
            problems.miss("macros", f"{instance.name} lies outside the die")


def check_orientation(design, level, target, problems):
    macros = macros_of(design)
    if level == "dcv_part":
        wrong = [f"{instance.name} ({ORIENTATION_NAMES.get(instance.orient, instance.orient)})"
                 for instance, _ in macros if instance.orient != UPRIGHT]
        if wrong:
            problems.miss("orientation", f"macros not R0: {', '.join(wrong[:8])}")
        note(f"orientation: {len(macros) - len(wrong)} of {len(macros)} macros R0")
        return
    parts = [instance for instance, master in macros if master.name == target["partition"]]
    if not parts:
        problems.miss("orientation", f"no {target['partition']} instance is placed")
        return
    middle = (design.die[0] + design.die[2]) / 2
    wrong = []
    for instance in parts:
        centre = (instance.box[0] + instance.box[2]) / 2
        wanted = MIRRORED_Y if centre < middle else UPRIGHT
        if instance.orient != wanted:
            wrong.append(f"{instance.name} is {ORIENTATION_NAMES.get(instance.orient, instance.orient)}, "
                         f"its column wants {ORIENTATION_NAMES[wanted]}")
    if wrong:
        problems.miss("orientation", "; ".join(wrong[:8]))
    note(f"orientation: {len(parts) - len(wrong)} of {len(parts)} partitions as their column wants (west MY, east R0)")


def check_keepouts(design, target, settings, problems):
    gap = float(settings.get("PIN_ACCESS_GAP", "0") or 0)
    halo = [float(word) for word in settings.get("MACRO_ROW_HALO", "").split()] or [0.0]
    halo_x, halo_y = halo[0], halo[-1]
    macros = macros_of(design)
    others = [instance for instance in design.instances.values() if instance.box is not None]
    intrusions = []
    for instance, master in macros:
        # A partition's pins face the spine channel, whose stations and
        # repeaters belong there; the channel check covers its width.
        spaced = gap > 0 and master.name != target.get("partition")
        bands = [band(instance.box, side, gap) for side in sorted(pin_edges(master, instance))] if spaced else []
        x0, y0, x1, y1 = instance.box
        ring = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        for other in others:
            if other is instance:
                continue
            other_master = design.library.masters.get(other.master)
            if other_master is None or other_master.kind in FILL_CLASSES:
                continue
            if overlap(other.box, instance.box):
                intrusions.append(f"{other.name} overlaps {instance.name}")
            elif other_master.kind not in PHYSICAL_CLASSES and any(overlap(other.box, area) for area in bands):
                intrusions.append(f"{other.name} stands in the pin-access gap of {instance.name}")
            elif (halo_x or halo_y) and overlap(other.box, ring) and not other_master.kind.startswith("BLOCK"):
                intrusions.append(f"{other.name} stands in the halo of {instance.name}")
    if intrusions:
        problems.miss("keep-outs", f"{len(intrusions)} intrusions: {'; '.join(intrusions[:6])}")
    note(f"keep-outs: {len(macros)} macros, pin-access gap {gap:g} um, halo {halo_x:g} x {halo_y:g} um, {len(intrusions)} intrusions")


def check_channels(design, target, problems):
    parts = [instance for instance, master in macros_of(design) if master.name == target["partition"]]
    widest, count = 0.0, 0
    for one in parts:
        for two in parts:
            if one is two:
                continue
            for axis in (0, 1):
                low, high = (0, 2) if axis == 0 else (1, 3)
                across = (1, 3) if axis == 0 else (0, 2)
                if two.box[low] < one.box[high] - TOLERANCE_UM:
                    continue
                facing = min(one.box[across[1]], two.box[across[1]]) - max(one.box[across[0]], two.box[across[0]])
                if facing <= TOLERANCE_UM:
                    continue
                span = (one.box[high], two.box[low])
                between = [three for three in parts if three is not one and three is not two
                           and three.box[low] < span[1] - TOLERANCE_UM and three.box[high] > span[0] + TOLERANCE_UM
                           and min(three.box[across[1]], one.box[across[1]]) - max(three.box[across[0]], one.box[across[0]]) > TOLERANCE_UM]
                if between:
                    continue
                width = span[1] - span[0]
                count += 1
                widest = max(widest, width)
                if width > target["channel_um"] + TOLERANCE_UM:
                    problems.miss("channels", f"{width:.3f} um between {one.name} and {two.name} (at most {target['channel_um']:g})")
    note(f"channels: {count} between partitions, widest {widest:.3f} um")


def core_area(design):
    if not design.rows:
        return (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[2] for row in design.rows)
    y1 = max(row[3] for row in design.rows)
    if x1 <= x0 or y1 <= y0:
        return (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    return (x1 - x0) * (y1 - y0)


def check_utilization(design, target, stage, tolerance, problems):
    used = 0.0
    for instance in design.instances.values():
        master = design.library.masters.get(instance.master)
        if master is None or master.kind in FILL_CLASSES:
            continue
        used += master.width * master.height
    share = 100.0 * used / core_area(design)
    wanted = target["utilization_pct"]
    if stage == "routed" and abs(share - wanted) > tolerance:
        problems.miss("utilization", f"{share:.1f}% on the routed partition (the specification's {wanted:g}% within {tolerance:g})")
    judged = "judged" if stage == "routed" else f"reported; judged against {wanted:g}% once routed"
    note(f"utilization: {share:.1f}% of the core ({judged})")


# ---------------------------------------------------------------- scan
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[instance, pin] = net
        self.port_net = {name: pin["net"] for name, pin in design.pins.items()}

    def master(self, instance):
        return self.design.library.masters.get(self.design.instances[instance].master) if instance in self.design.instances else None

    def direction(self, instance, pin):
        master = self.master(instance)
        return master.pins.get(pin, {}).get("direction", "") if master else ""

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) != "OUTPUT"]

    def ports_on(self, net):
        return [pin for instance, pin in self.design.nets.get(net, []) if instance == "PIN"]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        return [name for name, pin in master.pins.items() if pin["direction"] == direction and pin["use"] not in SUPPLY_USES] if master else []

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return bool(master) and "SI" in master.pins and "SE" in master.pins and "CLK" in master.pins

    def is_repeater(self, instance):
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def clock_root(self, instance):
        """The port that clocks a flop, traced back through buffers, inverters and clock gates."""
        net, seen = self.net_of.get((instance, "CLK")), set()
        while net and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if master and "GCLK" in master.pins:
                net = self.net_of.get((source[0], "CLK"))
            elif self.is_repeater(source[0]):
                net = self.net_of.get((source[0], self.signal_pins(source[0], "INPUT")[0]))
            else:
                return None
        return None


def bus_index(name, stem):
    found = re.fullmatch(rf"{stem}\[(\d+)\]", name)
    return int(found[1]) if found else None


def scan_targets(netlist, net, partitions, depth=64):
    """The scan inputs and scan output ports that a net reaches directly or through repeaters."""
    found, waiting, seen = [], [(net, 0)], set()
    while waiting:
        current, level = waiting.pop(0)
        if current is None or current in seen:
            continue
        seen.add(current)
        found += [("end", port) for port in netlist.ports_on(current) if bus_index(port, "scan_out") is not None]
        for instance, pin in netlist.sinks(current):
            if pin == "SI" and netlist.is_scan_flop(instance):
                found.append(("flop", instance))
            elif instance in partitions and bus_index(pin, "scan_in") is not None:
                found.append(("block", instance, bus_index(pin, "scan_in")))
            elif level < depth and netlist.is_repeater(instance):
                output = netlist.signal_pins(instance, "OUTPUT")[0]
                waiting.append((netlist.net_of.get((instance, output)), level + 1))
    return found


def trace_chain(netlist, start_port, partitions):
    """Follow a chain from its input port; returns (steps, end port or None, complaint or None)."""
    steps, net, visited = [], netlist.port_net.get(start_port), set()
    while net:
        if net in visited:
            return steps, None, "the chain loops"
        visited.add(net)
        targets = scan_targets(netlist, net, partitions)
        if not targets:
            return steps, None, f"net {net} reaches no scan input or scan output"
        if len(targets) > 1:
            return steps, None, f"net {net} reaches {len(targets)} scan inputs or outputs"
        step = targets[0]
        if step[0] == "end":
            return steps, step[1], None
        steps.append(step)
        if step[0] == "flop":
            outputs = [pin for pin in netlist.signal_pins(step[1], "OUTPUT") if (step[1], pin) in netlist.net_of]
            net = netlist.net_of[(step[1], outputs[0])] if outputs else None
        else:
            net = netlist.net_of.get((step[1], f"scan_out[{step[2]}]"))
    return steps, None, "the chain stops at an unconnected output"


def stitched(netlist, flops):
    """Whether any scan input is driven by a port or a cell with inputs, rather than a tie cell or nothing."""
    for flop in flops:
        source = netlist.driver(netlist.net_of.get((flop, "SI")))
        if source and (source[0] == "PIN" or netlist.signal_pins(source[0], "INPUT")):
            return True
    return False


def partition_index(design, target):
    """p = 2 x row + column of each placed partition, rows counted from the south and column 0 in the west."""
    parts = [instance for instance, master in macros_of(design) if master.name == target.get("partition")]
    if not parts:
        return {}
    middle = (design.die[0] + design.die[2]) / 2
    rows = sorted({round(instance.box[1], 1) for instance in parts})
    return {instance.name: 2 * rows.index(round(instance.box[1], 1)) + (0 if (instance.box[0] + instance.box[2]) / 2 < middle else 1)
            for instance in parts}


def check_scan(design, level, target, require, problems):
    netlist = Netlist(design)
    chains = PART_CHAINS if level == "dcv_part" else TOP_CHAINS
    ring_chain = RING_CHAIN_OF_PART if level == "dcv_part" else RING_CHAIN_OF_TOP
    flops = sorted(name for name in design.instances if netlist.is_scan_flop(name))
    partitions = partition_index(design, target)
    inputs = [f"scan_in[{chain}]" for chain in range(chains)]
    missing = [port for port in inputs if port not in design.pins]
    if missing:
        problems.miss("scan", f"ports {', '.join(missing[:4])} are missing")
        return
    if not stitched(netlist, flops):
        if require:
            problems.miss("scan", "the chains are not stitched")
        else:
            note(f"scan: not stitched at this stage, so the chains were not checked ({len(flops)} scan flops)")
        return
    on_chain = defaultdict(list)
    lengths = []
    for chain in range(chains):
        steps, end, complaint = trace_chain(netlist, f"scan_in[{chain}]", partitions)
        label = f"chain {chain}"
        if complaint:
            problems.miss("scan", f"{label}: {complaint}")
            continue
        if end != f"scan_out[{chain}]":
            problems.miss("scan", f"{label} ends at {end}, not scan_out[{chain}]")
        own = [step[1] for step in steps if step[0] == "flop"]
        blocks = [(step[1], step[2]) for step in steps if step[0] == "block"]
        for flop in own:
            on_chain[flop].append(chain)
        lengths.append(len(own))
        if len(own) > LONGEST_CHAIN:
            problems.miss("scan", f"{label} holds {len(own)} flops (at most {LONGEST_CHAIN})")
        wanted_root = "ring_clk" if chain == ring_chain else "clk"
        roots = {netlist.clock_root(flop) for flop in own}
        if roots - {wanted_root}:
            problems.miss("scan", f"{label} mixes clocks: {', '.join(sorted(str(root) for root in roots))} (only {wanted_root})")
        for instance, index in blocks:
            if (index == RING_CHAIN_OF_PART) != (chain == ring_chain):
                problems.miss("scan", f"{label} passes {instance} chain {index}, of the other clock")
        if level == "dcv_top" and chain < CORE_CHAINS_OF_PART * len(partitions):
            wanted = [(name, chain % CORE_CHAINS_OF_PART) for name, number in partitions.items()
                      if number == chain // CORE_CHAINS_OF_PART]
            if blocks != wanted:
                problems.miss("scan", f"{label} passes {blocks or 'no partition'}, and should pass only {wanted}")
        elif level == "dcv_top" and chain != ring_chain and blocks:
            problems.miss("scan", f"{label} is a chain of the top's own and passes {blocks}")
        if own and re.search(r"meta(_reg)?$", own[-1]):
            problems.miss("scan", f"{label} ends on {own[-1]}, a synchronizer's first stage")
    if level == "dcv_top":
        ring_blocks = {step[1] for step in trace_chain(netlist, f"scan_in[{ring_chain}]", partitions)[0] if step[0] == "block"}
        if ring_blocks != set(partitions):
            problems.miss("scan", f"chain {ring_chain} passes {len(ring_blocks)} of {len(partitions)} partitions' ring chains")
    twice = sorted(flop for flop, found in on_chain.items() if len(found) > 1)
    left = sorted(set(flops) - set(on_chain))
    if twice:
        problems.miss("scan", f"{len(twice)} flops are on more than one chain: {', '.join(twice[:4])}")
    if left:
        problems.miss("scan", f"{len(left)} scan flops are on no chain: {', '.join(left[:4])}")
    note(f"scan: {chains} chains, {len(flops)} scan flops, longest own chain {max(lengths, default=0)}")


# ---------------------------------------------------------------- main
def kit_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    tech = sorted(folder.glob("asap7_tech_*.lef"))
    cells = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    macros = sorted(folder.glob("fake*.lef"))
    return tech + cells + macros


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first; default: the kit's LEFs")
    parser.add_argument("--extra-lef", action="append", default=[], help="added to the kit's LEFs (a partition's abstract)")
    parser.add_argument("--settings", help="the level's flow settings (make syntax)")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points around the target")
    parser.add_argument("--require-scan", action="store_true", help="fail where the chains are not stitched")
    arguments = parser.parse_args()

    target = LEVELS[arguments.level]
    library = Library()
    lefs = arguments.lef or [str(path) for path in kit_lefs()]
    lefs += arguments.extra_lef
    if not lefs:
        sys.exit("check_floorplan: no LEF to read")
    for lef in lefs:
        if not Path(lef).is_file():
            sys.exit(f"check_floorplan: LEF {lef} is missing")
        library.read(lef)
    if not Path(arguments.def_file).is_file():
        sys.exit(f"check_floorplan: DEF {arguments.def_file} is missing")
    if arguments.settings and not Path(arguments.settings).is_file():
        sys.exit(f"check_floorplan: settings {arguments.settings} are missing")

    design = Design(library)
    design.read(arguments.def_file)
    if design.die is None or not design.instances:
        sys.exit(f"check_floorplan: {arguments.def_file} has no die area or no components")
    settings = read_settings(arguments.settings)

    print(f"floorplan of {arguments.level} from {arguments.def_file}")
    problems = Problems()
    check_placed(design, problems)
    check_pins(design, target, problems)
    check_orientation(design, arguments.level, target, problems)
    check_keepouts(design, target, settings, problems)
    if "channel_um" in target:
        check_channels(design, target, problems)
    if "utilization_pct" in target:
        check_utilization(design, target, arguments.stage, arguments.utilization_tolerance, problems)
    check_layers(design, target, settings, problems)
    check_scan(design, arguments.level, target, arguments.require_scan, problems)

    if problems.misses:
        print(f"FLOORPLAN FAIL: {len(problems.misses)} misses")
        for line in problems.misses:
            print(f"  {line}")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
