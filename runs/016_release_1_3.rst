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

Result
======

The clone of 5677d0f ran ``make signoff`` in 81 minutes (sign-off on 12
cores, beside the top's extra DRC draws of the working tree at lower
priority), ``make release`` in 44 minutes and ``make views`` in 3. Every
step ended with exit 0 (``runs/excerpts/016_*``).

===========================================  ============================================
Step                                         Result
===========================================  ============================================
1.1 layouts rebuilt                          final DEFs with run 012's SHA-256
                                             (``e51f9947...``, ``9945343e...``)
patches applied                              6 (RTL 2, bench 3, model 1)
partition ECO stage                          752 cells added, 653 swept, no clock net
                                             changed; final DEF equal to runs 013 and
                                             015 (``c8450a23...``)
top ECO stage                                2 cells added, none moved, 5 nets
                                             rerouted, no clock net changed; final DEF
                                             equal to run 015's (``c3c1a49b...``)
sign-off of ``lpi_part_eco.toml``            SIGNOFF PASS lpi_part-eco, 31 checks,
                                             ``record`` 17 of 17
sign-off of ``socorro_lpi_eco.toml``         SIGNOFF PASS socorro_lpi-eco, 32 checks,
                                             frozen 5 of 5, levels, goals 12 of 12,
                                             ``record`` 19 of 19
own checks                                   all pass: depth 7, SLVT 13.24% and
                                             11.50%, IR sum VDD 2.298% and VSS 2.229%,
                                             flat timing in both modes at SS, TT and
                                             FF (hold +0.50 ps), scan shift 16 chains,
                                             floorplan
bus plan                                     generated from these layouts
                                             (``doc/bus_plan.rst``, run 016, commit
                                             5677d0f) and held to the specification's
                                             table: 10 buses as planned
``make release``, partition                  SIGNOFF PASS lpi_part-eco, 31 checks, with
                                             ``--release`` (``record`` compared)
``make release``, top                        SIGNOFF PASS socorro_lpi-eco, 32 checks,
                                             with ``--release``
``make views``                               every hand-off view of both levels, 17
                                             load checks passed
===========================================  ============================================

The figures equal those of run 015 (``runs/excerpts/016_*``): hold at FF
+3.16 ps (partition) and +0.64 ps (top), strip power at TT 332.28 mW, and
mutants 28 of 30 and 19 of 20 at each level. A release counts the
partition's mutants by the top's bench alone, which catches 26 of its 30
(86.7%) and 19 of 20; the replay pace case is in the partition's own bench
and does not count there.

``.ci/run`` then passed in a clean clone of commit 02ed738, the commit that
added this result, with an empty HOME in 14 min 26 s; both ECO stages and
the four equivalence proofs ran in it.
