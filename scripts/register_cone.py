#!/usr/bin/env python3
"""Fan-in cone of a register's data pin, layout by layout."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from hold_cells import PORT, plain, read_def, read_verilog

# Synthesis names its cells _<n>_. The repairs of the layout name theirs
# by the move (rebuffer<n>, split<n>, clone<n> and so on).
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^(BUF|INV|HB)")
DRIVE = re.compile(r"x(p?\d+(p\d+)?)f?_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"register cone: FAIL {message}")
    sys.exit(1)


def read_lefs(paths):
    """Output pins by master, and the masters that are macros or clocked."""
    outputs = {}
    macros = set()
    clocked = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                macros.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
                if pin.upper() == "CLK":
                    clocked.add(master)
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not outputs:
        fail("no MACRO in the LEF files")
    return outputs, macros, clocked


def family(master):
    """A master without its drive strength and threshold."""
    return DRIVE.sub("", master)


def origin(instance):
    if SYNTHESIS_NAME.match(instance):
        return "synthesis"
    return re.sub(r"_?\d+$", "", instance) or instance


def tally(names):
    return ", ".join(f"{name} {count}" for name, count in sorted(Counter(names).items()))


class Layout:
    def __init__(self, path, outputs, macros, clocked):
        self.path = path
        self.masters, nets = read_verilog(path) if Path(path).suffix == ".v" else read_def(path)
        unknown = sorted(set(self.masters.values()) - set(outputs))
        if unknown:
            fail(f"{path}: master {unknown[0]} is in no LEF file")
        self.macros = macros
        self.clocked = clocked
        self.net_of = {}
        self.driver_of = {}
        self.inputs_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == PORT or instance not in self.masters:
                    continue
                if pin in outputs[self.masters[instance]]:
                    self.driver_of[net] = instance
                else:
                    self.inputs_of.setdefault(instance, []).append(net)

    def registers(self, pattern):
        """Registers whose names match, with * the only wildcard. Synthesis
        adds a suffix such as $_DFF_P_, which the pattern may leave out."""
        wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\$.*)?$")
        return sorted(name for name, master in self.masters.items()
                      if master in self.clocked and wanted.match(name))

    def cone(self, register, data_pin):
        """Cells, depth and sources of the cone behind a register's pin."""
        if (register, data_pin) not in self.net_of:
            fail(f"{self.path}: {register} has no pin {data_pin} on a net")
        cells = {}
        sources = {"registers": set(), "macros": set(), "ports and constants": set()}
        depth = {}

        # longest chain of cells, and of cells other than buffers, back to
        # a register, macro, port or tie
        def walk(net, path):
            driver = self.driver_of.get(net)
            if driver is None:
                sources["ports and constants"].add(net)
                return 0, 0
            master = self.masters[driver]
            if master in self.macros or master in self.clocked:
                sources["macros" if master in self.macros else "registers"].add(driver)
                return 0, 0
            if driver in path:
                fail(f"{self.path}: combinational loop through {driver}")
            if driver not in depth:
                cells[driver] = master
                levels = [walk(other, path | {driver}) for other in self.inputs_of.get(driver, [])]
                logic = 0 if BUFFER.match(master) else 1
                depth[driver] = (1 + max((cell for cell, _ in levels), default=0),
                                 logic + max((gate for _, gate in levels), default=0))
            return depth[driver]

        levels, logic_levels = walk(self.net_of[(register, data_pin)], frozenset())
        return {"cells": cells, "depth": levels, "logic_depth": logic_levels, "sources": sources}


def report(found, previous, names):
    cells = found["cells"]
    buffers = sum(1 for master in cells.values() if BUFFER.match(master))
    print(f"  cells {len(cells)}, buffers and inverters {buffers}, depth {found['depth']}, "
          f"without buffers {found['logic_depth']}")
    print("  sources: " + ", ".join(f"{kind} {len(members)}" for kind, members in found["sources"].items() if members))
    print("  by name: " + tally(origin(name) for name in cells))
    print("  by cell: " + tally(family(master) for master in cells.values()))
    if previous is None:
        return
    added = sorted(set(cells) - set(previous))
    removed = sorted(set(previous) - set(cells))
    resized = sorted(name for name in set(cells) & set(previous) if cells[name] != previous[name])
    print(f"  against the layout before: {len(added)} added, {len(removed)} removed, {len(resized)} resized")
    if added:
        print("  added by name: " + tally(origin(name) for name in added))
        print("  added by cell: " + tally(family(cells[name]) for name in added))
    if removed:
        print("  removed by cell: " + tally(family(previous[name]) for name in removed))
    if names:
        for name in added:
            print(f"    + {name} {cells[name]}")
        for name in removed:
            print(f"    - {name} {previous[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="netlists (.v) or DEFs (.def), earliest first")
    parser.add_argument("--register", required=True,
                        help="instance name of a register, or a pattern with * for a table of several")
    parser.add_argument("--pin", default="D", help="data pin of the register")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--names", action="store_true", help="list the cells that each layout adds and removes")
    parser.add_argument("--mark", help="name of the cells that the table counts, without their number")
    args = parser.parse_args()

    outputs, macros, clocked = read_lefs(args.lef)
    pattern = plain(args.register)
    layouts = []
    for path in args.layouts:
        if not Path(path).is_file():
            fail(f"{path} not found")
        layouts.append(Layout(path, outputs, macros, clocked))
    registers = layouts[0].registers(pattern)
    if not registers:
        fail(f"{args.layouts[0]}: no register matches {pattern}")
    for layout in layouts[1:]:
        missing = sorted(set(registers) - set(layout.registers(pattern)))
        if missing:
            fail(f"{layout.path}: no register {missing[0]}")

    # one register: its cone in each layout and what each layout changed
    if len(registers) == 1:
        print(f"fan-in cone of {registers[0]}/{args.pin}")
        previous = None
        for layout in layouts:
            found = layout.cone(registers[0], args.pin)
            print(f"\n{layout.path}")
            report(found, previous, args.names)
            previous = found["cells"]
        return

    # several: cells and depth of each cone, and its cells that synthesis
    # did not name (or those named --mark), layout by layout
    counted = f"cells named {args.mark}<n>" if args.mark else "cells not named by synthesis"
    print(f"{len(registers)} registers match {pattern}; each layout gives cells/depth/{counted}")
    print("register " + " ".join(layout.path for layout in layouts))
    unions = [{} for _ in layouts]
    for register in registers:
        row = []
        for layout, union in zip(layouts, unions):
            found = layout.cone(register, args.pin)
            union.update(found["cells"])
            if args.mark:
                marked = sum(1 for name in found["cells"] if origin(name) == args.mark)
            else:
                marked = sum(1 for name in found["cells"] if not SYNTHESIS_NAME.match(name))
            row.append(f"{len(found['cells'])}/{found['depth']}/{marked}")
        print(register + " " + " ".join(row))
    for layout, union in zip(layouts, unions):
        print(f"{layout.path}: {len(union)} cells in the cones, by name: {tally(origin(name) for name in union)}")


if __name__ == "__main__":
    main()
