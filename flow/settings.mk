# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export VT_FLAVOURS = R L SL

# the kit's narrow cells crowd the pins, and repair must not add scan flops or clock gates
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# floorplan; the outline, macro arrangement and bump plan of each level follow in its own file
export OUTLINE_ASPECT = 1.5
export CORE_MARGIN = 5.4

# macro placement
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_TAPPED_ROW = 14
export MACRO_GAP = 0.2

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_SPAN = 60

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25

# spare cells: groups on a lattice of SPARE_RADIUS um, and one more for a register beyond SPARE_REACH um of
# every group, which leaves room for the group's own extent and legalization under the 20 um rule
export SPARE_RADIUS = 14
export SPARE_REACH = 15
export SPARE_CELLS = SDFHx1_ASAP7_75t_L AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

# scan
export SCAN_CHAINS = 8
export SCAN_SYNC_PATTERN = (^|[./])u_[a-z0-9_]*sync[a-z0-9_]*[./]

# placement
export PLACE_DENSITY = 0.65
export SETUP_SLACK_MARGIN = 0
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# clock tree
export CTS_GATE_PITCH = 4
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 50
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
# sign-off's extracted hold slack fell at worst 5.0 ps below the clock tree stage's estimate and 3.5 ps below
# global route's, on the ends of release 1.0 whose cones did not change (runs/hold_margin.rst)
export HOLD_SLACK_MARGIN = 6

# the tree takes LVT buffers, because its seven to ten stages of RVT buffers came to 362 ps of insertion at SS
export CTS_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L

# routing
export DETAIL_ROUTE_TIME_LIMIT = 2400
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7

# final
export FILL_CELLS = DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# eco: sign-off's SPEF of each corner, or empty for an extraction of its own
export ECO_SPEF_SS ?=
export ECO_SPEF_FF ?=

# the wires of repaired nets, once routed, came out up to 4 ps slower than the estimates that the repair used
export ECO_SETUP_SLACK_MARGIN = 5

# the layout stages padded every end to HOLD_SLACK_MARGIN, so that an eco margin only pads again the ends that
# routing left a little under it (45 ends took 1,900 buffers at 10 ps); the eco's own extraction read hold up
# to 2.4 ps better than sign-off's
export ECO_HOLD_SLACK_MARGIN = 5

# a constant output's BUFx2 came to 88.7 ps at its pin 53.5 um away at SS (run r30-3), while 37.6 um stayed
# under the 73.4 ps that was the released layout's worst pin; beyond this reach it becomes a port buffer
export CONSTANT_PORT_REACH = 40

# percent of the slew and capacitance limits kept in hand by the eco repair, since the nets that it routes again
# came out up to 4 % slower than the extraction that it repaired against
export ECO_LIMIT_MARGIN = 10

stage_settings = PLATFORM_DIR VT_FLAVOURS DONT_USE_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER
floorplan_settings = $(stage_settings) PLACE_SITE CORE_UTILIZATION OUTLINE_ASPECT CORE_MARGIN DIE_HEIGHT \
  MACRO_CHANNEL STAT_CHANNEL STAT_STACK MACRO_GAP MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_TAPPED_ROW IO_PLACER_H IO_PLACER_V \
  PIN_SPAN TAP_CELL_NAME TAPCELL_DISTANCE
pdn_settings = $(stage_settings) MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
global_place_settings = $(stage_settings) PLACE_DENSITY SPARE_RADIUS SPARE_REACH SPARE_CELLS SPARE_TIE_CELL SCAN_CHAINS \
  SCAN_SYNC_PATTERN
place_settings = $(stage_settings) SETUP_SLACK_MARGIN PORT_BUFFER_CELL
cts_settings = $(stage_settings) CTS_GATE_PITCH CTS_WIRE_LAYER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFERS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
global_route_settings = $(stage_settings) SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
detail_route_settings = $(stage_settings) DETAIL_ROUTE_TIME_LIMIT
final_settings = $(stage_settings) FILL_CELLS
eco_settings = $(stage_settings) FILL_CELLS ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_LIMIT_MARGIN \
  CONSTANT_PORT_REACH \
  DETAIL_ROUTE_TIME_LIMIT \
  ECO_SPEF_SS ECO_SPEF_FF PORT_BUFFER_CELL

include flow/$(LEVEL).mk
