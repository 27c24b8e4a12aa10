#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import read_config

EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\b")


def sdc_exceptions(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = EXCEPTION.match(line)
        if match:
            found[f"{path.name}:{number}"] = line.strip()
    return found


# Endpoints by the block that holds them: copies and bus bits fold together, so that u_tile_3/scan_in[2] reads
# u_tile_*/scan_in and eq_dec[7] reads eq_dec.
def group(endpoint):
    if "/" not in endpoint and "." not in endpoint:
        return re.sub(r"\[\d+\]$", "", endpoint)
    head = re.split(r"[./]", endpoint, maxsplit=1)[0]
    if re.fullmatch(r"_\d+_", head):
        return "cell pins"
    head = re.sub(r"_\d+$", "_*", head)
    if head == "u_tile_*":
        pin = re.sub(r"\[\d+\]$", "", endpoint.split("/", 1)[1])
        return f"u_tile_*/{pin}"
    return head


def read_counts(path):
    if not path.is_file():
        raise ValueError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path} is not complete")
    mode = None
    grade = None
    modifiers = []
    rows = {}
    endpoints = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "mode" and len(fields) == 3:
            mode = fields[1]
            timed = int(fields[2])
        elif kind == "exception" and len(fields) == 6:
            where, command, side, count, checked = fields[1:]
            rows[where] = (command, side, int(count), int(checked))
            endpoints[where] = []
        elif kind == "endpoint" and len(fields) == 3 and fields[1] in endpoints:
            endpoints[fields[1]].append(fields[2])
        elif kind == "modifier" and len(fields) == 3:
            modifiers.append(f"{fields[1]} {fields[2]}")
        elif kind == "grade" and len(fields) == 2:
            grade = fields[1]
        elif kind == "excepted" and len(fields) == 3:
            pass
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if mode is None or grade is None:
        raise ValueError(f"{path} names no mode or no grade")
    for where, (command, side, count, checked) in rows.items():
        if len(endpoints[where]) != count:
            raise ValueError(f"{path}: {where} counts {count} endpoints but lists {len(endpoints[where])}")
    return mode, timed, rows, endpoints, modifiers, grade


def signoff_modes(config):
    modes = [mode["name"] for mode in read_config(config).get("mode", [])]
    return modes or ["func"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", metavar="CONFIG", help="print the sign-off modes of a configuration and stop")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "SDC", "CONFIG"), default=[],
                        help="a level, its SDC and its sign-off configuration")
    parser.add_argument("--counts", metavar="DIR", help="folder of the counts, NAME-MODE.tsv")
    arguments = parser.parse_args()
    if arguments.modes:
        print(" ".join(signoff_modes(arguments.modes)))
        return 0
    if not arguments.level or not arguments.counts:
        parser.error("--level and --counts are needed")

    failures = []
    total = Counter()
    for name, sdc_name, config in arguments.level:
        sdc = Path(sdc_name)
        print(f"{name}: {sdc}")
        try:
            lines = sdc_exceptions(sdc)
            names = signoff_modes(config) + ["layout"]
            read = [read_counts(Path(arguments.counts) / f"{name}-{mode}.tsv") for mode in names]
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{name}: {error}")
            print(f"  cannot count: {error}")
            continue
        modes = [counts[:4] for counts in read]
        for wanted, (mode, _, _, _) in zip(names, modes):
            if mode != wanted:
                failures.append(f"{name}: the counts of {wanted} are for mode {mode}")
        if not lines:
            print("  no exceptions; endpoints timed: " + ", ".join(f"{mode} {timed}" for mode, timed, _, _ in modes))
        else:
            print(f"  {'line':<20} {'command':<15} {'check':<7}" + "".join(f" {mode:>9}" for mode, _, _, _ in modes))
        for mode, _, rows, _ in modes:
            for where in rows:
                if where not in lines:
                    failures.append(f"{where} in {mode} is no exception line of {sdc}")
        for where, text in lines.items():
            counts = []
            groups = set()
            unchecked = []
            side = None
            for mode, _, rows, endpoints in modes:
                if where not in rows:
                    counts.append("-")
                    continue
                command, side, count, checked = rows[where]
                counts.append(str(count))
                if mode != "layout":
                    total[mode] += count
                if count == 0:
                    failures.append(f"{where} covers no endpoint in {mode}")
                if checked == 0:
                    unchecked.append(mode)
                groups.update(group(endpoint) for endpoint in endpoints[where])
            if side is None:
                failures.append(f"{where} was read in none of the modes: {text}")
                print(f"  {where:<20} read in no mode")
                continue
            print(f"  {where:<20} {text.split()[0]:<15} {side:<7}" + "".join(f" {count:>9}" for count in counts))
            print(f"  {'':<20} endpoints in: " + ", ".join(sorted(groups)))
            if unchecked:
                print(f"  {'':<20} not timed without it in: " + ", ".join(unchecked))
        if lines:
            print("  " + "endpoints timed".ljust(43) + "".join(f" {timed:>9}" for _, timed, _, _ in modes))
        for mode, _, _, _, modifiers, grade in read:
            print(f"  case analysis and disabled arcs before the exceptions in {mode} (grade {grade}): "
                  f"{', '.join(modifiers) or 'none'}")
    print("sum over exceptions in the sign-off modes: " + ", ".join(f"{mode} {count}" for mode, count in total.items())
          + f", together {sum(total.values())}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"exceptions: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
