// ============================================================================
// lpi_part.sv : hardened partition, sixteen core ports
// ============================================================================

module lpi_part
  import lpi_pkg::*;
#(
  parameter int LAG_DEPTH = 4
)
(
  input  logic          clk,
  input  logic          rst_n,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // host bus station
  input  logic [511:0]  pass_in_data,
  input  logic          pass_in_valid,
  input  logic [14:0]   pass_in_tag,
  output logic [511:0]  pass_out_data,
  output logic          pass_out_valid,
  output logic [14:0]   pass_out_tag,

  // broadcast bus, west in and east out
  input  logic          bc_in_valid,
  input  logic [127:0]  bc_in_data,
  input  logic [2:0]    bc_in_slot,
  input  logic [3:0]    bc_in_version,
  input  logic [6:0]    bc_in_word,
  input  logic          bc_in_last,
  input  logic [63:0]   bc_in_mask,
  output logic          bc_out_valid,
  output logic [127:0]  bc_out_data,
  output logic [2:0]    bc_out_slot,
  output logic [3:0]    bc_out_version,
  output logic [6:0]    bc_out_word,
  output logic          bc_out_last,
  output logic [63:0]   bc_out_mask,

  // configuration and status
  input  logic [15:0]   cfg_enable,
  output logic [15:0]   stat_replay,
  output logic [15:0]   stat_credit_err,
  output logic [7:0]    stat_drained,
  output logic [31:0]   stat_drained_version,

  // core write ports, packed by local core index
  output logic [15:0]   core_wvalid,
  output logic [47:0]   core_wslot,
  output logic [63:0]   core_wversion,
  output logic [111:0]  core_wword,
  output logic [15:0]   core_wlast,
  output logic [2047:0] core_wdata,
  input  logic [15:0]   core_credit
);

endmodule
