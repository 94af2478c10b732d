include = "signoff/portia_lsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/portia_lsc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/portia_lsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/portia_lsc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
