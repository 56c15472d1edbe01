VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) FS ;
    - flop4 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
    - flop5 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1080 ) FS ;
    - flop6 SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) FS ;
    - flop7 SDFHx1_ASAP7_75t_R + PLACED ( 19980 1080 ) FS ;
END COMPONENTS
PINS 17 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( flop4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( flop6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - flop7_state ( flop7 QN ) ( flop7 D ) + USE SIGNAL ;
END NETS
END DESIGN
