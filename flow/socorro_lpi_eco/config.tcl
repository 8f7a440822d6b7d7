# ============================================================================
# config.tcl : settings of the top's AXI reset ECO
# ============================================================================

# The ECO works on the top's release 1.1 final database with its settings,
# timed against the ECO partition's views.
source flow/socorro_lpi/config.tcl

set partition_views  build/lpi_part_eco/views
set eco_start        build/socorro_lpi/final.odb

# ---------------------------------------------------------------- patch
# Each AXI handshake output takes one gate with rst_n ahead of its port
# buffer.
set eco_ports        {m_axi_arvalid m_axi_rready}
set eco_reset_port   rst_n
set eco_gate         AND2x2_ASAP7_75t_R
set eco_prefix       eco_axi_reset_
