VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN henan_hist ;
# Sixteen 64-word files at the places of planned.tcl, each with its keep-out: 2 um on the pin side
# and 1 um elsewhere. The macros and keep-outs items must pass.
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90450 135540 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1635 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 134190 FS DO 1635 BY 1 STEP 54 0 ;
TRACKS X 16 DO 471 STEP 192 LAYER M7 ;
TRACKS X 80 DO 471 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 2118 STEP 64 LAYER M7 ;
COMPONENTS 16 ;
    - u_pipe_0.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 1104 11856 ) FN ;
    - u_pipe_0.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 1104 39888 ) FN ;
    - u_pipe_1.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 25680 11856 ) N ;
    - u_pipe_1.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 25680 39888 ) N ;
    - u_pipe_2.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 56400 11856 ) FN ;
    - u_pipe_2.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 56400 39888 ) FN ;
    - u_pipe_3.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 80976 11856 ) N ;
    - u_pipe_3.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 80976 39888 ) N ;
    - u_pipe_4.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 1104 67920 ) FN ;
    - u_pipe_4.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 1104 95952 ) FN ;
    - u_pipe_5.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 25680 67920 ) N ;
    - u_pipe_5.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 25680 95952 ) N ;
    - u_pipe_6.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 56400 67920 ) FN ;
    - u_pipe_6.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 56400 95952 ) FN ;
    - u_pipe_7.u_sram.u_macro_lo fakeregfile_64x64 + FIXED ( 80976 67920 ) N ;
    - u_pipe_7.u_sram.u_macro_hi fakeregfile_64x64 + FIXED ( 80976 95952 ) N ;
END COMPONENTS
BLOCKAGES 16 ;
    - PLACEMENT
        RECT ( 104 10856 ) ( 11464 40856 ) ;
    - PLACEMENT
        RECT ( 104 38888 ) ( 11464 68888 ) ;
    - PLACEMENT
        RECT ( 23680 10856 ) ( 35040 40856 ) ;
    - PLACEMENT
        RECT ( 23680 38888 ) ( 35040 68888 ) ;
    - PLACEMENT
        RECT ( 55400 10856 ) ( 66760 40856 ) ;
    - PLACEMENT
        RECT ( 55400 38888 ) ( 66760 68888 ) ;
    - PLACEMENT
        RECT ( 78976 10856 ) ( 90336 40856 ) ;
    - PLACEMENT
        RECT ( 78976 38888 ) ( 90336 68888 ) ;
    - PLACEMENT
        RECT ( 104 66920 ) ( 11464 96920 ) ;
    - PLACEMENT
        RECT ( 104 94952 ) ( 11464 124952 ) ;
    - PLACEMENT
        RECT ( 23680 66920 ) ( 35040 96920 ) ;
    - PLACEMENT
        RECT ( 23680 94952 ) ( 35040 124952 ) ;
    - PLACEMENT
        RECT ( 55400 66920 ) ( 66760 96920 ) ;
    - PLACEMENT
        RECT ( 55400 94952 ) ( 66760 124952 ) ;
    - PLACEMENT
        RECT ( 78976 66920 ) ( 90336 96920 ) ;
    - PLACEMENT
        RECT ( 78976 94952 ) ( 90336 124952 ) ;
END BLOCKAGES
END DESIGN
