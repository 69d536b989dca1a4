VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_1 CoreSite 10080 11340 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1486220 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_pass0.u_sumstore.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 11340 ) N ;
    - u_pass0.u_sumstore.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 283500 ) N ;
    - u_pass0.u_history.g_bank\[0\].u_scheduler.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 40320 506520 ) FS ;
    - u_pass0.u_history.g_bank\[1\].u_scheduler.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 40320 956340 ) N ;
    - u_pass1.u_sumstore.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1170240 11340 ) FS ;
    - u_pass1.u_sumstore.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1170240 283500 ) N ;
    - u_pass1.u_history.g_bank\[0\].u_scheduler.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 600000 506520 ) FS ;
    - u_pass1.u_history.g_bank\[1\].u_scheduler.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1170240 956340 ) N ;
    - gap_cell sg13g2_inv_1 + PLACED ( 100320 480060 ) N ;
    - scan_a sg13g2_sdfrbpq_1 + PLACED ( 900000 1486220 ) N ;
    - scan_b sg13g2_sdfrbpq_1 + PLACED ( 920160 1486220 ) N ;
    - plain_c sg13g2_dfrbpq_1 + PLACED ( 940320 1486220 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -700000 ) ( 2000 700000 )
        + FIXED ( 1000000 750000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1500000 1499500 ) N ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 900000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1310080 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1350400 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 900000 1499500 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 300000 1499500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 1000000 500 ) N ;
    - ctl_rst_n + NET ctl_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 880260 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 1000000 50000 ) ( 1000000 1450000 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( scan_a CLK ) ( plain_c CLK ) + USE SIGNAL ;
    - ctl_clk ( PIN ctl_clk ) ( scan_b CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_a SCE ) ( scan_b SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_a SCD ) + USE SIGNAL ;
    - link ( scan_a Q ) ( scan_b SCD ) + USE SIGNAL ;
    - scan_out[0] ( scan_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) + USE SIGNAL ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) + USE SIGNAL ;
    - ctl_rst_n ( PIN ctl_rst_n ) ( scan_b D ) + USE SIGNAL ;
END NETS
END DESIGN
