#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, traced and then simulated."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

from netlist import Flat, ParseError, evaluate, flavour_free, read_liberty, read_verilog

PERIOD_NS = 10
PRBS_BITS = 96


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def prbs(seed, count):
    # PRBS7 (x^7 + x^6 + 1), one seed a chain, so that crossed chains are seen
    state = (seed % 127) + 1
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def pattern(chain):
    walking_one = [0] * 8 + [1] + [0] * 8
    walking_zero = [1] * 8 + [0] + [1] * 8
    return prbs(chain * 17 + 5, PRBS_BITS) + walking_one + walking_zero


def lockup_cells(paths):
    """Latches open while CLK is low with data on D and output Q, which may pass a scan hop."""
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for latch in re.finditer(r"\blatch\s*\([^)]*\)\s*\{([^}]*)\}", text):
            cells = list(re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text[:latch.start()]))
            if not cells:
                continue
            body = latch.group(1)
            data = re.search(r'data_in\s*:\s*"?([^";]+)"?\s*;', body)
            enable = re.search(r'enable\s*:\s*"?([^";]+)"?\s*;', body)
            if data and enable and data.group(1).strip() == "D" and \
                    enable.group(1).replace(" ", "") in ("!CLK", "CLK'"):
                found.add(cells[-1].group(1))
    return found


