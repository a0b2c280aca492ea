#!/usr/bin/env python3
"""Clock arrivals and decision output slack of release 1.0 and the 1.1 ECO, side by side."""

import argparse
import os
import re
import sys

RELEASES = ("1.0", "1.1")
CORNERS = ("SS", "FF")
PARTITIONS = ("0", "1", "2", "3")
COUNTS = {"syndrome": 18, "decision": 3, "last_weight": 16, "stall_stop": 1}
NEW_GROUPS = {"last_weight": "syndrome", "stall_stop": "pass_limit"}


class Missing(Exception):
    pass


def read_report(path, release, corner):
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise Missing(f"missing or empty report {path}")
    registers = {}
    ports = {}
    leaves = {}
    sections = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("FAIL"):
            raise Missing(f"{path}: {line}")
        match = re.fullmatch(r"(SECTION|END) (registers|leaves|ports)", line)
        if match:
            sections.add(line)
            continue
        if line.startswith("REGISTERS "):
            fields = line.split()
            if len(fields) != 8:
                raise Missing(f"{path}: unparsed line '{line}'")
            _, group, where, count, low, mean, high, names = fields
            registers[(group, where)] = {"count": int(count), "min": float(low), "mean": float(mean),
                                         "max": float(high), "leaves": names}
        elif line.startswith("LEAF "):
            fields = line.split()
            if len(fields) != 4:
                raise Missing(f"{path}: unparsed line '{line}'")
            leaves[fields[1]] = float(fields[3])
        elif line.startswith("PORTS "):
            fields = line.split()
            if len(fields) != 6:
                raise Missing(f"{path}: unparsed line '{line}'")
            _, check, kind, where, slack, endpoint = fields
            ports[(check, kind, where)] = (float(slack), endpoint)
    for name in ("registers", "leaves", "ports"):
        for mark in ("SECTION", "END"):
            if f"{mark} {name}" not in sections:
                raise Missing(f"{path}: no line '{mark} {name}'")

    # every group that the comparison reads, in full
    wanted = ["syndrome", "decision"] + (list(NEW_GROUPS) if release == "1.1" else [])
    for group in wanted:
        places = ["stall_stop"] if group == "stall_stop" else PARTITIONS
        for where in places:
            entry = registers.get((group, where))
            if entry is None:
                raise Missing(f"{path}: no {group} registers of {where}")
            if entry["count"] != COUNTS[group]:
                raise Missing(f"{path}: {entry['count']} {group} registers of {where}, {COUNTS[group]} expected")
    if release == "1.0" and any(key[0] in NEW_GROUPS for key in registers):
        raise Missing(f"{path}: release 1.0 holds registers of release 1.1")
    if ("pass_limit", "pass_limit") not in registers:
        raise Missing(f"{path}: no pass_limit registers")
    checks = ["setup", "hold"] if corner == "SS" else ["hold"]
    for check in checks:
        for kind in ("decision", "ready", "inputs"):
            for where in PARTITIONS:
                if (check, kind, where) not in ports:
                    raise Missing(f"{path}: no {check} slack of the {kind} outputs of partition {where}")
    return registers, ports, leaves


