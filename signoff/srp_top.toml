# srp_top: the top level, with the four partitions as one hardened block
include = "signoff/srp_top.limits.toml"
design = "designs/srp_top.json"

[files]
synth = "build/srp_top/results/asap7/srp_top/base/1_synth.v"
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

[power]
macro_mw.fakeram_256x128 = 3.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
