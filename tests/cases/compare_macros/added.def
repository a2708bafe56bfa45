# a third macro that the first revision lacks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110430 110430 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_bitmap_lo_ram.u_macro fakeram_256x128 + FIXED ( 1080 25344 ) FN ;
    - u_bitmap_hi_ram.u_macro fakeram_256x128 + FIXED ( 40014 25344 ) N ;
    - u_m1.sack_q_reg_3_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 12150 ) FS ;
    - u_fastq_ram.u_macro fakeram_256x64 + FIXED ( 92610 67344 ) N ;
END COMPONENTS
END DESIGN