def read_edits(path):
    """The clock leaf of each partition's new flops and the leaf that it was matched to."""
    if not os.path.isfile(path):
        raise Missing(f"missing ECO report {path}")
    beside = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"eco_clock_leaf_(\d) \(\S+\) from \S+, beside (\S+), drives \d+ flops$", line.strip())
            if match:
                beside[match.group(1)] = match.group(2)
    missing = [p for p in PARTITIONS if p not in beside]
    if missing:
        raise Missing(f"{path}: no clock leaf line for the new flops of partitions {missing}")
    return beside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="RELEASE:CORNER=PATH")
    parser.add_argument("--edits", required=True, help="the ECO's edit report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    paths = {}
    for item in arguments.report:
        match = re.fullmatch(r"(1\.[01]):(SS|FF)=(.+)", item)
        if not match:
            print(f"FAIL compare_eco_clocks: unparsed report argument '{item}'")
            sys.exit(1)
        paths[(match.group(1), match.group(2))] = match.group(3)
    data = {}
    try:
        for release in RELEASES:
            for corner in CORNERS:
                if (release, corner) not in paths:
                    raise Missing(f"no report of release {release} at {corner}")
                data[(release, corner)] = read_report(paths[(release, corner)], release, corner)
        beside = read_edits(arguments.edits)
        for corner in CORNERS:
            for where, leaf in beside.items():
                if leaf not in data[("1.1", corner)][2]:
                    raise Missing(f"no arrival at the registers of {leaf} in the 1.1 report at {corner}")
    except Missing as problem:
        print(f"FAIL compare_eco_clocks: {problem}")
        sys.exit(1)

    lines = []
    lines.append("Clock arrival of clk at the syndrome port registers (weight, weight_valid, syn_ready) and")
    lines.append("the decision registers (dec_valid, dec_code), mean of early and late, ps")
    lines.append(f"{'group':<10} {'part':>4} {'corner':>6} {'1.0 min':>8} {'1.0 max':>8} {'1.0 skew':>9} "
                 f"{'1.1 min':>8} {'1.1 max':>8} {'1.1 skew':>9} {'max moved':>9}")
    for group in ("syndrome", "decision"):
        for where in PARTITIONS:
            for corner in CORNERS:
                old = data[("1.0", corner)][0][(group, where)]
                new = data[("1.1", corner)][0][(group, where)]
                lines.append(f"{group:<10} {where:>4} {corner:>6} {old['min']:8.1f} {old['max']:8.1f} "
                             f"{old['max'] - old['min']:9.1f} {new['min']:8.1f} {new['max']:8.1f} "
                             f"{new['max'] - new['min']:9.1f} {new['max'] - old['max']:+9.1f}")
    lines.append("")
    lines.append("Worst slack of the decision outputs (dec_valid, dec_code), syn_ready and the paths from the")
    lines.append("syndrome inputs (syn_weight, syn_valid), ps")
    lines.append(f"{'ports':<10} {'part':>4} {'check':>12} {'1.0':>8} {'1.1':>8} {'moved':>8}  1.1 endpoint")
    for kind in ("decision", "ready", "inputs"):
        for where in PARTITIONS:
            for check, corner in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
                old = data[("1.0", corner)][1][(check, kind, where)][0]
                new, endpoint = data[("1.1", corner)][1][(check, kind, where)]
                lines.append(f"{kind:<10} {where:>4} {check + ' ' + corner:>12} {old:8.1f} {new:8.1f} "
                             f"{new - old:+8.1f}  {endpoint}")
    lines.append("")
    lines.append("Clock arrival of the new flops in 1.1 against the weight registers (PASS_LIMIT for stall_stop)")
    lines.append("and against the leaf that the ECO matched, ps")
    lines.append(f"{'flops':<12} {'part':>10} {'corner':>6} {'min':>8} {'max':>8} {'weight':>7} {'apart':>7} "
                 f"{'matched':>8} {'apart':>7}  leaf, matched leaf / weight registers' leaves")
    for group, neighbour in NEW_GROUPS.items():
        places = ["stall_stop"] if group == "stall_stop" else PARTITIONS
        for where in places:
            for corner in CORNERS:
                registers = data[("1.1", corner)][0]
                new = registers[(group, where)]
                near = registers[(neighbour, "pass_limit" if group == "stall_stop" else where)]
                if group == "stall_stop":
                    matched, leaf_text = near["mean"], near["leaves"]
                else:
                    matched = data[("1.1", corner)][2][beside[where]]
                    leaf_text = f"{beside[where]} / {near['leaves']}"
                lines.append(f"{group:<12} {where:>10} {corner:>6} {new['min']:8.1f} {new['max']:8.1f} "
                             f"{near['mean']:7.1f} {new['mean'] - near['mean']:+7.1f} {matched:8.1f} "
                             f"{new['mean'] - matched:+7.1f}  {new['leaves']}, {leaf_text}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"compare_eco_clocks: written to {arguments.out}")


if __name__ == "__main__":
    main()
