# ----------------------------------------------------------------------------
# wide_channel.def  Top with one channel of 14 um
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 622244 591840 ) ;
COMPONENTS 8 ;
    - u_slice_0 kvp_slice + FIXED ( 11988 11880 ) N ;
    - u_slice_1 kvp_slice + FIXED ( 164052 11880 ) N ;
    - u_slice_2 kvp_slice + FIXED ( 316116 11880 ) N ;
    - u_slice_3 kvp_slice + FIXED ( 468180 11880 ) N ;
    - u_slice_4 kvp_slice + FIXED ( 11988 301860 ) FS ;
    - u_slice_5 kvp_slice + FIXED ( 164052 301860 ) FS ;
    - u_slice_6 kvp_slice + FIXED ( 316116 301860 ) FS ;
    - u_slice_7 kvp_slice + FIXED ( 470180 301860 ) FS ;
END COMPONENTS
END DESIGN
