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
   level, each into a folder of its own.

The release commit is the first commit that holds this record: the bus plan
names its run, and the run must have a record in ``runs/`` before the bus
plan can be generated. The results follow below once the runs have ended.

First attempt, from commit 0f52d8a
==================================

A first attempt ran ``make signoff`` from a clean clone of commit 0f52d8a.
Both layouts came out byte for byte equal to those of run 007 (final DEF
SHA-256 ``cd5d7d74...`` for the partition and ``20be54e9...`` for the top),
and so did the partition's three timing views. Sign-off passed at both
levels (``SIGNOFF PASS lpi_part``, 29 checks; ``SIGNOFF PASS socorro_lpi``,
31 checks), and every own check passed up to the bus plan, which stopped::

    FAIL bus_plan: no record of run 008 in runs/

since this record did not exist yet. The first release run of the
partition, started with ``--record`` as well, stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release target now runs without ``--record`` (commit 3495fae), and this
record opens before the run. The procedure is run again, whole, from the
commit that adds this record.
