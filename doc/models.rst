Protocol models
===============

1 Design
--------

The slot life cycle and the replay rules are checked in two Murphi models. ``model/murphi/slot_protocol.m``
follows the messages between the allocator, the broadcast root, the partitions and the cores, with every
delay arbitrary. ``model/murphi/replay_cycle.m`` follows one partition clock by clock: the core ports, the
mirror, the replay scheduler, the three stages of the replay lane, the block order list and the slot
tracker. It was written before the partition RTL and has since been brought in line with it
(``rtl/part/lpi_replay_sched.sv``, ``lpi_replay_lane.sv``, ``lpi_core_port.sv``), so its rules are the
RTL's. Both are explored exhaustively by rumur (Debian package ``rumur``, C compiled with ``-O2
-mcx16``, 4 threads). Idle fields are undefined, so that states differ only in live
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
slot_protocol      182 bits   2,023,464      13,641,380   107 s     pass
replay_cycle       221 bits   703,882        3,527,692    29 s      pass
=================  =========  =============  ===========  ========  ======

The whole target took 173 s. About two thirds of the slot_protocol run is spent proving the liveness
property after the state space is explored. A variant of replay_cycle with a lag buffer of one entry was
run once outside ``make model`` (562,803 states, 203 bits each, 22 s, no error).
A variant with three ports and a lag buffer of one entry explored all its 16,097,331 states (258 bits
each) in about 430 s without an error, but its liveness proof had not finished when the run was
stopped at 600 s. It is not part of the target because of its run time.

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
2, a lag buffer of two entries, the port's replay flag, the scheduler's flag that it has taken over the
pointer, a replay pointer, one owe bit per slot and the last flag and slot of its output register.
The mirror has two SRAMs (word bit 0 selects the SRAM, the address is slot and word bit 1) for two
slots of 4-word blocks. The replay path has three stages, each with a port mask, slot and word index:
the issue register, the SRAM output (with the version and data taken in the cycle the issue register
holds the read) and the lane register. Every decision of a cycle is taken from the state at its start, as in the RTL. The
scheduler grants at most one read, every port chooses one of lane word, lag head and station word,
the stages shift, and the station word (or an idle cycle) is written to the mirror. The root sends
words in order with idle cycles anywhere, masks of one port or both, and reuses a slot as soon as the
partition reports it drained for its current version. Credit pulses and enable changes arrive between
any two cycles. Data words carry the version of the block that wrote them.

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
                              no grant and rejoin for one port in one cycle, no own word at
                              the station while the pointer holds the end mark, no own word
                              ahead of a pointer that is not yet written
Port                          at most one source for the output register in a cycle, no
                              overflow in the cycle of a rejoin, the scheduler's flag only
                              while the port is in replay
Deadlock                      from every reachable state, a state with no block in progress,
                              no read under way, no owed word, no lag entry and no port in
                              replay can be reached
============================  ===============================================================

4.3 Left out
~~~~~~~~~~~~

Blocks have a fixed length of 4 words, so the last flag of shorter blocks is not exercised, and with
two SRAMs the distance rule of the specification (section 8.2) is seen modulo 2, not 4. The lag buffer
has two entries and there are two slots and two ports, so a port that rejoins during a burst with
reads under way can fall back into replay, which a deeper buffer avoids. Of the core output register
only the last flag and slot are kept, for the owe bit, and the checks are made where a word enters the
register. The drained report is read without delay and completion is not modelled, which is the
earliest possible reuse. Credit pulses are counted at once (the RTL may count one a cycle late), and
credit saturation and its error bit are left to the bench. The scheduler's copies of the pointer's
rank and block extent are replaced by the block order list and the tracker, which the RTL asserts
they equal. The mirror write register is folded into the mirror, with the same-SRAM check made
against the station word of the grant cycle. The RTL's flag that a port has joined at a word 0 is
replaced by taking a station word only when it is word 0 or its slot is owed, which selects the same
words.

5 Decided rules
---------------

The plan left the rules below open, and rules 2, 5, 8, 9, 10 and 12 were changed to what the
partition RTL does. Both models follow them and the specification carries them.

1. The drained report of every slot resets to 0. A partition raises it only after it has received a
   last word of that slot since reset, and reports that word's version.
2. A port owes a block from the cycle its word 0 reaches the port (port enabled and in the mask).
   The owe bit clears at the end of the cycle in which the block's last word is on the core pins, one
   cycle after the output register has taken it, so the drain report comes one cycle later than an
   owe bit cleared at the output register would give. A disabled port owes nothing.
3. The drained flag of slot s is raised when the last word of the current version has been received
   and no port owes slot s. It then stays raised until word 0 of the next version reaches the
   partition.
4. The allocator releases a slot only when the completion has arrived and every partition's report
   shows drained with the slot's current version. A completion kept before the block is sent stays
   valid.
5. A port takes at most one word per cycle. A lane word for the port is always taken. The lag head,
   then the station word, is taken only while no read for the port is in the SRAM output or lane
   stage.
