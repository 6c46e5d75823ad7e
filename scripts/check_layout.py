#!/usr/bin/env python3
# ===========================================================================
# check_layout.py - keep-out wiring, SLVT share and spare targets
# ===========================================================================

import argparse
import os
import re
import sys

from check_floorplan import KEEPOUT_CENTRE, KEEPOUT_LAYERS, KEEPOUT_SIZE, overlaps, parse_def, read_lef

# Layout targets
SLVT_SHARE = 0.35
SPARE_SHARE = 0.02
SPARE_REACH = 25.0
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
SPARE_ROLES = {
    "nand2": "NAND2",
    "nor2": "NOR2",
    "inv": "INV",
    "mux": "AO22",
    "aoi22": "AOI22",
    "xor2": "XOR2",
    "flop0": "SDFH",
    "flop1": "SDFH",
}
SPARE_TIE = "tie"
CLOCK_PORTS = ("clk_core", "clk_ring")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")

TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_tech(path):
    with open(path) as file:
        text = re.sub(r"#.*", "", file.read())
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        if re.search(r"TYPE ROUTING", match.group(2)) and width:
            widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        vias[match.group(1)] = shapes
    return {"widths": widths, "vias": vias}


def section(text, name, required=True):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        if required:
            raise ValueError(f"no {name} section")
        return ""
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ValueError(f"{name} section has no end")
    return text[start.end():end]


def entries(body):
    for entry in body.split(";"):
        tokens = TOKEN.findall(entry)
        if tokens and tokens[0] == "-":
            yield tokens


