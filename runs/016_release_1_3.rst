==============================================
Run 016: release 1.3 from a clean checkout
==============================================

Run 016 is the release procedure of Socorro-LPI 1.3: the credit ECO of run
013 on the partition and the AXI4 reset ECO of run 015 on the top, both on
the release 1.1 databases.

1. a clean clone of the release commit, placed beside the working copy so
   that the lock check applies, with an empty ``build/``;
2. ``make signoff``: both levels of release 1.1 rebuilt from the RTL to GDS
   and checked against run 012's SHA-256, the patches of ``eco/`` applied to
   a copy of the sources, the partition's ECO stage and views, the top's ECO
   stage and GDS with the ECO partition, ``signoff run`` on the partition's
   and then the top's ECO configuration, and the project's own checks on
   the ECO layouts, which end by generating the bus plan from them and
   holding it to the specification's table;
3. ``make release``: ``signoff run --release`` on each ECO configuration,
   each into a folder of its own (``build/release/NAME``);
4. ``make views`` in the same clone.

The release commit is the first commit that holds this record: the bus plan
names its run, and the run must have a record in ``runs/`` before the bus
plan can be generated. The result is added to this record in a later
commit, which changes only documents and run records.
