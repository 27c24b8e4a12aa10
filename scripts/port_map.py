#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Signal pin positions of a routed DEF, one a line, for the floorplan "
                                                 "to place the same ports at the same places.")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, written into the file's first line")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"port map: {args.def_file} has no units or no PINS section")
    scale = float(units.group(1))

    rows = []
    for match in PIN.finditer(section.group(1)):
        name, body = match.groups()
        if "USE SIGNAL" not in body:
            continue
        shapes = SHAPE.findall(body)
        place = PLACE.search(body)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"port map: {name} has {len(shapes)} shapes or no north-facing place in {args.def_file}")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        rows.append((name, layer, (x + (int(x0) + int(x1)) / 2) / scale, (y + (int(y0) + int(y1)) / 2) / scale,
                     (int(x1) - int(x0)) / scale, (int(y1) - int(y0)) / scale))
    if not rows:
        sys.exit(f"port map: no signal pins in {args.def_file}")

    print(f"# Written by scripts/port_map.py from {args.source}: port, layer, centre x and y, width and height in um")
    for row in rows:
        print("\t".join([row[0], row[1]] + [f"{value:.3f}" for value in row[2:]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
