#!/usr/bin/env python3
"""Picture of scan chains over a placement, from a pass's snapshot and SCANDEF.

usage: chains_png.py SNAPSHOT SCANDEF OUT.png [SIZE_PX]
"""
import re
import sys

import klayout.db as db

from placement_png import save_picture

CHAIN_COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
                 0x469990, 0x9a6324, 0x800000, 0x808000, 0x000075, 0xa9a9a9, 0xdcbeff, 0xffe119]


def read_snapshot(path):
    masters, places, macros, ports, die = {}, {}, [], {}, None
    with open(path) as snapshot:
        for line in snapshot:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu":
                dbu = float(fields[1])
            elif fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "libcell":
                masters[fields[1]] = (float(fields[3]), float(fields[4]), fields[5])
            elif fields[0] == "inst":
                places[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[3]), float(fields[4]))
    centres = {}
    for name, (master, x, y) in places.items():
        width, height, kind = masters[master]
        centres[name] = ((x + width / 2) / dbu, (y + height / 2) / dbu)
        if kind == "block":
            macros.append(db.DBox(x / dbu, y / dbu, (x + width) / dbu, (y + height) / dbu))
    ports = {name: (x / dbu, y / dbu) for name, (x, y) in ports.items()}
    return [value / dbu for value in die], centres, macros, ports


def read_chains(path):
    chains, current = [], None
    with open(path) as scandef:
        text = scandef.read()
    for block in re.findall(r"^\s*- (\S+)(.*?);", text, re.S | re.M):
        start = re.search(r"\+ START PIN (\S+)", block[1])
        stop = re.search(r"\+ STOP PIN (\S+)", block[1])
        elements = re.findall(r"^\s+(\S+) \( IN ", block[1], re.M)
        if not start or not stop or not elements:
            sys.exit(f"chains_png.py: unreadable chain {block[0]}")
        chains.append((start.group(1), elements, stop.group(1)))
    return chains


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: chains_png.py SNAPSHOT SCANDEF OUT.png [SIZE_PX]")
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 700
    die, centres, macros, ports = read_snapshot(sys.argv[1])
    chains = read_chains(sys.argv[2])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chains")
    die_layer = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for box in macros:
        top.shapes(macro_layer).insert(box)
    for index, (start, elements, stop) in enumerate(chains):
        layer = layout.layer(10 + index, 0)
        points = [ports[start]] + [centres[name] for name in elements] + [ports[stop]]
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.12))

    styles = [(0, 0x404040, True), (1, 0x30a030, False)]
    styles += [(10 + index, CHAIN_COLOURS[index % len(CHAIN_COLOURS)], False) for index in range(len(chains))]
    save_picture(layout, styles, sys.argv[3], size)

if __name__ == "__main__":
    main()
