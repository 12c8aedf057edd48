# ----------------------------------------------------------------------------
# slice_block.lef  Outline of the slice for the channel case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kvp_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.076 BY 278.1 ;
END kvp_slice

END LIBRARY
