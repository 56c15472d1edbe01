VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 243000 194400 ) ;
ROW ROW_0 asap7sc7p5t 2700 2160 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 2700 191970 N DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - bank0_high fakeram7_256x32 + PLACED ( 44420 150240 ) N ;
    - bank0_low fakeram_256x128 + PLACED ( 17700 108240 ) FN ;
    - bank1_high fakeram7_256x32 + PLACED ( 79500 150240 ) N ;
    - bank1_low fakeram_256x128 + PLACED ( 52780 108240 ) FN ;
    - bank2_high fakeram7_256x32 + PLACED ( 114580 150240 ) N ;
    - bank2_low fakeram_256x128 + PLACED ( 87860 108240 ) N ;
    - bank3_high fakeram7_256x32 + PLACED ( 149660 150240 ) N ;
    - bank3_low fakeram_256x128 + PLACED ( 122940 108240 ) FN ;
    - bank4_high fakeram7_256x32 + PLACED ( 44420 2184 ) FS ;
    - bank4_low fakeram_256x128 + PLACED ( 17700 2184 ) S ;
    - bank5_high fakeram7_256x32 + PLACED ( 79500 2184 ) FS ;
    - bank5_low fakeram_256x128 + PLACED ( 52780 2184 ) S ;
    - bank6_high fakeram7_256x32 + PLACED ( 114580 2184 ) FS ;
    - bank6_low fakeram_256x128 + PLACED ( 87860 2184 ) S ;
    - bank7_high fakeram7_256x32 + PLACED ( 149660 2184 ) FS ;
    - bank7_low fakeram_256x128 + PLACED ( 122940 2184 ) S ;
    - tag0 fakeregfile_32x46 + PLACED ( 195980 175440 ) FN ;
    - tag1 fakeregfile_32x46 + PLACED ( 212060 175440 ) N ;
    - tag2 fakeregfile_32x46 + PLACED ( 218140 175440 ) FN ;
    - tag3 fakeregfile_32x46 + PLACED ( 234220 175440 ) N ;
    - tag4 fakeregfile_32x46 + PLACED ( 195980 158640 ) FN ;
    - tag5 fakeregfile_32x46 + PLACED ( 212060 158640 ) N ;
    - tag6 fakeregfile_32x46 + PLACED ( 218140 158640 ) FN ;
    - tag7 fakeregfile_32x46 + PLACED ( 234220 158640 ) N ;
END COMPONENTS
END DESIGN
