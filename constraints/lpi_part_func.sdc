# ============================================================================
# lpi_part_func.sdc : partition constraints, functional mode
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

source [file join [file dirname [info script]] lpi_common.sdc]
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- host bus station
# Both buses come from registers on clk, through at least a port buffer and
# the channel: the west partition's station, or for u_part0 the top's input
# buffer and 100 um of wire (the top's broadcast root for bc_in_). Their
# earliest arrival is set to what that path gives at least, so that the
# partition pads its inputs for hold no more than the top leaves it to.
set_input_delay  {*}$outside -max 440 [get_ports pass_in_*]
set_input_delay  {*}$outside -min 10  [get_ports pass_in_*]
set_output_delay {*}$outside -max 380 [get_ports pass_out_*]
set_output_delay {*}$outside -min 0   [get_ports pass_out_*]

# ---------------------------------------------------------------- broadcast station
set_input_delay  {*}$outside -max 380 [get_ports bc_in_*]
set_input_delay  {*}$outside -min 20  [get_ports bc_in_*]
set_output_delay {*}$outside -max 310 [get_ports bc_out_*]
set_output_delay {*}$outside -min 0   [get_ports bc_out_*]

# ---------------------------------------------------------------- core ports
set_input_delay  {*}$outside -max 280 [get_ports core_credit*]
set_input_delay  {*}$outside -min 0   [get_ports core_credit*]
set_output_delay {*}$outside -max 280 [get_ports core_w*]
set_output_delay {*}$outside -min 0   [get_ports core_w*]

# ---------------------------------------------------------------- south band
# Configuration, status, reset and the scan chain links all run through the
# top's south band and are registered at once on both sides.
set_input_delay  {*}$outside -max 400 [get_ports {rst_n cfg_enable* scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n cfg_enable* scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {stat_* scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {stat_* scan_out*}]

# ---------------------------------------------------------------- scan enable in layout
if {[info exists ::scan_enable_free]} {
  # scan_en changes only in shift mode, whose period leaves its tree ample
  # time, so the layout flow times only its hold here.
  set_false_path -setup -from [get_ports scan_en]
}
