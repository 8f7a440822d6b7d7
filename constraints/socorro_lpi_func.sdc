# ============================================================================
# socorro_lpi_func.sdc : top-level constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 666.667 [get_ports clk]

# ---------------------------------------------------------------- test
# The layout flow leaves scan_en free, by scan_enable_free, so that the shift
# paths between scan flops get their hold repair.
if {![info exists ::scan_enable_free]} {
  # The chains are idle in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode runs with the reset synchronizer in use.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] lpi_common.sdc]
# Flat timing of both levels names the register that the top's own sign-off
# takes, which the partitions' registers would move in a flat session.
if {[info exists ::flat_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::flat_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# ---------------------------------------------------------------- reset
# rst_n is asynchronous. It reaches the synchronizer's first data input, and
# it gates the AXI4 read master's handshake outputs, m_axi_arvalid and
# m_axi_rready, so that they fall as soon as it falls (AMBA AXI4, section
# A3.1.2). The bound keeps each path within one period; to those two outputs
# their 300 ps budget counts within it, so they fall at most 366.667 ps after
# rst_n. The rise of rst_n does not pass the gate, whose other input, the
# synchronizer's output, is then still low; the outputs rise only from it.
set_max_delay 666.667 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for an input without a clock.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- launch descriptor and completion
set_input_delay  {*}$outside -max 270 [get_ports {desc_valid desc_data* cpl_valid cpl_grid_id*}]
set_input_delay  {*}$outside -min 0   [get_ports {desc_valid desc_data* cpl_valid cpl_grid_id*}]
set_output_delay {*}$outside -max 270 [get_ports {desc_ready cpl_ready}]
set_output_delay {*}$outside -min 0   [get_ports {desc_ready cpl_ready}]

# ---------------------------------------------------------------- AXI4 read master
set_input_delay  {*}$outside -max 300 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set_input_delay  {*}$outside -min 0   [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set_output_delay {*}$outside -max 300 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_output_delay {*}$outside -min 0   [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]

# ---------------------------------------------------------------- register port
set_input_delay  {*}$outside -max 365 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min 0   [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 365 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_rdata*}]

# ---------------------------------------------------------------- host bus
# The host bus runs from the west pins straight into u_part0's station. Flat
# timing references its budget to the register that the top's own sign-off
# takes, the one nearest the mean clock arrival of the top's own registers.
# The layout flow repairs these inputs against a budget larger by
# host_bus_flow_margin, which it leaves as setup margin on this bus.
set host_bus_budget 330
if {[info exists ::host_bus_flow_margin] && ![info exists ::timing_view]} {
  set host_bus_budget [expr {330 + $::host_bus_flow_margin}]
}
set_input_delay  {*}$outside -max $host_bus_budget [get_ports pass_in_*]
set_input_delay  {*}$outside -min 0   [get_ports pass_in_*]
set_output_delay {*}$outside -max 330 [get_ports pass_out_*]
set_output_delay {*}$outside -min 0   [get_ports pass_out_*]

# ---------------------------------------------------------------- core ports
set_input_delay  {*}$outside -max 235 [get_ports core_credit*]
set_input_delay  {*}$outside -min 0   [get_ports core_credit*]
set_output_delay {*}$outside -max 235 [get_ports core_w*]
set_output_delay {*}$outside -min 0   [get_ports core_w*]

# ---------------------------------------------------------------- scan chain links
# The chains are ordinary paths while scan_en is low, so the links get a
# budget that the run from the far partition to the west pins can meet.
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------- scan enable in layout
if {[info exists ::scan_enable_free]} {
  # scan_en changes only in shift mode, whose period leaves its tree ample
  # time, so the layout flow times only its hold here.
  set_false_path -setup -from [get_ports scan_en]
}
