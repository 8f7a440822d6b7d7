// ============================================================================
// lpi_slot_tracker.sv : drained flag and version of each slot
// ============================================================================

module lpi_slot_tracker
  import lpi_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // local station copy
  input  logic                                bc_valid,
  input  logic                                bc_last,
  input  logic [SLOT_W-1:0]                   bc_slot,
  input  logic [VERSION_W-1:0]                bc_version,

  // block and port state
  input  logic [NUM_SLOTS-1:0]                block_complete,
  input  logic [CORES_PER_PART*NUM_SLOTS-1:0] port_owed,

  // drain report
  output logic [NUM_SLOTS-1:0]                slot_drained,
  output logic [NUM_SLOTS*VERSION_W-1:0]      slot_version
);

  logic [NUM_SLOTS-1:0] owed_any;

  // version of the last block completed in each slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_version <= '0;
    end else if (bc_valid && bc_last) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (bc_slot == SLOT_W'(s)) begin
          slot_version[s*VERSION_W +: VERSION_W] <= bc_version;
        end
      end
    end
  end

  // A slot is drained once its last word has arrived and no enabled port
  // still owes a word of it.
  always_comb begin
    owed_any = '0;
    for (int p = 0; p < CORES_PER_PART; p++) begin
      owed_any = owed_any | port_owed[p*NUM_SLOTS +: NUM_SLOTS];
    end
  end

  assign slot_drained = block_complete & ~owed_any;

endmodule
