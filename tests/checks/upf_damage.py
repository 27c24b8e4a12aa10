#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_upf.py")

# DAMAGES
# Each edit is made on a copy of the UPF, and the check must fail with the message given.
DAMAGES = [
    ("misspelled option", r"-clamp_value 0", "-clamp_valu 0", "has no option -clamp_valu"),
    ("missing instance", r"u_tile_7\}", "u_tile_8}", "not in sdm_cluster: u_tile_8"),
    ("short PST state", r"-state \{ON OFF GND\}", "-state {ON OFF}", "gives 2 states for 3 supplies"),
    ("undefined state", r"-state \{ON OFF GND\}", "-state {ON DOWN GND}", "puts VDD_SW in DOWN"),
    ("unbalanced brace", r"u_tile_7\}", "u_tile_7", "open brace never closed"),
    ("unknown command", r"^create_pst ", "create_power_state_table ", "unknown command create_power_state_table"),
    ("uncreated supply", r"-primary_power_net VDD_SW", "-primary_power_net VDD_TILE", "supply net VDD_TILE"),
    ("unknown cell", r"AND2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_Q", "not in the LEFs: AND2x2_ASAP7_75t_Q"),
    ("no off state", r"-state \{OFF off\}", "-state {OFF 0.0}", "VDD_SW off states: none"),
    ("isolation sense", r"-isolation_sense low", "-isolation_sense high", "clamps hold 0 while clamp_enable is high"),
]


def main():
    parser = argparse.ArgumentParser(description="The UPF check on damaged copies of the UPF.")
    parser.add_argument("upf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    with open(arguments.upf) as handle:
        original = handle.read()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, pattern, replacement, message in DAMAGES:
            damaged, count = re.subn(pattern, replacement, original, count=1, flags=re.M)
            copy = os.path.join(folder, "damaged.upf")
            with open(copy, "w") as handle:
                handle.write(damaged)
            result = subprocess.run([sys.executable, CHECKER, copy, "--netlist", arguments.netlist,
                                     "--lef", *arguments.lef], capture_output=True, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            caught = count == 1 and result.returncode != 0 and any(message in line for line in failures)
            if caught:
                passed += 1
            else:
                failed += 1
            detail = "edit not applied" if count != 1 else (next((line for line in failures if message in line),
                                                                   f"exit {result.returncode}, no '{message}'"))
            print(f"{'PASS' if caught else 'FAIL'}  {name:<18} {detail}")
    print(f"upf-damage: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
