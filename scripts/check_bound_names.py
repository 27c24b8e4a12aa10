#!/usr/bin/env python3
import argparse
import re
import sys

# Escaped instance names with a pin, as a bind file writes them: \NAME .PIN
BOUND = re.compile(r"\\(\S+)\s+\.(\w+)")
INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Every instance that a bind file names must exist in the netlist.")
    parser.add_argument("bind_file")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    with open(args.bind_file) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    names = sorted({name for name, _pin in BOUND.findall(text)})
    if not names:
        print(f"FAIL  {args.bind_file}: no bound instance names found")
        return 1

    failed = 0
    for netlist in args.netlist:
        with open(netlist) as handle:
            instances = set(INSTANCE.findall(handle.read()))
        if not instances:
            print(f"FAIL  {netlist}: no instances read")
            failed += 1
            continue
        missing = [name for name in names if name not in instances]
        if missing:
            failed += 1
            print(f"FAIL  {netlist}: {len(missing)} of {len(names)} bound names missing")
            for name in missing:
                print(f"      {name}")
        else:
            print(f"PASS  {netlist}: all {len(names)} bound names found")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
