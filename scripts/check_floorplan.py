#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# targets of the specification
ASPECT_RATIO = 3.0
START_UTILIZATION = 0.54
DIE_UM = (372.816, 124.200)
NARROW_GAP_UM = 14.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
MACRO_COUNT = {"fakeram7_256x256": 5, "fakeram_256x128": 2,
               "fakeregfile_128x64": 1, "fakeregfile_64x64": 1}
LEGAL_ORIENTATIONS = {"N", "FN"}
STRAP_LAYER = "M5"
MACRO_STRAPS = 2
NORTH_PINS = "s_axis_"
SOUTH_PINS = "m_axis_"

# pin order of the integration notes: north and south west to east, west
# north to south
NORTH_ORDER = ["s_axis_tdata[%d]" % bit for bit in range(64)] + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready"]
SOUTH_ORDER = ["m_axis_tdata[%d]" % bit for bit in range(64)] + ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready"]
WEST_ORDER = (["ahb_hsel"] + ["ahb_haddr[%d]" % bit for bit in range(12)]
              + ["ahb_htrans[%d]" % bit for bit in range(2)] + ["ahb_hsize[%d]" % bit for bit in range(3)]
              + ["ahb_hburst[%d]" % bit for bit in range(3)] + ["ahb_hprot[%d]" % bit for bit in range(4)]
              + ["ahb_hwrite", "ahb_hready"] + ["ahb_hwdata[%d]" % bit for bit in range(32)]
              + ["ahb_hrdata[%d]" % bit for bit in range(32)] + ["ahb_hreadyout", "ahb_hresp"]
              + ["occasion_start", "hclk", "hresetn", "clk", "rst_n", "scan_en"]
              + ["scan_in[%d]" % bit for bit in range(8)] + ["scan_out[%d]" % bit for bit in range(8)])
CLK_CHAINS = 7
SCAN_FLOPS = re.compile(r"^SDFH")
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")

failures = []


def report(ok, check, detail):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", check, detail))
    if not ok:
        failures.append(check)


def layer_number(name):
    return int(name[1:])


# inputs
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pairs(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2:
            values.setdefault(words[0], []).append(words[1:])
    return values


def read_lef_sizes(folder):
    sizes = {}
    pin_x = {}
    supply = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                supply[master] = {"VDD": [], "VSS": []}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS"):
                if layer == "M4":
                    supply[master][pin].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "RECT" and pin:
                pin_x.setdefault(master, []).append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_x, supply


SPECIAL_WIRE = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))? (\(.*?)\s*;?$")
SPECIAL_POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
SPECIAL_OTHER = re.compile(r"^(- \S+( .*)?|\+ (USE|SOURCE|WEIGHT) \S+ ;?|;)$")


def read_special_wire(line, net, design):
    """One line of special wiring: its layer, and the straight pieces of its path."""
    text = " ".join(line.split())
    match = SPECIAL_WIRE.match(text)
    if not match:
        return bool(SPECIAL_OTHER.match(text))
    layer, width, shape, path = match.groups()
    design["special_layers"].add(layer)
    points = []
    rest = path
    while rest:
        point = SPECIAL_POINT.match(rest)
        if point and "*" in point.groups() and not points:
            return False
        if point:
            x = float(points[-1][0] if point.group(1) == "*" else point.group(1))
            y = float(points[-1][1] if point.group(2) == "*" else point.group(2))
            points.append((x, y))
            rest = rest[point.end():].lstrip()
        elif re.match(r"^[A-Za-z]\S*", rest) and points:
            rest = re.sub(r"^\S+", "", rest).lstrip()
        else:
            return False
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            design["straps"].append({"net": net, "layer": layer, "shape": shape, "x": x0,
                                     "width": float(width), "y": (min(y0, y1), max(y0, y1))})
    return True


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {},
              "special_layers": set(), "straps": [], "special_unread": [], "special_sections": 0}
    section = None
    pin = None
    net_text = []
    special_net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            if section == "SPECIALNETS":
                design["special_sections"] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            design["components"][words[1]] = {
                "master": words[2], "status": match.group(1) if match else "UNPLACED",
                "x": float(match.group(2)) if match else None,
                "y": float(match.group(3)) if match else None,
                "orient": match.group(4) if match else None}
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layers": [], "special": "SPECIAL" in words,
                       "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
                design["pins"][words[1]] = pin
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["layers"].append(match.group(1))
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["x"] = float(match.group(2))
                pin["y"] = float(match.group(3))
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
            design["blockages"].append({"soft": "SOFT" in words, "box": numbers[:4]})
        elif section == "NETS":
            net_text.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(net_text)
                net_text = []
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        elif section == "SPECIALNETS":
            if words[0] == "-":
                special_net = words[1]
            if not read_special_wire(line, special_net, design):
                design["special_unread"].append(line.strip())
    return design


