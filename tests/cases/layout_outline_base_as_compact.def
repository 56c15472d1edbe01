VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256500 205200 ) ;
ROW ROW_0 asap7sc7p5t 2700 2160 FS DO 4650 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 2430 N DO 4650 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2700 96660 FS DO 4650 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - filler_logic INVx1_ASAP7_75t_R + PLACED ( 10800 2160 ) FS ;
END COMPONENTS
END DESIGN
