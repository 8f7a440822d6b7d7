=========================
Socorro-LPI Design Review
=========================

1. Review
=========

The plan was reviewed before design work. The review had only the
requirements and the plan. It worked concrete cases through the plan,
recomputed its budgets and reported only faults that it could show, each with
its failing case (rows 1 to 8). A second review of the revised plan, with the
same inputs, found five more cases (rows 9 to 13). Row 14 is a change of the
replay architecture made while the partition RTL was written, and it was
reviewed in the same way. Row 15 was found by sign-off's crossing check on
the first routed top. The fixes below are part of the specification.

2. Findings
===========

The findings are listed below with the bench run or check that covers each.
Bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Replay shared the broadcast fan-out. During back-to-back blocks a core
       that lost credit for 5 cycles went into replay and received nothing
       until the burst ended. It held its slot, the root waited for that slot
       at launch 9, and all cores fell to one block per 256 cycles.
     - high
     - A separate replay lane (data, slot, version, word index, 16-bit port
       mask) beside the broadcast word. Each output register picks the
       broadcast word, the lag-buffer head or the replay word, and the oldest
       wanted word is served first. A port in replay keeps a constant distance
       and rejoins at an idle cycle or at a block that excludes it.
     - ``test=replay``, ``test=workload`` (block_cycles at most 128)
   * - 2
     - A staging row holds two words. Reading it once for both delayed the
       second word, so half the words took 8 cycles to ``u_part3``. Reading it
       once per word left no cycle in which both SRAMs could take a whole
       line.
     - high
     - Each row is read once per word. Each staging SRAM is read in two cycles
       of four and written a half-line at a time from a holding register in
       the others. The 7-cycle count is held by an RTL assertion and by a
       register count on the flat netlist, since the bench cannot see the read
       edge.
     - RTL assertion in all bench runs, netlist register count in
       ``make signoff``, ``test=workload`` (fill during a burst)
   * - 3
     - The locked cell ceilings (138,000 and 70,000) are twice the planned
       sizes, so the size check passes a design far above its estimate.
     - medium
     - None at the time, because synthesis settings alone move the count by
       about half. The planned sizes are the project's own figures, set by
       ``LAG_DEPTH`` and reported from the first synthesis. The ceilings now
       follow the frozen netlists at about twice each level's synthesized
       count (82,000 and 33,000).
     - cell counts of each synthesis run in ``runs/`` and the README
   * - 4
     - Grid 5 was launched twice with its second block still in staging. The
       first completion matched both, the empty trackers reported drained,
       and launch 9 overwrote the second grid's arguments.
     - medium
     - Drain reports carry the slot version and count only after the last word
       of that version. A descriptor whose grid ID is bound waits at the head
       of the queue. A completion for an unbound grid ID sets an error bit and
       is ignored.
     - ``test=slots`` (duplicate grid ID, completion before delivery,
       completion for an unknown grid, completion twice)
   * - 5
     - Credits had no bound and no reload. A core that stopped returning
       credit held its slots and stalled all 64 cores, and an extra pulse
       overflowed the core's buffer or wrapped the counter.
     - high
     - The count saturates at 8 and an extra pulse sets the core's error bit.
       Clearing the core's enable bit drops its pending words so its slots
       drain, and ``REPLAY`` shows each port in replay. The reload on enable
       first planned here was withdrawn (row 9).
     - ``test=enable`` (dead core disabled and enabled again),
       ``test=errors`` (extra pulse), ``test=reset`` (credits outstanding)
   * - 6
     - Setting an enable bit at word 60 made the port live at once. The core
       got words 60 to 127 over an older grid's words 0 to 59, and the
       tracker counted it drained.
     - medium
     - A set bit takes effect at the next block's word 0, a cleared bit at
       once.
     - ``test=enable`` (set and cleared in mid-block and in mid-replay)
   * - 7
     - Reset in mid-traffic. The ready outputs stayed high for the edge after
       ``rst_n`` fell and a descriptor was taken and lost, a burst cut by
       reset answered the next read with stale beats, and resetting the
       host-bus stations dropped the copy engines' words.
     - medium
     - ``rst_n`` is asserted with the resets of the AXI4 interconnect and of
       the cores' write ports. The host-bus stations take no reset. The
       minimum reset length covers the synchronizer, the reset pipeline and
       the four stations. The ready outputs were changed again in row 11.
     - ``test=reset``, ``test=random_reset``, the four-state reset
       simulation
   * - 8
     - Argument length 0 made ARLEN wrap to a 256-beat burst. A length above
       1984 overran the 2 KB staging block and wrapped the word index over the
       header.
     - medium
     - Length 0 reads nothing and sends the header alone. A length above 1984
       or a misaligned pointer sends the header alone with an error code and
       sets the error register. An AXI4 error response sends the block with an
       error code. A launch always binds a slot and reaches its cores.
     - ``test=errors`` (lengths 0, 1984, 1985 and 4095, misaligned pointer,
       SLVERR, DECERR, a burst across 4 KB)
   * - 9
     - Enabling a core again reloaded its credits while its buffer was still
       full, so the port could write past the room the core had.
     - high
     - Enabling never reloads. Pulses are counted while the core is disabled,
       and only reset reloads the count.
     - ``test=enable``, ``test=reset``
   * - 10
     - A slot could be counted drained while its last words were still on the
       bus to ``u_part3``, and be bound again under them.
     - high
     - A partition reports slot s drained for version v only after it has
       received the last word of v and each port that took word 0 of v and
       is still enabled has written its words. The allocator releases the slot only when all four
       partitions report the slot's current version.
     - ``test=slots``
   * - 11
     - The assertion of ``rst_n`` changed ``desc_ready``, ``cpl_ready`` and
       ``reg_ack`` between clock edges, at masters that keep running through
       the reset.
     - medium
     - These three are register outputs that fall at a clock edge, one edge
       before their logic takes reset. ``m_axi_arvalid`` and ``m_axi_rready``
       are gated by ``rst_n`` and the synchronizer output, since the
       interconnect is reset with the design. Row 15 gives the timing of all
       five.
     - ``test=reset``, ``test=random_reset``
   * - 12
     - With the ``clk`` pin on the west edge, the clock insertion delay to the
       far registers used up the output budgets.
     - high
     - The budgets count from the mean clock arrival at the registers, and the
       ``clk`` pin moves to the middle of the south edge so the trunk runs both
       ways.
     - flat timing script, sign-off's clocks check
   * - 13
     - The block dimension fields of 10, 10 and 6 bits could not hold 1024 or
       64.
     - medium
     - Widened to 11, 11 and 7 bits from reserved bits, holding plain values.
     - ``test=workload`` (block dimensions 1024, 1024 and 64)
   * - 14
     - A replay read granted in cycle t took its SRAM address straight from
       the grant logic so that its ports could take it in t+1. That path
       missed the clock by about 50 ps in trial synthesis of the partition.
       Registering the address alone breaks the planned rules. The cycle
       model then granted a port reads beyond its credit, and let a port
       write a lag or station word ahead of its own replay word under way.
     - high
     - The lane is pipelined (issue register, SRAM read, lane register), and
       ports take a read in t+3. The reads in the three stages count against
       the port's credit. A port that rejoins stores the station word in its
       lag buffer and waits for its reads under way before it pops the buffer
       or takes live words. The owe bit clears one cycle after the output
       register takes the last word. The replay cycle model follows these
       rules and passes.
     - ``make model`` (replay_cycle), ``test=replay``
   * - 15
     - The reset synchronizer asserted its output as soon as ``rst_n`` fell,
       and that output reached the data inputs of synchronously reset flops
       and the enables of clock gates. A fall of ``rst_n`` just before an
       edge could leave some of them metastable. Sign-off's crossing check
       found it on the first routed top (run 005).
     - medium
     - The synchronizer takes ``rst_n`` at its data input, so both edges are
       synchronized, and every other register and clock gate takes reset only
       from its output. The ready and acknowledge outputs fall at the third
       edge and the partitions take reset at the sixth. ``m_axi_arvalid`` and
       ``m_axi_rready`` are each the AND of their register, the synchronizer
       output and ``rst_n``, so they fall as soon as ``rst_n`` falls, as AXI4
       section A3.1.2 allows, and rise only from their registers. The minimum
       length of 16 cycles still covers them.
     - sign-off crossings check, ``test=reset`` (an address waiting for
       ``m_axi_arready`` at the fall of ``rst_n``), ``test=random_reset``,
       the top testbench's check in every run that both outputs are 0 at
       each edge while ``rst_n`` is low

