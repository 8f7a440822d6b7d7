# ============================================================================
# socorro_lpi_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 5000 [get_ports clk]

# ---------------------------------------------------------------- test
# Shift mode is defined by both test inputs, so every reader holds them high.
set_case_analysis 1 [get_ports scan_en]
# Scan mode also takes rst_n past the synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] lpi_common.sdc]
# Flat timing of both levels names the register that the top's own sign-off
# takes, which the partitions' registers would move in a flat session.
if {[info exists ::flat_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::flat_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# ---------------------------------------------------------------- reset
# rst_n is asynchronous, and in scan mode it bypasses the synchronizer into the
# reset network; the bound keeps it within one period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for an input without a clock.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- scan chains
set_input_delay  {*}$outside -max 1000 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- functional ports
set_input_delay  {*}$outside -max 1000 [get_ports {desc_valid desc_data* cpl_valid cpl_grid_id* reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {desc_valid desc_data* cpl_valid cpl_grid_id* reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -max 1000 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast pass_in_* core_credit*}]
set_input_delay  {*}$outside -min 0    [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast pass_in_* core_credit*}]
set_output_delay {*}$outside -max 1000 [get_ports {desc_ready cpl_ready reg_ack reg_rdata* m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_output_delay {*}$outside -min 0    [get_ports {desc_ready cpl_ready reg_ack reg_rdata* m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_output_delay {*}$outside -max 1000 [get_ports {pass_out_* core_w*}]
set_output_delay {*}$outside -min 0    [get_ports {pass_out_* core_w*}]
