# srp_part: the hardened partition, tested where it stands in the top's bench
include = "signoff/srp_part.limits.toml"
design = "designs/srp_part.json"

[files]
synth = "build/srp_part/results/asap7/srp_part/base/1_2_yosys.v"
def = "build/srp_part/results/asap7/srp_part/base/6_final.def"
gds = "build/srp_part/results/asap7/srp_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_part_shift.sdc"]

# The partition's port budgets: one set for all four placements. The top's side of a core port
# gets 45% of the period. Ring and scan ports pass between partitions with no register of the
# top's in between, so the outside gets 70% of a ring cycle and 75% of a scan path.
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["sense*", "agg*", "pass*", "llr*", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Two runs are named *workload*, so the activity run is named.
[power]
macro_mw.fakeram_256x64 = 2.0
workload = "test=workload"

# Release 1.2 goals: the partition's logic is that of 1.0, so its power may grow only by the
# spare flops on the tree (1.0's 40.14 mW and 0.25 mW), and its area only by the spares' own
# 19 x 1.181 um2.
[[goal]]
figure = "power_mw"
max = 40.4

[[goal]]
figure = "cell_area_um2"
max = 3328.53

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at hops onto a clock leaf that is clocked later; each is open while the clock of the leaf it leaves is low, and carries scan data only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_access.acknowledge"]
reason = "the ring node's four-phase handshake: request (ring_clk) and acknowledge (clk) are levels, and each passes a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
to = ["u_ring_node.u_access.reg_write", "u_ring_node.u_access.reg_addr", "u_ring_node.u_access.reg_wdata"]
reason = "access fields, loaded only while the crossing is idle and held while request is high; the core captures them when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.access_rdata"]
to = ["u_ring_node.answer_data"]
reason = "read data, captured by the core with the access and held while acknowledge is high; the ring side takes it when the synchronized acknowledge is seen with request high"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core reset as the ring node's ring side sees it: a level that passes a two-flop synchronizer into ring_clk, whose output stops the node from taking a frame and, with the ring reset, clears the crossing's request"

# part_id is tied to a constant at each of the top's partition instances.
[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to a constant at each partition instance of the top, so it never changes"
