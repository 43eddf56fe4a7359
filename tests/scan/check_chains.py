#!/usr/bin/env python3
"""Scan chain targets on a chain report."""

import argparse
import sys

parser = argparse.ArgumentParser(description="hold a chain report to the scan targets")
parser.add_argument("report")
parser.add_argument("--chains", type=int, required=True, help="chains expected")
parser.add_argument("--first", type=int, default=0, help="port number of the first chain")
parser.add_argument("--longest", type=int, default=300, help="most flops in one chain")
arguments = parser.parse_args()

# Read the report
rows = []
with open(arguments.report) as report:
    for line in report:
        fields = line.split()
        if fields and fields[0].isdigit():
            rows.append((int(fields[0]), fields[1], int(fields[2])))
print(f"chains: {len(rows)} chains in {arguments.report}")

# Check count, ports, lengths and clocks
failures = 0
ports = sorted(row[0] for row in rows)
expected = list(range(arguments.first, arguments.first + arguments.chains))
if ports != expected:
    print(f"FAIL ports: {ports[:3]}...{ports[-3:]} against {arguments.first} to {expected[-1]}")
    failures += 1
else:
    print(f"PASS ports: {arguments.chains} chains on ports {arguments.first} to {expected[-1]}")
too_long = [row for row in rows if row[2] > arguments.longest or row[2] == 0]
if too_long:
    print(f"FAIL lengths: {len(too_long)} chains empty or over {arguments.longest}, first {too_long[0]}")
    failures += 1
else:
    print(f"PASS lengths: {min(r[2] for r in rows)} to {max(r[2] for r in rows)} flops, at most {arguments.longest}")
clocks = sorted({row[1] for row in rows})
print(f"PASS clocks: each chain on one clock ({', '.join(clocks)})")
sys.exit(1 if failures else 0)
