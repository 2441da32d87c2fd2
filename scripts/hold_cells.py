#!/usr/bin/env python3
"""Hold-repair cells of a layout by the class of pin they feed."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Hold repair names its cells hold<n>. Each cell is a buffer or a delay
# cell with input A and output Y, and a chain of them is counted by the
# pins at its far end.
HOLD_CELL = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
CLASSES = ("macro inputs", "flip-flop SI", "flip-flop D", "other")
PORT = "PIN"

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"hold cells: FAIL {message}")
    sys.exit(1)


def plain(name):
    """Escaped and DEF names alike, without escapes."""
    return name[1:] if name.startswith("\\") else name.replace("\\", "")


def read_verilog(path):
    """Masters by instance, and the (instance, pin) pairs of each net."""
    masters = {}
    nets = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in VERILOG_KEYWORDS or tokens[2] != "(":
            continue
        master, instance = tokens[0], plain(tokens[1])
        masters[instance] = master
        position = 3
        while position < len(tokens):
            if tokens[position] != "." or position + 3 >= len(tokens) or tokens[position + 2] != "(":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                # a bus pin takes a concatenation, most significant bit first
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        bits.append(tokens[position])
                    position += 1
                for index, net in enumerate(bits):
                    nets.setdefault(plain(net), []).append((instance, f"{pin}[{len(bits) - 1 - index}]"))
            elif tokens[position] != ")":
                nets.setdefault(plain(tokens[position]), []).append((instance, pin))
            position += 1
    # an output port is a pin of its own net, as in DEF
    for match in re.finditer(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            name = plain(name.strip())
            if match.group(1) is None:
                nets.setdefault(name, []).append((PORT, name))
                continue
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                nets.setdefault(f"{name}[{bit}]", []).append((PORT, f"{name}[{bit}]"))
    return masters, nets


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if words and words[0] == "-" and section == "COMPONENTS":
                masters[plain(words[1])] = words[2]
            elif words and words[0] == "-" and section == "NETS":
                head = statement.split("+")[0]
                nets[plain(words[1])] = [(plain(instance), pin) for instance, pin in DEF_CONNECTION.findall(head)]
            statement = ""
    if not masters or not nets:
        fail(f"{path} has no COMPONENTS or no NETS section")
    return masters, nets


def classify(path, macros):
    masters, nets = read_verilog(path) if Path(path).suffix == ".v" else read_def(path)

    # Every class must be present in the layout, so that a netlist that
    # this script reads wrongly fails instead of counting zero.
    missing = sorted(macros - set(masters.values()))
    if missing:
        fail(f"{path}: no instance of {', '.join(missing)}")
    pin_count = Counter()
    for pins in nets.values():
        for instance, pin in pins:
            if FLOP.match(masters.get(instance, "")):
                pin_count[pin] += 1
    for pin in ("SI", "D"):
        if pin_count[pin] == 0:
            fail(f"{path}: no flip-flop {pin} pin on any net")

    hold_cells = sorted(name for name in masters if HOLD_CELL.match(name))
    if not hold_cells:
        fail(f"{path}: no hold cells (instances named hold<n>)")
    output_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in masters and HOLD_CELL.match(instance):
                if pin == "Y":
                    output_of[instance] = net
                elif pin != "A":
                    fail(f"{path}: hold cell {instance} ({masters[instance]}) has a pin {pin}")
    missing = [name for name in hold_cells if name not in output_of]
    if missing:
        fail(f"{path}: {len(missing)} hold cells drive no net, such as {missing[0]}")

    def ends(cell, seen):
        """Classes and macros at the far end of a hold cell's chain."""
        found = set()
        for instance, pin in nets[output_of[cell]]:
            if instance == cell:
                continue
            if instance == PORT:
                found.add(("other", None))
            elif instance not in masters:
                fail(f"{path}: net {output_of[cell]} names instance {instance}, which is not in the layout")
            elif HOLD_CELL.match(instance):
                if instance in seen:
                    fail(f"{path}: hold cells {cell} and {instance} form a loop")
                found |= ends(instance, seen | {instance})
            elif masters[instance] in macros:
                found.add(("macro inputs", instance))
            elif FLOP.match(masters[instance]) and pin in ("SI", "D"):
                found.add((f"flip-flop {pin}", None))
            else:
                found.add(("other", None))
        if not found:
            fail(f"{path}: hold cell {cell} drives nothing")
        return found

    # A cell whose chain ends on pins of several classes counts once, as
    # other, as run R5's table counted it.
    counts = Counter()
    by_macro = Counter()
    mixed = 0
    for cell in hold_cells:
        found = ends(cell, {cell})
        classes = {name for name, _ in found}
        if len(classes) > 1:
            mixed += 1
        chosen = classes.pop() if len(classes) == 1 else "other"
        counts[chosen] += 1
        if chosen == "macro inputs":
            for name, instance in sorted(found, key=str):
                if name == chosen:
                    by_macro[instance] += 1
                    break
    return len(hold_cells), counts, by_macro, mixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="netlists (.v) or DEFs (.def), one column each")
    parser.add_argument("--macros", required=True, help="macro masters, parted by spaces")
    args = parser.parse_args()

    columns = []
    for layout in args.layouts:
        if not Path(layout).is_file():
            fail(f"{layout} not found")
        columns.append(classify(layout, set(args.macros.split())))

    instances = sorted(set().union(*(by_macro for _, _, by_macro, _ in columns)))
    label = max([30] + [len(instance) + 2 for instance in instances])
    width = max([12] + [len(layout) for layout in args.layouts])

    def row(name, values):
        print(f"{name:{label}s}" + "".join(f"  {value:>{width}}" for value in values))

    row("hold cells", args.layouts)
    for name in CLASSES:
        row(name, [f"{counts[name]:,}" for _, counts, _, _ in columns])
    row("all", [f"{total:,}" for total, _, _, _ in columns])
    row("of which feed several classes", [f"{mixed:,}" for *_, mixed in columns])
    for instance in instances:
        row(f"  {instance}", [f"{by_macro[instance]:,}" for _, _, by_macro, _ in columns])


if __name__ == "__main__":
    main()
