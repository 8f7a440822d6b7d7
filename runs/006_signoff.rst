=====================================
Run 006: sign-off of both levels
=====================================

Both levels were rebuilt with the synchronous reset synchronizer and the
kit-cell scan bypass, and judged by ``signoff run`` in full, with
``-j 6`` to ``-j 7``: the partition at the layout of 14:01 (57,782 cells)
and the top at the layout of 15:16 (44,501 cells). The synthesized
netlists of both levels are byte for byte those of the frozen RTL.

Partition
=========

The partition's run passed every check but three. Its figures follow; the
command's own lines are in ``runs/excerpts/006_lpi_part_signoff.txt``.

==============  ========================================================
Check           Result
==============  ========================================================
slack           pass, 36 of 36 items, both modes at SS and FF; hold +6.06 ps
clocks          pass, 10 of 10; latency 273 ps at SS, skew 15.5 ps
gatesim         pass, 24 of 24
power           pass, 69.97 mW on the workload (32.77 mW in the SRAMs)
ir              fail: VDD 1.41% (9.86 mV), VSS 1.53% (10.7 mV) against 1%
mutants         fail: 25 of 30 caught against 26; control draw passes
drc, lvs        pass
others          pass: lock, placement, size, structure, grid, design,
                equiv, rtl, crossings, macros, coverage, bench, parasitics,
                electrical, corners, routing, sdc, constrained, exceptions;
                N/A: antenna (no rules in ASAP7), levels, goals, faults;
                record fails for want of a recorded run
==============  ========================================================

The IR drop is worst at hold buffers near (126, 117) um, in the middle band
between the mirror pairs. The grid has not been changed since; denser or
wider M5 straps over the middle band are the next step.

The surviving mutants are in the replay scheduler (``pointer_complete``,
``pointer_end``, ``end_next``), in the mirror's write enable and in one lag
buffer's clear. The bench's draws at the top catch 28 of 30, but the
partition's own draw differs, and no case reaches these five yet.

Top level
=========

==============  ========================================================
Check           Result
==============  ========================================================
slack           pass, 36 of 36 items; setup +15.98 ps, hold +4.54 ps
crossings       pass, 4 of 4 (the reset fault of run 005 is gone)
clocks          pass, 10 of 10
gatesim         fail in the whole run, at the first edge of every random
                start: ``lpi_replay_sched.sv:328: Assertion failed``
ir              fail: VSS 2.25% (15.7 mV) against 2%; VDD passes
drc             pass, on 274 of the die's 1,368 windows
levels          fail: ``no run of its own has judged this GDS``, since the
                partition's run did not pass
record          fails for want of a recorded run
others          pass: lock, size, structure, design, equiv, rtl,
                placement, grid, bench, coverage, mutants, faults, goals,
                parasitics, electrical, corners, routing, lvs, macros,
                power (54.23 mW), sdc, constrained, exceptions
==============  ========================================================

The gate-level failure was in the partition's RTL, which gate-level
simulation of the top runs as RTL from a random state. The partition's
consistency assertions were enabled as soon as its reset register read 0,
which a random start gives before the reset pipeline has delivered a reset.
Each module's checks now wait for a reset they have seen. The synthesized
netlists did not change, and a gate-level run alone on the same layouts
then passed 24 of 24 items (``--only gatesim``).

The top's VSS drop is worst at (50.9, 182.0) um, in the north-west of the
top region. With the partition's 1.53%, the VSS drop adds to 3.78% against
the specification's 3%.

Own checks
==========

The project's own checks ran on the final netlists of these layouts.

==========================  ===============================================
Check                       Result
==========================  ===============================================
``broadcast_depth.py``      pass: 7 cycles, 6 registers from the staging
                            SRAM to the ``core_`` pins of ``u_part3``
``slvt_share.py``           pass: partition 11.08%, top 6.34%
``scan_shift.py``           pass: 16 chains of 4,457 to 4,462 flops
``check_floorplan.py``      pass on both levels: partition utilization
                            54.5%, channels 6.21 um
``bus_plan.py`` (flat)      host bus setup -19.66 ps, hold +19.84 ps; every
                            other bus meets
``ir_budget.py``            VSS sum 3.78%, over 3%
==========================  ===============================================

The flat host-bus miss runs from ``pass_in_data`` into ``u_part0``'s
station. Each level meets its own budget for this path; flat timing applies
the 5% derate along about 560 ps of clock latency from the top's pin
through the partition's tree, which the split budgets do not hold. The
next step is to move part of the partition's host-bus input budget to the
top, whose flow keeps a 20 ps setup margin on the path, or to give the
partition's input station less hold padding.
