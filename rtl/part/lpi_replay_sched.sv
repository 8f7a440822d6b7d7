// ============================================================================
// lpi_replay_sched.sv : replay pointers and mirror read scheduling
// ============================================================================

module lpi_replay_sched
  import lpi_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // local station copy
  input  logic                                bc_valid,
  input  logic                                bc_first,
  input  logic [SLOT_W-1:0]                   bc_slot,
  input  logic [WORD_W-1:0]                   bc_word,
  input  logic                                bc_last,
  input  logic [CORES_PER_PART-1:0]           bc_mask,

  // port state
  input  logic [CORES_PER_PART-1:0]           cfg_enable,
  input  logic [CORES_PER_PART-1:0]           port_enabled,
  input  logic [CORES_PER_PART-1:0]           port_replay,
  input  logic [CORES_PER_PART-1:0]           port_lag_empty,
  input  logic [CORES_PER_PART*4-1:0]         port_credit_level,
  input  logic [CORES_PER_PART-1:0]           port_wvalid,
  input  logic [CORES_PER_PART-1:0]           port_wlast,
  input  logic [CORES_PER_PART*SLOT_W-1:0]    port_wslot,
  output logic [CORES_PER_PART-1:0]           rejoin,
  output logic [CORES_PER_PART-1:0]           replay_pending,
  output logic [CORES_PER_PART*NUM_SLOTS-1:0] owed,

  // block state
  input  logic [NUM_SLOTS*SLOT_W-1:0]         block_rank,
  input  logic [NUM_SLOTS*SLOT_W-1:0]         block_rank_next,
  input  logic [NUM_SLOTS*NUM_SLOTS-1:0]      block_older,
  input  logic [NUM_SLOTS-1:0]                block_complete,
  input  logic [NUM_SLOTS*WORD_W-1:0]         block_last_word,
  input  logic [NUM_SLOTS*VERSION_W-1:0]      block_version,
  input  logic [WORD_W:0]                     arrived_count,

  // mirror read, registered
  output logic                                read_valid,
  output logic [SLOT_W-1:0]                   read_slot,
  output logic [WORD_W-1:0]                   read_word,

  // lane description, one cycle behind the read
  input  logic [CORES_PER_PART-1:0]           lane_mask,
  output logic [CORES_PER_PART-1:0]           pending_mask,
  output logic [SLOT_W-1:0]                   pending_slot,
  output logic [VERSION_W-1:0]                pending_version,
  output logic [WORD_W-1:0]                   pending_word,
  output logic                                pending_last
);

  localparam int PORTS = CORES_PER_PART;

  logic [PORTS-1:0]     active;
  logic [PORTS-1:0]     pointer_valid;
  logic [SLOT_W-1:0]    pointer_slot [PORTS];
  logic [WORD_W-1:0]    pointer_word [PORTS];
  logic [SLOT_W-1:0]    pointer_rank [PORTS];
  logic [PORTS-1:0]     pointer_complete;
  logic [WORD_W-1:0]    pointer_end [PORTS];
  logic [NUM_SLOTS-1:0] complete_next;
  logic [WORD_W-1:0]    end_next [NUM_SLOTS];
  logic [SLOT_W-1:0]    rank_kept [PORTS];
  logic [SLOT_W-1:0]    rank_next [NUM_SLOTS];
  logic [SLOT_W-1:0]    arriving_rank;
  logic                 arrival;
  logic                 read_last;
  logic [SLOT_W-1:0]    previous_slot;
  logic [WORD_W-1:0]    previous_word;
  logic [PORTS-1:0]     read_mask;

  logic [PORTS-1:0]     new_block;
  logic [PORTS-1:0]     delivered_last;
  logic [1:0]           reads_out [PORTS];
  logic [PORTS-1:0]     credit_ok;
  logic [PORTS-1:0]     available;
  logic [PORTS-1:0]     pointer_last;
  logic [PORTS-1:0]     request;
  logic [PORTS-1:0]     grant;
  logic [PORTS-1:0]     at_pointer;
  logic [PORTS-1:0]     caught_up;
  logic [PORTS-1:0]     next_found;
  logic [SLOT_W-1:0]    next_slot [PORTS];
  logic [NUM_SLOTS-1:0] port_owed [PORTS];
  logic [NUM_SLOTS-1:0] candidates [PORTS];
  logic [NUM_SLOTS-1:0] earlier [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] younger [PORTS];
  logic [PORTS-1:0]     ahead [PORTS];
  logic [SLOT_W-1:0]    grant_slot;
  logic [WORD_W-1:0]    grant_word;
  logic                 grant_last;

  // ==========================================================================
  // Requests
  // ==========================================================================

  assign arrival       = bc_valid && bc_first;
  assign arriving_rank = block_rank[bc_slot*SLOT_W +: SLOT_W];

  // Block state after this cycle's word, loaded beside a pointer that
  // moves to another block.
  for (genvar t = 0; t < NUM_SLOTS; t++) begin : g_next
    assign rank_next[t] = block_rank_next[t*SLOT_W +: SLOT_W];

    always_comb begin
      complete_next[t] = block_complete[t];
      end_next[t]      = block_last_word[t*WORD_W +: WORD_W];
      if (bc_valid && bc_slot == SLOT_W'(t)) begin
        if (bc_first || bc_last) begin
          complete_next[t] = bc_last;
        end
        if (bc_last) begin
          end_next[t] = bc_word;
        end
      end
    end
  end

  for (genvar u = 0; u < NUM_SLOTS; u++) begin : g_column
    for (genvar t = 0; t < NUM_SLOTS; t++) begin : g_row
      assign earlier[t][u] = block_older[u*NUM_SLOTS+t];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      new_block[p]      = bc_valid && bc_first && bc_mask[p] && cfg_enable[p];
      delivered_last[p] = port_wvalid[p] && port_wlast[p];
      younger[p]        = block_older[pointer_slot[p]*NUM_SLOTS +: NUM_SLOTS];

      // credits left after the reads already under way for this port
      reads_out[p] = 2'(read_mask[p]) + 2'(pending_mask[p]) + 2'(lane_mask[p]);
      credit_ok[p] = port_credit_level[p*4 + int'(reads_out[p])];

      available[p]    = pointer_complete[p] || ({1'b0, pointer_word[p]} < arrived_count);
      pointer_last[p] = pointer_complete[p] && (pointer_word[p] == pointer_end[p]);

      // The bank written in the next cycle holds the word now in the station.
      request[p] = active[p] && pointer_valid[p] && port_enabled[p] && port_lag_empty[p]
                   && credit_ok[p] && available[p]
                   && !(bc_valid && bc_word[1:0] == pointer_word[p][1:0]);

      // The port rejoins the broadcast on the station word it wants next,
      // or once that word has not reached the station yet and the station
      // holds nothing for it.
      at_pointer[p] = bc_valid && bc_mask[p] && port_enabled[p]
                      && (pointer_valid[p] ? (bc_slot == pointer_slot[p] && bc_word == pointer_word[p]) : bc_first);
      caught_up[p]  = port_lag_empty[p] && !(bc_valid && bc_mask[p])
                      && (!pointer_valid[p] || !available[p]);
      rejoin[p]     = active[p] && (at_pointer[p] || caught_up[p]);

      // rank of the pointer's block after this cycle's arrival
      rank_kept[p] = pointer_rank[p];
      if (arrival && pointer_rank[p] > arriving_rank) begin
        rank_kept[p] = pointer_rank[p] - 1'b1;
      end

      // oldest owed block that arrived after the pointer's block
      candidates[p] = port_owed[p] & younger[p];
      next_found[p] = |candidates[p];
      next_slot[p]  = '0;
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (candidates[p][t] && ((candidates[p] & earlier[t]) == '0)) begin
          next_slot[p] = SLOT_W'(t);
        end
      end
    end
  end

  // ==========================================================================
  // Oldest wanted word first
  // ==========================================================================

  // Port q wants a word broadcast before the one port p wants. The rank of
  // each pointer's block is kept beside the pointer, so the order is a
  // plain compare of registers.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead[p][q] = {pointer_rank[q], pointer_word[q]} < {pointer_rank[p], pointer_word[p]};
      end
    end
  end

  // Every requesting port with no earlier word requested is granted, so all
  // ports that want the oldest word share one read.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p] && ((ahead[p] & request) == '0);
    end
  end

  always_comb begin
    grant_slot = '0;
    grant_word = '0;
    grant_last = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      grant_slot = grant_slot | (pointer_slot[p] & {SLOT_W{grant[p]}});
      grant_word = grant_word | (pointer_word[p] & {WORD_W{grant[p]}});
      grant_last = grant_last | (pointer_last[p] && grant[p]);
    end
  end

  // ==========================================================================
  // Port replay state
  // ==========================================================================

  always_ff @(posedge clk) begin
    previous_slot <= bc_slot;
    previous_word <= bc_word;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset || !cfg_enable[p]) begin
        port_owed[p] <= '0;
      end else begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          if (new_block[p] && bc_slot == SLOT_W'(s)) begin
            port_owed[p][s] <= 1'b1;
          end else if (delivered_last[p] && port_wslot[p*SLOT_W +: SLOT_W] == SLOT_W'(s)) begin
            port_owed[p][s] <= 1'b0;
          end
        end
      end
    end

    // A port that has just gone into replay missed the word that the
    // station held one cycle earlier.
    always_ff @(posedge clk) begin
      if (reset || !cfg_enable[p]) begin
        active[p]        <= 1'b0;
        pointer_valid[p] <= 1'b0;
      end else if (!active[p]) begin
        if (port_replay[p]) begin
          active[p]        <= 1'b1;
          pointer_valid[p] <= 1'b1;
          pointer_slot[p]  <= previous_slot;
          pointer_word[p]  <= previous_word;
        end
      end else if (grant[p]) begin
        if (!pointer_last[p]) begin
          pointer_word[p] <= pointer_word[p] + 1'b1;
        end else if (next_found[p]) begin
          pointer_slot[p] <= next_slot[p];
          pointer_word[p] <= '0;
        end else if (new_block[p]) begin
          pointer_slot[p] <= bc_slot;
          pointer_word[p] <= '0;
        end else begin
          pointer_valid[p] <= 1'b0;
        end
      end else if (rejoin[p]) begin
        active[p]        <= 1'b0;
        pointer_valid[p] <= 1'b0;
      end
    end

    // rank and extent of the pointer's block, kept beside the pointer
    always_ff @(posedge clk) begin
      pointer_rank[p]     <= rank_kept[p];
      pointer_complete[p] <= complete_next[pointer_slot[p]];
      pointer_end[p]      <= end_next[pointer_slot[p]];
      if (!active[p]) begin
        pointer_rank[p]     <= rank_next[previous_slot];
        pointer_complete[p] <= complete_next[previous_slot];
        pointer_end[p]      <= end_next[previous_slot];
      end else if (grant[p] && pointer_last[p]) begin
        pointer_rank[p]     <= next_found[p] ? rank_next[next_slot[p]] : rank_next[bc_slot];
        pointer_complete[p] <= next_found[p] ? complete_next[next_slot[p]] : complete_next[bc_slot];
        pointer_end[p]      <= next_found[p] ? end_next[next_slot[p]] : end_next[bc_slot];
      end
    end

    assign owed[p*NUM_SLOTS +: NUM_SLOTS] = port_owed[p];
  end

  // ==========================================================================
  // Read and lane stages
  // ==========================================================================

  // replay_pending marks a port with a word read for it that its output
  // register has not taken yet. A read issued in this cycle needs no mark,
  // because its port stays in replay with an empty lag buffer for one more
  // cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      read_mask      <= '0;
      replay_pending <= '0;
    end else begin
      read_valid     <= |grant;
      read_mask      <= grant;
      replay_pending <= (read_mask | pending_mask) & port_enabled;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= grant_slot;
    read_word <= grant_word;
    read_last <= grant_last;
  end

  // Ports that are disabled drop out of the reads already under way.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_mask <= '0;
    end else begin
      pending_mask <= read_mask & port_enabled;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot    <= read_slot;
    pending_word    <= read_word;
    pending_version <= block_version[read_slot*VERSION_W +: VERSION_W];
    pending_last    <= read_last;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Simulation can start from any state, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      active[p] && pointer_valid[p] |-> pointer_rank[p] == block_rank[pointer_slot[p]*SLOT_W +: SLOT_W]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      active[p] && pointer_valid[p] |-> pointer_complete[p] == block_complete[pointer_slot[p]]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      active[p] && pointer_valid[p] && pointer_complete[p]
      |-> pointer_end[p] == block_last_word[pointer_slot[p]*WORD_W +: WORD_W]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      active[p] && !pointer_valid[p] && bc_valid && bc_mask[p] && port_enabled[p] |-> bc_first);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      rejoin[p] && at_pointer[p] |-> port_lag_empty[p]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      grant[p] |-> pointer_slot[p] == grant_slot && pointer_word[p] == grant_word);
  end

endmodule
