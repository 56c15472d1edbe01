VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 8000 ) ;
TRACKS X 16 DO 16 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 125 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - source INVx1_ASAP7_75t_R + PLACED ( 108 1080 ) N ;
    - sink INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 0 0 ) ( 32 8000 ) ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 192 0 ) ( 224 8000 ) ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 384 0 ) ( 416 8000 ) ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 576 0 ) ( 608 8000 ) ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 768 0 ) ( 800 8000 ) ;
    - LAYER M7 + DESIGNRULEWIDTH 32 RECT ( 960 0 ) ( 992 8000 ) ;
END BLOCKAGES
NETS 1 ;
    - crossing ( source Y ) ( sink A )
      + ROUTED M7 ( 400 2000 ) ( 400 6000 ) ;
END NETS
END DESIGN
