# the 1 GHz grade's routed layout cut down to its die, outer rows, M7 tracks and the abstract's pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN henan_hist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90450 135540 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1635 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1635 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 1080 133920 N DO 1635 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 1080 134190 FS DO 1635 BY 1 STEP 54 0 ;
TRACKS X 16 DO 472 STEP 192 LAYER M7 ;
TRACKS X 80 DO 471 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 2118 STEP 64 LAYER M7 ;
PINS 33 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -272 -66699 ) ( 272 66699 )
        + LAYER M9 ( -6416 -66699 ) ( -5872 66699 )
        + LAYER M9 ( -12560 -66699 ) ( -12016 66699 )
        + LAYER M9 ( -18704 -66699 ) ( -18160 66699 )
        + LAYER M9 ( -24848 -66699 ) ( -24304 66699 )
        + LAYER M9 ( -30992 -66699 ) ( -30448 66699 )
        + LAYER M9 ( -37136 -66699 ) ( -36592 66699 )
        + LAYER M9 ( -43280 -66699 ) ( -42736 66699 )
        + LAYER M9 ( -49424 -66699 ) ( -48880 66699 )
        + LAYER M9 ( -55568 -66699 ) ( -55024 66699 )
        + LAYER M9 ( -61712 -66699 ) ( -61168 66699 )
        + LAYER M9 ( -67856 -66699 ) ( -67312 66699 )
        + LAYER M9 ( -74000 -66699 ) ( -73456 66699 )
        + LAYER M9 ( -80144 -66699 ) ( -79600 66699 )
        + FIXED ( 85712 67770 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -272 -66730 ) ( 272 66730 )
        + LAYER M9 ( -6416 -66730 ) ( -5872 66730 )
        + LAYER M9 ( -12560 -66730 ) ( -12016 66730 )
        + LAYER M9 ( -18704 -66730 ) ( -18160 66730 )
        + LAYER M9 ( -24848 -66730 ) ( -24304 66730 )
        + LAYER M9 ( -30992 -66730 ) ( -30448 66730 )
        + LAYER M9 ( -37136 -66730 ) ( -36592 66730 )
        + LAYER M9 ( -43280 -66730 ) ( -42736 66730 )
        + LAYER M9 ( -49424 -66730 ) ( -48880 66730 )
        + LAYER M9 ( -55568 -66730 ) ( -55024 66730 )
        + LAYER M9 ( -61712 -66730 ) ( -61168 66730 )
        + LAYER M9 ( -67856 -66730 ) ( -67312 66730 )
        + LAYER M9 ( -74000 -66730 ) ( -73456 66730 )
        + LAYER M9 ( -80144 -66730 ) ( -79600 66730 )
        + LAYER M9 ( -86288 -66730 ) ( -85744 66730 )
        + FIXED ( 88784 67770 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43548 42 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26460 42 ) N ;
    - haddr[10] + NET haddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 732 42 ) N ;
    - haddr[11] + NET haddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 924 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32988 42 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30492 42 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32028 42 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27996 42 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 13212 ) N ;
    - m_axis_tdata[128] + NET m_axis_tdata[128] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 8796 ) N ;
    - m_axis_tdata[160] + NET m_axis_tdata[160] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 36060 ) N ;
    - m_axis_tdata[192] + NET m_axis_tdata[192] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 100956 ) N ;
    - m_axis_tdata[255] + NET m_axis_tdata[255] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 127644 ) N ;
    - m_axis_tdata[31] + NET m_axis_tdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 13020 ) N ;
    - m_axis_tdata[32] + NET m_axis_tdata[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 36252 ) N ;
    - m_axis_tdata[64] + NET m_axis_tdata[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 85788 ) N ;
    - m_axis_tdata[96] + NET m_axis_tdata[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 103836 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 13596 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 15900 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90408 11484 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43356 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52956 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87900 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47388 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48924 42 ) N ;
    - vec_index[0] + NET vec_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 43356 ) N ;
    - vec_mask[0] + NET vec_mask[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60636 ) N ;
    - vec_mask[7] + NET vec_mask[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61020 ) N ;
    - vec_ready + NET vec_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 11484 ) N ;
    - vec_valid + NET vec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 44508 ) N ;
    - vec_weight[0] + NET vec_weight[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64668 ) N ;
END PINS
END DESIGN
