# floorplan
# the pin shapes of release 1.1, which the DSP core's top expects
set pin_table grade/pins.txt

# power grid
# the M9 straps of release 1.1, which are the block's supply pins
set strap_origin 8.912
# M5 straps under the VDD straps over each SRAM, for the SRAMs' current at 1 GHz
set sram_m5_width 0.312

# timing repair margins in ps
# the tree of the grade left 2.4 ps of hold at FF after repair to 5 ps
set tree_hold_margin 10
set global_route_hold_margin 10
# the route took 11 ps from a long port net that held release 1.2's hold at FF to 2.9 ps
set eco_hold_margin 10

# routing
# M6 is the only horizontal signal layer over the SRAMs, where the supply stacks also take tracks
set global_route_adjustments {M2-M3 0.5 M4-M5 0.3 M6 0.1 M7 0.3}

# spares
# islands of spare cells for metal-only changes, by the plan of release 1.3
set spare_islands 54
