#!/usr/bin/env python3
"""Copies the 1.0 synthesized netlist with a dummy flip-flop for each register that only the
patched netlist has, so that eqcheck can pair every register by name; lists the dummies."""

import re
import sys

old_path, new_path, out_path, list_path = sys.argv[1:5]
flop = re.compile(r"\n  (DFFHQNx\d_ASAP7_75t_\w+) (\\\S+)\s+\(")
old = open(old_path).read()
present = {name for _, name in flop.findall(old)}
added = [(master, name) for master, name in flop.findall(open(new_path).read()) if name not in present]
dummies = "".join(f"  {master} {name} (\n    .QN(),\n    .CLK(clk),\n    .D(1'b0)\n  );\n"
                  for master, name in added)
end = old.rindex("endmodule")
open(out_path, "w").write(old[:end] + dummies + old[end:])
open(list_path, "w").writelines(f"{name[1:]}\n" for _, name in added)
