#!/usr/bin/env python3
"""Break the standard cells' workload power of a sign-off run down by class, unit and register bank."""

import argparse
import collections
import csv
import json
import operator
import re
import sys
from functools import reduce
from pathlib import Path

CLOCK_MHZ = {"clk": 1105.92, "hclk": 500.0}
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK", "rd_out", "rdata_out"}
ENABLE_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_\w*$")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


# Parsing

def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire"):
            continue
        cells[name.lstrip("\\")] = (cell, {pin: re.findall(r"[^\s{},]+", nets) for pin, nets in connection.findall(pins)})
    return cells


def read_activity(path):
    line = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for match in line.finditer(Path(path).read_text()):
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# Cell functions

def cell_function(cell, values, mask):
    """Truth table of a single-output cell from its inputs' tables, or None for a cell we do not model."""
    base = re.sub(r"x\w*_ASAP7.*$", "", cell)
    pins = list(values.values())
    if base in ("INV", "CKINVDC"):
        return ~values["A"] & mask
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return values["A"]
    if base in ("TIEHI", "TIELO"):
        return mask if base == "TIEHI" else 0
    simple = re.fullmatch(r"(N?AND|N?OR|XN?OR)\d", base)
    if simple:
        kind = simple.group(1)
        operation = operator.xor if kind.startswith("X") else operator.and_ if "AND" in kind else operator.or_
        result = reduce(operation, pins)
        return ~result & mask if kind.startswith("N") or kind == "XNOR" else result
    if base in ("MAJ", "MAJI"):
        a, b, c = values["A"], values["B"], values["C"]
        result = (a & b) | (a & c) | (b & c)
        return ~result & mask if base == "MAJI" else result
    compound = re.fullmatch(r"(AO|OA)(I?)(\d+)", base)
    if compound:
        inner, outer = (operator.and_, operator.or_) if compound.group(1) == "AO" else (operator.or_, operator.and_)
        groups = [reduce(inner, [v for pin, v in values.items() if pin[0] == letter]) for letter in "ABCDE"[:len(compound.group(3))]]
        result = reduce(outer, groups)
        return ~result & mask if compound.group(2) else result
    a1, a2, b, c, d = (values.get(pin, 0) for pin in ("A1", "A2", "B", "C", "D"))
    if base == "A2O1A1I":
        return ~(((a1 & a2) | b) & c) & mask
    if base == "O2A1O1I":
        return ~(((a1 | a2) & b) | c) & mask
    if base == "A2O1A1O1I":
        return ~((((a1 & a2) | b) & c) | d) & mask
    return None


# Connectivity

class Design:
    def __init__(self, cells, activity):
        self.cells = cells
        self.activity = activity
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def net_activity(self, net):
        key = "{}.{}".format(*self.driver[net]) if net in self.driver else net
        return self.activity.get(key)

    def buffer_input(self, net):
        """The input net and inversion of a buffer or inverter driving net, if it is one."""
        if net not in self.driver:
            return None
        name, _ = self.driver[net]
        cell, pins = self.cells[name]
        if re.match(r"(BUF|HB\d|INV|CKINV)", cell) and "A" in pins:
            return pins["A"][0], int(cell.startswith(("INV", "CKINV")))
        return None

    def source(self, net):
        """Follow buffers and inverters back to the net they repeat."""
        inverted = 0
        step = self.buffer_input(net)
        while step:
            net, flip = step
            inverted ^= flip
            step = self.buffer_input(net)
        return net, inverted


# Clock tree

def trace_clocks(design):
    """Map every clock-network cell, flip-flop and macro to the clock port or clock gate above it."""
    root = {}
    domain = {port: port for port in CLOCK_MHZ}
    stack = [(port, port) for port in CLOCK_MHZ]
    while stack:
        net, label = stack.pop()
        for name, pin in design.sinks[net]:
            cell = design.cells[name][0]
            sequential = is_flop(cell) or is_macro(cell) or cell.startswith("ICG")
            if name in root or (sequential and pin not in ("CLK", "clk", "rclk", "wclk")):
                continue
            root[name] = label
            if is_flop(cell) or is_macro(cell):
                continue
            below = label
            if cell.startswith("ICG"):
                domain[name] = domain[label]
                below = name
            stack.extend((out, below) for out in design.outputs(name))
    return root, domain


