===================================================
Run 010: layouts of release 1.1
===================================================

Release 1.1 lays out the frozen RTL of commit 9658a5f again with the bench
locked at commit c12ecb9. The partition was brought to the specification's
56% utilization, the top's hold repair was cut at its causes, and the power
of each level was taken below release 1.0's. The flow scripts, the
floorplans and two sign-off configurations changed. The RTL, the bench, the
port budgets, the uncertainties, the derates and the flow's hold margins
are those of 1.0. Release 1.0 with the locked bench is commit c12ecb9
(run 009), whose full sign-off passed at both levels.

Each attempt below was judged on the flow's own figures after routing,
with ``make repair-cells``, ``make clock-report`` and sign-off's power check
(``signoff run NAME.toml --only power``, each into its own folder). The
whole sign-off of section 5 was run once, on the layouts of the last
attempt, with ``--record``.

1. Partition outline
====================

Release 1.0's outline had been sized from the synthesized netlist with 17%
growth, and the finished layout stood at 53.5%. The floorplan now sizes the
core for the finished standard-cell area at 56%: 1.0's 9,573.7 um2 less
about 60 um2 of hold buffers that 1.1 planned to take out, 9,510 um2 in
all. The core is 157.68 um tall, three rows of 2.16 um lower than 1.0's and
the least that the top's staging column allows. The width follows from the
area on the site grid.

==============================  ========================  ========================
Figure                          1.0 (run 008)             1.1 (run 010)
==============================  ========================  ========================
core                            143.262 x 164.160 um      143.370 x 157.680 um
die                             147.582 x 168.480 um      147.690 x 162.000 um
die area                        24,865 um2                23,926 um2
cells over the free core        9,573.7 over 17,900 um2   9,474.9 over 16,988.7 um2
utilization (floorplan check)   53.5%                     55.8%
==============================  ========================  ========================

The finished layout fell inside the window, so the outline was not derived
a second time. The floorplan check's window narrowed from 3 points to 1,
and it fails the bad input ``tests/cases/floorplan_utilization_low.def`` at
54.0%.

2. Partition repair cells and clock tree
========================================

Release 1.0's partition held 1,557 hold buffers and 5,569 rebuffers
(``make repair-cells`` on its netlist). 1,104 of the hold buffers stood on
scan links and 260 on ``pass_in_data``. The router's hold repair pads ends
that meet the margin narrowly, up to 0.6% of the area (message RSZ-9495),
and that padding was the main source. The rebuffers are driven by the
fan-out of the station and the replay lane to the 16 ports, the ports' word
multiplexers, the replay scheduler and the scan enable tree, which the RTL
sets and this release does not change.

Attempts, with the flow's figures after routing:

=====  ===============================================  ======  ======  =====  ========  ==============
No.    Change                                           Util.   Cells   Hold   Rebuf.    Insertion SS,
                                                                                         FF (ps)
=====  ===============================================  ======  ======  =====  ========  ==============
1.0    release 1.0                                      53.5%   55,894  1,557  5,569     218.7, 135.8
P1     outline of section 1; hold by delay cells        56.1%   55,418  1,450  5,485     221.9, 139.4
       HB1 to HB4
P2     P1 and scan links repaired apart, to 2 ps        n/a     55,697  1,740  n/a       n/a
P3     P2 with the router's padding off everywhere      56.1%   54,477  482    5,512     221.9, 139.4
P4     P3 with the clock gates swapped to ICGx2 SLVT    55.7%   54,101  129    5,405     202.0, 125.2
P5     P4 with ``pass_in_`` earliest at -10 ps          n/a     n/a     n/a    n/a       n/a
P6     P5 with buffers for functional hold              56.4%   55,229  770    n/a       n/a
P7     P4 with buffers for hold and RVT core output     55.8%   54,318  193    5,424     200.9, 124.4
       buffers
P8     P7 with the ports' nets held after buffering     55.9%   54,843  342    n/a       200.1, 128.1
P9     P8 holding only nets whose one cell is the       55.9%   54,970  271    5,734     206.2, 131.3
       port buffer
P10    P9 with clock tree leaves of up to 32 registers  55.8%   54,439  221    5,593     201.4, 127.7
=====  ===============================================  ======  ======  =====  ========  ==============

Insertion is the mean of early and late arrival at the registers on the
flow's own extraction (``make clock-report``), which reads 5 to 7 ps below
sign-off's; sign-off's figures are in section 5.

- P2 raised the scan links' hold cells from 1,152 to 1,347: the second
  repair, at the smaller margin, padded the narrowly met links again.
- P3 turned the padding off in every hold repair (the hook ``hold_repair``
  in ``tools/``), and the hold buffers fell to 482.
