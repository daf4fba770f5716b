# files placed by table, as release 1.7 places them
set sram_cell fakeregfile_64x64
set sram_places {
  u_pipe_0.u_sram.u_macro_lo {0.024 10.776 MY}
  u_pipe_0.u_sram.u_macro_hi {0.024 38.808 MY}
  u_pipe_1.u_sram.u_macro_lo {24.600 10.776 R0}
  u_pipe_1.u_sram.u_macro_hi {24.600 38.808 R0}
  u_pipe_2.u_sram.u_macro_lo {55.320 10.776 MY}
  u_pipe_2.u_sram.u_macro_hi {55.320 38.808 MY}
  u_pipe_3.u_sram.u_macro_lo {79.896 10.776 R0}
  u_pipe_3.u_sram.u_macro_hi {79.896 38.808 R0}
  u_pipe_4.u_sram.u_macro_lo {0.024 66.840 MY}
  u_pipe_4.u_sram.u_macro_hi {0.024 94.872 MY}
  u_pipe_5.u_sram.u_macro_lo {24.600 66.840 R0}
  u_pipe_5.u_sram.u_macro_hi {24.600 94.872 R0}
  u_pipe_6.u_sram.u_macro_lo {55.320 66.840 MY}
  u_pipe_6.u_sram.u_macro_hi {55.320 94.872 MY}
  u_pipe_7.u_sram.u_macro_lo {79.896 66.840 R0}
  u_pipe_7.u_sram.u_macro_hi {79.896 94.872 R0}
}
set macro_outer_halo 1.0
