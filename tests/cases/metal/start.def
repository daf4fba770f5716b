VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_buf BUFx4_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - spare_a_INVx1_0 INVx1_ASAP7_75t_R + FIXED ( 4320 270 ) FS ;
    - spare_a_TIELOx1 TIELOx1_ASAP7_75t_R + FIXED ( 4860 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10000 1000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - q ( u_flop QN ) ( u_buf A )
      + ROUTED M2 ( 700 100 ) ( 2800 * ) ;
    - out ( PIN out ) ( u_buf Y )
      + ROUTED M3 ( 2900 100 ) ( 10000 * ) ;
    - spare_a_low ( spare_a_TIELOx1 L ) ( spare_a_INVx1_0 A )
      + ROUTED M2 ( 4400 300 ) ( 4900 * ) ;
END NETS
END DESIGN
