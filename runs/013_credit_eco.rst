==============================================
Run 013: the credit ECO on the 1.1 databases
==============================================

Release 1.2 makes the credit error exact (specification, sections 9 and 21)
as a functional ECO of the partition on release 1.1's final databases. This
run builds the ECO stage, reaches a partition layout that keeps 1.1's
placement, clock tree and clock wires, and signs off both levels on their
ECO configurations. The RTL patch is ``eco/lpi_core_port.patch``; the frozen
RTL (9658a5f), the locked bench and the 1.1 flow are unchanged, and make
rebuilt the 1.1 layouts with the SHA-256 of run 012 before every attempt
(``build/checks/eco_start_*.txt``).

Each attempt ran the stage (``flow/lpi_part_eco/eco.tcl``) on the 1.1
partition's ``final.odb`` on 8 threads, about 50 s to 3 minutes, and was
judged on the stage's own extracted timing, on ``scripts/route_changes.py``
against the 1.1 DEF, and where the row says so on the parasitics of the
clock nets and the partition's FF timing view. The attempts' scratch
folders are not in the repository; the adopted stage is.

1. Patch
========

The patched RTL synthesizes to 40,732 cells (1.1: 40,702). Its cone of the
count registers reaches the station, the lane mask and the enables through
the write select ``load`` by other nets than the D pin of ``core_wvalid``,
so a cone copied from that netlist would have copied ``load``. The patch is
therefore the credit terms alone, written between the cuts as a module of
their own (``flow/lpi_part_eco/credit_patch.sv``) and synthesized on its own
(``credit_patch.sdc``: 250 ps from the register outputs, 80 ps from the
write select, whose D pin has 185 to 208 ps of setup slack in 1.1). It maps
to 46 cells; each port also takes the reset through a BUFx2 of its own,
since about ten of the patch's gates read it. The plan generator
(``patch_plan.py``) finds each port's nets in 1.1's final netlist: the
inverted outputs of ``credit_pulse``, ``credit_count`` and ``core_wvalid``,
the net behind the D pin of ``core_wvalid``, and the net of the reset's
buffer tree, with the register's polarity, whose driver stands nearest the
port's credit registers. The D pins of ``credit_count``, ``credit_level``
and the port's ``stat_credit_err`` register are moved to the patch, and the
653 gates of the old cones that drive nothing afterwards are swept.

2. Attempts
===========

The table gives each attempt of the stage, with the stage's own timing at
SS (setup of the flops) and FF (hold) on extracted wires.

====  ===================================================  ========  =======  ======================  ========================
No.   Change                                               Setup     Hold FF  Wiring                  Result
====  ===================================================  ========  =======  ======================  ========================
A     patch at 300/100 ps, cells at their registers         -215.86   +6.41   not compared            long patch paths
B     patch at 250/80 ps, repair of the new nets only       +1.39    +6.31   not compared            thin setup
C     new cells placed at their nets' mean, routed repair   +16.78   +6.38   64 aside, 1 clock net   clock not held
D     clock nets routed first (``-first_nets``)             +16.78   +6.38   64 aside, 1 clock net   clock not held
E     clock nets special for the route                      +11.83   +5.07   72 aside, no clock net  pass station +1.9 ps
F     E, and obstructions beside all clock wires (M3 up)    n/a      n/a     12 to 18 violations     stopped
G     E, and obstructions beside the clock trunk            n/a      n/a     7,179 violations        stopped
H     E, and double spacing for every new net               +19.29   +5.90   1,501 aside             too many moved
I     E, and double spacing for new nets over 10 um         +10.78   +6.48   312 aside, no clock net adopted
====  ===================================================  ========  =======  ======================  ========================

