#!/usr/bin/env python3
"""Idle standard-cell power over cost-pass standard-cell power, from two power reports of sign-off."""
import csv
import sys

LIMIT = 0.15


def cell_power(path):
    # Macros are left out: the limit is on standard cells alone.
    total = 0.0
    rows = 0
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            if row["cell"].startswith("RM_IHPSG13_"):
                continue
            total += float(row["total_w"])
    if rows == 0:
        sys.exit(f"{path}: no instances")
    return total


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: idle_ratio.py IDLE_INSTANCES.tsv WORKLOAD_INSTANCES.tsv")
    idle = cell_power(sys.argv[1])
    busy = cell_power(sys.argv[2])
    if busy <= 0.0:
        sys.exit("cost-pass standard-cell power is zero")
    ratio = idle / busy
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"idle {idle * 1e3:.3f} mW, cost pass {busy * 1e3:.3f} mW, ratio {ratio * 100:.1f}% "
          f"(limit {LIMIT * 100:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
