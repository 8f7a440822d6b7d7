// ============================================================================
// lpi_block_list.sv : arrival order and extent of the slot blocks
// ============================================================================

module lpi_block_list
  import lpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // local station copy
  input  logic                           bc_valid,
  input  logic                           bc_first,
  input  logic                           bc_last,
  input  logic [SLOT_W-1:0]              bc_slot,
  input  logic [VERSION_W-1:0]           bc_version,
  input  logic [WORD_W-1:0]              bc_word,

  // block state
  output logic [NUM_SLOTS*SLOT_W-1:0]    block_rank,
  output logic [NUM_SLOTS*SLOT_W-1:0]    block_rank_next,
  output logic [NUM_SLOTS*NUM_SLOTS-1:0] block_older,
  output logic [NUM_SLOTS-1:0]           block_complete,
  output logic [NUM_SLOTS*WORD_W-1:0]    block_last_word,
  output logic [NUM_SLOTS*VERSION_W-1:0] block_version,
  output logic [WORD_W:0]                arrived_count
);

  logic [SLOT_W-1:0] rank [NUM_SLOTS];
  logic [SLOT_W-1:0] arriving_rank;

  // Each slot has a rank in arrival order, 0 for the oldest block. A new
  // block takes the top rank and the blocks above its old rank move down.
  assign arriving_rank = rank[bc_slot];

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      block_rank_next[s*SLOT_W +: SLOT_W] = rank[s];
      if (bc_valid && bc_first) begin
        if (bc_slot == SLOT_W'(s)) begin
          block_rank_next[s*SLOT_W +: SLOT_W] = SLOT_W'(NUM_SLOTS - 1);
        end else if (rank[s] > arriving_rank) begin
          block_rank_next[s*SLOT_W +: SLOT_W] = rank[s] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (reset) begin
        rank[s] <= SLOT_W'(s);
      end else begin
        rank[s] <= block_rank_next[s*SLOT_W +: SLOT_W];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      block_rank[s*SLOT_W +: SLOT_W] = rank[s];
    end
  end

  // Bit s*NUM_SLOTS+t is set while the block in slot s arrived before the
  // block in slot t. It repeats the ranks as a matrix of registers, so the
  // search for a pointer's next block starts from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_older <= '0;
    end else if (bc_valid && bc_first) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        for (int t = 0; t < NUM_SLOTS; t++) begin
          if (t == int'(bc_slot) && s != t) begin
            block_older[s*NUM_SLOTS+t] <= 1'b1;
          end else if (s == int'(bc_slot)) begin
            block_older[s*NUM_SLOTS+t] <= 1'b0;
          end
        end
      end
    end
  end

  // extent of each block
  always_ff @(posedge clk) begin
    if (reset) begin
      block_complete <= '0;
    end else if (bc_valid && (bc_first || bc_last)) begin
      block_complete[bc_slot] <= bc_last;
    end
  end

  // Each slot field is written under a constant index. A part select with
  // a variable base on the left simulates as zero in the netlist written
  // back by the synthesis reader.
  always_ff @(posedge clk) begin
    if (bc_valid && bc_last) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (bc_slot == SLOT_W'(s)) begin
          block_last_word[s*WORD_W +: WORD_W] <= bc_word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid && bc_first) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (bc_slot == SLOT_W'(s)) begin
          block_version[s*VERSION_W +: VERSION_W] <= bc_version;
        end
      end
    end
  end

  // words of the arriving block already passed to the mirror write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_count <= '0;
    end else if (bc_valid) begin
      arrived_count <= {1'b0, bc_word} + 1'b1;
    end
  end

endmodule
