include = "signoff/mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/mud.v"
odb = "build/flow/final/mud.odb"
gds = "build/flow/final/mud.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
