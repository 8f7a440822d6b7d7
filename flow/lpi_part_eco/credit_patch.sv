// ============================================================================
// credit_patch.sv : credit terms of one core port, between ECO cuts
// ============================================================================

// The inputs are the nets at the cut in the partition's layout: the scan
// flops give only inverted outputs, the write select is the D pin of
// core_wvalid, and the reset comes from the port's reset tap.
module credit_patch (
  input  logic       credit_pulse_n,
  input  logic [3:0] credit_count_n,
  input  logic       core_wvalid_n,
  input  logic       write_next,
  input  logic       reset_n,
  output logic [3:0] credit_count_d,
  output logic [3:0] credit_level_d,
  output logic       credit_error_d
);

  localparam logic [3:0] CREDIT_FULL = 4'd8;

  logic       credit_pulse;
  logic [3:0] credit_count;
  logic       core_wvalid;
  logic       credit_error;
  logic       credit_counted;
  logic [3:0] credit_if_write;
  logic [3:0] credit_if_idle;

  assign credit_pulse = !credit_pulse_n;
  assign credit_count = ~credit_count_n;
  assign core_wvalid  = !core_wvalid_n;

  // error and counted pulse
  assign credit_error    = credit_pulse && (credit_count + 4'(core_wvalid)) == CREDIT_FULL;
  assign credit_counted  = credit_pulse && !credit_error;
  assign credit_if_write = credit_count - 4'(!credit_counted);
  assign credit_if_idle  = credit_count + 4'(credit_counted);

  // next state
  always_comb begin
    if (!reset_n) begin
      credit_count_d = CREDIT_FULL;
      credit_level_d = 4'b1111;
    end else if (write_next) begin
      credit_count_d = credit_if_write;
      for (int k = 0; k < 4; k++) begin
        credit_level_d[k] = credit_if_write > 4'(k);
      end
    end else begin
      credit_count_d = credit_if_idle;
      for (int k = 0; k < 4; k++) begin
        credit_level_d[k] = credit_if_idle > 4'(k);
      end
    end
  end

  assign credit_error_d = reset_n && credit_error;

endmodule
