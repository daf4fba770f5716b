# the 1 GHz part's constraints, on the 64-word files
set core_period 1000
set sram_cells fakeregfile_64x64
source constraints/func.sdc
