==============================================
Run 015: the AXI4 reset ECO of the top
==============================================

Release 1.3 drives ``m_axi_arvalid`` and ``m_axi_rready`` low as soon as
``rst_n`` falls (specification, sections 12.2 and 21; interface, sections
2.1 and 11). This run builds the change as a functional ECO of the top on
release 1.1's final database, beside the partition's credit ECO of run 013,
and signs off both levels in the working tree. Make rebuilt the 1.1 layouts
with the SHA-256 of run 012 (``e51f9947...``, ``9945343e...``) and the
partition's ECO layout with run 013's (``c8450a23...``) before the top's
stage ran.

1. Cause
========

``lpi_fetch`` drove each handshake as its register ANDed with the reset
synchronizer's output. In func mode that output falls at the second edge
after ``rst_n`` falls, so both outputs stayed high at the first two edges of
every reset. AMBA AXI4 (section A3.1.2) lets the reset be asserted
asynchronously and has a master drive ARVALID low during reset, and the
interconnect is reset by the same ``rst_n`` (integration notes, section 4).
The bench had encoded the old edges: its rule held both outputs low only
from edge 2, and it allowed them to change between edges only in scan mode.

2. Change
=========

The RTL patch ``eco/lpi_fetch.patch`` ANDs both outputs with the ``rst_n``
pin as well, which ``socorro_lpi`` now connects to ``lpi_fetch``. The fetch
unit's own beat accept keeps the term without the pin, so no register
samples ``rst_n`` and the crossings stay as they were. The release is as
before: the rise of ``rst_n`` cannot pass the gate while the synchronizer's
output is still low.

The bench patch ``eco/bench_axi_reset.patch`` holds both outputs to 0 at
every clock edge while ``rst_n`` is low, and just after each such edge, in
every run; between edges they may only fall, and only while ``rst_n`` is
low. The reset run gains a case in which the AXI4 memory holds
``m_axi_arready`` low, an address waits three cycles, and ``rst_n`` falls.
On the 1.2 RTL (every patch but ``lpi_fetch.patch``) the reset run fails
with 31 errors; in the new case:

.. code-block:: text

   BENCH ERROR cycle 2182 test reset: m_axi_arvalid 1 m_axi_rready 1 at edge 1 of reset, due low at every edge
   BENCH ERROR cycle 2183 test reset: m_axi_arvalid 1 m_axi_rready 1 at edge 2 of reset, due low at every edge

On the patched RTL it passes (``runs/excerpts/015_bench_axi_reset.txt``).
The reset, workload, random-reset and errors runs were run in the
simulator first, then every run in sign-off's bench check.

The path from ``rst_n`` to the two outputs falls under the pin's existing
bound, ``set_max_delay 666.667 -ignore_clock_latency -from [get_ports
rst_n]``; with the outputs' 300 ps budget it leaves them 366.667 ps. The
comment over it in ``constraints/socorro_lpi_func.sdc`` names both paths.
Sign-off's exceptions check counts 44 excepted endpoints against 40 before,
the four that the bound now reaches through the gates at both outputs and
two modes.

3. ECO stage
============

``flow/socorro_lpi_eco/eco.tcl`` reads the top's 1.1 final database and
times it with the ECO partition's views. For each output it finds the
port's buffer and puts one ``AND2x2_ASAP7_75t_R`` between the old net and
the buffer's input; the gate's other input joins ``net14245``, which
``rst_n``'s input buffer drives to the synchronizer. Every start cell is
locked while the two gates are legalized beside the west pins, the five
touched nets lose their wires, and the clock nets are marked special while
they are rerouted. The stage takes 14 s.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
cells added, removed            2, 0
start cells moved, resized      0, 0
nets rerouted                   5 (2 new, 3 with other pins); 0 moved
                                aside, 0 clock nets (``route_changes.py``)
router and antenna violations   0, 0
``rst_n`` to ``m_axi_arvalid``  143.3 ps at SS, against 366.67 ps
``rst_n`` to ``m_axi_rready``   140.5 ps at SS, against 366.67 ps
==============================  ==========================================

The stage's own timer, with the ECO partition's views, reads setup misses
of 9.23, 6.79 and 5.19 ps on ``core_wvalid[15]``, ``[47]`` and ``[31]``,
the partitions' outputs through the top's feedthrough buffers, which the
stage does not touch. Against the same views sign-off's slack check passes
on this layout, as it did on 1.2's unchanged top; the router's timer had
not timed the 1.1 top with the ECO partition's views before.

The first layout named each gate's output net after the gate. Sign-off's
netlist reader refused the final netlist (a cell and a wire of one name),
so structure, crossings and frozen stopped with an error; the nets now end
in ``_out``. The project's own equivalence proof of that first layout
against the patched RTL had passed.

