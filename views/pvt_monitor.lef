# ----------------------------------------------------------------------------
# pvt_monitor.lef
# Abstract of the PVT monitor macro
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

# Signal pins sit on M5 tracks (offset 0.012, pitch 0.048) at a 0.480 pitch
# when the origin lies on a multiple of 0.048. M4 and below are blocked, so a
# pin is reached on M5 from the south or through V5 from M6.

MACRO pvt_monitor
  CLASS BLOCK ;
  FOREIGN pvt_monitor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 10.000 ;
  SYMMETRY X Y ;

  # Inputs
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.0144 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 0.480 0.000 0.504 0.240 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0072 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 0.960 0.000 0.984 0.240 ;
    END
  END start
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0072 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 1.440 0.000 1.464 0.240 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0072 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 1.920 0.000 1.944 0.240 ;
    END
  END sel[1]
  PIN sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0072 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.240 ;
    END
  END sel[2]
  PIN sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0072 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 2.880 0.000 2.904 0.240 ;
    END
  END sel[3]

  # Outputs
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 3.360 0.000 3.384 0.240 ;
    END
  END count[0]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 3.840 0.000 3.864 0.240 ;
    END
  END count[1]
  PIN count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 4.320 0.000 4.344 0.240 ;
    END
  END count[2]
  PIN count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 4.800 0.000 4.824 0.240 ;
    END
  END count[3]
  PIN count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.240 ;
    END
  END count[4]
  PIN count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 5.760 0.000 5.784 0.240 ;
    END
  END count[5]
  PIN count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 6.240 0.000 6.264 0.240 ;
    END
  END count[6]
  PIN count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 6.720 0.000 6.744 0.240 ;
    END
  END count[7]
  PIN count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 7.200 0.000 7.224 0.240 ;
    END
  END count[8]
  PIN count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 7.680 0.000 7.704 0.240 ;
    END
  END count[9]
  PIN count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.240 ;
    END
  END count[10]
  PIN count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 8.640 0.000 8.664 0.240 ;
    END
  END count[11]
  PIN count[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 9.120 0.000 9.144 0.240 ;
    END
  END count[12]
  PIN count[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 9.600 0.000 9.624 0.240 ;
    END
  END count[13]
  PIN count[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 10.080 0.000 10.104 0.240 ;
    END
  END count[14]
  PIN count[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 10.560 0.000 10.584 0.240 ;
    END
  END count[15]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 0.240 ;
    END
  END done
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0216 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 11.520 0.000 11.544 0.240 ;
    END
  END alarm

  # Supply stripes
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.528 2.000 1.032 9.800 ;
        RECT 2.832 2.000 3.336 9.800 ;
        RECT 5.136 2.000 5.640 9.800 ;
        RECT 7.440 2.000 7.944 9.800 ;
        RECT 9.744 2.000 10.248 9.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.680 2.000 2.184 9.800 ;
        RECT 3.984 2.000 4.488 9.800 ;
        RECT 6.288 2.000 6.792 9.800 ;
        RECT 8.592 2.000 9.096 9.800 ;
        RECT 10.896 2.000 11.400 9.800 ;
    END
  END VSS

  # The M5 blockage stands 0.072 off the signal pins, the M5 wide-metal
  # spacing, and 0.096 off the supply stripes.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 0.408 0.312 ;
      RECT 0.576 0.000 0.888 0.312 ;
      RECT 1.056 0.000 1.368 0.312 ;
      RECT 1.536 0.000 1.848 0.312 ;
      RECT 2.016 0.000 2.328 0.312 ;
      RECT 2.496 0.000 2.808 0.312 ;
      RECT 2.976 0.000 3.288 0.312 ;
      RECT 3.456 0.000 3.768 0.312 ;
      RECT 3.936 0.000 4.248 0.312 ;
      RECT 4.416 0.000 4.728 0.312 ;
      RECT 4.896 0.000 5.208 0.312 ;
      RECT 5.376 0.000 5.688 0.312 ;
      RECT 5.856 0.000 6.168 0.312 ;
      RECT 6.336 0.000 6.648 0.312 ;
      RECT 6.816 0.000 7.128 0.312 ;
      RECT 7.296 0.000 7.608 0.312 ;
      RECT 7.776 0.000 8.088 0.312 ;
      RECT 8.256 0.000 8.568 0.312 ;
      RECT 8.736 0.000 9.048 0.312 ;
      RECT 9.216 0.000 9.528 0.312 ;
      RECT 9.696 0.000 10.008 0.312 ;
      RECT 10.176 0.000 10.488 0.312 ;
      RECT 10.656 0.000 10.968 0.312 ;
      RECT 11.136 0.000 11.448 0.312 ;
      RECT 11.616 0.000 12.000 0.312 ;
      RECT 0.000 0.312 12.000 1.904 ;
      RECT 0.000 1.904 0.432 9.896 ;
      RECT 1.128 1.904 1.584 9.896 ;
      RECT 2.280 1.904 2.736 9.896 ;
      RECT 3.432 1.904 3.888 9.896 ;
      RECT 4.584 1.904 5.040 9.896 ;
      RECT 5.736 1.904 6.192 9.896 ;
      RECT 6.888 1.904 7.344 9.896 ;
      RECT 8.040 1.904 8.496 9.896 ;
      RECT 9.192 1.904 9.648 9.896 ;
      RECT 10.344 1.904 10.800 9.896 ;
      RECT 11.496 1.904 12.000 9.896 ;
      RECT 0.000 9.896 12.000 10.000 ;
  END
END pvt_monitor

END LIBRARY
