// ============================================================================
// lpi_bc_station.sv : broadcast bus station, forward and local copies
// ============================================================================

module lpi_bc_station
  import lpi_pkg::*;
(
  input  logic                 clk,

  // west pins
  input  logic                 in_valid,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [SLOT_W-1:0]    in_slot,
  input  logic [VERSION_W-1:0] in_version,
  input  logic [WORD_W-1:0]    in_word,
  input  logic                 in_last,
  input  logic [NUM_CORES-1:0] in_mask,

  // east pins
  output logic                 out_valid,
  output logic [DATA_W-1:0]    out_data,
  output logic [SLOT_W-1:0]    out_slot,
  output logic [VERSION_W-1:0] out_version,
  output logic [WORD_W-1:0]    out_word,
  output logic                 out_last,
  output logic [NUM_CORES-1:0] out_mask,

  // local copy
  output logic                      local_valid,
  output logic [DATA_W-1:0]         local_data,
  output logic [SLOT_W-1:0]         local_slot,
  output logic [VERSION_W-1:0]      local_version,
  output logic [WORD_W-1:0]         local_word,
  output logic                      local_last,
  output logic [CORES_PER_PART-1:0] local_mask
);

  // No reset on either copy: the root's reset flushes the bus within a few
  // cycles, and a reset term would put a gate on the bus path.

  // forward copy
  always_ff @(posedge clk) begin
    out_valid   <= in_valid;
    out_data    <= in_data;
    out_slot    <= in_slot;
    out_version <= in_version;
    out_word    <= in_word;
    out_last    <= in_last;
    out_mask    <= {in_mask[CORES_PER_PART-1:0], in_mask[NUM_CORES-1:CORES_PER_PART]};
  end

  // local copy
  always_ff @(posedge clk) begin
    local_valid   <= in_valid;
    local_data    <= in_data;
    local_slot    <= in_slot;
    local_version <= in_version;
    local_word    <= in_word;
    local_last    <= in_last;
    local_mask    <= in_mask[CORES_PER_PART-1:0];
  end

endmodule
