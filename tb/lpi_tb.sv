// ============================================================================
// lpi_tb.sv : self-checking testbench of socorro_lpi
// ============================================================================

`timescale 1ns/1ps

module lpi_tb;

  import lpi_pkg::*;
  import lpi_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  localparam int RESET_CYCLES = 16;

  logic           clk = 1'b0;
  logic           rst_n;
  real            period_ns = 0.66667;
  realtime        edge_time;
  int             release_cycle;
  int             run_limit = 30000;

  logic           desc_valid;
  logic           desc_ready;
  logic [255:0]   desc_data;
  logic           cpl_valid;
  logic           cpl_ready;
  logic [31:0]    cpl_grid_id;
  logic           m_axi_arvalid;
  logic           m_axi_arready;
  logic [47:0]    m_axi_araddr;
  logic [7:0]     m_axi_arlen;
  logic           m_axi_rvalid;
  logic           m_axi_rready;
  logic [511:0]   m_axi_rdata;
  logic [1:0]     m_axi_rresp;
  logic           m_axi_rlast;
  logic           reg_req;
  logic           reg_ack;
  logic           reg_write;
  logic [7:0]     reg_addr;
  logic [31:0]    reg_wdata;
  logic [31:0]    reg_rdata;
  logic [511:0]   pass_in_data;
  logic           pass_in_valid;
  logic [14:0]    pass_in_tag;
  logic [511:0]   pass_out_data;
  logic           pass_out_valid;
  logic [14:0]    pass_out_tag;
  logic [63:0]    core_wvalid;
  logic [191:0]   core_wslot;
  logic [255:0]   core_wversion;
  logic [447:0]   core_wword;
  logic [63:0]    core_wlast;
  logic [8191:0]  core_wdata;
  logic [63:0]    core_credit;
  logic           scan_mode = 1'b0;
  logic [15:0]    scan_out;

  socorro_lpi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_grid_id    (cpl_grid_id),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .pass_in_data   (pass_in_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_tag    (pass_in_tag),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_tag   (pass_out_tag),
    .core_wvalid    (core_wvalid),
    .core_wslot     (core_wslot),
    .core_wversion  (core_wversion),
    .core_wword     (core_wword),
    .core_wlast     (core_wlast),
    .core_wdata     (core_wdata),
    .core_credit    (core_credit),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  lpi_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  lpi_tb_desc_source u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  lpi_tb_cpl_source u_cpl (
    .clk         (clk),
    .rst_n       (rst_n),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_grid_id (cpl_grid_id)
  );

  lpi_tb_reg_master u_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  lpi_tb_host_bus u_host (
    .clk            (clk),
    .pass_in_data   (pass_in_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_tag    (pass_in_tag),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_tag   (pass_out_tag)
  );

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_core
    lpi_tb_core #(
      .INDEX (c)
    ) u_core (
      .clk      (clk),
      .rst_n    (rst_n),
      .wvalid   (core_wvalid[c]),
      .wslot    (core_wslot[3*c +: 3]),
      .wversion (core_wversion[4*c +: 4]),
      .wword    (core_wword[7*c +: 7]),
      .wlast    (core_wlast[c]),
      .wdata    (core_wdata[128*c +: 128]),
      .credit   (core_credit[c])
    );
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  initial begin
    real high_ns;
    real low_ns;
    int  seed_value;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    run_seed = 64'(seed_value);
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle++;
      edge_time = $realtime;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Interface rules checked in every run
  // ==========================================================================

  // handshake outputs change only at a rising clock edge, in reset too
  always @(desc_ready or cpl_ready or reg_ack or core_wvalid)
    if (cycle > 1 && $realtime != edge_time)
      fail($sformatf("a handshake output changed between clock edges at %0t", $realtime));

  // In scan mode the AXI handshakes are gated by rst_n itself.
  always @(m_axi_arvalid or m_axi_rready)
    if (cycle > 1 && $realtime != edge_time && !(reset_bypassed && !rst_n))
      fail($sformatf("an AXI handshake output changed between clock edges at %0t", $realtime));

  // Edges are counted from the fall of rst_n, and each output is sampled just
  // after the edge at which it is due low. The masters check their own
  // ready and acknowledge.
  always @(posedge clk) begin
    if (!rst_n && cycle > 1) begin
      #(0.001);
      if (!rst_n && cycle - reset_cycle >= 2 && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0))
        fail($sformatf("m_axi_arvalid %b m_axi_rready %b after edge %0d of reset, due low from edge 2",
                       m_axi_arvalid, m_axi_rready, cycle - reset_cycle));
      if (!rst_n && cycle - reset_cycle >= 6 && core_wvalid !== 64'd0)
        fail($sformatf("core_wvalid 0x%016h after edge %0d of reset, due low from edge 6",
                       core_wvalid, cycle - reset_cycle));
    end
  end

  // no control output unknown once reset has ended
  always @(posedge clk) begin
    if (rst_n && cycle > release_cycle) begin
      if ($isunknown({desc_ready, cpl_ready, m_axi_arvalid, m_axi_rready, reg_ack, core_wvalid,
                      pass_out_valid}))
        fail("a control output is unknown after reset");
      if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arlen}))
        fail("m_axi_araddr or m_axi_arlen unknown while arvalid");
      if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack");
    end
  end

  always @(posedge clk)
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", run_limit));
      dump_state();
      verdict();
    end

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  lpi_tb_random   test_rng;
  logic [31:0]    next_grid   = 32'h0000_1000;
  logic [47:0]    next_region = 48'h0100_0000_0000;

  task automatic verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n falls a chosen fraction of a cycle after a rising edge, so that
  // both edges of rst_n fall between clock edges
  task automatic pulse_reset(real fraction = 0.25, int length = RESET_CYCLES);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    bench_reset();
    repeat (length) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
  endtask

  function automatic logic [255:0] descriptor(logic [31:0] grid, logic [47:0] pointer, int length,
                                              logic [63:0] mask);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = test_rng.next();
    value[DESC_GRID_ID_LSB   +: 32] = grid;
    value[DESC_ARG_PTR_LSB   +: 48] = pointer;
    value[DESC_ARG_LEN_LSB   +: 12] = 12'(length);
    value[DESC_CORE_MASK_LSB +: 64] = mask;
    return value;
  endfunction

  // A fresh 64 KB region for each block keeps injected faults apart.
  function automatic logic [47:0] region_pointer(int offset);
    logic [47:0] pointer;
    pointer     = next_region + 48'(offset);
    next_region = next_region + 48'h1_0000;
    return pointer;
  endfunction

  function automatic logic [47:0] random_pointer();
    return region_pointer(4 * test_rng.range(0, 4095));
  endfunction

  function automatic logic [31:0] send(logic [47:0] pointer, int length, logic [63:0] mask = '1);
    logic [31:0] grid;
    grid      = next_grid;
    next_grid = next_grid + 1;
    descriptors_waiting.push_back(descriptor(grid, pointer, length, mask));
    return grid;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    case (test_rng.range(0, 3))
      0:       mask = '1;
      1:       mask = 64'(1) << test_rng.range(0, 63);
      default: mask = {test_rng.next(), test_rng.next()};
    endcase
    if (mask == 0)
      mask = 64'h1;
    return mask;
  endfunction

  task automatic complete(logic [31:0] grid);
    completion_t entry;
    for (int i = epoch_base; i < blocks.size(); i++)
      if (blocks[i].grid_id == grid && !blocks[i].completion_queued) begin
        blocks[i].completion_queued = 1'b1;
        break;
      end
    entry.grid_id = grid;
    entry.due     = 32'(cycle);
    completions_pending.push_back(entry);
  endtask

  // state of the scoreboard for a failure report
  function automatic void dump_state();
    lpi_tb_block block;
    for (int i = epoch_base; i < blocks.size(); i++) begin
      block = blocks[i];
      if (!delivered(block) || !block.completion_accepted || block.first_seen < 0)
        $display("NOTE %s mask %016h words %0d slot %0d version %0d seen %0d completion %0d/%0d missing %016h",
                 block.name(), block.mask, block.words, block.slot, block.version, block.first_seen,
                 block.completion_queued, block.completion_accepted, block.mask & ~block.done_mask & enable_mask);
    end
    for (int c = 0; c < core_count; c++)
      if (core_held[c] != 0 || core_dead[c])
        $display("NOTE core %0d holds %0d words, %0d credits pending, dead %0d, last block %0d word %0d",
                 c, core_held[c], core_credits_pending[c], core_dead[c], core_last_block[c], core_last_word[c]);
  endfunction

  task automatic wait_seen(logic [31:0] grid, int occurrence = 0, int limit = 20000);
    lpi_tb_block block;
    for (int waited = 0; waited < limit; waited++) begin
      block = find_grid(grid, occurrence);
      if (block != null) begin
        if (block.first_seen >= 0)
          return;
      end
      @(posedge clk);
    end
    fail($sformatf("grid 0x%08h not seen at any core within %0d cycles", grid, limit));
    dump_state();
  endtask

  // until a core has taken the given word of a grid's block, or passed it
  task automatic wait_word(int core, logic [31:0] grid, int word, int limit = 20000);
    lpi_tb_block block;
    for (int waited = 0; waited < limit; waited++) begin
      block = find_grid(grid);
      if (block != null) begin
        if ((core_last_block[core] == block.index && core_last_word[core] >= word) ||
            core_next[core] > block.index)
          return;
      end
      @(posedge clk);
    end
    fail($sformatf("core %0d did not reach word %0d of grid 0x%08h within %0d cycles", core, word, grid, limit));
    dump_state();
  endtask

  // until a core has drained its buffer and returned every credit
  task automatic wait_core_idle(int core, int limit = 2000);
    for (int waited = 0; waited < limit; waited++) begin
      if (core_held[core] == 0 && core_credits_pending[core] == 0 && !core_credit[core])
        return;
      @(posedge clk);
    end
    fail($sformatf("core %0d still holds %0d words", core, core_held[core]));
  endtask

  task automatic wait_accepted(int limit = 20000);
    for (int waited = 0; waited < limit; waited++) begin
      if (descriptors_waiting.size() == 0 && !desc_valid)
        return;
      @(posedge clk);
    end
    fail($sformatf("descriptors still waiting after %0d cycles", limit));
  endtask

  task automatic wait_delivered(int limit = 40000);
    wait_accepted(limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (undelivered(1'b0) == 0)
        return;
      @(posedge clk);
    end
    void'(undelivered(1'b1));
    dump_state();
  endtask

  task automatic wait_completions(int limit = 5000);
    for (int waited = 0; waited < limit; waited++) begin
      if (completions_pending.size() == 0 && !cpl_valid)
        return;
      @(posedge clk);
    end
    fail("completions still waiting");
  endtask

  task automatic wait_status_idle(int limit = 400);
    logic [31:0] status;
    for (int waited = 0; waited < limit; waited += 8) begin
      u_reg.read(REG_STATUS, status);
      if (status == 32'd0)
        return;
      wait_cycles(4);
    end
    fail($sformatf("STATUS 0x%08h, not idle", status));
  endtask

  task automatic core_setup(int latency_max, int busy_permille, int busy_max);
    for (int c = 0; c < core_count; c++) begin
      core_latency_max[c]   = latency_max;
      core_busy_permille[c] = busy_permille;
      core_busy_max[c]      = busy_max;
      core_dead[c]          = 1'b0;
      core_stall_block[c]   = -1;
      core_extra_credit[c]  = 0;
      core_drain_period[c]  = 0;
    end
  endtask

  // mean cycles between the first words of consecutive blocks after the fill
  function automatic real block_cycles(int first, int last);
    lpi_tb_block a;
    lpi_tb_block b;
    a = blocks[epoch_base + first];
    b = blocks[epoch_base + last];
    return real'(b.first_seen - a.first_seen) / real'(last - first);
  endfunction

  // Cores that always hold credit stay live: each takes word 0 of a block
  // in the same cycle as core 0, plus one cycle per partition to the east.
  function automatic void check_live(int first, int last, logic [63:0] cores);
    lpi_tb_block block;
    int          expected;
    for (int i = epoch_base + first; i <= epoch_base + last; i++) begin
      block = blocks[i];
      for (int c = 0; c < core_count; c++)
        if (cores[c]) begin
          expected = block.arrival[0] + c / CORES_PER_PART;
          if (block.arrival[c] != expected)
            fail($sformatf("core %0d took word 0 of %s at cycle %0d, expected %0d as a live port",
                           c, block.name(), block.arrival[c], expected));
        end
    end
  endfunction

  // A port that stalls for a while in a burst goes into replay, and once its
  // credits are back it is served at a constant distance behind the
  // station. It then takes the block's last word at most its stall plus
  // DISTANCE_SLACK cycles (credit loop, lag buffer and lane stages) later
  // than a live port would.
  localparam int DISTANCE_SLACK = 16;

  function automatic void check_distance(lpi_tb_block block, logic [63:0] cores, int stall_base,
                                         int stall_step);
    int lag;
    int stall;
    int worst;
    worst = 0;
    for (int c = 0; c < core_count; c++)
      if (cores[c] && block.done_mask[c]) begin
        lag   = block.finish[c] - block.arrival[c] - (block.words - 1);
        stall = stall_base + stall_step * (c / CORES_PER_PART);
        if (lag - stall > worst)
          worst = lag - stall;
        if (lag > stall + DISTANCE_SLACK)
          fail($sformatf("core %0d took the last word of %s %0d cycles late after a stall of %0d",
                         c, block.name(), lag, stall));
      end
    note($sformatf("ports behind a stall finished %s at most %0d cycles beyond their stall", block.name(), worst));
  endfunction

  function automatic string figure_text(real value);
    if (value == $floor(value))
      return $sformatf("%0d", $rtoi(value));
    return $sformatf("%0.2f", value);
  endfunction

  function automatic logic [31:0] expected_error_bits();
    logic [31:0] bits;
    bits = '0;
    for (int i = epoch_base; i < blocks.size(); i++)
      case (blocks[i].error_code)
        ERR_LENGTH:     bits[0] = 1'b1;
        ERR_ALIGN:      bits[1] = 1'b1;
        ERR_AXI_SLVERR: bits[2] = 1'b1;
        ERR_AXI_DECERR: bits[3] = 1'b1;
        default: ;
      endcase
    return bits;
  endfunction

  // Blocks that no core showed get their completion once every descriptor
  // has left the queue, so that each of them is bound by then.
  task automatic complete_remaining();
    logic [31:0] status;
    if (completion_policy == 0)
      return;
    for (int waited = 0; waited < 200; waited++) begin
      u_reg.read(REG_STATUS, status);
      if (status[6:0] == 7'd0)
        break;
      wait_cycles(8);
    end
    wait_cycles(20);
    for (int i = epoch_base; i < blocks.size(); i++)
      if (!blocks[i].completion_queued)
        complete(blocks[i].grid_id);
  endtask

  // ---------------------------------------------------------------- end of a run
  task automatic finish_run(logic [31:0] error_bits, bit block_errors = 1'b0);
    int          latency;
    logic [31:0] care;
    wait_delivered();
    complete_remaining();
    wait_completions();
    wait_status_idle();
    if (block_errors)
      error_bits = error_bits | expected_error_bits();
    if (unbound_completions > 0)
      error_bits[4] = 1'b1;

    // A repeated completion that met the release of its slot may count as
    // unbound instead, so either bit is accepted then.
    care = '1;
    if (repeated_completions > 0)
      care[5:4] = 2'b00;
    u_reg.expect_value(REG_ERROR, error_bits, care, "ERROR");
    u_reg.expect_value(REG_CREDIT_LO, 32'd0, '1, "CREDIT_LO");
    u_reg.expect_value(REG_CREDIT_HI, 32'd0, '1, "CREDIT_HI");
    u_reg.expect_value(REG_REPLAY_LO, 32'd0, '1, "REPLAY_LO");
    u_reg.expect_value(REG_REPLAY_HI, 32'd0, '1, "REPLAY_HI");
    u_reg.expect_value(REG_LAUNCHES,  32'(launches), '1, "LAUNCHES");
    if (bursts_expected.size() != 0)
      fail($sformatf("%0d AXI bursts expected but never issued", bursts_expected.size()));
    if (u_memory.outstanding() != 0)
      fail("AXI bursts still outstanding at the end");
    latency = u_host.measured_latency();
    if (latency != 4)
      fail($sformatf("host bus latency %0d cycles", latency));
    $display("NOTE run %s seed %0d: %0d blocks, %0d cycles, %0d host words checked",
             test_name, run_seed, blocks.size(), cycle, u_host.words_checked);
    verdict();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic run_workload();
    localparam int COUNT = 40;
    localparam int FILL  = 8;
    real figure;
    core_setup(1, 0, 0);
    u_host.valid_permille = 500;
    for (int i = 0; i < COUNT; i++)
      void'(send(random_pointer(), MAX_ARG_BYTES));
    wait_delivered();
    check_live(0, COUNT - 1, '1);
    figure = block_cycles(FILL, COUNT - 1);
    $display("FIGURE block_cycles %s", figure_text(figure));
    $display("FIGURE passthrough_cycles %0d", u_host.measured_latency());
    finish_run('0);
  endtask

  // ---------------------------------------------------------------- replay
  task automatic set_stall(int core, int block, int word, int length);
    core_stall_block[core]  = block;
    core_stall_word[core]   = word;
    core_stall_length[core] = length;
  endtask

  task automatic run_replay();
    localparam int COUNT = 30;
    localparam int FILL  = 8;
    real         figure;
    logic [31:0] grids [COUNT];
    logic [31:0] replay_hi;
    logic [63:0] steady;
    logic [63:0] stalled;
    logic [63:0] mask;
    int          stalling [] = '{3, 17, 21, 26, 30, 40, 55};
    int          first;
    core_setup(1, 0, 0);
    set_stall(2,  3,  10,  6);
    set_stall(7,  3,  40,  11);
    set_stall(20, 4,  64,  30);
    set_stall(33, 5,  120, 60);
    set_stall(46, 6,  0,   200);
    set_stall(59, 6,  90,  400);
    set_stall(63, 8,  127, 25);
    set_stall(12, 10, 5,   90);
    set_stall(28, 12, 77,  150);
    steady = '1;
    for (int c = 0; c < core_count; c++)
      if (core_stall_block[c] >= 0)
        steady[c] = 1'b0;
    for (int i = 0; i < COUNT; i++)
      grids[i] = send(random_pointer(), MAX_ARG_BYTES);

    // core 59 is far behind while its bank is busy
    wait_word(59, grids[6], 90);
    wait_cycles(150);
    u_reg.read(REG_REPLAY_HI, replay_hi);
    if (!replay_hi[59 - 32])
      fail($sformatf("REPLAY_HI 0x%08h does not show core 59 in replay", replay_hi));

    wait_delivered();
    check_live(0, COUNT - 1, steady);
    figure = block_cycles(FILL, COUNT - 1);
    $display("FIGURE replay_block_cycles %s", figure_text(figure));
    if (figure > 128.0)
      fail($sformatf("blocks took %s cycles each with cores in replay", figure_text(figure)));

    // replay across short blocks, blocks that exclude the port and idle
    // gaps, with every port falling behind now and then
    stalled = {test_rng.next(), test_rng.next()};
    core_setup(1, 40, 40);
    foreach (stalling[i]) begin
      stalled[stalling[i]]            = 1'b1;
      core_busy_permille[stalling[i]] = 150;
    end
    descriptor_gap_max = 60;
    for (int i = 0; i < 40; i++) begin
      case (test_rng.range(0, 3))
        0:       mask = '1;
        1:       mask = stalled;
        2:       mask = ~stalled;
        default: mask = random_mask();
      endcase
      void'(send(random_pointer(), test_rng.range(0, 600), mask));
    end
    wait_delivered();

    // every port stalls early in a long block, the ports of a partition
    // alike, and then keeps its distance through the rest of the burst
    core_setup(0, 0, 0);
    descriptor_gap_max = 0;
    wait_cycles(40);
    first = blocks.size() - epoch_base;
    for (int c = 0; c < core_count; c++)
      set_stall(c, first, 16, 24 + 6 * (c / CORES_PER_PART));
    void'(send(random_pointer(), MAX_ARG_BYTES));
    void'(send(random_pointer(), MAX_ARG_BYTES));
    wait_delivered();
    check_distance(blocks[epoch_base + first], '1, 24, 6);

    // replay at a block end, with the slot's previous block ending at the pointer
    end_sweep(6);
    finish_run('0);
  endtask

  // A port in replay reads the last word of its block in the cycle after
  // that word reached the station, while the slot's previous block ended
  // at the word the port reads then. A block without completion holds
  // slot 0, so both blocks take slot 1, the lowest free one.
  localparam int END_STALL = 20;

  task automatic end_trial(int port, int reference, int previous_end, output int reached);
    int          first;
    logic [31:0] previous;
    logic [31:0] replayed;
    lpi_tb_block block;
    previous = send(random_pointer(), 16 * (previous_end - HEADER_WORDS + 1));
    wait_seen(previous);
    complete(previous);
    wait_delivered();
    wait_completions();
    wait_cycles(40);

    first    = blocks.size() - epoch_base;
    replayed = send(random_pointer(), MAX_ARG_BYTES);
    set_stall(port, first, 16, END_STALL);
    wait_seen(replayed);
    complete(replayed);
    wait_delivered();
    wait_completions();
    wait_cycles(40);
    block = find_grid(replayed);
    if (find_grid(previous).slot != 3'd1 || block.slot != 3'd1)
      fail($sformatf("blocks took slots %0d and %0d with only slot 0 bound, expected slot 1 for both",
                     find_grid(previous).slot, block.slot));

    // The replay lane is three cycles longer than the live path, so the
    // port takes the word it read in the cycle after the last word's
    // arrival four cycles after the reference took the last word.
    reached = block.words - 1 - (block.finish[port] - block.finish[reference] - 4);
  endtask

  task automatic end_sweep(int port);
    logic [31:0] holder;
    int          target;
    int          reached;
    string       seen;
    core_setup(0, 0, 0);
    wait_delivered();
    wait_completions();
    wait_cycles(40);
    completion_policy = 0;
    holder = send(random_pointer(), 0);
    wait_seen(holder);
    if (find_grid(holder).slot != 3'd0)
      fail($sformatf("a block took slot %0d with every slot free", find_grid(holder).slot));

    end_trial(port, port + 4, HEADER_WORDS - 1, target);
    seen = $sformatf("%0d", target);
    for (int offset = -1; offset <= 1; offset++) begin
      end_trial(port, port + 4, target + offset, reached);
      seen = {seen, $sformatf(" %0d:%0d", target + offset, reached)};
    end
    complete(holder);
    wait_completions();
    completion_policy = 1;
    note($sformatf("port %0d read word (previous end:word) %s after its block's last word", port, seen));
  endtask

  // ---------------------------------------------------------------- errors
  task automatic run_errors();
    logic [47:0] pointer;
    core_setup(2, 20, 6);
    axi_arready_permille = 600;
    axi_rvalid_permille  = 700;

    void'(send(random_pointer(), 0));
    void'(send(region_pointer(4), MAX_ARG_BYTES));
    void'(send(region_pointer(60), MAX_ARG_BYTES));
    void'(send(region_pointer(0), MAX_ARG_BYTES + 1, random_mask()));
    void'(send(region_pointer(0), 4095, random_mask()));
    void'(send(region_pointer(2), 100));
    void'(send(region_pointer(1), 64, random_mask()));
    void'(send(region_pointer(3), 0));
    void'(send(region_pointer(2), 3000));
    void'(send(region_pointer(8), 1));
    void'(send(region_pointer(12), 15, random_mask()));
    void'(send(region_pointer(16), 16));
    void'(send(region_pointer(20), 17, random_mask()));
    void'(send(region_pointer(44), 1983));

    // bursts that meet a 4 KB boundary
    void'(send(region_pointer(4096 - 64 + 8), MAX_ARG_BYTES));
    void'(send(region_pointer(4096 - 1024), MAX_ARG_BYTES));
    void'(send(region_pointer(4096 - 4), 8, random_mask()));
    void'(send(region_pointer(4096 - 2048), 2048 - 64));

    // error responses on chosen beats
    pointer = region_pointer(0);
    inject_fault(pointer + 48'(3 * 64), 2'b10);
    void'(send(pointer, 1000));
    pointer = region_pointer(32);
    inject_fault(pointer, 2'b11);
    void'(send(pointer, 200));
    pointer = region_pointer(4);
    inject_fault(pointer + 48'(31 * 64), 2'b10);
    void'(send(pointer, MAX_ARG_BYTES, random_mask()));
    pointer = region_pointer(4096 - 256);
    inject_fault(pointer + 48'(5 * 64), 2'b11);
    void'(send(pointer, 1200));
    pointer = region_pointer(0);
    inject_fault(pointer + 48'(1 * 64), 2'b10);
    inject_fault(pointer + 48'(2 * 64), 2'b10);
    void'(send(pointer, 640));

    // both kinds in one block: the first error beat gives the code
    pointer = region_pointer(20);
    inject_fault(pointer + 48'(1 * 64), 2'b10);
    inject_fault(pointer + 48'(3 * 64), 2'b11);
    void'(send(pointer, 500));
    pointer = region_pointer(0);
    inject_fault(pointer, 2'b11);
    inject_fault(pointer + 48'(4 * 64), 2'b10);
    void'(send(pointer, 1984, random_mask()));

    for (int i = 0; i < 8; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));

    wait_delivered();
    wait_completions();
    u_reg.expect_value(REG_ERROR, 32'h0000_000f, '1, "ERROR after error cases");
    u_reg.write(REG_ERROR, 32'h0000_0001);
    u_reg.expect_value(REG_ERROR, 32'h0000_000e, '1, "ERROR after clearing bit 0");
    u_reg.write(REG_ERROR, 32'h0000_000c);
    u_reg.expect_value(REG_ERROR, 32'h0000_0002, '1, "ERROR after clearing bits 2 and 3");
    u_reg.write(REG_ERROR, 32'hffff_ffff);

    // each kind of AXI error in a block sets its own bit
    pointer = region_pointer(0);
    inject_fault(pointer + 48'(2 * 64), 2'b10);
    inject_fault(pointer + 48'(6 * 64), 2'b11);
    void'(send(pointer, 900));
    wait_delivered();
    wait_completions();
    wait_cycles(10);
    u_reg.expect_value(REG_ERROR, 32'h0000_000c, '1, "ERROR after SLVERR and DECERR in one block");
    u_reg.write(REG_ERROR, 32'h0000_000c);
    finish_run('0);
  endtask

  // ---------------------------------------------------------------- slots
  task automatic run_slots();
    logic [31:0]  repeated;
    logic [31:0]  behind;
    logic [31:0]  held;
    logic [31:0]  waiting;
    logic [31:0]  twice;
    lpi_tb_block  block;
    int           reused;
    int           seen [NUM_SLOTS];
    core_setup(1, 10, 4);
    completion_policy = 0;

    // the same grid ID twice: the second waits for the first to be released
    repeated = send(random_pointer(), 800);
    descriptors_waiting.push_back(descriptor(repeated, random_pointer(), 300, '1));
    behind = send(random_pointer(), 100);
    wait_seen(repeated);
    wait_accepted();
    wait_cycles(800);
    block = find_grid(repeated, 1);
    if (block.first_seen >= 0)
      fail("second descriptor of a bound grid ID was delivered before the first one's completion");
    complete(repeated);
    wait_seen(repeated, 1);
    complete(repeated);
    wait_seen(behind);
    complete(behind);
    wait_delivered();
    wait_completions();

    // completion before delivery with a single slot
    u_reg.write(REG_SLOT_LIMIT, 32'd1);
    core_dead[10] = 1'b1;
    held = send(random_pointer(), MAX_ARG_BYTES);
    wait_seen(held);
    complete(held);
    wait_completions();
    waiting = send(random_pointer(), 500);
    wait_cycles(400);
    if (find_grid(waiting).first_seen >= 0)
      fail("a block was bound while the only slot waited for a core");
    core_dead[10] = 1'b0;
    wait_seen(waiting);
    complete(waiting);
    wait_delivered();
    wait_completions();

    // completion for a grid ID that is not bound
    complete(32'hdead_beef);
    wait_completions();
    wait_cycles(10);
    u_reg.expect_value(REG_ERROR, 32'h0000_0010, '1, "ERROR after a stray completion");
    u_reg.write(REG_ERROR, 32'h0000_0010);
    unbound_completions = 0;
    u_reg.expect_value(REG_ERROR, 32'h0000_0000, '1, "ERROR after clearing bit 4");

    // the same completion twice while the grid is still bound
    core_dead[11] = 1'b1;
    twice = send(random_pointer(), 1500);
    wait_seen(twice);
    complete(twice);
    complete(twice);
    wait_completions();
    wait_cycles(10);
    u_reg.expect_value(REG_ERROR, 32'h0000_0020, '1, "ERROR after a repeated completion");
    u_reg.write(REG_ERROR, 32'h0000_0020);
    repeated_completions = 0;
    core_dead[11] = 1'b0;
    wait_delivered();

    // one slot, reused with a new version every time
    completion_policy = 1;
    for (int i = 0; i < 20; i++)
      void'(send(random_pointer(), test_rng.range(0, 400), random_mask()));
    wait_delivered();
    for (int s = 0; s < NUM_SLOTS; s++)
      seen[s] = 0;
    for (int i = blocks.size() - 20; i < blocks.size(); i++)
      if (blocks[i].bound)
        seen[blocks[i].slot]++;
    reused = 0;
    for (int s = 0; s < NUM_SLOTS; s++)
      if (seen[s] > reused)
        reused = seen[s];
    note($sformatf("with SLOT_LIMIT 1 one slot served %0d of 20 blocks", reused));

    // SLOT_LIMIT lowered below the slots bound releases none early
    u_reg.write(REG_SLOT_LIMIT, 32'd8);
    wait_core_idle(12);
    core_dead[12] = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(send(random_pointer(), 1000));
    wait_cycles(1500);
    u_reg.write(REG_SLOT_LIMIT, 32'd2);
    for (int i = 0; i < 4; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    wait_cycles(300);
    core_dead[12] = 1'b0;
    wait_delivered();

    // replay across all eight slots
    u_reg.write(REG_SLOT_LIMIT, 32'd8);
    replay_across_slots();

    // all slots again
    for (int i = 0; i < 12; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    finish_run('0);
  endtask

  // Completions are held until eight short blocks have taken slots 0 to 7,
  // so that the blocks a port replays in turn lie in every pair of slots,
  // bit 2 of the slot number included. The ports of a partition stall for
  // lengths one cycle apart and so reach the end of a replayed block at
  // every offset from the next block's first word. Every third block
  // leaves out the cores of one partition, whose mirror still takes it.
  localparam int SLOT_ROUNDS = 4;

  task automatic replay_across_slots();
    logic [31:0] grids [NUM_SLOTS];
    logic [63:0] mask;
    int          first;
    int          part;
    wait_delivered();
    wait_completions();
    completion_policy = 0;
    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      wait_status_idle();
      core_setup(0, 0, 0);
      first = blocks.size() - epoch_base;
      for (int c = 0; c < core_count; c++)
        set_stall(c, first, 1 + round, 6 + 3 * round + c % CORES_PER_PART);
      part = round % NUM_PARTS;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        mask = '1;
        if (i % 3 == 2)
          mask[CORES_PER_PART * part +: CORES_PER_PART] = '0;
        grids[i] = send(random_pointer(), 16 * test_rng.range(0, 24), mask);
      end
      wait_delivered();
      for (int i = 0; i < NUM_SLOTS; i++)
        if (find_grid(grids[i]).slot != 3'(i))
          fail($sformatf("block %0d of a round took slot %0d with every slot free, expected slot %0d",
                         i, find_grid(grids[i]).slot, i));
      for (int i = 0; i < NUM_SLOTS; i++)
        complete(grids[i]);
      wait_completions();
    end
    completion_policy = 1;
  endtask

  // ---------------------------------------------------------------- enable
  task automatic run_enable();
    logic [31:0] grids [$];
    int          first;
    core_setup(1, 0, 0);

    // clear and set in mid-block; the blocks sent after the set are owed
    for (int i = 0; i < 6; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(5, grids[2], 60);
    u_reg.write(REG_ENABLE_LO, ~(32'd1 << 5));
    wait_word(0, grids[4], 40);
    u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    wait_cycles(ENABLE_WINDOW);
    for (int i = 0; i < 4; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_delivered();
    for (int i = 6; i < 10; i++)
      if (!find_grid(grids[i]).done_mask[5])
        fail($sformatf("core 5 did not take grid 0x%08h after its enable was set", grids[i]));

    // clear in mid-replay, credits returned while disabled, set in mid-block
    grids.delete();
    for (int i = 0; i < 8; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(20, grids[1], 10);
    core_dead[20] = 1'b1;
    wait_cycles(100);
    u_reg.expect_value(REG_REPLAY_LO, 32'd1 << 20, 32'd1 << 20, "core 20 in replay");
    u_reg.write(REG_ENABLE_LO, ~(32'd1 << 20));
    wait_cycles(20);
    u_reg.expect_value(REG_REPLAY_LO, 32'd0, 32'd1 << 20, "core 20 replay dropped");
    core_dead[20] = 1'b0;
    wait_word(0, grids[4], 50);
    u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    wait_cycles(ENABLE_WINDOW);
    for (int i = 0; i < 2; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_delivered();
    for (int i = 8; i < 10; i++)
      if (!find_grid(grids[i]).done_mask[20])
        fail($sformatf("core 20 did not take grid 0x%08h after its enable was set", grids[i]));

    // a dead core holds its slots until it is disabled; enabling it again
    // leaves its credit count as it was
    grids.delete();
    wait_core_idle(45);
    core_dead[45] = 1'b1;
    for (int i = 0; i < 14; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_cycles(1600);
    u_reg.expect_value(REG_REPLAY_HI, 32'd1 << 13, 32'd1 << 13, "dead core 45 in replay");
    u_reg.write(REG_ENABLE_HI, ~(32'd1 << 13));
    first = 0;
    for (int i = 0; i < grids.size(); i++)
      if (find_grid(grids[i]).first_seen < 0) begin
        first = i;
        break;
      end
    if (first == 0)
      fail("every block went out while a dead core held its slots");
    wait_seen(grids[first + 1]);
    u_reg.write(REG_ENABLE_HI, 32'hffff_ffff);
    wait_cycles(ENABLE_WINDOW);
    for (int i = 0; i < 2; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_cycles(300);
    core_dead[45] = 1'b0;
    wait_delivered();
    for (int i = 14; i < 16; i++)
      if (!find_grid(grids[i]).done_mask[45])
        fail($sformatf("core 45 did not take grid 0x%08h after its enable was set", grids[i]));

    // credits counted while disabled
    grids.delete();
    wait_core_idle(33);
    core_dead[33] = 1'b1;
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(33, grids[0], 7);
    wait_cycles(20);
    u_reg.write(REG_ENABLE_HI, ~(32'd1 << 1));
    core_dead[33] = 1'b0;
    wait_cycles(60);
    u_reg.write(REG_ENABLE_HI, 32'hffff_ffff);
    wait_cycles(20);
    for (int i = 0; i < 3; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_delivered();
    for (int i = 1; i < 4; i++)
      if (!find_grid(grids[i]).done_mask[33])
        fail($sformatf("core 33 did not take grid 0x%08h with the credits returned while disabled", grids[i]));

    // clear with words in the lag buffer; after the set, the first block
    // excludes the core, which then takes nothing until its next own block
    grids.delete();
    wait_core_idle(1);
    core_dead[1] = 1'b1;
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(1, grids[0], 7);
    wait_cycles(20);
    u_reg.expect_value(REG_REPLAY_LO, 32'd1 << 1, 32'd1 << 1, "core 1 in replay behind a full lag buffer");
    u_reg.write(REG_ENABLE_LO, ~(32'd1 << 1));
    core_dead[1] = 1'b0;
    wait_broadcast_idle();
    wait_core_idle(1);
    u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    wait_cycles(ENABLE_WINDOW);
    grids.push_back(send(random_pointer(), 300, ~(64'd1 << 1)));
    grids.push_back(send(random_pointer(), 300));
    wait_delivered();
    if (!find_grid(grids[2]).done_mask[1])
      fail($sformatf("core 1 did not take grid 0x%08h after its enable was set", grids[2]));

    // every core cleared and set again while full blocks follow back to
    // back, so the station holds a word for each port from the set on; each
    // core falls into replay in the first block that it takes after the set
    grids.delete();
    wait_cycles(20);
    first = blocks.size() - epoch_base + 2;
    for (int c = 0; c < core_count; c++)
      set_stall(c, first, 20, 40);
    for (int i = 0; i < 5; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(0, grids[0], 30);
    u_reg.write(REG_ENABLE_LO, 32'd0);
    u_reg.write(REG_ENABLE_HI, 32'd0);
    wait_cycles(150);
    u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    u_reg.write(REG_ENABLE_HI, 32'hffff_ffff);
    wait_seen(grids[4]);
    for (int waited = 0; waited < 2000 && find_grid(grids[4]).done_mask != '1; waited++)
      @(posedge clk);
    wait_delivered();
    for (int c = 0; c < core_count; c++)
      for (int i = 2; i < 5; i++)
        if (!find_grid(grids[i]).done_mask[c])
          fail($sformatf("core %0d did not take grid 0x%08h after its enable was set", c, grids[i]));

    // an extra credit pulse at a full count sets the core's credit error
    wait_cycles(20);
    if (core_held[60] != 0 || core_credits_pending[60] != 0)
      fail("core 60 still holds words before the extra credit");
    core_extra_credit[60] = 1;
    wait_cycles(10);
    u_reg.expect_value(REG_CREDIT_HI, 32'd1 << 28, '1, "CREDIT_HI after an extra pulse");
    u_reg.expect_value(REG_ERROR, 32'h40, '1, "ERROR after an extra pulse");
    u_reg.write(REG_ERROR, 32'h40);
    u_reg.expect_value(REG_ERROR, 32'h40, '1, "ERROR bit 6 is read-only");
    wait_core_idle(60);
    core_dead[60] = 1'b1;
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_cycles(400);
    core_dead[60] = 1'b0;
    wait_delivered();
    u_reg.write(REG_CREDIT_HI, 32'd1 << 28);
    u_reg.expect_value(REG_CREDIT_HI, 32'd0, '1, "CREDIT_HI after clearing");
    finish_run('0);
  endtask

  // ---------------------------------------------------------------- reset
  // Each case resets in mid-transfer on one interface, then starts a
  // descriptor, a completion and a register read in the first cycle after
  // the reset and checks a short run of traffic.
  task automatic reset_and_restart(real fraction);
    fork
      pulse_reset(fraction);
      begin
        wait_cycles(4);
        descriptors_waiting.delete();
        void'(send(random_pointer(), MAX_ARG_BYTES));
        complete(32'hbad0_0000 + 32'(reset_count));
      end
    join

    // A core drives a pulse one edge after it is asked to, so core 7's pulse
    // is at the pin at the fourth edge after rst_n rises and core 8's at the
    // sixth. The partition ignores the first and counts the second, which
    // finds a full count.
    fork
      u_reg.expect_value(REG_ENABLE_LO, 32'hffff_ffff, '1, "ENABLE_LO in the first cycle after reset");
      begin
        wait_cycles(2);
        #(period_ns * 0.5);
        core_extra_credit[7] = 1;
        wait_cycles(2);
        #(period_ns * 0.5);
        core_extra_credit[8] = 1;
      end
    join
    for (int i = 0; i < 3; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    wait_delivered();
    wait_completions();
    wait_cycles(10);
    u_reg.expect_value(REG_ERROR, 32'h50, '1, "ERROR after a held completion and a counted pulse");
    u_reg.write(REG_ERROR, 32'h10);
    unbound_completions = 0;
    u_reg.expect_value(REG_LAUNCHES, 32'(launches), '1, "LAUNCHES after reset");
    u_reg.expect_value(REG_CREDIT_LO, 32'd1 << 8, '1, "CREDIT_LO after pulses at the fourth and sixth edges");
    u_reg.write(REG_CREDIT_LO, 32'd1 << 8);
  endtask

  // In scan mode rst_n bypasses the synchronizer. The masters then expect
  // every reset edge two edges earlier, and scan_mode stays high until the
  // logic has left reset, so that only the bypass can have reset it.
  task automatic scan_mode_reset();
    u_reg.write(REG_SLOT_LIMIT, 32'd5);
    u_reg.write(REG_ENABLE_HI, 32'h0f0f_0f0f);
    u_reg.expect_value(REG_ENABLE_HI, 32'h0f0f_0f0f, '1, "ENABLE_HI before a reset in scan mode");
    wait_cycles(ENABLE_WINDOW);
    #(period_ns * 0.5);
    scan_mode      = 1'b1;
    reset_bypassed = 1'b1;
    wait_cycles(2);
    pulse_reset(0.35);
    wait_cycles(8);
    #(period_ns * 0.5);
    scan_mode      = 1'b0;
    reset_bypassed = 1'b0;
    u_reg.expect_value(REG_SLOT_LIMIT, 32'd8, '1, "SLOT_LIMIT after a reset in scan mode");
    u_reg.expect_value(REG_ENABLE_HI, 32'hffff_ffff, '1, "ENABLE_HI after a reset in scan mode");
    u_reg.expect_value(REG_LAUNCHES, 32'd0, '1, "LAUNCHES after a reset in scan mode");
  endtask

  task automatic run_reset();
    logic [31:0] grids [$];
    core_setup(1, 10, 4);

    // descriptor interface, shifted an edge at a time until a descriptor is
    // taken at the third edge of reset, the last one to be discarded
    descriptor_gap_max = 0;
    for (int shift = 0; shift < 4 && u_desc.discarded_at_third == 0; shift++) begin
      for (int i = 0; i < 12; i++)
        void'(send(random_pointer(), 64));
      while (launches < 5)
        @(posedge clk);
      wait_cycles(shift);
      reset_and_restart(0.3);
    end
    if (u_desc.discarded_at_third == 0)
      fail("no descriptor was taken at the third edge of reset");

    // completion interface
    completion_policy = 0;
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_seen(grids[$]);
    complete(grids[$]);
    while (!cpl_valid)
      @(posedge clk);
    reset_and_restart(0.6);
    completion_policy = 1;

    // register interface: a write held through reset lands after it
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_seen(grids[$]);
    fork
      u_reg.write(REG_SLOT_LIMIT, 32'd3);
      begin
        while (!reg_req)
          @(posedge clk);
        pulse_reset(0.5);
      end
    join
    u_reg.expect_value(REG_SLOT_LIMIT, 32'd3, '1, "SLOT_LIMIT written across reset");
    u_reg.write(REG_SLOT_LIMIT, 32'd8);
    reset_and_restart(0.1);

    // AXI interface: a burst cut in the middle
    axi_rvalid_permille = 200;
    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    while (!(m_axi_rvalid && m_axi_rready))
      @(posedge clk);
    wait_cycles(20);
    axi_rvalid_permille = 1000;
    reset_and_restart(0.9);

    // core ports: reset in mid-block, with cores holding words
    core_setup(3, 100, 10);
    for (int i = 0; i < 4; i++)
      grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
    wait_word(40, grids[$ - 2], 50);
    reset_and_restart(0.45);

    // reset in scan mode
    wait_delivered();
    wait_completions();
    scan_mode_reset();

    // reset at the minimum length right after another
    pulse_reset(0.7);
    wait_cycles(3);
    pulse_reset(0.2);
    for (int i = 0; i < 4; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    finish_run('0);
  endtask

  // ---------------------------------------------------------------- registers
  task automatic run_regs();
    logic [7:0]  unmapped [10] = '{8'h04, 8'h08, 8'h0c, 8'h1c, 8'h3c, 8'h40, 8'h44, 8'h80, 8'hc0, 8'hfc};
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] grid;
    core_setup(1, 0, 0);

    // reset values
    u_reg.expect_value(REG_ID,         ID_VALUE,     '1, "ID");
    u_reg.expect_value(REG_ENABLE_LO,  32'hffff_ffff, '1, "ENABLE_LO");
    u_reg.expect_value(REG_ENABLE_HI,  32'hffff_ffff, '1, "ENABLE_HI");
    u_reg.expect_value(REG_SLOT_LIMIT, 32'd8,        '1, "SLOT_LIMIT");
    u_reg.expect_value(REG_STATUS,     32'd0,        '1, "STATUS");
    u_reg.expect_value(REG_ERROR,      32'd0,        '1, "ERROR");
    u_reg.expect_value(REG_REPLAY_LO,  32'd0,        '1, "REPLAY_LO");
    u_reg.expect_value(REG_REPLAY_HI,  32'd0,        '1, "REPLAY_HI");
    u_reg.expect_value(REG_CREDIT_LO,  32'd0,        '1, "CREDIT_LO");
    u_reg.expect_value(REG_CREDIT_HI,  32'd0,        '1, "CREDIT_HI");
    u_reg.expect_value(REG_LAUNCHES,   32'd0,        '1, "LAUNCHES");

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_reg.expect_value(unmapped[i], 32'd0, '1, "unmapped");
      u_reg.write(unmapped[i], 32'hffff_ffff);
      u_reg.expect_value(unmapped[i], 32'd0, '1, "unmapped after a write");
    end
    u_reg.expect_value(REG_ENABLE_LO,  32'hffff_ffff, '1, "ENABLE_LO after unmapped writes");
    u_reg.expect_value(REG_SLOT_LIMIT, 32'd8,        '1, "SLOT_LIMIT after unmapped writes");

    // low address bits are ignored
    for (int low = 1; low < 4; low++)
      u_reg.expect_value(REG_ID | 8'(low), ID_VALUE, '1, "ID at an unaligned address");
    u_reg.write(REG_ENABLE_LO | 8'h2, 32'h1234_5678);
    u_reg.expect_value(REG_ENABLE_LO, 32'h1234_5678, '1, "ENABLE_LO written at an unaligned address");

    // read-write and read-only registers
    for (int i = 0; i < 4; i++) begin
      pattern = test_rng.next();
      u_reg.write(REG_ENABLE_LO, pattern);
      u_reg.write(REG_ENABLE_HI, ~pattern);
      u_reg.expect_value(REG_ENABLE_LO, pattern,  '1, "ENABLE_LO");
      u_reg.expect_value(REG_ENABLE_HI, ~pattern, '1, "ENABLE_HI");
    end
    u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    u_reg.write(REG_ENABLE_HI, 32'hffff_ffff);
    u_reg.write(REG_ID,        32'd0);
    u_reg.write(REG_STATUS,    32'hffff_ffff);
    u_reg.write(REG_REPLAY_LO, 32'hffff_ffff);
    u_reg.write(REG_REPLAY_HI, 32'hffff_ffff);
    u_reg.write(REG_LAUNCHES,  32'hffff_ffff);
    u_reg.expect_value(REG_ID,        ID_VALUE, '1, "ID after a write");
    u_reg.expect_value(REG_STATUS,    32'd0,    '1, "STATUS after a write");
    u_reg.expect_value(REG_REPLAY_LO, 32'd0,    '1, "REPLAY_LO after a write");
    u_reg.expect_value(REG_REPLAY_HI, 32'd0,    '1, "REPLAY_HI after a write");
    u_reg.expect_value(REG_LAUNCHES,  32'd0,    '1, "LAUNCHES after a write");

    // SLOT_LIMIT clamping
    for (int v = 0; v < 16; v++) begin
      u_reg.write(REG_SLOT_LIMIT, 32'(v));
      u_reg.expect_value(REG_SLOT_LIMIT, 32'(slot_limit_stored(32'(v))), '1, $sformatf("SLOT_LIMIT after writing %0d", v));
    end
    u_reg.write(REG_SLOT_LIMIT, 32'd8);

    // back-to-back accesses
    void'(u_reg.post(1'b1, REG_ENABLE_LO, 32'h0f0f_0f0f));
    u_reg.read(REG_ENABLE_LO, value);
    void'(u_reg.post(1'b1, REG_ENABLE_LO, 32'hffff_ffff));
    u_reg.expect_value(REG_ENABLE_LO, 32'hffff_ffff, '1, "ENABLE_LO after back-to-back writes");
    if (value != 32'h0f0f_0f0f)
      fail($sformatf("ENABLE_LO read back 0x%08h right after a write", value));

    // every error bit, then W1C one at a time
    completion_policy = 0;
    core_dead[9] = 1'b1;
    grid = send(random_pointer(), 900);
    wait_seen(grid);
    complete(grid);
    complete(grid);
    complete(32'h0bad_0bad);
    void'(send(random_pointer(), MAX_ARG_BYTES + 1));
    void'(send(region_pointer(2), 16));
    begin
      logic [47:0] pointer;
      pointer = region_pointer(0);
      inject_fault(pointer, 2'b10);
      void'(send(pointer, 16));
      pointer = region_pointer(0);
      inject_fault(pointer, 2'b11);
      void'(send(pointer, 16));
    end
    wait_completions();
    core_dead[9] = 1'b0;
    wait_delivered();
    completion_policy = 1;
    for (int i = blocks.size() - 4; i < blocks.size(); i++)
      if (!blocks[i].completion_queued)
        complete(blocks[i].grid_id);
    wait_completions();
    wait_cycles(20);
    core_extra_credit[3]  = 1;
    core_extra_credit[40] = 1;
    wait_cycles(20);
    u_reg.expect_value(REG_ERROR,     32'h7f,      '1, "ERROR with every cause");
    u_reg.expect_value(REG_CREDIT_LO, 32'd1 << 3,  '1, "CREDIT_LO");
    u_reg.expect_value(REG_CREDIT_HI, 32'd1 << 8,  '1, "CREDIT_HI");
    u_reg.write(REG_ERROR, 32'h0000_0001);
    u_reg.expect_value(REG_ERROR, 32'h7e, '1, "ERROR after clearing bit 0");
    u_reg.write(REG_ERROR, 32'h0000_0040);
    u_reg.expect_value(REG_ERROR, 32'h7e, '1, "ERROR bit 6 is not cleared by a write");
    u_reg.write(REG_ERROR, 32'h0000_0016);
    u_reg.expect_value(REG_ERROR, 32'h68, '1, "ERROR after clearing bits 1, 2 and 4");
    u_reg.write(REG_ERROR, 32'h0000_0000);
    u_reg.expect_value(REG_ERROR, 32'h68, '1, "ERROR after writing zero");
    u_reg.write(REG_CREDIT_LO, 32'd1 << 3);
    u_reg.expect_value(REG_CREDIT_LO, 32'd0, '1, "CREDIT_LO after clearing");
    u_reg.expect_value(REG_ERROR, 32'h68, '1, "ERROR bit 6 with a credit error left");
    u_reg.write(REG_CREDIT_HI, 32'hffff_ffff);
    u_reg.expect_value(REG_ERROR, 32'h28, '1, "ERROR after clearing every credit error");
    u_reg.write(REG_ERROR, 32'h0000_0028);
    unbound_completions  = 0;
    repeated_completions = 0;

    // STATUS with one slot held by a core without credit and three
    // descriptors queued behind it
    u_reg.write(REG_SLOT_LIMIT, 32'd1);
    completion_policy = 0;
    core_dead[50] = 1'b1;
    grid = send(random_pointer(), 600);
    for (int i = 0; i < 3; i++)
      void'(send(random_pointer(), 100));
    wait_seen(grid);
    complete(grid);
    wait_cycles(300);
    u_reg.expect_value(REG_STATUS, 32'h0000_0103, '1, "STATUS with one slot held and three descriptors queued");
    core_dead[50] = 1'b0;
    completion_policy = 1;
    for (int i = blocks.size() - 3; i < blocks.size(); i++)
      wait_seen(blocks[i].grid_id);
    u_reg.write(REG_SLOT_LIMIT, 32'd8);

    // an unbound completion against a write that clears ERROR[4]
    wait_completions();
    w1c_sweep();

    // launches counted
    for (int i = 0; i < 6; i++)
      void'(send(random_pointer(), test_rng.range(0, 300), random_mask()));
    finish_run('0);
  endtask

  // The completion is taken from 14 cycles before to 2 cycles after the
  // write's acknowledge, so that in one trial its error event lands in the
  // cycle of the write. The bit must stay set for a completion taken after
  // the acknowledge, and be cleared for one whose status delay ended before
  // the write was requested. The outcomes are listed against the
  // completion's cycle less the acknowledge's.
  task automatic w1c_sweep();
    int          ticket;
    int          taken;
    int          request;
    int          acked;
    logic [31:0] value;
    string       outcome;
    completion_policy = 0;
    outcome = "";
    for (int lead = 12; lead >= -4; lead--) begin
      if (lead > 0) begin
        complete(32'h0bad_1000);
        wait_cycles(lead);
        ticket = u_reg.post(1'b1, REG_ERROR, 32'h10);
      end else begin
        ticket = u_reg.post(1'b1, REG_ERROR, 32'h10);
        wait_cycles(-lead);
        complete(32'h0bad_1000);
      end
      u_reg.wait_for(ticket);
      wait_completions();
      wait_cycles(STATUS_WINDOW + 2);
      u_reg.read(REG_ERROR, value);
      taken   = completion_cycle;
      request = u_reg.request_cycles[ticket];
      acked   = u_reg.ack_cycles[ticket];
      if (value != (32'(value[4]) << 4))
        fail($sformatf("ERROR 0x%08h after an unbound completion", value));
      if (taken > acked && !value[4])
        fail($sformatf("ERROR[4] lost: completion taken at cycle %0d, after the clearing write's reg_ack at %0d",
                       taken, acked));
      if (taken + STATUS_WINDOW < request && value[4])
        fail($sformatf("ERROR[4] set by a completion at cycle %0d survived a clearing write requested at %0d",
                       taken, request));
      outcome = {outcome, $sformatf(" %0d:%0d", taken - acked, value[4])};
      u_reg.write(REG_ERROR, 32'h10);
      u_reg.expect_value(REG_ERROR, 32'd0, '1, "ERROR after clearing bit 4");
    end
    unbound_completions = 0;
    completion_policy   = 1;
    note($sformatf("ERROR[4] after a completion at reg_ack + n (n:bit):%s", outcome));
  endtask

  // ---------------------------------------------------------------- pass-through
  task automatic run_passthrough();
    core_setup(1, 20, 5);
    u_host.valid_permille = 1000;
    wait_cycles(600);
    u_host.valid_permille = 100;
    for (int i = 0; i < 4; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    wait_cycles(600);
    u_host.valid_permille = 500;
    pulse_reset(0.4);
    for (int i = 0; i < 4; i++)
      void'(send(random_pointer(), test_rng.range(0, MAX_ARG_BYTES), random_mask()));
    wait_cycles(600);
    $display("FIGURE passthrough_cycles %0d", u_host.measured_latency());
    finish_run('0);
  endtask

  // ---------------------------------------------------------------- random traffic
  task automatic random_traffic(int count, bit faults);
    logic [47:0] pointer;
    int          length;
    int          choice;
    for (int i = 0; i < count; i++) begin
      choice = test_rng.range(0, 99);
      if (choice < 5)
        length = MAX_ARG_BYTES + test_rng.range(1, 2000);
      else if (choice < 15)
        length = 0;
      else if (choice < 50)
        length = MAX_ARG_BYTES;
      else
        length = test_rng.range(1, MAX_ARG_BYTES);
      pointer = random_pointer();
      if (faults && test_rng.chance(40))
        pointer[1:0] = 2'(test_rng.range(1, 3));
      if (faults && length > 0 && length <= MAX_ARG_BYTES && test_rng.chance(60))
        inject_fault(pointer + 48'(test_rng.range(0, length - 1)),
                     test_rng.chance(500) ? 2'b10 : 2'b11);
      void'(send(pointer, length, random_mask()));
    end
  endtask

  task automatic random_setup();
    core_setup(test_rng.range(0, 4), test_rng.range(0, 80), test_rng.range(1, 40));
    axi_arready_permille = test_rng.range(300, 1000);
    axi_rvalid_permille  = test_rng.range(300, 1000);
    descriptor_gap_max   = test_rng.range(0, 200);
    completion_delay_max = test_rng.range(0, 300);
    completion_policy    = test_rng.range(1, 2);
    u_host.valid_permille = test_rng.range(0, 1000);
  endtask

  task automatic run_random_reset();
    for (int round = 0; round < 5; round++) begin
      random_setup();
      random_traffic(test_rng.range(4, 20), 1'b1);
      wait_cycles(test_rng.range(50, 1500));
      pulse_reset(real'(test_rng.range(5, 95)) / 100.0);
      descriptors_waiting.delete();
    end
    random_setup();
    random_traffic(16, 1'b0);
    finish_run('0, 1'b1);
  endtask

  task automatic run_random();
    logic [31:0] mask;
    random_setup();
    random_traffic(30, 1'b1);
    for (int step = 0; step < 6; step++) begin
      wait_cycles(test_rng.range(200, 800));
      mask = ~(32'd1 << test_rng.range(0, 31));
      u_reg.write(REG_ENABLE_LO, mask);
      wait_cycles(test_rng.range(50, 400));
      u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
    end
    wait_delivered();
    finish_run('0, 1'b1);
  endtask

  // ---------------------------------------------------------------- model-checking cases
  // The cases below come from the counterexamples of the replay and slot
  // models. Cases whose outcome hangs on one cycle are swept over offsets.
  task automatic run_models();
    localparam int PORT = 21;
    logic [31:0] grid;
    logic [31:0] second;
    logic [31:0] third;
    lpi_tb_block block;
    core_setup(1, 0, 0);

    // 1: a port in replay on a block of its own when a block for every core
    //    starts; it gets the first block whole, then the second
    for (int trial = 0; trial < 2; trial++) begin
      core_busy_permille[PORT] = 0;
      wait_core_idle(PORT);
      core_dead[PORT] = 1'b1;
      void'(send(random_pointer(), 32, 64'd1 << PORT));
      grid = send(random_pointer(), MAX_ARG_BYTES, 64'd1 << PORT);
      wait_seen(grid);
      wait_cycles(40);
      u_reg.expect_value(REG_REPLAY_LO, 32'd1 << PORT, 32'd1 << PORT, "port in replay on its own block");
      core_busy_permille[PORT] = 1000;
      core_busy_max[PORT]      = 4 + 6 * trial;
      core_dead[PORT]          = 1'b0;
      void'(send(random_pointer(), MAX_ARG_BYTES));
      wait_delivered();
    end
    core_busy_permille[PORT] = 0;
    wait_core_idle(PORT);

    // 2: after reset, a grid completed at once and launched again waits for
    //    every core to take the first block
    pulse_reset(0.5);
    completion_policy = 0;
    core_dead[PORT] = 1'b1;
    grid = send(random_pointer(), MAX_ARG_BYTES);
    wait_seen(grid);
    complete(grid);
    descriptors_waiting.push_back(descriptor(grid, random_pointer(), 700, '1));
    wait_cycles(600);
    if (find_grid(grid, 1).first_seen >= 0)
      fail("a grid launched again was delivered before every core had its first block");
    core_dead[PORT] = 1'b0;
    wait_seen(grid, 1);
    complete(grid);
    wait_delivered();
    wait_completions();

    // 3: with one slot, a grid launched again and completed at once holds the
    //    slot until every core has its second block, whatever the drain
    //    report of the first version says
    u_reg.write(REG_SLOT_LIMIT, 32'd1);
    grid = send(random_pointer(), 400);
    wait_seen(grid);
    complete(grid);
    wait_delivered();
    wait_completions();
    core_dead[PORT] = 1'b1;
    descriptors_waiting.push_back(descriptor(grid, random_pointer(), MAX_ARG_BYTES, '1));
    wait_seen(grid, 1);
    complete(grid);
    third = send(random_pointer(), 200);
    wait_cycles(600);
    if (find_grid(third).first_seen >= 0)
      fail("a block was bound while the only slot waited for a core on a grid launched again");
    core_dead[PORT] = 1'b0;
    wait_seen(third);
    complete(third);
    wait_delivered();
    wait_completions();

    // 4: with one slot, a core without credit holds the next block back
    //    until it has all of the first, with the first block's data
    core_dead[PORT + 1] = 1'b1;
    grid = send(random_pointer(), MAX_ARG_BYTES);
    wait_seen(grid);
    complete(grid);
    second = send(random_pointer(), MAX_ARG_BYTES);
    wait_cycles(500);
    if (find_grid(second).first_seen >= 0)
      fail("the next block was bound while a core without credit still owed the only slot");
    core_dead[PORT + 1] = 1'b0;
    wait_seen(second);
    complete(second);
    wait_delivered();
    wait_completions();
    u_reg.write(REG_SLOT_LIMIT, 32'd8);
    completion_policy = 1;

    // 5: a port in replay with credits coming back one at a time never
    //    writes without a credit
    wait_core_idle(PORT);
    core_dead[PORT] = 1'b1;
    for (int i = 0; i < 2; i++)
      void'(send(random_pointer(), MAX_ARG_BYTES));
    wait_cycles(300);
    core_busy_permille[PORT] = 1000;
    core_busy_max[PORT]      = 24;
    core_dead[PORT]          = 1'b0;
    wait_delivered();

    // 6: enable cleared near a replay read for the core, then set again;
    //    the core gets nothing until word 0 of its next block
    for (int offset = 0; offset < 4; offset++) begin
      core_busy_permille[PORT] = 0;
      wait_core_idle(PORT);
      core_dead[PORT] = 1'b1;
      grid = send(random_pointer(), MAX_ARG_BYTES);
      wait_word(PORT, grid, 7);
      wait_cycles(60);
      core_busy_permille[PORT] = 1000;
      core_busy_max[PORT]      = 3;
      core_dead[PORT]          = 1'b0;
      wait_cycles(20 + offset);
      u_reg.write(REG_ENABLE_LO, ~(32'd1 << PORT));
      wait_cycles(12);
      u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
      wait_cycles(ENABLE_WINDOW);
      second = send(random_pointer(), 300);
      wait_delivered();
      if (!find_grid(second).done_mask[PORT])
        fail($sformatf("core %0d did not take the block after its enable was set again", PORT));
    end
    core_busy_permille[PORT] = 0;

    // 7: the tail of a block for the port alone and word 0 of the next,
    //    whose other core is disabled, fill the lag buffer; the next word
    //    sends the port into replay, and credits come back one at a time
    for (int trial = 0; trial < 3; trial++) begin
      wait_core_idle(PORT);
      u_reg.write(REG_ENABLE_LO, ~(32'd1 << (PORT + 1)));
      wait_cycles(ENABLE_WINDOW);
      core_dead[PORT] = 1'b1;
      void'(send(random_pointer(), 16 * (7 + trial), 64'd1 << PORT));
      void'(send(random_pointer(), 600, (64'd1 << PORT) | (64'd1 << (PORT + 1))));
      wait_accepted();
      wait_broadcast_idle();
      u_reg.expect_value(REG_REPLAY_LO, 32'd1 << PORT, 32'd1 << PORT, "port in replay behind a full lag buffer");
      core_drain_period[PORT] = 6;
      core_dead[PORT]         = 1'b0;
      wait_delivered();
      core_drain_period[PORT] = 0;
      u_reg.write(REG_ENABLE_LO, 32'hffff_ffff);
      wait_cycles(ENABLE_WINDOW);
    end

    // 8 and 9: a port in replay reads the last word of its block while a
    //    block of other cores passes, and its next block starts around
    //    that read; first with its credits back at once after a stall,
    //    then with one credit at a time
    catch_up_sweep(PORT, 0, 30);
    catch_up_sweep(PORT, 4, 0);
    finish_run('0);
  endtask

  // until nothing is queued, fetched, staged or sent, in two reads in a row,
  // since the queue count follows a dequeue one cycle late
  task automatic wait_broadcast_idle(int limit = 2000);
    logic [31:0] status;
    int          idle;
    idle = 0;
    for (int waited = 0; waited < limit; waited += 8) begin
      u_reg.read(REG_STATUS, status);
      idle = (status[6:0] == 7'd0 && status[21:16] == 6'd0) ? idle + 1 : 0;
      if (idle == 2)
        return;
      wait_cycles(4);
    end
    fail($sformatf("STATUS 0x%08h, broadcast not idle", status));
  endtask

  // Blocks B (the port and a reference core), X (the reference alone) and C
  // (both) follow a long block for the reference, so all three are staged
  // and leave back to back. The port stalls in B, or drains one word every
  // period cycles. The result is the cycle at which the port took B's last
  // word, counted from B's word 0 at the reference, and the number of
  // cycles from the grant of that read (four cycles before the core takes
  // it from the lane) to C's word 0 at the station.
  localparam int CATCH_UP_WORDS = 40;

  task automatic catch_up_trial(int port, int period, int stall, int x_words, output int reach,
                                output int offset);
    int          reference;
    int          first;
    logic [31:0] b_grid;
    logic [31:0] c_grid;
    lpi_tb_block b;
    lpi_tb_block c;
    reference = port + 4;
    wait_core_idle(port);
    first = blocks.size() - epoch_base;
    void'(send(random_pointer(), MAX_ARG_BYTES, 64'd1 << reference));
    b_grid = send(random_pointer(), 16 * (CATCH_UP_WORDS - HEADER_WORDS), (64'd1 << port) | (64'd1 << reference));
    void'(send(random_pointer(), 16 * (x_words - HEADER_WORDS), 64'd1 << reference));
    c_grid = send(random_pointer(), 200, (64'd1 << port) | (64'd1 << reference));
    if (stall > 0)
      set_stall(port, first + 1, 8, stall);
    core_drain_period[port] = period;
    core_latency_max[port]  = 0;
    wait_delivered();
    core_drain_period[port] = 0;
    core_latency_max[port]  = 1;
    b      = find_grid(b_grid);
    c      = find_grid(c_grid);
    reach  = b.finish[port] - b.arrival[reference];
    offset = c.arrival[reference] - 1 - (b.finish[port] - 4);
  endtask

  // One trial with a long X finds when the port reads B's last word; the
  // others shorten X so that C's word 0 reaches the station from two cycles
  // before that read to five cycles after it. The core returns each credit
  // at once, so that the read keeps its cycle from trial to trial.
  task automatic catch_up_sweep(int port, int period, int stall);
    int    reach;
    int    offset;
    int    x_words;
    int    calibrated;
    string seen;
    catch_up_trial(port, period, stall, WORDS_PER_BLOCK, calibrated, offset);
    seen = $sformatf("%0d", offset);
    for (int target = -2; target <= 5; target++) begin
      x_words = target + calibrated - 3 - CATCH_UP_WORDS;
      if (x_words < HEADER_WORDS || x_words > WORDS_PER_BLOCK) begin
        fail($sformatf("port %0d took its block's last word %0d cycles after word 0, out of the sweep's reach",
                       port, calibrated));
        break;
      end
      catch_up_trial(port, period, stall, x_words, reach, offset);
      seen = {seen, $sformatf(" %0d", offset)};
    end
    note($sformatf("port %0d (period %0d, stall %0d) met its next block at offsets %s", port, period, stall, seen));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    for (int c = 0; c < core_count; c++)
      core_stall_block[c] = -1;
    wait (cycle >= 1);
    test_rng       = random_stream(3);
    completion_rng = random_stream(5);
    memory_seed    = 32'(seed_stream(9));
    bench_reset();

    // rst_n has been low since before the first edge
    reset_cycle = 0;
    core_setup(1, 0, 0);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.25);
    rst_n         = 1'b1;
    release_cycle = cycle + 1;
    wait_cycles(4);

    case (test_name)
      "workload":     run_workload();
      "replay":       run_replay();
      "errors":       run_errors();
      "slots":        run_slots();
      "enable":       run_enable();
      "reset":        run_reset();
      "regs":         run_regs();
      "passthrough":  run_passthrough();
      "random_reset": run_random_reset();
      "models":       run_models();
      "random":       run_random();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        verdict();
      end
    endcase
  end

endmodule