# geometry
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, hard_blockages):
    """The box lies inside the union of the blockages, sampled on a fine grid."""
    steps = 8
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (box[2] - box[0]) * (i + 0.5) / steps
            y = box[1] + (box[3] - box[1]) * (j + 0.5) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in hard_blockages):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="sizes that the floorplan stage wrote")
    parser.add_argument("--counts", required=True, help="cell counts of synthesis")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--sync", default="", help="instance names of the synchronizers")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = read_pairs(args.floorplan)
    counts = read_pairs(args.counts)
    sizes, lef_pin_x, lef_supply = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # outline and utilization
    ratio = width / height
    fixed = all(abs(a - b) < 1e-6 for a, b in zip((width, height), DIE_UM))
    report(fixed and abs(ratio - ASPECT_RATIO) <= 0.01 and float(settings["aspect_ratio"]) == ASPECT_RATIO,
           "outline", "%.3f x %.3f um, %.3f:1, fixed at %.3f x %.3f" % (width, height, ratio, *DIE_UM))
    cell_area = float(plan["cell_area_um2"][0][0])
    start = (cell_area + float(plan["macro_area_um2"][0][0])) / (width * height)
    same_netlist = abs(cell_area / float(counts["cell_area_um2"][0][0]) - 1) < 0.02
    report(abs(start - START_UTILIZATION) <= 0.005 and same_netlist
           and float(settings["core_utilization"]) == START_UTILIZATION,
           "utilization", "start %.1f%% of the die, with %.0f um2 of cells from synthesis"
           % (100 * start, cell_area))
    placed_area = 0.0
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size:
            placed_area += size[0] * size[1]
    print("INFO utilization: %.1f%% placed, taps and macros included" % (100 * placed_area / (width * height)))

    # macros: count, orientation, inside the die, no overlap, fixed
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in MACRO_COUNT:
            w, h = sizes[component["master"]]
            x, y = component["x"] / dbu, component["y"] / dbu
            macros[name] = dict(component, box=(x, y, x + w, y + h))
    found = {}
    for macro in macros.values():
        found[macro["master"]] = found.get(macro["master"], 0) + 1
    report(found == MACRO_COUNT, "macros", "%d placed" % len(macros))
    wrong = [n for n, m in macros.items() if m["orient"] not in LEGAL_ORIENTATIONS]
    report(not wrong, "orientation", "R0 or MY only" + ("; turned: " + " ".join(wrong) if wrong else ""))
    outside = [n for n, m in macros.items()
               if m["box"][0] < die[0] or m["box"][1] < die[1] or m["box"][2] > die[2] + 1e-6
               or m["box"][3] > die[3] + 1e-6]
    names = sorted(macros)
    crossing = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if overlaps(macros[a]["box"], macros[b]["box"])]
    loose = [n for n, m in macros.items() if m["status"] != "FIXED"]
    report(not outside and not crossing and not loose, "macro-legal",
           "inside the die, apart and fixed" if not (outside or crossing or loose)
           else "outside %s, overlapping %s, not fixed %s" % (outside, crossing, loose))
    banks = [m for m in macros.values() if m["master"] == "fakeram7_256x256"]
    report(all(abs(m["box"][1] - die[1]) < 1e-6 for m in banks), "banks",
           "beam-store banks flush with the south edge")

    check_straps(design, macros, sizes, lef_supply)

    # keep-outs: pin channels, narrow gaps, nothing placed inside
    hard = [[v / dbu for v in b["box"]] for b in design["blockages"] if not b["soft"]]

    def pin_side(macro):
        west = max(lef_pin_x[macro["master"]]) < sizes[macro["master"]][0] / 2
        if macro["orient"] in ("FN", "S"):
            west = not west
        return "west" if west else "east"

    faults = []
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        side = pin_side(macro)
        edge = x0 if side == "west" else x1
        if abs(edge - die[0]) < 1.0 or abs(edge - die[2]) < 1.0:
            faults.append("%s has its pins on the die edge" % name)
        if macro["master"] == "fakeram7_256x256":
            probe = (edge - 1.0, y0, edge, y1) if side == "west" else (edge, y0, edge + 1.0, y1)
            if not covered(probe, hard):
                faults.append("%s pins face no channel keep-out" % name)
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        east, north = die[2], die[3]
        for other_name, other in macros.items():
            ox0, oy0, ox1, oy1 = other["box"]
            if other_name == name:
                continue
            if oy0 < y1 and oy1 > y0 and ox0 >= x1 - 1e-6:
                east = min(east, ox0)
            if ox0 < x1 and ox1 > x0 and oy0 >= y1 - 1e-6:
                north = min(north, oy0)
        gaps = [(x1, y0, east, y1, "x"), (x0, y1, x1, north, "y")]
        west, south = die[0], die[1]
        for other_name, other in macros.items():
            ox0, oy0, ox1, oy1 = other["box"]
            if other_name == name:
                continue
            if oy0 < y1 and oy1 > y0 and ox1 <= x0 + 1e-6:
                west = max(west, ox1)
            if ox0 < x1 and ox1 > x0 and oy1 <= y0 + 1e-6:
                south = max(south, oy1)
        gaps += [(west, y0, x0, y1, "x"), (x0, south, x1, y0, "y")]
        for gx0, gy0, gx1, gy1, across in gaps:
            distance = gx1 - gx0 if across == "x" else gy1 - gy0
            gap = (gx0, gy0, gx1, gy1)
            if 1e-6 < distance < NARROW_GAP_UM and not covered(gap, hard):
                faults.append("gap %s beside %s is open" % (["%.2f" % v for v in gap], name))
    rows_in = 0
    for x, y, count, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + float(settings["row_height"]))
        if any(overlaps(row, b) for b in hard):
            rows_in += 1
    if rows_in:
        faults.append("%d rows under hard keep-outs" % rows_in)
    cells_in = []
    for name, component in design["components"].items():
        if component["master"] in MACRO_COUNT or component["x"] is None:
            continue
        w, h = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + w, component["y"] / dbu + h)
        if any(overlaps(box, b) for b in hard) or any(overlaps(box, m["box"]) for m in macros.values()):
            cells_in.append(name)
    if cells_in:
        faults.append("%d cells in keep-outs or macros, such as %s" % (len(cells_in), cells_in[0]))
    report(not faults, "keep-outs", "; ".join(faults) if faults else
           "%d hard keep-outs, channels and narrow gaps closed, none holds a cell" % len(hard))

    # pins by edge and layer
    zones = [float(v) for v in plan["zones_um"][0]]
    zone_b = (zones[0], zones[0] + zones[1])
    zone_d = (width - zones[3], width)
    misplaced = []
    layers = []
    tolerance = 0.5
    for name, pin in design["pins"].items():
        if pin["special"]:
            if set(pin["layers"]) != {settings["grid_pin_layer"]} or settings["grid_pin_layer"] != SUPPLY_TOP_LAYER:
                layers.append(name)
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if any(layer_number(layer) > layer_number(SIGNAL_TOP_LAYER) for layer in pin["layers"]):
            layers.append(name)
        if name.startswith(NORTH_PINS):
            ok = abs(y - die[3]) < tolerance and zone_b[0] <= x <= zone_b[1]
        elif name.startswith(SOUTH_PINS):
            ok = abs(y - die[1]) < tolerance and zone_d[0] <= x <= zone_d[1]
        else:
            ok = abs(x - die[0]) < tolerance
        if not ok:
            misplaced.append("%s at (%.1f, %.1f)" % (name, x, y))
    report(not misplaced, "pin-side", "ingress north over zone B, reports south under zone D, the rest west"
           + ("; misplaced: " + ", ".join(misplaced[:5]) if misplaced else ""))
    # every pin of each edge, in the stated order
    edges = {"north": [], "south": [], "west": []}
    for name, pin in design["pins"].items():
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if pin["special"]:
            continue
        if abs(y - die[3]) < tolerance:
            edges["north"].append((x, name))
        elif abs(y - die[1]) < tolerance:
            edges["south"].append((x, name))
        elif abs(x - die[0]) < tolerance:
            edges["west"].append((-y, name))
    wrong_order = []
    for edge, order in (("north", NORTH_ORDER), ("south", SOUTH_ORDER), ("west", WEST_ORDER)):
        names = [name for _, name in sorted(edges[edge])]
        if names != order:
            first = next(i for i in range(max(len(names), len(order)))
                         if i >= len(names) or i >= len(order) or names[i] != order[i])
            wrong_order.append("%s pin %d is %s, not %s" % (edge, first, names[first] if first < len(names) else "missing",
                                                          order[first] if first < len(order) else "none"))
    report(not wrong_order, "pin-order", "north, south and west in the stated order"
           + ("; " + ", ".join(wrong_order) if wrong_order else ""))
    report(not layers, "pin-layer", "signal pins up to %s, supply pins on %s" % (SIGNAL_TOP_LAYER, SUPPLY_TOP_LAYER)
           + ("; wrong: " + " ".join(layers[:5]) if layers else ""))

    # routing layers of the settings and of the grid
    low, high = settings["signal_layers"].split("-")
    special = sorted(design["special_layers"], key=layer_number)
    ok = (high == SIGNAL_TOP_LAYER and settings["top_signal_layer"] == SIGNAL_TOP_LAYER
          and layer_number(settings["clock_layers"].split("-")[1]) <= layer_number(SIGNAL_TOP_LAYER)
          and special and special[-1] == SUPPLY_TOP_LAYER and "M8" in special)
    report(ok, "layers", "signals %s, clocks %s, grid on %s" % (settings["signal_layers"],
                                                               settings["clock_layers"], " ".join(special)))

    # scan chains against the netlist of the layout
    check_chains(args, design)

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