A to C. The first patch, mapped for area, ran nine gates deep with x1
drivers on 13 to 16 fF of wire, since the port's registers span up to 55 um
(``credit_pulse`` of port 14 stands at x 122.9 um, its counter at 66 to
72 um). Tighter bounds on the patch's synthesis, a placement that moves
each new cell to the mean of the pins it shares nets with, and one round of
setup repair on the routed patch, limited to the new cells with every
start cell and net dont_touch, brought the worst patch path to +16.78 ps.

C and D. The router moved ``clknet_leaf_162_clk`` aside by a via pair at
(88.5, 118.3) um, where 35 cells of port 7's patch crowd the pins. Neither
dont_touch nor ``-first_nets`` held it.

E. With every clock net marked special during the route, its wires stand as
fixed shapes, and no clock net changed. The extraction then showed a new
coupling: the level-2 clock net ``clknet_2_0__f_clk`` took 2.19 fF more
(25.3 fF), since port 5's reset net ran 36.3 um beside it on M5 at the
adjacent track. The pass station's clock arrived 1.93 ps later at FF, and the
partition's FF view asked up to 2.05 ps more hold at the ``pass_in_`` pins,
against 0.56 ps of flat hold margin in 1.1.

F and G. Obstructions one track wide on both sides of the clock wires, to
keep new wires away, did not converge (F) or put the existing neighbours of
the trunk in violation (G); both runs were stopped.

H and I. A non-default rule of double spacing on every new net held the
pass station's clock to +0.43 ps but moved 1,501 neighbouring nets aside.
Given only to the 56 new nets that span more than 10 um between their
cells, it moved 312 and left the pass station's clock 0.07 ps later than in
1.1. The clock nets' capacitance rose by 15.8 fF in all (at most 0.77 fF on
one leaf net, ``clknet_leaf_53_clk``), against 18.7 fF in E. The FF view's
hold at ``pass_in_`` pins rose by at most 0.42 ps.