def read_def_vias(body, units, tech):
    # Vias of the DEF in DEF units, then the technology's fixed vias
    vias = {name: [(layer, *(round(value * units) for value in rect)) for layer, *rect in shapes]
            for name, shapes in tech["vias"].items()}
    for tokens in entries(body):
        name = tokens[1]
        words = [token for token in tokens[2:] if token not in "()"]
        shapes = []
        if "VIARULE" in words:
            value = {}
            position = 0
            while position < len(words):
                if words[position] == "+":
                    key = words[position + 1]
                    count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                    if count is None:
                        raise ValueError(f"via {name}: unknown field {key}")
                    value[key] = words[position + 2:position + 2 + count]
                    position += 2 + count
                else:
                    raise ValueError(f"via {name}: unexpected {words[position]}")
            rows, columns = (int(number) for number in value.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(number) for number in value["CUTSIZE"])
            space_x, space_y = (int(number) for number in value["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(number) for number in value["ENCLOSURE"])
            origin_x, origin_y = (int(number) for number in value.get("ORIGIN", ["0", "0"]))
            offsets = [int(number) for number in value.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = value["LAYERS"]
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (cut, 0, 0, 0, 0),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + offset_x
                y = origin_y + offset_y
                shapes.append((layer, x - half_x - enclosure_x, y - half_y - enclosure_y,
                               x + half_x + enclosure_x, y + half_y + enclosure_y))
        else:
            position = 0
            while position < len(words):
                if words[position:position + 2] == ["+", "RECT"]:
                    layer = words[position + 2]
                    x1, y1, x2, y2 = (int(number) for number in words[position + 3:position + 7])
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    position += 7
                elif words[position:position + 2] == ["+", "POLYGON"]:
                    layer = words[position + 2]
                    end = position + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    points = [int(number) for number in words[position + 3:end]]
                    shapes.append((layer, min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
                    position = end
                else:
                    raise ValueError(f"via {name}: unexpected {words[position]}")
        if not shapes:
            raise ValueError(f"via {name} has no shapes")
        vias[name] = shapes
    return vias


def read_rules(body):
    rules = {}
    for tokens in entries(body):
        widths = {}
        for position, token in enumerate(tokens):
            if token == "LAYER" and tokens[position + 2] == "WIDTH":
                widths[tokens[position + 1]] = int(tokens[position + 3])
        rules[tokens[1]] = widths
    return rules


def read_layout(path, tech):
    with open(path) as file:
        text = re.sub(r"(?m)^\s*#.*$", "", file.read())
    layout = parse_def(text)
    units = layout["units"]
    if not re.search(r"^COMPONENTS \d+ ;", text, re.M):
        raise ValueError("no COMPONENTS section")
    layout["vias"] = read_def_vias(section(text, "VIAS", required=False), units, tech)
    layout["rules"] = read_rules(section(text, "NONDEFAULTRULES", required=False))
    layout["widths"] = {layer: round(width * units) for layer, width in tech["widths"].items()}
    layout["nets"] = section(text, "NETS")
    layout["specialnets"] = section(text, "SPECIALNETS")
    layout["fills"] = section(text, "FILLS", required=False)
    layout["port_directions"] = dict(re.findall(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section(text, "PINS")))
    return layout


# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
def via_shapes(via, orientation, x, y):
    transform = ORIENTATIONS[orientation]
    for layer, x1, y1, x2, y2 in via:
        corners = [transform(x1, y1), transform(x2, y2)]
        xs = [corner[0] for corner in corners]
        ys = [corner[1] for corner in corners]
        yield layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)


def segment_shape(start, end, width, default_extension):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    extension1 = default_extension if extension1 is None else extension1
    extension2 = default_extension if extension2 is None else extension2
    half = width / 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        return x1 - extension1, y1 - half, x2 + extension2, y1 + half
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        return x1 - half, y1 - extension1, x1 + half, y2 + extension2
    reach = half + max(extension1, extension2)
    return min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach


def walk_wiring(tokens, special, layout, visit):
    # Regular wires extend half their width past each point unless an
    # extension is given. OpenROAD writes special wires with exact ends.
    vias = layout["vias"]
    rule = None
    if "NONDEFAULTRULE" in tokens:
        name = tokens[tokens.index("NONDEFAULTRULE") + 1]
        if name not in layout["rules"]:
            raise ValueError(f"nondefault rule {name} not defined")
        rule = layout["rules"][name]

    def default_width(layer):
        if rule and layer in rule:
            return rule[layer]
        if layer not in layout["widths"]:
            raise ValueError(f"layer {layer} has no width")
        return layout["widths"][layer]

    def point(position):
        close = tokens.index(")", position)
        values = tokens[position + 1:close]
        if len(values) < 2 or ("*" in values[:2] and last is None):
            raise ValueError(f"bad point {' '.join(values)}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y, int(values[2]) if len(values) > 2 else None), close + 1

    layer = None
    width = 0
    last = None
    virtual = False
    position = tokens.index("+") if "+" in tokens else len(tokens)
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ROUTE_STARTS + ("SHIELD",) or token == "NEW":
            position += 1 if token == "NEW" else 2
            if tokens[position - 1] == "SHIELD":
                position += 1
            last = None
            if tokens[position] == "+":
                layer = None
                continue
            layer = tokens[position]
            position += 1
            if special:
                width = int(tokens[position])
                position += 1
            else:
                width = default_width(layer)
        elif token == "+":
            key = tokens[position + 1]
            position += 2
            if key in ("SHAPE", "STYLE", "MASK"):
                position += 1
            elif key == "RECT":
                shape_layer = tokens[position]
                first, position = point(position + 1)
                second, position = point(position)
                visit(shape_layer, min(first[0], second[0]), min(first[1], second[1]),
                      max(first[0], second[0]), max(first[1], second[1]))
            elif key == "POLYGON":
                shape_layer = tokens[position]
                position += 1
                points = []
                while position < len(tokens) and tokens[position] == "(":
                    corner, position = point(position)
                    points.append(corner)
                visit(shape_layer, min(p[0] for p in points), min(p[1] for p in points),
                      max(p[0] for p in points), max(p[1] for p in points))
            elif key == "VIA":
                name = tokens[position]
                if name not in vias:
                    raise ValueError(f"via {name} not defined")
                position += 1
                orientation = "N"
                if tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                while position < len(tokens) and tokens[position] == "(":
                    corner, position = point(position)
                    for shape in via_shapes(vias[name], orientation, corner[0], corner[1]):
                        visit(*shape)
            else:
                # Options that carry no wiring, up to the next one
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
                layer = None
                last = None
        elif layer is None:
            raise ValueError(f"{token} outside a route")
        elif token == "(":
            current, position = point(position)
            if last is not None and not virtual:
                visit(layer, *segment_shape(last, current, width, 0 if special else width / 2))
            last = current
            virtual = False
        elif token == "VIRTUAL":
            virtual = True
            position += 1
        elif token == "MASK":
            position += 2
        elif token == "TAPER":
            position += 1
        elif token in ("TAPERRULE", "STYLE"):
            position += 2
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
            visit(layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                  last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
            position = close + 1
        else:
            if token not in vias:
                raise ValueError(f"via {token} not defined")
            if last is None:
                raise ValueError(f"via {token} without a point")
            position += 1
            orientation = "N"
            if position < len(tokens) and tokens[position] in ORIENTATIONS:
                orientation = tokens[position]
                position += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if tokens[position:position + 1] == ["DO"]:
                columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                position += 7
            via_layers = set()
            for column in range(columns):
                for row in range(rows):
                    for shape in via_shapes(vias[token], orientation,
                                            last[0] + column * step_x, last[1] + row * step_y):
                        via_layers.add(shape[0])
                        visit(*shape)

            # The route goes on in the via's other metal layer
            others = [name for name in via_layers if name != layer and name in layout["widths"]]
            if layer in via_layers and len(others) == 1:
                layer = others[0]
                if not special:
                    width = default_width(layer)


def read_connections(layout):
    net_pins = {}
    for tokens in entries(layout["nets"]):
        end = tokens.index("+") if "+" in tokens else len(tokens)
        pins = []
        position = 2
        while position < end:
            if tokens[position] == "(":
                close = tokens.index(")", position)
                pins.append((tokens[position + 1], tokens[position + 2]))
                position = close + 1
            else:
                position += 1
        net_pins[tokens[1]] = pins
    pin_net = {pin: net for net, pins in net_pins.items() for pin in pins}
    return net_pins, pin_net


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def keepout_box(layout):
    x0, y0, x1, y1 = (value * layout["units"] for value in layout["die"])
    centre_x = x0 + KEEPOUT_CENTRE[0] * (x1 - x0)
    centre_y = y0 + KEEPOUT_CENTRE[1] * (y1 - y0)
    half = KEEPOUT_SIZE * layout["units"] / 2
    return centre_x - half, centre_y - half, centre_x + half, centre_y + half


def check_keepout_wiring(context):
    layout, stage = context["layout"], context["stage"]
    box = keepout_box(layout)
    counts = {"NETS": 0, "SPECIALNETS": 0, "FILLS": 0}
    inside = []

    for source, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in entries(layout[source.lower()]):
            def visit(layer, x1, y1, x2, y2, net=tokens[1], source=source):
                counts[source] += 1
                if layer in KEEPOUT_LAYERS and overlaps((x1, y1, x2, y2), box):
                    inside.append(f"{net} {layer} at ({x1 / layout['units']:.3f}, {y1 / layout['units']:.3f})")
            walk_wiring(tokens, special, layout, visit)

    for tokens in entries(layout["fills"]):
        words = [token for token in tokens if token not in "()"]
        while "MASK" in words:
            del words[words.index("MASK"):words.index("MASK") + 2]
        if words[1] == "VIA":
            if words[2] not in layout["vias"]:
                raise ValueError(f"fill via {words[2]} not defined")
            numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
            for x, y in zip(numbers[0::2], numbers[1::2]):
                for layer, *shape in via_shapes(layout["vias"][words[2]], "N", x, y):
                    counts["FILLS"] += 1
                    if layer in KEEPOUT_LAYERS and overlaps(shape, box):
                        inside.append(f"fill via {words[2]} at ({x / layout['units']:.3f}, {y / layout['units']:.3f})")
            continue
        for position, word in enumerate(words):
            if word not in ("RECT", "POLYGON"):
                continue
            end = position + 1
            while end < len(words) and re.fullmatch(r"-?\d+", words[end]):
                end += 1
            numbers = [int(number) for number in words[position + 1:end]]
            shape = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            counts["FILLS"] += 1
            if words[1] == "LAYER" and words[2] in KEEPOUT_LAYERS and overlaps(shape, box):
                inside.append(f"fill {words[2]} at ({shape[0] / layout['units']:.3f}, {shape[1] / layout['units']:.3f})")

    detail = f"{counts['NETS']} signal and {counts['SPECIALNETS']} supply shapes"
    if counts["FILLS"]:
        detail += f" and {counts['FILLS']} fill shapes"
    faults = []
    if stage == "routed" and counts["NETS"] == 0:
        faults.append("the NETS section holds no routing")
    if counts["SPECIALNETS"] == 0:
        faults.append("the SPECIALNETS section holds no routing")
    if inside:
        faults.append(f"{len(inside)} on M1 to M4 inside the keep-out, first {inside[0]}")
    if faults:
        return False, f"{detail}; {'; '.join(faults)}"
    if stage == "placed":
        detail += " (placed, signal nets not routed yet)"
    return True, f"{detail}, none on M1 to M4 inside the keep-out"


def standard_cells(context):
    masters = context["masters"]
    cells = []
    for component in context["layout"]["components"]:
        kind = masters[component["master"]]["class"]
        if kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
            cells.append(component)
    return cells


def check_slvt(context):
    cells = standard_cells(context)
    slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
    share = slvt / len(cells)
    detail = f"{slvt} of {len(cells)} standard cells ({100 * share:.1f}%), taps, fill and decap not counted"
    return share <= SLVT_SHARE, f"{detail}, limit {100 * SLVT_SHARE:.0f}%"


def spare_groups(context):
    groups = {}
    for component in context["layout"]["components"]:
        match = SPARE_NAME.match(component["name"])
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return groups


def check_spare_share(context):
    masters = context["masters"]
    instances = [component for component in context["layout"]["components"]
                 if masters[component["master"]]["class"] not in PHYSICAL_CLASSES]
    spares = sum(1 for group in spare_groups(context).values() for role in group if role in SPARE_ROLES)
    share = spares / len(instances)
    detail = (f"{spares} spare gates and flops of {len(instances)} instances ({100 * share:.2f}%), "
              f"macros and tie cells counted as instances, taps, fill and decap not")
    return share >= SPARE_SHARE, f"{detail}, target {100 * SPARE_SHARE:.0f}%"


def clock_source(name, context):
    # Follows the clock pin back through buffers and inverters
    layout, masters = context["layout"], context["masters"]
    net_pins, pin_net = context["connections"]
    by_name = context["by_name"]
    net = pin_net.get((name, "CLK"))
    for _ in range(64):
        if net is None:
            return None, "clock pin unconnected"
        drivers = []
        for instance, pin in net_pins[net]:
            if instance == "PIN":
                if layout["port_directions"].get(pin) == "INPUT":
                    drivers.append((instance, pin))
            elif masters[by_name[instance]["master"]]["directions"].get(pin) == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            return None, f"clock net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin in CLOCK_PORTS:
                return net, pin
            return None, f"clock from port {pin}"
        master = by_name[instance]["master"]
        if CLOCK_GATE.match(master):
            return None, f"clock gated by {instance}"
        if not CLOCK_BUFFER.match(master):
            return None, f"clock driven by {instance} ({master})"
        inputs = [name for name, direction in masters[master]["directions"].items() if direction == "INPUT"]
        net = pin_net.get((instance, inputs[0]))
    return None, "clock path longer than 64 buffers"


def check_spare_groups(context):
    groups = spare_groups(context)
    if not groups:
        return False, "no spare groups"
    net_pins, pin_net = context["connections"]
    faults = []
    ports = {}
    for number, group in sorted(groups.items()):
        for role, prefix in SPARE_ROLES.items():
            if role not in group:
                faults.append(f"group {number} has no {role}")
            elif not re.match(rf"^{prefix}x", group[role]["master"]):
                faults.append(f"group {number} {role} is {group[role]['master']}")
        for role in set(group) - set(SPARE_ROLES) - {SPARE_TIE}:
            faults.append(f"group {number} has an unknown cell {role}")

        # Flops on free-running leaves that already clock other registers
        for role in ("flop0", "flop1"):
            if role not in group:
                continue
            name = group[role]["name"]
            leaf, source = clock_source(name, context)
            if leaf is None:
                faults.append(f"{name}: {source}")
                continue
            ports[source] = ports.get(source, 0) + 1
            sinks = [instance for instance, pin in net_pins[pin_net[(name, "CLK")]]
                     if instance != "PIN" and not SPARE_NAME.match(instance)
                     and context["masters"][context["by_name"][instance]["master"]]["directions"].get(pin) == "INPUT"]
            if not sinks:
                faults.append(f"{name}: clock net clocks no other register")
    clocks = ", ".join(f"{count} flops on {port}" for port, count in sorted(ports.items()))
    detail = f"{len(groups)} groups of {len(SPARE_ROLES)} cells and a tie, {clocks or 'no clocked flops'}"
    if faults:
        return False, f"{detail}; faults {len(faults)}, first {faults[0]}"
    return True, f"{detail}, all on free-running leaves"


def check_spare_reach(context):
    masters = context["masters"]
    units = context["layout"]["units"]
    groups = spare_groups(context)
    if not groups:
        return False, "no spare groups"

    # Group centre: middle of the box around its cells
    centres = []
    for group in groups.values():
        boxes = [(c["x"], c["y"], c["x"] + masters[c["master"]]["width"], c["y"] + masters[c["master"]]["height"])
                 for c in group.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    bins = {}
    for centre in centres:
        bins.setdefault((int(centre[0] // SPARE_REACH), int(centre[1] // SPARE_REACH)), []).append(centre)

    unplaced = 0
    farthest = (0.0, None)
    for cell in standard_cells(context):
        if SPARE_NAME.match(cell["name"]):
            continue
        if not cell["placed"]:
            unplaced += 1
            continue
        master = masters[cell["master"]]
        x = cell["x"] + master["width"] / 2
        y = cell["y"] + master["height"] / 2
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        near = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1) for centre in bins.get((column + dx, row + dy), [])]
        distance = min((abs(cx - x) + abs(cy - y) for cx, cy in near), default=float("inf"))
        if distance > SPARE_REACH:
            distance = min(abs(cx - x) + abs(cy - y) for cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, cell["name"])
    detail = f"farthest cell {farthest[0]:.1f} um from a group centre (Manhattan)"
    if farthest[1]:
        detail += f", {farthest[1]}"
    if unplaced:
        return False, f"{detail}; {unplaced} cells not placed"
    return farthest[0] <= SPARE_REACH, f"{detail}, limit {SPARE_REACH:.0f} um"


CHECKS = [
    ("keep-out wiring", check_keepout_wiring),
    ("slvt share", check_slvt),
    ("spare share", check_spare_share),
    ("spare groups", check_spare_groups),
    ("spare reach", check_spare_reach),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, or placed with --stage placed")
    parser.add_argument("--stage", choices=("routed", "placed"), default="routed")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    context = {"stage": arguments.stage}
    lef_names = sorted(os.listdir(arguments.lef_dir)) if os.path.isdir(arguments.lef_dir) else []
    tech = [os.path.join(arguments.lef_dir, name) for name in lef_names if name.endswith(".lef") and "tech" in name]
    loaders = {
        "tech": lambda: read_tech(tech[0]),
        "masters": lambda: read_lef([os.path.join(arguments.lef_dir, name) for name in lef_names
                                     if name.endswith(".lef") and "tech" not in name]),
        "layout": lambda: read_layout(arguments.layout, context["tech"]),
        "connections": lambda: read_connections(context["layout"]),
        "by_name": lambda: {component["name"]: component for component in context["layout"]["components"]},
    }
    results = []
    for key, load in loaders.items():
        try:
            context[key] = load()
        except KeyError as error:
            if error.args[0] not in loaders:
                print(f"FAIL  {'read ' + key:<16} KeyError {error}")
                results.append(False)
        except Exception as error:
            print(f"FAIL  {'read ' + key:<16} {type(error).__name__} {error}")
            results.append(False)

    # A check whose input could not be read fails with the reason
    for name, check in CHECKS:
        try:
            ok, detail = check(context)
        except KeyError as error:
            ok, detail = False, f"could not run: {error.args[0]} not read or not known"
        except Exception as error:
            ok, detail = False, f"could not run: {type(error).__name__} {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")
        results.append(ok)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
