# ============================================================================
# lpi_part_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 5000 [get_ports clk]

# ---------------------------------------------------------------- test
# Shift mode is defined by the enable, so every reader holds it high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lpi_common.sdc]
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- scan chains
set_input_delay  {*}$outside -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- functional ports
# The buses' registers drive them in shift mode too, so their earliest
# arrivals are those of the functional mode.
set_input_delay  {*}$outside -max 1000 [get_ports {pass_in_* bc_in_* core_credit* rst_n cfg_enable*}]
set_input_delay  {*}$outside -min 0    [get_ports {core_credit* rst_n cfg_enable*}]
set_input_delay  {*}$outside -min 10   [get_ports pass_in_*]
set_input_delay  {*}$outside -min 20   [get_ports bc_in_*]
set_output_delay {*}$outside -max 1000 [get_ports {pass_out_* bc_out_* core_w* stat_*}]
set_output_delay {*}$outside -min 0    [get_ports {pass_out_* bc_out_* core_w* stat_*}]
