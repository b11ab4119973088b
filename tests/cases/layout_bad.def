VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN espanola_dcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2736960 2736960 ) ;
ROW ROW_0_1 CoreSite 362880 362880 N DO 2305 BY 1 STEP 480 0 ;
ROW ROW_0_2 CoreSite 2293920 362880 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_531_2 CoreSite 1347840 2370060 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_531_3 CoreSite 2093280 2370060 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_0_2 CoreSite 2293920 362880 N DO 167 BY 1 STEP 480 0 ;

COMPONENTS 99 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2416000 2416000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2416000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2416000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_core.g_link\[0\].u_link.align_loss_toggle$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 822520 1388360 ) FS ;
    - u_core.g_link\[0\].u_link.aligned$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 782400 1111320 ) N ;
    - u_core.g_link\[0\].u_link.check_slot\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 769440 1254960 ) FN ;
    - u_core.g_link\[0\].u_link.check_slot\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 770400 1239840 ) N ;
    - u_core.g_link\[0\].u_link.check_slot\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 780960 1247400 ) N ;
    - u_core.g_link\[0\].u_link.close_slot\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 768480 1232280 ) N ;
    - u_core.g_link\[0\].u_link.close_slot\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 762720 1202040 ) N ;
    - u_core.g_link\[0\].u_link.close_slot\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 769920 1228500 ) FS ;
    - u_core.u_bank0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1489440 381780 ) FS ;
    - u_core.u_bank1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1489440 808920 ) N ;
    - u_core.u_bank2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1489440 1243620 ) FS ;
    - u_core.u_bank3.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1489440 1670760 ) N ;
    - _22348_ sg13g2_xnor2_1 + PLACED ( 1900320 1190700 ) N ;
    - u_core.u_coef.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 827520 1368360 ) N ;
    - u_core.u_stage0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 362880 661500 ) E ;
    - u_core.u_stage1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 362880 1406160 ) W ;
    - u_core.u_stage2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 642240 2150820 ) N ;
    - u_core.u_stage3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1387680 2150820 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1255000 140000 ) N ;
    - u_pad_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 140000 1650000 ) FW ;
    - u_pad_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 2416000 1230000 ) W ;
    - u_pad_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 1110000 140000 ) N ;
    - u_pad_iovss_0 sg13g2_IOPadIOVss + FIXED ( 140000 1744000 ) FW ;
    - u_pad_iovss_1 sg13g2_IOPadIOVss + FIXED ( 2416000 1410000 ) W ;
    - u_pad_iovss_2 sg13g2_IOPadIOVss + FIXED ( 1400000 140000 ) N ;
    - u_pad_lnk_clk sg13g2_IOPadIn + FIXED ( 140000 2308000 ) FW ;
    - u_pad_lnk_d_0 sg13g2_IOPadIn + FIXED ( 2416000 1320000 ) W ;
    - u_pad_lnk_d_1 sg13g2_IOPadIn + FIXED ( 140000 428000 ) FW ;
    - u_pad_lnk_d_10 sg13g2_IOPadIn + FIXED ( 140000 1462000 ) FW ;
    - u_pad_lnk_d_11 sg13g2_IOPadIn + FIXED ( 140000 1556000 ) FW ;
    - u_pad_lnk_d_12 sg13g2_IOPadIn + FIXED ( 140000 1838000 ) FW ;
    - u_pad_lnk_d_13 sg13g2_IOPadIn + FIXED ( 140000 1932000 ) FW ;
    - u_pad_lnk_d_14 sg13g2_IOPadIn + FIXED ( 140000 2026000 ) FW ;
    - u_pad_lnk_d_15 sg13g2_IOPadIn + FIXED ( 140000 2120000 ) FW ;
    - u_pad_lnk_d_16 sg13g2_IOPadIn + FIXED ( 354000 2416000 ) FS ;
    - u_pad_lnk_d_17 sg13g2_IOPadIn + FIXED ( 468000 2416000 ) FS ;
    - u_pad_lnk_d_18 sg13g2_IOPadIn + FIXED ( 582000 2416000 ) FS ;
    - u_pad_lnk_d_19 sg13g2_IOPadIn + FIXED ( 696000 2416000 ) FS ;
    - u_pad_lnk_d_2 sg13g2_IOPadIn + FIXED ( 140000 522000 ) FW ;
    - u_pad_lnk_d_20 sg13g2_IOPadIn + FIXED ( 810000 2416000 ) FS ;
    - u_pad_lnk_d_21 sg13g2_IOPadIn + FIXED ( 924000 2416000 ) FS ;
    - u_pad_lnk_d_22 sg13g2_IOPadIn + FIXED ( 1038000 2416000 ) FS ;
    - u_pad_lnk_d_23 sg13g2_IOPadIn + FIXED ( 1152000 2416000 ) FS ;
    - u_pad_lnk_d_24 sg13g2_IOPadIn + FIXED ( 1494000 2416000 ) FS ;
    - u_pad_lnk_d_25 sg13g2_IOPadIn + FIXED ( 1608000 2416000 ) FS ;
    - u_pad_lnk_d_26 sg13g2_IOPadIn + FIXED ( 1722000 2416000 ) FS ;
    - u_pad_lnk_d_27 sg13g2_IOPadIn + FIXED ( 1836000 2416000 ) FS ;
    - u_pad_lnk_d_28 sg13g2_IOPadIn + FIXED ( 1950000 2416000 ) FS ;
    - u_pad_lnk_d_29 sg13g2_IOPadIn + FIXED ( 2064000 2416000 ) FS ;
    - u_pad_lnk_d_3 sg13g2_IOPadIn + FIXED ( 140000 616000 ) FW ;
    - u_pad_lnk_d_30 sg13g2_IOPadIn + FIXED ( 2178000 2416000 ) FS ;
    - u_pad_lnk_d_31 sg13g2_IOPadIn + FIXED ( 2292000 2416000 ) FS ;
    - u_pad_lnk_d_4 sg13g2_IOPadIn + FIXED ( 140000 710000 ) FW ;
    - u_pad_lnk_d_5 sg13g2_IOPadIn + FIXED ( 140000 804000 ) FW ;
    - u_pad_lnk_d_6 sg13g2_IOPadIn + FIXED ( 140000 898000 ) FW ;
    - u_pad_lnk_d_7 sg13g2_IOPadIn + FIXED ( 140000 992000 ) FW ;
    - u_pad_lnk_d_8 sg13g2_IOPadIn + FIXED ( 140000 1274000 ) FW ;
    - u_pad_lnk_d_9 sg13g2_IOPadIn + FIXED ( 140000 1368000 ) FW ;
    - u_pad_lnk_frame sg13g2_IOPadIn + FIXED ( 140000 2214000 ) FW ;
    - u_pad_out_busy sg13g2_IOPadOut16mA + FIXED ( 2416000 1590000 ) W ;
    - u_pad_out_clk sg13g2_IOPadOut16mA + FIXED ( 140000 334000 ) FW ;
    - u_pad_out_d_0 sg13g2_IOPadOut16mA + FIXED ( 2416000 330000 ) W ;
    - u_pad_out_d_1 sg13g2_IOPadOut16mA + FIXED ( 2416000 420000 ) W ;
    - u_pad_out_d_10 sg13g2_IOPadOut16mA + FIXED ( 2416000 1860000 ) W ;
    - u_pad_out_d_11 sg13g2_IOPadOut16mA + FIXED ( 2416000 1950000 ) W ;
    - u_pad_out_d_12 sg13g2_IOPadOut16mA + FIXED ( 2416000 2040000 ) W ;
    - u_pad_out_d_13 sg13g2_IOPadOut16mA + FIXED ( 2416000 2130000 ) W ;
    - u_pad_out_d_14 sg13g2_IOPadOut16mA + FIXED ( 2416000 2220000 ) W ;
    - u_pad_out_d_15 sg13g2_IOPadOut16mA + FIXED ( 2416000 2310000 ) W ;
    - u_pad_out_d_2 sg13g2_IOPadOut16mA + FIXED ( 2416000 510000 ) W ;
    - u_pad_out_d_3 sg13g2_IOPadOut16mA + FIXED ( 2416000 600000 ) W ;
    - u_pad_out_d_4 sg13g2_IOPadOut16mA + FIXED ( 2416000 690000 ) W ;
    - u_pad_out_d_5 sg13g2_IOPadOut16mA + FIXED ( 2416000 780000 ) W ;
    - u_pad_out_d_6 sg13g2_IOPadOut16mA + FIXED ( 2416000 870000 ) W ;
    - u_pad_out_d_7 sg13g2_IOPadOut16mA + FIXED ( 2416000 960000 ) W ;
    - u_pad_out_d_8 sg13g2_IOPadOut16mA + FIXED ( 2416000 1680000 ) W ;
    - u_pad_out_d_9 sg13g2_IOPadOut16mA + FIXED ( 2416000 1770000 ) W ;
    - u_pad_out_frame sg13g2_IOPadOut16mA + FIXED ( 2416000 1050000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 965000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 820000 140000 ) N ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1690000 140000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadTriOut16mA + FIXED ( 1980000 140000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1835000 140000 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 1545000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 675000 140000 ) N ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 140000 1086000 ) FW ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 1266000 2416000 ) FS ;
    - u_pad_vdd_2 sg13g2_IOPadVdd + FIXED ( 2416000 1140000 ) W ;
    - u_pad_vdd_3 sg13g2_IOPadVdd + FIXED ( 385000 140000 ) N ;
    - u_pad_vdd_4 sg13g2_IOPadVdd + FIXED ( 2125000 140000 ) N ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 140000 1180000 ) FW ;
    - u_pad_vss_1 sg13g2_IOPadVss + FIXED ( 1380000 2416000 ) FS ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 2416000 1500000 ) W ;
    - u_pad_vss_3 sg13g2_IOPadVss + FIXED ( 530000 140000 ) N ;
    - u_pad_vss_4 sg13g2_IOPadVss + FIXED ( 2270000 140000 ) N ;
