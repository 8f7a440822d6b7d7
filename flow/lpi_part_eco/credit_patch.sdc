# ============================================================================
# credit_patch.sdc : delay bounds of the credit patch for synthesis
# ============================================================================

# The write select arrives late, with about 200 ps left at the slow corner,
# so its paths through the patch are held to a single mux level or two.
set_max_delay 250 -from [all_inputs] -to [all_outputs]
set_max_delay 80 -from [get_ports write_next] -to [all_outputs]
