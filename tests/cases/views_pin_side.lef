# Abstract of a cut-down waterfall_tdm with frame_sof on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO waterfall_tdm
  FOREIGN waterfall_tdm 0 0 ;
  CLASS BLOCK ;
  SIZE 2344.8 BY 1576.26 ;
  PIN ch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1370.73 0.8 1371.03 ;
    END
  END ch_data[0]
  PIN ch_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1367.37 0.8 1367.67 ;
    END
  END ch_data[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1150.65 0 1150.95 0.8 ;
    END
  END clk
  PIN fc_bcr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1150.65 1575.46 1150.95 1576.26 ;
    END
  END fc_bcr
  PIN frame_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2344 1507.05 2344.8 1507.35 ;
    END
  END frame_data[0]
  PIN frame_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2344 1495.29 2344.8 1495.59 ;
    END
  END frame_data[1]
  PIN frame_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.01 0.8 773.31 ;
    END
  END frame_sof
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  132.2 2.4 136.2 1543.62 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  57.2 2.4 61.2 1543.62 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2344.8 1576.26 ;
    LAYER Metal2 ;
     RECT  0 0 2344.8 1576.26 ;
    LAYER Metal3 ;
     RECT  0 0 2344.8 1576.26 ;
    LAYER Metal4 ;
     RECT  0 0 2344.8 1576.26 ;
    LAYER Metal5 ;
     RECT  0 0 2344.8 1576.26 ;
    LAYER TopMetal1 ;
     RECT  0 0 2344.8 1576.26 ;
  END
END waterfall_tdm
END LIBRARY
