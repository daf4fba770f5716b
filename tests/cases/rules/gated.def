VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 105 STEP 192 LAYER M7 ;
TRACKS X 80 DO 104 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
COMPONENTS 9 ;
- clkbuf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1998 1080 ) FS ;
- clk_gate ICGx1_ASAP7_75t_R + PLACED ( 3564 1080 ) FS ;
- clkbuf_1 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9990 1080 ) FS ;
- ff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 11016 1080 ) FS ;
- ff1 SDFHx1_ASAP7_75t_R + PLACED ( 11016 1350 ) N ;
- fa0 FAx1_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
- and0 AND2x2_ASAP7_75t_R + PLACED ( 5778 1350 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1620 ) FS ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5724 1350 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -12 -100 ) ( 12 100 )
    + PLACED ( 2052 100 ) N ;
- a + NET sig_a + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -100 ) ( 12 100 )
    + PLACED ( 6000 100 ) N ;
- en + NET en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -100 ) ( 12 100 )
    + PLACED ( 3645 100 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 )
    NEW M7 0 + SHAPE STRIPE ( 3856 15000 ) VIA78
    NEW M6 0 + SHAPE STRIPE ( 3856 15000 ) VIA67 ;
END SPECIALNETS
NETS 6 ;
- clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK
    + ROUTED M4 ( 2052 100 ) ( 2052 1200 ) VIA34
    NEW M3 ( 2052 1200 ) VIA23
    NEW M2 ( 2052 1200 ) VIA12 ;
- clk_root ( clkbuf_0 Y ) ( clk_gate CLK ) + USE CLOCK
    + ROUTED M1 ( 2300 1215 ) VIA12
    NEW M2 ( 2300 1215 ) VIA23
    NEW M3 ( 2300 1215 ) VIA34
    NEW M4 ( 2300 1215 ) VIA45
    NEW M5 ( 2300 1215 ) VIA56
    NEW M6 ( 2300 1215 ) ( 3996 1215 ) VIA56
    NEW M5 ( 3996 1215 ) VIA45
    NEW M4 ( 3996 1215 ) VIA34
    NEW M3 ( 3996 1215 ) VIA23 ;
- clk_gated ( clk_gate GCLK ) ( clkbuf_1 A ) + USE CLOCK
    + ROUTED M1 ( 4509 1215 ) VIA12
    NEW M2 ( 4509 1215 ) VIA23
    NEW M3 ( 4509 1215 ) ( 10051 1215 ) VIA23
    NEW M2 ( 10051 1215 ) VIA12 ;
- en ( PIN en ) ( clk_gate ENA )
    + ROUTED M4 ( 3645 100 ) ( 3645 1215 ) VIA34
    NEW M3 ( 3645 1215 ) VIA23
    NEW M2 ( 3645 1215 ) VIA12 ;
- clk_leaf ( clkbuf_1 Y ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
    + ROUTED M2 ( 10300 1215 ) ( 11100 1215 ) ( 11100 1485 ) ;
- sig_a ( PIN a ) ( fa0 A ) ( and0 A )
    + ROUTED M7 ( 3856 2000 ) ( 3856 9000 ) ;
END NETS
END DESIGN