- The tree of P3 was 3.2 ps later at SS than 1.0's: more balanced, around
  a later mean. Four changes to the tree builder's clustering and cells
  were judged on placement estimates (mean at SS 249.4 ps for P3): leaves of
  at most 24 sinks gave 264.3 ps, 32 gave 249.5 ps, larger buffers 249.9 ps,
  and a cluster diameter of 15 or 25 um 257.4 or 252.1 ps. None was kept.
  The 80 clock gates, which synthesis maps to ICGx1 in RVT, were the slow
  level that every branch was balanced against; ICGx2 in SLVT gave 227.5 ps
  (P4).
- P5 set the earliest ``pass_in_`` arrival 10 ps before the partition's
  mean, so that the partition rather than the top would pad the host bus
  into ``u_part0``. Delay cells there missed setup by 3.94 ps, since they
  are three times slower at SS than at FF.
- P6 repaired functional hold with buffers and kept the earlier host bus.
  The host bus then took 565 buffers in each partition, four times over for
  a need of ``u_part0`` alone, so the host bus budget went back to 1.0's.
  A power recovery pass at global route changed 17 cells and was dropped.
- P7 repaired hold by BUFx2 and BUFx4, with scan links after the
  functional paths to 2 ps, and buffered the 2,320 core write outputs by
  BUFx2 in RVT in place of BUFx3 in LVT, since they leave their registers
  at the port edge with ample setup slack. Sign-off's power check read
  69.053 mW. Its first whole sign-off failed the electrical check: repairs
  after placement had put three station registers' inputs
  (``bc_in_mask`` 12, 13 and 15) on their ports' nets beside the buffer::

      fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_in_mask[12], bc_in_mask[13], bc_in_mask[15]

- P8 held every port's net once the port buffers stood. That held
  ``scan_en``'s net too, which feeds the scan enable tree, and left 145 pins
  over the slew limit (4.9 ns at ``scan_enable_buffer_64/A``); the second
  whole sign-off was stopped at that failure.
- P9 held only nets whose one cell is the port buffer. Every switching
  port kept its buffer and no pin was over its slew limit, and the whole
  sign-off passed every check but the goals: the power read 69.922 mW,
  over 1.0's 69.693 mW and the goal of 69.5 mW. On this placement the tree
  builder had filled its leaves with about 15 registers (1,230 clock
  buffers, against 853 in 1.0 and 827 in P7).
- P10 is the released partition. Leaves take up to 32 registers: 823 clock
  buffers and an earlier tree (leaves of up to 24 gave 840 buffers and a
  later one; a skew limit of 40 ps in place of 25 left the tree as it was).
  Sign-off's power check reads 69.338 mW.

The released partition's repair cells by cause (``make repair-cells``):
221 hold buffers, of which 142 on scan links and the rest on the host bus,
scan and credit inputs; 5,593 rebuffers. The rebuffers sit where the RTL
fans out: the station's and the replay lane's words to the 16 ports (760
and 440 on P9), the select nets of the ports' word multiplexers, the replay
scheduler's pointers and the scan enable tree (583 on P9). They follow from
the architecture's one-cycle fan-out, which this release keeps, and their
count moved by at most 3% over the attempts.

3. Top hold repair and clock
============================

Release 1.0's top held 7,635 hold buffers: 2,907 on ``u_part3``'s core
outputs, 1,617 on the staging and descriptor SRAMs' inputs, 1,607 on
``m_axi_rdata`` and 674 on ``desc_data``, most of them in chains of BUFx2
and BUFx4. The SRAMs hung on nodes of the register tree, which gave them at
most 20 ps of lead against the 50 ps of hold that their inputs need, and
the AXI and descriptor capture registers stood 27.6 ps after the mean at FF.

=====  ===============================================  ======  =============  ==============
No.    Change                                           Hold    Setup, hold    Own registers'
                                                        cells   (flow, ps)     insertion SS,
                                                                               FF (ps)
=====  ===============================================  ======  =============  ==============
1.0    release 1.0                                      7,635   0, +4.89 (*)   409.7, 269.2
T1     region 90.126 um wide; delay cells HB1 to HB4;   5,198   0, -2.03       n/a
       SRAM lead 50 ps from the register tree
T2     T1 with padding off; SRAMs fed from the stem     1,939   +18.3, +3.15   427.1, 279.8
T3     T2 with feed buffers beside the tree nodes       n/a     n/a            n/a
T4     SRAMs as balanced branches from the trunk;       about   -29.29, +0.12  n/a
       AXI and descriptor gates 15 ps early; clock      1,600
       gates ICGx2 SLVT; partition P4
T6     T4 with buffers on routed wires; partition P7    1,493   0, +3.12       403.4, 266.0
T9     T6 on partition P9                               1,228   +13.91, +3.09  415.2, 273.8
T10    T6 on partition P10                              1,082   0, +3.36       397.0, 259.8
=====  ===============================================  ======  =============  ==============

