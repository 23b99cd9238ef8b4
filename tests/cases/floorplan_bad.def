# ----------------------------------------------------------------
# floorplan_bad.def
# Floorplan with a flipped macro and a bad chain end
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rauma_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3890400 2650400 ) ;
ROW ROW_0 CoreSite 20160 41580 FS DO 8021 BY 1 STEP 480 0 ;
ROW ROW_679 CoreSite 20160 2604640 N DO 8021 BY 1 STEP 480 0 ;
COMPONENTS 35 ;
    - g_lane\[0\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 577920 1323000 ) FS ;
    - g_lane\[0\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 577920 2268000 ) N ;
    - g_lane\[1\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1377600 1323000 ) FS ;
    - g_lane\[1\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1377600 2268000 ) N ;
    - g_lane\[2\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2177760 1323000 ) FS ;
    - g_lane\[2\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2177760 2268000 ) N ;
    - g_lane\[3\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2977920 1323000 ) FS ;
    - g_lane\[3\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2977920 2268000 ) N ;
    - g_lane\[4\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 577920 1202040 ) N ;
    - g_lane\[4\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 577920 41580 ) FS ;
    - g_lane\[5\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1377600 1202040 ) N ;
    - g_lane\[5\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1377600 41580 ) N ;
    - g_lane\[6\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2177760 1202040 ) N ;
    - g_lane\[6\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2177760 41580 ) FS ;
    - g_lane\[7\].u_lane/u_kernel_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2977920 1202040 ) N ;
    - g_lane\[7\].u_lane/u_sample_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2977920 41580 ) FS ;
    - u_sequencer/u_motion_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 529200 ) W ;
    - u_sequencer/u_pos_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 1330560 ) W ;
    - u_fetch/chain0_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100000 120000 ) N ;
    - u_fetch/chain1_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 120000 ) N ;
    - u_fetch/chain2_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140000 120000 ) N ;
    - u_fetch/u_sync.first_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 120000 ) N ;
    - u_fetch/chain4_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 180000 120000 ) N ;
    - u_fetch/chain5_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 200000 120000 ) N ;
    - u_fetch/chain6_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 220000 120000 ) N ;
    - u_fetch/chain7_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 240000 120000 ) N ;
    - u_fetch/chain8_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 260000 120000 ) N ;
    - u_fetch/chain9_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 280000 120000 ) N ;
    - u_fetch/chain10_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 120000 ) N ;
    - u_fetch/chain11_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 320000 120000 ) N ;
    - u_fetch/chain12_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 340000 120000 ) N ;
    - u_fetch/chain13_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 360000 120000 ) N ;
    - u_fetch/chain14_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 380000 120000 ) N ;
    - u_fetch/chain15_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400000 120000 ) N ;
    - u_fetch/chain16_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 420000 120000 ) N ;
END COMPONENTS
PINS 35 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 100000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 110000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 120000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 130000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 140000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 150000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 160000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 170000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 180000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 190000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 200000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 210000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 220000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 230000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 240000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 250000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 260000 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 270000 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 280000 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 290000 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 300000 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 310000 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 320000 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 330000 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 340000 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 350000 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 360000 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 370000 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 380000 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 390000 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 400000 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 410000 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 420000 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 430000 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 440000 360 ) N ;
END PINS
NETS 35 ;
    - scan_en ( PIN scan_en ) ( u_fetch/chain0_q$_DFF_PN0_ SCE ) ( u_fetch/chain1_q$_DFF_PN0_ SCE ) ( u_fetch/chain2_q$_DFF_PN0_ SCE ) ( u_fetch/u_sync.first_stage$_DFF_PN0_ SCE ) ( u_fetch/chain4_q$_DFF_PN0_ SCE ) ( u_fetch/chain5_q$_DFF_PN0_ SCE ) ( u_fetch/chain6_q$_DFF_PN0_ SCE ) ( u_fetch/chain7_q$_DFF_PN0_ SCE ) ( u_fetch/chain8_q$_DFF_PN0_ SCE ) ( u_fetch/chain9_q$_DFF_PN0_ SCE ) ( u_fetch/chain10_q$_DFF_PN0_ SCE ) ( u_fetch/chain11_q$_DFF_PN0_ SCE ) ( u_fetch/chain12_q$_DFF_PN0_ SCE ) ( u_fetch/chain13_q$_DFF_PN0_ SCE ) ( u_fetch/chain14_q$_DFF_PN0_ SCE ) ( u_fetch/chain15_q$_DFF_PN0_ SCE ) ( u_fetch/chain16_q$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fetch/chain0_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fetch/chain0_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fetch/chain1_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_fetch/chain1_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_fetch/chain2_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_fetch/chain2_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_fetch/u_sync.first_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_fetch/u_sync.first_stage$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_fetch/chain4_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_fetch/chain4_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_fetch/chain5_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_fetch/chain5_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_fetch/chain6_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_fetch/chain6_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_fetch/chain7_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_fetch/chain7_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_fetch/chain8_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_fetch/chain8_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_fetch/chain9_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_fetch/chain9_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_fetch/chain10_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_fetch/chain10_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_fetch/chain11_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_fetch/chain11_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_fetch/chain12_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_fetch/chain12_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_fetch/chain13_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_fetch/chain13_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_fetch/chain14_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_fetch/chain14_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_fetch/chain15_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_fetch/chain15_q$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_fetch/chain16_q$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_fetch/chain16_q$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