def placed_rects(macro, rects, size):
    """A macro's pin rectangles where it is placed, or None for a quarter turn."""
    if macro["orient"] not in ("N", "FN", "S", "FS"):
        return None
    x, y = macro["box"][:2]
    width, height = size
    placed = []
    for x0, y0, x1, y1 in rects:
        if macro["orient"] in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        if macro["orient"] in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        placed.append((x + x0, y + y0, x + x1, y + y1))
    return placed


def check_straps(design, macros, sizes, lef_supply):
    """Every macro's M4 supply pins under enough M5 straps of each rail.

    A strap counts when it lies wholly over the x span of every M4 pin of
    its net and reaches all of them, so that each gets a full via array."""
    dbu = design["dbu"]
    faults = []
    if not design["special_sections"]:
        faults.append("the layout has no special wiring")
    if design["special_unread"]:
        faults.append("%d lines of special wiring not read, such as '%s'"
                      % (len(design["special_unread"]), design["special_unread"][0]))
    spans = {}
    for strap in design["straps"]:
        if strap["layer"] == STRAP_LAYER and strap["shape"] == "STRIPE":
            key = (strap["net"], strap["x"] / dbu, strap["width"] / dbu)
            spans.setdefault(key, []).append(tuple(v / dbu for v in strap["y"]))
    for net in ("VDD", "VSS"):
        if not any(key[0] == net for key in spans):
            faults.append("no %s straps of %s" % (STRAP_LAYER, net))

    def reaches(pieces, low, high):
        for start, end in sorted(pieces):
            if start > low + 1e-6:
                return False
            low = max(low, end)
            if low >= high - 1e-6:
                return True
        return False

    for name, macro in sorted(macros.items()):
        counts = {}
        for net in ("VDD", "VSS"):
            rects = placed_rects(macro, lef_supply.get(macro["master"], {}).get(net, []), sizes[macro["master"]])
            if rects is None:
                faults.append("%s is turned, its straps are not counted" % name)
                break
            if not rects:
                faults.append("%s has no M4 pins of %s" % (name, net))
                break
            counts[net] = sum(1 for (strap_net, x, width), pieces in spans.items()
                              if strap_net == net
                              and all(r[0] <= x - width / 2 + 1e-6 and x + width / 2 <= r[2] + 1e-6
                                      and reaches(pieces, r[1], r[3]) for r in rects))
        if len(counts) < 2:
            continue
        print("INFO straps: %s at x %.3f, %d of VDD and %d of VSS"
              % (name, macro["box"][0], counts["VDD"], counts["VSS"]))
        if min(counts.values()) < MACRO_STRAPS:
            faults.append("%s at x %.3f under %d of VDD and %d of VSS"
                          % (name, macro["box"][0], counts["VDD"], counts["VSS"]))
    report(not faults, "straps", "; ".join(faults) if faults else
           "every macro's supply pins under %d or more %s straps of each rail" % (MACRO_STRAPS, STRAP_LAYER))


