// ============================================================================
// lpi_tb_core.sv : core model with receive buffer and checker
// ============================================================================

module lpi_tb_core
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
#(
  parameter int INDEX = 0
)
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wvalid,
  input  logic [2:0]    wslot,
  input  logic [3:0]    wversion,
  input  logic [6:0]    wword,
  input  logic          wlast,
  input  logic [127:0]  wdata,
  output logic          credit
);

  lpi_tb_random  rng;
  bit            seeded;
  int            held;
  int            credit_due [$];
  int            busy_until;
  lpi_tb_block   current;
  int            current_start;
  int            next_word;
  int            credit_count;
  bit            pulse_at_full;

  initial credit = 1'b0;

  // ---------------------------------------------------------------- block lookup
  // The header's first word names the grid, so it identifies the block among
  // the ones this core may take next. Older blocks passed over must be ones
  // the core was allowed to miss. When no block matches, the first one owed
  // is taken, so that the word check reports the difference.
  function automatic lpi_tb_block pick_block();
    lpi_tb_block candidate;
    lpi_tb_block owed;
    int          owed_index;
    owed       = null;
    owed_index = -1;
    for (int i = core_next[INDEX]; i < blocks.size(); i++) begin
      candidate = blocks[i];
      if (!candidate.mask[INDEX])
        continue;
      if (wdata == candidate.body[0] &&
          (!candidate.bound || (candidate.slot == wslot && candidate.version == wversion))) begin
        for (int k = core_next[INDEX]; k < i; k++)
          if (blocks[k].mask[INDEX])
            blocks[k].skip_mask[INDEX] = 1'b1;
        if (owed_index >= 0)
          fail($sformatf("core %0d skipped %s, which it owes, and received %s",
                         INDEX, blocks[owed_index].name(), candidate.name()));
        return candidate;
      end
      if (owed_index < 0 && required(INDEX, candidate)) begin
        owed       = candidate;
        owed_index = i;
      end
    end
    return owed;
  endfunction

  // ---------------------------------------------------------------- one received word
  function automatic void receive();
    logic [127:0] expected;

    if ($isunknown({wslot, wversion, wword, wlast, wdata}))
      fail($sformatf("core %0d write with unknown fields", INDEX));
    if (held >= CORE_CREDITS)
      fail($sformatf("core %0d receive buffer overflow (%0d entries held)", INDEX, held));
    else
      held++;
    if (!enable_mask[INDEX] && cycle > enable_cycle[INDEX] + ENABLE_WINDOW + 2)
      fail($sformatf("core %0d written while disabled since cycle %0d", INDEX, enable_cycle[INDEX]));

    if (current == null) begin
      if (wword != 7'd0) begin
        fail($sformatf("core %0d received word %0d with no block in progress (slot %0d version %0d)",
                       INDEX, wword, wslot, wversion));
        return;
      end
      current = pick_block();
      if (current == null) begin
        fail($sformatf("core %0d received an unexpected block, grid 0x%08h slot %0d version %0d",
                       INDEX, wdata[31:0], wslot, wversion));
        return;
      end
      // after a set, the first block is one that began after the set
      if (enable_mask[INDEX] && current.first_seen >= 0 &&
          current.first_seen + 4 < enable_cycle[INDEX])
        fail($sformatf("core %0d joined %s, which started at cycle %0d, after its enable changed at cycle %0d",
                       INDEX, current.name(), current.first_seen, enable_cycle[INDEX]));
      current_start         = cycle;
      current.arrival[INDEX] = cycle;
      next_word             = 0;
      if (!current.bound)
        block_seen(current, wslot, wversion);
    end

    if (wslot != current.slot || wversion != current.version)
      fail($sformatf("core %0d %s word %0d: slot %0d version %0d, expected slot %0d version %0d",
                     INDEX, current.name(), wword, wslot, wversion, current.slot, current.version));
    if (int'(wword) != next_word) begin
      fail($sformatf("core %0d %s: word %0d, expected word %0d", INDEX, current.name(), wword, next_word));
      next_word = int'(wword);
    end
    if (next_word < current.words) begin
      expected = current.word(next_word);
      if (wdata != expected)
        fail($sformatf("core %0d %s word %0d: data %032h, expected %032h",
                       INDEX, current.name(), wword, wdata, expected));
    end else
      fail($sformatf("core %0d %s: word %0d beyond the block's %0d words", INDEX, current.name(), wword, current.words));
    if (wlast != (next_word == current.words - 1))
      fail($sformatf("core %0d %s word %0d: last flag %0d, block has %0d words",
                     INDEX, current.name(), wword, wlast, current.words));

    if (current.index - epoch_base == core_stall_block[INDEX] && next_word == core_stall_word[INDEX]) begin
      busy_until               = cycle + 1 + core_stall_length[INDEX];
      core_stall_block[INDEX]  = -1;
    end

    core_last_block[INDEX] = current.index;
    core_last_word[INDEX]  = next_word;
    next_word++;
    if (wlast || next_word >= current.words) begin
      current.done_mask[INDEX] = 1'b1;
      current.finish[INDEX]    = cycle;
      core_next[INDEX]         = current.index + 1;
      current                  = null;
    end
  endfunction

  // ---------------------------------------------------------------- enable changes
  // A cleared enable ends the block in progress once the change has reached
  // the port; a set enable after a clear always starts from a new block.
  function automatic void follow_enable();
    if (current == null)
      return;
    if ((!enable_mask[INDEX] && cycle > enable_cycle[INDEX] + ENABLE_WINDOW + 2) ||
        (enable_mask[INDEX] && enable_cycle[INDEX] > current_start)) begin
      current.skip_mask[INDEX] = 1'b1;
      core_next[INDEX]         = current.index + 1;
      current                  = null;
    end
  endfunction

  // ---------------------------------------------------------------- credit count at the pins
  // The count follows C - w + p from the pins, as an upper bound: a pulse
  // dropped at a full count may still be counted against a write in the next
  // cycle, since a port may count a pulse one cycle late.
  function automatic void count_credit(bit write, bit pulse);
    bit late;
    late = pulse_at_full && write;
    if (write && credit_count == 0)
      fail($sformatf("core %0d written without credit", INDEX));
    pulse_at_full = credit_count == CORE_CREDITS && pulse && !write;
    credit_count  = credit_count - int'(write) + int'(pulse) + int'(late);
    if (credit_count > CORE_CREDITS)
      credit_count = CORE_CREDITS;
  endfunction

  // ---------------------------------------------------------------- bank and credit return
  function automatic void drain();
    if (held > 0 && !core_dead[INDEX] && cycle >= busy_until) begin
      held--;
      credit_due.push_back(cycle + rng.range(0, core_latency_max[INDEX]));
      if (core_drain_period[INDEX] > 1)
        busy_until = cycle + core_drain_period[INDEX];
      else if (core_busy_permille[INDEX] > 0 && rng.chance(core_busy_permille[INDEX]))
        busy_until = cycle + 1 + rng.range(0, core_busy_max[INDEX]);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!seeded) begin
        rng    = random_stream(1000 + INDEX);
        seeded = 1'b1;
      end
      held          = 0;
      busy_until    = 0;
      current       = null;
      next_word     = 0;
      credit_count  = CORE_CREDITS;
      pulse_at_full = 1'b0;
      credit_due.delete();
      credit <= 1'b0;
    end else begin
      count_credit(wvalid, credit);
      follow_enable();
      if (wvalid)
        receive();
      drain();
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit <= 1'b1;
      end else if (core_extra_credit[INDEX] > 0) begin
        core_extra_credit[INDEX]--;
        credit <= 1'b1;
      end else
        credit <= 1'b0;
    end
    core_held[INDEX]            = held;
    core_credits_pending[INDEX] = credit_due.size();
  end

endmodule
