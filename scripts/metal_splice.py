#!/usr/bin/env python3
"""Wiring of the changed nets, from the scratch route into the patched DEF."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
VIA_NAME = re.compile(r"\)\s+([A-Za-z_]\S*)\s*(?=$|NEW|;)", re.M)


def fail(message):
    sys.exit(f"metal splice: {message}")


def read_sections(path):
    """The lines of a DEF, with the NETS and VIAS entries by name."""
    lines = open(path).read().split("\n")
    sections = {}
    for section in ("NETS", "VIAS"):
        begin = next((i for i, line in enumerate(lines) if line.startswith(f"{section} ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith(f"END {section}")), None)
        if begin is None or end is None:
            fail(f"no {section} section in {path}")
        entries = {}
        index = begin + 1
        while index < end:
            if not lines[index].lstrip().startswith("- "):
                fail(f"{path}:{index + 1}: no entry starts here")
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[lines[first].split()[1]] = (first, index)
            index += 1
        sections[section] = (begin, end, entries)
    return lines, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = open(arguments.nets).read().split()
    if not names:
        fail(f"no net in {arguments.nets}")
    patched, patched_sections = read_sections(arguments.patched)
    scratch, scratch_sections = read_sections(arguments.scratch)
    patched_nets = patched_sections["NETS"][2]
    scratch_nets = scratch_sections["NETS"][2]

    # Each changed net keeps the patched DEF's entry, connections and
    # properties, and takes the routing of the scratch one.
    replaced = {}
    vias = set()
    for name in names:
        if name not in patched_nets or name not in scratch_nets:
            fail(f"changed net {name} is missing from the patched or the scratch DEF")
        first, last = patched_nets[name]
        entry = "\n".join(patched[first:last + 1])
        if ROUTING.search(entry):
            fail(f"changed net {name} still has wires in the patched DEF")
        first, last = scratch_nets[name]
        routed = "\n".join(scratch[first:last + 1])
        match = ROUTING.search(routed)
        if not match:
            if len(CONNECTION.findall(entry)) > 1:
                fail(f"changed net {name} has no wires in the scratch DEF")
            continue
        if sorted(CONNECTION.findall(entry)) != sorted(CONNECTION.findall(routed[:match.start()])):
            fail(f"changed net {name} has other connections in the scratch DEF")
        routing = routed[match.start():].rstrip().rstrip(";").rstrip()
        vias.update(VIA_NAME.findall(routing))
        replaced[name] = entry.rstrip().rstrip(";").rstrip() + "\n      " + routing + " ;"

    # Vias that the scratch DEF defines and the patched one lacks
    begin, end, patched_vias = patched_sections["VIAS"]
    scratch_vias = scratch_sections["VIAS"][2]
    added_vias = []
    for via in sorted(vias):
        if via in scratch_vias and via not in patched_vias:
            first, last = scratch_vias[via]
            added_vias.extend(scratch[first:last + 1])

    net_lines = {first: name for name, (first, last) in patched_nets.items() if name in replaced}
    with open(arguments.out, "w") as out:
        index = 0
        while index < len(patched):
            line = patched[index]
            if index == begin and added_vias:
                count = len(patched_vias) + sum(1 for text in added_vias if text.lstrip().startswith("- "))
                line = f"VIAS {count} ;"
            if index == end:
                out.write("".join(text + "\n" for text in added_vias))
            if index in net_lines:
                name = net_lines[index]
                out.write(replaced[name] + "\n")
                index = patched_nets[name][1] + 1
                continue
            out.write(line + ("\n" if index < len(patched) - 1 else ""))
            index += 1
    print(f"metal splice: {len(replaced)} of {len(names)} changed nets spliced, "
          f"{len(added_vias)} via definitions added, into {arguments.out}")


if __name__ == "__main__":
    main()