One more fault came with the first sign-off of I: the fillers' supply pins
were left open (sign-off's grid check, 429,536 pins), because the stage's
dont_touch on every net was still set when ``global_connect`` ran. The holds
now come off before fill.

3. Result
=========

The adopted stage adds 752 cells (736 patch gates and 16 reset buffers),
removes the 653 swept gates, and moves, resizes or removes no other cell
(``runs/tables/013_lpi_part_eco_cells.txt``). Against 1.1's DEF, 752 nets
are new, 653 gone, 147 have other pins and 312 were moved aside by the
router; no clock net changed (``runs/tables/013_lpi_part_eco_route_changes.txt``).
Utilization reads 55.8% (9,486.5 um2 of cells; 1.1: 9,474.7).

4. Bench and model
==================

The patched bench counts credits by the exact rule at every port and checks
each read of ``CREDIT_LO``, ``CREDIT_HI`` and ``ERROR[6]`` against its model
in every run. Its new credit run (``+test=credit``, in the top's bench for
all 64 cores and in the partition's bench for its 16 ports) starts with a
pulse at C = 8 and no write followed by word 0 one cycle later, then the
same with word 0 two and three cycles later, a pulse and word 0 in one
cycle, pulses at C = 7 then 8, pulses at a full count while the core is
disabled and across the cycle its enable is set, pulses at a full count
through replay, rejoin and live words, and pulses at the edges that end
reset. After each case every core stops returning credit and must take
exactly its count of further words. Sign-off allows 12 runs in a design
file, so the credit run takes the place of ``+test=random +seed=2`` and ends
with that same random run.

On the 1.1 RTL the patched bench fails on the first case, and every other
run passes (``runs/excerpts/013_bench_on_1_1.txt``):

.. code-block:: text

   BENCH ERROR cycle 73 test credit: register 0x30 reads 0x00000000, credit errors at the pins give set 0xffffffff and clear 0x00000000
   BENCH ERROR cycle 21: stat_credit_err 0x0000, the credit rule gives 0xffff     (partition bench)

On the patched RTL every run passes at both levels (sign-off's bench check,
15 of 15 items each, ``runs/excerpts/013_bench.txt``). The model's tests
pass on the patched copy (78), and its 8 new cases fail on the frozen model.
The credit runs take 37.1 s (top) and 37.9 s (partition) of the 40 s that a
run may take.

Mutants on the patched design, from sign-off's mutants check on copies of
the ECO configurations that named the same patched sources (4 cores):

=========  ===================  ===================
Level      1.2                  1.1 (runs 010, 011)
=========  ===================  ===================
top        28 of 30, 19 of 20   28 of 30, 19 of 20
partition  27 of 30, 19 of 20   28 of 30, 19 of 20
=========  ===================  ===================

The patched port moves where the mutants fall, so the draws differ from
1.1's. The partition's survivors are three in ``lpi_replay_sched.sv`` and
one in the patched port, ``lpi_core_port.sv:172``, ``level_if_write[1]``
stuck at 0. By reading of the RTL, it lowers the credit level that the
replay scheduler sees after a write, which can slow replay but does not
change what a core receives, and no check of the bench times replay that
closely. It stands open: the bench needs a check of the replay's pace to
catch it.

5. Sign-off in the working tree
===============================

Both ECO configurations were first run in full with a design file that
named the patched RTL and the bench as frozen (the bench patch was not yet
written). The partition passed 29 checks and failed the grid (the fillers'
open supply pins, section 2) and record (no row yet). The top passed 28 and
failed frozen, levels, goals and record:

* frozen stopped with "frozen.start is the final layout itself": the top's
  final DEF is release 1.1's byte for byte, which sign-off takes for a
  configuration fault. A copy of the DEF with one comment line added passed
  the same check (6 of 6 items), so the check itself would judge the top's
  layout unchanged; that copy is not used. The item stands in
  ``signoff/pending`` with a ``tool:`` reason, and make's
  ``eco_top_unchanged`` check compares the top's DEF, netlist and
  synthesized netlist with 1.1's.
* levels needs a partition run that judged the same GDS in full; the
  partition's GDS had been rebuilt after its run.
* goals on cells added, removed and nets rerouted measured nothing with
  frozen stopped; those goals were removed.

On the final stage and patches, each configuration then ran with
``--record`` on the checks that give the recorded figures, with the bench
and coverage. Both passed them; the top's levels failed again, as the
partition's record run was not a full one. Without a partition run to read,
the top's power figure was its own 54.878 mW, so the record holds the
strip's power as sign-off sums it (54.878 mW and four partitions of
69.349 mW, 332.275 mW). Flat timing (``runs/excerpts/013_flat_timing.txt``)
closed in both modes at SS, TT and FF with a worst hold of +0.50 ps in func
at FF on the host bus into ``u_part0`` (1.1: +0.56 ps), and the scan shift
passed on all 16 chains.

The partition's drc check was drawn four more times (``signoff run --only
drc --seed N`` for N of 1 to 4, each into its own folder, as ``make
drc-draws`` runs them, but with the configuration of the first full run,
which differs from ``signoff/lpi_part_eco.toml`` in its design file alone). Each draw
ran the deck on 51 of the die's 255 windows and found no judged marker
(55,143, 55,248, 55,095 and 54,718 markers of rules that stock blocks break
too, which sign-off does not judge). Two draws of the top (seeds 1 and 2)
were started and had not ended when the session ended; seeds 3 and 4 were
not run.

==================================  ===============  ===============
Figure                              1.1              1.2 (ECO)
==================================  ===============  ===============
partition hold at FF, sign-off      +3.12 ps         +3.16 ps
partition power at TT               69.338 mW        69.349 mW
partition wire length               594,152 um       598,388 um
partition cell area                 9,474.7 um2      9,486.5 um2
top hold at FF, sign-off            +0.64 ps         +0.64 ps
strip power at TT                   332.231 mW       332.275 mW
flat hold at FF, host bus           +0.56 ps         +0.50 ps
flat setup at SS, host bus          +58.33 ps        +58.52 ps
==================================  ===============  ===============
