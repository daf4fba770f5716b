# the shift constraints, on the 64-word files
set sram_cells fakeregfile_64x64
source constraints/shift.sdc
