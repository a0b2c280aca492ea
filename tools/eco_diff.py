#!/usr/bin/env python3
"""Reads eqcheck's report of the 1.0 against the patched synthesized netlist and writes the
registers whose next state differs, one a line. Registers that only the patched netlist has
are padded into the 1.0 netlist as dummies so that the rest pair by name; they are left out.
A report that compared not every point, or that differs at anything but a register's data,
stops the ECO."""

import json
import sys

report_path, padded_path, out_path = sys.argv[1:4]
report = json.load(open(report_path))
comparison = report["comparison"]
points = report["designs"][1]["compare_points"]
if report["verdict"] not in ("NOT-EQUIVALENT", "EQUIVALENT"):
    raise SystemExit(f"eco diff: no answer from the equivalence check: {report['verdict']} {report.get('why')}")
if comparison["differences_truncated"] or points["open"] or points["broken"] \
        or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    raise SystemExit("eco diff: the equivalence check left points uncompared")
padded = {line.strip() for line in open(padded_path) if line.strip()}
changed = set()
for difference in comparison["differences"]:
    name, _, kind = difference["golden"].rpartition(":")
    if kind != "data" or difference["candidate"] != difference["golden"]:
        raise SystemExit(f"eco diff: a difference at {difference['golden']} is not a register's data")
    if name not in padded:
        changed.add(name)
with open(out_path, "w") as stream:
    stream.write("# registers whose next state differs between 1.0 and 1.1 (from eqcheck's report)\n")
    stream.writelines(f"{name}\n" for name in sorted(changed))
print(f"eco diff: {len(changed)} changed registers, {len(padded)} new ones")
