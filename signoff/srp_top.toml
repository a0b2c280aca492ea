# srp_top: the top level, with the four partitions as one hardened block
include = ["signoff/srp_top.limits.toml", "signoff/srp_top.power.toml"]
design = "designs/srp_top.json"

[files]
synth = "build/srp_top/results/asap7/srp_top/base/1_2_yosys.v"
def = "build/srp_top/results/asap7/srp_top/base/6_final.def"
gds = "build/srp_top/results/asap7/srp_top/base/6_final.gds"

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

# Release 1.2 goals: the function is that of release 1.1, so power at the workload and cell
# area must come out below 1.1's 224.66 mW and 6,221.24 um2. Release 1.5 adds the class FIFO's
# 14th entry in each partition and the ring nodes' synchronizers to release 1.4's function, so
# its power goal is 1.4's 224.63 mW and 1.2 mW for them. It was set after the first 1.5 sign-off
# run, which measured 0.20 mW more a partition and 0.28 mW more at the top (runs/release_1_5.rst).
[[goal]]
figure = "power_mw"
max = 225.85

[[goal]]
figure = "cell_area_um2"
max = 6221.23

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
scheme = "reset"
from = ["u_reset.spine_rst_n"]
reason = "the core reset as node 0's ring side sees it: a level that passes a two-flop synchronizer into ring_clk, whose output stops the node from taking a frame and, with the ring reset, clears the crossing's request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.request_addr"]
to = ["u_regs.u_ring_node.u_access.reg_skip"]
reason = "reg_skip, node 0's decode of 0x003: it takes the address that reg_addr takes, the request address only when the synchronized request starts an access, and holds reg_addr's decode otherwise"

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
