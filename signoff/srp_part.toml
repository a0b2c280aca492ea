# srp_part: the hardened partition, tested where it stands in the top's bench
include = "signoff/srp_part.limits.toml"
design = "designs/srp_part.json"

[files]
synth = "build/srp_part/results/asap7/srp_part/base/1_synth.v"
def = "build/srp_part/results/asap7/srp_part/base/6_final.def"
gds = "build/srp_part/results/asap7/srp_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
macro_mw.fakeram_256x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
