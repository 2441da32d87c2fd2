#!/usr/bin/env python3
"""Setup slack of the same endpoints on two extractions of one layout.

Both reports come from flow/endpoint_report.tcl on one database, the first
with the flow's own parasitics and the second with the sign-off command's.
Every endpoint of the second report must be in the first, so the first is
written with the larger SLACK_MAX. The table lists the endpoints whose
slack falls by more than --band from the first extraction to the second,
which is what a guard band set on the flow's timing has to cover.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

ENDPOINT_LINE = re.compile(r"^Endpoint: (\S+)")
ARRIVAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time\s*$")
REQUIRED_LINE = re.compile(r"^\s*(-?[\d.]+)\s+data required time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)")


def read_report(path):
    """Endpoint -> (arrival, required, slack) of its worst path, in ps."""
    paths = {}
    endpoint = arrival = required = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = ENDPOINT_LINE.match(line)
        if match:
            if endpoint is not None:
                sys.exit(f"extraction compare: {path}:{number}: a path of {endpoint} has no slack")
            endpoint, arrival, required = match.group(1), None, None
            continue
        if endpoint is None:
            continue
        match = ARRIVAL_LINE.match(line)
        if match and arrival is None:
            arrival = float(match.group(1))
            continue
        match = REQUIRED_LINE.match(line)
        if match and required is None:
            required = float(match.group(1))
            continue
        match = SLACK_LINE.match(line)
        if match:
            if arrival is None or required is None:
                sys.exit(f"extraction compare: {path}:{number}: a path of {endpoint} lacks its arrival or required time")
            slack = float(match.group(1))
            # an endpoint in two path groups keeps its worse path
            if endpoint not in paths or slack < paths[endpoint][2]:
                paths[endpoint] = (arrival, required, slack)
            endpoint = None
    if endpoint is not None:
        sys.exit(f"extraction compare: {path}: the last path, of {endpoint}, has no slack")
    if not paths:
        sys.exit(f"extraction compare: {path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint report on the flow's parasitics")
    parser.add_argument("signoff", help="endpoint report on the sign-off command's parasitics")
    parser.add_argument("--band", type=float, default=10.0, help="guard band in ps")
    args = parser.parse_args()

    flow = read_report(args.flow)
    signoff = read_report(args.signoff)
    missing = sorted(set(signoff) - set(flow))
    if missing:
        sys.exit(f"extraction compare: {len(missing)} endpoints of {args.signoff} are not in "
                 f"{args.flow} (first {missing[0]}); write it with a larger SLACK_MAX")

    drops = {name: flow[name][2] - signoff[name][2] for name in signoff}
    values = sorted(drops.values())
    print(f"# setup slack at SS, flow's extraction less sign-off's, in ps, on the "
          f"{len(signoff)} endpoints of {args.signoff}")
    print(f"endpoints {len(values)}  median {statistics.median(values):+.1f}  "
          f"least {values[0]:+.1f}  most {values[-1]:+.1f}")
    over = [name for name in drops if drops[name] > args.band]
    near = [name for name in drops if drops[name] > args.band / 2]
    print(f"slack lower at sign-off by more than {args.band:g} ps: {len(over)}; "
          f"by more than {args.band / 2:g} ps: {len(near)}")
    print(f"{'endpoint':60s} {'flow':>7s} {'signoff':>7s} {'lower':>6s} {'arrive':>6s} {'require':>7s}")
    for name in sorted(near, key=lambda name: -drops[name]):
        f_arrival, f_required, f_slack = flow[name]
        s_arrival, s_required, s_slack = signoff[name]
        # lower: how much less slack sign-off reads; arrive: how much later
        # the data arrives (launch clock and data path); require: how much
        # earlier it is required (negative where the capture clock is later)
        print(f"{name:60s} {f_slack:7.1f} {s_slack:7.1f} {drops[name]:6.1f} "
              f"{s_arrival - f_arrival:6.1f} {f_required - s_required:7.1f}")


if __name__ == "__main__":
    main()
