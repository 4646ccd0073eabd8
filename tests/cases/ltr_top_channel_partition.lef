# ============================================================================
# ltr_top_channel_partition.lef : small partition outline for channel cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ltr_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
END ltr_cluster

END LIBRARY
