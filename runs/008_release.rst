===============================================
Run 008: release 1.0 from a clean checkout
===============================================

Run 008 is the release procedure of Socorro-LPI 1.0, on the flow, RTL,
bench and constraints that gave SIGNOFF PASS in run 007:

1. a clean clone of the release commit, with an empty ``build/``;
2. ``make signoff``: both levels rebuilt from the RTL to GDS, ``signoff
   run`` on the partition and then on the top, and the project's own checks,
   which end by generating the bus plan from the layouts just signed off and
   holding it to the specification's table;
3. ``make release``: ``signoff run signoff/NAME.toml --release`` on each
   level, each into a folder of its own (``build/release/NAME``). The
   partition's release run was started as soon as its sign-off in ``make
   signoff`` had ended, beside the top's sign-off, and the top's as soon as
   the top's sign-off had ended, beside the own checks.
4. ``make views`` in the same clone, after ``make signoff``.

The release commit is 22e3149, the first commit that holds this record: the
bus plan names its run, and the run must have a record in ``runs/`` before
the bus plan can be generated. Later commits change only documents and run
records.

Result
======

``make signoff`` exited 0 (01:44 to 04:15 UTC, 2026-12-26), and both
release runs gave SIGNOFF PASS (the top's ended at 04:47).
signoff 1.6d judged every run.

==============================  ==========================  ==========================
Step                            lpi_part                    socorro_lpi
==============================  ==========================  ==========================
``make signoff``, sign-off      SIGNOFF PASS, 29 checks     SIGNOFF PASS, 31 checks
``make release``                SIGNOFF PASS, 29 checks     SIGNOFF PASS, 31 checks
not applicable                  frozen, antenna, rebuilt,   frozen, antenna, rebuilt
                                levels, faults
==============================  ==========================  ==========================

The lines each run printed are in ``runs/excerpts/008_lpi_part_signoff.txt``,
``runs/excerpts/008_socorro_lpi_signoff.txt``,
``runs/excerpts/008_lpi_part_release.txt`` and
``runs/excerpts/008_socorro_lpi_release.txt``; the own checks' tables are in
``runs/excerpts/008_own_checks.txt``. The ``record`` check passed in every
run: each level's main figures lie within 2% of ``runs/signoff.csv``, which
run 007 wrote.

The rebuilt layouts are byte for byte those of run 007: the final DEF of
the partition has SHA-256 ``cd5d7d7459ec4de9...`` and the top's
``20be54e9b7443c7b...``, as in run 007, and the partition's timing views at
SS, TT and FF are the same files too. The GDS files differ from run 007's in
their bytes only; they are streamed from the same DEFs. Every figure of run
007 therefore stands for run 008, and the run's own figures repeat them:

=========================  ==================  ==================
Figure                     lpi_part            socorro_lpi
=========================  ==================  ==================
setup, func, SS            0 ps (lockup        0 ps (lockup
                           latches borrow)     latches borrow)
hold, func, FF             +8.23 ps            +4.89 ps
power at TT                69.693 mW           335.47 mW with the
                                               partitions
timed endpoints            72,564              53,069
synthesized cells          40,702              16,265
die area                   24,865 um2          1.3556e5 um2
wire length                5.9779e5 um         5.5818e5 um
=========================  ==================  ==================

Own checks, all passed:

- broadcast depth: worst 7 cycles, limit 7;
- SLVT share: partition 14.81%, top 7.16%, limit 35%;
- IR sum: VDD 2.757% (19.30 mV), VSS 2.381% (16.68 mV), limit 3%;
- flat timing in both modes at SS and FF: worst setup 0 ps (lockup
  latches), worst hold +4.84 ps (host bus, func, FF); host bus +35.85 ps
  setup at SS; 25 drivers without parasitics in each session, each with no
  load pin;
- scan shift through all 16 chains;
- floorplan targets of both levels;
- bus plan generated from these layouts (``doc/bus_plan.rst``, run 008,
  commit 22e3149) and compared with the specification's table: 10 buses as
  planned.

``make views`` in the same clone built the GDS, LEF, Liberty at SS, TT and
FF, SPEF at each corner, netlist and SDC of both levels, and its 17 load
checks passed (``runs/excerpts/008_views.txt``).

First attempt, from commit 0f52d8a
==================================

A first attempt ran ``make signoff`` from a clean clone of commit 0f52d8a.
Both layouts came out byte for byte equal to those of run 007, and so did
the partition's three timing views. Sign-off passed at both levels
(``SIGNOFF PASS lpi_part``, 29 checks; ``SIGNOFF PASS socorro_lpi``, 31
checks), and every own check passed up to the bus plan, which stopped::

    FAIL bus_plan: no record of run 008 in runs/

since this record did not exist yet. The first release run of the
partition, started with ``--record`` as well, stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Run without ``--record`` on the same layouts, both release runs gave
SIGNOFF PASS (29 and 31 checks), and the bus plan and its comparison, run
there by hand with a copy of this record, passed. The release target now
runs without ``--record`` (commit 3495fae), this record opened before the
run (commit 22e3149), and the procedure was run again, whole, from that
commit, as above.
