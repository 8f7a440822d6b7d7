// ============================================================================
// lpi_bcast_root.sv : broadcast root, staging reads and root word register
// ============================================================================

module lpi_bcast_root
  import lpi_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // block description at launch
  input  logic                 launch,
  input  logic [2:0]           launch_block,
  input  logic [SLOT_W-1:0]    launch_slot,
  input  logic [VERSION_W-1:0] launch_version,
  input  logic [WORD_W-1:0]    launch_last_word,
  input  logic [NUM_CORES-1:0] launch_mask,

  // staging buffer
  input  logic [7:0]           block_ready,
  output logic                 read_low,
  output logic                 read_high,
  output logic [7:0]           read_row,
  output logic                 release_block,
  output logic [2:0]           release_index,
  input  logic [255:0]         low_data,
  input  logic [255:0]         high_data,

  // broadcast bus to u_part0
  output logic                 bc_valid,
  output logic [DATA_W-1:0]    bc_data,
  output logic [SLOT_W-1:0]    bc_slot,
  output logic [VERSION_W-1:0] bc_version,
  output logic [WORD_W-1:0]    bc_word,
  output logic                 bc_last,
  output logic [NUM_CORES-1:0] bc_mask,
  output logic                 busy
);

  localparam int BLOCKS = 8;

  // block descriptions
  logic [BLOCKS-1:0]                meta_clk;
  logic [SLOT_W-1:0]                meta_slot    [BLOCKS];
  logic [VERSION_W-1:0]             meta_version [BLOCKS];
  logic [WORD_W-1:0]                meta_last    [BLOCKS];
  logic [NUM_CORES-1:0]             meta_mask    [BLOCKS];

  // read sequencer
  logic                             send_q;
  logic [2:0]                       block_q;
  logic [WORD_W-1:0]                word_q;
  logic [WORD_W-1:0]                last_word_q;
  logic [2:0]                       next_block_q;
  logic                             read_low_q;
  logic                             read_high_q;
  logic                             word_last;

  // edge 0: read issued
  logic                             issue_valid_q;
  logic [2:0]                       issue_block_q;
  logic [WORD_W-1:0]                issue_word_q;
  logic                             issue_last_q;

  // edge 1: root word register
  logic                             bc_valid_q;
  logic [DATA_W-1:0]                bc_data_q;
  logic [SLOT_W-1:0]                bc_slot_q;
  logic [VERSION_W-1:0]             bc_version_q;
  logic [WORD_W-1:0]                bc_word_q;
  logic                             bc_last_q;
  logic [NUM_CORES-1:0]             bc_mask_q;
  logic [255:0]                     row_data;
  logic [DATA_W-1:0]                word_data;

  // ------------------------------------------------------ block descriptions
  for (genvar b = 0; b < BLOCKS; b++) begin : g_meta
    lpi_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (launch & (launch_block == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (meta_clk[b])
    );

    logic [SLOT_W-1:0]    slot_q;
    logic [VERSION_W-1:0] version_q;
    logic [WORD_W-1:0]    last_q;
    logic [NUM_CORES-1:0] mask_q;

    always_ff @(posedge meta_clk[b]) begin
      slot_q    <= launch_slot;
      version_q <= launch_version;
      last_q    <= launch_last_word;
      mask_q    <= launch_mask;
    end

    assign meta_slot[b]    = slot_q;
    assign meta_version[b] = version_q;
    assign meta_last[b]    = last_q;
    assign meta_mask[b]    = mask_q;
  end

  // ---------------------------------------------------------- read sequencer
  // At the last word of a block the next block starts in the following cycle
  // if it is already complete, so ready blocks leave back to back.
  // read_low_q and read_high_q repeat send_q and word_q[1] as decoded flags,
  // because the staging write and the assembler stall hang on them.
  assign word_last = word_q == last_word_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_q       <= 1'b0;
      block_q      <= '0;
      next_block_q <= 3'd1;
      word_q       <= '0;
      last_word_q  <= '0;
      read_low_q   <= 1'b0;
      read_high_q  <= 1'b0;
    end else begin
      if (!send_q) begin
        if (block_ready[block_q]) begin
          send_q      <= 1'b1;
          word_q      <= '0;
          last_word_q <= meta_last[block_q];
          read_low_q  <= 1'b1;
        end
      end else if (word_last) begin
        block_q      <= next_block_q;
        next_block_q <= next_block_q + 3'd1;
        send_q       <= block_ready[next_block_q];
        word_q       <= '0;
        last_word_q  <= meta_last[next_block_q];
        read_low_q   <= block_ready[next_block_q];
        read_high_q  <= 1'b0;
      end else begin
        word_q      <= word_q + WORD_W'(1);
        read_low_q  <= word_q[1] == word_q[0];
        read_high_q <= word_q[1] != word_q[0];
      end
    end
  end

  assign read_low      = read_low_q;
  assign read_high     = read_high_q;
  assign read_row      = {block_q, word_q[6:2]};
  assign release_block = send_q & word_last;
  assign release_index = block_q;

  // ----------------------------------------------------------- issue stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= send_q;
    end
    issue_block_q <= block_q;
    issue_word_q  <= word_q;
    issue_last_q  <= word_last;
  end

  // ------------------------------------------------------ root word register
  assign row_data  = issue_word_q[1] ? high_data : low_data;
  assign word_data = issue_word_q[0] ? row_data[255:128] : row_data[127:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= issue_valid_q;
    end
    bc_data_q    <= word_data;
    bc_slot_q    <= meta_slot[issue_block_q];
    bc_version_q <= meta_version[issue_block_q];
    bc_word_q    <= issue_word_q;
    bc_last_q    <= issue_last_q;
    bc_mask_q    <= meta_mask[issue_block_q];
  end

  // ------------------------------------------------------- pipeline check
  // Simulation can start from any state, so the check waits for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A staging read that the SRAM takes at edge 0 must sit in the root word
  // register after edge 1, with its own slot and word index.
  read_to_root : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    $past(send_q, 2) |-> (bc_valid_q
                          && (bc_word_q == $past(word_q, 2))
                          && (bc_slot_q == $past(meta_slot[block_q], 2)))
  );

  // ---------------------------------------------------------------- outputs
  assign bc_valid   = bc_valid_q;
  assign bc_data    = bc_data_q;
  assign bc_slot    = bc_slot_q;
  assign bc_version = bc_version_q;
  assign bc_word    = bc_word_q;
  assign bc_last    = bc_last_q;
  assign bc_mask    = bc_mask_q;
  assign busy       = send_q;

endmodule
