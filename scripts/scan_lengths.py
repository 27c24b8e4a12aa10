#!/usr/bin/env python3
import argparse
import json
import sys


def chains(report):
    with open(report) as handle:
        data = json.load(handle)
    failed = [check["name"] for check in data["checks"]
              if not check["passed"] and check["name"].startswith(("scan", "read"))]
    if failed or not data["chains"]:
        sys.exit(f"scan lengths: {report} has no clean chain trace ({', '.join(failed) or 'no chains'})")
    return {chain["chain"]: chain["length"] for chain in data["chains"]}


parser = argparse.ArgumentParser(description="Chain lengths from the floorplan checks, as plusargs of the scan flush.")
parser.add_argument("report", help="floorplan check report of the level")
parser.add_argument("--tile", help="the tile's report, whose chains the top's chains 0 to 4 x COUNT - 1 pass through")
parser.add_argument("--tiles", type=int, default=8)
args = parser.parse_args()

lengths = chains(args.report)
if args.tile:
    tile = chains(args.tile)
    for index in range(args.tiles):
        for local, length in tile.items():
            lengths[index * len(tile) + local] = length
expected = list(range(len(lengths)))
if sorted(lengths) != expected:
    sys.exit(f"scan lengths: chains {sorted(lengths)} are not numbered 0 to {len(lengths) - 1}")
print(" ".join(f"+chain_{chain}={lengths[chain]}" for chain in expected))
