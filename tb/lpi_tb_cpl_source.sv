// ============================================================================
// lpi_tb_cpl_source.sv : grid completion source
// ============================================================================

module lpi_tb_cpl_source
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [31:0]   cpl_grid_id
);

  int           edges_in_reset;
  int           edges_since_reset;
  int           bypass;
  int           sent;

  initial begin
    cpl_valid   = 1'b0;
    cpl_grid_id = '0;
  end

  // Like the descriptor source, this master keeps running through a reset.
  always @(posedge clk) begin
    completion_t entry;

    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;
    bypass         = reset_bypassed ? BYPASS_EDGES : 0;
    if (!rst_n && edges_in_reset > 3 - bypass && cpl_ready)
      fail($sformatf("cpl_ready still high after edge %0d of reset", edges_in_reset - 1));
    if (rst_n && edges_since_reset < 4 - bypass && cpl_ready)
      fail($sformatf("cpl_ready rose at edge %0d after rst_n rose", edges_since_reset));
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;

    if (rst_n)
      completion_policy_step();

    if (cpl_valid && cpl_ready) begin
      sent++;
      completion_cycle = cycle;
      if (rst_n)
        completion_accepted(cpl_grid_id);
      else
        note($sformatf("completion taken at edge %0d of reset is discarded", edges_in_reset));
    end

    if (cpl_valid && !cpl_ready)
      ;
    else if (completions_pending.size() > 0 && int'(completions_pending[0].due) <= cycle) begin
      entry = completions_pending.pop_front();
      cpl_valid   <= 1'b1;
      cpl_grid_id <= entry.grid_id;
    end else begin
      cpl_valid   <= 1'b0;
      cpl_grid_id <= 32'(cycle) * 32'h0101_0101;
    end
  end

endmodule
