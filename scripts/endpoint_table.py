#!/usr/bin/env python3
"""Group the failing setup endpoints of a timing report by unit and cause."""

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK", "rd_out", "rdata_out"}
PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(?:(-?[\d.]+)\s+)?(.*?)\s*$")

# A path counts as decided by its wires when they take this share of its
# data delay or more.
WIRE_SHARE = 0.35


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "top"


def part_of(pin):
    parts = pin.split("/")[0].split(".")
    if len(parts) < 3:
        return "-"
    return re.sub(r"\[\d+\]", "", parts[1])


def read_paths(path):
    """Each path as its lines, from Startpoint to its slack."""
    paths = []
    lines = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            lines = [line]
        elif lines is not None:
            lines.append(line)
            if SLACK_LINE.match(line):
                paths.append(lines)
                lines = None
    if lines is not None:
        sys.exit(f"{path}: a path without a slack line")
    return paths


def parse(lines):
    start = lines[0].split()[1]
    end = next(line for line in lines if line.startswith("Endpoint:")).split()[1]
    group = next(line for line in lines if line.startswith("Path Group:")).split(":", 1)[1].strip()
    slack = float(SLACK_LINE.match(lines[-1]).group(1))
    arrival_at = next(i for i, line in enumerate(lines) if line.rstrip().endswith("data arrival time"))

    # data path: from the startpoint's clock pin, or from the port
    launch = 0.0
    data = []
    seen_start = False
    for line in lines[:arrival_at]:
        match = PIN_LINE.match(line)
        if not match:
            continue
        numbers = match.group(1).split()
        increment, time = float(numbers[-2]), float(numbers[-1])
        pin, cell = match.group(3), match.group(4)
        if not seen_start:
            if pin == start or pin.startswith(start + "/"):
                seen_start = True
                if cell in ("in", "out"):
                    data.append((pin, cell, increment, time))
                else:
                    launch = time
            continue
        data.append((pin, cell, increment, time))
    if not data:
        sys.exit(f"path {start} -> {end}: no data path found")

    # capture side: the endpoint's clock pin, the setup time and uncertainty
    capture = None
    setup = 0.0
    uncertainty = 0.0
    period = None
    end_instance = end.split("/")[0]
    for line in lines[arrival_at + 1:]:
        match = PIN_LINE.match(line)
        if match:
            pin = match.group(3)
            time = float(match.group(1).split()[-1])
            if period is None:
                period = time
            if pin.startswith(end_instance + "/") and pin != end:
                capture = time
            continue
        text = line.strip()
        if "clock clk (rise edge)" in text or "clock hclk (rise edge)" in text:
            numbers = text.split()
            period = float(numbers[1]) if period is None else period
        if text.endswith("library setup time") or text.endswith("clock gating setup time"):
            setup = -float(text.split()[0])
        if text.endswith("clock uncertainty"):
            uncertainty = -float(text.split()[0])
        if text.endswith("data required time"):
            break

    cell_delay = sum(inc for pin, cell, inc, _ in data if pin.split("/")[-1] in OUTPUT_PINS or cell in ("in",))
    wire_delay = sum(inc for pin, cell, inc, _ in data if pin.split("/")[-1] not in OUTPUT_PINS and cell not in ("in",))
    levels = sum(1 for pin, cell, _, _ in data if pin.split("/")[-1] in OUTPUT_PINS)
    start_cell = data[0][1]
    end_cell = data[-1][1]
    return {
        "start": start, "end": end, "group": group, "slack": slack,
        "launch": launch, "capture": capture, "setup": setup, "uncertainty": uncertainty,
        "cell_delay": cell_delay, "wire_delay": wire_delay, "levels": levels,
        "start_cell": start_cell, "end_cell": end_cell,
    }


def cause_of(path):
    if path["end_cell"].startswith("ICG"):
        return "gate enable"
    if path["start_cell"] == "in" or path["end_cell"] == "out":
        return "port"
    if is_macro(path["start_cell"]) or is_macro(path["end_cell"]):
        return "macro pin"
    total = path["cell_delay"] + path["wire_delay"]
    if total > 0 and path["wire_delay"] / total >= WIRE_SHARE:
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format full_clock, one path an endpoint")
    parser.add_argument("--period", type=float, required=True, help="clk period in ps")
    parser.add_argument("--slack-max", type=float, default=0.0, help="list endpoints up to this slack")
    parser.add_argument("--worst", type=int, default=10, help="worst paths to list")
    args = parser.parse_args()

    paths = [parse(lines) for lines in read_paths(args.report)]
    paths = [path for path in paths if path["slack"] < args.slack_max]
    if not paths:
        print(f"no endpoint under {args.slack_max} ps")
        return

    groups = collections.defaultdict(list)
    for path in paths:
        path["cause"] = cause_of(path)
        path["unit"] = unit_of(path["end"])
        path["part"] = part_of(path["end"])
        # what the logic alone would leave, with no wire and no skew
        path["logic_margin"] = args.period - path["cell_delay"] - path["setup"] - path["uncertainty"]
        groups[(path["unit"], path["part"], path["cause"])].append(path)

    print(f"endpoints under {args.slack_max:+.1f} ps: {len(paths)}, "
          f"total {sum(p['slack'] for p in paths):.1f} ps, worst {min(p['slack'] for p in paths):+.1f} ps")
    print()
    header = ("unit", "part", "cause", "count", "worst", "levels", "cells ps", "wires ps", "skew ps", "logic <10%")
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        skews = [p["capture"] - args.period - p["launch"] for p in members if p["capture"] is not None]
        rows.append((*key, str(len(members)), f"{worst['slack']:+.1f}",
                     f"{sum(p['levels'] for p in members) / len(members):.1f}",
                     f"{worst['cell_delay']:.0f}", f"{worst['wire_delay']:.0f}",
                     f"{min(skews):+.0f}" if skews else "-",
                     str(sum(1 for p in members if p["logic_margin"] < 0.1 * args.period))))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    print()
    print("by cause")
    by_cause = collections.Counter(p["cause"] for p in paths)
    for cause, count in by_cause.most_common():
        worst = min(p["slack"] for p in paths if p["cause"] == cause)
        print(f"  {cause:12s} {count:6d}  worst {worst:+.1f}")
    print("by unit")
    by_unit = collections.Counter(p["unit"] for p in paths)
    for unit, count in by_unit.most_common():
        worst = min(p["slack"] for p in paths if p["unit"] == unit)
        print(f"  {unit:16s} {count:6d}  worst {worst:+.1f}")

    print()
    print(f"worst {args.worst} paths")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        print(f"  {path['slack']:+7.1f}  {path['levels']:2d} levels  cells {path['cell_delay']:5.0f}  "
              f"wires {path['wire_delay']:4.0f}  launch {path['launch']:5.0f}  "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
