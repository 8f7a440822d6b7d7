# ============================================================================
# rc.tcl : wire resistance and capacitance for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure is a mean over layers; the tree is routed on M5.
set_wire_rc -clock -layer M5
