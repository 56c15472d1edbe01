VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12500 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - fast2 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - regular0 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
END COMPONENTS
END DESIGN
