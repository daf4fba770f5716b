# design
set sram_cell fakeregfile_64x64

# floorplan
# four columns of four files, whole strap pitches apart: bank channels of 12.216 um between the
# pins of each pair and a central channel of 20.36 um. Corners stand on the 0.048 um grid from the
# die's origin, so that every file's pins keep to the M4 tracks. Stacked files stand 28.08 um apart
# because their M4 obstructions reach both edges and wide M4 needs 0.072 um of spacing.
set sram_places {
  u_pipe_0.u_sram.u_macro_lo {0.024 10.728 MY}
  u_pipe_0.u_sram.u_macro_hi {0.024 38.808 MY}
  u_pipe_1.u_sram.u_macro_lo {24.600 10.728 R0}
  u_pipe_1.u_sram.u_macro_hi {24.600 38.808 R0}
  u_pipe_2.u_sram.u_macro_lo {55.320 10.728 MY}
  u_pipe_2.u_sram.u_macro_hi {55.320 38.808 MY}
  u_pipe_3.u_sram.u_macro_lo {79.896 10.728 R0}
  u_pipe_3.u_sram.u_macro_hi {79.896 38.808 R0}
  u_pipe_4.u_sram.u_macro_lo {0.024 66.888 MY}
  u_pipe_4.u_sram.u_macro_hi {0.024 94.968 MY}
  u_pipe_5.u_sram.u_macro_lo {24.600 66.888 R0}
  u_pipe_5.u_sram.u_macro_hi {24.600 94.968 R0}
  u_pipe_6.u_sram.u_macro_lo {55.320 66.888 MY}
  u_pipe_6.u_sram.u_macro_hi {55.320 94.968 MY}
  u_pipe_7.u_sram.u_macro_lo {79.896 66.888 R0}
  u_pipe_7.u_sram.u_macro_hi {79.896 94.968 R0}
}
set macro_outer_halo 1.0
set min_strip_width 3.5

# power grid
# every file is loaded at a 128-word SRAM's current, and VSS bound on the first layout, so the files
# get M5 straps of both nets
set sram_m5_nets {VDD VSS}
# Their vias to M9 stand 0.75 um apart. At 0.5 um the M6 landings left too few tracks for the nets
# that cross the columns, and at 2 um the drop on VDD rose to 4%.
set sram_m5_via_pitch 0.75

# placement
set place_density 0.66

# spares
# islands of the floorplan's own plan for a 15 um reach: the bands and each channel beside every file
set spare_islands 60
