VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN henan_hist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_pipe_0_u_sram_u_macro_clock_buffer BUFx12f_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - u_pipe_0.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 10000 10000 ) N ;
    - u_pipe_0.issue_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_pipe_0.issue_valid$_DFF_P_ CLK ) ( u_pipe_0_u_sram_u_macro_clock_buffer A ) + USE CLOCK ;
    - u_pipe_0_u_sram_u_macro_clock ( u_pipe_0_u_sram_u_macro_clock_buffer Y ) ( u_pipe_0.u_sram.u_macro_lo rclk ) ( u_pipe_0.u_sram.u_macro_lo wclk ) + USE CLOCK ;
    - _00002_ ( _00001_ Y ) ( u_pipe_0.u_sram.u_macro_lo ren_in ) ( u_pipe_0.u_sram.u_macro_lo wen_in ) ( u_pipe_0.issue_valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
