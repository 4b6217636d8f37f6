# Abstract of snowbrush_pf
# Written by scripts/views_physical.tcl from snowbrush_pf.odb of the layout snowbrush_pf.def (sha256 6e20aaa83974f7dc7ac8263bdccb3b474cc88f224c3c360b256013490e08b367).
# VDD and VSS are the M9 straps, where the bumps land. M1 to M8 are blocked over the whole block.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO snowbrush_pf
  FOREIGN snowbrush_pf 0 0 ;
  CLASS BLOCK ;
  SIZE 201.258 BY 155.52 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 0 125.64 0.084 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 46.608 201.258 46.632 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 56.064 201.258 56.088 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 56.976 201.258 57 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 57.936 201.258 57.96 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 58.896 201.258 58.92 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 59.808 201.258 59.832 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 60.768 201.258 60.792 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 61.728 201.258 61.752 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 62.64 201.258 62.664 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 63.6 201.258 63.624 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 64.56 201.258 64.584 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 47.568 201.258 47.592 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 65.472 201.258 65.496 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 66.432 201.258 66.456 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 67.392 201.258 67.416 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 68.304 201.258 68.328 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 69.264 201.258 69.288 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 70.224 201.258 70.248 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 71.136 201.258 71.16 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 72.096 201.258 72.12 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 73.056 201.258 73.08 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 73.968 201.258 73.992 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 48.528 201.258 48.552 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 74.928 201.258 74.952 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 75.84 201.258 75.864 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 76.8 201.258 76.824 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 77.76 201.258 77.784 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 78.672 201.258 78.696 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 79.632 201.258 79.656 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 80.592 201.258 80.616 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 81.504 201.258 81.528 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 82.464 201.258 82.488 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 83.424 201.258 83.448 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 49.44 201.258 49.464 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 84.336 201.258 84.36 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 85.296 201.258 85.32 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 86.256 201.258 86.28 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 87.168 201.258 87.192 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 88.128 201.258 88.152 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 89.088 201.258 89.112 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 90 201.258 90.024 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 90.96 201.258 90.984 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 91.92 201.258 91.944 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 92.832 201.258 92.856 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 50.4 201.258 50.424 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 93.792 201.258 93.816 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 94.704 201.258 94.728 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 95.664 201.258 95.688 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 96.624 201.258 96.648 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 97.536 201.258 97.56 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 98.496 201.258 98.52 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 99.456 201.258 99.48 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 100.368 201.258 100.392 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 101.328 201.258 101.352 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 102.288 201.258 102.312 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 51.36 201.258 51.384 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 103.2 201.258 103.224 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 104.16 201.258 104.184 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 105.12 201.258 105.144 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 106.032 201.258 106.056 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 52.272 201.258 52.296 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 53.232 201.258 53.256 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 54.144 201.258 54.168 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 55.104 201.258 55.128 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 107.952 201.258 107.976 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 108.864 201.258 108.888 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  201.174 106.992 201.258 107.016 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 0 127.32 0.084 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.04 0.084 47.064 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.084 65.112 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.912 0.084 66.936 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.512 0.084 70.536 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.084 72.36 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.16 0.084 74.184 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.084 75.96 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.76 0.084 77.784 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.36 0.084 81.384 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.084 48.888 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.184 0.084 83.208 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.96 0.084 84.984 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.784 0.084 86.808 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.384 0.084 90.408 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.208 0.084 92.232 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.984 0.084 94.008 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.808 0.084 95.832 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.632 0.084 97.656 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.408 0.084 99.432 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.084 50.664 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.232 0.084 101.256 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.008 0.084 103.032 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.464 0.084 52.488 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.488 0.084 61.512 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.656 0.084 106.68 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.432 0.084 108.456 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.832 0.084 104.856 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 0 129.048 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.456 0 129.48 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.024 0 135.048 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.36 0 135.384 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.392 0 157.416 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 0 161.592 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 0 164.472 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.832 0 170.856 0.084 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.488 0 175.512 0.084 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.928 0 176.952 0.084 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.392 0 193.416 0.084 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 0 25.224 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 0 31.08 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 0 33.912 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 0 51.192 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 0 56.52 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.624 0 66.648 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 0 100.968 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 0 104.616 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 0 103.224 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 0 24.024 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.2 0 133.224 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 0 134.712 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.304 0 134.328 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.688 0 158.712 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.248 0 163.272 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.416 0 166.44 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 0 171.768 0.084 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.872 0 175.896 0.084 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.36 0 177.384 0.084 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.032 0 196.056 0.084 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 0 29.592 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 0 32.424 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 0 49.656 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 0 53.688 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 0 56.04 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.04 0 95.064 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 0 95.88 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 0 103.56 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 0 126.408 0.084 ;
    END
  END scan_out[9]
  PIN tap_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 0 96.36 0.084 ;
    END
  END tap_tck
  PIN tap_tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 0 99.816 0.084 ;
    END
  END tap_tdi
  PIN tap_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 0 101.496 0.084 ;
    END
  END tap_tdo
  PIN tap_tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 0 98.088 0.084 ;
    END
  END tap_tms
  PIN tap_trst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 0 94.68 0.084 ;
    END
  END tap_trst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  195.76 155.48 197.36 155.52 ;
        RECT  195.76 0 197.36 0.04 ;
        RECT  195.76 0 197.36 155.52 ;
        RECT  190.36 155.48 191.96 155.52 ;
        RECT  190.36 0 191.96 0.04 ;
        RECT  190.36 0 191.96 155.52 ;
        RECT  184.96 155.48 186.56 155.52 ;
        RECT  184.96 0 186.56 0.04 ;
        RECT  184.96 0 186.56 155.52 ;
        RECT  179.56 155.48 181.16 155.52 ;
        RECT  179.56 0 181.16 0.04 ;
        RECT  179.56 0 181.16 155.52 ;
        RECT  174.16 155.48 175.76 155.52 ;
        RECT  174.16 0 175.76 0.04 ;
        RECT  174.16 0 175.76 155.52 ;
        RECT  168.76 155.48 170.36 155.52 ;
        RECT  168.76 0 170.36 0.04 ;
        RECT  168.76 0 170.36 155.52 ;
        RECT  163.36 155.48 164.96 155.52 ;
        RECT  163.36 0 164.96 0.04 ;
        RECT  163.36 0 164.96 155.52 ;
        RECT  157.96 155.48 159.56 155.52 ;
        RECT  157.96 0 159.56 0.04 ;
        RECT  157.96 0 159.56 155.52 ;
        RECT  152.56 155.48 154.16 155.52 ;
        RECT  152.56 0 154.16 0.04 ;
        RECT  152.56 0 154.16 155.52 ;
        RECT  147.16 155.48 148.76 155.52 ;
        RECT  147.16 0 148.76 0.04 ;
        RECT  147.16 0 148.76 155.52 ;
        RECT  141.76 155.48 143.36 155.52 ;
        RECT  141.76 0 143.36 0.04 ;
        RECT  141.76 0 143.36 155.52 ;
        RECT  136.36 155.48 137.96 155.52 ;
        RECT  136.36 0 137.96 0.04 ;
        RECT  136.36 0 137.96 155.52 ;
        RECT  130.96 155.48 132.56 155.52 ;
        RECT  130.96 0 132.56 0.04 ;
        RECT  130.96 0 132.56 155.52 ;
        RECT  125.56 155.48 127.16 155.52 ;
        RECT  125.56 0 127.16 0.04 ;
        RECT  125.56 0 127.16 155.52 ;
        RECT  120.16 155.48 121.76 155.52 ;
        RECT  120.16 0 121.76 0.04 ;
        RECT  120.16 0 121.76 155.52 ;
        RECT  114.76 155.48 116.36 155.52 ;
        RECT  114.76 0 116.36 0.04 ;
        RECT  114.76 0 116.36 155.52 ;
        RECT  109.36 155.48 110.96 155.52 ;
        RECT  109.36 0 110.96 0.04 ;
        RECT  109.36 0 110.96 155.52 ;
        RECT  103.96 155.48 105.56 155.52 ;
        RECT  103.96 0 105.56 0.04 ;
        RECT  103.96 0 105.56 155.52 ;
        RECT  98.56 155.48 100.16 155.52 ;
        RECT  98.56 0 100.16 0.04 ;
        RECT  98.56 0 100.16 155.52 ;
        RECT  93.16 155.48 94.76 155.52 ;
        RECT  93.16 0 94.76 0.04 ;
        RECT  93.16 0 94.76 155.52 ;
        RECT  87.76 155.48 89.36 155.52 ;
        RECT  87.76 0 89.36 0.04 ;
        RECT  87.76 0 89.36 155.52 ;
        RECT  82.36 155.48 83.96 155.52 ;
        RECT  82.36 0 83.96 0.04 ;
        RECT  82.36 0 83.96 155.52 ;
        RECT  76.96 155.48 78.56 155.52 ;
        RECT  76.96 0 78.56 0.04 ;
        RECT  76.96 0 78.56 155.52 ;
        RECT  71.56 155.48 73.16 155.52 ;
        RECT  71.56 0 73.16 0.04 ;
        RECT  71.56 0 73.16 155.52 ;
        RECT  66.16 155.48 67.76 155.52 ;
        RECT  66.16 0 67.76 0.04 ;
        RECT  66.16 0 67.76 155.52 ;
        RECT  60.76 155.48 62.36 155.52 ;
        RECT  60.76 0 62.36 0.04 ;
        RECT  60.76 0 62.36 155.52 ;
        RECT  55.36 155.48 56.96 155.52 ;
        RECT  55.36 0 56.96 0.04 ;
        RECT  55.36 0 56.96 155.52 ;
        RECT  49.96 155.48 51.56 155.52 ;
        RECT  49.96 0 51.56 0.04 ;
        RECT  49.96 0 51.56 155.52 ;
        RECT  44.56 155.48 46.16 155.52 ;
        RECT  44.56 0 46.16 0.04 ;
        RECT  44.56 0 46.16 155.52 ;
        RECT  39.16 155.48 40.76 155.52 ;
        RECT  39.16 0 40.76 0.04 ;
        RECT  39.16 0 40.76 155.52 ;
        RECT  33.76 155.48 35.36 155.52 ;
        RECT  33.76 0 35.36 0.04 ;
        RECT  33.76 0 35.36 155.52 ;
        RECT  28.36 155.48 29.96 155.52 ;
        RECT  28.36 0 29.96 0.04 ;
        RECT  28.36 0 29.96 155.52 ;
        RECT  22.96 155.48 24.56 155.52 ;
        RECT  22.96 0 24.56 0.04 ;
        RECT  22.96 0 24.56 155.52 ;
        RECT  17.56 155.48 19.16 155.52 ;
        RECT  17.56 0 19.16 0.04 ;
        RECT  17.56 0 19.16 155.52 ;
        RECT  12.16 155.48 13.76 155.52 ;
        RECT  12.16 0 13.76 0.04 ;
        RECT  12.16 0 13.76 155.52 ;
        RECT  6.76 155.48 8.36 155.52 ;
        RECT  6.76 0 8.36 0.04 ;
        RECT  6.76 0 8.36 155.52 ;
      LAYER M8 ;
        RECT  201.218 152.56 201.258 154.16 ;
        RECT  0 152.56 0.04 154.16 ;
        RECT  201.218 147.16 201.258 148.76 ;
        RECT  0 147.16 0.04 148.76 ;
        RECT  201.218 141.76 201.258 143.36 ;
        RECT  0 141.76 0.04 143.36 ;
        RECT  201.218 136.36 201.258 137.96 ;
        RECT  0 136.36 0.04 137.96 ;
        RECT  201.218 130.96 201.258 132.56 ;
        RECT  0 130.96 0.04 132.56 ;
        RECT  201.218 125.56 201.258 127.16 ;
        RECT  0 125.56 0.04 127.16 ;
        RECT  201.218 120.16 201.258 121.76 ;
        RECT  0 120.16 0.04 121.76 ;
        RECT  201.218 114.76 201.258 116.36 ;
        RECT  0 114.76 0.04 116.36 ;
        RECT  201.218 109.36 201.258 110.96 ;
        RECT  0 109.36 0.04 110.96 ;
        RECT  201.218 103.96 201.258 105.56 ;
        RECT  0 103.96 0.04 105.56 ;
        RECT  201.218 98.56 201.258 100.16 ;
        RECT  0 98.56 0.04 100.16 ;
        RECT  201.218 93.16 201.258 94.76 ;
        RECT  0 93.16 0.04 94.76 ;
        RECT  201.218 87.76 201.258 89.36 ;
        RECT  0 87.76 0.04 89.36 ;
        RECT  201.218 82.36 201.258 83.96 ;
        RECT  0 82.36 0.04 83.96 ;
        RECT  201.218 76.96 201.258 78.56 ;
        RECT  0 76.96 0.04 78.56 ;
        RECT  201.218 71.56 201.258 73.16 ;
        RECT  0 71.56 0.04 73.16 ;
        RECT  201.218 66.16 201.258 67.76 ;
        RECT  0 66.16 0.04 67.76 ;
        RECT  201.218 60.76 201.258 62.36 ;
        RECT  0 60.76 0.04 62.36 ;
        RECT  201.218 55.36 201.258 56.96 ;
        RECT  0 55.36 0.04 56.96 ;
        RECT  201.218 49.96 201.258 51.56 ;
        RECT  0 49.96 0.04 51.56 ;
        RECT  201.218 44.56 201.258 46.16 ;
        RECT  0 44.56 0.04 46.16 ;
        RECT  201.218 39.16 201.258 40.76 ;
        RECT  0 39.16 0.04 40.76 ;
        RECT  201.218 33.76 201.258 35.36 ;
        RECT  0 33.76 0.04 35.36 ;
        RECT  201.218 28.36 201.258 29.96 ;
        RECT  0 28.36 0.04 29.96 ;
        RECT  201.218 22.96 201.258 24.56 ;
        RECT  0 22.96 0.04 24.56 ;
        RECT  201.218 17.56 201.258 19.16 ;
        RECT  0 17.56 0.04 19.16 ;
        RECT  201.218 12.16 201.258 13.76 ;
        RECT  0 12.16 0.04 13.76 ;
        RECT  201.218 6.76 201.258 8.36 ;
        RECT  0 6.76 0.04 8.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  193.06 155.48 194.66 155.52 ;
        RECT  193.06 0 194.66 0.04 ;
        RECT  193.06 0 194.66 155.52 ;
        RECT  187.66 155.48 189.26 155.52 ;
        RECT  187.66 0 189.26 0.04 ;
        RECT  187.66 0 189.26 155.52 ;
        RECT  182.26 155.48 183.86 155.52 ;
        RECT  182.26 0 183.86 0.04 ;
        RECT  182.26 0 183.86 155.52 ;
        RECT  176.86 155.48 178.46 155.52 ;
        RECT  176.86 0 178.46 0.04 ;
        RECT  176.86 0 178.46 155.52 ;
        RECT  171.46 155.48 173.06 155.52 ;
        RECT  171.46 0 173.06 0.04 ;
        RECT  171.46 0 173.06 155.52 ;
        RECT  166.06 155.48 167.66 155.52 ;
        RECT  166.06 0 167.66 0.04 ;
        RECT  166.06 0 167.66 155.52 ;
        RECT  160.66 155.48 162.26 155.52 ;
        RECT  160.66 0 162.26 0.04 ;
        RECT  160.66 0 162.26 155.52 ;
        RECT  155.26 155.48 156.86 155.52 ;
        RECT  155.26 0 156.86 0.04 ;
        RECT  155.26 0 156.86 155.52 ;
        RECT  149.86 155.48 151.46 155.52 ;
        RECT  149.86 0 151.46 0.04 ;
        RECT  149.86 0 151.46 155.52 ;
        RECT  144.46 155.48 146.06 155.52 ;
        RECT  144.46 0 146.06 0.04 ;
        RECT  144.46 0 146.06 155.52 ;
        RECT  139.06 155.48 140.66 155.52 ;
        RECT  139.06 0 140.66 0.04 ;
        RECT  139.06 0 140.66 155.52 ;
        RECT  133.66 155.48 135.26 155.52 ;
        RECT  133.66 0 135.26 0.04 ;
        RECT  133.66 0 135.26 155.52 ;
        RECT  128.26 155.48 129.86 155.52 ;
        RECT  128.26 0 129.86 0.04 ;
        RECT  128.26 0 129.86 155.52 ;
        RECT  122.86 155.48 124.46 155.52 ;
        RECT  122.86 0 124.46 0.04 ;
        RECT  122.86 0 124.46 155.52 ;
        RECT  117.46 155.48 119.06 155.52 ;
        RECT  117.46 0 119.06 0.04 ;
        RECT  117.46 0 119.06 155.52 ;
        RECT  112.06 155.48 113.66 155.52 ;
        RECT  112.06 0 113.66 0.04 ;
        RECT  112.06 0 113.66 155.52 ;
        RECT  106.66 155.48 108.26 155.52 ;
        RECT  106.66 0 108.26 0.04 ;
        RECT  106.66 0 108.26 155.52 ;
        RECT  101.26 155.48 102.86 155.52 ;
        RECT  101.26 0 102.86 0.04 ;
        RECT  101.26 0 102.86 155.52 ;
        RECT  95.86 155.48 97.46 155.52 ;
        RECT  95.86 0 97.46 0.04 ;
        RECT  95.86 0 97.46 155.52 ;
        RECT  90.46 155.48 92.06 155.52 ;
        RECT  90.46 0 92.06 0.04 ;
        RECT  90.46 0 92.06 155.52 ;
        RECT  85.06 155.48 86.66 155.52 ;
        RECT  85.06 0 86.66 0.04 ;
        RECT  85.06 0 86.66 155.52 ;
        RECT  79.66 155.48 81.26 155.52 ;
        RECT  79.66 0 81.26 0.04 ;
        RECT  79.66 0 81.26 155.52 ;
        RECT  74.26 155.48 75.86 155.52 ;
        RECT  74.26 0 75.86 0.04 ;
        RECT  74.26 0 75.86 155.52 ;
        RECT  68.86 155.48 70.46 155.52 ;
        RECT  68.86 0 70.46 0.04 ;
        RECT  68.86 0 70.46 155.52 ;
        RECT  63.46 155.48 65.06 155.52 ;
        RECT  63.46 0 65.06 0.04 ;
        RECT  63.46 0 65.06 155.52 ;
        RECT  58.06 155.48 59.66 155.52 ;
        RECT  58.06 0 59.66 0.04 ;
        RECT  58.06 0 59.66 155.52 ;
        RECT  52.66 155.48 54.26 155.52 ;
        RECT  52.66 0 54.26 0.04 ;
        RECT  52.66 0 54.26 155.52 ;
        RECT  47.26 155.48 48.86 155.52 ;
        RECT  47.26 0 48.86 0.04 ;
        RECT  47.26 0 48.86 155.52 ;
        RECT  41.86 155.48 43.46 155.52 ;
        RECT  41.86 0 43.46 0.04 ;
        RECT  41.86 0 43.46 155.52 ;
        RECT  36.46 155.48 38.06 155.52 ;
        RECT  36.46 0 38.06 0.04 ;
        RECT  36.46 0 38.06 155.52 ;
        RECT  31.06 155.48 32.66 155.52 ;
        RECT  31.06 0 32.66 0.04 ;
        RECT  31.06 0 32.66 155.52 ;
        RECT  25.66 155.48 27.26 155.52 ;
        RECT  25.66 0 27.26 0.04 ;
        RECT  25.66 0 27.26 155.52 ;
        RECT  20.26 155.48 21.86 155.52 ;
        RECT  20.26 0 21.86 0.04 ;
        RECT  20.26 0 21.86 155.52 ;
        RECT  14.86 155.48 16.46 155.52 ;
        RECT  14.86 0 16.46 0.04 ;
        RECT  14.86 0 16.46 155.52 ;
        RECT  9.46 155.48 11.06 155.52 ;
        RECT  9.46 0 11.06 0.04 ;
        RECT  9.46 0 11.06 155.52 ;
        RECT  4.06 155.48 5.66 155.52 ;
        RECT  4.06 0 5.66 0.04 ;
        RECT  4.06 0 5.66 155.52 ;
      LAYER M8 ;
        RECT  201.218 149.86 201.258 151.46 ;
        RECT  0 149.86 0.04 151.46 ;
        RECT  201.218 144.46 201.258 146.06 ;
        RECT  0 144.46 0.04 146.06 ;
        RECT  201.218 139.06 201.258 140.66 ;
        RECT  0 139.06 0.04 140.66 ;
        RECT  201.218 133.66 201.258 135.26 ;
        RECT  0 133.66 0.04 135.26 ;
        RECT  201.218 128.26 201.258 129.86 ;
        RECT  0 128.26 0.04 129.86 ;
        RECT  201.218 122.86 201.258 124.46 ;
        RECT  0 122.86 0.04 124.46 ;
        RECT  201.218 117.46 201.258 119.06 ;
        RECT  0 117.46 0.04 119.06 ;
        RECT  201.218 112.06 201.258 113.66 ;
        RECT  0 112.06 0.04 113.66 ;
        RECT  201.218 106.66 201.258 108.26 ;
        RECT  0 106.66 0.04 108.26 ;
        RECT  201.218 101.26 201.258 102.86 ;
        RECT  0 101.26 0.04 102.86 ;
        RECT  201.218 95.86 201.258 97.46 ;
        RECT  0 95.86 0.04 97.46 ;
        RECT  201.218 90.46 201.258 92.06 ;
        RECT  0 90.46 0.04 92.06 ;
        RECT  201.218 85.06 201.258 86.66 ;
        RECT  0 85.06 0.04 86.66 ;
        RECT  201.218 79.66 201.258 81.26 ;
        RECT  0 79.66 0.04 81.26 ;
        RECT  201.218 74.26 201.258 75.86 ;
        RECT  0 74.26 0.04 75.86 ;
        RECT  201.218 68.86 201.258 70.46 ;
        RECT  0 68.86 0.04 70.46 ;
        RECT  201.218 63.46 201.258 65.06 ;
        RECT  0 63.46 0.04 65.06 ;
        RECT  201.218 58.06 201.258 59.66 ;
        RECT  0 58.06 0.04 59.66 ;
        RECT  201.218 52.66 201.258 54.26 ;
        RECT  0 52.66 0.04 54.26 ;
        RECT  201.218 47.26 201.258 48.86 ;
        RECT  0 47.26 0.04 48.86 ;
        RECT  201.218 41.86 201.258 43.46 ;
        RECT  0 41.86 0.04 43.46 ;
        RECT  201.218 36.46 201.258 38.06 ;
        RECT  0 36.46 0.04 38.06 ;
        RECT  201.218 31.06 201.258 32.66 ;
        RECT  0 31.06 0.04 32.66 ;
        RECT  201.218 25.66 201.258 27.26 ;
        RECT  0 25.66 0.04 27.26 ;
        RECT  201.218 20.26 201.258 21.86 ;
        RECT  0 20.26 0.04 21.86 ;
        RECT  201.218 14.86 201.258 16.46 ;
        RECT  0 14.86 0.04 16.46 ;
        RECT  201.218 9.46 201.258 11.06 ;
        RECT  0 9.46 0.04 11.06 ;
        RECT  201.218 4.06 201.258 5.66 ;
        RECT  0 4.06 0.04 5.66 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 201.258 155.52 ;
    LAYER LVTP ;
     RECT  0 0 201.258 155.52 ;
    LAYER RVTN ;
     RECT  0 0 201.258 155.52 ;
    LAYER RVTP ;
     RECT  0 0 201.258 155.52 ;
    LAYER SLVTN ;
     RECT  0 0 201.258 155.52 ;
    LAYER SLVTP ;
     RECT  0 0 201.258 155.52 ;
    LAYER M1 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M2 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M3 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M4 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M5 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M6 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M7 ;
     RECT  0 0 201.258 155.52 ;
    LAYER M8 ;
     RECT  0 0 201.258 155.52 ;
  END
END snowbrush_pf
END LIBRARY
