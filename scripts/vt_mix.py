#!/usr/bin/env python3
"""Threshold mix of the standard cells of a layout netlist or DEF."""

import argparse
import re
import sys
from pathlib import Path

# the specification's Vt mix, in percent of the counted instances
SLVT_MOST = 35.0
RVT_LEAST = 30.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"vt mix: FAIL {message}")
    sys.exit(1)


def masters_of_verilog(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    return masters


def masters_of_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist (.v) or DEF (.def) of the layout")
    parser.add_argument("--macros", nargs="+", required=True, help="macro names, counted apart")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--after-recovery", action="store_true",
                        help="the RVT share must also be met, as after the leakage recovery")
    args = parser.parse_args()

    layout = Path(args.layout)
    if not layout.is_file():
        fail(f"{layout} not found")
    masters = masters_of_def(layout) if layout.suffix == ".def" else masters_of_verilog(layout)

    # Tap, filler and decap cells carry no logic and the macros are not
    # standard cells, so the shares count only the logic cells.
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    macros = 0
    physical = 0
    unknown = {}
    for master in masters:
        cell = STANDARD_CELL.match(master)
        if master in args.macros:
            macros += 1
        elif cell and PHYSICAL_CELL.match(cell.group(1)):
            physical += 1
        elif cell:
            counts[FLAVOURS[cell.group(2)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    if unknown:
        fail(f"instances of {len(unknown)} masters that are neither standard cells nor macros, "
             f"first {next(iter(unknown))}")
    logic = sum(counts.values())
    if logic == 0:
        fail(f"no standard cells read from {layout}")

    share = {flavour: 100.0 * count / logic for flavour, count in counts.items()}
    slvt_met = share["SLVT"] <= SLVT_MOST
    rvt_met = share["RVT"] >= RVT_LEAST
    lines = [
        f"# threshold mix of {layout}",
        f"# counted: logic standard cells; apart: {macros} macros, {physical} tap, filler and decap cells",
        f"cells {logic}",
    ]
    lines += [f"{flavour} {count} {share[flavour]:.1f}%" for flavour, count in counts.items()]
    lines.append(f"SLVT at most {SLVT_MOST:.0f}%: {'met' if slvt_met else 'MISSED'}")
    lines.append(f"RVT at least {RVT_LEAST:.0f}% after recovery: {'met' if rvt_met else 'not met'}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not slvt_met:
        fail(f"SLVT share {share['SLVT']:.1f}% is above {SLVT_MOST:.0f}%")
    if args.after_recovery and not rvt_met:
        fail(f"RVT share {share['RVT']:.1f}% is below {RVT_LEAST:.0f}%")
    print("vt mix: passed" + (" with the recovery's RVT share" if args.after_recovery else ""))


if __name__ == "__main__":
    main()
