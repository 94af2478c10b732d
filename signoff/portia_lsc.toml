include = "signoff/portia_lsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/portia_lsc.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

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

# estimates from the requirements, added to the macros' own Liberty power
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and scan_en is low in functional operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_stat_out.write_pointer_gray*", "u_stat_out.read_pointer_gray*"]
reason = "Gray-coded record pointers of the statistics FIFO, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_stat_out.fifo_data*", "u_stat_out.fifo_user*"]
reason = "FIFO words are read on noc_clk only once the synchronized write pointer shows their record"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach each domain through a three-stage synchronizer"

# supply bumps of the SoC over the block: a 43.2 um grid, VDD and VSS alternating, each bump fed at
# three points along the M9 strap under its 16 um pad; the VDD bump at (250.2, 153.0) stands over the statistics stack
[power.sources]
VDD = [
  ["M9", 34.2, 17.4],
  ["M9", 34.2, 23.4],
  ["M9", 34.2, 29.4],
  ["M9", 34.2, 103.8],
  ["M9", 34.2, 109.8],
  ["M9", 34.2, 115.8],
  ["M9", 77.4, 60.6],
  ["M9", 77.4, 66.6],
  ["M9", 77.4, 72.6],
  ["M9", 77.4, 147.0],
  ["M9", 77.4, 153.0],
  ["M9", 77.4, 159.0],
  ["M9", 120.6, 17.4],
  ["M9", 120.6, 23.4],
  ["M9", 120.6, 29.4],
  ["M9", 120.6, 103.8],
  ["M9", 120.6, 109.8],
  ["M9", 120.6, 115.8],
  ["M9", 163.8, 60.6],
  ["M9", 163.8, 66.6],
  ["M9", 163.8, 72.6],
  ["M9", 163.8, 147.0],
  ["M9", 163.8, 153.0],
  ["M9", 163.8, 159.0],
  ["M9", 207.0, 17.4],
  ["M9", 207.0, 23.4],
  ["M9", 207.0, 29.4],
  ["M9", 207.0, 103.8],
  ["M9", 207.0, 109.8],
  ["M9", 207.0, 115.8],
  ["M9", 250.2, 60.6],
  ["M9", 250.2, 66.6],
  ["M9", 250.2, 72.6],
  ["M9", 250.2, 147.0],
  ["M9", 250.2, 153.0],
  ["M9", 250.2, 159.0],
]
VSS = [
  ["M9", 31.0, 60.6],
  ["M9", 31.0, 66.6],
  ["M9", 31.0, 72.6],
  ["M9", 31.0, 147.0],
  ["M9", 31.0, 153.0],
  ["M9", 31.0, 159.0],
  ["M9", 74.2, 17.4],
  ["M9", 74.2, 23.4],
  ["M9", 74.2, 29.4],
  ["M9", 74.2, 103.8],
  ["M9", 74.2, 109.8],
  ["M9", 74.2, 115.8],
  ["M9", 117.4, 60.6],
  ["M9", 117.4, 66.6],
  ["M9", 117.4, 72.6],
  ["M9", 117.4, 147.0],
  ["M9", 117.4, 153.0],
  ["M9", 117.4, 159.0],
  ["M9", 160.6, 17.4],
  ["M9", 160.6, 23.4],
  ["M9", 160.6, 29.4],
  ["M9", 160.6, 103.8],
  ["M9", 160.6, 109.8],
  ["M9", 160.6, 115.8],
  ["M9", 203.8, 60.6],
  ["M9", 203.8, 66.6],
  ["M9", 203.8, 72.6],
  ["M9", 203.8, 147.0],
  ["M9", 203.8, 153.0],
  ["M9", 203.8, 159.0],
  ["M9", 247.0, 17.4],
  ["M9", 247.0, 23.4],
  ["M9", 247.0, 29.4],
  ["M9", 247.0, 103.8],
  ["M9", 247.0, 109.8],
  ["M9", 247.0, 115.8],
]

[[allow]]
what = "constant_output"
names = ["m_pix_tdata[14]", "m_pix_tdata[15]", "m_pix_tdata[30]", "m_pix_tdata[31]"]
reason = "the output packs two 14-bit pixels into 16-bit halves, and the interface fixes the unused bits at zero"

[[allow]]
what = "constant_output"
names = ["m_stat_tuser[3]"]
reason = "record kinds 0 and 1 are defined; kinds 2 and 3 are reserved, so the kind's upper bit is zero"
