# power grid
# the M9 straps of release 1.1, which are the block's supply pins
set strap_origin 8.912
# two via columns in each stack from the SRAM supply pins to the M9 straps, for the SRAMs' current
# at 1 GHz
set sram_stack_columns 2
