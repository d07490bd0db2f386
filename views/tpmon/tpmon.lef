VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpmon
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tpmon 0 0 ;
  SIZE 200 BY 160 ;
  SYMMETRY X Y ;
  PIN temp[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 42.11 0 42.37 1 ;
    END
  END temp[11]
  PIN temp[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 46.91 0 47.17 1 ;
    END
  END temp[10]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 51.71 0 51.97 1 ;
    END
  END temp[9]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 56.51 0 56.77 1 ;
    END
  END temp[8]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 61.31 0 61.57 1 ;
    END
  END temp[7]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 66.11 0 66.37 1 ;
    END
  END temp[6]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 70.91 0 71.17 1 ;
    END
  END temp[5]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 75.71 0 75.97 1 ;
    END
  END temp[4]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 80.51 0 80.77 1 ;
    END
  END temp[3]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 85.31 0 85.57 1 ;
    END
  END temp[2]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 90.11 0 90.37 1 ;
    END
  END temp[1]
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 94.91 0 95.17 1 ;
    END
  END temp[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 99.71 0 99.97 1 ;
    END
  END ready
  PIN ro_count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 104.51 0 104.77 1 ;
    END
  END ro_count[9]
  PIN ro_count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 109.31 0 109.57 1 ;
    END
  END ro_count[8]
  PIN ro_count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 114.11 0 114.37 1 ;
    END
  END ro_count[7]
  PIN ro_count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 118.91 0 119.17 1 ;
    END
  END ro_count[6]
  PIN ro_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 123.71 0 123.97 1 ;
    END
  END ro_count[5]
  PIN ro_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 128.51 0 128.77 1 ;
    END
  END ro_count[4]
  PIN ro_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 133.31 0 133.57 1 ;
    END
  END ro_count[3]
  PIN ro_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 138.11 0 138.37 1 ;
    END
  END ro_count[2]
  PIN ro_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 142.91 0 143.17 1 ;
    END
  END ro_count[1]
  PIN ro_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 147.71 0 147.97 1 ;
    END
  END ro_count[0]
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 152.51 0 152.77 1 ;
    END
  END start
  PIN ack
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 157.31 0 157.57 1 ;
    END
  END ack
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 120 145 140 160 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 160 145 180 160 ;
    END
  END AVSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 160 ;
    LAYER Metal3 ;
      RECT 0 0 200 160 ;
    LAYER Metal4 ;
      RECT 0 0 200 160 ;
    LAYER Metal5 ;
      RECT 0 0 200 160 ;
    LAYER Metal2 ;
      RECT 0 1.5 200 160 ;
      RECT 0 0 41.61 1.5 ;
      RECT 42.87 0 46.41 1.5 ;
      RECT 47.67 0 51.21 1.5 ;
      RECT 52.47 0 56.01 1.5 ;
      RECT 57.27 0 60.81 1.5 ;
      RECT 62.07 0 65.61 1.5 ;
      RECT 66.87 0 70.41 1.5 ;
      RECT 71.67 0 75.21 1.5 ;
      RECT 76.47 0 80.01 1.5 ;
      RECT 81.27 0 84.81 1.5 ;
      RECT 86.07 0 89.61 1.5 ;
      RECT 90.87 0 94.41 1.5 ;
      RECT 95.67 0 99.21 1.5 ;
      RECT 100.47 0 104.01 1.5 ;
      RECT 105.27 0 108.81 1.5 ;
      RECT 110.07 0 113.61 1.5 ;
      RECT 114.87 0 118.41 1.5 ;
      RECT 119.67 0 123.21 1.5 ;
      RECT 124.47 0 128.01 1.5 ;
      RECT 129.27 0 132.81 1.5 ;
      RECT 134.07 0 137.61 1.5 ;
      RECT 138.87 0 142.41 1.5 ;
      RECT 143.67 0 147.21 1.5 ;
      RECT 148.47 0 152.01 1.5 ;
      RECT 153.27 0 156.81 1.5 ;
      RECT 158.07 0 200 1.5 ;
    LAYER TopMetal1 ;
      RECT 0 0 200 143.36 ;
      RECT 0 143.36 118.36 160 ;
      RECT 141.64 143.36 158.36 160 ;
      RECT 181.64 143.36 200 160 ;
  END
END tpmon

END LIBRARY