# Forward attribution of data logic

def data_units(design, data_cells):
    """Unit of the sequential cells each data cell drives, the one with most sinks."""
    reach = {}
    visiting = set()
    for start in sorted(data_cells):
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            fanout = sorted({sink for net in design.outputs(name) for sink, _ in design.sinks[net]})
            if ready:
                endpoints = set()
                for sink in fanout:
                    endpoints |= reach.get(sink, set()) if sink in data_cells else {sink}
                reach[name] = frozenset(endpoints)
            elif name not in reach and name not in visiting:
                visiting.add(name)
                stack.append((name, True))
                stack.extend((sink, False) for sink in fanout if sink in data_cells and sink not in reach)
    units = {}
    for name in data_cells:
        count = collections.Counter(unit_of(sink) for sink in reach[name])
        units[name] = min(count, key=lambda unit: (-count[unit], unit), default="top")
    return units


# Enables of register banks

def variable(k, count):
    """Truth table of the k-th of count variables."""
    table, length = ((1 << (1 << k)) - 1) << (1 << k), 1 << (k + 1)
    while length < 1 << count:
        table |= table << length
        length *= 2
    return table


def flop_enable(design, flop):
    """Nets and levels at which a flip-flop loads, found from the logic in front of its D pin, with a rank."""
    own = {}
    for net in design.outputs(flop):
        own[net] = 1
        for sink, _ in design.sinks[net]:
            for repeated in design.outputs(sink):
                step = design.buffer_input(repeated)
                if step:
                    own[repeated] = 1 ^ step[1]

    # Deepest cone in front of D whose inputs we can still enumerate
    for depth in (4, 3, 2, 1):
        cone, frontier = {}, [design.cells[flop][1]["D"][0]]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in cone or net in own or net not in design.driver:
                    continue
                name = design.driver[net][0]
                cell, pins = design.cells[name]
                if is_flop(cell) or is_macro(cell) or cell.startswith(("ICG", "FA")):
                    continue
                cone[net] = name
                following += [nets[0] for pin, nets in pins.items() if pin not in OUTPUT_PINS]
            frontier = following
        inputs = {nets[0] for name in cone.values() for pin, nets in design.cells[name][1].items() if pin not in OUTPUT_PINS}
        leaves = sorted(inputs - set(cone) - set(own))
        if len(leaves) <= 14:
            break
    else:
        return []

    # Truth tables over the stored value and the leaves
    count = len(leaves) + 1
    mask = (1 << (1 << count)) - 1
    tables = {net: variable(k + 1, count) for k, net in enumerate(leaves)}
    stored = variable(0, count)
    for net, inverted in own.items():
        tables[net] = ~stored & mask if inverted else stored

    def evaluate(net):
        if net not in tables:
            cell, pins = design.cells[cone[net]]
            inputs = {pin: evaluate(nets[0]) for pin, nets in pins.items() if pin not in OUTPUT_PINS}
            tables[net] = None if None in inputs.values() else cell_function(cell, inputs, mask)
        return tables[net]

    d = evaluate(design.cells[flop][1]["D"][0])
    if d is None:
        return []
    for net in cone:
        evaluate(net)
    kept = ~(d ^ stored) & mask

    # A net at one level keeps the value and at the other lets data in; a reset shows as a constant
    found = []
    for strict in (True, False):
        for net in list(cone) + leaves:
            if tables[net] is None:
                continue
            for level in (1, 0):
                loads = tables[net] if level else ~tables[net] & mask
                holds = ~loads & mask
                if not loads or not holds or d & loads in (0, loads):
                    continue
                hold_score = (kept & holds).bit_count() / holds.bit_count()
                load_score = (kept & loads).bit_count() / loads.bit_count()
                if (hold_score == 1 and load_score < 1) if strict else (hold_score >= 0.75 and load_score <= 0.5):
                    source, inverted = design.source(net)
                    if design.net_activity(source) is not None:
                        found.append(((source, level ^ inverted), (round(load_score, 3), not strict)))
    return found


def load_fraction(design, enable):
    net, level = enable
    rate, probability = design.net_activity(net)
    return probability if level else 1 - probability


# Output

