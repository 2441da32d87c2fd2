#!/usr/bin/env python3
"""Signal pins of a DEF by edge, in order along the edge, for the neighbors."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die or '\nPINS' not in text:
        sys.exit('pin order: no die area or PINS section in ' + arguments.def_file)
    width, height = int(die.group(3)), int(die.group(4))
    section = text.split('\nPINS', 1)[1].split('END PINS', 1)[0]

    edges = {'north': [], 'south': [], 'west': [], 'east': []}
    for block in re.split(r'\n\s*- ', section)[1:]:
        name = block.split()[0]
        if '+ SPECIAL' in block:
            continue
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
        if not placed:
            sys.exit('pin order: pin %s is not placed' % name)
        x, y = int(placed.group(1)), int(placed.group(2))
        distances = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ('west', 'east') else x
        edges[edge].append((along, name))

    with open(arguments.out, 'w') as out:
        for edge in ('north', 'south', 'west', 'east'):
            pins = sorted(edges[edge])
            direction = 'south to north' if edge in ('west', 'east') else 'west to east'
            out.write('# %s edge, %d pins, %s, position in um\n' % (edge, len(pins), direction))
            for along, name in pins:
                out.write('%s %s %.3f\n' % (edge, name, along / units))
    print('pin order: %s' % ', '.join('%s %d' % (edge, len(edges[edge])) for edge in edges))


if __name__ == '__main__':
    main()
