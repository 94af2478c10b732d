# release 1.2: the correction bypass, a functional eco on the routed database of release 1.1
include = [
  "signoff/portia_lsc_eco1.limits.toml",
  "signoff/portia_lsc.sources.toml",
  "signoff/portia_lsc.common.toml",
]
design = "build/eco1/src/design.json"

[vars]
layout = "build/eco1/flow"

[files]
synth = "build/eco1/synth/portia_lsc.v"
def = "$layout/eco1.def"
gds = "$layout/eco1.gds"

# release 1.1's routed database is the start
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_053167_",
  "_053187_",
  "_053200_",
  "_053209_",
  "_053210_",
  "_053219_",
  "_053220_",
  "_053223_",
  "_053232_",
  "_053245_",
  "_053256_",
  "_053287_",
  "_053288_",
  "_053291_",
  "_053292_",
  "_053293_",
  "_053294_",
  "_053304_",
  "_053305_",
  "_053317_",
  "_053318_",
  "_053331_",
  "_053341_",
  "_053342_",
  "_053343_",
  "_053352_",
  "_053353_",
  "_053354_",
  "_053358_",
  "_053360_",
  "_053361_",
  "_053411_",
  "_053505_",
  "_053506_",
  "_053507_",
  "_053508_",
  "_053535_",
  "_053546_",
  "_053554_",
  "_053555_",
  "_053566_",
  "_053580_",
  "_053591_",
  "_053601_",
  "_053603_",
  "_053604_",
  "_053618_",
  "_053636_",
  "_053637_",
  "_053648_",
  "_053666_",
  "_053684_",
  "_053703_",
  "_053709_",
  "_053710_",
  "_053712_",
  "_058647_",
  "_068607_",
  "_068608_",
  "_068609_",
  "_068619_",
  "_068623_",
  "_068627_",
  "_068631_",
  "_068634_",
  "_068637_",
  "_068639_",
  "bypass[3]$_DFF_P_",
  "bypass[4]$_DFF_P_",
  "bypass[5]$_DFF_P_",
  "bypass[6]$_DFF_P_",
  "bypass[7]$_DFF_P_",
  "load_slew78763",
  "load_slew83535",
  "u_config.frame_bypass[0]$_SDFFE_PP0P_",
  "u_config.frame_bypass[1]$_SDFFE_PP0P_",
  "u_config.frame_bypass[2]$_SDFFE_PP0P_",
  "u_config.frame_bypass[3]$_SDFFE_PP0P_",
  "u_config.shadow_bypass[0]$_SDFFE_PP0P_",
  "u_config.shadow_bypass[1]$_SDFFE_PP0P_",
  "u_config.shadow_bypass[2]$_SDFFE_PP0P_",
  "u_config.shadow_bypass[3]$_SDFFE_PP0P_",
  "u_input.beat_bypass$_DFFE_PP_",
  "u_search.best_bypass$_DFFE_PP_",
  "u_search.copy_bypass[0]$_DFFE_PP_",
  "u_search.copy_bypass[1]$_DFFE_PP_",
  "u_search.copy_bypass[2]$_DFFE_PP_",
  "u_search.copy_bypass[3]$_DFFE_PP_",
]
reason = "the patch removes the gates of the changed registers' old cones that drive nothing any more, the repair moves only start cells that it resizes, and the 19 new registers are new sinks on existing leaf nets of the clock tree; make eco1-except writes this list from the layout's change lists"

# a start cell moves only where the repair resizes it
[[goal]]
figure = "eco_moves_beyond_resizing"
value = "cells_moved - cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# release 1.1's goals on standard-cell power at full load and on standard-cell area
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.91

[[goal]]
figure = "cell_area_um2"
max = 10465
