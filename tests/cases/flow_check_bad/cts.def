# ============================================================================
# cts.def : empty cts stage layout of a partition
# ============================================================================
VERSION 5.8 ;
DESIGN lpi_part ;
END DESIGN