3. Review of release 1.1
========================

Section 11 of the specification (area and power recovery after release 1.0)
was reviewed once, before work on release 1.1, with the requirements, the plan,
the work order and the released design's documents as its only inputs. Its
findings are listed below as rows 16 to 20, with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - A height cut of more than three rows does not fit the top. The strip is
       the partition core plus 25.128 um, and the staging column needs
       180.84 um. A core of 157.68 um holds 55 to 57% only for 9,334 to
       9,674 um2 of cells, and a fourth row off leaves a strip of 180.65 um.
     - medium
     - The core stays at least 157.68 um tall, and the rest of the shrink
       comes from the width. The integration notes list the new pin spans.
     - floorplan check on the 1.1 layouts (utilization 55.0 to 57.0%,
       channels, pin sides), staging column inside the strip in sign-off's
       placement check (run 010)
   * - 17
     - The plan froze the RTL and also allowed an RTL change for power after
       the outline was set. About 1,000 cells move the partition one point of
       utilization, so such a change would use up the single redo of the
       outline.
     - medium
     - No RTL change in release 1.1.
     - equivalence of the 1.1 netlists with the frozen RTL in sign-off's
       equiv and rtl checks, and an empty diff of ``rtl/`` against the
       freeze (run 010)
   * - 18
     - The top's power test compared the strip's total, which holds four
       partitions, so a partition 1.5 mW lower would hide a top 5 mW higher.
     - medium
     - The top is judged on its own power (the strip less four partitions),
       group by group, and the partition on its own.
     - power of both levels at TT by group, 1.0 against 1.1
       (``scripts/power_groups.py``, run 010)
   * - 19
     - The bench is locked as it stands after the survivor work of run 009.
       A sign-off of the 1.0 release commit, which lacks the partition bench,
       fails the lock check against it.
     - low
     - The 1.0 design with the locked bench is the run-009 commit, whose
       RTL, constraints and flow equal those of the 1.0 release commit.
     - sign-off's lock check in every CI run
   * - 20
     - Hold is judged at FF, where the strip's insertion is 288.4 ps and the
       partition's 143.0 ps. An input captured 27.1 ps after the mean arrival
       needs about 49.5 ps of delay, so an 11% shorter tree saves only about
       1.5 ps, and a shorter tree can raise the port registers' spread.
     - medium
     - The tree and the hold budget by port group are planned in the
       specification, hold is repaired with the kit's delay cells, and no
       insertion may rise at any corner.
     - ``make clock-report`` (insertion and port-register spread by group at
       SS and FF) and ``make repair-cells`` (hold cells by port group), 1.0
       against 1.1 (run 010)

