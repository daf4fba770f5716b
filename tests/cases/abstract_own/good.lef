# the 1 GHz grade's abstract cut down to 31 signal pins, its M9 straps and some M7 obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO henan_hist
  FOREIGN henan_hist 0 0 ;
  CLASS BLOCK ;
  SIZE 90.45 BY 135.54 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.084 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 0 26.472 0.084 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.72 0 0.744 0.084 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.912 0 0.936 0.084 ;
    END
  END haddr[11]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 0 33 0.084 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 0 30.504 0.084 ;
    END
  END hrdata[0]
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.016 0 32.04 0.084 ;
    END
  END hresetn
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.084 ;
    END
  END hsel
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 13.2 90.45 13.224 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[128]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 8.784 90.45 8.808 ;
    END
  END m_axis_tdata[128]
  PIN m_axis_tdata[160]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 36.048 90.45 36.072 ;
    END
  END m_axis_tdata[160]
  PIN m_axis_tdata[192]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 100.944 90.45 100.968 ;
    END
  END m_axis_tdata[192]
  PIN m_axis_tdata[255]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 127.632 90.45 127.656 ;
    END
  END m_axis_tdata[255]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 13.008 90.45 13.032 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 36.24 90.45 36.264 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 85.776 90.45 85.8 ;
    END
  END m_axis_tdata[64]
  PIN m_axis_tdata[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 103.824 90.45 103.848 ;
    END
  END m_axis_tdata[96]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 13.584 90.45 13.608 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 15.888 90.45 15.912 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.366 11.472 90.45 11.496 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 0 52.968 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 0 87.912 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 0 47.4 0.084 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 0 48.936 0.084 ;
    END
  END test_mode
  PIN vec_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.344 0.084 43.368 ;
    END
  END vec_index[0]
  PIN vec_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END vec_mask[0]
  PIN vec_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END vec_mask[7]
  PIN vec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.472 0.084 11.496 ;
    END
  END vec_ready
  PIN vec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.496 0.084 44.52 ;
    END
  END vec_valid
  PIN vec_weight[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.656 0.084 64.68 ;
    END
  END vec_weight[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  85.44 1.071 85.984 134.469 ;
        RECT  79.296 1.071 79.84 134.469 ;
        RECT  73.152 1.071 73.696 134.469 ;
        RECT  67.008 1.071 67.552 134.469 ;
        RECT  60.864 1.071 61.408 134.469 ;
        RECT  54.72 1.071 55.264 134.469 ;
        RECT  48.576 1.071 49.12 134.469 ;
        RECT  42.432 1.071 42.976 134.469 ;
        RECT  36.288 1.071 36.832 134.469 ;
        RECT  30.144 1.071 30.688 134.469 ;
        RECT  24 1.071 24.544 134.469 ;
        RECT  17.856 1.071 18.4 134.469 ;
        RECT  11.712 1.071 12.256 134.469 ;
        RECT  5.568 1.071 6.112 134.469 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  88.512 1.04 89.056 134.5 ;
        RECT  82.368 1.04 82.912 134.5 ;
        RECT  76.224 1.04 76.768 134.5 ;
        RECT  70.08 1.04 70.624 134.5 ;
        RECT  63.936 1.04 64.48 134.5 ;
        RECT  57.792 1.04 58.336 134.5 ;
        RECT  51.648 1.04 52.192 134.5 ;
        RECT  45.504 1.04 46.048 134.5 ;
        RECT  39.36 1.04 39.904 134.5 ;
        RECT  33.216 1.04 33.76 134.5 ;
        RECT  27.072 1.04 27.616 134.5 ;
        RECT  20.928 1.04 21.472 134.5 ;
        RECT  14.784 1.04 15.328 134.5 ;
        RECT  8.64 1.04 9.184 134.5 ;
        RECT  2.496 1.04 3.04 134.5 ;
    END
  END VSS
  OBS
    LAYER M7 ;
     RECT  5.824 40.195 5.856 40.265 ;
     RECT  24.256 40.195 24.288 40.265 ;
     RECT  30.4 40.195 30.432 40.265 ;
     RECT  61.12 40.195 61.152 40.265 ;
     RECT  67.264 40.195 67.296 40.265 ;
     RECT  85.696 40.195 85.728 40.265 ;
     RECT  48.96 40.245 48.992 40.427 ;
     RECT  11.968 40.381 12 40.451 ;
     RECT  36.544 40.381 36.576 40.451 ;
     RECT  48.832 40.381 48.864 40.451 ;
     RECT  73.408 40.381 73.44 40.451 ;
     RECT  11.776 40.245 11.808 40.491 ;
     RECT  2.752 40.465 2.784 40.535 ;
     RECT  21.184 40.465 21.216 40.535 ;
     RECT  27.328 40.465 27.36 40.535 ;
     RECT  58.048 40.465 58.08 40.535 ;
  END
END henan_hist
END LIBRARY
