#!/usr/bin/env python3
# ===========================================================================
# layout_cases.py - routed DEF excerpts for the layout checks
# ===========================================================================

import argparse
import copy
import os

# Die of the flow, keep-out from 148.639 to 172.639 um and 50.464 to 74.464 um
DIE = (267732, 178470)
KEEPOUT = (148639, 50464, 172639, 74464)
ROW_HEIGHT = 270
CORE_MARGIN = 1080

# Cluster of logic west of the keep-out, with its spare group in the middle
ROWS = (200, 220, 240, 260)
COLUMNS = (132000, 134400, 136800, 139200, 141600, 144000)
GROUP_ROW = 230
GROUP_X = 136000
LOGIC_MASTERS = ("INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "AO21x1_ASAP7_75t_SL",
                 "NOR2xp33_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL")
SPARE_CELLS = (("tie", "TIELOx1_ASAP7_75t_R", 162), ("nand2", "NAND2xp33_ASAP7_75t_R", 216),
               ("nor2", "NOR2xp33_ASAP7_75t_R", 216), ("inv", "INVx1_ASAP7_75t_R", 162),
               ("mux", "AO22x1_ASAP7_75t_R", 486), ("aoi22", "AOI22xp33_ASAP7_75t_R", 324),
               ("xor2", "XOR2xp5_ASAP7_75t_R", 486), ("flop0", "SDFHx1_ASAP7_75t_R", 1350),
               ("flop1", "SDFHx1_ASAP7_75t_R", 1350))
SPARE_INPUTS = {"nand2": "A B", "nor2": "A B", "inv": "A", "mux": "A1 A2 B1 B2",
                "aoi22": "A1 A2 B1 B2", "xor2": "A B", "flop0": "D SI", "flop1": "D SI"}


def row_y(row):
    return CORE_MARGIN + row * ROW_HEIGHT


# ---------------------------------------------------------------------------
# Clean excerpt
# ---------------------------------------------------------------------------
def base():
    components = []
    index = 0
    for row in ROWS:
        components.append((f"TAP_{row}", "TAPCELL_ASAP7_75t_R", 130000, row_y(row), "FIXED"))
        for x in COLUMNS:
            master = LOGIC_MASTERS[index % len(LOGIC_MASTERS)]
            components.append((f"u_logic.c_{index}", master, x, row_y(row), "PLACED"))
            index += 1
        components.append((f"FILLER_{row}", "FILLERxp5_ASAP7_75t_R", 146000, row_y(row), "PLACED"))
        components.append((f"DECAP_{row}", "DECAPx1_ASAP7_75t_R", 146100, row_y(row), "PLACED"))
    components.append(("clkbuf_0", "BUFx2_ASAP7_75t_R", 131000, row_y(GROUP_ROW), "PLACED"))
    components.append(("u_logic.gate", "ICGx1_ASAP7_75t_R", 131000, row_y(GROUP_ROW + 4), "PLACED"))
    x = GROUP_X
    for role, master, width in SPARE_CELLS:
        components.append((f"spare_0_{role}", master, x, row_y(GROUP_ROW), "PLACED"))
        x += width

    flops = [name for name, master, *_ in components if master.startswith("SDFH") and name.startswith("u_logic")]
    nets = {
        "clk_core": {"pins": [("PIN", "clk_core"), ("clkbuf_0", "A")], "use": "CLOCK",
                     "route": ["M4 ( 120000 63315 ) ( 131100 63315 ) VIA34_1_2_58_52"]},
        "clk_core_buffered": {
            "pins": [("clkbuf_0", "Y"), ("u_logic.gate", "CLK"), ("spare_0_flop0", "CLK"), ("spare_0_flop1", "CLK")]
            + [(flop, "CLK") for flop in flops[:-1]],
            "use": "CLOCK",
            "route": ["M2 ( 131200 63315 ) ( 145000 63315 ) VIA23_1_3_36_36",
                      "M3 ( 145000 63315 ) ( 145000 71415 )"]},
        "gated_clk": {"pins": [("u_logic.gate", "GCLK"), (flops[-1], "CLK")], "use": "CLOCK",
                      "route": ["M2 ( 131900 64395 ) ( 144500 64395 )"]},
        "scan_en": {"pins": [("PIN", "scan_en"), ("spare_0_flop0", "SE"), ("spare_0_flop1", "SE"),
                             ("u_logic.gate", "SE")], "use": "SIGNAL",
                    "route": ["M4 ( 146000 66000 ) ( 140000 66000 )"]},
        "spare_0_low": {"pins": [("spare_0_tie", "L")]
                        + [(f"spare_0_{role}", pin) for role, pins in SPARE_INPUTS.items() for pin in pins.split()],
                        "use": "SIGNAL", "route": ["M2 ( 136100 63315 ) ( 140600 63315 )"]},
        # Crossbar wire that passes over the keep-out on M5
        "crossbar_0": {"pins": [(flops[0], "QN"), ("u_logic.c_1", "A")], "use": "SIGNAL",
                       "route": ["M2 ( 140000 60615 ) ( 146000 60615 ) VIA23_1_3_36_36",
                                 "M3 ( 146000 60615 ) ( 146000 48000 ) VIA34_1_2_58_52",
                                 "M4 ( 146000 48000 ) ( 160000 48000 ) VIA45_1_2_58_58",
                                 "M5 ( 160000 48000 ) ( 160000 80000 ) VIA45_1_2_58_58",
                                 "M4 ( 160000 80000 ) ( 140000 80000 )"]},
    }

    supplies = {}
    for net, offset in (("VDD", 0), ("VSS", ROW_HEIGHT)):
        wires = []
        for row in ROWS:
            y = row_y(row) + offset
            wires.append(f"M1 18 + SHAPE FOLLOWPIN ( 130000 {y} ) ( {KEEPOUT[0] - 2000} {y} )")
            wires.append(f"M2 18 + SHAPE FOLLOWPIN ( 130000 {y} ) ( {KEEPOUT[0] - 2000} {y} )")
            wires.append(f"M1 0 + SHAPE FOLLOWPIN ( 138000 {y} ) via1_2_720_18_1_20_36_36")
        stripe = 155000 + offset
        wires.append(f"M5 120 + SHAPE STRIPE ( {stripe} {CORE_MARGIN} ) ( {stripe} {DIE[1] - CORE_MARGIN} )")
        supplies[net] = wires

    vias = [
        "via1_2_720_18_1_20_36_36 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 "
        "+ ENCLOSURE 0 0 2 0 + ROWCOL 1 20",
        "VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 )",
        "VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) "
        "+ RECT V3 ( -35 -12 ) ( -17 12 )",
        "VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) "
        "+ RECT V4 ( -41 -12 ) ( -17 12 )",
    ]
    return {"components": components, "nets": nets, "supplies": supplies, "vias": vias, "sections": None}


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
def keepout(design):
    design["nets"]["crossbar_0"]["route"].append("M3 ( 150000 60000 ) ( 150000 65000 ) VIA34_1_2_58_52")
    design["supplies"]["VDD"].append(f"M2 18 + SHAPE FOLLOWPIN ( {KEEPOUT[0] - 2000} 62370 ) ( 175000 62370 )")


