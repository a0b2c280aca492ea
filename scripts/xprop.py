#!/usr/bin/env python3
"""Four-state reset run of the top's RTL: no control output unknown once reset has acted."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"FAIL xprop: {message}")
    sys.exit(1)


def top_outputs(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{top}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.DOTALL)
    if not match:
        fail(f"no header of {top} in {path}")
    header = re.sub(r"//[^\n]*", "", match.group(2))
    return re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the file list")
    parser.add_argument("--rtl-root", default=".", help="where the design's files are read")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""))
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.abspath(os.path.join(arguments.rtl_root, f)) for f in design["files"]]
    sources = files + [os.path.abspath(m) for m in arguments.model] + [os.path.abspath(arguments.harness)]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    top_files = [f for f in files if os.path.basename(f) == f"{top}.sv"]
    if len(top_files) != 1:
        fail(f"no single {top}.sv in the file list")
    outputs = top_outputs(top_files[0], top)
    if not outputs:
        fail(f"no outputs read from {top_files[0]}")
    if not arguments.simulate:
        fail("no simulator command (SIMULATE)")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "xprop.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    log = os.path.join(work, "xprop_sim.log")
    command = shlex.split(arguments.simulate) + ["-f", listing, "--top", "xprop_tb"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)

    ports = {}
    release = end = None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("XPROP"):
                continue
            match = re.fullmatch(r"XPROP (\w+) (control|data) (core|ring) (-?\d+) (\d+)", line)
            if match:
                ports[match.group(1)] = (match.group(2), match.group(3),
                                         int(match.group(4)), int(match.group(5)))
                continue
            match = re.fullmatch(r"XPROP (RELEASE|END) core (\d+) ring (\d+)", line)
            if match:
                if match.group(1) == "RELEASE":
                    release = (int(match.group(2)), int(match.group(3)))
                else:
                    end = (int(match.group(2)), int(match.group(3)))
                continue
            fail(f"unread line in {log}: {line}")

    failed = False
    if result.returncode != 0 or release is None or end is None:
        print(f"FAIL xprop: the simulation ended with {result.returncode} before its last line, see {log}")
        failed = True
    missing = [p for p in outputs if p not in ports]
    if missing:
        print(f"FAIL xprop: outputs of {top} that the harness does not watch: {' '.join(missing)}")
        failed = True
    extra = [p for p in ports if p not in outputs]
    if extra:
        print(f"FAIL xprop: watched ports that {top} does not have: {' '.join(extra)}")
        failed = True
    if release and end:
        print(f"resets released after core cycle {release[0]} and ring cycle {release[1]}, "
              f"run ended at core cycle {end[0]} and ring cycle {end[1]}")

    print(f"{'port':12s} {'kind':8s} {'clock':6s} {'first known':>12s} {'unknown after reset acted':>26s}")
    for port in outputs:
        if port not in ports:
            continue
        kind, domain, first, unknown = ports[port]
        known = str(first) if first >= 0 else "never"
        if kind == "control":
            verdict = "FAIL" if unknown or first < 0 else "PASS"
        else:
            verdict = "reported"
        failed |= verdict == "FAIL"
        print(f"{port:12s} {kind:8s} {domain:6s} {known:>12s} {unknown:>26d}  {verdict}")
    print("xprop: FAIL" if failed else "xprop: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
