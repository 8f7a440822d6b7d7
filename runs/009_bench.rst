=====================================================
Run 009: the mutants that survive release 1.0
=====================================================

Release 1.0 (run 008, commit 22e3149) passed the mutants check with 27 of 30
mutants caught at each level. Run 009 takes each survivor in turn: what
state it needs, whether the design can reach that state from its ports, and
a bench case that drives it there where it can. Only the bench changed, with
two own checks beside it. The RTL is still that of commit 9658a5f, and the
constraints, the flow and the layouts are those of release 1.0.

The README of release 1.0 said that each survivor acts only in a state
that the top level cannot produce, and pointed to run 007's record, which
does not make that case. The claim was wrong for two of the top's
survivors, 21 and 101, whose states the top's ports can produce and which
the new bench cases catch, and for the partition's survivor 6, which acts
at the partition's own pins. The README now says what this record shows.

1. Changes
==========

The changes below are in commits 9e1b4b3, 20cf741 and 5c3c8db.

==========================  ===============================================================
Change                      What it drives
==========================  ===============================================================
reset run, new case         a reset with ``scan_mode`` high, where the synchronizer is
                            bypassed; the masters expect every reset edge two edges
                            earlier, and the registers must read their reset values after it
enable run, new case        every core cleared and set again in mid-block while full blocks
                            follow back to back, each core stalling into replay in the first
                            block that it takes after the set
slots run, new case         four rounds of eight short blocks in slots 0 to 7 with their
                            completions held, the ports of each partition stalling one cycle
                            apart, every third block leaving out one partition's cores
``tb/lpi_part_tb.sv``       the partition's own pins under its input rules (interface
                            specification, section 3.3), with noise on every idle ``bc_in_``
                            field and ports that overflow their lag buffers and replay; an
                            extra bench of the partition's sign-off, two runs
``make survivor-probe``     every run of the bench with counters bound into each partition's
                            mirror and replay scheduler (``scripts/survivor_probe.py``)
==========================  ===============================================================

The bench keeps its 12 runs, and the new cases sit inside existing ones
after their checks. Sign-off counts an extra bench for coverage and mutants
but not at a release, so a release still judges the partition by the top's
bench alone. The interface specification (section 11) now gives the reset
edges with ``scan_mode`` high, which the new reset case checks.

2. Survivors
============

The nine survivors of release 1.0 are listed below with their outcome in
run 009. Numbers are those of sign-off's draw, which comes from the RTL and
is the same in both runs.

=====  ===========  ================================================  ====================================
Level  Mutant       Change                                            Outcome
=====  ===========  ================================================  ====================================
part   0 (all)      ``lpi_replay_sched.sv`` 273: bit 2 of the slot    survives; acts only from a power-up
                    that selects ``complete_next`` inverted, when a   value, section 3.1; listed as a
                    pointer moves to the block on the broadcast       weakness
part   6 (all)      ``lpi_mirror.sv`` 40: ``write_valid`` stuck at 1  caught by the partition bench;
                    in the bank-3 write enable                        unreachable through the top, 3.2
part   17 (all)     ``lpi_replay_sched.sv`` 267: ``!active[p]``       survives; unreachable, 3.3
                    stuck at 0 in the load of ``pointer_end``
part   104 (ctrl)   ``lpi_replay_sched.sv`` 151: the lag and station  survives; unreachable, 3.4
                    terms of ``caught_up`` stuck at 1
top    21 (all)     ``lpi_reset_sync.sv`` 34: ``rst_n`` stuck at 1    caught by the reset run's scan-mode
                    at the scan bypass                                case
top    25 (all)     ``lpi_replay_sched.sv`` 273: ``next_found[3]``    survives; as mutant 0, 3.1; listed
                    stuck at 0 in the choice of ``pointer_complete``  as a weakness
                    (``u_part1``)
top    27 (all)     ``lpi_replay_sched.sv`` 271: ``grant[p] &&        survives; as mutant 0, 3.1; listed
                    pointer_last[p]`` stuck at 0 in the load of       as a weakness
                    ``pointer_complete`` (``u_part1``)
top    94 (ctrl)    ``lpi_replay_sched.sv`` 150: the slot and word    survives; unreachable, 3.5
                    match of ``at_pointer`` stuck at 0 (``u_part2``)
top    101 (ctrl)   ``lpi_replay_sched.sv`` 234: ``active[p]`` set    caught by the enable run's new case
                    instead of cleared while ``cfg_enable[p]`` is 0
                    (``u_part2``)
=====  ===========  ================================================  ====================================

Mutant 101 was first argued unreachable here, on the view that a stale
replay state clears at the port's next idle cycle or block start. A
simulation of the mutant showed otherwise: a port enabled again in the
middle of a back-to-back stream sees neither before it overflows in the
first block that it takes, and it then loses the rest of that block. The
enable run's new case is built on that sequence and fails on the mutant
with ``core 43 block 45 (grid 0x0000102d) word 0: slot 0 version 14,
expected slot 2 version 7``.

