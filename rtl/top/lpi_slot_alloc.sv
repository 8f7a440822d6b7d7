// ============================================================================
// lpi_slot_alloc.sv : versioned slot binding, launch decision, completions
// ============================================================================

module lpi_slot_alloc
  import lpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           port_reset_n,
  input  logic                           scan_en,

  // queue head and launch conditions
  input  logic                           head_ready,
  input  logic [31:0]                    head_grid_id,
  input  logic                           job_idle,
  input  logic                           block_free,
  input  logic [3:0]                     slot_limit,
  output logic                           launch,
  output logic [SLOT_W-1:0]              launch_slot,
  output logic [VERSION_W-1:0]           launch_version,

  // completion port
  input  logic                           cpl_valid,
  output logic                           cpl_ready,
  input  logic [31:0]                    cpl_grid_id,

  // partition drain reports, after the input stages
  input  logic [NUM_PARTS*NUM_SLOTS-1:0] drained,
  input  logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] drained_version,

  // status and errors
  output logic [NUM_SLOTS-1:0]           bound,
  output logic                           cpl_unknown,
  output logic                           cpl_repeated
);

  logic [NUM_SLOTS-1:0]                bound_q;
  logic [NUM_SLOTS-1:0]                completed_q;
  logic [31:0]                         grid_id [NUM_SLOTS];
  logic [NUM_SLOTS-1:0][VERSION_W-1:0] version_q;

  logic                                duplicate_q;
  logic                                room_q;
  logic                                job_idle_q;
  logic [SLOT_W-1:0]                   free_slot_q;
  logic [VERSION_W-1:0]                next_version_q;
  logic [NUM_SLOTS-1:0]                slot_bind;
  logic [NUM_SLOTS-1:0]                grid_clk;
  logic [NUM_SLOTS-1:0]                head_match;
  logic [3:0]                          bound_count;
  logic [SLOT_W-1:0]                   free_slot;

  logic                                cpl_ready_q;
  logic                                cpl_pending_q;
  logic [31:0]                         cpl_id_q;
  logic [NUM_SLOTS-1:0]                cpl_match;
  logic                                cpl_unknown_q;
  logic                                cpl_repeated_q;

  logic [NUM_SLOTS-1:0]                all_drained;
  logic [NUM_SLOTS-1:0]                release_slot;

  // ------------------------------------------------------ launch conditions
  always_comb begin
    bound_count = '0;
    free_slot   = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      bound_count = bound_count + 4'(bound_q[s]);
      if (!bound_q[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      head_match[s] = bound_q[s] & (grid_id[s] == head_grid_id);
    end
  end

  // These flags are registered, so a launch blocks the next decision for one
  // cycle until they show the new binding.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      duplicate_q    <= 1'b1;
      room_q         <= 1'b0;
      job_idle_q     <= 1'b0;
      free_slot_q    <= '0;
      next_version_q <= '0;
    end else begin
      duplicate_q    <= launch | (|head_match);
      room_q         <= !launch & (bound_count < slot_limit);
      job_idle_q     <= !launch & job_idle;
      free_slot_q    <= free_slot;
      next_version_q <= version_q[free_slot];
    end
  end

  assign launch         = head_ready & !duplicate_q & room_q & job_idle_q & block_free;
  assign launch_slot    = free_slot_q;
  assign launch_version = next_version_q;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_bind[s] = launch & (free_slot_q == SLOT_W'(s));
    end
  end

  // ------------------------------------------------------------ completions
  always_ff @(posedge clk) begin
    cpl_id_q <= cpl_grid_id;
    if (!reset_n) begin
      cpl_pending_q <= 1'b0;
    end else begin
      cpl_pending_q <= cpl_valid & cpl_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cpl_ready_q <= 1'b0;
    end else begin
      cpl_ready_q <= 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      cpl_match[s] = cpl_pending_q & bound_q[s] & (grid_id[s] == cpl_id_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_unknown_q  <= 1'b0;
      cpl_repeated_q <= 1'b0;
    end else begin
      cpl_unknown_q  <= cpl_pending_q & !(|cpl_match);
      cpl_repeated_q <= |(cpl_match & completed_q);
    end
  end

  // --------------------------------------------------------------- release
  // A slot is free again once its grid has completed and every partition
  // reports the last word of the slot's current version delivered.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      all_drained[s] = 1'b1;
      for (int k = 0; k < NUM_PARTS; k++) begin
        if (!drained[k*NUM_SLOTS + s]) begin
          all_drained[s] = 1'b0;
        end
        if (drained_version[(k*NUM_SLOTS + s)*VERSION_W +: VERSION_W] != version_q[s]) begin
          all_drained[s] = 1'b0;
        end
      end
    end
  end

  assign release_slot = bound_q & completed_q & all_drained;

  // ---------------------------------------------------------------- binding
  // A slot's version steps at release, so the first binding after reset has
  // version 0. Partitions reset their drained flags to 0, so that binding is
  // never released by a report from before its block.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_q     <= '0;
      completed_q <= '0;
      version_q   <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_bind[s]) begin
          bound_q[s]     <= 1'b1;
          completed_q[s] <= 1'b0;
        end else begin
          if (release_slot[s]) begin
            bound_q[s]     <= 1'b0;
            completed_q[s] <= 1'b0;
            version_q[s]   <= version_q[s] + VERSION_W'(1);
          end else if (cpl_match[s]) begin
            completed_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_grid
    logic [31:0] id_q;

    lpi_clock_gate u_grid_gate (
      .clk         (clk),
      .enable      (slot_bind[s]),
      .test_enable (scan_en),
      .gated_clk   (grid_clk[s])
    );

    always_ff @(posedge grid_clk[s]) begin
      id_q <= head_grid_id;
    end

    assign grid_id[s] = id_q;
  end

  // ---------------------------------------------------------------- outputs
  assign cpl_ready    = cpl_ready_q;
  assign bound        = bound_q;
  assign cpl_unknown  = cpl_unknown_q;
  assign cpl_repeated = cpl_repeated_q;

endmodule
