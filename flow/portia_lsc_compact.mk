# compact derivative: the largest 3:2 die on the row and site grid within the 36,500 um2 of its limits
LEVEL_BUILD = $(BUILD)/portia_lsc_compact
export CORE_UTILIZATION = 66
export DIE_HEIGHT = 155.52

# the released rows with channels narrowed so that the north row and the statistics stack fit the core width
export MACRO_CHANNEL = 10.4
export STAT_STACK = north_row

# bump grid over the block, its top row over the statistics stack
BUMP_ARGS = --die 233.28 155.52 --origin 34.2 41.4
