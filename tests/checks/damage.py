#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a source or netlist with one match of a pattern replaced.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("pattern", help="regular expression")
parser.add_argument("replacement", help="replacement text, with \\1 for groups")
parser.add_argument("--nth", type=int, default=0, help="which match to replace, from 0")
parser.add_argument("--once", action="store_true", help="fail unless the pattern matches exactly one place")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
found = list(re.finditer(args.pattern, text, re.M))
if args.once and len(found) != 1:
    sys.exit(f"damage: {args.source} has {len(found)} matches of {args.pattern!r}, exactly one wanted")
if len(found) <= args.nth:
    sys.exit(f"damage: {args.source} has {len(found)} matches of {args.pattern!r}, match {args.nth} wanted")
match = found[args.nth]
with open(args.copy, "w") as handle:
    handle.write(text[:match.start()] + match.expand(args.replacement) + text[match.end():])
print(f"damage: {args.copy}: {match.group(0)!r} replaced")