4. Review of release 1.2
========================

Section 21 of the specification (the exact credit error as an ECO of the
partition) was reviewed before work in the same way, with the requirements,
the specification and the released design's documents and RTL. The fixes
below are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - A draft added a register in each port for the write of the cycle
       before. It is not needed: in the cycle that handles a pulse seen in
       cycle t, ``credit_count`` is C(t) - w(t) - w(t+1) and
       ``core_wvalid`` is w(t+1), so their sum is 8 exactly when C = 8 and
       w = 0. The 64 registers would have brought new clock sinks, longer
       scan chains, new scan links and a clock-tree exception.
     - medium
     - The error is ``credit_pulse`` with ``credit_count + core_wvalid = 8``,
       a pulse is counted only when it sets no error, and no register is
       added.
     - the credit cases of the patched bench (``eco/bench.patch``) on every
       port of every partition, the patched bench failing on the 1.1 RTL,
       and sign-off's frozen clock-tree check (run 013)
   * - 22
     - The draft hung the new register on the nearest clock leaf. Of a
       port's about 885 registers, 715 sit behind the lag buffer's clock
       gates, so a register on a gated leaf held a stale value while the port
       was live, an extra pulse was counted and the count reached 9. Scan
       shift passes, since ``scan_en`` opens the gates.
     - high
     - No register is added (row 21).
     - equivalence of the ECO's netlist with the patched RTL's synthesis in
       functional mode, and the frozen clock-tree check (run 013)
   * - 23
     - Copying the changed registers' whole fan-in cones copies ``load``,
       which reaches back to the station copy, the replay lane mask and the
       enables, as a second unbuffered net across 380 um of port tiles;
       release 1.1 needed 760 and 440 rebuffers on those fan-outs.
     - medium
     - The patch reads the outputs of ``credit_pulse``, ``credit_count``
       and ``core_wvalid``, the D pin of ``core_wvalid`` and a net of the
       reset's buffer tree, and drives the D pins of ``credit_count``,
       ``credit_level`` and the port's ``stat_credit_err`` register. Repair
       is limited to the new cells and nets.
     - cells added and nets rerouted in the frozen check's figures against
       the ECO's goals, and setup, slew and capacitance at SS in the
       partition's ECO sign-off (run 013)
   * - 24
     - The top was frozen yet given spare cells, which breaks its netlist and
       placement keeps, and its design file still named the frozen port RTL,
       so the levels check and the top's bench would see the old partition.
       Spare cells with tied inputs and open outputs serve no function.
     - high
     - No spare cells. The top's ECO configuration has its own design file
       naming the patched partition RTL and bench, and keeps its netlist,
       placement, pins, pin order, outline and clock tree.
     - the top's ECO sign-off: frozen, levels, bench and rtl (run 013)
   * - 25
     - Hold at FF has no margin to lose: +0.56 ps flat on the host bus into
       ``u_part0``, +0.64 ps at the top and +3.12 ps in the partition. An
       ECO route that moves neighbouring or clock wires by 1 ps at the pass
       station breaks flat hold, and the top's netlist is frozen.
     - medium
     - The clock nets are held in the ECO route, flat timing gates the ECO,
       and a top stage limited to hold-delay cells on failing ``pass_in_``
       inputs is allowed if needed.
     - ``make flat-timing`` on the ECO layouts in both modes at SS, TT and FF,
       and each level's hold against 1.1's (run 013)

