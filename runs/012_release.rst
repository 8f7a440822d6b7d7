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

Result
======

Both levels gave SIGNOFF PASS in sign-off and with the release bars.
signoff 1.6d judged every run.

==============================  ==========================  ==========================
Step                            lpi_part                    socorro_lpi
==============================  ==========================  ==========================
sign-off                        SIGNOFF PASS, 28 checks     SIGNOFF PASS, 30 checks
                                (in ``make signoff``)       (``make signoff-socorro_lpi``)
release (``make release-NAME``) SIGNOFF PASS, 28 checks     SIGNOFF PASS, 30 checks
not applicable                  lock, frozen, antenna,      lock, frozen, antenna,
                                rebuilt, levels, faults     rebuilt
own checks                      ``make own-checks``: PASS (broadcast depth, SLVT, IR sum,
                                flat timing, scan shift, floorplan, bus plan and its
                                comparison)
==============================  ==========================  ==========================

The lines of each run are in ``runs/excerpts/012_make_signoff_first.txt``
(``make signoff`` up to the full disk, with the partition's sign-off),
``runs/excerpts/012_socorro_lpi_signoff.txt``,
``runs/excerpts/012_lpi_part_release.txt``,
``runs/excerpts/012_socorro_lpi_release.txt`` and
``runs/excerpts/012_own_checks.txt``. The ``record`` check passed in both
sign-off runs: each level's main figures lie within 2% of
``runs/signoff.csv`` (runs 010 and 011). The own checks read: broadcast
depth 7 cycles; SLVT 13.25% and 11.50%; IR sum of both levels VDD 2.30%,
VSS 2.23% (at most 3%); flat timing closed in both modes at SS, TT and FF,
worst hold +0.56 ps (func, FF), host bus +58.33 ps setup at SS; scan shift
through all 16 chains; the bus plan regenerated under run 012 and commit
99c803b (``doc/bus_plan.rst``) and matched: 10 buses as planned.

The clone was made at 20:20 UTC (2026-12-26). ``make signoff`` rebuilt both
levels from the RTL to GDS and ran the partition's sign-off, which passed::

    SIGNOFF PASS lpi_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder, which
has no locked copy beside it; ``signoff lock`` passes in the working copy.
The top's sign-off then stopped after 893 s: the machine's disk had filled
with old build folders (copies of earlier releases and trial layouts), and
five checks ended in ``OSError: [Errno 28] No space left on device``
(``runs/excerpts/012_make_signoff_first.txt``). The partition's release
run, started beside it, ended in the same error. The old folders were
deleted, and in the same clone the remaining steps of ``make signoff`` were
run by their own targets: ``make signoff-socorro_lpi``, then ``make
own-checks``; beside them ``make release-lpi_part`` and, once the top had
passed, ``make release-socorro_lpi``. ``make signoff`` as a whole was
therefore not run through in one go.

The rebuilt layouts are byte for byte those that runs 010 (partition) and
011 (top) signed off: the final DEFs have SHA-256 ``e51f9947ec52a522...``
(partition) and ``9945343e9737b0a7...`` (top), and the partition's timing
views at SS, TT and FF and both final netlists are the same files too.