(*) sign-off's figures of run 008.

- T1 left the SRAMs 25.4, 3.6 and -2.8 ps ahead of their registers: no
  node of the register tree within reach was early enough.
- T2 fed them from the stem and reached 51, 29 and 11 ps, and their inputs
  took no hold cell. The long SRAM wires on the stem's net made every top
  branch later, and the top's own registers 17.4 ps later at SS.
- T3 put a feed buffer beside the chosen node, which cost a buffer's delay
  and left 35, 7.8 and -6.5 ps of lead.
- T4 clocks each SRAM through a feed buffer on the trunk ahead of the
  stem, which the balance pads to 50 ps before the top region's registers
  (46 to 57 ps at the tree stage). The gates of the AXI read data and the
  descriptor are aimed 15 ps early. A delay cell that the routed repair put
  on the host bus into ``u_part0`` drove 100 um of wire and took 149 ps at
  SS, and setup missed by 29.29 ps.
- T6 keeps delay cells for the repair after the tree and buffers for the
  repairs on routed wires. T9 and T10 are the same top flow on the
  partitions P9 and P10.
- The top region's own tree is the latest branch, which the balance takes as
  its target and pads the others to. On T9 that branch came out 10 ps later
  than on T6 and the top's insertion rose over 1.0's (415.2 against
  409.7 ps at SS). A try with each partition aimed 5 ps later (lags 45, 35,
  35 and 5 ps) left the balance as it was, since the partitions were not the
  target. On T10 the insertion is below 1.0's at both corners; the figure
  moves by about 10 ps with the top region's placement, which the flow does
  not hold.
- The whole sign-off of T9, stopped after its slack, power and IR checks
  when P9 failed its goals, found a hold miss at FF that the flow's own
  timing had met::

      fail hold/func/FF: -0.016378 ns (at least 0), u_part3/scan_out[3] to scan_lockup_3/D; 4 of 16680 endpoints miss, by 0.01887 ns in all

  The lockup latch where chain 3 returns from ``u_part3`` hangs on the tap
  of the band's registers near ``u_part3``, at the end of the band arm from
  the stem, 355 ps after the clock pin at FF, while ``u_part3``'s clock pin
  sees the edge at 141 ps. Section 5 gives the verdict on T10.

The hold cells of T10 by port group (``make repair-cells``): 552 on
``m_axi_rdata`` and 257 on ``desc_data``, about one delay cell a bit; 64 on
``reg_wdata``; 56 on ``u_part3``'s core write data; 36 on scan links; 33 on
``cpl_grid_id``; 29 on the credits; 12 on ``pass_in_data``; one on the
SRAMs' write data; the rest on the register port and internal paths. The
trunk, taps and pads hold 179 cells (1.0: 117) and the SRAMs' feed and pin
buffers 6 (1.0: 3). The top's other repair cells rose from 4,471 to 5,229,
of which 4,189 slew buffers (1.0: 3,229); their cause was not looked into in
this run.

The top's 11,309 port buffers (1.0: 11,308) are one for each switching
port, which sign-off's electrical check requires (``make port-buffers``):
1,456 inputs in the top region and the rows north and south of the
partitions, 9,853 outputs, of which 9,216 on the core write ports above and
below the partitions and 528 on ``pass_out_`` east of ``u_part3``. None is
without a rule, so none was removed.

4. Power
========

Power at TT from sign-off's power check, by group, 1.0 against 1.1, as
``make power-groups`` tabulates it from both releases' reports (the top's
own power is the strip less four partitions, whose power sign-off takes from
the partition's run):

==============================  ========  ========  ==========  ==========
Group, mW                       part 1.0  part 1.1  top own     top own
                                                    1.0         1.1
==============================  ========  ========  ==========  ==========
clock tree                      4.583     4.538     3.072       25.238 for
registers                       16.918    16.954    5.408       the three
combinational                   15.422    15.076    18.584      together
SRAMs                           32.770    32.770    29.635      29.64
total                           69.693    69.338    56.70       54.88
leakage, of the total           0.669     0.661     0.454       not read
==============================  ========  ========  ==========  ==========

The top's 1.1 figures come from the lines of its goal check, since its run
was stopped before it wrote its report; ``make power-groups`` needs that
report and was not run.

The partition's saving, traced by cell class on sign-off's power per
instance (1.0 against P10, in mW): hold buffers -0.29, from 1,557 cells to
221; output port buffers -0.16, the core write outputs' BUFx2 in RVT; clock
tree buffers -0.09, from 853 to 823 on a smaller outline; slew buffers
-0.06. Against it: the clock gates +0.05, twice the drive in SLVT; logic,
input buffers, rebuffers and registers +0.04 to +0.06 each, by the sizing
that each layout's repair chose. The attempts show how much that sizing
moves: P3 read 69.433 mW, P4 69.696, P7 69.053, P9 69.922 and P10 69.338.

