VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256500 205200 ) ;
COMPONENTS 24 ;
    - g_bank\[0\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 44420 161040 ) N ;
    - g_bank\[0\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 17700 119040 ) FN ;
    - g_bank\[1\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 79500 161040 ) N ;
    - g_bank\[1\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 52780 119040 ) FN ;
    - g_bank\[2\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 114580 161040 ) N ;
    - g_bank\[2\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 87860 119040 ) FN ;
    - g_bank\[3\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 149660 161040 ) N ;
    - g_bank\[3\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 122940 119040 ) FN ;
    - g_bank\[4\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 44420 2184 ) FS ;
    - g_bank\[4\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 17700 2184 ) S ;
    - g_bank\[5\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 79500 2184 ) FS ;
    - g_bank\[5\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 52780 2184 ) S ;
    - g_bank\[6\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 114580 2184 ) FS ;
    - g_bank\[6\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 87860 2184 ) S ;
    - g_bank\[7\].u_dbank.u_mem.u_high fakeram7_256x32 + FIXED ( 149660 2184 ) FS ;
    - g_bank\[7\].u_dbank.u_mem.u_low fakeram_256x128 + FIXED ( 122940 2184 ) S ;
    - u_tag.g_mem\[0\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 209480 186240 ) FN ;
    - u_tag.g_mem\[1\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 225560 186240 ) N ;
    - u_tag.g_mem\[2\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 231640 186240 ) FN ;
    - u_tag.g_mem\[3\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 247720 186240 ) N ;
    - u_tag.g_mem\[4\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 209480 169440 ) FN ;
    - u_tag.g_mem\[5\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 225560 169440 ) N ;
    - u_tag.g_mem\[6\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 231640 169440 ) FN ;
    - u_tag.g_mem\[7\].u_tagmem.u_macro fakeregfile_32x46 + FIXED ( 247720 169440 ) N ;
END COMPONENTS
END DESIGN
