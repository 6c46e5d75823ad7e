#!/usr/bin/env python3
# ===========================================================================
# check_resets.py - netlist check of reset pins and synchronizers
# ===========================================================================

import argparse
import glob
import gzip
import os
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_HEADER = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
CLEAR_PRESET = re.compile(r"^\s*(clear|preset)\s*:\s*\"([^\"]+)\"")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    directions = {}
    async_pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = CELL_HEADER.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = PIN_HEADER.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = CLEAR_PRESET.match(line)
                if match and cell:
                    expression = match.group(2).strip()
                    active_low = expression.startswith("!")
                    name = expression.lstrip("!").strip("() ")
                    async_pins.setdefault(cell, {})[name] = 1 if active_low else 0
    return directions, async_pins


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    constants = {}
    for net, value in re.findall(r"assign\s+(\S+)\s*=\s*\d*'[bh]([01])\s*;", text):
        constants[net] = int(value)

    instances = []
    drivers = {}
    sinks = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip())
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin, "input")
            if direction == "output":
                drivers[net] = (cell, name, pin)
            else:
                sinks.setdefault(net, []).append((cell, name, pin))
        if cell.startswith("TIEHI"):
            constants[next(iter(pins.values()))] = 1
        elif cell.startswith("TIELO"):
            constants[next(iter(pins.values()))] = 0
    return instances, drivers, sinks, constants


def constant_value(net, constants):
    match = CONSTANT.match(net)
    if match:
        return int(match.group(1))
    return constants.get(net)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_async_pins(instances, async_pins, constants):
    faults = []
    for cell, name, pins in instances:
        for pin, inactive in async_pins.get(cell, {}).items():
            net = pins.get(pin)
            if net is None or constant_value(net, constants) != inactive:
                faults.append(f"{name} ({cell}): asynchronous pin {pin} on {net}")
    return faults


# Follows a reset port through buffers and inverters. Every load must be the
# data pin of a first-stage flop inside that port's synchronizer.
def check_reset_port(port, synchronizer, instances, sinks):
    faults = []
    loads = 0
    nets = [port]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin in sinks.get(net, []):
            if BUFFER_CELL.match(cell):
                for other_pin, other_net in next(p for c, n, p in instances if n == name).items():
                    if other_pin != pin:
                        nets.append(other_net)
                continue
            loads += 1
            first_stage = synchronizer + ".stage1" in name
            if not (first_stage and pin == "D"):
                faults.append(f"{port} reaches pin {pin} of {name} ({cell})")
    if loads == 0:
        faults.append(f"{port} reaches no synchronizer")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the reset structure of a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file or glob (default: the ASAP7 RVT, LVT and SLVT TT views)")
    parser.add_argument("--reset", action="append", default=[],
                        help="PORT=SYNCHRONIZER, for example rst_core_n=u_core_reset_sync")
    arguments = parser.parse_args()

    patterns = arguments.liberty or [
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")]
    paths = sorted(path for pattern in patterns for path in glob.glob(pattern))
    if not paths:
        print("RESETS FAIL no Liberty files found")
        return 1
    if not os.path.exists(arguments.netlist):
        print(f"RESETS FAIL netlist not found: {arguments.netlist}")
        return 1

    directions, async_pins = read_liberty(paths)
    if not async_pins:
        print("RESETS FAIL the Liberty files name no cell with a clear or preset")
        return 1
    instances, drivers, sinks, constants = read_netlist(arguments.netlist, directions)

    faults = check_async_pins(instances, async_pins, constants)
    for setting in arguments.reset:
        port, synchronizer = setting.split("=")
        faults += check_reset_port(port, synchronizer, instances, sinks)

    flops = sum(1 for cell, name, pins in instances if cell.startswith(("DFF", "ASYNC_DFF", "SDF")))
    print(f"{len(instances)} instances, {flops} flops, "
          f"{len(async_pins)} library cells with an asynchronous set or reset")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more")
    print("RESETS FAIL" if faults else "RESETS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
