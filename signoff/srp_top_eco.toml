# srp_top release 1.1: the stall give-up, made as an ECO on the 1.0 top's final layout
# The partitions are the 1.0 ones. The 1.0 configuration, signoff/srp_top.toml, stays as it is.
include = ["signoff/srp_top.limits.toml", "signoff/srp_top.power.toml", "signoff/srp_top_eco.frozen.toml"]
design = "designs/srp_top_eco.json"

[files]
synth = "build/srp_top_eco/results/asap7/srp_top/base/1_2_yosys.v"
def = "build/srp_top_eco/results/asap7/srp_top/base/6_final.def"
gds = "build/srp_top_eco/results/asap7/srp_top/base/6_final.gds"

# What the ECO may change of the 1.0 layout. The cells that it removed are listed, with their
# reason, in srp_top_eco.frozen.toml, which the ECO writes. Cells that it adds need no entry.
[frozen]
start = "build/srp_top/results/asap7/srp_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 (Interface, Decisions): eco_cell_* are the copied cones of the changed and new registers; *last_weight* and u_regs.stall_stop* are the new registers, scan flops from the start; eco_clock_leaf_* are their clock leaf buffers, one a partition; FILLER_* were removed to make room and laid again after routing; the removed 1.0 gates are the old cones of the changed registers, which drive nothing once the D pins take the new cones"

# Size of the change. The copied cones hold 789 cells and the change adds 65 flops and 4 clock
# leaves, and the repairs were allowed half as many cells again as the cones; the old cones
# hold 171 gates; no 1.0 cell may move. Nets rerouted allow the 1,362 nets that the change
# touches, and as many again for the neighbours that the router moves to make way, with a
# fifth on top. These bounds were set after the first sign-off run of the ECO, from these sizes.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 171

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3300

[[mode]]
name = "func"
sdc = ["constraints/srp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "srp_part"
lef = "build/srp_part/views/srp_part.lef"
gds = "build/srp_part/results/asap7/srp_part/base/6_final.gds"
lib = { slow = "build/srp_part/views/srp_part_SS.lib", typical = "build/srp_part/views/srp_part_TT.lib", fast = "build/srp_part/views/srp_part_FF.lib" }

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# constant command op of the odd channels
[[allow]]
what = "constant_output"
names = ["cmd1_op", "cmd3_op", "cmd5_op", "cmd7_op"]
reason = "the odd channel of a partition is sent soft pass commands only, whose op is always 1 (Interface, Commands)"

# asynchronous resets, each into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, sampled by the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1"]
modes = ["func"]
reason = "ring reset, asynchronous at the pin, sampled by the two-flop ring reset synchronizer"

# In shift mode scan_en is now timed rather than held, so the resets' crossings appear in that
# mode too. The tester holds both resets released while it shifts.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["shift"]
reason = "core reset in scan shift: asynchronous at the pin and held released while shifting, sampled only by the first stage of the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1"]
modes = ["shift"]
reason = "ring reset in scan shift: asynchronous at the pin and held released while shifting, sampled only by the first stage of the two-flop ring reset synchronizer"

# ring node 0 crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.request", "u_regs.u_ring_node.u_access.acknowledge"]
reason = "the ring node's four-phase handshake: request (ring_clk) and acknowledge (clk) are levels, and each passes a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.request_write", "u_regs.u_ring_node.request_addr", "u_regs.u_ring_node.request_wdata"]
to = ["u_regs.u_ring_node.u_access.reg_write", "u_regs.u_ring_node.u_access.reg_addr", "u_regs.u_ring_node.u_access.reg_wdata"]
reason = "access fields, loaded only while the crossing is idle and held while request is high; the core captures them when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.u_access.access_rdata"]
to = ["u_regs.u_ring_node.answer_data"]
reason = "read data, captured by the core with the access and held while acknowledge is high; the ring side takes it when the synchronized acknowledge is seen with request high"
