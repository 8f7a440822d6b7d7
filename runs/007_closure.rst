=================================
Run 007: closure of both levels
=================================

Run 006 left both levels open on IR drop, the partition on mutants and
flat timing on the host bus. Run 007 changed the power grids, the clock
trees, the scan order and the partition's input constraints, and judged
both levels whole with ``signoff run --record``. Both layouts are built
from commit bbf25c1 (the partition's files have not changed since commit
2772120). The RTL is still that of commit 9658a5f, and the bench gained two
cases (commit b74106d). The command's
lines are in ``runs/excerpts/007_lpi_part_signoff.txt`` and
``runs/excerpts/007_socorro_lpi_signoff.txt``.

1. IR drop
==========

In run 006 the partition's worst drop (VDD 9.86 mV, VSS 10.7 mV) sat in
the east mirror channel near (126, 117) um, where hold buffers on the SRAM
inputs crowd. The current file showed two M5 straps carrying 0.8 mA each
from the M6 straps above them::

    M5,121.2600,121.4730,M6,121.2600,121.4730,8.268e-04
    M5,121.2600,110.6730,M6,121.2600,110.6730,8.203e-04

The straps were 0.12 um wide and fed by M6 every 10.8 um, so the current
ran up to 5.4 um along a strap of 3.9 ohm/um. M5 became 0.312 um wide and
M6 gained a strap every 5.4 um, which cuts that term by ten (specification,
section 17.2).

The top's worst drop in run 006 (VSS 15.7 mV at (50.9, 182.0) um) lay 18 um
along M7 above the last M8 strap of its rail, with each rail on M8 and M9
every 25 um. That run also fed the top at every M9 strap and gave the
partitions no power at the top, since no passing partition run gave its
own. The top now carries both rails every 6.25 um on M8 and M9 in 1.8 um
straps, sign-off feeds it at the staggered bump array of section 17.1, and
the partitions' power comes from the partition's run (``report`` of its
``[[macro]]``). The run 006 voltage table of the top was overwritten by
the next run, so no picture of it is kept; its drop by 20 x 10 um tile was
read before that and put its peaks at the north edge and in the middle of
the top region.

The drop maps of the partition's VDD before and after are
``runs/images/007_partition_drop_vdd_before.png`` (run 006 layout) and
``runs/images/007_partition_drop_vdd_after.png``, and of VSS
``runs/images/007_partition_drop_vss_before.png`` and
``runs/images/007_partition_drop_vss_after.png``, drawn by
``scripts/drop_map.py`` from sign-off's voltage tables (dark blue no drop,
red at the level's share, white above it, black where no cell pin stands).
The top's maps after are ``runs/images/007_top_drop_vdd_after.png`` and
``runs/images/007_top_drop_vss_after.png``.

The first whole run of the top on the new grid found the rows north of the
partitions fed from the strip's ends alone on VSS::

    fail drop/VSS: 48.022 % (at most 2), 336 mV at output25955 (338.769, 186.84)

pdngen had carried the partitions' VDD M7 straps across that band's VDD
strap but stopped the VSS straps under it. The grid script now carries each
such strap across its net's band strap with a via, where it keeps clear of
the core grid's own M7 straps (165 straps; a first try that ignored those
gave 109 router violations).

The drops per rail are listed below, in percent of 0.7 V. The top's figures
of run 006 (in brackets) fed the top at every M9 strap and carried no
partition power, so they are not comparable with those of run 007, which
carry 335 mW from the bumps.

=============  =======  =======  =========================================
Level, rail    Run 006  Run 007  Worst place in run 007
=============  =======  =======  =========================================
lpi_part VDD   1.41     0.94     hold12853 at (126.4, 118.0) um
lpi_part VSS   1.53     0.48     _41209_ at (113.2, 114.5) um
top VDD        (1.88)   1.81     rebuffer37072 at (50.9, 182.3) um
top VSS        (2.25)   1.90     rebuffer35706 at (50.9, 182.0) um
sum VDD        (3.29)   2.75
sum VSS        (3.78)   2.38
=============  =======  =======  =========================================

2. Clock trees and flat timing
==============================

Both trees are now built of SLVT buffers. The partition's mean clock
arrival at the slow corner fell from 273 to 224 ps (sign-off), the top's
registers from 474 to 406 ps (flow). An LVT top against an SLVT partition
was tried first: flat timing then found the partitions' registers 49 ps late
against the top at the fast corner, and the host bus had a window of 6 ps
between its setup (-3.1 ps) and hold (+8.8 ps) slack.

Flat timing references the port budgets to the register nearest the mean
clock arrival of all registers, the partitions' included; the top's own
sessions see only the top's registers, whose mean stands about 35 ps
earlier at the slow corner. The top's layout flow now repairs the host-bus
inputs against a budget 35 ps larger (not sign-off, which keeps 330 ps).
On the flow's parasitics the host bus into ``u_part0`` went from -19.66 ps
(run 006) to -3.13, -0.14 and +15.07 ps setup, with hold +15.31 ps.

The partition's ``pass_in_`` and ``bc_in_`` inputs take their earliest
arrival from the registers that drive them (10 and 20 ps, constraints of
both modes). With 0 ps in shift mode the partition missed hold by 1.07 ps
on ``bc_in_data[102]`` in a first check, so shift mode takes the same
values.

On sign-off's own netlists and parasitics of run 007, ``make flat-timing``
at first counted the strip's port budgets from the register nearest the mean
of all registers, the partitions' included, and failed on input paths of the
top that meet their budget at the top itself::

    func   slow        -9.20      -23.63      26.42        0.00
    u_part0/g_port[9].u_port.core_wdata[125]$_DFF_P_/SI ... -9.20 (VIOLATED)
    u_fetch.state_q[2]$_DFFE_PP_/D ... -5.20 (VIOLATED)

