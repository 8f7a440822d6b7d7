// ============================================================================
// lpi_tb_host_bus.sv : host bus driver and four-cycle checker
// ============================================================================

module lpi_tb_host_bus
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
(
  input  logic          clk,
  output logic [511:0]  pass_in_data,
  output logic          pass_in_valid,
  output logic [14:0]   pass_in_tag,
  input  logic [511:0]  pass_out_data,
  input  logic          pass_out_valid,
  input  logic [14:0]   pass_out_tag
);

  localparam int DEPTH = 8;
  localparam int BUS_W = 512 + 1 + 15;

  lpi_tb_random      rng;
  bit                seeded;
  logic [BUS_W-1:0]  history [DEPTH];
  int                driven;
  int                latency_seen [DEPTH];
  int                words_checked;

  // share of cycles with pass_in_valid high, per thousand
  int                valid_permille = 500;

  initial begin
    pass_in_data  = '0;
    pass_in_valid = 1'b0;
    pass_in_tag   = '0;
  end

  function automatic int measured_latency();
    int best;
    best = -1;
    for (int k = 0; k < DEPTH; k++)
      if (latency_seen[k] > 0 && (best < 0 || latency_seen[k] > latency_seen[best]))
        best = k;
    return best;
  endfunction

  // The stations carry no reset, so the check runs through resets as well.
  always @(posedge clk) begin
    logic [BUS_W-1:0] output_now;
    logic [511:0]     data;
    logic [31:0]      word;
    int               hits;
    int               latency;
    if (!seeded) begin
      rng    = random_stream(23);
      seeded = 1'b1;
    end

    for (int k = DEPTH - 1; k > 0; k--)
      history[k] = history[k-1];
    history[0] = {pass_in_valid, pass_in_tag, pass_in_data};

    output_now = {pass_out_valid, pass_out_tag, pass_out_data};
    if (driven > DEPTH) begin
      hits = 0;
      latency = -1;
      for (int k = 1; k < DEPTH; k++)
        if (output_now === history[k]) begin
          hits++;
          latency = k;
        end
      if (hits == 1)
        latency_seen[latency]++;
      if (output_now !== history[4])
        fail($sformatf("pass_out valid %0d tag 0x%04h data %08h.. is not pass_in of four cycles before (valid %0d tag 0x%04h data %08h..)",
                       pass_out_valid, pass_out_tag, pass_out_data[511:480],
                       history[4][527], history[4][526:512], history[4][511:480]));
      words_checked++;
    end
    driven++;

    for (int i = 0; i < 16; i++) begin
      word = rng.next();
      data[32*i +: 32] = word;
    end
    word = rng.next();
    pass_in_data  <= data;
    pass_in_tag   <= word[14:0];
    pass_in_valid <= rng.chance(valid_permille);
  end

endmodule