def check_chains(args, design):
    chains = {}
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, domain = line.split()
        chains.setdefault(int(chain), []).append((int(position), instance, domain))
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    masters = {name: c["master"] for name, c in design["components"].items()}
    faults = []

    def reach(net):
        """Pins that a net reaches through buffers and pairs of inverters."""
        found = set()
        todo = [(net, False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for instance, pin in design["nets"].get(net, []):
                if not inverted:
                    found.add((instance, pin))
                master = masters.get(instance, "")
                if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    out = pins_of.get((instance, "Y"))
                    if out:
                        todo.append((out, inverted != bool(INVERTERS.match(master))))
        return found

    expected = list(range(CLK_CHAINS + 1))
    if sorted(chains) != expected:
        faults.append("chains %s, not 0 to %d" % (sorted(chains), CLK_CHAINS))
    sync = args.sync.split()
    stitched = set()
    lengths = []
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [p for p, _, _ in flops] != list(range(len(flops))):
            faults.append("chain %d has gaps in its positions" % chain)
        domain = "clk" if chain < CLK_CHAINS else "hclk"
        if any(d != domain for _, _, d in flops):
            faults.append("chain %d leaves the %s domain" % (chain, domain))
        if chain < CLK_CHAINS:
            lengths.append(len(flops))
        stitched.update(instance for _, instance, _ in flops)
        net = pins_of.get(("PIN", "scan_in[%d]" % chain))
        for _, instance, _ in flops:
            if not SCAN_FLOPS.match(masters.get(instance, "")):
                faults.append("%s in chain %d is no scan flop" % (instance, chain))
                break
            if net is None or (instance, "SI") not in reach(net):
                faults.append("chain %d breaks before %s" % (chain, instance))
                break
            net = pins_of.get((instance, "QN"))
        else:
            if net is None or ("PIN", "scan_out[%d]" % chain) not in reach(net):
                faults.append("chain %d does not end on scan_out[%d]" % (chain, chain))
        last = flops[-1][1] if flops else ""
        if any(".%s." % s in ".%s" % last for s in sync):
            faults.append("chain %d ends on a synchronizer, %s" % (chain, last))
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        faults.append("clk chains from %d to %d flops" % (min(lengths), max(lengths)))
    scan_flops = {n for n, m in masters.items() if SCAN_FLOPS.match(m)}
    if scan_flops - stitched:
        faults.append("%d scan flops in no chain" % len(scan_flops - stitched))
    enable = reach(pins_of.get(("PIN", "scan_en"), ""))
    unenabled = [n for n in scan_flops if (n, "SE") not in enable]
    if unenabled:
        faults.append("%d scan flops without scan_en, such as %s" % (len(unenabled), unenabled[0]))
    report(not faults, "chains", "; ".join(faults[:4]) if faults else
           "%d chains, clk chains of %d to %d flops, hclk chain of %d, all from scan_in to scan_out"
           % (len(chains), min(lengths), max(lengths), len(chains.get(CLK_CHAINS, []))))


if __name__ == "__main__":
    sys.exit(main())
