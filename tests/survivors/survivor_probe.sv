// ============================================================================
// survivor_probe.sv : counters for the states the surviving mutants need
// ============================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------- mirror
module survivor_probe_mirror
  import lpi_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              write_valid,
  input  logic [WORD_W-1:0] write_word,
  input  logic [3:0]        bank_read
);

  longint idle_cycles;
  longint idle_word_bank3;
  longint idle_reads;

  // The write register of bank 3 can only act on an idle station word whose
  // index ends in 3.
  always @(posedge clk)
    if (reset === 1'b0 && write_valid === 1'b0) begin
      idle_cycles++;
      if (write_word[1:0] === 2'd3)
        idle_word_bank3++;
      if (bank_read !== 4'd0)
        idle_reads++;
    end

  final begin
    $display("PROBE %m idle_cycles %0d", idle_cycles);
    $display("PROBE %m idle_reads %0d", idle_reads);
    $display("PROBE %m idle_word_bank3 %0d", idle_word_bank3);
  end

endmodule

// ---------------------------------------------------------------- scheduler
module survivor_probe_sched
  import lpi_pkg::*;
#(
  parameter int PORTS = CORES_PER_PART
)
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [PORTS-1:0]      active,
  input  logic [PORTS-1:0]      pointer_valid,
  input  logic [SLOT_W-1:0]     pointer_slot [PORTS],
  input  logic [WORD_W-1:0]     pointer_word [PORTS],
  input  logic                  bc_valid,
  input  logic [SLOT_W-1:0]     bc_slot,
  input  logic [WORD_W-1:0]     bc_word,
  input  logic [PORTS-1:0]      bc_mask,
  input  logic [PORTS-1:0]      port_enabled,
  input  logic [PORTS-1:0]      port_lag_empty,
  input  logic [PORTS-1:0]      available,
  input  logic [PORTS-1:0]      at_pointer,
  input  logic [PORTS-1:0]      grant,
  input  logic [PORTS-1:0]      pointer_last,
  input  logic [PORTS-1:0]      next_found,
  input  logic [SLOT_W-1:0]     next_slot [PORTS],
  input  logic [PORTS-1:0]      new_block,
  input  logic [NUM_SLOTS-1:0]  complete_next,
  input  logic [WORD_W-1:0]     end_next [NUM_SLOTS]
);

  longint replay_starts;
  longint replay_starts_lag_empty;
  longint station_at_pointer;
  longint caught_up_differs;
  longint block_ends;
  longint moves_to_broadcast;
  longint moves_to_broadcast_other_half;
  longint moves_to_owed;
  longint moves_to_owed_differs;
  longint moves_keeping_old_extent;
  longint moves_to_end_zero;

  logic [PORTS-1:0] active_before = '0;
  logic [SLOT_W-1:0] target;
  logic              target_complete;

  always @(posedge clk) begin
    if (reset === 1'b0)
      for (int p = 0; p < PORTS; p++) begin

        // a port goes into replay
        if (active[p] && !active_before[p]) begin
          replay_starts++;
          if (port_lag_empty[p])
            replay_starts_lag_empty++;
        end

        // the station holds the word that a port in replay wants next
        if (active[p] && pointer_valid[p] && bc_valid && bc_mask[p] && port_enabled[p]
            && bc_slot == pointer_slot[p] && bc_word == pointer_word[p])
          station_at_pointer++;

        // the rejoin test without its lag and station terms would differ
        if (active[p] && !at_pointer[p] && (!pointer_valid[p] || !available[p])
            && !(port_lag_empty[p] && !(bc_valid && bc_mask[p])))
          caught_up_differs++;

        // a pointer at the end of its block moves on
        if (grant[p] && pointer_last[p]) begin
          block_ends++;
          target          = next_found[p] ? next_slot[p] : bc_slot;
          target_complete = complete_next[target];
          if (next_found[p]) begin
            moves_to_owed++;
            if (complete_next[next_slot[p]] != complete_next[bc_slot])
              moves_to_owed_differs++;
          end else if (new_block[p]) begin
            moves_to_broadcast++;
            if (complete_next[bc_slot ^ SLOT_W'(4)] != complete_next[bc_slot])
              moves_to_broadcast_other_half++;
          end
          if ((next_found[p] || new_block[p]) && complete_next[pointer_slot[p]] != target_complete)
            moves_keeping_old_extent++;
          if ((next_found[p] || new_block[p]) && end_next[target] === '0)
            moves_to_end_zero++;
        end
      end
    active_before <= active;
  end

  final begin
    $display("PROBE %m replay_starts %0d", replay_starts);
    $display("PROBE %m replay_starts_lag_empty %0d", replay_starts_lag_empty);
    $display("PROBE %m station_at_pointer %0d", station_at_pointer);
    $display("PROBE %m caught_up_differs %0d", caught_up_differs);
    $display("PROBE %m block_ends %0d", block_ends);
    $display("PROBE %m moves_to_broadcast %0d", moves_to_broadcast);
    $display("PROBE %m moves_to_broadcast_other_half %0d", moves_to_broadcast_other_half);
    $display("PROBE %m moves_to_owed %0d", moves_to_owed);
    $display("PROBE %m moves_to_owed_differs %0d", moves_to_owed_differs);
    $display("PROBE %m moves_keeping_old_extent %0d", moves_keeping_old_extent);
    $display("PROBE %m moves_to_end_zero %0d", moves_to_end_zero);
  end

endmodule

// ---------------------------------------------------------------- binds
bind lpi_mirror survivor_probe_mirror u_survivor_probe (
  .clk         (clk),
  .reset       (reset),
  .write_valid (write_valid),
  .write_word  (write_word),
  .bank_read   (bank_read)
);

bind lpi_replay_sched survivor_probe_sched u_survivor_probe (
  .clk            (clk),
  .reset          (reset),
  .active         (active),
  .pointer_valid  (pointer_valid),
  .pointer_slot   (pointer_slot),
  .pointer_word   (pointer_word),
  .bc_valid       (bc_valid),
  .bc_slot        (bc_slot),
  .bc_word        (bc_word),
  .bc_mask        (bc_mask),
  .port_enabled   (port_enabled),
  .port_lag_empty (port_lag_empty),
  .available      (available),
  .at_pointer     (at_pointer),
  .grant          (grant),
  .pointer_last   (pointer_last),
  .next_found     (next_found),
  .next_slot      (next_slot),
  .new_block      (new_block),
  .complete_next  (complete_next),
  .end_next       (end_next)
);
