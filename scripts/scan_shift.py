#!/usr/bin/env python3
"""Headers and file list of the scan shift bench for one layout netlist."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CLK_CHAINS = 7
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    domains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, name, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} beyond the {CHAINS} scan ports")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(flops) - 1}")
        flops.append(name.replace("\\", ""))
        domains.setdefault(chain, set()).add(domain)

    for chain in range(CHAINS):
        if chain not in chains:
            fail(f"chain {chain} is missing from {path}")
        clock = "clk" if chain < CLK_CHAINS else "hclk"
        if domains[chain] != {clock}:
            fail(f"chain {chain} is listed on {sorted(domains[chain])}, it must shift on {clock}")
    return [chains[chain] for chain in range(CHAINS)]


def read_scan_flops(path):
    flops = {}
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                name = match.group(2)
                flops[name[1:] if name.startswith("\\") else name] = match.group(1)
    return flops


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_headers(chains, out):
    longest = max(len(flops) for flops in chains)
    lengths = ", ".join(str(len(flops)) for flops in chains)
    clocks = ", ".join("1'b1" if chain >= CLK_CHAINS else "1'b0" for chain in range(CHAINS))

    names = []
    for flops in chains:
        padded = [f'"{name}"' for name in flops] + ['""'] * (longest - len(flops))
        names.append("'{" + ",\n        ".join(padded) + "}")
    with open(out / "scan_chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int LONGEST = {longest};\n")
        header.write(f"localparam int FLOPS = {sum(len(flops) for flops in chains)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit ON_HCLK [CHAINS] = '{{{clocks}}};\n")
        header.write("localparam string NAME [CHAINS][LONGEST] = '{\n    " + ",\n    ".join(names) + "};\n")

    with open(out / "scan_taps.svh", "w") as taps:
        taps.write("wire [LONGEST-1:0] tap [CHAINS];\n")
        for chain, flops in enumerate(chains):
            for position, name in enumerate(flops):
                taps.write(f"assign tap[{chain}][{position}] = dut.{escaped(name)}.QN;\n")


def write_cell_models(kit, out):
    """The kit has Verilog models of its RVT cells only, so the LVT and SLVT
    cells get renamed copies of them in the build folder."""
    models = []
    cells = out / "cells"
    cells.mkdir(exist_ok=True)
    for name in KIT_MODELS:
        source = kit / name
        if not source.is_file():
            fail(f"cell model {source} not found")
        models.append(source)
        text = source.read_text()
        for flavour, tag in (("LVT", "L"), ("SLVT", "SL")):
            copy = cells / name.replace("RVT", flavour)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            models.append(copy)
    return models


def write_file_list(args, out):
    models = write_cell_models(Path(args.kit_models), out)
    sources = models + [Path(model).resolve() for model in args.macro_models]
    sources += [Path(source).resolve() for source in (args.netlist, *args.bench)]
    with open(out / "files.f", "w") as file_list:
        file_list.write(f"+incdir+{out}\n")
        file_list.write("".join(f"{source}\n" for source in sources))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", help="chain list of the layout")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", required=True, help="behavioural models of the macros")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, in compilation order")
    parser.add_argument("--out", required=True, help="folder for the headers and the file list")
    parser.add_argument("--models-only", action="store_true",
                        help="no chains, only the cell models and the file list, for another bench on the netlist")
    args = parser.parse_args()
    if not args.models_only and not args.chains:
        parser.error("--chains is required unless --models-only is given")

    inputs = [args.netlist, *args.bench, *args.macro_models]
    for path in inputs if args.models_only else [args.chains, *inputs]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.models_only:
        write_file_list(args, out)
        return

    chains = read_chains(args.chains)
    scan_flops = read_scan_flops(args.netlist)

    # every listed flop is a scan flop of the netlist, and every scan flop
    # is on exactly one chain
    listed = [name for flops in chains for name in flops]
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of {args.netlist}, first {missing[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop is listed twice")
    unlisted = sorted(set(scan_flops) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops of {args.netlist} are on no chain, first {unlisted[0]}")

    write_headers(chains, out)
    write_file_list(args, out)

    for chain, flops in enumerate(chains):
        clock = "clk" if chain < CLK_CHAINS else "hclk"
        print(f"chain {chain}: {len(flops)} flops on {clock}")


if __name__ == "__main__":
    main()
