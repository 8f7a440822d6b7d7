===========================================
Run 005: first sign-off runs of both levels
===========================================

Both levels were taken to GDS with the partition budgets of run 004 and
judged by ``signoff run`` in full. Three runs were stopped or superseded;
their findings changed the design and the flow.

Partition, first layout
=======================

The first full run on the partition stopped in the power and IR checks, and
later in gate-level simulation of the final netlist, with::

    yosys exited with 1: final.v:170300: ERROR: Cannot add cell
    `\clock_sram_u_mirror_g_bank_0__u_sram_u_macro' because a signal with the
    same name was already created

The clock-tree stage named each SRAM's clock buffer and its output net
alike, which the netlist reader of those checks refuses. The nets now carry
their own names (``clock_sram_net_*``). The partition was rebuilt from the
clock tree; nothing else in it changed.

On the rebuilt layout the following checks passed before the run was
stopped (the next section says why): lock, placement, size, structure, grid,
design, LVS, parasitics, electrical, corners, slack (36 of 36 items, both
modes and both corners), crossings, rtl, equiv, macros, coverage, bench and
routing.

Top level
=========

A run on the first routed top with the same partition passed lock, size,
structure, design, equiv, placement, grid, parasitics, bench, electrical,
corners and coverage, and failed two checks before it was ended by the
machine's memory limit (exit 137, with the partition's run beside it):

=========  ===============================================================
Check      Finding
=========  ===============================================================
slack      setup func SS -2.1 ps on 3 ends, ``pass_in_data[151]`` into
           ``u_part0``
crossings  ``rst_n reaches u_fetch.g_entry[0].u_entry_gate.u_cell.ENA,
           which is no flip-flop``; ``rst_n to u_desc_queue.desc_ready_q:
           stage 1 of 2 must feed one flip-flop of its own clock and
           nothing else``
=========  ===============================================================

The crossing finding is a design fault. The reset synchronizer asserted its
output as soon as ``rst_n`` fell, and that output reached the data inputs of
synchronously reset flops, the ready registers and, through the AXI4 ready,
the enables of clock gates. A fall of ``rst_n`` just before an edge could
leave them metastable. The synchronizer now samples ``rst_n`` at its data
input, so both edges are synchronized (design review row 15), and the ready
and acknowledge outputs fall at the third edge. The specification, the
bench and the flow (the synchronizer's flops stay out of the scan chains)
were changed with it.

The setup miss is on the path from the west ``pass_in_`` pins into
``u_part0``'s host-bus station. Sign-off read the top's paths 8 to 13 ps
worse than the router's own timer. The top now repairs setup to a 20 ps
margin at every stage.

Both levels were rebuilt and judged again in run 006. The partition's run
was restarted there too, because the top's RTL and the bench changed while
it ran, so its gate-level and bench results could not stand.

CI flow check
=============

A CI run on the same commit failed its flow check on two unconstrained
endpoints at the top, ``reg_addr[0]`` and ``reg_addr[1]``: input ports that
drive nothing, which the timer lists as endpoints. They are no timing path,
and sign-off's structure check holds unread inputs to its list, so the flow
now prints them as unread inputs and counts only the real endpoints.
