# ============================================================================
# handoff_views.py  Checks of the top's hand-off views
# ============================================================================

import argparse
import collections
import re
import sys


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def module_ports(path, top):
    """Ports of one module in declaration order: (direction, msb, lsb, name),
    with msb and lsb None for a single bit."""
    with open(path) as text:
        source = text.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), source, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    body = source[start.end():source.index("endmodule", start.end())]
    ports = []
    for statement in body.split(";"):
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, None if msb is None else int(msb),
                          None if lsb is None else int(lsb), name))
    if not ports:
        raise SystemExit(f"{path}: module {top} has no ports")
    return ports


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(args):
    ports = module_ports(args.netlist, args.top)
    lines = [f"module {args.top}_wrapper ("]
    lines.append(",\n".join(f"    {name}" for _, _, _, name in ports) + ");")
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {args.top} u_{args.top} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports, {len(port_bits(ports))} bits")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro):
    """Size, pins and obstructions of one macro. Pins map to direction, use
    and {layer: [rects in nm]}."""
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    inside = False
    pin = None
    layer = None
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": collections.defaultdict(list)}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(nm(value) for value in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"][layer].append(rect)
                elif section == "obs":
                    obstructions[layer].append(rect)
    if size is None:
        raise SystemExit(f"{path}: no macro {macro}")
    return size, pins, obstructions


def nm(value):
    return round(float(value) * 1000)


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Def:
    """The parts of a routed DEF that the checks compare, in DEF units"""

    def __init__(self, path, routing=False):
        self.design = None
        self.units = None
        self.die = None
        self.masters = collections.Counter()
        self.pins = {}
        self.port_loads = collections.Counter()
        self.segments = collections.Counter()
        self.vias = collections.Counter()
        self.via_layers = {}
        self.routing = routing
        with open(path) as text:
            self.lines = iter(text)
            for line in self.lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "VIAS":
                    self.read_vias()
                elif words[0] == "COMPONENTS":
                    self.read_components()
                elif words[0] == "PINS":
                    self.read_pins()
                elif words[0] in ("NETS", "SPECIALNETS"):
                    self.read_nets(words[0])
        del self.lines

    def statements(self, end):
        """Statements of a section, each as one list of words"""
        statement = []
        for line in self.lines:
            words = line.split()
            if words[:2] == ["END", end]:
                return
            statement.extend(words)
            if words and words[-1] == ";":
                yield statement
                statement = []

    def read_vias(self):
        for words in self.statements("VIAS"):
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                self.via_layers[name] = words[at + 1:at + 4]
            else:
                self.via_layers[name] = sorted({words[at + 1] for at, word in enumerate(words) if word == "RECT"})

    def read_components(self):
        for words in self.statements("COMPONENTS"):
            self.masters[words[2]] += 1

    def read_pins(self):
        for words in self.statements("PINS"):
            name = words[1]
            pin = self.pins.setdefault(name, {"direction": None, "use": "SIGNAL",
                                              "shapes": collections.defaultdict(list)})
            ports = []
            at = 2
            while at < len(words):
                word = words[at]
                if word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "PORT":
                    ports.append({"rects": [], "origin": (0, 0), "orient": "N"})
                elif word == "LAYER":
                    if not ports:
                        ports.append({"rects": [], "origin": (0, 0), "orient": "N"})
                    x1, y1, x2, y2 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
                    ports[-1]["rects"].append((words[at + 1], (x1, y1, x2, y2)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    ports[-1]["origin"] = (int(words[at + 2]), int(words[at + 3]))
                    ports[-1]["orient"] = words[at + 5]
                at += 1
            for port in ports:
                turn = ORIENT[port["orient"]]
                for layer, (x1, y1, x2, y2) in port["rects"]:
                    a = turn(x1, y1)
                    b = turn(x2, y2)
                    ox, oy = port["origin"]
                    pin["shapes"][layer].append((min(a[0], b[0]) + ox, min(a[1], b[1]) + oy,
                                                 max(a[0], b[0]) + ox, max(a[1], b[1]) + oy))

    def read_nets(self, section):
        for words in self.statements(section):
            name = words[1]
            connections = 0
            port = None
            at = 2
            while at < len(words) and words[at] == "(":
                if words[at + 1] == "PIN":
                    port = words[at + 2]
                else:
                    connections += 1
                at = words.index(")", at) + 1
            if port is not None:
                self.port_loads[port] += connections
            if self.routing:
                self.count_routing(words[at:])

    def count_routing(self, words):
        """Wire segments by layer and vias by name. A via's point ends a
        wire statement, and a RECT patch counts as one shape of its layer."""
        layer = None
        points = 0
        at = 0
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                if word == "SHIELD":
                    at += 1
                layer = words[at + 1]
                points = 0
                at += 2
                continue
            if word == "(":
                points += 1
                if points > 1:
                    self.segments[layer] += 1
                at = words.index(")", at) + 1
                continue
            if word == "RECT":
                self.segments[layer] += 1
                at = words.index(")", at) + 1
                continue
            if word in self.via_layers or re.fullmatch(r"VIA\w*|via\w*", word):
                count = 1
                if at + 1 < len(words) and words[at + 1] == "DO":
                    count = int(words[at + 2]) * int(words[at + 4])
                self.vias[word] += count
            at += 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path, cell):
    """Pins of one cell with direction, clock attribute and timing types,
    and the pins that some arc names as its related pin"""
    pins = {}
    related = set()
    depth = 0
    stack = []
    pin = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "pin" and any(entry == ("cell", cell) for entry in stack):
                    pin = name
                    pins[pin] = {"direction": None, "clock": False, "timing": collections.Counter()}
                continue
            if stripped.startswith("}"):
                if stack:
                    kind, name = stack.pop()
                    if kind == "pin":
                        pin = None
                continue
            if pin is None:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if not attribute:
                continue
            key, value = attribute.groups()
            if key == "direction" and stack[-1][0] == "pin":
                pins[pin]["direction"] = value
            elif key == "clock" and stack[-1][0] == "pin":
                pins[pin]["clock"] = value == "true"
            elif key == "timing_type":
                pins[pin]["timing"][value] += 1
            elif key == "related_pin":
                related.update(value.split())
    if not pins:
        raise SystemExit(f"{path}: no pins of cell {cell}")
    return pins, related


# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self, title):
        self.title = title
        self.faults = []
        self.lines = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.lines.append(text)

    def finish(self, summary):
        for line in self.lines:
            print(line)
        for text in self.faults[:40]:
            print(f"fault: {text}")
        if len(self.faults) > 40:
            print(f"fault: ... and {len(self.faults) - 40} more")
        if self.faults:
            print(f"fail {self.title}: {len(self.faults)} faults, {summary}")
            return 1
        print(f"pass {self.title}: {summary}")
        return 0


def sdc_commands(sdc):
    """Commands of an SDC with their continued lines joined"""
    with open(sdc) as text:
        return re.sub(r"\\\n\s*", " ", text.read()).splitlines()


def held_ports(sdc):
    """Ports that the SDC holds by case analysis"""
    held = set()
    for line in sdc_commands(sdc):
        if line.startswith("set_case_analysis"):
            for names in re.findall(r"get_ports\s+\{([^}]*)\}", line):
                held.update(names.split())
    return held


def excepted_ports(sdc):
    """Ports from which a path exception starts"""
    ports = set()
    for line in sdc_commands(sdc):
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line):
            for names in re.findall(r"-from\s+\[get_ports\s+\{([^}]*)\}\]", line):
                ports.update(names.split())
    return ports


