#!/usr/bin/env python3
# ===========================================================================
# scan_bench.py - chain include and faults for tmu_scan_tb
# ===========================================================================

import argparse
import json
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(odb_name):
    """Instance name as write_verilog spells it."""
    name = re.sub(r"\\(.)", r"\1", odb_name)
    if PLAIN_NAME.match(name):
        return name
    return "\\" + name + " "


def read_faults(path):
    faults = {"swap": [], "cut": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in faults or len(words) != 3:
                sys.exit(f"{path}:{number}: expected 'swap CHAIN POSITION' or 'cut CHAIN POSITION'")
            faults[words[0]].append((int(words[1]), int(words[2])))
    return faults


def apply_swaps(chains, swaps):
    for chain, position in swaps:
        flops = chains[chain]["flops"]
        if position + 1 >= len(flops):
            sys.exit(f"chain {chain} has no flop at position {position + 1}")
        flops[position], flops[position + 1] = flops[position + 1], flops[position]


# SI of one flop is tied low in a copy of the netlist
def cut_netlist(text, chains, cuts):
    for chain, position in cuts:
        flops = chains[chain]["flops"]
        if position >= len(flops):
            sys.exit(f"chain {chain} has no flop at position {position}")
        name = verilog_name(flops[position])
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if not match:
            sys.exit(f"instance {name} is not in the netlist")
        end = text.index(";", match.end())
        pin = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)")
        found = pin.search(text, match.end(), end)
        if not found:
            sys.exit(f"instance {name} has no SI connection")
        text = text[:found.start()] + ".SI(1'b0)" + text[found.end():]
    return text


def write_include(path, chains):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        "// Written by scripts/scan_bench.py from the chain description",
        "",
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "",
    ]
    for key, values in (
        ("chain_length", [len(chain["flops"]) for chain in chains]),
        ("chain_inverted", [chain["inversions"] % 2 for chain in chains]),
        ("chain_on_ring", [int(chain["clock"] == "clk_ring") for chain in chains]),
    ):
        lines.append(f"function automatic int {key}(int chain);")
        lines.append("  case (chain)")
        for index, value in enumerate(values):
            lines.append(f"    {index}: return {value};")
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")

    # Position k of a chain is bit k of its state word
    for index, chain in enumerate(chains):
        pad = longest - len(chain["flops"])
        lines.append(f"wire [MAX_LENGTH-1:0] state_{index} = {{")
        if pad:
            lines.append(f"  {pad}'b0,")
        references = [f"  dut.{verilog_name(flop)}.QN" for flop in reversed(chain["flops"])]
        lines.append(",\n".join(references))
        lines.append("};")
        lines.append("")

    lines.append("function automatic logic [MAX_LENGTH-1:0] chain_state(int chain);")
    lines.append("  case (chain)")
    for index in range(len(chains)):
        lines.append(f"    {index}: return state_{index};")
    lines.append("    default: return '0;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain description (JSON) from scan.tcl")
    parser.add_argument("include", help="include file to write")
    parser.add_argument("--faults", help="faults to apply: swap or cut, chain, position")
    parser.add_argument("--netlist", help="netlist to copy with the cuts applied")
    parser.add_argument("--netlist-out", help="where the cut netlist goes")
    args = parser.parse_args()

    with open(args.chains) as file:
        chains = json.load(file)["chains"]
    for index, chain in enumerate(chains):
        if chain["chain"] != index or chain["length"] != len(chain["flops"]):
            sys.exit(f"{args.chains}: chain {index} is out of order or miscounted")

    faults = read_faults(args.faults) if args.faults else {"swap": [], "cut": []}
    if faults["cut"]:
        if not (args.netlist and args.netlist_out):
            sys.exit("a cut needs --netlist and --netlist-out")
        with open(args.netlist) as file:
            text = cut_netlist(file.read(), chains, faults["cut"])
        with open(args.netlist_out, "w") as file:
            file.write(text)
    apply_swaps(chains, faults["swap"])
    write_include(args.include, chains)


if __name__ == "__main__":
    main()
