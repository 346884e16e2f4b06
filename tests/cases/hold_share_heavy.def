# Placed cells of which hold buffers take a fifth of the area

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50400 30240 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 63 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - register_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 26880 11340 ) N ;
    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 28800 11340 ) N ;
    - register_1 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) FS ;
    - logic_1 sg13g2_buf_2 + PLACED ( 26880 15120 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 29280 15120 ) FS ;
END COMPONENTS
END DESIGN
