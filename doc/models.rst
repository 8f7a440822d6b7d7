Protocol models
===============

1 Design
--------

The slot life cycle and the replay rules are checked in two Murphi models before the partition RTL is
written. ``model/murphi/slot_protocol.m`` follows the messages between the allocator, the broadcast root,
the partitions and the cores, with every delay arbitrary. ``model/murphi/replay_cycle.m`` follows one
partition clock by clock: the core ports, the mirror, the replay scheduler, the replay lane, the block
order list and the slot tracker. Both are explored exhaustively by rumur (Debian package ``rumur``, C
compiled with ``-O2 -mcx16``, 4 threads). Idle fields are undefined, so that states differ only in live
data. ``make model`` builds and runs both with ``model/murphi/model.mk``, writes its output under
``build/model/`` and fails when rumur is missing, when a model reports an error or when a run passes
300 s. It then runs the bad case ``tests/cases/murphi_early_drain.sed`` (a drained flag that ignores
the ports) and fails unless that case is caught.

2 Results
---------

The figures below are from ``make model`` on this machine.

=================  =========  =============  ===========  ========  ======
Model              State      States         Rules fired  Run time  Result
=================  =========  =============  ===========  ========  ======
slot_protocol      182 bits   2,023,464      13,641,380   105 s     pass
replay_cycle       161 bits   169,064        889,399      5 s       pass
=================  =========  =============  ===========  ========  ======

About two thirds of the slot_protocol run is spent proving the liveness property after the state
space is explored. A variant of replay_cycle with three ports was run once outside ``make model``
(3,143,200 states, 206 bits each, 195 s, no error). It is not part of the target because of its run time.

3 Slot protocol model
---------------------

3.1 Contents
~~~~~~~~~~~~

The model has a descriptor queue of one entry, two slots with a one-bit version that wraps, two grid
IDs, a root that broadcasts blocks of two words in allocation order, and two partitions with one core
port each. Each partition receives the words through a register of its own, so the partitions run at
different delays. Each partition keeps a mirror of both slots and a tracker with the received count,
the version and the drained report. The allocator sees each partition's report as a snapshot taken at
any earlier time, so stale reports occur. The host sends descriptors (grid and one of three masks:
core 0, core 1, both), completions for any grid at any time, and toggles the enable of core 0. A port
writes a word to its core at any time after the word has reached its partition, and reads it from the
mirror, which is the worst case of live, lagging and replay delivery. Grid IDs and slots are symmetric
(scalarsets).

3.2 Properties
~~~~~~~~~~~~~~

The properties below are checked in every reachable state or on every step.

============================  ===============================================================
Property                      Check
============================  ===============================================================
Ownership                     every block a port owes is bound to its slot, with the slot's
                              current version and grid
Early release                 a slot is never released while its block waits at the root
Data                          a core receives a mirror word of exactly the grid and version of
                              the block it is owed
Order                         a partition receives every block's words in order, a new version
                              of a slot only after the previous one, and never starts a block
                              on a slot a port still owes
Deadlock                      from every reachable state, a state with no queued descriptor,
                              no bound slot, no word in flight and no owed word can be reached
============================  ===============================================================

3.3 Left out
~~~~~~~~~~~~

Credits, the lag buffer and replay are left to the cycle model (a port here may wait any time). The
staging buffer, fetch and AXI are left out, and a block is ready at allocation. The empty core mask,
more than one port per partition, enable changes on core 1, a queue deeper than one, the slot count
limit and reset during operation are not modelled.

4 Replay cycle model
--------------------

4.1 Contents
~~~~~~~~~~~~

One rule is one clock cycle of one partition with two core ports. Each port has a credit counter of
2, a lag buffer of one entry, a mode (stream or replay), a replay pointer and one owe bit per slot.
The mirror has two SRAMs (word bit 0 selects the SRAM, the address is slot and word bit 1) for two
slots of 4-word blocks. Each cycle the station word (or an idle cycle) is written to the mirror, the
scheduler issues at most one mirror read, the replay lane register is loaded, and every port chooses
one of replay word, lag head and station word. The root sends words in order with idle cycles
anywhere, masks of one port or both, and reuses a slot as soon as the partition reports it drained
for its current version. Credit pulses and enable changes arrive between any two cycles. Data words
carry the version of the block that wrote them.

4.2 Properties
~~~~~~~~~~~~~~

The properties below are checked on every cycle.

============================  ===============================================================
Property                      Check
============================  ===============================================================
Ownership                     no block starts on a slot a port still owes; every owed block
                              is the current version of its slot
Data                          every word a core takes carries the data of its own version
Order                         each core takes exactly the words of the blocks it accepted, in
                              word order, blocks in broadcast order, never without credit
Scheduler                     no read of an SRAM being written, no read of an unwritten word,
                              no replay word to a port in stream mode
Deadlock                      from every reachable state, a state with no block in progress,
                              no owed word, no lag entry and no port in replay can be reached
============================  ===============================================================

4.3 Left out
~~~~~~~~~~~~

