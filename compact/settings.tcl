# floorplan
# the smaller slot: 454 rows by 1,502 sites inside the four-row margin
set frozen_die {83.268 124.74}
set utilization 0.615
set pin_table compact/pins.txt
# sides of the SRAM array that face no other SRAM; the facing sides keep 2 um
set macro_outer_halo 1.0
# row pieces under 3.5 um get no rows, which closes the 1.9 um gap between the banks; an island
# with its end caps and a tap needs 3.94 um, so the west strip keeps 3.97 um
set min_strip_width 3.5
set first_column_offset 4.968
set sram_row_offsets {12.5 79.5}

# power grid
# the first M9 VSS strap, where the grid stage found that every M7 landing keeps to a kept track
set strap_origin 7.376
set sram_m5_width 0.312

# timing repair margins in ps
set tree_hold_margin 10
set global_route_hold_margin 10
set eco_hold_margin 10

# routing
set global_route_adjustments {M2-M3 0.5 M4-M5 0.3 M6 0.1 M7 0.3}

# spares
set spare_islands 47
