==============================================
Run 012: release 1.1 from a clean checkout
==============================================

Run 012 is the release procedure of Socorro-LPI 1.1, on the flow, RTL,
bench and constraints whose layouts gave SIGNOFF PASS at both levels, the
partition in run 010 and the top in run 011:

1. a clean clone of the release commit, with an empty ``build/``;
2. ``make signoff``: both levels rebuilt from the RTL to GDS, ``signoff
   run`` on the partition and then on the top, and the project's own checks,
   which end by generating the bus plan from the layouts just signed off and
   holding it to the specification's table;
3. ``make release``: ``signoff run signoff/NAME.toml --release`` on each
   level, each into a folder of its own (``build/release/NAME``).

The release commit is the first commit that holds this record: the bus plan
names its run, and the run must have a record in ``runs/`` before the bus
plan can be generated. The result is added to this record in a later
commit, which changes only documents and run records.
