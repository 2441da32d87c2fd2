#!/usr/bin/env python3
"""Spare cell clusters of a layout: completeness, ties, reach, counts, area and leakage."""

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

REACH_UM = 25.0

SPARE_NAME = re.compile(r"^spare_(\d{3})_(?:(tie)|([a-z0-9]+)_(\d+))$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)")
QUARTER_TURNS = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | QUARTER_TURNS
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^}]*)\}")
POWER_UNITS = {"m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6}

lines = []
failures = []


class Unreadable(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


def say(line):
    print(line)
    lines.append(line)


def report(ok, item, detail):
    say("%s %s: %s" % ("PASS" if ok else "FAIL", item, detail))
    if not ok:
        failures.append(item)


def listed(names, limit=4):
    names = list(names)
    text = ", ".join(names[:limit])
    return text + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


# inputs
def read_settings(path):
    text = Path(path).read_text()
    mix = re.search(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", text, re.M)
    tie = re.search(r"^\s*set\s+spare_tie\s+(\S+)\s*$", text, re.M)
    if not mix or not tie:
        raise Unreadable("settings", "%s sets no spare_mix or no spare_tie" % path)
    words = mix.group(1).split()
    if not words or len(words) % 3:
        raise Unreadable("settings", "spare_mix is not a list of kind, master and count")
    kinds = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.match(r"^[a-z0-9]+$", kind) or kind == "tie" or kind in kinds or not count.isdigit() \
                or int(count) < 1:
            raise Unreadable("settings", "spare_mix entry '%s %s %s' not understood" % (kind, master, count))
        kinds[kind] = (master, int(count))
    return kinds, tie.group(1)


def read_lef(paths):
    cells = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = words[1]
                pin = None
                cells[master] = {"size": None, "pins": {}}
            elif master is None:
                continue
            elif key == "SIZE" and pin is None:
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                cells[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif key == "DIRECTION" and pin:
                cells[master]["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                cells[master]["pins"][pin]["use"] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not cells:
        raise Unreadable("lef", "no MACRO read from %s" % " ".join(paths))
    return cells


def read_leakage(paths, wanted):
    """TT leakage in uW, as the recovery reads it: the unconditional group
    not related to VSS, else cell_leakage_power."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        if not any(master in text for master in wanted):
            continue
        unit = re.search(r'leakage_power_unit\s*:\s*"?1([munp])W"?', text)
        if not unit:
            raise Unreadable("liberty", "%s has no leakage_power_unit" % path)
        scale = POWER_UNITS[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        ends = [start for start, _ in starts[1:]] + [len(text)]
        for (start, cell), end in zip(starts, ends):
            if cell not in wanted:
                continue
            body = text[start:end]
            value = None
            for group in LEAKAGE_GROUP.finditer(body):
                content = group.group(1)
                number = re.search(r"\bvalue\s*:\s*\"?([-0-9.eE+]+)", content)
                related = re.search(r"\brelated_pg_pin\s*:\s*\"?(\w+)", content)
                if number and not re.search(r"\bwhen\s*:", content) and not (related and related.group(1) == "VSS"):
                    value = float(number.group(1)) * scale
            if value is None:
                number = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
                if number:
                    value = float(number.group(1)) * scale
            if value is not None:
                leakage[cell] = value
    return leakage


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}, "nets": {}}
    declared = {}
    read = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = ""
    net = None
    skipping = False
    component = re.compile(r"^- (\S+) (\S+)((?: \+ .*)?) ;$")
    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(points) < 4 or len(points) % 2:
                        raise Unreadable("def", "DIEAREA not read at line %d" % number)
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in read:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if words[1:] != [section] or statement or net is not None:
                    raise Unreadable("def", "%s section ends badly at line %d" % (section, number))
                section = None
                continue
            if section == "COMPONENTS":
                statement = (statement + " " + " ".join(words)).strip()
                if not statement.endswith(";"):
                    continue
                match = component.match(statement)
                if not match:
                    raise Unreadable("def", "component not read near line %d: %s" % (number, statement[:120]))
                name, master, options = match.groups()
                where = placement.search(options)
                if where is None and "UNPLACED" not in options.split():
                    raise Unreadable("def", "component %s: placement not read" % name)
                design["components"][name] = {
                    "master": master,
                    "x": float(where.group(2)) if where else None,
                    "y": float(where.group(3)) if where else None,
                    "orient": where.group(4) if where else None}
                read["COMPONENTS"] += 1
                statement = ""
                continue

            # net connections, with the wiring skipped
            position = 0
            if words[0] == "-":
                if net is not None:
                    raise Unreadable("def", "net %s has no end before line %d" % (net, number))
                net = words[1]
                if net in design["nets"]:
                    raise Unreadable("def", "net %s twice" % net)
                design["nets"][net] = []
                read["NETS"] += 1
                position = 2
            elif net is None:
                raise Unreadable("def", "net line %d outside a net: %s" % (number, line.strip()[:120]))
            pins = design["nets"][net]
            while position < len(words):
                word = words[position]
                if word == "(":
                    if position + 3 >= len(words) or words[position + 3] != ")":
                        raise Unreadable("def", "net %s: connection not read at line %d" % (net, number))
                    pins.append((words[position + 1], words[position + 2]))
                    position += 4
                elif word == "+":
                    if words[-1].endswith(";"):
                        net = None
                    else:
                        skipping = True
                    break
                elif word == ";":
                    net = None
                    break
                else:
                    raise Unreadable("def", "net %s: '%s' not read at line %d" % (net, word, number))
    if design["dbu"] is None or design["die"] is None:
        raise Unreadable("def", "%s has no UNITS or no DIEAREA" % path)
    for key in read:
        if key not in declared:
            raise Unreadable("def", "%s has no %s section" % (path, key))
        if declared[key] != read[key]:
            raise Unreadable("def", "%s declares %d %s and %d were read" % (path, declared[key], key, read[key]))
    return design


# checks
def centre(component, size, dbu):
    width, height = size
    if component["orient"] in QUARTER_TURNS:
        width, height = height, width
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


def classify_pins(master, cell):
    """Signal inputs and outputs of a master; any other signal pin is an error."""
    inputs = []
    outputs = []
    odd = []
    for pin, info in cell["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["direction"] == "INPUT":
            inputs.append(pin)
        elif info["direction"] == "OUTPUT":
            outputs.append(pin)
        else:
            odd.append("%s/%s (%s)" % (master, pin, info["direction"] or "no direction"))
    return inputs, outputs, odd


def check_clusters(spares, kinds, tie_master):
    """Each cluster holds exactly the mix and one tie cell."""
    clusters = {}
    stray = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            stray.append(name)
            continue
        number, tie, kind, index = match.groups()
        if tie:
            key = "tie"
        elif kind in kinds and int(index) < kinds[kind][1]:
            key = (kind, int(index))
        else:
            stray.append(name)
            continue
        clusters.setdefault(number, {})[key] = name
    faults = []
    for number, members in sorted(clusters.items()):
        missing = []
        wrong = []
        for kind, (master, count) in kinds.items():
            for index in range(count):
                name = members.get((kind, index))
                if name is None:
                    missing.append("%s_%d" % (kind, index))
                elif spares[name]["master"] != master:
                    wrong.append("%s is %s" % (name, spares[name]["master"]))
        if "tie" not in members:
            missing.append("tie")
        elif spares[members["tie"]]["master"] != tie_master:
            wrong.append("%s is %s" % (members["tie"], spares[members["tie"]]["master"]))
        if missing:
            faults.append("spare_%s lacks %s" % (number, listed(missing)))
        if wrong:
            faults.append("spare_%s: %s" % (number, listed(wrong)))
    if stray:
        faults.append("%d spare instances in no cluster: %s" % (len(stray), listed(sorted(stray))))
    if not clusters:
        faults.append("no spare cluster in the layout")
    mix = ", ".join("%d %s" % (count, kind) for kind, (_, count) in kinds.items())
    report(not faults, "clusters", "; ".join(faults[:6]) if faults else
           "%d clusters, each of %s and one tie cell" % (len(clusters), mix))
    return clusters


def check_ties(design, spares, clusters, cells):
    """Every spare input on its own cluster's tie net, which holds nothing
    else, and every spare output open."""
    pin_nets = {}
    doubled = []
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                if (instance, pin) in pin_nets:
                    doubled.append("%s/%s" % (instance, pin))
                pin_nets[(instance, pin)] = net
    unclassified = set()
    for name, component in spares.items():
        unclassified.update(classify_pins(component["master"], cells[component["master"]])[2])
    unknown = sorted("%s/%s" % key for key in pin_nets if key[1] not in cells[spares[key[0]]["master"]]["pins"])
    if unclassified or unknown or doubled:
        report(False, "pins", "; ".join(part for part in (
            "signal pins neither input nor output: %s" % listed(sorted(unclassified)) if unclassified else "",
            "pins not in the LEF: %s" % listed(unknown) if unknown else "",
            "pins on two nets: %s" % listed(doubled) if doubled else "") if part))
        return

    faults = []
    open_outputs = 0
    connected_outputs = []
    tied_inputs = 0
    for number, members in sorted(clusters.items()):
        tie_net = None
        if "tie" in members:
            tie = members["tie"]
            inputs, outputs, _ = classify_pins(spares[tie]["master"], cells[spares[tie]["master"]])
            if len(outputs) != 1 or inputs:
                faults.append("%s has %d outputs and %d inputs" % (tie, len(outputs), len(inputs)))
            else:
                tie_net = pin_nets.get((tie, outputs[0]))
                if tie_net is None:
                    faults.append("%s/%s is open" % (tie, outputs[0]))
        expected = set()
        off = []
        for key, name in members.items():
            if key == "tie":
                expected.update((name, pin) for pin in classify_pins(spares[name]["master"],
                                                                     cells[spares[name]["master"]])[1])
                continue
            inputs, outputs, _ = classify_pins(spares[name]["master"], cells[spares[name]["master"]])
            for pin in inputs:
                expected.add((name, pin))
                net = pin_nets.get((name, pin))
                if tie_net is not None and net == tie_net:
                    tied_inputs += 1
                else:
                    off.append("%s/%s on %s" % (name, pin, net or "no net"))
            for pin in outputs:
                if (name, pin) in pin_nets:
                    connected_outputs.append("%s/%s on %s" % (name, pin, pin_nets[(name, pin)]))
                else:
                    open_outputs += 1
        if off:
            faults.append("spare_%s inputs off its tie net: %s" % (number, listed(off)))
        if tie_net is not None:
            foreign = [pin for pin in design["nets"][tie_net] if pin not in expected]
            if foreign:
                faults.append("tie net %s also holds %s" % (tie_net, listed("/".join(pin) for pin in foreign)))
    if not clusters:
        faults.append("no spare cluster to check")
    report(not faults, "ties", "; ".join(faults[:6]) if faults else
           "all %d spare inputs on their own cluster's tie net, each driven by its tie cell and holding "
           "nothing else" % tied_inputs)
    if connected_outputs:
        report(False, "outputs", "%d spare outputs connected: %s" % (len(connected_outputs), listed(connected_outputs)))
    else:
        report(open_outputs > 0, "outputs", "all %d spare outputs open" % open_outputs if open_outputs
               else "no spare output to check")


def coverage(targets, names, spares_by_kind, clusters, reach):
    """Nearest spare of each kind from every cell, Manhattan between centres,
    and the worst distance left when any one cluster is removed."""
    numbers = sorted(clusters)
    column = {number: index for index, number in enumerate(numbers)}
    removal = np.zeros(len(numbers))
    removal_kind = [""] * len(numbers)
    full_mix = np.zeros(len(targets))
    for kind, spares in spares_by_kind.items():
        if not spares:
            report(False, "coverage %s" % kind, "no spare of this kind in the layout")
            continue
        nearest = np.full((len(numbers), len(targets)), np.inf)
        for name, number, x, y in spares:
            distance = np.abs(targets[:, 0] - x) + np.abs(targets[:, 1] - y)
            np.minimum(nearest[column[number]], distance, out=nearest[column[number]])
        best = nearest.min(axis=0)
        owner = nearest.argmin(axis=0)
        np.maximum(full_mix, best, out=full_mix)
        worst = int(best.argmax())
        cell_x, cell_y = targets[worst]
        spare = min(spares, key=lambda entry: abs(entry[2] - cell_x) + abs(entry[3] - cell_y))
        beyond = int((best > reach).sum())
        detail = "worst %.2f um, from %s at (%.2f, %.2f) to %s at (%.2f, %.2f)" % (
            best[worst], names[worst], cell_x, cell_y, spare[0], spare[2], spare[3])
        if beyond:
            detail = "%d cells beyond %.1f um, %s" % (beyond, reach, detail)
        report(beyond == 0, "coverage %s" % kind, detail)

        # the worst spots apart from each other, for a failing kind
        if beyond:
            order = np.argsort(-best)[:beyond]
            shown = []
            for index in order:
                x, y = targets[index]
                if all(abs(x - other_x) + abs(y - other_y) > reach for other_x, other_y in shown):
                    shown.append((x, y))
                    say("INFO coverage %s: %.2f um at (%.2f, %.2f), %s" % (kind, best[index], x, y, names[index]))
                if len(shown) == 5:
                    break

        if len(numbers) > 1:
            second = np.partition(nearest, 1, axis=0)[1]
        else:
            second = np.full(len(targets), np.inf)
        for index in range(len(numbers)):
            mine = owner == index
            left = max(second[mine].max(initial=0.0), best[~mine].max(initial=0.0))
            if left > removal[index]:
                removal[index] = left
                removal_kind[index] = kind
    removals = [("spare_%s" % number, removal[index], removal_kind[index]) for index, number in enumerate(numbers)]
    return removals, full_mix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's standard-cell LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="TT Liberty files, for leakage")
    parser.add_argument("--settings", required=True, help="flow settings with spare_mix and spare_tie")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="farthest nearest spare of a kind, um")
    parser.add_argument("--report", help="copy of the results")
    parser.add_argument("--map", help="clusters with their centres and kinds")
    parser.add_argument("--removals", help="worst distance left with each cluster removed, farthest first")
    parser.add_argument("--units", help="instance and unit on each line, as the leakage recovery writes them")
    parser.add_argument("--unit-table", help="reach of the full spare mix from each unit's cells")
    args = parser.parse_args()

    try:
        run(args)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        report(False, getattr(error, "item", "input"), str(error))
    say("SPARE CHECK %s" % ("FAIL" if failures else "PASS"))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("# spare check of %s\n%s\n" % (args.def_file, "\n".join(lines)))
    return 1 if failures else 0


def run(args):
    kinds, tie_master = read_settings(args.settings)
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    report(True, "def", "%s, %d components, %d nets, die %.3f x %.3f um" % (
        args.def_file, len(design["components"]), len(design["nets"]), die[2] - die[0], die[3] - die[1]))

    # instances by role
    spares = {}
    logic = {}
    physical = 0
    macros = 0
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if MACRO_CELL.match(master) and not name.startswith("spare_"):
            macros += 1
        elif master not in cells or cells[master]["size"] is None:
            unknown.add(master)
        elif name.startswith("spare_"):
            spares[name] = component
        elif PHYSICAL_CELL.match(master):
            physical += 1
        else:
            logic[name] = component
    for kind, (master, _) in list(kinds.items()) + [("tie", (tie_master, 1))]:
        if master not in cells or cells[master]["size"] is None:
            unknown.add(master)
    if unknown:
        raise Unreadable("lef", "masters not in the LEFs: %s" % listed(sorted(unknown)))
    if not logic:
        raise Unreadable("def", "no standard cells in %s" % args.def_file)
    unplaced = sorted(name for name in list(spares) + list(logic)
                      if design["components"][name]["x"] is None
                      or design["components"][name]["orient"] not in ORIENTATIONS)
    outside = []
    for group in (spares, logic):
        for name, component in group.items():
            if component["x"] is None or component["orient"] not in ORIENTATIONS:
                continue
            component["centre"] = centre(component, cells[component["master"]]["size"], dbu)
            x, y = component["centre"]
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                outside.append(name)
    if unplaced or outside:
        raise Unreadable("placement", "; ".join(part for part in (
            "%d cells not placed: %s" % (len(unplaced), listed(unplaced)) if unplaced else "",
            "%d cells outside the die: %s" % (len(outside), listed(outside)) if outside else "") if part))

    clusters = check_clusters(spares, kinds, tie_master)
    check_ties(design, spares, clusters, cells)

    # reach from every logic cell
    names = sorted(logic)
    targets = np.array([logic[name]["centre"] for name in names])
    spares_by_kind = {kind: [] for kind in kinds}
    for number, members in clusters.items():
        for key, name in members.items():
            if key != "tie" and spares[name]["master"] == kinds[key[0]][0]:
                spares_by_kind[key[0]].append((name, number, *spares[name]["centre"]))
    removals, full_mix = coverage(targets, names, spares_by_kind, clusters, args.reach)

    # counts, area and leakage
    by_kind = {kind: 0 for kind in kinds}
    by_kind["tie"] = 0
    for members in clusters.values():
        for key in members:
            by_kind["tie" if key == "tie" else key[0]] += 1
    total = len(spares)
    standard = total + len(logic)
    area = {name: cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
            for group in (spares, logic) for name, component in group.items()}
    spare_area = sum(area[name] for name in spares)
    standard_area = sum(area.values())
    report(total > 0, "counts", "%d spare cells (%s) in %d clusters, %.2f%% of %d standard cells" % (
        total, ", ".join("%s %d" % item for item in by_kind.items()), len(clusters),
        100.0 * total / standard, standard))
    report(total > 0, "area", "%.2f um2 of spares, %.2f%% of %.1f um2 of standard cells" % (
        spare_area, 100.0 * spare_area / standard_area, standard_area))
    say("INFO counted: standard cells with the spares; apart: %d macros, %d tap, filler and decap cells"
        % (macros, physical))
    masters = {component["master"] for component in spares.values()}
    leakage = read_leakage(args.liberty, masters)
    missing = sorted(masters - set(leakage))
    if missing or not masters:
        report(False, "leakage", "no TT leakage for %s" % listed(missing) if missing else "no spare cells")
    else:
        report(True, "leakage", "%.3f uW at TT for the spares (%s)" % (
            sum(leakage[component["master"]] for component in spares.values()),
            ", ".join("%s %.1f pW" % (master, 1e6 * leakage[master]) for master in sorted(masters))))

    if args.map:
        write_map(args.map, args.def_file, clusters, spares, kinds, tie_master)
    if args.units:
        write_units(args.units, args.unit_table, names, full_mix)
    if args.removals:
        with open(args.removals, "w") as table:
            table.write("# cluster, and the farthest nearest spare (um, kind) with it removed\n")
            table.write("# reach_um %.1f\n" % args.reach)
            for name, distance, kind in sorted(removals, key=lambda entry: -entry[1]):
                table.write("%s %.2f %s\n" % (name, distance, kind))


def write_units(units_file, path, names, full_mix):
    """For each unit, how far its cells reach for the nearest spare of every
    kind: the mean and the worst over its cells, farthest mean first."""
    unit_of = {}
    for line in Path(units_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Unreadable("units", "%s: unreadable line: %s" % (units_file, line))
        unit_of[fields[0]] = fields[1]
    reach = {}
    missing = []
    for name, distance in zip(names, full_mix):
        unit = unit_of.get(name.replace("\\", ""))
        if unit is None:
            missing.append(name)
            continue
        reach.setdefault(unit, []).append(distance)
    if missing:
        raise Unreadable("units", "%d cells without a unit in %s: %s" % (len(missing), units_file, listed(missing)))
    rows = ["# reach of the full spare mix from each unit's cells: the farthest of the nearest spares of",
            "# every kind, in um, mean and worst over the unit's cells",
            "%-14s %7s %8s %8s" % ("unit", "cells", "mean", "worst")]
    for unit, distances in sorted(reach.items(), key=lambda item: -np.mean(item[1])):
        rows.append("%-14s %7d %8.2f %8.2f" % (unit, len(distances), np.mean(distances), np.max(distances)))
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(rows) + "\n")
    for row in rows[2:]:
        say("INFO units " + row)


def write_map(path, def_file, clusters, spares, kinds, tie_master):
    columns = list(kinds) + ["tie"]
    masters = ", ".join("%s %s" % (kind, master) for kind, (master, _) in kinds.items())
    rows = ["# spare clusters of %s, centres in um (mean of the cells' centres)" % def_file,
            "# %s, tie %s" % (masters, tie_master),
            "%-9s %8s %8s" % ("cluster", "x", "y") + "".join(" %5s" % kind for kind in columns)]
    for number, members in sorted(clusters.items()):
        points = np.array([spares[name]["centre"] for name in members.values()])
        counts = {kind: 0 for kind in columns}
        for key in members:
            counts["tie" if key == "tie" else key[0]] += 1
        rows.append("%-9s %8.2f %8.2f" % ("spare_" + number, *points.mean(axis=0))
                    + "".join(" %5d" % counts[kind] for kind in columns))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    sys.exit(main())