The scan-mode case fails on mutant 21 with ``desc_ready still high after
edge 8 of reset``, and the partition bench fails on mutant 6 with a data
miscompare at a port in replay (``core 1 took slot 6 version 0 word 15 ...
data 616d9596..., expected ... 4f5eba16...``, seed 1).

3. Arguments
============

3.1 Pointer extent at a block end (part 0, top 25 and 27)
---------------------------------------------------------

All three change the value that ``pointer_complete`` takes when a pointer
in replay leaves the last word of its block (``grant[p] &&
pointer_last[p]``) for the next owed block or for the block whose word 0 is
at the station. The state is reached often: the probe counts 61 moves to
the block on the broadcast, 55 of them with slots s and s xor 4 in different
completion states, 5,493 moves to an owed block, 2,142 of them where the
owed block and the station's slot differ in completion, and 1,386 moves in
which the old block's state differs from the new one's. The slots run's new
case gives 53 of the 61 moves to the broadcast.

The wrong value lasts one cycle, because the next edge reloads
``pointer_complete`` from ``complete_next[pointer_slot[p]]`` (line 265). In
that cycle the pointer is at word 0 of its new block, and
``pointer_complete`` acts only through two terms. ``available`` holds
anyway, since ``arrived_count`` is at least 1 once any word has reached the
partition after reset. ``pointer_last`` needs ``pointer_word ==
pointer_end``, that is a block that ends at word 0. Every block holds the
four header words (specification, section 3), so a block's last word is at
least word 3. ``block_last_word`` of a slot takes no reset (data registers
have none, specification section 12.1), and only a slot that has not held a
block since power-up can read 0. The mutants check starts every run with
all registers at one (``+verilator+rand+reset+1`` in its command files), so
the register reads 127 there. In the probe's runs, which start from the
simulator's unknown state, no move lands on a last-word register that reads
0 either.

These three are therefore not reachable in the check's simulation, but a
device could reach them at the first use of a slot after power-up. No bench
can set a power-up value, so they stay listed as a weakness of the bench.

3.2 Mirror write enable (part 6)
--------------------------------

The mutant sets bank 3's write enable in every cycle in which the station
word's index ends in 3, valid or not. A valid word already writes, so it
acts only on an idle station whose held index ends in 3. Through the top
this never happens: the root's issue stage copies ``word_q``, which is 0
whenever the root is not sending, so the idle bus carries word 0. After the
root takes reset (edge 4 of a reset) the old index can stay on the bus for
two cycles, but the partitions take reset at edge 6, before the mirror's
write register could act on it. The probe counts 0 idle words of bank 3
over 130,188 idle partition cycles of the 12 runs.

The partition's input rules leave the idle ``bc_in_`` fields free, so at the
partition's pins the state is reachable, and the partition bench reaches it
with noise on the idle bus. It catches the mutant in both of its runs. A
release counts only the top's bench, which cannot reach it.

3.3 Pointer end on entry to replay (part 17)
--------------------------------------------

With ``!active[p]`` stuck at 0, ``pointer_end`` follows the old pointer
while a port is out of replay. Line 266 reloads it from the new pointer in
the first cycle of replay, so it is wrong in that cycle only, and it acts
only through ``pointer_last`` with a grant. A grant needs an empty lag
buffer. A port enters replay only when its lag buffer overflows, full with
``LAG_DEPTH`` = 5 entries and no pop, and the scheduler's ``active`` rises
two edges later. The buffer pops at most one entry an edge and takes none
while the port is in replay, so it holds at least four entries in that
cycle. The probe counts 0 of 1,825 replay starts with an empty lag buffer.
With a lag buffer of one entry (a bad input of the probe) it counts 45.

3.4 Rejoin test (part 104)
--------------------------

With its first terms stuck at 1, ``caught_up`` would let a port in replay
rejoin while its lag buffer holds words or the station holds a word for it,
whenever its pointer is invalid or its word has not arrived. While a port
is in replay its lag buffer takes no word, so it holds only words from
before the overflow, and nothing is granted until it is empty. Until then
the pointer is the missed word, which has arrived. A station word for the
port with an invalid pointer would need a block for the port that the
pointer passed over, but a block whose word 0 reaches an enabled port in
replay becomes owed and is chosen at the next block end, and a block whose
word 0 arrives while the pointer is invalid makes the port rejoin at that
word. A pointer word that has not arrived belongs to the block on the bus,
which the pointer trails by at least one word (3.5). The probe counts 0
cycles in which the two tests differ.

3.5 Station at the pointer (top 94)
-----------------------------------

