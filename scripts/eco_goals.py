#!/usr/bin/env python3
"""The ECO's decision goal: each decision output's slack at SS against release 1.2's, with the
port delays of both layouts counted from one named register."""

import argparse
import re
import sys


def fail(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def decision_report(path):
    """Slack by port and the clk port reference of a report of scripts/decision_slack.tcl."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    slacks = {}
    reference = None
    ended = False
    for line in lines:
        if line.startswith("FAIL"):
            fail(f"{path}: the report's session failed: {line}")
        if line.startswith("Port reference of clk: "):
            match = re.match(r"Port reference of clk: (\S+)/CLK, clock arrival (-?[0-9.]+) ps, top mean [-0-9.]+ ps"
                             r"(, named by DECISION_CLOCK_REGISTER \(nearest the mean: (\S+)/CLK, [-0-9.]+ ps\))?$", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            reference = (match.group(1), float(match.group(2)), match.group(4) or match.group(1))
        elif line.startswith("SLACK "):
            match = re.fullmatch(r"SLACK (\S+) (-?[0-9.]+) ps from \S+", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            slacks[match.group(1)] = float(match.group(2))
        elif re.fullmatch(r"decision slack: \d+ outputs", line):
            ended = True
    if not ended:
        fail(f"{path}: the report did not run to its end")
    if reference is None:
        fail(f"{path}: no port reference of clk")
    if len(slacks) != 12:
        fail(f"{path}: {len(slacks)} decision outputs, 12 expected")
    return slacks, reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, help="the clk port reference of both layouts")
    parser.add_argument("--reference", required=True, help="decision slack of the 1.2 top from the register")
    parser.add_argument("--decisions", required=True, help="decision slack of the ECO's top from the register")
    parser.add_argument("--own", required=True, help="decision slack of the ECO's top from its own reference")
    parser.add_argument("--margin", type=float, default=20.0, help="ps a decision output may lose")
    arguments = parser.parse_args()

    theirs, their_reference = decision_report(arguments.reference)
    ours, our_reference = decision_report(arguments.decisions)
    own, own_reference = decision_report(arguments.own)
    for path, (register, _, _) in ((arguments.reference, their_reference), (arguments.decisions, our_reference)):
        if register != arguments.register:
            fail(f"{path}: port delays counted from {register}, not from {arguments.register}")
    if set(ours) != set(theirs) or set(own) != set(theirs):
        fail("the reports name different decision outputs")

    print(f"Decision outputs at SS, port delays of both layouts counted from {arguments.register} "
          f"(its clk arrival {their_reference[1]:.1f} ps in 1.2, {our_reference[1]:.1f} ps in the layout)")
    print(f"The layout's own reference: {own_reference[0]}, clk arrival {own_reference[1]:.1f} ps")
    if their_reference[2] != arguments.register:
        print(f"Note: the 1.2 top's own reference is {their_reference[2]}, so the column 'own ref' is not "
              f"held against 1.2's own figures")
    print()
    print(f"{'output':<14} {'1.2':>8} {'layout':>8} {'change':>8} {'own ref':>8} {'change':>8}")
    for port in sorted(theirs):
        print(f"{port:<14} {theirs[port]:8.1f} {ours[port]:8.1f} {ours[port] - theirs[port]:+8.1f} "
              f"{own[port]:8.1f} {own[port] - theirs[port]:+8.1f}")
    print()

    failed = 0
    for port in sorted(theirs):
        change = ours[port] - theirs[port]
        status = "PASS" if -change <= arguments.margin else "FAIL"
        failed += status == "FAIL"
        print(f"{status} decision {port}: {ours[port]:.1f} ps against {theirs[port]:.1f} ps in 1.2 "
              f"({change:+.1f}, at most {arguments.margin:g} ps lost); {own[port]:.1f} ps from the layout's "
              f"own reference")

    print(f"eco goals: {failed} failed" if failed else "eco goals: all passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