class Design:
    def __init__(self, flat, cells, black_boxes, lockups=()):
        self.flat = flat
        self.lockups = set(lockups)
        self.kinds = []
        self.drivers = {}
        unknown = set()
        for master, name, pins in flat.leaves:
            cell = cells.get(flavour_free(master))
            if cell is None:
                if not any(re.fullmatch(p, master) for p in black_boxes):
                    if pins:
                        unknown.add(master)
                self.kinds.append(None)
                continue
            self.kinds.append(cell)
        if unknown:
            fail(f"cells with no Liberty view and not a macro: {' '.join(sorted(unknown))}")
        for index, (master, name, pins) in enumerate(flat.leaves):
            cell = self.kinds[index]
            if cell is None:
                continue
            for pin in cell.outputs():
                for net in pins.get(pin, []):
                    self.drivers.setdefault(flat.find(net), []).append((index, pin))
        self.scan_outputs = flat.top.bits("scan_out") if "scan_out" in flat.top.ranges else []
        for port, direction in flat.top.directions.items():
            if direction == "input":
                for bit in flat.top.bits(port):
                    self.drivers.setdefault(flat.find(bit), []).append((None, bit))

    def single_input(self, cell):
        """Inversion (0 or 1) of a buffer or inverter, else None."""
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
            return None
        function = cell.functions[outputs[0]]
        values = [evaluate(function, {inputs[0]: v}) for v in (0, 1)]
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        return None

    def scan_inversion(self, cell):
        """Inversion from SI to the flop's output in shift, or None for a cell with no SI."""
        if cell.state is None or "SI" not in cell.directions:
            return None
        outputs = cell.outputs()
        if len(outputs) != 1:
            fail(f"{cell.name} has {len(outputs)} outputs")
        state, state_bar = cell.state["names"]
        values = []
        for scan_in in (0, 1):
            other = {p: 0 for p in cell.inputs()}
            other.update(SE=1, SI=scan_in)
            next_state = evaluate(cell.state["next_state"], other)
            results = set()
            for data in (0, 1):
                other["D"] = data
                results.add(evaluate(cell.state["next_state"], other))
            if len(results) != 1:
                fail(f"{cell.name} does not take SI alone with SE high")
            values.append(evaluate(cell.functions[outputs[0]],
                                   {state: next_state, state_bar: 1 - next_state}))
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        fail(f"{cell.name}: output does not follow SI")

    def forward(self, net):
        """Scan inputs and top outputs reached from a net through buffers, inverters and lockups."""
        reached = []
        queue = [(self.flat.find(net), 0, 0, ())]
        seen = set()
        while queue:
            net, inversions, buffers, lockups = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.scan_outputs:
                if self.flat.find(bit) == net:
                    reached.append((None, bit, inversions, buffers, lockups))
            for index, pin, bit in self.flat.pins_of.get(net, []):
                cell = self.kinds[index]
                if cell is None or cell.directions.get(pin) != "input":
                    continue
                if pin == "SI" and self.scan_inversion(cell) is not None:
                    reached.append((index, pin, inversions, buffers, lockups))
                    continue
                if pin == "D" and cell.name in self.lockups:
                    for out_net in self.flat.leaves[index][2].get("Q", []):
                        queue.append((self.flat.find(out_net), inversions, buffers, lockups + (index,)))
                    continue
                inversion = self.single_input(cell)
                if inversion is None:
                    continue
                output = cell.outputs()[0]
                for out_net in self.flat.leaves[index][2].get(output, []):
                    queue.append((self.flat.find(out_net), inversions + inversion, buffers + 1, lockups))
        return reached

    def clock_of(self, index):
        """The top input port behind a flop's clock, through buffers, inverters and clock gates."""
        pins = self.flat.leaves[index][2]
        net = pins.get("CLK", [None])[0]
        for _ in range(64):
            if net is None:
                return "unconnected"
            drivers = self.drivers.get(self.flat.find(net), [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers"
            driver, pin = drivers[0]
            if driver is None:
                return pin
            cell = self.kinds[driver]
            if cell.gate_clock:
                net = self.flat.leaves[driver][2][cell.gate_clock][0]
            elif self.single_input(cell) is not None:
                net = self.flat.leaves[driver][2][cell.inputs()[0]][0]
            else:
                return f"logic ({cell.name})"
        return "too deep"


def trace(design, chain, in_port, out_port):
    """A chain's flops, inversions, buffers and lockup latches, which are not counted as flops."""
    flat = design.flat
    net = in_port
    members = []
    lockups = []
    inversions = 0
    buffers = 0
    visited = set()
    while True:
        reached = design.forward(net)
        if len(reached) != 1:
            names = ", ".join(flat.leaves[i][1] if i is not None else p for i, p, _, _, _ in reached)
            where = flat.leaves[members[-1]][1] if members else in_port
            return None, f"{len(reached)} scan loads after {where} ({names or 'none'})"
        index, pin, path_inversions, path_buffers, path_lockups = reached[0]
        inversions += path_inversions
        buffers += path_buffers
        lockups += path_lockups
        if path_lockups and not members:
            return None, f"lockup {flat.leaves[path_lockups[0]][1]} ahead of the first flop"
        if index is None:
            if pin != out_port:
                return None, f"ends on {pin}, not {out_port}"
            return (members, inversions, buffers, lockups), None
        if index in visited:
            return None, f"loops at {flat.leaves[index][1]}"
        visited.add(index)
        members.append(index)
        cell = design.kinds[index]
        inversions += design.scan_inversion(cell)
        output = cell.outputs()[0]
        nets = flat.leaves[index][2].get(output, [])
        if not nets:
            return None, f"{flat.leaves[index][1]} has no {output} net"
        net = nets[0]


def expected_lengths(path, release, top, count):
    """Flops on each chain of one level in one release, from the chain length table."""
    tables = []
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith(".. list-table::"):
                tables.append([])
                continue
            row = re.match(r"\s*\* - (.*)$", line)
            cell = re.match(r"\s+- (.*)$", line)
            if row and tables:
                tables[-1].append([row.group(1)])
            elif cell and tables and tables[-1]:
                tables[-1][-1].append(cell.group(1))
    tables = [[[c.replace("``", "").strip() for c in r] for r in t] for t in tables]
    table = next((t for t in tables if t and t[0][:2] == ["Level", "Chain"] and release in t[0]), None)
    if table is None:
        fail(f"no chain length table with a column '{release}' in {path}")
    column = table[0].index(release)
    levels = {}
    for row in table[1:]:
        if len(row) != len(table[0]):
            fail(f"chain length table row '{' | '.join(row)}' has {len(row)} cells")
        levels.setdefault(row[0], []).append((row[1], row[column]))

    def lengths_of(level, chains):
        if level not in levels:
            fail(f"no rows for {level} in the chain length table")
        lengths = {}
        for chain, value in levels[level]:
            if re.fullmatch(r"\d+", chain) and re.fullmatch(r"\d+", value):
                lengths[int(chain)] = int(value)
                continue
            spread = re.fullmatch(r"(\d+) \+ (\d+)p \+ k", chain)
            inner = re.fullmatch(r"as chain k of (\w+)", value)
            if not spread or not inner:
                fail(f"unparsed chain length row '{chain} | {value}' of {level}")
            base, stride = int(spread.group(1)), int(spread.group(2))
            inner_lengths = lengths_of(inner.group(1), stride)
            for chain in range(base, chains):
                lengths[chain] = inner_lengths[(chain - base) % stride]
        missing = [k for k in range(chains) if k not in lengths]
        if missing:
            fail(f"no length for chains {missing} of {level} in the chain length table")
        return lengths

    return lengths_of(top, count)


def harness(top, module, chains):
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "",
             "  logic clk = 1'b0;", f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire [{width - 1}:0] scan_out;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges[port]
        bits = 1 if span is None else abs(span[0] - span[1]) + 1
        if port in ("clk", "ring_clk"):
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({bits}'d0)")
        else:
            lines.append(f"  wire [{bits - 1}:0] unused_{port};")
            connections.append(f".{port}(unused_{port})")
    lines += ["", f"  {top} u_dut ("]
    lines += [f"    {c}," for c in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += ["  // Both clocks run together at the shift period.",
              f"  always #{PERIOD_NS / 2} clk = ~clk;", ""]
    longest = max(c["length"] for c in chains) + len(pattern(0))
    for chain in chains:
        bits = pattern(chain["chain"])
        text = "".join(str(b) for b in reversed(bits))
        k = chain["chain"]
        lines.append(f"  localparam bit [{len(bits) - 1}:0] PATTERN_{k} = {len(bits)}'b{text};")
        lines.append(f"  int mismatches_{k} = 0;")
        lines.append(f"  int first_{k} = -1;")
    lines += ["", "  initial begin"]
    for chain in chains:
        lines.append(f"    scan_in[{chain['chain']}] = PATTERN_{chain['chain']}[0];")
    lines += [f"    for (int cycle = 1; cycle <= {longest}; cycle++) begin",
              "      @(negedge clk);"]
    size = len(pattern(0))
    for chain in chains:
        k = chain["chain"]
        length = chain["length"]
        parity = chain["inversions"] % 2
        lines += [f"      if (cycle >= {length} && cycle < {length + size}) begin",
                  f"        if (scan_out[{k}] !== (PATTERN_{k}[cycle - {length}] ^ 1'b{parity})) begin",
                  f"          mismatches_{k}++;",
                  f"          if (first_{k} < 0) first_{k} = cycle;",
                  "        end",
                  "      end",
                  f"      scan_in[{k}] = cycle < {size} ? PATTERN_{k}[cycle] : 1'b0;"]
    lines += ["    end"]
    for chain in chains:
        k = chain["chain"]
        lines.append(f'    $display("SHIFT %0d %0d %0d %0d", {k}, {size}, mismatches_{k}, first_{k});')
    lines += ['    $display("SHIFT DONE");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="stitched netlists")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="macro and clock gate models")
    parser.add_argument("--kit-model", action="append", default=[], help="cell model libraries")
    parser.add_argument("--black-box", action="append", default=["fakeram_.*"])
    parser.add_argument("--ring-chains", default="3", help="chains on ring_clk, the rest on clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--lengths", help="document with the chain length table")
    parser.add_argument("--release", help="column of the chain length table")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.liberty + arguments.model + arguments.kit_model:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if arguments.lengths and (not arguments.release or not os.path.isfile(arguments.lengths)):
        fail(f"chain lengths need a document and a release, got {arguments.lengths} and {arguments.release}")
    if not arguments.netlist:
        fail("no netlist given")

    try:
        modules = read_verilog(arguments.netlist)
        if arguments.top not in modules:
            fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        flat = Flat(modules, arguments.top)
        cells = read_liberty(arguments.liberty)
        design = Design(flat, cells, arguments.black_box, lockup_cells(arguments.liberty))
    except ParseError as error:
        fail(str(error))

    module = modules[arguments.top]
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{arguments.top} has no scan_in or scan_out bus")
    count = len(module.bits("scan_in"))
    ring_chains = {int(c) for c in arguments.ring_chains.split(",") if c}
    expected = {}
    if arguments.lengths:
        expected = expected_lengths(arguments.lengths, arguments.release, arguments.top, count)
        print(f"chain lengths expected from {arguments.release} of {arguments.lengths}")
    expected_clocks = {k: "ring_clk" if k in ring_chains else "clk" for k in range(count)}

    # structure
    scan_flops = {i for i, cell in enumerate(design.kinds)
                  if cell is not None and design.scan_inversion(cell) is not None}
    chains = []
    failed = False
    covered = set()
    for k in range(count):
        found, problem = trace(design, k, f"scan_in[{k}]", f"scan_out[{k}]")
        if problem:
            print(f"chain {k:2d}: broken, {problem}: FAIL")
            failed = True
            continue
        members, inversions, buffers, lockups = found
        clocks = {}
        for index in members:
            clocks.setdefault(design.clock_of(index), []).append(index)
        lockup_clocks = {design.clock_of(index) for index in lockups}
        covered.update(members)
        chains.append({"chain": k, "length": len(members), "inversions": inversions,
                       "buffers": buffers, "lockups": len(lockups), "clocks": clocks,
                       "lockup_clocks": lockup_clocks})
    for chain in chains:
        wrong = {c: len(m) for c, m in chain["clocks"].items() if c != expected_clocks[chain["chain"]]}
        if wrong:
            chain["structure"] = "clock " + ", ".join(f"{c} on {n} flops" for c, n in wrong.items())
        elif not chain["length"]:
            chain["structure"] = "no flops"
        elif chain["lockup_clocks"] - {expected_clocks[chain["chain"]]}:
            wrong = chain["lockup_clocks"] - {expected_clocks[chain["chain"]]}
            chain["structure"] = "lockups clocked by " + ", ".join(sorted(wrong))
    uncovered = scan_flops - covered
    print(f"scan flops: {len(scan_flops)}, on chains: {len(covered & scan_flops)}")
    if uncovered:
        names = sorted(flat.leaves[i][1] for i in uncovered)
        print(f"FAIL scan_flush: {len(uncovered)} scan flops on no chain, first {names[:5]}")
        failed = True

    # simulation
    if not arguments.simulate:
        fail("no simulator command (SIMULATE)")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(arguments.top, module, chains))
    # The kit's models are RVT only, and every flavour has the same function.
    sources = []
    for index, path in enumerate(arguments.netlist):
        # Both levels' netlists of one stage share a file name, so each copy gets its index.
        renamed = os.path.join(arguments.work, f"{index}_{os.path.basename(path)}")
        with open(path) as handle:
            text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", handle.read())
        with open(renamed, "w") as handle:
            handle.write(text)
        sources.append(renamed)
    files = os.path.join(arguments.work, "scan_flush.f")
    with open(files, "w") as handle:
        for path in [bench] + sources + arguments.model:
            handle.write(os.path.abspath(path) + "\n")
        for path in arguments.kit_model:
            handle.write(f"-v {os.path.abspath(path)}\n")
    command = shlex.split(arguments.simulate) + ["-f", files, "--top", "scan_flush_tb"]
    log = os.path.join(arguments.work, "scan_flush_sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=arguments.work)
    results = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"\s*SHIFT (\d+) (\d+) (\d+) (-?\d+)\s*$", line)
            if match:
                results[int(match.group(1))] = tuple(int(g) for g in match.group(2, 3, 4))
            elif line.strip() == "SHIFT DONE":
                done = True
    if result.returncode != 0 or not done:
        print(f"FAIL scan_flush: simulation ended with {result.returncode} before its last line, see {log}")
        failed = True

    for chain in chains:
        k = chain["chain"]
        clocks = "/".join(sorted(chain["clocks"])) or "-"
        verdict = "PASS"
        note = ""
        if "structure" in chain:
            verdict, note = "FAIL", chain["structure"]
        elif k not in results:
            verdict, note = "FAIL", "no simulation result"
        else:
            compared, mismatches, first = results[k]
            if mismatches:
                verdict = "FAIL"
                note = f"{mismatches} of {compared} bits wrong, first at cycle {first}"
            else:
                note = f"{compared} bits shifted through"
        if expected and chain["length"] != expected[k]:
            verdict = "FAIL"
            note += f", {expected[k]} flops expected"
        failed |= verdict == "FAIL"
        print(f"chain {k:2d}: length {chain['length']:5d}, inversions {chain['inversions']:5d} "
              f"({chain['buffers']} buffers and inverters between flops), {chain['lockups']} lockups, "
              f"clock {clocks}, {note}: {verdict}")
    print("scan_flush: FAIL" if failed else f"scan_flush: PASS, {len(chains)} chains")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
