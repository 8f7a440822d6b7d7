# ============================================================================
# route_hold.tcl : hold repair without padding beyond the margin
# ============================================================================

# laypnr's repair_timing -hold also pads ends that meet the margin narrowly,
# which puts back the buffers that the routed design has just shed.
lappend hold_options -hold_missed_only
