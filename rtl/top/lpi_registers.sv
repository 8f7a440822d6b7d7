// ============================================================================
// lpi_registers.sv : register port, configuration and partition status
// ============================================================================

module lpi_registers
  import lpi_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     port_reset_n,

  // register port
  input  logic                                     reg_req,
  output logic                                     reg_ack,
  input  logic                                     reg_write,
  // reg_addr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                               reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                              reg_wdata,
  output logic [31:0]                              reg_rdata,

  // events and status
  input  logic                                     accepted,
  input  logic                                     launch,
  input  logic [3:0]                               launch_error,
  input  logic                                     slave_error,
  input  logic                                     decode_error,
  input  logic                                     cpl_unknown,
  input  logic                                     cpl_repeated,
  input  logic [6:0]                               queued,
  input  logic [NUM_SLOTS-1:0]                     bound,
  input  logic [3:0]                               filled,
  input  logic                                     fetch_busy,
  input  logic                                     broadcast_busy,

  // configuration
  output logic [3:0]                               slot_limit,
  output logic [NUM_CORES-1:0]                     cfg_enable,

  // partition status, as driven and after two stages
  input  logic [NUM_CORES-1:0]                     stat_replay,
  input  logic [NUM_CORES-1:0]                     stat_credit_err,
  input  logic [NUM_PARTS*NUM_SLOTS-1:0]           stat_drained,
  input  logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] stat_drained_version,
  output logic [NUM_PARTS*NUM_SLOTS-1:0]           drained,
  output logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] drained_version
);

  localparam logic [3:0] SLOT_LIMIT_MAX = 4'(NUM_SLOTS);

  // request stage
  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic        settle_q;
  logic        serve;
  logic        serve_write;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  // registers
  logic [NUM_CORES-1:0] enable_q;
  logic [3:0]           slot_limit_q;
  logic [5:0]           error_q;
  logic [NUM_CORES-1:0] credit_q;
  logic [31:0]          launches_q;
  logic                 low_full_q;
  logic [5:0]           error_set;
  logic [5:0]           error_clear;
  logic [NUM_CORES-1:0] credit_clear;
  logic [3:0]           limit_written;

  // partition stages
  logic [NUM_CORES-1:0]                     enable_stage_q [2];
  logic [NUM_CORES-1:0]                     replay_stage_q [2];
  logic [NUM_CORES-1:0]                     credit_stage_q [2];
  logic [NUM_PARTS*NUM_SLOTS-1:0]           drained_stage_q [2];
  logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] version_stage_q [2];

  // ------------------------------------------------------------- handshake
  // The master still holds the request for two cycles after the ack edge, so
  // the input stage ignores it for those cycles.
  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr[7:2];
    wdata_q <= reg_wdata;
    if (!reset_n) begin
      req_q    <= 1'b0;
      settle_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      req_q    <= reg_req;
      settle_q <= ack_q;
      rdata_q  <= (serve & !write_q) ? read_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= serve;
    end
  end

  assign serve       = req_q & !ack_q & !settle_q;
  assign serve_write = serve & write_q;

  // ------------------------------------------------------------- read data
  always_comb begin
    case (addr_q)
      REG_ID[7:2]:         read_value = ID_VALUE;
      REG_ENABLE_LO[7:2]:  read_value = enable_q[31:0];
      REG_ENABLE_HI[7:2]:  read_value = enable_q[63:32];
      REG_SLOT_LIMIT[7:2]: read_value = {28'd0, slot_limit_q};
      REG_STATUS[7:2]:     read_value = {10'd0, broadcast_busy, fetch_busy, filled, bound, 1'b0, queued};
      REG_ERROR[7:2]:      read_value = {25'd0, |credit_q, error_q};
      REG_REPLAY_LO[7:2]:  read_value = replay_stage_q[1][31:0];
      REG_REPLAY_HI[7:2]:  read_value = replay_stage_q[1][63:32];
      REG_CREDIT_LO[7:2]:  read_value = credit_q[31:0];
      REG_CREDIT_HI[7:2]:  read_value = credit_q[63:32];
      REG_LAUNCHES[7:2]:   read_value = launches_q;
      default:             read_value = 32'd0;
    endcase
  end

  // ----------------------------------------------------------- core enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= '1;
    end else if (serve_write && (addr_q == REG_ENABLE_LO[7:2])) begin
      enable_q[31:0] <= wdata_q;
    end else if (serve_write && (addr_q == REG_ENABLE_HI[7:2])) begin
      enable_q[63:32] <= wdata_q;
    end
  end

  // ------------------------------------------------------------ slot limit
  always_comb begin
    if (wdata_q[3:0] == 4'd0) begin
      limit_written = 4'd1;
    end else if (wdata_q[3:0] > SLOT_LIMIT_MAX) begin
      limit_written = SLOT_LIMIT_MAX;
    end else begin
      limit_written = wdata_q[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_limit_q <= SLOT_LIMIT_MAX;
    end else if (serve_write && (addr_q == REG_SLOT_LIMIT[7:2])) begin
      slot_limit_q <= limit_written;
    end
  end

  // ---------------------------------------------------------------- errors
  // A set event wins over a clearing write of the same bit.
  assign error_set[0] = launch & (launch_error == ERR_LENGTH);
  assign error_set[1] = launch & (launch_error == ERR_ALIGN);
  assign error_set[2] = slave_error;
  assign error_set[3] = decode_error;
  assign error_set[4] = cpl_unknown;
  assign error_set[5] = cpl_repeated;

  assign error_clear  = (serve_write && (addr_q == REG_ERROR[7:2])) ? wdata_q[5:0] : 6'd0;
  assign credit_clear[31:0]  = (serve_write && (addr_q == REG_CREDIT_LO[7:2])) ? wdata_q : 32'd0;
  assign credit_clear[63:32] = (serve_write && (addr_q == REG_CREDIT_HI[7:2])) ? wdata_q : 32'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_q  <= '0;
      credit_q <= '0;
    end else begin
      error_q  <= (error_q & ~error_clear) | error_set;
      credit_q <= (credit_q & ~credit_clear) | credit_stage_q[1];
    end
  end

  // -------------------------------------------------------------- launches
  // The upper half steps with a registered carry so that neither half needs
  // the full 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launches_q <= '0;
      low_full_q <= 1'b0;
    end else if (accepted) begin
      launches_q[15:0] <= launches_q[15:0] + 16'd1;
      low_full_q       <= launches_q[15:0] == 16'hfffe;
      if (low_full_q) begin
        launches_q[31:16] <= launches_q[31:16] + 16'd1;
      end
    end
  end

  // ------------------------------------------------------- partition stages
  // Two stages each way, placed along the south band.
  always_ff @(posedge clk) begin
    enable_stage_q[0]  <= enable_q;
    enable_stage_q[1]  <= enable_stage_q[0];
    replay_stage_q[0]  <= stat_replay;
    replay_stage_q[1]  <= replay_stage_q[0];
    credit_stage_q[0]  <= stat_credit_err;
    credit_stage_q[1]  <= credit_stage_q[0];
    drained_stage_q[0] <= stat_drained;
    drained_stage_q[1] <= drained_stage_q[0];
    version_stage_q[0] <= stat_drained_version;
    version_stage_q[1] <= version_stage_q[0];
  end

  // ---------------------------------------------------------------- outputs
  assign reg_ack         = ack_q;
  assign reg_rdata       = rdata_q;
  assign slot_limit      = slot_limit_q;
  assign cfg_enable      = enable_stage_q[1];
  assign drained         = drained_stage_q[1];
  assign drained_version = version_stage_q[1];

endmodule
