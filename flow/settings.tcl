# design
# the SRAM cell of the design's memories
set sram_cell fakeregfile_128x64

# floorplan
set utilization 0.52
# outline fixed at RTL freeze (die width and height in um); the floorplan stage still derives the
# outline from the netlist and prints it beside the frozen one
set frozen_die {90.45 135.54}
set aspect_ratio 1.5
set macro_halo 2.0
# halo in um on the sides of the SRAM array that face no other SRAM; left empty, the full halo
set macro_outer_halo {}
# least width in um of a row piece beside an SRAM; narrower pieces get no rows
set min_strip_width 0
set stripe_gap 6.0
set tap_distance 20
set column_step 12.288
# west edge of the first SRAM column and the bottom edge of each SRAM row, in um from the core's
# corner; left empty, the first column stands at 0.4 of the spare width and the rows are centred
set first_column_offset {}
set sram_row_offsets {}
# table of pin shapes to place instead of the pin placer's; left empty, the placer places them
set pin_table {}
# SRAM instance to {x y orientation}, the lower left corner in um from the core's; left empty, the
# SRAMs stand in the bank stripes that the floorplan derives
set sram_places {}

# power grid
set strap_pitch 6.144
set strap_width 0.544
# centre of the first M9 VSS strap in um; left empty, the grid stage searches for it from the first
# SRAM column
set strap_origin {}
set m8_width 0.12
set m8_rail_pitches 20
set sram_stack_columns 1
# width of M5 straps under the VDD straps over each SRAM in um; left empty, the SRAMs have none
set sram_m5_width {}
# pitch in um of the vias from those straps to M9
set sram_m5_via_pitch 0.5
# nets of those straps, each under its own M9 straps
set sram_m5_nets VDD

# placement
set place_density 0.62

# threshold voltages: cell patterns that timing repair may not use, besides the delay cells
set repair_dont_use {}

# clock tree
# size of the clock gate that the tree stage places beside each gated SRAM clock pin; left empty,
# the SRAM clock pins are on the core clock and get a buffer beside them
set sram_gate_cell {}
# clock ports whose root buffer is moved to stand with its input over the port's pin
set clock_roots_over_ports {}

# timing repair margins in ps
set tree_setup_margin 10
set tree_hold_margin 5
set global_route_setup_margin 60
set global_route_hold_margin 5
set eco_setup_margin 0
set eco_hold_margin 0

# routing
set signal_layers M2-M7
# share of each layer's tracks that global routing leaves to the detailed router
set global_route_adjustments {M2-M3 0.5 M4-M7 0.3}
set reserved_track_period 3

# scan
set scan_chains 8

# spares
# islands of spare cells for later metal-only changes, as many as the plan places; none by default
set spare_islands 0
# types and counts of every island, besides its tie-low and tie-high cells
set spare_mix {INVx1 2 BUFx2 1 NAND2xp5 2 NOR2xp33 2 XOR2xp5 1 AOI21xp5 1 OAI21xp5 1 AOI22xp5 1 AO32x1 1 SDFHx1 2}
# bound in um on the Manhattan distance from any logic cell to an island
set spare_reach 15
# reach in um over the free core area that the island points are spread for
set spare_plan_reach 13

# a speed grade's own values, by stage, in the files that FLOW_SETTINGS names, later files last
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
