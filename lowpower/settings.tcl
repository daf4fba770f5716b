# clock tree
# each SRAM clock pin has a clock gate of its own in the RTL; the tree stage places it beside the
# pin at this size, since the synthesized ICGx1 gives about 357 ps of transition into the pin at SS
set sram_gate_cell ICGx4_ASAP7_75t_R
# the first layout's clk root buffer stood 1.1 um east of the pin, and the router joined them on M2
# to M4 beyond pin access
set clock_roots_over_ports {clk}