6. The lag buffer can be read and written in the same cycle. A station word that finds it full after
   this cycle's read is not stored, and the port enters replay with its pointer at that word. The
   scheduler takes over the pointer in the next cycle.
7. A port in replay first drains its lag buffer. The scheduler serves it only with an empty lag
   buffer.
8. The scheduler serves ports in replay that are enabled, have an empty lag buffer, have a pointer
   word that reached the station in an earlier cycle and whose credit count exceeds their reads in
   the three stages. Among them, the oldest word is the one with the lowest position in the block
   order list, then the lowest word index. If that word's SRAM takes the current station word, the
   oldest word on another SRAM is read. Every such port waiting for exactly that word gets its bit in
   the read's mask.
9. The replay pointer advances when the read is issued. Past the last word of a block it moves to the
   port's oldest owed block after it in the registered order list, else to word 0 of a block in its
   mask on the station in that cycle, else to an end mark, which is not resolved again.
10. A read granted in cycle t is registered for the SRAM in t+1, leaves the SRAM in t+2 and is in the
    lane register in t+3, when its ports take it. The version comes from the partition's version table
    of the slot in t+1.
11. In replay, the port ignores station words other than its pointer word. Word 0 of a new block in
    its mask is still accepted (owe bit and block order) and is replayed later.
12. A port in replay rejoins when the station word is its pointer word (or its pointer is at the end
    mark and the station holds word 0 of a block in its mask). That word always goes into the lag
    buffer. It also rejoins, with an empty lag buffer, in a cycle in which its pointer word has not
    reached the station (or is the end mark) and the station word is not its own (an idle cycle or a
    block excluding the port).
13. The block order list holds one entry per slot. Word 0 of a slot moves the slot to the tail.
14. Clearing an enable bit empties the lag buffer, clears the owe bits, drops the replay pointer and
    drops the port's bit in all three stages of the replay path, in the cycle it takes effect. The
    enable takes effect for setting at the next word 0, and the credit count is kept.

6 Counterexamples and bench cases
---------------------------------

One counterexample was met while the model was written (6.1). The others are from alternative rules
that were run to show that the properties fail on them. Cases 6.1 to 6.6 are cases of the bench's
model-case run (``test=models``). Cases 6.7 to 6.9 come from the pipelined lane and are in the same
run, adapted: the root sends a block's words with no gap, so the bench makes 6.8 and 6.9 meet at a block
boundary, with the port's last replay read of one block swept from 2 cycles before to 5 cycles after the
next block's first word.

6.1 Replay pointer and a block start in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pointer advance using only the registered order list, the model reported "live word ahead
of the replay pointer" after 10 cycles. Port 1 (2 credits) takes words 0 and 1 of block A (slot 1,
port 1 only), stores word 2 and enters replay at word 3. One credit returns, block B (slot 0, both
ports) starts, and a second credit returns. The read of A word 3 is issued in the cycle B word 0 is on
the station, so the pointer went to the end mark, and the port rejoined in the next cycle and missed
B word 0. The first model resolved the end mark again in every cycle. The RTL instead moves the
pointer to a block whose word 0 is on the station in the cycle of the read (rule 9). With that branch
removed, the present model reports "own word after the end mark" after 14 cycles in the same
situation, a read of the last word of a replayed block issued while word 0 of the port's next block
is on the station. Bench case: this sequence, and port 1 must receive A words 0 to 3 and then B words
0 to 3, each once.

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

6.7 Credit for the lane word alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the candidate rule of the first model (one credit left after the lane word of the cycle), the
model reported "write without credit" after 15 cycles. Port 1 alone takes block A (slot 1) and runs
out of credit. A word 3 and word 0 of block B (slot 0, both ports, port 0 disabled) fill its lag
buffer, and B word 1 sends it into replay. Credits return one at a time and the lag buffer drains.
With one credit and nothing in the lane, the reads of B words 1 and 2 were granted in consecutive
cycles, and B word 2 reached the output register without credit. Rule 8 counts all three stages.

6.8 Lag buffer waiting for the lane register alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lag head and the station word held off only by a word in the lane register, the model
reported "core received a word out of order" after 11 cycles. Port 1 enters replay at word 0 of block
B (slot 0, both ports) with A words 2 and 3 in its lag buffer. Once the buffer has drained, the read
of B word 0 is issued in an idle cycle, and the port rejoins in the next idle cycle because its
pointer, now at B word 1, has not reached the station. B word 1 arrives one cycle later while the
read of word 0 is in the SRAM output stage, and the port wrote B word 1 ahead of it. Rule 5 waits for
both stages.

6.9 Rejoin word straight to the output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rejoin rule of the first model (the rejoin word is written at once when the port holds
credit and takes no lane word), the model reported "core received a word out of order" after 15
cycles. Port 1, in replay with one credit and its pointer at word 1 of block C (slot 1, both ports),
has the read of C word 1 issued in an idle cycle. C word 2, its new pointer word, reaches the station
in the next cycle, and the port rejoined and wrote it while C word 1 was still in the issue register.
The same rule passes when the port also waits for the issue register. Rule 12 stores the word in the
lag buffer instead, which keeps it behind that read and keeps the output select on registered state.
