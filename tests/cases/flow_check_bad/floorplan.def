# ============================================================================
# floorplan.def : empty floorplan stage layout of a partition
# ============================================================================
VERSION 5.8 ;
DESIGN lpi_part ;
END DESIGN
