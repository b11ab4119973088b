VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - reg0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - reg1 sg13g2_sdfrbpq_1 + PLACED ( 30000 10000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20000 13780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 26000 13780 ) FS ;
    - hold3 sg13g2_buf_1 + PLACED ( 32000 13780 ) FS ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 40000 13780 ) FS ;
END COMPONENTS
END DESIGN
