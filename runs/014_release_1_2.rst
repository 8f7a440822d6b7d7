==============================================
Run 014: release 1.2 from a clean checkout
==============================================

Run 014 is the release procedure of Socorro-LPI 1.2, the credit ECO of run
013 on the release 1.1 databases:

1. a clean clone of the release commit, placed beside the working copy so
   that the lock check applies, with an empty ``build/``;
2. ``make signoff``: both levels of release 1.1 rebuilt from the RTL to GDS
   and checked against run 012's SHA-256, the patches of ``eco/`` applied to
   a copy of the sources, the partition's ECO stage and views, the top's GDS
   with the ECO partition, ``signoff run`` on the partition's and then the
   top's ECO configuration, and the project's own checks on the ECO
   layouts, which end by generating the bus plan from them and holding it to
   the specification's table;
3. ``make release``: ``signoff run --release`` on each ECO configuration,
   each into a folder of its own (``build/release/NAME``).

The release commit is the first commit that holds this record: the bus plan
names its run, and the run must have a record in ``runs/`` before the bus
plan can be generated. The result is added to this record in a later
commit, which changes only documents and run records.

Result so far
=============

The clone of a1f5600 ran ``make signoff`` (sign-off on 12 cores,
beside two of the top's extra DRC draws and a flat-timing run
of the working tree, both at lower priority). The session ended before
``make signoff`` had finished: the partition was signed off, and the top's
sign-off was still running. ``make release`` was not reached.

===========================================  ============================================
Step                                         Result
===========================================  ============================================
1.1 layouts rebuilt                          final DEFs with run 012's SHA-256
                                             (``e51f9947...``, ``9945343e...``)
patches applied                              3 (RTL, bench, model)
partition ECO stage                          752 cells added, 653 swept, no clock net
                                             changed; final DEF equal to run 013's
                                             (``c8450a23...``)
top files                                    DEF, netlist and synthesized netlist equal
                                             to release 1.1's
``signoff run signoff/lpi_part_eco.toml``    SIGNOFF PASS lpi_part-eco, 31 checks,
                                             ``record`` 17 of 17
``signoff run signoff/socorro_lpi_eco.toml`` running when the session ended; 19 checks
                                             had passed (among them bench 15 of 15 on
                                             the final patches, coverage, slack, power
                                             and routing) and none had failed
                                             (``014_socorro_lpi_eco_signoff_partial.txt``)
own checks, bus plan, ``make release``       not reached
===========================================  ============================================

The partition's figures of the release run: hold at FF +3.16 ps, power at
TT 69.349 mW, IR drop VDD 0.72% and VSS 0.50%, mutants 27 of 30 and 19 of
20, coverage 100% of lines and branches
(``runs/excerpts/014_lpi_part_eco_signoff.txt``).
