# the flop placed again and a cell added, in units of 0.5 nm: the macros are the same
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 220860 220860 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_bitmap_lo_ram.u_macro fakeram_256x128 + FIXED ( 2160 50688 ) FN ;
    - u_bitmap_hi_ram.u_macro fakeram_256x128
      + FIXED ( 80028 50688 ) N ;
    - u_m1.sack_q_reg_3_ SDFHx1_ASAP7_75t_R + PLACED ( 61560 37260 ) S ;
    - u_fastq.head_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 64800 37800 ) N ;
END COMPONENTS
END DESIGN