# ----------------------------------------------------------------------------
# Pins of the abstract, the timing views and the netlist
# ----------------------------------------------------------------------------

def check_pins(args):
    findings = Findings("pins")
    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    layout = Def(args.def_file)
    scale = 1000 / layout.units

    die = tuple(round(value * scale) for value in layout.die)
    if (die[2] - die[0], die[3] - die[1]) != size:
        findings.fault(f"abstract size {size} nm, die {die}")

    def_pins = {name: pin for name, pin in layout.pins.items()}
    for name in sorted(set(def_pins) - set(lef_pins)):
        findings.fault(f"{name}: in the DEF, not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        findings.fault(f"{name}: in the abstract, not in the DEF")

    # Every pin shape of the DEF stands in the abstract, with no obstruction
    # of its layer over it
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            findings.fault(f"{name}: {ours['direction']} {ours['use']} in the abstract, "
                           f"{theirs['direction']} {theirs['use']} in the DEF")
        for layer, rects in theirs["shapes"].items():
            for rect in rects:
                rect = tuple(round(value * scale) for value in rect)
                shapes += 1
                if rect not in ours["shapes"].get(layer, []):
                    findings.fault(f"{name}: {layer} {rect} missing from the abstract")
                for blocked in obstructions.get(layer, []):
                    if overlap(rect, blocked):
                        findings.fault(f"{name}: {layer} {rect} under an obstruction {blocked}")
                        break

    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name in def_pins and supplies.get(name, {}).get("use") != use:
            findings.fault(f"{name}: no {use} pin in the abstract")
        for layer in args.supply_layers.split():
            if not supplies.get(name, {}).get("shapes", {}).get(layer):
                findings.fault(f"{name}: no pin shape on {layer}")
    supply_layers = sorted({layer for pin in supplies.values() for layer in pin["shapes"]})

    # Timing views against the netlist's ports
    ports = port_bits(module_ports(args.netlist, args.top))
    signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(ports) != signal:
        findings.fault(f"netlist ports and abstract signal pins differ: "
                       f"{sorted(set(ports) ^ signal)[:8]}")
    unread = {name for name, direction in ports.items()
              if direction == "input" and layout.port_loads.get(name, 0) == 0}
    held = held_ports(args.sdc)
    arcs = collections.Counter()
    for path in args.libs:
        pins, related = read_liberty(path, args.top)
        if set(pins) != set(ports):
            findings.fault(f"{path}: pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:8]}")
        for name in sorted(set(pins) & set(ports)):
            if pins[name]["direction"] != ports[name]:
                findings.fault(f"{path}: {name} is {pins[name]['direction']}, {ports[name]} in the netlist")
        untimed = {name for name, pin in pins.items() if not pin["timing"] and name not in related}
        for name in sorted(untimed - unread - held):
            findings.fault(f"{path}: {name} has no arc, though the netlist reads it")
        for name in sorted((unread | held) - untimed):
            findings.fault(f"{path}: {name} has arcs, though the netlist leaves it unread or the SDC holds it")
        for name in ("clk", "reg_clk"):
            if name in pins and not pins[name]["clock"]:
                findings.fault(f"{path}: {name} is no clock pin")
        counts = collections.Counter()
        for pin in pins.values():
            counts.update(pin["timing"])
        arcs[path] = counts

    findings.note(f"abstract {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
                  f"{len(signal)} signal pins, {len(supplies)} supply pins on "
                  f"{' '.join(supply_layers) or 'no layer'}, {shapes} pin shapes against the DEF")
    findings.note(f"netlist {len(ports)} port bits, {len(unread)} unread inputs, held by the SDC: "
                  f"{' '.join(sorted(held)) or 'none'}")
    for path, counts in arcs.items():
        findings.note(f"{path}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return findings.finish(f"{len(signal)} signal and {len(supplies)} supply pins, {shapes} shapes, "
                           f"{len(args.libs)} views, {len(unread | held)} inputs without arcs")


# ----------------------------------------------------------------------------
# GDS against its DEF
# ----------------------------------------------------------------------------

def layer_map(path):
    """Layer names of the kit's LEF/DEF map to (layer, datatype)"""
    with open(path) as text:
        source = text.read()
    table = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", source):
        table[name] = (int(layer), int(datatype))
    if not table:
        raise SystemExit(f"{path}: no layer map")
    return table


def check_gds(args):
    import klayout.db as db

    findings = Findings("gds")
    layout = Def(args.def_file, routing=True)
    table = layer_map(args.layer_map)

    gds = db.Layout()
    gds.read(args.gds)
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != layout.design:
        findings.fault(f"top cells {[cell.name for cell in tops]}, the DEF's design is {layout.design}")
        return findings.finish("no top cell to compare")
    top = tops[0]

    # Outline
    box = top.bbox().to_dtype(gds.dbu)
    die = tuple(value / layout.units for value in layout.die)
    drawn = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > gds.dbu for a, b in zip(drawn, die)):
        findings.fault(f"bounding box {drawn} um, die {die} um")

    # Placed cells by name, vias apart
    placed = collections.Counter()
    vias = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            vias[name[4:]] += instance.size()
        else:
            placed[name] += instance.size()
    for name in sorted(set(placed) | set(layout.masters)):
        if placed[name] != layout.masters[name]:
            findings.fault(f"cell {name}: {placed[name]} placed in the GDS, {layout.masters[name]} in the DEF")
        elif gds.cell(name).is_empty() and not re.fullmatch(args.empty, name):
            findings.fault(f"cell {name} is empty")
    for name in sorted(set(vias) | set(layout.vias)):
        if vias[name] != layout.vias[name]:
            findings.fault(f"via {name}: {vias[name]} in the GDS, {layout.vias[name]} in the DEF")

    # Shapes of the top cell by layer: wires, pins and labels
    shapes = {}
    labels = collections.defaultdict(list)
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        found = top.shapes(index)
        if found.is_empty():
            continue
        shapes[(info.layer, info.datatype)] = found.size()
        for shape in found.each(db.Shapes.STexts):
            labels[(info.layer, info.datatype)].append((shape.text_string, shape.text_pos.x, shape.text_pos.y))

    expected = collections.Counter()
    for layer, count in layout.segments.items():
        expected[table[layer]] += count
    pin_layers = collections.Counter()
    for name, pin in layout.pins.items():
        for layer, rects in pin["shapes"].items():
            expected[table[layer + ".PIN"]] += len(rects)
            pin_layers[layer] += 1
            expected[table[layer + ".LABEL"]] += 1
    expected[table["DIEAREA"]] += 1
    for key in sorted(set(expected) | set(shapes)):
        if key not in expected:
            findings.note(f"layer {key[0]}/{key[1]}: {shapes[key]} shapes outside the map")
        elif shapes.get(key, 0) != expected[key]:
            findings.fault(f"layer {key[0]}/{key[1]}: {shapes.get(key, 0)} shapes, the DEF gives {expected[key]}")

    # Each pin's label lies on its pin's shape
    scale = 1 / (gds.dbu * layout.units)
    missing = 0
    for name, pin in layout.pins.items():
        for layer, rects in pin["shapes"].items():
            key = table[layer + ".LABEL"]
            spots = [(x, y) for text, x, y in labels.get(key, []) if text == name]
            inside = any(rect[0] * scale <= x <= rect[2] * scale and rect[1] * scale <= y <= rect[3] * scale
                         for x, y in spots for rect in rects)
            if not inside:
                missing += 1
                findings.fault(f"pin {name}: no label on {layer} within its shape")

    findings.note(f"top cell {top.name}, {drawn[2] - drawn[0]:.3f} x {drawn[3] - drawn[1]:.3f} um")
    findings.note(f"cells {sum(placed.values())} of {len(placed)} kinds, vias {sum(vias.values())} "
                  f"of {len(vias)} kinds")
    findings.note(f"layers {len(shapes)}, wire shapes {sum(layout.segments.values())}, "
                  f"pins {len(layout.pins)} with labels on {' '.join(sorted(pin_layers))}, "
                  f"{missing} labels missing")
    return findings.finish(f"{sum(placed.values())} cells, {sum(vias.values())} vias, {len(shapes)} layers, "
                           f"{len(layout.pins) - missing} labelled pins")