Blocks have a fixed length of 4 words, so the last flag of shorter blocks is not exercised. The lag
buffer has one entry and there are two SRAMs, two slots and two ports. The core output register is a
pure delay and is not modelled, and the check is made where the word enters it. The drained report
is read without delay and completion is not modelled, which is the earliest possible reuse. Credit
saturation and its error bit are left to the bench.

5 Decided rules
---------------

The plan left the rules below open. Both models follow them and the specification carries them.

1. The drained report of every slot resets to 0. A partition raises it only after it has received a
   last word of that slot since reset, and reports that word's version.
2. A port owes a block from the cycle its word 0 reaches the port (port enabled and in the mask)
   until its output register takes the block's last word. A disabled port owes nothing.
3. The drained flag of slot s is raised when the last word of the current version has been received
   and no port owes slot s. It then stays raised until a port accepts word 0 of the next version.
4. The allocator releases a slot only when the completion has arrived and every partition's report
   shows drained with the slot's current version. A completion kept before the block is sent stays
   valid.
5. A port takes at most one word per cycle, by priority replay lane word, then lag head, then
   station word.
6. The lag buffer can be read and written in the same cycle. A station word that finds it full after
   this cycle's read is not stored, and the port enters replay with its pointer at that word.
7. A port in replay first drains its lag buffer. The scheduler serves it only with an empty lag
   buffer.
8. The scheduler serves ports in replay that are enabled, have an empty lag buffer, have a pointer
   word written at an earlier edge and hold credit after the replay word taken in this cycle. Among
   them, the oldest word is the one with the lowest position in the block order list, then the
   lowest word index. If that word's SRAM is being written, the oldest word on a free SRAM is read.
   Every such port waiting for exactly that word gets its bit in the lane mask.
9. The replay pointer advances when the read is issued. Past the last word of a block it moves to
   the port's next owed block in block order, or to an end mark. An end mark is resolved again in
   every later cycle against the registered order list and owe bits.
10. The replay lane is the SRAM read register, with slot, version, word and mask registered beside
    it, so a read issued in cycle t is taken by its ports in cycle t+1. The version comes from the
    partition's version table of the slot.
11. In replay, the port ignores station words other than its pointer word. Word 0 of a new block in
    its mask is still accepted (owe bit and block order) and is replayed later.
12. A port in replay rejoins when the station word is its pointer word (or its pointer is at the end
    mark with no later owed block and the station holds word 0 of a block it owes). It takes that
    word if it holds credit and takes no replay word in this cycle, and stores it in the lag buffer
    otherwise. It also rejoins, with an empty lag buffer, in a cycle in which its pointer word is not
    yet written and the station word is not its own (an idle cycle or a block excluding the port).
13. The block order list holds one entry per slot. Word 0 of a slot moves the slot to the tail.
14. Clearing an enable bit empties the lag buffer, clears the owe bits, drops the replay pointer and
    drops the port's bit in the replay lane, in the cycle it takes effect. The enable takes effect for
    setting at the next word 0, and the credit count is kept.

6 Counterexamples and bench cases
---------------------------------

One counterexample was met while the model was written (6.1). The others are from alternative rules
that were run to show that the properties fail on them. Each becomes a bench case.

6.1 Replay pointer and a block start in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pointer advance using only the registered order list, the model reported "live word ahead
of the replay pointer" after 10 cycles. Port 1 (2 credits) takes words 0 and 1 of block A (slot 1,
port 1 only), stores word 2 and enters replay at word 3. One credit returns, block B (slot 0, both
ports) starts, and a second credit returns. The read of A word 3 is issued in the cycle B word 0 is on
the station, so the pointer went to the end mark, and the port rejoined in the next cycle and missed
B word 0. Rule 9 fixes it. Bench case: this sequence, and port 1 must receive A words 0 to 3 and
then B words 0 to 3, each once.

6.2 Drained report at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the report reset to drained at version 0, the slot protocol model released a slot before its
block was sent (7 steps). Bench case: after reset, one descriptor for grid G, and its completion at
once. A second descriptor for grid G must wait until every core in the first mask has received the
first block.

6.3 Release without the version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With release on any drained report, the slot protocol model released a slot on the stale report of
its previous version before the new block was sent (18 steps). Bench case: slot limit 1, grid 1
delivered and completed, a second descriptor for grid 1 and its completion at once. A third
descriptor must wait until every core in the second mask has received the second block.

6.4 Drained flag ignoring the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With drained raised at the last word alone (kept as ``tests/cases/murphi_early_drain.sed``), both
models reused a slot that a port still owed. Bench case: slot limit 1, a core without credit during
block A, completion sent. The next block must not start until that core has taken every word of A,
with A's data.

6.5 Replay before the lag buffer drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the scheduler serving a port whose lag buffer is not empty, a port wrote without credit (9
cycles). Bench case: a port enters replay with one word in its lag buffer and one credit returns. It
must write the lag word, then wait for the next credit before any mirror word.

6.6 Enable cleared under a replay word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lane bit kept after an enable clear, a port in stream mode received a replay word (13
cycles). Bench case: clear a core's enable in the cycle after a replay read for it was issued, then
set it again. The core must receive nothing until word 0 of the next block in its mask.
