# ============================================================================
# route_detailed.tcl : timing repair on the extracted routed design
# ============================================================================

# laypnr's repair_routed_timing repairs setup and hold on extracted wires,
# routes its changes and extracts again, and takes back rounds that lose. Its
# hold repair pads no end that meets the margin, as in hold_repair.tcl.
repair_routed_timing \
  -setup_margin $routed_setup_margin \
  -hold_margin  $routed_hold_margin \
  -hold_args    [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args   [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