The top's sign-off counts those budgets from the register nearest the mean
of the top's own registers, since the partitions are blocks there, and that
reference stands about 35 ps earlier at the slow corner. The flat check now
takes the top's reference the same way (specification, section 16.2). Its
worst slack in ps, by mode and corner, is listed below
(``runs/excerpts/007_flat_timing.txt``).

======  ======  =========  =========  ==================  =================
Mode    Corner  Setup WNS  Hold WNS   Host bus setup      Host bus hold
======  ======  =========  =========  ==================  =================
func    SS      0.00       21.11      35.85               21.11
func    FF      0.00       4.84       152.28              4.84
shift   SS      1223.65    26.42      3692.16             30.93
shift   FF      1325.11    9.07       3807.47             11.87
======  ======  =========  =========  ==================  =================

The 0.00 ps of setup is the lockup latches borrowing. Run 006 gave the host
bus -19.66 ps setup and +19.84 ps hold on the all-register reference. The 25
drivers without parasitics have no load pin (unread inputs, reserved SRAM
bits, unused adder carries and a tie cell) and carry no path.

3. Cell classes
===============

The tables ``runs/tables/007_lpi_part_cells.txt`` and
``runs/tables/007_socorro_lpi_cells.txt`` (``make cell-classes``) count the
finished cells by class. The main classes are compared below.

======================  ========  ========  ===========  ===========
Class                   lpi_part  lpi_part  socorro_lpi  socorro_lpi
                        run 006   run 007   run 006      run 007
======================  ========  ========  ===========  ===========
synthesized logic       39,339    39,570    16,224       16,232
hold buffers            3,074     1,557     8,220        7,635
port buffers            3,725     3,729     11,308       11,308
clock tree              1,257     937       432          427
scan                    174       176       127          125
other timing repair     6,812     6,524     3,684        4,471
tap and boundary        3,401     3,401     4,506        4,506
finished                57,782    55,894    44,501       44,704
======================  ========  ========  ===========  ===========

Most of the partition's hold buffers sat on scan links between leaves of
the clock tree. The chains are now regrouped by leaf within windows of 48
places, and the leaves follow from the latest clock arrival to the earliest,
so that a link between leaves gains the skew; the flop behind each lockup
latch stays first. The inputs' earliest arrivals removed about 500 more.
The 7 ps hold margin of the partition's flow stays, because flat timing
reads hold inside a partition 4 to 6 ps worse than the partition alone.

At the top, the same scan order took the links between leaves from 2,350
chains of hold buffers to about 250. What remains is on the inputs and
outputs: the locked port budgets give every input and output a minimum
delay of 0 ps from the mean clock arrival, and the top's AXI read data
(``u_fetch``), descriptor (``u_desc_queue``) and core output paths take
most of the top's hold buffers for it. The 35 ps host-bus margin and the
ECO stage's one hold cell added about 200. The port buffers are required by
sign-off's electrical check, which wants a buffer at every port that
switches: a layout without the
top's output buffers behind the partitions' pins (9,744 fewer cells) failed
it with ``5326 ports meet logic with no buffer or pad between``.

4. Other findings
=================

- The first scan regrouping at the top moved the flop behind a lockup latch
  away from it, and global routing read a setup miss of 179 ps on
  ``scan_lockup_5`` to ``u_bcast_root.bc_mask_q[3]``. That flop now stays
  in place.
- A partial top check (``--only`` with IR and DRC) on an earlier layout
  ended without a verdict while the machine ran short of memory, and was
  not repeated; the whole run below judged IR and DRC.
- The partition's whole run passed every check; the partition is signed off
  on its own (``SIGNOFF PASS lpi_part``).

5. Sign-off
===========

Both levels passed ``signoff run --record`` in full, and their figures stand
in ``runs/signoff.csv``. The main figures are listed below.

=========================  ==================  ==================
Figure                     lpi_part            socorro_lpi
=========================  ==================  ==================
verdict                    SIGNOFF PASS, 28    SIGNOFF PASS, 30
                           checks              checks
setup, worst, SS           0 ps (lockup        0 ps (lockup
                           latches borrow)     latches borrow)
setup, func, FF            0 ps                +140.7 ps
hold, func and shift, FF   +8.23 ps            +4.89 ps
hold, func, SS             +25.7 ps            +34.5 ps
setup, shift, SS           +1.31 ns            +2.11 ns
IR drop VDD, VSS           0.94%, 0.48%        1.81%, 1.90%
power at TT                69.69 mW            335.47 mW with the
                                               partitions
clock arrival, SS          223.8 ps            426.4 ps
port skew, SS              12.5 ps             26.2 ps
mutants                    27 of 30            27 of 30
synthesized cells          40,702              16,265
placed cells (no taps)     52,493              40,198
=========================  ==================  ==================

The project's own checks on these layouts: broadcast depth 7 cycles (6
registers) to the core pins of ``u_part3``; SLVT 14.8% and 7.2%; IR sum VDD
2.76% and VSS 2.38%; scan shift through all 16 chains
(``runs/excerpts/007_scan_shift.txt``); floorplan targets (partition
utilization 53.5%); flat timing as in section 2; and ``make views`` with its
17 load checks (``runs/excerpts/007_views.txt``).

The top's layout was rebuilt from commit 6e77ff4 after the flat-timing
reference went into its SDC (a branch that only flat timing takes); the
final DEF came out byte for byte the same.

Not run: a ``make signoff`` from a clean checkout, and ``signoff run
--release`` on either level.