4. Partition bench
==================

The partition's surviving mutant of runs 013 and 014, ``level_if_write[1]``
stuck at 0 in one port, only slows replay reads. ``eco/bench_replay_pace.patch``
adds a case to the partition's credit run in which each port in turn is
stalled through a block of its own, overflows into replay and then keeps
three words. While it is the only port in replay and the station is idle,
the specification's candidate rule (section 8.4, with the count of section
9) fixes from the pins whether it is written four cycles after each cycle,
and the bench checks both ways. A first version checked one port (9), and
passed on a copy of the RTL with the mutant in port 13 alone, which is
where sign-off placed it; checking every port, it fails there with 31
errors (``runs/excerpts/015_bench_replay_pace.txt``). The credit run grows
from 10,032 to 15,388 cycles.

5. Sign-off in the working tree
===============================

The partition's layout is run 013's, so its configuration was run in full
first (SIGNOFF PASS, 31 checks, ``record`` 17 of 17), with the bench before
the pace case. Bench, coverage and mutants were run again with it
(``--record``): bench 15 of 15, coverage 100% of lines and branches,
mutants 28 of 30 (93.3%; 1.1: 28 of 30) and 19 of 20. The survivors are two
in the replay scheduler's pointer logic and one in its catch-up term.

The top's configuration then passed in full with ``--record``:
SIGNOFF PASS socorro_lpi-eco, 31 checks, among them frozen (pins, pin
order, outline, placement and clock tree, 5 of 5), goals (12 of 12),
levels on the partition's full run, and drc on 274 of 1,368 windows
without a judged marker. The recorded figures changed as below.

==========================  ==========  ==========
Figure (``signoff.csv``)    1.2         1.3
==========================  ==========  ==========
cell area                   4,778.9     4,779.08
excepted endpoints          40          44
own logic power, mW         25.2378     25.2389
strip power, mW             332.275     332.276
synthesized cells           16,265      16,244
wire length, um             559,120     559,141
hold slack at FF, ns        0.00064     0.00064
==========================  ==========  ==========

The strip's power of 1.2 had been set by hand from the partition's run;
this one is sign-off's own sum. The patched top synthesizes to 21 cells
fewer than the frozen RTL; its layout is 1.1's netlist with the two gates,
which sign-off's equiv and rtl checks prove equal to the patched RTL.

Top mutants 28 of 30 and 19 of 20 and coverage 99.53% of lines and 99.38%
of branches, as in 1.1 and 1.2. Hold at FF +0.64 ps, IR drop 1.73% (the
top's worst rail).

6. Own checks and views
=======================

``make own-checks SIGNOFF_RUN=015`` on the layouts as the two sign-off
runs read them, all passed:

==============================  ==============================================
Check                           Result
==============================  ==============================================
broadcast depth                 7 cycles, limit 7
SLVT share                      partition 13.24%, top 11.50%
IR drop, sum of both levels     VDD 2.298%, VSS 2.229% (limit 3%)
flat timing, both modes         setup 0 ps (lockup latches), hold +0.50 ps
at SS, TT and FF                at FF on the host bus into ``u_part0``,
                                host bus setup +58.52 ps at SS; every figure
                                as on 1.2's layouts
                                (``runs/excerpts/015_flat_timing.txt``)
scan shift                      16 chains, each at least 66,969 random bits
                                after a flush
floorplan                       both levels' targets, the partition's
                                utilization 55.8%
bus plan                        generated from these layouts
                                (``doc/bus_plan.rst``, run 015, commit
                                9978816) and held to the specification's
                                table: 10 buses as planned
==============================  ==============================================

Against the plan of 1.1's layouts (run 012), the core ports' setup slack
in flat timing is 21.8 to 39.6 ps lower (``u_part0``: 37.73 against
77.32 ps at SS) and their hold within 0.2 ps; the host bus reads +58.52 and
+0.50 ps (1.1: +58.33 and +0.56). The top's ECO touches none of these
paths, and run 013 read the same figures on 1.2's layouts, so they come
with the partition's credit ECO; the cause within it was not traced.

``make views`` wrote every hand-off view of both levels from the ECO
databases, and its 17 load checks passed.

7. CI
=====

``.ci/run`` passed in a clean clone of commit 9978816 with an empty HOME in
21 min 25 s, on a machine shared with this run's sign-off of the top.

8. Sampled, not checked, open
=============================

* DRC is sampled. The top's four extra draws (``make drc-draws``, seeds
  1 to 4, beside the own checks and the release procedure of run 016, each 274
  of 1,368 windows) found no judged marker
  (``runs/excerpts/015_drc_draws.txt``).
* The stage's own timer disagrees with sign-off on three ``core_wvalid``
  outputs by up to 9.23 ps (section 3), not traced further.
