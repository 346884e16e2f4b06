# Placed layout cut off inside its component list

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50400 30240 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 63 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - register_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 26880 11