def table(headers, rows):
    cells = [headers] + [[f"{v:.3f}" if isinstance(v, float) else str(v) for v in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def heading(title, underline="="):
    return f"{title}\n{underline * len(title)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("netlist", type=Path, nargs="?", help="netlist, by default the run's layout netlist")
    parser.add_argument("-o", "--output", type=Path, help="write the tables here instead of stdout")
    parser.add_argument("--banks", type=int, default=0, help="list only the most powerful banks")
    args = parser.parse_args()
    netlist = args.netlist or args.run / "layout" / "final.v"

    # the clocks of the run, which the bank table's rates follow
    report = args.run / "report.json"
    if report.exists():
        figures = json.loads(report.read_text()).get("figures", {})
        for port in CLOCK_MHZ:
            if f"period_{port}_ns" in figures:
                CLOCK_MHZ[port] = 1e3 / figures[f"period_{port}_ns"]

    cells = read_netlist(netlist)
    design = Design(cells, read_activity(args.run / "activity" / "activity.tcl"))
    with open(args.run / "power" / "instances.tsv") as tsv:
        power = {row["instance"]: (row["cell"], float(row["total_w"]) * 1e3) for row in csv.DictReader(tsv, delimiter="\t")}
    root, domain = trace_clocks(design)

    # Classes
    classes = {}
    for name, (cell, mw) in power.items():
        if is_macro(cell):
            classes[name] = "macros"
        elif is_flop(cell):
            classes[name] = "flip-flops"
        elif cell.startswith("ICG"):
            classes[name] = "clock gates"
        elif name in root or re.match(r"(clkbuf_|clkload|cts)", name):
            classes[name] = "clock tree"
        elif mw == 0 and cell.startswith(("FILLER", "TAP", "DECAP")):
            classes[name] = "fillers"
        else:
            classes[name] = "data logic"
    count = collections.Counter(classes.values())
    total = collections.Counter()
    for name, kind in classes.items():
        total[kind] += power[name][1]
    standard = sum(total[k] for k in ("flip-flops", "clock gates", "clock tree", "data logic"))

    out = [f".. Generated by scripts/power_table.py from {args.run.resolve()} and {netlist.resolve()}.", ""]
    out.append(heading("Workload power of the standard cells"))
    out.append(heading("By class", "-"))
    rows = [(k, count[k], total[k]) for k in ("flip-flops", "clock gates", "clock tree", "data logic")]
    rows += [("standard cells", sum(count[k] for k, *_ in rows), standard), ("macros (views)", count["macros"], total["macros"])]
    rows += [("all instances", rows[4][1] + count["macros"], standard + total["macros"])]
    out.append("Flip-flops are the SDF and DFF cells and clock gates the ICG cells. The clock tree is every cell "
               "that the clock ports reach before a clock pin, which is the timer's clock network: the tree's clkbuf "
               "cells and the buffers in front of the macros' clock pins. Data logic is the rest, less the macros "
               "and the fillers, taps and decaps, which draw nothing.\n")
    out.append(table(["Class", "Cells", "mW"], rows))
    report = args.run / "report.json"
    if report.exists():
        figures = json.loads(report.read_text()).get("figures", {})
        fixed = figures.get("power_mw", 0) - standard - total["macros"]
        out.append(f"The run's own report gives {figures.get('sequential_power_mw', 0):.2f} mW sequential, "
                   f"{figures.get('clock_power_mw', 0):.2f} mW clock, {figures.get('combinational_power_mw', 0):.2f} mW combinational "
                   f"and {figures.get('macro_power_mw', 0):.2f} mW of macros, {figures.get('power_mw', 0):.2f} mW in all. "
                   f"The other {fixed:.2f} mW of macro power is the specification's fixed macro power, "
                   "which the report adds and the per-instance table does not hold.\n")

    # Units
    units = data_units(design, {name for name, kind in classes.items() if kind == "data logic" and name in cells})
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, kind in classes.items():
        mw = power[name][1]
        if kind == "flip-flops":
            entry, column = by_unit[unit_of(name)], 0
        elif kind == "clock gates":
            entry, column = by_unit[unit_of(name)], 2
        elif kind == "data logic":
            entry, column = by_unit[units.get(name, "top")], 4
        elif kind == "clock tree":
            entry, column = by_unit["clock tree, below " + root.get(name, "clk")], 4
        else:
            continue
        entry[column] += 1
        entry[column + 1] += mw
    rows = [(unit, *entry, entry[1] + entry[3] + entry[5]) for unit, entry in sorted(by_unit.items(), key=lambda item: -sum(item[1][1::2]))]
    out.append(heading("By unit", "-"))
    out.append("Combinational cells count towards the unit whose flip-flops, gates or macros they drive, "
               "and clock buffers towards the clock port or gate above them.\n")
    out.append(table(["Unit", "Flip-flops", "mW", "Clock gates", "mW", "Data or buffer cells", "mW", "Total mW"], rows))

    # Banks
    banks = collections.defaultdict(list)
    for name, (cell, _) in cells.items():
        if is_flop(cell) and ENABLE_SUFFIX.search(name):
            banks[re.sub(r"\[\d+\]$", "", ENABLE_SUFFIX.sub("", name))].append(name)
    rows = []
    for bank, flops in banks.items():

        # A term of the enable (a valid without the slice select) also holds the value, so each
        # bit takes the candidate that loads most plainly and then the one most bits share.
        clock = root.get(flops[0], "?")
        hertz = CLOCK_MHZ[domain.get(clock, "clk")] * 1e6
        candidates = {flop: flop_enable(design, flop) for flop in flops}
        shared = collections.Counter(c for found in candidates.values() for c, _ in found)
        groups = collections.defaultdict(list)
        for flop, found in candidates.items():
            best = min(found, key=lambda item: (item[1][0] > 0.5, item[1][1], item[1][0], -shared[item[0]]), default=(None,))
            groups[best[0]].append(flop)

        for enable, members in groups.items():
            name = bank
            if len(groups) > 1:
                bits = sorted(int(re.search(r"\[(\d+)\]$", ENABLE_SUFFIX.sub("", flop)).group(1)) for flop in members)
                name += f"[{bits[-1]}:{bits[0]}]" if bits[-1] - bits[0] == len(bits) - 1 else f"[{bits[-1]}:{bits[0]}] (part)"
            toggles = max(design.activity.get(f"{flop}.QN", (0, 0))[0] for flop in members)
            load = f"{load_fraction(design, enable):.3g}" if enable else "not found"
            if enable and load_fraction(design, enable) < toggles / hertz:
                load += " (below Q)"
            net = enable[0] if enable else "not found"
            rows.append((name, len(members), sum(power[f][1] for f in members), clock, load, f"{toggles / hertz:.3g}", net))
    rows.sort(key=lambda row: -row[2])
    found = sum(row[4] != "not found" for row in rows)
    out.append(heading("Register banks with an enable", "-"))
    out.append(f"{len(rows)} banks of {sum(r[1] for r in rows)} flip-flops load under an enable, "
               f"and the enable was found for {found} of them. The load fraction is the enable's probability of "
               "loading per edge of the free clock of the bank's domain. The Q toggle fraction is the busiest bit's "
               "toggle rate over the same clock, a lower bound of the load fraction. A load fraction below it is marked, "
               "since the net found is then a term of the enable or a net that is high for less than a cycle.\n")
    shown = rows[:args.banks] if args.banks else rows
    out.append(table(["Bank", "Width", "mW", "Clock", "Load fraction", "Q toggle fraction", "Enable net"], shown))

    # Gates
    rows = []
    for gate in sorted(name for name, kind in classes.items() if kind == "clock gates"):
        hertz = CLOCK_MHZ[domain[gate]] * 1e6
        below = [name for name, label in root.items() if label == gate]
        gated = sum(is_flop(cells[name][0]) for name in below)
        rate = design.activity.get(f"{gate}.GCLK", (0, 0))[0] / (2 * hertz)
        buffers = sum(power[name][1] for name in below if classes.get(name) == "clock tree")
        rows.append((gate, domain[gate], gated, f"{rate:.4f}", f"{power[gate][1] * 1e3:.1f}", buffers))
    out.append(heading("Clock gates", "-"))
    out.append(table(["Gate", "Clock", "Gated flip-flops", "Loads per edge", "Gate uW", "Buffers below mW"], rows))

    text = "\n".join(out)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
