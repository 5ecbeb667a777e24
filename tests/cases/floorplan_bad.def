VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gsac_anode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 954240 1107540 ) ;
COMPONENTS 6 ;
    - u_bank_even.g_macro\[0\].u_sram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 876030 ) N ;
    - u_bank_even.g_macro\[1\].u_sram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 554200 ) N ;
    - u_bank_odd.g_macro\[0\].u_sram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 334430 ) N ;
    - u_bank_odd.g_macro\[1\].u_sram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 12600 ) FS ;
    - first$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800160 60480 ) N ;
    - u_reset_sync.first_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 705600 240000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 810000 260 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 811920 260 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 520 )
        + PLACED ( 812400 260 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -130 ) ( 520 130 )
        + PLACED ( 260 500000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 813360 260 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2500 -820 ) ( 2500 820 )
        + FIXED ( 47880 1106720 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - chain0 ( first$_DFF_PP0_ Q ) ( u_reset_sync.first_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_reset_sync.first_stage$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first$_DFF_PP0_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN
