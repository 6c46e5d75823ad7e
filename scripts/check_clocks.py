#!/usr/bin/env python3
# ===========================================================================
# check_clocks.py - clock tree limits on the clock report
# ===========================================================================

import argparse
import csv
import statistics
import sys

# Clock tree limits
# Offset of the clk_core root from the die centre, as a share of die width and height, so no branch spans the die
ROOT_OFFSET = 0.20
# Register skew in ps (latest minus earliest arrival), what the placement's 28 ps setup uncertainty and the
# port-register skew budget leave of a designed tree, and the same on the ring
SKEW_LIMITS = {"clk_core": 60.0, "clk_ring": 60.0}
# Mean clk_core register insertion in ps, a root near the centre and a balanced trunk over the die
INSERTION_MEAN = 350.0
# Lead in ps of each SRAM clock pin over the mean clk_core register arrival, since any lead adds to SRAM input hold
SRAM_CLOCK_LEAD = 0.0
# Setup slack in ps at SRAM inputs, as large as their input hold, because the early SRAM clocks take it from setup
SRAM_SETUP_SLACK = 50.0
# Hold buffers in the fan-in of SRAM inputs, few because the early SRAM clocks meet that hold
SRAM_HOLD_BUFFERS = 200
# Hold buffers in the whole block, few because the skew is small
ALL_HOLD_BUFFERS = 2000

COLUMNS = ["clock", "pin", "master", "kind", "x_um", "y_um", "arrival_ps", "value"]
SINK_KINDS = ("register", "sram", "gate")
REQUIRED_KINDS = ("die", "root", "register", "sram", "sram_setup", "sram_hold_buffers", "all_hold_buffers")


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------
def number(text, field):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{field} {text!r} is not a number") from None


def read_report(path):
    rows = []
    errors = []
    with open(path, newline="") as file:
        lines = list(csv.reader(file))
    if not lines:
        return rows, ["empty file"]
    if lines[0] != COLUMNS:
        errors.append(f"line 1: header is not {','.join(COLUMNS)}")
    for line_number, fields in enumerate(lines[1:], start=2):
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            kind = row["kind"]
            if kind in SINK_KINDS or kind == "root":
                if row["clock"] not in SKEW_LIMITS:
                    raise ValueError(f"unknown clock {row['clock']!r}")
                for field in ("x_um", "y_um", "arrival_ps"):
                    row[field] = number(row[field], field)
            elif kind == "die":
                row["x_um"] = number(row["x_um"], "x_um")
                row["y_um"] = number(row["y_um"], "y_um")
                if row["x_um"] <= 0 or row["y_um"] <= 0:
                    raise ValueError("die size not positive")
            elif kind == "sram_setup":
                row["value"] = number(row["value"], "value")
            elif kind in ("sram_hold_buffers", "all_hold_buffers"):
                if not row["value"].isdigit():
                    raise ValueError(f"value {row['value']!r} is not a count")
                row["value"] = int(row["value"])
            else:
                raise ValueError(f"unknown kind {kind!r}")
            rows.append(row)
        except ValueError as error:
            errors.append(f"line {line_number}: {error}")
    return rows, errors


def single(rows, kind):
    found = [row for row in rows if row["kind"] == kind]
    if len(found) != 1:
        raise LookupError(f"{len(found)} {kind} rows")
    return found[0]


def arrivals(rows, kind, clock):
    values = [row["arrival_ps"] for row in rows if row["kind"] == kind and row["clock"] == clock]
    if not values:
        raise LookupError(f"no {kind} rows on {clock}")
    return values


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
def check_root(rows):
    die = single(rows, "die")
    roots = [row for row in rows if row["kind"] == "root" and row["clock"] == "clk_core"]
    if len(roots) != 1:
        raise LookupError(f"{len(roots)} clk_core root rows")
    root = roots[0]
    offset_x = abs(root["x_um"] - die["x_um"] / 2) / die["x_um"]
    offset_y = abs(root["y_um"] - die["y_um"] / 2) / die["y_um"]
    ok = offset_x <= ROOT_OFFSET and offset_y <= ROOT_OFFSET
    return ok, (f"{root['pin']} at ({root['x_um']:.1f}, {root['y_um']:.1f}) um, "
                f"{offset_x:.1%} of width and {offset_y:.1%} of height from the centre (limit {ROOT_OFFSET:.0%})")