END COMPONENTS

PINS 61 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1295000 141500 ) N ;
    - lnk_clk + NET lnk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2348000 ) N ;
    - lnk_d[0] + NET lnk_d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 374000 ) N ;
    - lnk_d[10] + NET lnk_d[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1502000 ) N ;
    - lnk_d[11] + NET lnk_d[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1596000 ) N ;
    - lnk_d[12] + NET lnk_d[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1878000 ) N ;
    - lnk_d[13] + NET lnk_d[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1972000 ) N ;
    - lnk_d[14] + NET lnk_d[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2066000 ) N ;
    - lnk_d[15] + NET lnk_d[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2160000 ) N ;
    - lnk_d[16] + NET lnk_d[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 394000 2594500 ) N ;
    - lnk_d[17] + NET lnk_d[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 508000 2594500 ) N ;
    - lnk_d[18] + NET lnk_d[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 622000 2594500 ) N ;
    - lnk_d[19] + NET lnk_d[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 736000 2594500 ) N ;
    - lnk_d[1] + NET lnk_d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 468000 ) N ;
    - lnk_d[20] + NET lnk_d[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 850000 2594500 ) N ;
    - lnk_d[21] + NET lnk_d[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 964000 2594500 ) N ;
    - lnk_d[22] + NET lnk_d[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1078000 2594500 ) N ;
    - lnk_d[23] + NET lnk_d[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1192000 2594500 ) N ;
    - lnk_d[24] + NET lnk_d[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1534000 2594500 ) N ;
    - lnk_d[25] + NET lnk_d[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1648000 2594500 ) N ;
    - lnk_d[26] + NET lnk_d[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1762000 2594500 ) N ;
    - lnk_d[27] + NET lnk_d[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1876000 2594500 ) N ;
    - lnk_d[28] + NET lnk_d[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1990000 2594500 ) N ;
    - lnk_d[29] + NET lnk_d[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2104000 2594500 ) N ;
    - lnk_d[2] + NET lnk_d[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 562000 ) N ;
    - lnk_d[30] + NET lnk_d[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2218000 2594500 ) N ;
    - lnk_d[31] + NET lnk_d[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2332000 2594500 ) N ;
    - lnk_d[3] + NET lnk_d[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 656000 ) N ;
    - lnk_d[4] + NET lnk_d[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 750000 ) N ;
    - lnk_d[5] + NET lnk_d[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 844000 ) N ;
    - lnk_d[6] + NET lnk_d[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 938000 ) N ;
    - lnk_d[7] + NET lnk_d[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1032000 ) N ;
    - lnk_d[8] + NET lnk_d[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1314000 ) N ;
    - lnk_d[9] + NET lnk_d[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1408000 ) N ;
    - lnk_frame + NET lnk_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2254000 ) N ;
    - out_busy + NET out_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1630000 ) N ;
    - out_clk + NET out_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1360000 ) N ;
    - out_d[0] + NET out_d[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 370000 ) N ;
    - out_d[10] + NET out_d[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1900000 ) N ;
    - out_d[11] + NET out_d[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1990000 ) N ;
    - out_d[12] + NET out_d[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 2080000 ) N ;
    - out_d[13] + NET out_d[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 2170000 ) N ;
    - out_d[14] + NET out_d[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 2260000 ) N ;
    - out_d[15] + NET out_d[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 2350000 ) N ;
    - out_d[1] + NET out_d[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 460000 ) N ;
    - out_d[2] + NET out_d[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 550000 ) N ;
    - out_d[3] + NET out_d[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 640000 ) N ;
    - out_d[4] + NET out_d[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 730000 ) N ;
    - out_d[5] + NET out_d[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 820000 ) N ;
    - out_d[6] + NET out_d[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 910000 ) N ;
    - out_d[7] + NET out_d[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1000000 ) N ;
    - out_d[8] + NET out_d[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1720000 ) N ;
    - out_d[9] + NET out_d[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1810000 ) N ;
    - out_frame + NET out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2594500 1090000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1005000 141500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 860000 141500 ) N ;
    - spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1730000 141500 ) N ;
    - spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2020000 141500 ) N ;
    - spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1875000 141500 ) N ;
    - spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1585000 141500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 715000 141500 ) N ;
END PINS

BLOCKAGES 8 ;
    - PLACEMENT + SOFT RECT ( 602650 661500 ) ( 627650 1346990 ) ;
    - PLACEMENT + SOFT RECT ( 602650 1406160 ) ( 627650 2091650 ) ;
    - PLACEMENT + SOFT RECT ( 642240 2105820 ) ( 1327730 2130820 ) ;
    - PLACEMENT + SOFT RECT ( 827520 1323360 ) ( 1244160 1348360 ) ;
    - PLACEMENT + SOFT RECT ( 1387680 2105820 ) ( 2073170 2130820 ) ;
    - PLACEMENT + SOFT RECT ( 1489440 738240 ) ( 2273920 763240 ) ;
    - PLACEMENT + SOFT RECT ( 1489440 763920 ) ( 2273920 788920 ) ;
    - PLACEMENT + SOFT RECT ( 1489440 1600080 ) ( 2273920 1625080 ) ;
END BLOCKAGES

NETS 0 ;
END NETS

END DESIGN
