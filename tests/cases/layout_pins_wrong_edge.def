VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 100000 ) ;
PINS 3 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60012 99952 ) N ;
    - row_data[0] + NET row_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50012 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 30012 ) N ;
END PINS
NETS 3 ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
    - row_data[0] ( PIN row_data[0] ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL ;
END NETS
END DESIGN
