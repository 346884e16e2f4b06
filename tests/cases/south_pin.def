VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2114400 1067220 ) ;
ROW ROW_SOUTH CoreSite 10080 158760 N DO 4363 BY 1 STEP 480 0 ;
ROW ROW_NORTH CoreSite 10080 1053360 FS DO 4363 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_window_buffers.g_age\[0\].g_bank\[0\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 601910 ) FS ;
    - u_window_buffers.g_age\[0\].g_bank\[1\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 430030 601910 ) FS ;
    - u_window_buffers.g_age\[0\].g_bank\[2\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1264420 601910 ) FS ;
    - u_window_buffers.g_age\[0\].g_bank\[3\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1684370 601910 ) FS ;
    - u_window_buffers.g_age\[1\].g_bank\[0\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 464940 ) N ;
    - u_window_buffers.g_age\[1\].g_bank\[1\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 430030 464940 ) N ;
    - u_window_buffers.g_age\[1\].g_bank\[2\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1264420 464940 ) N ;
    - u_window_buffers.g_age\[1\].g_bank\[3\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1684370 464940 ) N ;
    - u_window_buffers.g_age\[2\].g_bank\[0\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_window_buffers.g_age\[2\].g_bank\[1\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 430030 11340 ) FS ;
    - u_window_buffers.g_age\[2\].g_bank\[2\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1264420 11340 ) FS ;
    - u_window_buffers.g_age\[2\].g_bank\[3\].u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1684370 11340 ) FS ;
END COMPONENTS
PINS 3 ;
    - cell_valid + NET cell_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 907620 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1059840 1067120 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1500000 100 ) N ;
END PINS
NETS 3 ;
    - cell_valid ( PIN cell_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
