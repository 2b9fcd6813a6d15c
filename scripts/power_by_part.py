#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_by_part.py
# Sign-off power of a level by part
# ----------------------------------------------------------------------
"""Split the power that a sign-off run reports per instance into SRAMs,
hardened partitions, clock tree, hold cells and other logic, in mW.

usage: power_by_part.py INSTANCES.tsv [...]
"""

import csv
import re
import sys

HOLD_NAME = re.compile(r"(^hold[0-9]+$)|(_hold[0-9]*$)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clk_core_|clk_pm_|clknet_)")


def part_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if cell == "chase_dec":
        return "partitions"
    if cell.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock tree and gates"
    if HOLD_NAME.search(name):
        return "hold cells"
    return "other logic and registers"


def main(paths):
    if not paths:
        sys.exit(__doc__)
    for path in paths:
        parts = {}
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            need = {"instance", "cell", "total_w"}
            if not reader.fieldnames or not need <= set(reader.fieldnames):
                sys.exit(f"FAIL power_by_part: {path} has no columns {sorted(need)}")
            for row in reader:
                try:
                    watts = float(row["total_w"])
                except ValueError:
                    sys.exit(f"FAIL power_by_part: {path}: unreadable power '{row['total_w']}'")
                part = part_of(row["instance"].lstrip("\\"), row["cell"])
                count, total = parts.get(part, (0, 0.0))
                parts[part] = (count + 1, total + watts)
                rows += 1
        if not rows:
            sys.exit(f"FAIL power_by_part: {path} holds no instance")
        total = sum(value for _, value in parts.values())
        print(f"Power by part: {path}")
        for part, (count, value) in sorted(parts.items(), key=lambda item: -item[1][1]):
            print(f"  {part:28s} {count:8d} cells {value * 1e3:9.2f} mW")
        print(f"  {'total':28s} {rows:8d} cells {total * 1e3:9.2f} mW")


if __name__ == "__main__":
    main(sys.argv[1:])