# ----------------------------------------------------------------------------
# Port timing of a view against flat timing
# ----------------------------------------------------------------------------

def read_table(path):
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        return {line.split("\t")[0]: dict(zip(header, line.rstrip("\n").split("\t"))) for line in text if line.strip()}


def compare(args):
    """An input's slack, and an output's arrival, which does not hang on the
    register that the output's budget counts from"""
    findings = Findings(args.name)
    flat = read_table(args.flat)
    view = read_table(args.view)
    if not flat:
        findings.fault(f"{args.flat}: no port")
    for port in sorted(set(flat) ^ set(view)):
        findings.fault(f"{port}: in one of flat timing and the view only")

    # A view holds no path exception, so ports that start one are left out
    excepted = excepted_ports(args.sdc)
    findings.note(f"left out, under path exceptions: {' '.join(sorted(excepted)) or 'none'}")
    compared = 0
    worst = {}
    for port in sorted((set(flat) & set(view)) - excepted):
        output = flat[port]["direction"] == "output"
        for side, column in (("setup", "late" if output else "setup"), ("hold", "early" if output else "hold")):
            ours, theirs = view[port][column], flat[port][column]
            kind = f"{side} {'arrival' if output else 'slack'}"
            if (ours == "none") != (theirs == "none"):
                findings.fault(f"{port} {kind}: {ours} in the view, {theirs} flat")
                continue
            if ours == "none":
                continue
            compared += 1
            difference = float(ours) - float(theirs)
            if abs(difference) > abs(worst.get(kind, (0.0, None))[0]):
                worst[kind] = (difference, port)
            if abs(difference) > args.tolerance:
                findings.fault(f"{port} {kind}: view {float(ours):.1f} ps, flat {float(theirs):.1f} ps")
    for kind, (difference, port) in sorted(worst.items()):
        findings.note(f"{kind}: largest difference {difference:+.1f} ps at {port}")
    largest = max([abs(difference) for difference, _ in worst.values()] or [0.0])
    return findings.finish(f"{compared} port figures, largest difference {largest:.1f} ps "
                           f"(at most {args.tolerance} ps)")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--libs", nargs="+", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--sdc", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--supply-layers", default="")

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--layer-map", required=True)
    gds.add_argument("--empty", default="(?!)")

    judge = commands.add_parser("compare")
    judge.add_argument("--name", required=True)
    judge.add_argument("--flat", required=True)
    judge.add_argument("--view", required=True)
    judge.add_argument("--sdc", required=True)
    judge.add_argument("--tolerance", type=float, required=True)

    args = parser.parse_args()
    action = {"wrapper": write_wrapper, "pins": check_pins, "gds": check_gds,
              "compare": compare}[args.command]
    sys.exit(action(args) or 0)


if __name__ == "__main__":
    main()
