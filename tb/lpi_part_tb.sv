// ============================================================================
// lpi_part_tb.sv : partition testbench driving its own pins
// ============================================================================

`timescale 1ns/1ps

module lpi_part_tb;

  import lpi_pkg::*;

  localparam int PORTS       = CORES_PER_PART;
  localparam int ROUNDS      = 3;
  localparam int RESET_EDGES = 8;
  localparam int RUN_LIMIT   = 40000;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  real                  period_ns = 0.66667;
  int                   cycle;
  int                   errors;
  logic [63:0]          state;
  logic [63:0]          credit_state;

  logic [511:0]         pass_in_data;
  logic                 pass_in_valid;
  logic [14:0]          pass_in_tag;
  logic [511:0]         pass_out_data;
  logic                 pass_out_valid;
  logic [14:0]          pass_out_tag;
  logic                 bc_in_valid;
  logic [DATA_W-1:0]    bc_in_data;
  logic [SLOT_W-1:0]    bc_in_slot;
  logic [VERSION_W-1:0] bc_in_version;
  logic [WORD_W-1:0]    bc_in_word;
  logic                 bc_in_last;
  logic [63:0]          bc_in_mask;
  logic                 bc_out_valid;
  logic [DATA_W-1:0]    bc_out_data;
  logic [SLOT_W-1:0]    bc_out_slot;
  logic [VERSION_W-1:0] bc_out_version;
  logic [WORD_W-1:0]    bc_out_word;
  logic                 bc_out_last;
  logic [63:0]          bc_out_mask;
  logic [PORTS-1:0]     cfg_enable;
  logic [PORTS-1:0]     stat_replay;
  logic [PORTS-1:0]     stat_credit_err;
  logic [7:0]           stat_drained;
  logic [31:0]          stat_drained_version;
  logic [PORTS-1:0]     core_wvalid;
  logic [47:0]          core_wslot;
  logic [63:0]          core_wversion;
  logic [111:0]         core_wword;
  logic [PORTS-1:0]     core_wlast;
  logic [2047:0]        core_wdata;
  logic [PORTS-1:0]     core_credit;
  logic [15:0]          scan_out;

  lpi_part dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (scan_out),
    .pass_in_data         (pass_in_data),
    .pass_in_valid        (pass_in_valid),
    .pass_in_tag          (pass_in_tag),
    .pass_out_data        (pass_out_data),
    .pass_out_valid       (pass_out_valid),
    .pass_out_tag         (pass_out_tag),
    .bc_in_valid          (bc_in_valid),
    .bc_in_data           (bc_in_data),
    .bc_in_slot           (bc_in_slot),
    .bc_in_version        (bc_in_version),
    .bc_in_word           (bc_in_word),
    .bc_in_last           (bc_in_last),
    .bc_in_mask           (bc_in_mask),
    .bc_out_valid         (bc_out_valid),
    .bc_out_data          (bc_out_data),
    .bc_out_slot          (bc_out_slot),
    .bc_out_version       (bc_out_version),
    .bc_out_word          (bc_out_word),
    .bc_out_last          (bc_out_last),
    .bc_out_mask          (bc_out_mask),
    .cfg_enable           (cfg_enable),
    .stat_replay          (stat_replay),
    .stat_credit_err      (stat_credit_err),
    .stat_drained         (stat_drained),
    .stat_drained_version (stat_drained_version),
    .core_wvalid          (core_wvalid),
    .core_wslot           (core_wslot),
    .core_wversion        (core_wversion),
    .core_wword           (core_wword),
    .core_wlast           (core_wlast),
    .core_wdata           (core_wdata),
    .core_credit          (core_credit)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [63:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic bit credit_chance();
    credit_state = credit_state ^ (credit_state << 13);
    credit_state = credit_state ^ (credit_state >> 7);
    credit_state = credit_state ^ (credit_state << 17);
    return credit_state[5:4] != 2'b00;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random()};
  endfunction

  task automatic verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    real high_ns;
    int  seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", period_ns));
    state        = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed_value) * 64'hbf58_476d_1ce4_e5b9);
    credit_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed_value) * 64'h94d0_49bb_1331_11eb);
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
      verdict();
    end

  // ==========================================================================
  // Cores: credits and expected words
  // ==========================================================================

  typedef struct packed {
    logic [SLOT_W-1:0]    slot;
    logic [VERSION_W-1:0] version;
    logic [WORD_W-1:0]    word;
    logic                 last;
    logic [DATA_W-1:0]    data;
  } entry_t;

  entry_t expected [PORTS][$];
  int     held [PORTS];
  int     stall_until [PORTS];
  int     received;

  // A core returns one credit a cycle for a word it holds, except while it
  // stalls, so a stalled port runs out of credit and falls behind.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      core_credit[p] <= 1'b0;
      if (rst_n && held[p] > 0 && cycle >= stall_until[p] && credit_chance()) begin
        core_credit[p] <= 1'b1;
        held[p]--;
      end
    end
  end

  always @(posedge clk) begin
    entry_t got;
    entry_t want;
    if (rst_n && cycle > RESET_EDGES + 2)
      for (int p = 0; p < PORTS; p++)
        if (core_wvalid[p]) begin
          got = {core_wslot[3*p +: 3], core_wversion[4*p +: 4], core_wword[7*p +: 7], core_wlast[p],
                 core_wdata[128*p +: 128]};
          received++;
          if (held[p] >= CORE_CREDITS)
            fail($sformatf("core %0d written with no credit left", p));
          held[p]++;
          if (expected[p].size() == 0) begin
            fail($sformatf("core %0d took slot %0d word %0d, which it was not sent", p, got.slot, got.word));
          end else begin
            want = expected[p].pop_front();
            if (got != want)
              fail($sformatf("core %0d took slot %0d version %0d word %0d last %0d data %032h, expected slot %0d version %0d word %0d last %0d data %032h",
                             p, got.slot, got.version, got.word, got.last, got.data,
                             want.slot, want.version, want.word, want.last, want.data));
          end
        end
  end

  // ==========================================================================
  // Forward copies
  // ==========================================================================

  logic [207:0] bc_in_q;
  logic [527:0] pass_in_q;

  always @(posedge clk) begin
    if (cycle > 2) begin
      if (bc_out_valid !== bc_in_q[207])
        fail("bc_out_valid is not bc_in_valid one edge later");
      else if (bc_out_valid && {bc_out_data, bc_out_slot, bc_out_version, bc_out_word, bc_out_last, bc_out_mask} !==
               {bc_in_q[206:64], bc_in_q[15:0], bc_in_q[63:16]})
        fail("bc_out_ fields are not bc_in_ one edge later with the mask rotated");
      if ({pass_out_valid, pass_out_tag, pass_out_data} !== pass_in_q)
        fail("pass_out_ is not pass_in_ one edge later");
    end
    bc_in_q   <= {bc_in_valid, bc_in_data, bc_in_slot, bc_in_version, bc_in_word, bc_in_last, bc_in_mask};
    pass_in_q <= {pass_in_valid, pass_in_tag, pass_in_data};
  end

  // ==========================================================================
  // Broadcast stimulus
  // ==========================================================================

  // Between blocks every field but bc_in_valid carries noise, which the
  // partition's input rules allow.
  task automatic idle_cycle();
    @(negedge clk);
    bc_in_valid   <= 1'b0;
    bc_in_data    <= random_word();
    bc_in_slot    <= SLOT_W'(range(0, NUM_SLOTS - 1));
    bc_in_version <= VERSION_W'(range(0, 15));
    bc_in_word    <= WORD_W'(range(0, WORDS_PER_BLOCK - 1));
    bc_in_last    <= 1'(range(0, 1));
    bc_in_mask    <= next_random();
    pass_in_valid <= 1'(range(0, 1));
    pass_in_tag   <= 15'(next_random());
    pass_in_data  <= {8{next_random()}};
  endtask

  task automatic send_block(int slot, int version, int words, logic [63:0] mask);
    entry_t item;
    for (int w = 0; w < words; w++) begin
      item = {SLOT_W'(slot), VERSION_W'(version), WORD_W'(w), w == words - 1, random_word()};
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          expected[p].push_back(item);
      @(negedge clk);
      bc_in_valid   <= 1'b1;
      bc_in_data    <= item.data;
      bc_in_slot    <= item.slot;
      bc_in_version <= item.version;
      bc_in_word    <= item.word;
      bc_in_last    <= item.last;
      bc_in_mask    <= mask;
      pass_in_valid <= 1'(range(0, 1));
      pass_in_tag   <= 15'(next_random());
      pass_in_data  <= {8{next_random()}};
    end
  endtask

  // A new version of a slot waits until the partition shows the slot
  // drained with its previous version.
  task automatic wait_drained(int slot, int version);
    for (int waited = 0; waited < 4000; waited++) begin
      if (stat_drained[slot] && stat_drained_version[4*slot +: 4] == VERSION_W'(version))
        return;
      idle_cycle();
    end
    fail($sformatf("slot %0d not drained with version %0d", slot, version));
  endtask

  function automatic logic [63:0] block_mask();
    logic [63:0] mask;
    mask = next_random();
    case (range(0, 3))
      0:       mask[PORTS-1:0] = '1;
      1:       mask[PORTS-1:0] = '0;
      default: ;
    endcase
    return mask;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int pending;
    cfg_enable    = '1;
    core_credit   = '0;
    bc_in_valid   = 1'b0;
    bc_in_data    = '0;
    bc_in_slot    = '0;
    bc_in_version = '0;
    bc_in_word    = '0;
    bc_in_last    = 1'b0;
    bc_in_mask    = '0;
    pass_in_valid = 1'b0;
    pass_in_tag   = '0;
    pass_in_data  = '0;
    for (int p = 0; p < PORTS; p++)
      stall_until[p] = 0;
    wait (cycle >= 1);
    repeat (RESET_EDGES)
      idle_cycle();
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (4)
      idle_cycle();

    // Each round takes every slot once, in a shuffled order, with short
    // gaps. Some ports stall before a block, long enough to overflow
    // their lag buffers, and replay from the mirror while noise is on the
    // idle bus.
    for (int round = 0; round < ROUNDS; round++)
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (round > 0)
          wait_drained((i * 3 + round) % NUM_SLOTS, round - 1);
        for (int p = 0; p < PORTS; p++)
          if (range(0, 2) == 0)
            stall_until[p] = cycle + range(10, 120);
        repeat (range(0, 12))
          idle_cycle();
        send_block((i * 3 + round) % NUM_SLOTS, round, range(HEADER_WORDS, WORDS_PER_BLOCK), block_mask());
      end

    // drain
    for (int waited = 0; waited < 5000; waited++) begin
      pending = 0;
      for (int p = 0; p < PORTS; p++)
        pending += expected[p].size();
      if (pending == 0)
        break;
      idle_cycle();
    end
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() != 0)
        fail($sformatf("core %0d still owed %0d words at the end", p, expected[p].size()));
    if (stat_replay != '0)
      fail($sformatf("stat_replay 0x%04h at the end", stat_replay));
    $display("NOTE partition run: %0d words taken by the cores in %0d cycles", received, cycle);
    verdict();
  end

endmodule
