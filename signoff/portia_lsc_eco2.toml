# release 1.4: the statistics switch, a metal-only eco on the routed database of revision B
include = [
  "signoff/portia_lsc_eco2.limits.toml",
  "signoff/portia_lsc.sources.toml",
  "signoff/portia_lsc.common.toml",
]
design = "build/eco2/src/design.json"

[vars]
layout = "build/eco2/flow"

[files]
synth = "build/eco2/synth/portia_lsc.v"
def = "$layout/eco2.def"
gds = "$layout/eco2.gds"

# revision B's routed layout is the start; only connections and wires may change
[frozen]
start = "build/flow/7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "spare_009_sdfhx1_0",
  "spare_010_sdfhx1_0",
  "spare_014_sdfhx1_0",
  "spare_021_sdfhx1_0",
  "spare_042_sdfhx1_0",
]
reason = "five used spare flops move their clock pin to another leaf of the tree, and no cell, buffer or leaf of the tree changes: the four configuration bits on other regions' spares go to a configuration leaf within 20 um, since under another root gate's enable the direct equivalence proof was undecided on them, and stream_off goes to the output of the gate of the other stream registers, whose enable is its own (eco/eco2/mapping.py)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# release 1.1's goals on standard-cell power at full load and on standard-cell area
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.91

[[goal]]
figure = "cell_area_um2"
max = 10465