def check_skew(clock):
    def check(rows):
        values = arrivals(rows, "register", clock)
        skew = max(values) - min(values)
        return skew <= SKEW_LIMITS[clock], (
            f"{skew:.1f} ps over {len(values)} registers (limit {SKEW_LIMITS[clock]:.0f}), insertion mean "
            f"{statistics.mean(values):.1f}, min {min(values):.1f}, max {max(values):.1f} ps")
    return check


def check_insertion(rows):
    values = arrivals(rows, "register", "clk_core")
    mean = statistics.mean(values)
    return mean <= INSERTION_MEAN, f"mean {mean:.1f} ps over {len(values)} registers (limit {INSERTION_MEAN:.0f})"


def check_sram_clocks(rows):
    mean = statistics.mean(arrivals(rows, "register", "clk_core"))
    sram = [row for row in rows if row["kind"] == "sram"]
    if not sram:
        raise LookupError("no sram rows")
    late = [row for row in sram if row["arrival_ps"] >= mean - SRAM_CLOCK_LEAD]
    latest = max(sram, key=lambda row: row["arrival_ps"])
    detail = (f"{len(sram)} SRAM clock pins from {min(row['arrival_ps'] for row in sram):.1f} to "
              f"{latest['arrival_ps']:.1f} ps, register mean {mean:.1f} ps")
    if late:
        detail += f", {len(late)} not earlier, latest {latest['pin']}"
    return not late, detail


def check_sram_setup(rows):
    row = single(rows, "sram_setup")
    return row["value"] >= SRAM_SETUP_SLACK, (
        f"worst {row['value']:.1f} ps at {row['pin']} (limit {SRAM_SETUP_SLACK:.0f})")


def check_hold_buffers(rows):
    row = single(rows, "sram_hold_buffers")
    return row["value"] <= SRAM_HOLD_BUFFERS, (
        f"{row['value']} in the fan-in of SRAM inputs (limit {SRAM_HOLD_BUFFERS})")


def check_all_hold_buffers(rows):
    row = single(rows, "all_hold_buffers")
    return row["value"] <= ALL_HOLD_BUFFERS, f"{row['value']} in the block (limit {ALL_HOLD_BUFFERS})"


CHECKS = (
    ("root", check_root),
    ("insertion", check_insertion),
    ("skew clk_core", check_skew("clk_core")),
    ("skew clk_ring", check_skew("clk_ring")),
    ("sram clocks", check_sram_clocks),
    ("sram setup", check_sram_setup),
    ("hold buffers", check_hold_buffers),
    ("all hold buffers", check_all_hold_buffers),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="CSV written by flow/scripts/clock_report.tcl")
    arguments = parser.parse_args()

    results = []
    try:
        rows, errors = read_report(arguments.report)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        rows, errors = [], [f"{type(error).__name__} {error}"]
    missing = [kind for kind in REQUIRED_KINDS if not any(row["kind"] == kind for row in rows)]
    if missing:
        errors.append(f"no {', '.join(missing)} rows")
    print(f"{'FAIL' if errors else 'PASS'}  {'read':<14} {len(rows)} rows from {arguments.report}")
    for error in errors:
        print(f"      {error}")
    results.append(not errors)

    # An item whose rows are missing fails with the reason
    for name, check in CHECKS:
        try:
            ok, detail = check(rows)
        except LookupError as error:
            ok, detail = False, f"could not run: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        results.append(ok)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    print("CLOCK CHECK PASS" if all(results) else "CLOCK CHECK FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
