#!/usr/bin/env python3
"""Vt-mix report of the leakage recovery: shares by unit, leakage, cells left."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"vt report: FAIL {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return Path(path).read_text().splitlines()


def table(path):
    return [line for line in read(path) if not line.startswith("#")]


def flavours_of(netlist):
    """Instance name to Vt flavour, logic standard cells only."""
    flavours = {}
    for line in read(netlist):
        match = VERILOG_INSTANCE.match(line)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        cell = STANDARD_CELL.match(match.group(1))
        if cell and not PHYSICAL_CELL.match(cell.group(1)):
            flavours[match.group(2).lstrip("\\")] = FLAVOURS[cell.group(2)]
    if not flavours:
        fail(f"no standard cells read from {netlist}")
    return flavours


def shares(flavours, names):
    counts = Counter(flavours[name] for name in names)
    total = sum(counts.values())
    return total, {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the recovered layout")
    parser.add_argument("--closure", required=True, help="netlist of the closure layout")
    parser.add_argument("--reports", required=True, help="report folder of the recovery")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    recovered = flavours_of(args.netlist)
    closure = flavours_of(args.closure)
    if set(recovered) != set(closure):
        fail(f"{args.netlist} and {args.closure} hold different instances")

    units = defaultdict(list)
    for line in read(f"{args.reports}/units.txt"):
        if line and not line.startswith("#"):
            name, unit = line.split()
            if name in recovered:
                units[unit].append(name)
    if sum(len(names) for names in units.values()) != len(recovered):
        fail(f"units.txt names {sum(len(n) for n in units.values())} of {len(recovered)} logic cells")

    lines = [
        f"# Vt mix of {args.netlist}, against the closure's {args.closure}",
        "# shares in % of logic standard cells; units of flat-named logic follow their worst setup path",
        "",
        f"{'unit':<14} {'cells':>6}   {'closure RVT/LVT/SLVT':>20}   {'recovered RVT/LVT/SLVT':>22}",
    ]
    rows = [("block", list(recovered))] + sorted(units.items())
    for unit, names in rows:
        total, before = shares(closure, names)
        _, after = shares(recovered, names)
        lines.append(f"{unit:<14} {total:>6}   "
                     f"{before['RVT']:>6.1f} {before['LVT']:>6.1f} {before['SLVT']:>6.1f}   "
                     f"{after['RVT']:>8.1f} {after['LVT']:>6.1f} {after['SLVT']:>6.1f}")

    lines += ["", "# leakage at the sign-off power corner (TT), from Liberty, in uW"]
    lines += table(f"{args.reports}/leakage.txt")
    lines += ["", "# cells left at LVT or SLVT: held by setup slack, or left out as clock network or",
              "# dont_touch cells, and the worst path through those held, slack in ps"]
    lines += table(f"{args.reports}/lvt_left.txt")

    # every cell left at LVT or SLVT, which must be exactly those of the netlist
    listed = {}
    for line in table(f"{args.reports}/lvt_cells.txt"):
        fields = line.split()
        if len(fields) != 5:
            fail(f"lvt_cells.txt: unparsed line '{line}'")
        listed[fields[0]] = fields
    fast = {name for name, flavour in recovered.items() if flavour != "RVT"}
    if set(listed) != fast:
        fail(f"lvt_cells.txt lists {len(listed)} cells, the netlist has {len(fast)} at LVT or SLVT "
             f"({len(set(listed) - fast)} listed but RVT, {len(fast - set(listed))} not listed)")
    summary = len(lines)
    for flavour in ("SLVT", "LVT"):
        names = sorted(name for name in fast if recovered[name] == flavour)
        lines += ["", f"# every cell left at {flavour} ({len(names)}): cell, master, unit, "
                  "slack in ps and the worst setup path through it, or what kept it out of the recovery"]
        lines += [" ".join(listed[name]) for name in names]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    print(f"\n{len(fast)} cells left at LVT or SLVT, each listed in {out}")


if __name__ == "__main__":
    main()
