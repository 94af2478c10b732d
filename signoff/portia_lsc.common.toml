# modes, macros, power, scan and crossings of the block, for release 1.1 and its eco alike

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
from = ["u_stat_out.g_word*.fifo_data*", "u_stat_out.fifo_user*"]
reason = "FIFO words are read on noc_clk only once the synchronized write pointer shows their record"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach each domain through a three-stage synchronizer"

[[allow]]
what = "constant_output"
names = ["m_pix_tdata[14]", "m_pix_tdata[15]", "m_pix_tdata[30]", "m_pix_tdata[31]"]
reason = "the output packs two 14-bit pixels into 16-bit halves, and the interface fixes the unused bits at zero"

[[allow]]
what = "constant_output"
names = ["m_stat_tuser[3]"]
reason = "record kinds 0 and 1 are defined; kinds 2 and 3 are reserved, so the kind's upper bit is zero"