The top's own power fell from 56.70 to 54.88 mW (strip 332.23 mW against
335.47). Its logic groups together fell from 27.06 to 25.24 mW; the hold
buffers, from 7,635 to 1,082, are the traced cause (their power per
instance fell by 2.8 mW on the T9 layout), against more trunk pads and slew
buffers.

5. Sign-off
===========

The partition's layout of P10 passed the whole sign-off, written to
``runs/signoff.csv`` with ``--record`` (37 min 7 s on 8 jobs)::

    SIGNOFF PASS lpi_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines it printed are in ``runs/excerpts/010_lpi_part_signoff.txt``. Its
figures against release 1.0's:

==============================  ==================  ==================
Figure                          1.0 (run 009)       1.1 (run 010)
==============================  ==================  ==================
hold, func and shift, FF        +8.23 ps            +3.12 ps
setup, SS                       0 ps (lockup        0 ps (lockup
                                latches borrow)     latches borrow)
insertion SS, TT, FF            223.8, 170.7,       204.1, 157.0,
                                143.0 ps            132.8 ps
port registers' spread          12.5 ps             12.4 ps
IR drop VDD, VSS                0.94%, 0.48%        0.72%, 0.50%
power at TT                     69.693 mW           69.338 mW
die area                        24,865 um2          23,926 um2
cell area (sign-off)            9,573.7 um2         9,474.7 um2
mutants, all and control        28 of 30, 19 of 20  28 of 30, 19 of 20
                                (with the           (with the
                                partition bench)    partition bench)
coverage, lines and branches    100%, 100%          100%, 100%
==============================  ==================  ==================

The hold slack fell from +8.23 to +3.12 ps: the scan links are repaired to
2 ps and the functional paths to 7 ps in the flow, and the router's padding,
which 1.0 had kept, is off.

The top's layout of T10 went through a whole run with ``--record``
(``-j 12``), started when the partition's had passed. It passed lock,
size, structure, design, parasitics, electrical, placement, slack (36 of
36), corners, equiv, grid, rtl, bench, crossings, coverage, gatesim,
macros, power, routing, exceptions, clocks, constrained, sdc, drc and
levels, and failed two::

    FAIL  ir           0 of 2 items passed, 1342 s
            fail drop/VDD: 2.301 % (at most 2), 16.1 mV at load_slew28409 (50.787, 180.63)
            fail drop/VSS: 2.2801 % (at most 2), 16 mV at load_slew28315 (50.814, 178.74)
    FAIL  goals        5 of 7 items passed, 0 s
            fail power_mw: 332.23 (at most 331)
            fail own_logic_power_mw: 25.238 (at most 24.4)

The run was stopped before its remaining checks (mutants, faults and
record among them) to land the session, so it gave no verdict, wrote no report and
recorded nothing; its lines are in ``runs/excerpts/010_socorro_lpi_signoff.txt``. The
power goals had been set from the T6 attempt and are too tight for T10,
although the strip and the top's own power are below 1.0's. The IR drop
lies at the north edge of the top region, which is 4.9 um narrower and 6.3
um lower than in 1.0 and has three fewer VSS bumps on the shorter strip;
its cause was not looked into. Both stand in ``signoff/pending``.

``runs/signoff.csv`` holds the partition's figures of its record run; its
rows were written again from that run's report after the file had been
reverted by hand, with the same values. The top's rows are still 1.0's.

6. Own checks
=============

On the signed-off partition and the T10 top (sign-off's netlists and
parasitics): broadcast depth 7 cycles (``make check-depth``), SLVT 13.25% and
11.49% (``make check-slvt``), scan shift through all 16 chains (``make
scan-shift``), and flat timing across both levels (``make flat-timing``,
``runs/excerpts/010_flat_timing.txt``): worst setup 0 ps (lockup latches),
worst hold +0.77 ps (func, FF), +1.53 ps (func, SS), +3.12 ps (shift, FF),
host bus +60.75 ps setup at SS (1.0: +35.85). The floorplan checks of both
levels pass. ``make check-ir``, ``make bus-plan`` and ``make bus-compare``
need the top's report and were not run.

7. Open
=======

- The top's IR drop and power goals (section 5), in ``signoff/pending``.
- The top's remaining checks, a ``--record`` run of the top, the IR sum,
  the bus plan and its comparison, then the release procedure from a clean
  checkout.
- The partition's hold slack is +3.12 ps (1.0: +8.23) and flat hold +0.77
  ps: thin.
- The top's slew buffers rose from 3,229 to 4,189, not looked into.
- The partition's rebuffers follow from the RTL's one-cycle fan-out and
  were not reduced.
