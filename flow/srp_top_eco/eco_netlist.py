#!/usr/bin/env python3
"""Release 1.1 ECO, logic part: the fan-in cones of the changed and new registers, taken from
the patched synthesized netlist, as data for the odb edits of the 1.0 database.

The changed registers are those whose next state the equivalence check found to differ
between the 1.0 and the patched synthesized netlists. The new ones are those that the 1.0
netlist lacks.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REGISTER = re.compile(r"^(DFFHQN|SDFH)")


def lef_pins(paths):
    """Pin directions of every LEF macro."""
    pins = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """One flat module: ports, and cells with their pins' nets (bits as 'name[i]' or 'name')."""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        words = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            word = words[position]
            position += 1
            return word

        def bit():
            word = take()
            if re.match(r"\d+'[bh]", word):
                return "const:" + word
            if position < len(words) and words[position] == "[":
                take()
                index = take()
                if words[position] == ":":
                    raise SystemExit(f"eco netlist: part select of {word} is not handled")
                take()
                return f"{word}[{index}]"
            return word

        def expression():
            if words[position] == "{":
                take()
                bits = []
                while True:
                    bits.append(bit())
                    if take() == "}":
                        return bits
            if words[position] == ")":
                return []
            return [bit()]

        while position < len(words):
            word = take()
            if word in ("input", "output", "inout"):
                width = 1
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = high - low + 1
                while True:
                    name = take()
                    self.ports[name] = (word, width)
                    if take() == ";":
                        break
            elif word in ("module", "wire"):
                while take() != ";":
                    pass
            elif word == "assign":
                raise SystemExit("eco netlist: assign statements are not handled")
            elif word == "endmodule":
                break
            else:
                master = word
                name = take()
                if take() != "(":
                    raise SystemExit(f"eco netlist: cannot read cell {name}")
                pins = {}
                while words[position] != ")":
                    if take() != ".":
                        raise SystemExit(f"eco netlist: cannot read pins of {name}")
                    pin = take()
                    take()
                    pins[pin] = expression()
                    take()
                    if words[position] == ",":
                        take()
                take()
                take()
                self.cells[name] = (master, pins)


def bits_of(netlist, name):
    direction, width = netlist.ports[name]
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


class Graph:
    """Drivers and loads of each net bit of a netlist."""

    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.pins = pins
        self.driver = {}
        for port, (direction, width) in netlist.ports.items():
            if direction == "input":
                for net in bits_of(netlist, port):
                    self.driver[net] = ("port", port, net)
        for name, (master, connections) in netlist.cells.items():
            directions = pins.get(master)
            if directions is None:
                raise SystemExit(f"eco netlist: no LEF for {master}")
            for pin, nets in connections.items():
                if (directions.get(pin) or directions.get(f"{pin}[0]")) == "OUTPUT":
                    for index, net in enumerate(nets):
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                        self.driver[net] = ("cell", name, label)

    def kind(self, name):
        master = self.netlist.cells[name][0]
        if REGISTER.match(master):
            return "register"
        if SEQUENTIAL.match(master) or master not in COMBINATIONAL:
            return "boundary"
        return "logic"

    def inputs(self, name):
        master, connections = self.netlist.cells[name]
        directions = self.pins[master]
        return [(pin, connections[pin][0]) for pin in sorted(connections)
                if directions.get(pin) == "INPUT" and len(connections[pin]) == 1]


COMBINATIONAL = set()


def cone(graph, net, cells):
    """Logic cells behind a net, up to registers, ports and blocks."""
    stack = [net]
    while stack:
        net = stack.pop()
        source = graph.driver.get(net)
        if source is None or source[0] != "cell":
            continue
        name = source[1]
        if graph.kind(name) != "logic" or name in cells:
            continue
        cells.add(name)
        stack.extend(input_net for _, input_net in graph.inputs(name))


