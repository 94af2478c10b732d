# release outline: a 3:2 die at 52% utilization of the RTL freeze's netlist
export CORE_UTILIZATION = 52

# the die that the netlist of the RTL freeze gave at 52%, held fixed since then; empty derives it again
export DIE_HEIGHT = 174.42

# two mesh rows of facing pairs, the statistics stack at the east end of the north row
export MACRO_CHANNEL = 12
export STAT_CHANNEL = 12
export STAT_STACK = north_row

# bump grid over the block (doc/integration.rst, section Supply)
BUMP_ARGS = --die 261.63 174.42 --origin 34.2 23.4 --vdd even
