# Move the g_age[0].g_bank[3] SRAM against the west core edge, across the cell_ pin band
/g_age\\\[0\\\]\.g_bank\\\[3\\\]\.u_sram\.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist /s/+ \(FIXED\|PLACED\) ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* ) /+ \1 ( 10080 880000 ) /
