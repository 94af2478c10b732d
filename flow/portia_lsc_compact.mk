# compact derivative: the largest 3:2 die on the row and site grid within the 36,500 um2 of its limits
export CORE_UTILIZATION = 66
export DIE_HEIGHT = 155.52

# the released rows with channels narrowed so that the north row and the statistics stack fit the core width;
# the statistics channel takes the north row's spare width, since both pairs of the stack reach the band through it
export MACRO_CHANNEL = 10.4
export STAT_CHANNEL = 12.5
export STAT_STACK = north_row

# the east pixel pins stay clear of the statistics stack's halo
export PIN_SPAN = 52

# bump grid over the block: four rows, and VDD on the odd sites, so that a VDD bump covers the statistics stack
BUMP_ARGS = --die 233.28 155.52 --origin 34.2 16.2 --vdd odd
