// ============================================================================
// socorro_lpi.sv : launch-parameter injector, top level
// ============================================================================

module socorro_lpi
  import lpi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // launch descriptor
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [255:0]  desc_data,

  // grid completion
  input  logic          cpl_valid,
  output logic          cpl_ready,
  input  logic [31:0]   cpl_grid_id,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [47:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [511:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // host bus
  input  logic [511:0]  pass_in_data,
  input  logic          pass_in_valid,
  input  logic [14:0]   pass_in_tag,
  output logic [511:0]  pass_out_data,
  output logic          pass_out_valid,
  output logic [14:0]   pass_out_tag,

  // core write ports, packed by core
  output logic [63:0]   core_wvalid,
  output logic [191:0]  core_wslot,
  output logic [255:0]  core_wversion,
  output logic [447:0]  core_wword,
  output logic [63:0]   core_wlast,
  output logic [8191:0] core_wdata,
  input  logic [63:0]   core_credit,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