5. Checked and found sound
==========================

The reviews recomputed the following and found them sound: the four host-bus
stations and their worst stages (about 590 ps of 667 for ``pass_in_`` and 550
for ``pass_out_``), the staging SRAM to root path (about 400 ps with the 10%
derate, an estimate on a typical-only view), station to station (about
270 ps), the partition fan-out (450 to 550 ps), memory sizes and address
widths, the descriptor's 256 bits, the 4 KB split with at most 32 beats, pin
counts on each partition edge and on the west edge of the strip, track use at
a cut over the SRAMs (about 63%, routable with the M4 share of the buses in the
port rows), the IR split, and the locked periods, modes, uncertainties, port
budgets, layers and SRAM powers.

The review of release 1.1 recomputed and found sound: the 1.0 outline
arithmetic, channels of 6.0 to 7.7 um for any width on the 1.728 um grid, the
strip's aspect (3.78 in 1.0, 3.92 after a three-row cut), about 1,110
horizontal tracks through the band with the host-bus pins in 34.8 um rows,
no register added to the 7-cycle broadcast or the 4-cycle host bus, the port
budgets summing within the cycle, the IR shares, the bump rows on a shorter
strip and the clock pin inside the floorplan check's window.

The review of release 1.2 worked through the exact rule and found it sound
for a pulse and a write in one cycle, back-to-back pulses, replay and lag
traffic, enable changes and the first cycle after reset.

Two notes were kept. The staging column (168 um) nearly fills the strip's
height. Sign-off's utilization figure counts the SRAMs and reads about 66%
where the specification's definition reads 56%.
