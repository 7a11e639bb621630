VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN munia_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2249280 1099980 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 4664 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 4664 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 5280 574560 N DO 4664 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 5280 578340 FS DO 4664 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 5280 1088640 FS DO 4664 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - u_engine.u_coef0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 5280 952560 ) N ;
    - u_engine.u_coef1.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 713280 952560 ) N ;
    - u_engine.u_coef2.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1421280 952560 ) FS ;
    - u_engine.u_coef3.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 5280 453600 ) FS ;
    - u_engine.u_hist.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 713280 453600 ) FS ;
    - u_decoder.u_pmet.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1541280 453600 ) FS ;
    - u_decoder.u_pdec.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 5280 98280 ) FS ;
    - u_decoder.u_psub.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 794880 98280 ) FS ;
    - u_erasure.u_erase.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 2007360 98280 ) FS ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 100320 574560 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 200160 574560 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 300000 574560 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 400320 574560 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 500160 574560 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 600000 574560 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 700320 574560 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 800160 574560 ) N ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 900000 574560 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 1000320 574560 ) N ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 1100160 574560 ) N ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 1200000 949680 ) N ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 1300320 578340 ) FS ;
    - flop_13 sg13g2_sdfrbpq_1 + PLACED ( 1400160 578340 ) FS ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 900000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 895000 ) N ;
    - scan_out[0] + NET flop_10_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2248920 900000 ) N ;
    - scan_out[1] + NET flop_11_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2248920 895000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 890000 ) N ;
    - afe_clk + NET afe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 228960 1099620 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000 300000 ) N ;
END PINS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - flop_0_q ( flop_0 Q ) ( flop_1 SCD ) + USE SIGNAL ;
    - flop_1_q ( flop_1 Q ) ( flop_2 SCD ) + USE SIGNAL ;
    - flop_2_q ( flop_2 Q ) ( flop_3 SCD ) + USE SIGNAL ;
    - flop_3_q ( flop_3 Q ) ( flop_4 SCD ) + USE SIGNAL ;
    - flop_4_q ( flop_4 Q ) ( flop_5 SCD ) + USE SIGNAL ;
    - flop_5_q ( flop_5 Q ) ( flop_6 SCD ) + USE SIGNAL ;
    - flop_6_q ( flop_6 Q ) ( flop_7 SCD ) + USE SIGNAL ;
    - flop_7_q ( flop_7 Q ) ( flop_8 SCD ) + USE SIGNAL ;
    - flop_8_q ( flop_8 Q ) ( flop_9 SCD ) + USE SIGNAL ;
    - flop_9_q ( flop_9 Q ) ( flop_10 SCD ) + USE SIGNAL ;
    - flop_10_q ( flop_10 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_11 SCD ) + USE SIGNAL ;
    - flop_11_q ( flop_11 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SCE ) ( flop_1 SCE ) ( flop_2 SCE ) ( flop_3 SCE ) ( flop_4 SCE ) ( flop_5 SCE ) ( flop_6 SCE ) ( flop_7 SCE ) ( flop_8 SCE ) ( flop_9 SCE ) ( flop_10 SCE ) ( flop_11 SCE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL
      + ROUTED TopMetal2 2000 ( 1000 300000 ) ( 100320 300000 ) ;
END NETS
END DESIGN
