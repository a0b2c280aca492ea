# srp_top release 1.4: NBR_SKIP, made as a base-layer ECO on the 1.2 top's final layout
# The partitions are the 1.2 ones. The 1.2 configuration, signoff/srp_top.toml, stays as it is.
include = ["signoff/srp_top.limits.toml", "signoff/srp_top.power.toml"]
design = "designs/srp_top_eco.json"

[files]
synth = "build/srp_top_eco/results/asap7/srp_top/base/1_2_yosys.v"
def = "build/srp_top_eco/results/asap7/srp_top/base/6_final.def"
gds = "build/srp_top_eco/results/asap7/srp_top/base/6_final.gds"

# New cells go into free sites and fillers give way to them, so the base layers change. The
# clock tree, the pins and the grid above the signal layers must come out as 1.2 left them.
[frozen]
start = "build/srp_top/results/asap7/srp_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad"]

# Release 1.4 goals, written before the first 1.4 layout (runs/eco_release_1_4.rst).
# No 1.2 cell moves or changes size, and none is removed: the patch replaces the function of no
# 1.2 cell, since every changed register input takes a new gate in front of its old net, whose
# driver keeps its other loads. Fillers are counted apart by the frozen check.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# About 175 cells for the change, 195 for the added spare groups (180 gates and 15 tie cells),
# and the rest for tap buffers and repair.
[[goal]]
figure = "cells_added"
max = 500

# patch_nets is the count of nets whose pins the patch changes, 322 in the edits of the same
# patches in release 1.3 (eco_edits.rpt, "nets changed", of commit 6a1e629). Release 1.1 rerouted
# 2.3 nets for each net that it touched.
[vars]
patch_nets = "322"

[[goal]]
figure = "nets_rerouted_per_patch_net"
value = "nets_rerouted / $patch_nets"
max = 3.0

# Power at the workload: 1.2's 224.608 mW and the change's own estimate of 0.083 mW (the
# derivation is in runs/eco_release_1_4.rst), rounded up.
[[goal]]
figure = "power_mw"
max = 224.70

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

# Two runs are named *workload*, so the activity run is named.
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at hops onto a clock leaf that is clocked later; each is open while the clock of the leaf it leaves is low, and carries scan data only"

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

# In shift mode scan_en is timed rather than held, so the resets' crossings appear in that mode
# too. The tester holds both resets released while it shifts.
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

# The change keeps node 0's decode of 0x003 (reg_skip) beside reg_addr, in a spare flop that
# the ECO picks, so the entry names the spare flops. Only the one on the address's D nets has a
# path from request_addr.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.request_addr"]
to = ["spare_g*_flop"]
reason = "reg_skip, node 0's decode of 0x003: it takes the address that reg_addr takes, the request address only when the synchronized request starts an access, and holds reg_addr's decode otherwise"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.u_access.access_rdata"]
to = ["u_regs.u_ring_node.answer_data"]
reason = "read data, captured by the core with the access and held while acknowledge is high; the ring side takes it when the synchronized acknowledge is seen with request high"
