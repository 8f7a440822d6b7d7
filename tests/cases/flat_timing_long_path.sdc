# ============================================================================
# flat_timing_long_path.sdc : clock of the long path case
# ============================================================================

create_clock -name clk -period 666.667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