The slot and word match of ``at_pointer`` needs the station to hold the
word that a port in replay wants next. A pointer starts at the word that the
station held two edges earlier, moves at a block end to word 0 of an owed
block (whose word 0 has passed) or of the block whose word 0 is at the
station then, and otherwise steps one word a grant. Within a block the
station moves one word every cycle (the partition's input rules, interface
specification section 3.3), so the pointer never reaches it. The
specification (section 8.2) gives this rejoin for a station that idles
inside a block, where one idle cycle brings a pointer at a distance of one
word level with the station. The input rules leave no such idle cycle, and
the root sends a block only once all of it is staged. The probe counts 0
such cycles. The match term is therefore dead under the input rules, at
both levels.

4. Results
==========

Each level was judged with ``signoff run NAME.toml --only
bench,coverage,mutants,gatesim``, each into its own folder. The partition
was judged twice: once by the top's bench alone, as a release counts it,
and once with the partition bench added. The lines that the runs printed
are in ``runs/excerpts/009_socorro_lpi_checks.txt``,
``runs/excerpts/009_lpi_part_checks.txt`` and
``runs/excerpts/009_lpi_part_extra_checks.txt``.

==========================  ===============  ===============  ===============  ===============  ===============
Figure                      part, 1.0        part, 009        part, 009 with   top, 1.0         top, 009
                                             (top's bench)    partition bench
==========================  ===============  ===============  ===============  ===============  ===============
mutants, all                27 of 30         27 of 30         28 of 30         27 of 30         28 of 30
mutants, control            19 of 20         19 of 20         19 of 20         18 of 20         19 of 20
coverage, lines             100%             100%             100%             99.53%           99.53%
coverage, branches          100%             100%             100%             99.38%           99.38%
gate-level runs             pass             pass             pass             pass             pass
block, replay, host bus     128, 128, 4      128, 128, 4      128, 128, 4      128, 128, 4      128, 128, 4
==========================  ===============  ===============  ===============  ===============  ===============

The 1.0 columns come from the mutants check of this checkout on the bench
of release 1.0, before it changed, which gave the survivors of run 007's
sign-off, and from run 007's coverage. The gate-level runs are those of the
top's bench, on the synthesized and final netlists from four start states;
sign-off does not run an extra bench at gate level. Sign-off's simulation
time for the 12 runs (``rtl_simulation_s``) went from 29.7 s to between
34.6 s and 35.3 s, measured while other runs shared the machine.

Both levels were then judged whole on the 1.0 layouts with the bench of
commit 20cf741, the partition first and the top with the partition's new
report (``-D part_report=...``): ``SIGNOFF PASS lpi_part`` with 29 checks in
44 min 35 s, and ``SIGNOFF PASS socorro_lpi`` with 31 checks in 57 min 20 s
(``runs/excerpts/009_lpi_part_signoff.txt`` and
``runs/excerpts/009_socorro_lpi_signoff.txt``). Their mutants and coverage
figures are those of the table above, and every other figure repeats run
008's.

No figure that ``runs/signoff.csv`` records moved: the bench figures are the
same, and the power comes from the workload run, which did not change. The
record check passed in both full runs, and no ``--record`` run was made. No
release run was made on this bench.

CI (``.ci/run``, ``make test``) passes in a clean clone with an empty home
folder: in 31 min 7 s at commit 844170e, against the 30 minutes that CI aims
at, and in 26 min 54 s at commit 3b29c21, which runs the mutants beside the
two bench checks instead of after them.

``make survivor-probe`` passes on this bench (``runs/excerpts/009_survivor_probe.txt``);
its two bad inputs fail as they should. The bench's 12 runs also pass in the
team's simulator there, from its own start state.

5. Flat timing at the typical corner
====================================

``make flat-timing`` now times the typical corner too (commit 608d10b), on
the layouts of release 1.0. All six sessions pass
(``runs/excerpts/009_flat_timing.txt``).

The figures below are in ps.

=====  =======  =========  ========  ==============  =============
Mode   Corner   Setup WNS  Hold WNS  Host bus setup  Host bus hold
=====  =======  =========  ========  ==============  =============
func   SS       0.00       21.11     35.85           21.11
func   TT       0.00       11.88     113.49          11.88
func   FF       0.00       4.84      152.28          4.84
shift  SS       1223.65    26.42     3692.16         30.93
shift  TT       1286.95    15.71     3767.89         23.36
shift  FF       1325.11    9.07      3807.47         11.87
=====  =======  =========  ========  ==============  =============

The worst setup of 0 ps in func mode is the scan lockup latches, which
borrow. The check's bad input on a long path misses the typical corner by
only 5.18 ps, so a change of the cell views could make it pass there, and
the case would then fail on its grep.

6. Open
=======

- Mutants 0, 25 and 27 survive, and could act only from a power-up value of
  ``block_last_word`` (3.1). They are listed as a weakness of the bench.
- Mutant 6 is caught only by the partition bench, which a release does not
  count.
- The arguments of 3.3 to 3.5 rest on reading the RTL and on the probe's
  counts over the bench's runs; no formal proof was run.