def slvt(design):
    design["components"] = [(name, master.replace("_R", "_SL") if name.startswith("u_logic.c_") and index % 2 else master,
                             x, y, status) for index, (name, master, x, y, status) in enumerate(design["components"])]


def spare_share(design):
    for index in range(420):
        row = 202 + index // 60
        design["components"].append((f"u_fill_logic.c_{index}", "INVx1_ASAP7_75t_R",
                                     132000 + 216 * (index % 60), row_y(row), "PLACED"))


def spare_group(design):
    design["components"] = [entry for entry in design["components"] if entry[0] != "spare_0_xor2"]
    design["nets"]["spare_0_low"]["pins"] = [pin for pin in design["nets"]["spare_0_low"]["pins"]
                                            if pin[0] != "spare_0_xor2"]


def spare_clock(design):
    nets = design["nets"]
    nets["clk_core_buffered"]["pins"].remove(("spare_0_flop1", "CLK"))
    nets["gated_clk"]["pins"].append(("spare_0_flop1", "CLK"))


def spare_reach(design):
    design["components"].append(("u_logic.far", "INVx1_ASAP7_75t_R", 100000, row_y(120), "PLACED"))


def missing(design):
    design["sections"] = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS")


CASES = [
    ("good", "excerpt that meets every layout target", None),
    ("keepout", "M3 wire, M3 to M4 via and M2 rail in the keep-out", keepout),
    ("slvt", "half of the logic on SLVT cells", slvt),
    ("spare_share", "one spare group among 470 cells", spare_share),
    ("spare_group", "spare group without its XOR2", spare_group),
    ("spare_clock", "spare flop behind a clock gate", spare_clock),
    ("spare_reach", "cell 40 um from the spare group", spare_reach),
    ("missing", "routed excerpt without its SPECIALNETS section", missing),
]


# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------
def write_def(path, title, design):
    sections = design["sections"] or ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
    lines = [
        "# " + "=" * 75,
        f"# {os.path.basename(path)} - {title}",
        "# " + "=" * 75,
        "",
        "# Written by scripts/layout_cases.py.",
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN elnath_tmu ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
    ]
    if "VIAS" in sections:
        lines.append(f"VIAS {len(design['vias'])} ;")
        lines += [f"    - {via} ;" for via in design["vias"]]
        lines.append("END VIAS")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, master, x, y, status in design["components"]:
        orientation = "FS" if (y - CORE_MARGIN) // ROW_HEIGHT % 2 else "N"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines += [
        "PINS 2 ;",
        "    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL",
        "      + PORT",
        "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
        "        + PLACED ( 42 63315 ) N ;",
        "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL",
        "      + PORT",
        "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
        f"        + PLACED ( {DIE[0] - 42} 66000 ) N ;",
        "END PINS",
        "BLOCKAGES 5 ;",
    ]
    lines += [f"    - LAYER M{layer} RECT ( {KEEPOUT[0]} {KEEPOUT[1]} ) ( {KEEPOUT[2]} {KEEPOUT[3]} ) ;"
              for layer in range(1, 5)]
    lines.append(f"    - PLACEMENT RECT ( {KEEPOUT[0]} {KEEPOUT[1]} ) ( {KEEPOUT[2]} {KEEPOUT[3]} ) ;")
    lines.append("END BLOCKAGES")
    if "SPECIALNETS" in sections:
        lines.append(f"SPECIALNETS {len(design['supplies'])} ;")
        for net, wires in design["supplies"].items():
            use = "POWER" if net == "VDD" else "GROUND"
            lines.append(f"    - {net} ( * {net} ) + USE {use}")
            lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}" for index, wire in enumerate(wires)]
            lines[-1] += " ;"
        lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for net, body in design["nets"].items():
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in body["pins"]))
        lines.append(f"      + USE {body['use']}")
        lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}" for index, wire in enumerate(body["route"])]
        lines[-1] += " ;"
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/layout")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, title, fault in CASES:
        design = base()
        if fault:
            design = copy.deepcopy(design)
            fault(design)
        write_def(os.path.join(arguments.out, f"{name}.def"), title, design)


if __name__ == "__main__":
    main()
