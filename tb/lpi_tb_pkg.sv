// ============================================================================
// lpi_tb_pkg.sv : testbench scoreboard, memory image and run state
// ============================================================================

package lpi_tb_pkg;

  import lpi_pkg::*;

  // ---------------------------------------------------------------- run state
  string         test_name;
  logic [63:0]   run_seed;
  int            cycle;
  int            errors;
  int            reset_count;
  int            reset_cycle;

  // In scan mode the synchronizer passes rst_n straight through, and every
  // edge of the reset sequence comes two edges earlier.
  bit            reset_bypassed;
  localparam int BYPASS_EDGES = 2;

  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int ERROR_STOP_LIMIT  = 200;

  // configuration delay after a register write's acknowledge
  localparam int ENABLE_WINDOW = 8;

  // status delay after an event at a pin
  localparam int STATUS_WINDOW = 8;

  // A run ends at the error limit, so that a broken design fails fast.
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d test %s: %s", cycle, test_name, text);
    if (errors == ERROR_STOP_LIMIT) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------- random numbers
  function automatic logic [63:0] seed_stream(int stream);
    logic [63:0] value;
    value = run_seed * 64'h9e37_79b9_7f4a_7c15 + 64'(stream) * 64'hbf58_476d_1ce4_e5b9 + 64'h1234_5678;
    value = value ^ (value >> 31);
    if (value == 0)
      value = 64'h1;
    return value;
  endfunction

  `include "lpi_tb_random.svh"

  // The seed goes through a variable because the simulator passes 0 when a
  // function result is handed to a constructor directly.
  function automatic lpi_tb_random random_stream(int stream);
    logic [63:0]  start;
    lpi_tb_random generator;
    start     = seed_stream(stream);
    generator = new(start);
    return generator;
  endfunction

  // ---------------------------------------------------------------- memory image
  logic [31:0]   memory_seed = 32'h5eed_0001;

  function automatic logic [31:0] mix32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] memory_word(logic [47:0] address);
    return mix32(address[33:2] ^ mix32({18'b0, address[47:34]} ^ memory_seed));
  endfunction

  // AXI error injection: read response of each 64-byte line, 0 for OKAY
  logic [1:0]    axi_fault [logic [41:0]];

  function automatic void inject_fault(logic [47:0] address, logic [1:0] response);
    axi_fault[address[47:6]] = response;
  endfunction

  function automatic logic [1:0] axi_fault_of(logic [47:0] address);
    if (axi_fault.exists(address[47:6]))
      return axi_fault[address[47:6]];
    return 2'b00;
  endfunction

  // A beat with an error response carries inverted memory data, so that the
  // rule for error beats is visible in the delivered block.
  function automatic logic [511:0] beat_data(logic [47:0] address);
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = memory_word({address[47:6], 6'b0} + 48'(4 * i));
    if (axi_fault_of(address) != 2'b00)
      line = ~line;
    return line;
  endfunction

  // AXI slave handshake rates, per thousand cycles
  int            axi_arready_permille = 1000;
  int            axi_rvalid_permille  = 1000;

  function automatic logic [7:0] argument_byte(logic [47:0] address);
    logic [31:0] value;
    value = memory_word({address[47:2], 2'b00});
    if (axi_fault_of(address) != 2'b00)
      value = ~value;
    return value[8 * address[1:0] +: 8];
  endfunction

  `include "lpi_tb_block.svh"

  // A variable bound keeps the simulator from unrolling loops over the cores.
  int            core_count = NUM_CORES;

  // ---------------------------------------------------------------- configuration seen by the DUT
  logic [63:0]   enable_mask = '1;
  int            enable_cycle [NUM_CORES];
  int            slot_limit = NUM_SLOTS;

  // ---------------------------------------------------------------- scoreboard
  lpi_tb_block   blocks [$];
  int            epoch_base;
  int            launches;
  int            unbound_completions;
  int            repeated_completions;

  typedef struct packed {
    logic [47:0] address;
    logic [7:0]  length;
    logic [31:0] block;
  } burst_t;

  burst_t        bursts_expected [$];

  typedef struct packed {
    logic [31:0] grid_id;
    logic [31:0] due;
  } completion_t;

  completion_t   completions_pending [$];
  int            completion_cycle;

  // descriptors waiting in the source, and its idle cycles between them
  logic [255:0]  descriptors_waiting [$];
  int            descriptor_gap_max;

  // completion policy: 0 manual, 1 after the first word is seen, 2 after delivery
  int            completion_policy = 1;
  int            completion_delay_max = 40;
  lpi_tb_random  completion_rng = new(64'h77);

  // ---------------------------------------------------------------- per-core view
  int            core_next [NUM_CORES];
  int            core_last_block [NUM_CORES];
  int            core_last_word [NUM_CORES];
  int            core_held [NUM_CORES];
  int            core_credits_pending [NUM_CORES];
  bit            core_dead [NUM_CORES];
  int            core_busy_permille [NUM_CORES];
  int            core_busy_max [NUM_CORES];
  int            core_latency_max [NUM_CORES];
  int            core_stall_block [NUM_CORES];
  int            core_stall_word [NUM_CORES];
  int            core_stall_length [NUM_CORES];
  int            core_extra_credit [NUM_CORES];
  int            core_drain_period [NUM_CORES];

  // ---------------------------------------------------------------- reset
  function automatic void bench_reset();
    reset_count++;
    reset_cycle = cycle;
    epoch_base           = blocks.size();
    launches             = 0;
    unbound_completions  = 0;
    repeated_completions = 0;
    enable_mask          = '1;
    slot_limit           = NUM_SLOTS;
    bursts_expected.delete();
    completions_pending.delete();
    for (int c = 0; c < core_count; c++) begin
      enable_cycle[c]         = cycle;
      core_next[c]            = epoch_base;
      core_last_block[c]      = -1;
      core_last_word[c]       = -1;
      core_held[c]            = 0;
      core_credits_pending[c] = 0;
    end
  endfunction

  // ---------------------------------------------------------------- descriptor intake
  function automatic lpi_tb_block accept_descriptor(logic [255:0] descriptor);
    lpi_tb_block block;
    logic [47:0] address;
    int          remaining;
    int          beats;

    block = new(blocks.size(), descriptor, cycle);
    blocks.push_back(block);
    launches++;

    // expected read bursts, split at 4 KB boundaries
    if (block.beats > 0) begin
      address   = {block.pointer[47:6], 6'b0};
      remaining = block.beats;
      while (remaining > 0) begin
        beats = (4096 - int'(address[11:0])) / 64;
        if (beats > remaining)
          beats = remaining;
        bursts_expected.push_back('{address: address, length: 8'(beats - 1), block: 32'(block.index)});
        address   = address + 48'(64 * beats);
        remaining = remaining - beats;
      end
    end
    return block;
  endfunction

  // the first block of this reset epoch with the grid ID, or a later one
  function automatic lpi_tb_block find_grid(logic [31:0] grid_id, int occurrence = 0);
    int count;
    count = 0;
    for (int i = epoch_base; i < blocks.size(); i++)
      if (blocks[i].grid_id == grid_id) begin
        if (count == occurrence)
          return blocks[i];
        count++;
      end
    return null;
  endfunction

  // ---------------------------------------------------------------- delivery rules
  // A core must take a block when it has been enabled since before the
  // block's descriptor was accepted. The bench cannot see when a block's
  // first word passed a port, since the first core to show it may have been
  // lagging, so a block accepted before an enable change is not required.
  function automatic bit required(int core, lpi_tb_block block);
    if (!block.mask[core] || !enable_mask[core])
      return 1'b0;
    return enable_cycle[core] + ENABLE_WINDOW <= block.accept_cycle;
  endfunction

  function automatic bit delivered(lpi_tb_block block);
    for (int c = 0; c < core_count; c++)
      if (required(c, block) && !block.done_mask[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // The DUT may release a slot only after both of these hold.
  function automatic bit releasable(lpi_tb_block block);
    return block.completion_accepted && delivered(block);
  endfunction

  // ---------------------------------------------------------------- completions
  function automatic void queue_completion(lpi_tb_block block, int delay);
    completion_t entry;
    int          due;
    block.completion_queued = 1'b1;
    due = cycle + delay;
    if (completions_pending.size() > 0 && int'(completions_pending[$].due) > due)
      due = int'(completions_pending[$].due);
    entry.grid_id = block.grid_id;
    entry.due     = 32'(due);
    completions_pending.push_back(entry);
  endfunction

  function automatic void completion_accepted(logic [31:0] grid_id);
    bit known;
    known = 1'b0;
    for (int i = epoch_base; i < blocks.size(); i++)
      if (blocks[i].grid_id == grid_id) begin
        known = 1'b1;
        if (!blocks[i].completion_accepted) begin
          blocks[i].completion_accepted = 1'b1;
          return;
        end
      end
    if (known)
      repeated_completions++;
    else
      unbound_completions++;
  endfunction

  // Under the delivery policy a block's completion follows its last word at
  // every core that owes it.
  function automatic void completion_policy_step();
    if (completion_policy != 2)
      return;
    for (int i = epoch_base; i < blocks.size(); i++)
      if (!blocks[i].completion_queued && blocks[i].first_seen >= 0) begin
        if (delivered(blocks[i]))
          queue_completion(blocks[i], completion_rng.range(0, completion_delay_max));
        break;
      end
  endfunction

  // ---------------------------------------------------------------- first word of a block
  // Called when a block's first word reaches any core: the slot and version
  // are learned here, and the binding rules are checked against every older
  // block of the same reset epoch.
  function automatic void block_seen(lpi_tb_block block, logic [2:0] slot, logic [3:0] version);
    int          bound_slots;
    int          previous;
    bit          gap;
    logic [3:0]  expected;

    block.first_seen = cycle;
    block.bound      = 1'b1;
    block.slot       = slot;
    block.version    = version;

    bound_slots = 1;
    previous    = -1;
    gap         = 1'b0;
    for (int i = epoch_base; i < block.index; i++) begin
      if (blocks[i].bound && blocks[i].slot == slot) begin
        previous = i;
        gap      = 1'b0;
      end else if (!blocks[i].bound)
        gap = 1'b1;
      if (!releasable(blocks[i])) begin
        bound_slots++;
        if (blocks[i].bound && blocks[i].slot == slot)
          fail($sformatf("%s took slot %0d while %s still holds it (completion %0d, delivered %0d)",
                         block.name(), slot, blocks[i].name(), blocks[i].completion_accepted,
                         delivered(blocks[i])));
        if (blocks[i].grid_id == block.grid_id)
          fail($sformatf("%s was bound while %s with the same grid ID was still bound",
                         block.name(), blocks[i].name()));
      end
    end
    if (bound_slots > slot_limit)
      fail($sformatf("%s makes %0d bound slots with SLOT_LIMIT %0d", block.name(), bound_slots, slot_limit));

    // versions start at 0 after reset and step by one at each binding
    if (!gap) begin
      expected = 4'd0;
      if (previous >= 0)
        expected = blocks[previous].version + 4'd1;
      if (version != expected)
        fail($sformatf("%s has version %0d in slot %0d, expected %0d", block.name(), version, slot, expected));
    end
    if (slot_limit == 1 && slot != 3'd0)
      fail($sformatf("%s took slot %0d with SLOT_LIMIT 1, where slot 0 is the lowest free",
                     block.name(), slot));

    // Older blocks that no core has shown are bound too, since slots are
    // taken in descriptor order.
    if (completion_policy != 0)
      for (int i = epoch_base; i < block.index; i++)
        if (!blocks[i].completion_queued && (completion_policy == 1 || blocks[i].first_seen < 0))
          queue_completion(blocks[i], completion_rng.range(0, completion_delay_max));
    if (completion_policy == 1 && !block.completion_queued)
      queue_completion(block, completion_rng.range(0, completion_delay_max));
  endfunction

  // ---------------------------------------------------------------- register side effects
  function automatic int slot_limit_stored(logic [31:0] value);
    if (value[3:0] == 4'd0)
      return 1;
    if (value[3:0] > 4'd8)
      return 8;
    return int'(value[3:0]);
  endfunction

  function automatic void register_written(logic [7:0] address, logic [31:0] value);
    logic [63:0] updated;
    updated = enable_mask;
    case ({address[7:2], 2'b00})
      REG_ENABLE_LO:  updated[31:0]  = value;
      REG_ENABLE_HI:  updated[63:32] = value;
      REG_SLOT_LIMIT: slot_limit     = slot_limit_stored(value);
      default: ;
    endcase
    for (int c = 0; c < core_count; c++)
      if (updated[c] != enable_mask[c])
        enable_cycle[c] = cycle;
    enable_mask = updated;
  endfunction

  // ---------------------------------------------------------------- end of run
  function automatic int undelivered(bit report);
    int count;
    count = 0;
    for (int i = epoch_base; i < blocks.size(); i++)
      for (int c = 0; c < core_count; c++)
        if (required(c, blocks[i]) && !blocks[i].done_mask[c]) begin
          count++;
          if (report && count <= 8)
            fail($sformatf("core %0d never received all of %s (last block %0d word %0d)",
                           c, blocks[i].name(), core_last_block[c], core_last_word[c]));
        end
    return count;
  endfunction

endpackage
