#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py - floorplan, pin, macro and scan targets
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# Floorplan and scan targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
KEEPOUT_SIZE = 24.0
KEEPOUT_CENTRE = (0.60, 0.35)
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
PIN_EDGES = {
    "west": ("sc_*", "clk_core", "rst_core_n"),
    "north": ("l2_*",),
    "east": ("ring_*", "clk_ring", "rst_ring_n", "scan_*"),
}
BANK = "fakeram_256x128"
MACRO_COUNTS = {BANK: 8, "fakeram7_64x28": 8, "fakeregfile_128x64": 3}
MIN_CHANNEL = 8.0
PLAIN_FLOPS = re.compile(r"^DFFHQ")

# DEF orientations that mirror x, and those that mirror y
MIRROR_X = {"S", "FN"}
MIRROR_Y = {"S", "FS"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            directions = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))]
                pins[pin.group(1)] = rects
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "directions": directions,
            }
    return masters


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as file:
        return parse_def(file.read())


def parse_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for entry in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({
            "name": match.group(1),
            "master": match.group(2),
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "N",
        })

    pins = []
    for entry in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or re.search(r"USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({
            "name": match.group(1),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        })

    blockages = []
    for entry in def_section(text, "BLOCKAGES").split(";"):
        match = re.search(r"- (PLACEMENT|LAYER (\S+)).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            rect = [float(value) / units for value in match.groups()[2:]]
            blockages.append({"layer": match.group(2) or "PLACEMENT", "rect": rect,
                              "soft": "+ SOFT" in entry})
    return {"units": units, "die": die, "components": components, "pins": pins, "blockages": blockages}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def outline(component, masters):
    master = masters[component["master"]]
    return (component["x"], component["y"],
            component["x"] + master["width"], component["y"] + master["height"])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(component, master):
    # Edge of the macro that holds its signal pins, after orientation
    rects = [rect for pin in master["pins"].values() for rect in pin]
    left = min(rect[0] for rect in rects)
    right = max(rect[2] for rect in rects)
    edge = "west" if left < master["width"] - right else "east"
    if component["orient"] in MIRROR_X:
        edge = "east" if edge == "west" else "west"
    return edge


def bank_number(name):
    numbers = re.findall(r"\d+", name.split("u_readout", 1)[-1])
    return int(numbers[0]) if len(numbers) == 1 else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check_utilization(context):
    floorplan, masters, settings = context["floorplan"], context["masters"], context["settings"]
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = floorplan["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in floorplan["components"] if masters[c["master"]]["class"] != "CORE WELLTAP")
    utilization = area / core
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    ok = ok and abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-6
    return ok, f"{100 * utilization:.1f}% of the core at floorplan, target {100 * UTILIZATION:.0f}%"


def check_aspect(context):
    x0, y0, x1, y1 = context["placed"]["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    ok = width > height and abs(aspect - ASPECT) <= ASPECT_TOLERANCE
    return ok, f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1"


def check_keepout(context):
    placed, masters = context["placed"], context["masters"]
    x0, y0, x1, y1 = placed["die"]
    cx = x0 + KEEPOUT_CENTRE[0] * (x1 - x0)
    cy = y0 + KEEPOUT_CENTRE[1] * (y1 - y0)
    half = KEEPOUT_SIZE / 2
    target = (cx - half, cy - half, cx + half, cy + half)

    def matches(rect):
        return all(abs(a - b) <= 0.01 for a, b in zip(rect, target))

    faults = []
    if not any(b["layer"] == "PLACEMENT" and not b["soft"] and matches(b["rect"])
               for b in placed["blockages"]):
        faults.append("no placement blockage")
    for layer in KEEPOUT_LAYERS:
        if not any(b["layer"] == layer and matches(b["rect"]) for b in placed["blockages"]):
            faults.append(f"no {layer} obstruction")
    inside = [c["name"] for c in placed["components"]
              if c["placed"] and overlaps(outline(c, masters), target)]
    if inside:
        faults.append(f"{len(inside)} cells inside, first {inside[0]}")
    detail = "; ".join(faults) if faults else "blockage and M1 to M4 obstructions, no cell inside"
    return not faults, f"{KEEPOUT_SIZE:.0f} um square at ({cx:.2f}, {cy:.2f}): {detail}"


def check_pins(context):
    placed = context["placed"]
    x0, y0, x1, y1 = placed["die"]
    layers = {context["settings"]["pin_layer_horizontal"], context["settings"]["pin_layer_vertical"]}
    faults = []
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}
    for pin in placed["pins"]:
        if pin["x"] is None:
            faults.append(f"{pin['name']} not placed")
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                     "south": pin["y"] - y0, "north": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        counts[edge] += 1
        wanted = [side for side, patterns in PIN_EDGES.items()
                  if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if not wanted:
            faults.append(f"{pin['name']} has no edge")
        elif edge != wanted[0]:
            faults.append(f"{pin['name']} on the {edge} edge, not {wanted[0]}")
        if pin["layer"] not in layers:
            faults.append(f"{pin['name']} on {pin['layer']}")
    for side, patterns in PIN_EDGES.items():
        if context["settings"][f"pins_{side}"].split() != list(patterns):
            faults.append(f"settings pins_{side} differ from the target")
    summary = ", ".join(f"{side} {count}" for side, count in counts.items())
    detail = summary if not faults else f"{summary}; {len(faults)} faults, first {faults[0]}"
    return not faults, detail


def check_macros(context):
    placed, masters = context["placed"], context["masters"]
    macros = [c for c in placed["components"] if masters[c["master"]]["class"].startswith("BLOCK")]
    faults = []
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for c in macros if c["master"] == master)
        if found != count:
            faults.append(f"{found} {master}, expected {count}")

    # Banks flipped, so that rd_out is in the upper half
    banks = [c for c in macros if c["master"] == BANK]
    for bank in banks:
        master = masters[BANK]
        rd_out = [(r[1] + r[3]) / 2 for name, rects in master["pins"].items()
                  if name.startswith("rd_out") for r in rects]
        middle = sum(rd_out) / len(rd_out)
        if bank["orient"] in MIRROR_Y:
            middle = master["height"] - middle
        if middle < master["height"] / 2:
            faults.append(f"{bank['name']} at {bank['orient']} has rd_out at the bottom")

    # One row on the south edge, bank b at position b from the west
    margin = float(context["settings"]["core_margin"])
    core_bottom = placed["die"][1] + margin
    if any(abs(bank["y"] - core_bottom) > float(context["settings"]["macro_halo"]) for bank in banks):
        faults.append("banks not in one row on the south core edge")
    order = [bank_number(bank["name"]) for bank in sorted(banks, key=lambda c: c["x"])]
    if order != list(range(len(banks))):
        faults.append(f"bank numbers from west to east are {order}")

    # Pin edges face a channel: nothing within MIN_CHANNEL on that side
    x0, y0, x1, y1 = placed["die"]
    # Soft blockages keep global placement out of the channels and face the
    # pins on purpose, so only hard ones count here
    keepouts = [b["rect"] for b in placed["blockages"] if b["layer"] == "PLACEMENT" and not b["soft"]]
    for macro in macros:
        box = outline(macro, masters)
        edge = pin_edge(macro, masters[macro["master"]])
        if edge == "east":
            band = (box[2], box[1], box[2] + MIN_CHANNEL, box[3])
        else:
            band = (box[0] - MIN_CHANNEL, box[1], box[0], box[3])
        blocked = [o["name"] for o in macros if o is not macro and overlaps(band, outline(o, masters))]
        blocked += ["keep-out" for rect in keepouts if overlaps(band, rect)]
        if band[0] < x0 or band[2] > x1:
            blocked.append("die edge")
        if blocked:
            faults.append(f"{macro['name']} pins face {blocked[0]} within {MIN_CHANNEL} um")
    detail = f"{len(macros)} macros, banks flipped, pins into channels"
    return not faults, detail if not faults else f"{len(faults)} faults, first {faults[0]}"


def check_scan(context):
    plain = [c for c in context["placed"]["components"] if PLAIN_FLOPS.match(c["master"])]
    scan = sum(1 for c in context["placed"]["components"] if c["master"].startswith("SDFH"))
    detail = f"{scan} SDFH, {len(plain)} plain DFFHQ flops"
    if plain:
        detail += f", first {plain[0]['name']}"
    return not plain, detail


def check_layers(context):
    limits = context["limits"]
    top = int(limits["routing"]["top_layer"].lstrip("M"))
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(layer.lstrip("M")) for layer in context["settings"][key].split("-"))
        if low < 1 or high > top:
            faults.append(f"{key} {context['settings'][key]}")
    detail = f"signal {context['settings']['signal_layers']}, clock {context['settings']['clock_layers']}"
    detail += f", limit M1 to M{top}"
    return not faults, detail if not faults else f"{detail}; beyond the limit: {', '.join(faults)}"


CHECKS = [
    ("utilization", check_utilization),
    ("aspect", check_aspect),
    ("keep-out", check_keepout),
    ("pins", check_pins),
    ("macros", check_macros),
    ("scan", check_scan),
    ("routing layers", check_layers),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--limits", default="signoff/elnath_tmu.limits.toml")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    context = {}
    loaders = {
        "settings": lambda: read_settings(arguments.settings),
        "limits": lambda: tomllib.load(open(arguments.limits, "rb")),
        "masters": lambda: read_lef([os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
                                     if name.endswith(".lef") and "tech" not in name]),
        "floorplan": lambda: read_def(arguments.floorplan),
        "placed": lambda: read_def(arguments.placed),
    }
    results = []
    for key, load in loaders.items():
        try:
            context[key] = load()
        except Exception as error:
            print(f"FAIL  {'read ' + key:<16} {error}")
            results.append(False)

    # A check whose input could not be read fails with the reason
    for name, check in CHECKS:
        try:
            ok, detail = check(context)
        except KeyError as error:
            ok, detail = False, f"could not run: {error.args[0]} not read"
        except Exception as error:
            ok, detail = False, f"could not run: {type(error).__name__} {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")
        results.append(ok)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
