// ============================================================================
// lpi_fetch.sv : AXI4 read master for argument blocks
// ============================================================================

module lpi_fetch
  import lpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // job
  input  logic         launch,
  input  logic [47:0]  launch_pointer,
  input  logic [11:0]  launch_length,
  output logic         busy,

  // AXI4 read address and data
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // beats to the assembler
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [1:0]   beat_resp,
  input  logic         beat_take
);

  typedef enum logic [2:0] {
    IDLE,
    PLAN,
    SPLIT,
    ISSUE,
    ADDRESS,
    DATA
  } fetch_state_t;

  fetch_state_t state_q;

  logic         job_clk;
  logic [41:0]  start_line_q;
  logic [5:0]   offset_q;
  logic [11:0]  length_q;
  logic [11:0]  span;
  logic [5:0]   beats_q;
  logic [6:0]   to_boundary_q;
  logic [35:0]  next_page_q;
  logic         page_carry_q;
  logic         split_q;
  logic         second_burst_q;
  logic [7:0]   single_length_q;
  logic [7:0]   second_length_q;

  logic         arvalid_q;
  logic [47:0]  araddr_q;
  logic [7:0]   arlen_q;

  logic         rready_q;
  logic         beat_accept;
  logic         burst_end_q;
  logic [1:0]   count_q;
  logic         write_select_q;
  logic         read_select_q;
  logic [1:0]   entry_enable;
  logic [1:0]   entry_clk;
  logic [511:0] entry_data [2];
  logic [1:0]   entry_resp [2];
  logic         ready_if_accept;
  logic         ready_if_idle;

  // ---------------------------------------------------------------- planning
  // PLAN counts the beats and SPLIT cuts the sequence at the 4 KB boundary,
  // one step per cycle to keep the arithmetic short.
  lpi_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    start_line_q <= launch_pointer[47:6];
    offset_q     <= launch_pointer[5:0];
    length_q     <= launch_length;
  end

  assign span = 12'(offset_q) + length_q + 12'd63;

  always_ff @(posedge clk) begin
    if (state_q == PLAN) begin
      beats_q       <= 6'(span >> 6);
      to_boundary_q <= 7'd64 - 7'(start_line_q[5:0]);
      {page_carry_q, next_page_q[17:0]} <= 19'(start_line_q[23:6]) + 19'd1;
    end
    if (state_q == SPLIT) begin
      next_page_q[35:18] <= start_line_q[41:24] + 18'(page_carry_q);
      split_q         <= 7'(beats_q) > to_boundary_q;
      single_length_q <= 8'(beats_q) - 8'd1;
      second_length_q <= 8'(beats_q) - 8'(to_boundary_q) - 8'd1;
    end
  end

  // ------------------------------------------------------------ address side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q         <= IDLE;
      arvalid_q       <= 1'b0;
      araddr_q        <= '0;
      arlen_q         <= '0;
      second_burst_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q <= PLAN;
          end
        end
        PLAN: begin
          state_q <= (length_q == 12'd0) ? IDLE : SPLIT;
        end
        SPLIT: begin
          state_q <= ISSUE;
        end
        ISSUE: begin
          state_q        <= ADDRESS;
          arvalid_q      <= 1'b1;
          araddr_q       <= {start_line_q, 6'd0};
          arlen_q        <= split_q ? {2'b00, ~start_line_q[5:0]} : single_length_q;
          second_burst_q <= split_q;
        end
        ADDRESS: begin
          if (m_axi_arready) begin
            state_q   <= DATA;
            arvalid_q <= 1'b0;
          end
        end
        DATA: begin
          // one burst outstanding at a time
          if (burst_end_q) begin
            if (second_burst_q) begin
              state_q        <= ADDRESS;
              arvalid_q      <= 1'b1;
              araddr_q       <= {next_page_q, 12'd0};
              arlen_q        <= second_length_q;
              second_burst_q <= 1'b0;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------- data side
  // Two entries behind a registered rready: a beat can arrive in the cycle after
  // the last free entry filled, so rready stays high only while one is empty.
  assign beat_accept = m_axi_rvalid & m_axi_rready;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_enable[i] = beat_accept & (write_select_q == 1'(i));
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    lpi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [511:0] data_q;
    logic [1:0]   resp_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= m_axi_rdata;
      resp_q <= m_axi_rresp;
    end

    assign entry_data[i] = data_q;
    assign entry_resp[i] = resp_q;
  end

  assign ready_if_accept = (count_q == 2'd0) | ((count_q == 2'd1) & beat_take);
  assign ready_if_idle   = (count_q != 2'd2) | beat_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rready_q       <= 1'b0;
      count_q        <= '0;
      write_select_q <= 1'b0;
      read_select_q  <= 1'b0;
      burst_end_q    <= 1'b0;
    end else begin
      rready_q    <= beat_accept ? ready_if_accept : ready_if_idle;
      burst_end_q <= beat_accept & m_axi_rlast;
      if (beat_accept) begin
        write_select_q <= !write_select_q;
      end
      if (beat_take) begin
        read_select_q <= !read_select_q;
      end
      if (beat_accept & !beat_take) begin
        count_q <= count_q + 2'd1;
      end else if (beat_take & !beat_accept) begin
        count_q <= count_q - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- outputs
  assign m_axi_arvalid = arvalid_q & rst_sync_n;
  assign m_axi_araddr  = araddr_q;
  assign m_axi_arlen   = arlen_q;
  assign m_axi_rready  = rready_q & rst_sync_n;

  assign beat_valid = count_q != 2'd0;
  assign beat_data  = entry_data[read_select_q];
  assign beat_resp  = entry_resp[read_select_q];
  assign busy       = state_q != IDLE;

endmodule
