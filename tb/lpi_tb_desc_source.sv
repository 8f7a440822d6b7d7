// ============================================================================
// lpi_tb_desc_source.sv : launch descriptor source
// ============================================================================

module lpi_tb_desc_source
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [255:0]  desc_data
);

  lpi_tb_random  rng;
  bit            seeded;
  int            gap;
  int            edges_in_reset;
  int            edges_since_reset;
  int            bypass;
  int            discarded;
  int            discarded_at_third;

  initial begin
    desc_valid = 1'b0;
    desc_data  = '0;
  end

  // The source is the launch master, which keeps running through a reset:
  // a descriptor waits with valid high until it is taken.
  always @(posedge clk) begin
    logic [255:0] value;
    if (!seeded) begin
      rng    = random_stream(11);
      seeded = 1'b1;
    end

    // ready timing at reset
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;
    bypass         = reset_bypassed ? BYPASS_EDGES : 0;
    if (!rst_n && edges_in_reset > 3 - bypass && desc_ready)
      fail($sformatf("desc_ready still high after edge %0d of reset", edges_in_reset - 1));
    if (rst_n && edges_since_reset < 4 - bypass && desc_ready)
      fail($sformatf("desc_ready rose at edge %0d after rst_n rose", edges_since_reset));
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;

    if (desc_valid && desc_ready) begin
      if (rst_n)
        void'(accept_descriptor(desc_data));
      else begin
        discarded++;
        if (edges_in_reset == 3)
          discarded_at_third++;
        note($sformatf("descriptor taken at edge %0d of reset is discarded", edges_in_reset));
      end
      gap = rng.range(0, descriptor_gap_max);
    end

    if (desc_valid && !desc_ready)
      ;
    else if (gap > 0) begin
      gap--;
      desc_valid <= 1'b0;
    end else if (descriptors_waiting.size() > 0) begin
      value = descriptors_waiting.pop_front();
      desc_valid <= 1'b1;
      desc_data  <= value;
    end else
      desc_valid <= 1'b0;
  end

endmodule
