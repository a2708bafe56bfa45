# the upper bitmap macro one M4 track higher
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110430 110430 ) ;
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_bitmap_lo_ram.u_macro fakeram_256x128 + FIXED ( 1080 25344 ) FN ;
    - u_bitmap_hi_ram.u_macro fakeram_256x128 + FIXED ( 40014 25392 ) N ;
    - u_m1.sack_q_reg_3_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 12150 ) FS ;
END COMPONENTS
END DESIGN