def odb_name(name):
    """The database's name of a netlist name: brackets are escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state differs")
    parser.add_argument("--tcl", required=True, help="odb edits, written")
    parser.add_argument("--summary", required=True, help="changed registers and cone cells, written")
    options = parser.parse_args()

    pins = lef_pins(options.lef)
    for master, directions in pins.items():
        if not SEQUENTIAL.match(master) and "OUTPUT" in directions.values() \
                and not master.startswith(("fakeram", "srp_part", "TAP", "FILL", "DECAP")):
            COMBINATIONAL.add(master)

    old = Graph(Netlist(options.old), pins)
    new = Graph(Netlist(options.new), pins)

    registers = sorted(name for name in new.netlist.cells if new.kind(name) == "register")
    added = [name for name in registers if name not in old.netlist.cells]
    changed = [line.strip() for line in open(options.changed)
               if line.strip() and not line.startswith("#")]
    for name in changed:
        if name not in old.netlist.cells or new.kind(name) != "register":
            raise SystemExit(f"eco netlist: changed register {name} is not in both netlists")
        if name in added:
            raise SystemExit(f"eco netlist: {name} is new and changed")
    removed = sorted(name for name in old.netlist.cells
                     if old.kind(name) == "register" and name not in new.netlist.cells)
    if removed:
        raise SystemExit(f"eco netlist: registers gone in the patched netlist: {removed[:5]}")
    for name in new.netlist.cells:
        if new.kind(name) == "boundary" and name not in old.netlist.cells:
            raise SystemExit(f"eco netlist: new block or clock gate {name} is not handled")

    # the cones of the changed and new registers
    cells = set()
    for name in changed + added:
        cone(new, new.netlist.cells[name][1]["D"][0], cells)
    cells = sorted(cells)

    # Nets inside the cone get new names; nets at its edge are found in the database from the
    # pin that drives them.
    local = {}
    edge = {}
    for name in cells:
        for pin, nets in new.netlist.cells[name][1].items():
            for net in nets:
                source = new.driver.get(net)
                if net.startswith("const:"):
                    raise SystemExit(f"eco netlist: constant on {name}/{pin} is not handled")
                if source is None:
                    raise SystemExit(f"eco netlist: undriven net {net} in the cone")
                if source[0] == "cell" and source[1] in cells:
                    local.setdefault(net, f"eco_net_{len(local)}")
                else:
                    edge[net] = source

    lines = ["# generated by flow/srp_top_eco/eco_netlist.py: the cones of the changed and new",
             "# registers, copied from the patched synthesized netlist", ""]
    lines.append("set eco_new_flops {")
    for name in added:
        master = new.netlist.cells[name][0]
        lines.append(f"  {tcl_word(odb_name(name))} {master}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    lines.extend(f"  {tcl_word(odb_name(name))}" for name in changed)
    lines.append("}")
    lines.append("set eco_cone_cells {")
    for index, name in enumerate(cells):
        master, connections = new.netlist.cells[name]
        pairs = []
        for pin in sorted(connections):
            for net in connections[pin]:
                if net in local:
                    pairs.append(f"{pin} net {local[net]}")
                else:
                    kind, driver, driver_pin = edge[net]
                    if kind == "port":
                        pairs.append(f"{pin} port {tcl_word(driver_pin)}")
                    else:
                        pairs.append(f"{pin} pin {tcl_word(odb_name(driver) + ' ' + driver_pin)}")
        lines.append(f"  eco_cell_{index} {master} {{{' '.join(pairs)}}}")
    lines.append("}")
    lines.append("set eco_register_inputs {")
    for name in changed + added:
        net = new.netlist.cells[name][1]["D"][0]
        if net in local:
            lines.append(f"  {tcl_word(odb_name(name))} net {local[net]}")
        else:
            kind, driver, driver_pin = edge.get(net) or new.driver[net]
            if kind == "port":
                lines.append(f"  {tcl_word(odb_name(name))} port {tcl_word(driver_pin)}")
            else:
                lines.append(f"  {tcl_word(odb_name(name))} pin {tcl_word(odb_name(driver) + ' ' + driver_pin)}")
    lines.append("}")
    with open(options.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    summary = {"changed_registers": changed, "new_registers": added, "cone_cells": len(cells),
               "cone_cell_names": cells}
    with open(options.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco netlist: {len(changed)} changed and {len(added)} new registers, "
          f"{len(cells)} cone cells")


if __name__ == "__main__":
    main()
