=========================
Socorro-LPI Specification
=========================

1. Design
=========

Socorro-LPI writes kernel arguments into the constant banks of 64 cores when a
kernel is launched. A 256-bit launch descriptor names an argument block in
command memory. The block is read over AXI4, placed behind a 64-byte header of
built-in values, held in a staging buffer and broadcast one 128-bit word per
cycle to four partitions of 16 cores each. A core that runs out of write credit
falls behind and is brought up to date from its partition's mirror of the
slots, while the other cores keep the broadcast rate. The die carries two
Socorro-LPI blocks, one per half.

The design is built in ASAP7 at 1.5 GHz on two levels. The top level
``socorro_lpi`` holds the launch front end, the staging buffer and the
broadcast root. The partition ``lpi_part`` is hardened once and placed four
times, as ``u_part0`` to ``u_part3`` from west to east. The units are listed in
the table below. Each SRAM, clock gate and synchronizer stands behind a
wrapper in ``rtl/common``.

=========  ======================  ==============================================  ==============
Level      Unit                    Function                                        SRAMs
=========  ======================  ==============================================  ==============
top        reset synchronizer      two-flop synchronizer of both edges of
                                   ``rst_n``, bypassed in scan mode
top        descriptor queue        intake on ``desc_``, length and alignment       1 x 64x256
                                   checks, 64-entry FIFO
top        slot allocator          eight versioned slots, grid ID binding, slot
                                   limit, release on completion and drain
top        fetch                   AXI4 read sequence for each descriptor
top        assembler               header, arguments rotated to byte 64, zero
                                   fill, 512-bit lines
top        staging buffer          ring of eight 2 KB blocks in two SRAMs, with    2 x 256x256
                                   a holding register for each half-line
top        broadcast root          sends ready blocks one word per cycle
top        registers               32-bit request/acknowledge port
partition  pass-through station    one register stage of the 528-bit host bus
partition  broadcast station       one register stage of the broadcast bus,
                                   forward copy and local copy
partition  mirror                  each broadcast word at (slot, word)             4 x 256x128
partition  replay scheduler        chooses the mirror read for ports in replay
                                   and drives the replay lane
partition  core port (16)          credit counter, lag buffer of ``LAG_DEPTH``
                                   entries, output register on the pins
partition  slot tracker            per slot and version, whether a port still
                                   owes words
=========  ======================  ==============================================  ==============

The lag-buffer depth ``LAG_DEPTH`` of ``lpi_part`` is the sizing parameter,
with 1 to 5 allowed. Trial synthesis gave the counts below, all well short of
the partition size first estimated, so ``LAG_DEPTH`` is 5, the top of the
range. The top level does not override it. The sizes and outlines of
section 15 are taken from the frozen netlists at this depth.

=========  ==============  ==========
Depth      Cells           Registers
=========  ==============  ==========
1          23,561          6,909
2          28,586          9,277
3          30,991          11,597
4          38,394          13,933
5          40,528          16,253
=========  ==============  ==========

These counts come from trial synthesis of the partition RTL of this revision at
the slow corner, before scan insertion and layout. The lag buffers are clock
gated, one gate per entry, which avoids about 9,000 enable multiplexers.


2. Operation
============

A descriptor is taken on ``desc_`` and written into the descriptor queue. The
descriptor at the head of the queue binds a slot and a staging block (section
10). The fetch unit then reads its argument block over AXI4 and the assembler
writes the block into the staging block behind its header. A block is ready
when all its lines are written.

The broadcast root sends ready blocks in the order of their descriptors, one
word per cycle, with no idle cycle between blocks. Each word passes the
broadcast station of each partition. In each partition the word is written
into the mirror and offered to the 16 core ports. A port writes the word to its
core when the core is enabled and named in the block's core mask.

When the grid has run, its grid ID arrives on the completion port. The slot is
released once that completion has been recorded and all partitions report
the slot drained for its current version. It can then be bound again, with its
version incremented.

Blocks follow one another without a gap, so a 2 KB block of 128 words reaches
all 64 cores every 128 cycles while all cores hold credit.


3. Descriptor and header
========================

.. begin formats

The descriptor is 256 bits wide and holds the fields below. Block dimensions
are plain values, so 1024 fits in x and y and 64 in z. Reserved bits are
ignored.

=============  =====  ==========================================================
Bits           Width  Field
=============  =====  ==========================================================
[31:0]         32     grid ID
[63:32]        32     grid dimension x
[79:64]        16     grid dimension y
[95:80]        16     grid dimension z
[106:96]       11     block dimension x
[117:107]      11     block dimension y
[124:118]      7      block dimension z
[127:125]      3      reserved
[175:128]      48     argument pointer, byte address, must be 4-byte aligned
[187:176]      12     argument length in bytes, at most 1984
[191:188]      4      reserved
[255:192]      64     core mask, bit i for core i
=============  =====  ==========================================================

A block is a sequence of 128-bit words numbered from 0. Block byte B is held in
word B/16 at bits [8b+7:8b], where b = B mod 16. Words 0 to 3 hold the header.
Argument byte j, for j below the length delivered L, is block byte 64 + j. The
bytes from 64 + L to the end of the block's last word are zero. A block has
4 + ceil(L/16) words, from 4 to 128.

The header consists of sixteen 32-bit fields. Field f is held in word f/4 at
bits [32c+31:32c], where c = f mod 4. The fields are listed below.

=====  ====  ========  ========================================================
Field  Word  Bits      Content
=====  ====  ========  ========================================================
0      0     [31:0]    grid ID
1      0     [63:32]   grid dimension x
2      0     [95:64]   grid dimension y, zero-extended
3      0     [127:96]  grid dimension z, zero-extended
4      1     [31:0]    block dimension x, zero-extended
5      1     [63:32]   block dimension y, zero-extended
6      1     [95:64]   block dimension z, zero-extended
7      1     [127:96]  argument length delivered L in bytes
8      2     [31:0]    argument pointer [31:0]
9      2     [63:32]   argument pointer [47:32], zero-extended
10     2     [95:64]   error code
11     2     [127:96]  slot in bits [2:0], version in bits [11:8], other bits 0
12-15  3     [127:0]   zero
=====  ====  ========  ========================================================

L equals the descriptor's length, except that it is 0 when the error code is 1
or 2. The error codes are the following.

====  =========================================================================
Code  Meaning
====  =========================================================================
0     no error
1     argument length above 1984, no read
2     argument pointer not 4-byte aligned, no read
3     an AXI4 beat of the block returned SLVERR (first error of the block)
4     an AXI4 beat of the block returned DECERR (first error of the block)
====  =========================================================================

The length is checked before the pointer, so a descriptor with both faults
carries code 1. A misaligned pointer is an error also when the length is 0.

.. end formats


4. Fetch
========

.. begin fetch

A descriptor with a nonzero length and no error code 1 or 2 causes one AXI4
read sequence. Each beat carries 64 bytes, and byte b of the beat read at
address A is memory byte A + b. With P the argument pointer, the sequence is
defined as follows.

* The start address S is P rounded down to a multiple of 64.
* The number of beats N is ceil((P mod 64 + L) / 64), from 1 to 32.
* The first burst starts at S with min(N, (4096 - S mod 4096) / 64) beats.
* If beats remain, a second burst starts at the next 4 KB boundary with the
  rest.
* ``m_axi_arlen`` is the number of beats in the burst less one.

A sequence therefore has one or two bursts, each of at most 32 beats and
neither crossing a 4 KB boundary. Bursts are issued in address order.
ARSIZE, ARBURST and ARID are not ports. The interconnect ties them to 64 bytes,
INCR and 0, and read data returns in order because the ID is fixed.

A descriptor with length 0, or with error code 1 or 2, causes no read, and its
block is the header alone.

A beat answered with SLVERR (``m_axi_rresp`` = 2'b10) or DECERR (2'b11) is
assembled like any other, with its data as received. The block is delivered in
full, and its header carries code 3 or 4 for the first error beat of the
sequence.

.. end fetch


5. Assembly
===========

The assembler builds 512-bit lines, line k holding block words 4k to 4k+3.
Line 0 is the header. Line k above 0 holds argument bytes 64(k-1) to 64k-1,
which come from two neighbouring beats when P is not 64-byte aligned. The
arguments are thereby rotated from their offset in memory to block byte 64.
Bytes past the argument length are replaced by zeros up to the end of the
block's last word. The header line is written last, because the error code is
known only after the last beat.


6. Staging buffer
=================

The staging buffer is a ring of eight 2 KB blocks held in two fakeram7_256x256
SRAMs, ``u_stage_lo`` and ``u_stage_hi``. Line k of staging block b is row
32b + k in both SRAMs. The row of ``u_stage_lo`` holds words 4k (bits [127:0])
and 4k+1 (bits [255:128]), and the row of ``u_stage_hi`` holds words 4k+2 and
4k+3.

The root reads one word per cycle and reads a row once for each of its two
words, so no word waits in a register on its way out. While a block is
sent, each SRAM is read in two cycles of four. A run of short blocks can
stretch this to four reads in a row on ``u_stage_lo``, because each block
starts there.

The assembler's line is split into two half-lines, and each is held in a
holding register until its SRAM has a cycle without a read. The two halves may
be written in the same cycle or in different cycles. While a holding register
is full the assembler takes no beat and ``m_axi_rready`` is low.

During a broadcast each SRAM can take a half-line in two cycles of four. A
block of 32 lines is then written in 64 cycles, half the time it takes to send
one. Without a broadcast a line can be written in each cycle. A staging block
is read only after all its lines are written and refilled only after its last
word has been sent, so a read and a write never meet on one row.


7. Broadcast
============

7.1 Broadcast bus
-----------------

The root takes ready blocks in order and sends each word with its slot,
version, word index, last flag and the block's core mask. The partition bus
``bc_`` carries one word per cycle. Each partition's station captures
``bc_in_`` at one edge in two registers, a forward copy that drives
``bc_out_`` directly and a local copy that feeds the mirror and the core ports.
Nothing else stands on the bus path.

The mask is constant over a block. A partition uses ``bc_in_mask[15:0]`` for
its cores and passes the mask on rotated by 16 bits, as
``bc_out_mask = {bc_in_mask[15:0], bc_in_mask[63:16]}``. The root sends bit i
for core i, so partition k finds its cores 16k to 16k+15 at bits [15:0].

7.2 Pipeline count
------------------

The count starts at the clock edge at which a staging SRAM takes the read
address. The registers on the path to the farthest ports are listed below.

====  ====================================================  =====================
Edge  Register                                              Place
====  ====================================================  =====================
0     staging SRAM read                                     top, staging column
1     root word register, after the 256-to-128 half select  top, at the SRAM pins
2     broadcast station of ``u_part0``                      ``u_part0``
3     broadcast station of ``u_part1``                      ``u_part1``
4     broadcast station of ``u_part2``                      ``u_part2``
5     broadcast station of ``u_part3``                      ``u_part3``
6     core port output register                             ``u_part3``, port pins
====  ====================================================  =====================

The word is on the port pins of ``u_part3`` after edge 6 and the core captures
it at edge 7, which meets the specification's limit of 7 cycles. No register
may be added on this path. The local copy of a station therefore feeds the lag
buffers and the 16 output registers through one cycle of fan-out. Should that
fan-out fail to close, the root word register is removed and the staging SRAMs
drive the station of ``u_part0`` directly.

The bench cannot see the read edge. An assertion in the RTL checks the count in
all bench runs, and ``make signoff`` counts the registers between the staging
SRAM outputs and the ``core_`` pins of ``u_part3`` in the final flat netlist.

Timing figures of paths that start or end at an SRAM rest on the SRAMs'
typical-only views, with a 10% derate, and are estimates.

7.3 Host bus
------------

The host bus carries the copy engines' 528-bit bus (512 data bits, valid and a
15-bit tag) from west to east. It passes one station register in each
partition and none at the top, so ``pass_out_`` presents a word exactly 4
cycles after ``pass_in_`` delivered it. The stations have no reset, and the
design does not look at the bus.


8. Replay
=========

8.1 Core port states
--------------------

Each core port holds a credit counter, a lag buffer of ``LAG_DEPTH`` entries,
a replay pointer, one owe bit for each slot and an output register on the port
pins. In each cycle the output register takes at most one word. A replay lane
word for the port is always taken. The head of the lag buffer, and after it the
station's local copy, are taken only while no replay read issued for the port
is still under way. A port is in one of the three states below.

=========  ===========================================  ============================
State      Condition                                    Next word comes from
=========  ===========================================  ============================
live       holds credit, lag buffer empty, no replay    the broadcast
           read under way
lagging    words wait in the lag buffer                 the lag-buffer head, one per
                                                        credit, while each new word
                                                        of its blocks joins the
                                                        buffer
replay     a word of its blocks arrived while the lag   the lag buffer until empty,
           buffer was full                              then the replay lane
=========  ===========================================  ============================

A port owes a block from the cycle in which the block's word 0 reaches it,
while its core is enabled and named in the mask, until the last word of the
block is on its pins. The owe bit of the slot is set at the edge that ends the
cycle of word 0. It is cleared at the edge that ends the cycle in which
``core_wvalid`` and ``core_wlast`` are high for that word, one cycle after the
output register has taken it, because the bit is set and cleared from
registered signals only. A disabled port owes nothing.

8.2 Entering and leaving replay
-------------------------------

The lag buffer can be read and written in the same cycle. A station word of the
port's blocks that finds the buffer full after this cycle's read is not stored.
The port then enters replay with its replay pointer at that word. A port in
replay first empties its lag buffer, one word per credit, and takes mirror
words only once the buffer is empty. The scheduler takes over the pointer in
the cycle after the overflow and can serve the port from the cycle after
that.

In replay the port ignores station words other than its pointer word. Word 0 of
a new block in its mask is still accepted. It sets the port's owe bit and
places the block in the block order (section 8.5), and the block is replayed
later.

A port in replay rejoins the broadcast in the two cases below, and is then
live or lagging again.

* The station presents its pointer word, or the pointer holds the end mark
  and the station presents word 0 of a block in the port's mask.
* Its lag buffer is empty, its pointer word is not yet written in the mirror
  (or the pointer holds the end mark), and the station word is not one of the
  port's own, being an idle cycle or a word of a block whose mask excludes the
  port.

In the first case the station word always goes into the lag buffer, never
straight to the output register, so it reaches the core one cycle later than a
live word. Replay reads issued before the rejoin are still under way for up to
three cycles (section 8.4). The port takes them from the replay lane as they
arrive, and it pops its lag buffer or takes station words only when none is
left. Words that reach the station meanwhile join the lag buffer, so a port
that rejoins during a burst holds up to three words there until idle cycles
let it drain. With ``LAG_DEPTH`` below 3 such a port goes back into replay.
Storing the rejoin word keeps the output select on registered state,
and it keeps that word behind the read issued in the cycle before the rejoin.

The distance of a port in replay is the number of words between its pointer
word and the station word. The port's read is held in every cycle in which the
station word has the same word[1:0] as its pointer word, because that mirror
SRAM is written in the cycle the read would use. While the port is the oldest
candidate and holds credit for the reads under way, the following hold.

* During a burst within one block the distance stays constant when it is not
  a multiple of 4, and grows by one word in each cycle in which it is.
* Each idle cycle cuts the distance by one word. When that leaves a nonzero
  multiple of 4 and the burst goes on in the same block, its next word adds the
  word back, so one idle cycle cannot carry a port past such a distance. Two
  consecutive idle cycles can.
* At a distance of one word, one idle cycle brings the pointer level with the
  station, and the port rejoins in the next cycle.
* During a block whose mask excludes the port, the port is served in every
  cycle but at most one for each of its blocks that it replays.

Across a block boundary the held cycles follow the word indexes, which differ
from the distance by the older block's length modulo 4. A port whose credit
count does not exceed its reads under way, or one that loses the read to an
older word, falls further behind.

8.3 Mirror
----------

Each word that reaches a partition is written into its mirror, whatever the
mask. Mirror SRAM i (a fakeram_256x128) holds the words whose index has
word[1:0] = i, at address {slot, word[6:2]}. At the full broadcast rate each
mirror SRAM is written once in four cycles and is free for replay reads in the
other three. The mirror holds all eight slots, 16 KB.

8.4 Replay scheduler
--------------------

The replay scheduler issues at most one mirror read per cycle. A port is a
candidate when it is enabled and in replay, its lag buffer is empty, its
pointer word reached the station in an earlier cycle (and is therefore written
into the mirror no later than the edge that issues the read), and its credit
count exceeds the number of replay reads already issued for it and not yet
taken by its output register (0 to 3). The read is chosen under the following
rules.

* The oldest candidate word is read. Its block stands first in the block
  order, and within that block it has the lowest word index.
* When the oldest word lies in the mirror SRAM of the current station word,
  which is written in the cycle in which the read would address the SRAM, the
  oldest candidate word on another SRAM is read instead, or none if there is
  no such word.
* Every candidate whose pointer is at exactly the word read gets its bit in
  the lane mask.

The replay pointer advances when the read is issued. Past the last word of a
block it moves to the port's oldest owed block that arrived after the pointer's
block, taken from the registered block order and owe bits. When there is none,
it moves to word 0 of a block in the port's mask whose word 0 is on the station
in that cycle, so a block that starts in the cycle of the read is still found.
Otherwise it holds the end mark, which is not resolved again, because no later
block of the port can have started. The port then rejoins in the next cycle
without a word of its own on the station, or at word 0 of its next block.

A read granted in cycle t reaches the ports in three register stages, so its
ports take it in cycle t+3. Each stage carries the 16-bit port mask, slot and
word index, and the version comes from the partition's version table of the
slot in cycle t+1.

=====  ==============================================================
Cycle  Replay read
=====  ==============================================================
t      grant, from registered pointers and the station word
t+1    issue register drives the mirror SRAM address, the SRAM reads
t+2    SRAM output
t+3    lane register, taken by the output registers of its mask
=====  ==============================================================

The grant does not drive the SRAM address directly because that path missed
the clock by about 50 ps in trial synthesis. A port's reads in the three
stages count against its credit, and a port leaving replay waits for them
(section 8.2). The broadcast word and the replay lane feed the 16 output
registers side by side.

8.5 Block order
---------------

Each partition keeps the order in which the latest block of each slot arrived,
in a list of one entry per slot with that block's version and last word index.
Word 0 of a block moves its slot to the tail of the list. A port in replay
steps from one owed block to the next in this order and skips the others. Eight
entries are enough, because a slot is not bound again until all partitions
have drained it.

Each enabled core thus receives every word of each of its blocks once, in word
order, and its blocks in broadcast order.


9. Credits and core enable
==========================

Each port holds 8 credits (``CORE_CREDITS``) after reset. It uses one for each
word it writes and regains one for each ``core_credit`` pulse. The count
saturates at 8, and a pulse that finds it full is dropped and sets the core's
credit error bit. Pulses are counted while the core is disabled, and only reset
reloads the count. Reloading on enable would hand a core fresh credits while
its buffer may still be full. The core's write port is reset by the same
``rst_n`` and holds no words after a reset. The cycle rules at the pins are
given in the interface specification, section 6.

Let C(t) and w(t) be the count and the write of cycle t as the interface
defines them. The port takes ``core_credit`` into ``credit_pulse`` at the pin
and handles the pulse in the next cycle. A write is taken off
``credit_count`` at the edge at which its word enters the output register, so
in the cycle in which ``core_wvalid`` shows the write the count already
excludes it. In the cycle that handles a pulse seen at the pin in cycle t,
``credit_count`` therefore holds C(t) - w(t) - w(t+1), and ``core_wvalid``
holds w(t+1). Their sum is 8 exactly when C(t) = 8 and w(t) = 0, which is
the case the interface flags. The credit error is ``credit_pulse`` with
``credit_count + core_wvalid = 8``, and a pulse is counted only when it sets
no error, both in the count taken with a write and in the count taken
without one. The write of the pin's cycle needs no register of its own.

Releases 1.1 and earlier flagged a pulse only when ``credit_count`` was 8 and
no word entered the output register in the handling cycle. A write in one of
the two cycles after the pin's cycle then absorbed the pulse without an
error, so a core that returned one credit too many was found only when the
traffic allowed. Release 1.2 makes the rule exact as an ECO (section 21).

Setting a core's enable bit takes effect at the first word 0 of a block that
reaches its port afterwards. From there the port owes that block and each
later one whose mask names it. Setting takes effect no earlier because a core
that joined in mid-block would receive the end of one block over the start of
an older one.

Clearing the bit takes effect at once. In that cycle the port empties its lag
buffer, clears its owe bits and drops its replay pointer, so it counts as
drained for all slots. It also drops its bit from the masks of the replay reads
already issued, up to three, which are then not written to the core. Neither
change alters the credit count. The enable mask is all ones after reset.


10. Slots
=========

10.1 Binding
------------

A slot is one of eight 2 KB ranges of a core's constant bank, at the same place
in each core. Each slot has a 4-bit version, which is 0 after reset and steps by
one at each release of the slot, wrapping at 16. A binding takes the slot's
current version, so the first binding of a slot after reset has version 0.

The descriptor at the head of the queue binds a slot when it leaves the queue,
once the following hold.

* Its grid ID is not bound to a slot.
* Fewer slots are bound than ``SLOT_LIMIT`` allows.
* A staging block is free.

It takes the lowest-numbered free slot. A descriptor whose grid ID is still
bound waits at the head of the queue until that slot is released, and the
descriptors behind it wait as well.

10.2 Completion
---------------

A completion names a grid ID and is matched against the slots bound when it is
processed. When a bound slot holds that grid and has not yet seen its
completion, the completion is recorded, and it stays recorded until the slot is
released, even when it comes before the block is sent. A completion for a grid
ID that is not bound sets ERROR[4] and is lost. This includes a grid whose
descriptor is still in the queue, so a completion may be sent only for a grid
that has been launched, whose block has begun to reach its cores. A grid
whose mask names no enabled core counts as launched once its descriptor has
left the queue (``STATUS[6:0]``). A second completion for a bound grid sets
ERROR[5] and is ignored, also when it meets the release of the slot in the
same cycle.

10.3 Drain and release
----------------------

A partition raises ``stat_drained[s]`` when it has received the last word of
the current version of slot s and no port owes slot s. The flag stays raised
until word 0 of the next version of the slot reaches the partition.
``stat_drained_version[4s+3:4s]`` holds the version of slot s whose last word
the partition received most recently. Both are 0 after reset, so a slot is
reported drained only after a last word of it has been received since reset,
and a completion that comes before the block is delivered cannot free the
slot.

The allocator releases slot s when its completion has been recorded and all
four partitions show it drained with a version equal to the slot's current
version, as seen after the top's input registers. The slot is then free, with
its version stepped.

The version tag keeps a slot bound while the last words of its block are still
on the bus to ``u_part3``, and while a partition still shows an older version
drained. Four bits are enough. Version v of a slot is released only after
every partition has received its last word, so when v+1 is bound no partition
can show any version other than v.


11. Error handling
==================

Errors do not stop the flow. Each descriptor binds a slot and its block reaches
its cores, with an error code in its header where one applies. The error
events are listed below. There is no interrupt output, and the bits are read
and cleared through the register port.

=================================  =====================================  ==========================
Event                              Effect                                 Register bit
=================================  =====================================  ==========================
length above 1984                  no read, header alone, code 1          ERROR[0]
pointer not 4-byte aligned         no read, header alone, code 2          ERROR[1]
                                   (when the length is within range)
beat with SLVERR                   block delivered, code 3 if first       ERROR[2]
beat with DECERR                   block delivered, code 4 if first       ERROR[3]
completion for an unbound grid     ignored                                ERROR[4]
second completion for a grid       ignored                                ERROR[5]
credit pulse at C = 8, no write    pulse dropped                          core's bit in CREDIT_LO
                                                                          or CREDIT_HI, and ERROR[6]
=================================  =====================================  ==========================

Each kind of AXI4 error seen in a sequence sets its bit, while the header
carries the code of the first.


12. Reset
=========

12.1 Reset at each level
------------------------

There is one clock and one reset, ``rst_n``, which is asynchronous and active
low. No part of the design is reset alone.

At the top a two-flop synchronizer (``lpi_reset_sync``) takes ``rst_n`` at
its data input, so its output falls at the second clock edge after ``rst_n``
falls and rises at the second edge after ``rst_n`` rises. In ``scan_mode`` it
passes ``rst_n`` straight through. Both edges are synchronized because every
other flip-flop takes a synchronous reset: a reset that fell between edges
would reach their data inputs at any point of the cycle. The synchronizer
output is registered once more for the top's logic, which therefore takes
reset at the fourth edge after ``rst_n`` falls.

The synchronizer output also drives each partition's ``rst_n`` through two
registers in the south band, and each partition registers its ``rst_n`` once
more before use. A partition's logic takes reset at the sixth edge after
``rst_n`` falls and leaves it at the sixth edge after ``rst_n`` rises. Control
flip-flops have a synchronous reset, and data registers have none.

12.2 Outputs at reset
---------------------

The outputs that carry transfers behave as below when ``rst_n`` is asserted.
Edges are counted from the assertion of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output
     - At the assertion of ``rst_n``
   * - ``desc_ready``, ``cpl_ready``, ``reg_ack``
     - register outputs that fall at the third edge, one edge before their
       logic takes reset
   * - ``m_axi_arvalid``, ``m_axi_rready``
     - fall as soon as ``rst_n`` falls, between edges, and are 0 at every
       edge while it is low
   * - ``core_wvalid``
     - falls at the sixth edge, when the partition takes reset
   * - ``pass_out_*``
     - unaffected

The masters of ``desc_``, ``cpl_`` and ``reg_`` keep running through the reset.
Their ready and acknowledge signals therefore change only at clock edges, since
a signal that fell between edges could leave the master and the design
disagreeing about a transfer. The AXI4 interconnect and the cores are reset by
the same ``rst_n`` and ignore the block's outputs while they are in reset.

``m_axi_arvalid`` and ``m_axi_rready`` are each the AND of their register, the
synchronizer output and ``rst_n`` itself. This meets AMBA AXI4 (ARM IHI 0022),
section A3.1.2, under which the reset may be asserted asynchronously and a
master drives ARVALID low during reset. The path from ``rst_n`` to the two
outputs is timed within one period, their 300 ps output budget included
(interface specification, section 2.1). The rise of ``rst_n`` cannot pass the
gate, because the synchronizer output is still low then, so the outputs rise
only from their registers once the fetch has left reset. Inside the design a
read beat is accepted on the ``m_axi_rready`` register and the synchronizer
output, and no register other than the synchronizer's first takes ``rst_n``. In
``scan_mode`` the synchronizer output is ``rst_n`` itself, so the two outputs
behave as in func mode. ``m_axi_araddr`` and ``m_axi_arlen`` are not gated.

12.3 Transfers in flight
------------------------

All that was accepted before the logic behind a port takes reset is discarded:
queued descriptors, bindings and recorded completions, the fetch under way,
the staging blocks, the block on the broadcast, lag buffers and pending
replay. A register access not yet acknowledged is dropped. Credit counts return
to 8, the enable mask to all ones, ``SLOT_LIMIT`` to 8 and the versions to 0.
The host bus is not touched. No port accepts a transfer while the logic behind
it is in reset, and a transfer offered from the first cycle after ``rst_n``
rises is accepted once that logic has left reset.

12.4 Minimum length
-------------------

``rst_n`` must be held low for at least 16 cycles of a running ``clk``. The
length is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Term
     - Cycles
   * - reset synchronizer
     - 2
   * - reset pipeline to the partition logic (two band registers, the
       partition's input register and the edge at which the logic takes reset)
     - 4
   * - host-bus stations, which have no reset and are cleared by four edges
       with a known ``pass_in_valid``
     - 4
   * - sum
     - 10
   * - margin
     - 6
   * - minimum length
     - 16

The terms are added rather than overlapped, so the figure holds from any start
state. The margin leaves room for further reset registers along the band or
inside a partition, should placement need them.


13. Scan
========

The design has 16 scan chains of multiplexed scan flip-flops. Chain c runs from
``scan_in[c]`` through a segment at the top and then one segment in each
partition, ``u_part0`` to ``u_part3``, and back to ``scan_out[c]``. A lockup
latch stands at each entry into a level, so clock skew between the levels
cannot cause a hold race in shift. All flip-flops except the synchronizer's
two are scan flip-flops.

In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` drives the reset
directly. Clock gates take ``scan_en`` on their test enable and pass the clock
during shift. In the RTL the scan ports exist, each partition's ``scan_out`` is
tied to 0 and the top's segment is wired through. The layout flow replaces the
flip-flops by scan flip-flops and stitches the chains, and the chain lengths
come from that step. A shift simulation through each chain checks the
stitched netlists.


14. Clocking
============

There is one clock, ``clk``, used in the two modes below. Setup uncertainty is
20 ps and hold uncertainty 8 ps in both.

=======  =======================  ==========================
Mode     ``clk`` period           ``scan_en``, ``scan_mode``
=======  =======================  ==========================
func     666.667 ps (1.5 GHz)     0
shift    5 ns (200 MHz)           1
=======  =======================  ==========================

The ``clk`` pin stands near the middle of the strip's south edge, and the clock
trunk runs both ways along the south band. The partitions take ``clk`` on their
south edges, and the top's tree reaches the top region through the west end of
the band. A pin on the west edge would have put about 700 um of trunk before
the registers of ``u_part3`` and spent its insertion delay out of the output
budgets there. From the middle the longest arm is about 350 um.

The port budgets count from the mean clock arrival at the registers, not from
the ``clk`` pin, and the tree holds the registers on port paths near that mean.
The tree is built to meet its slew limit at the slow corner. Clock gates are
integrated clock-gating cells behind ``lpi_clock_gate``.

14.1 Clock trees
----------------

The partition's tree starts at a BUFx16f root at its ``clk`` pin and fans out
through SLVT buffers (BUFx4, BUFx8 and BUFx12f) to the 80 clock gates and the
registers. Each mirror SRAM is clocked through a BUFx8 of its own, fed two
buffers above the leaf of the nearest register.

At the top a root buffer stands at the ``clk`` pin in the south band and drives
a trunk of BUFx16f repeaters both ways along the band. A BUFx6f tap under each
partition's clock pin feeds that partition. At the west end of the band a
BUFx12f stem feeds the taps of the top region, of its clock gates and of the
band's registers, and the register trees are built below these taps. BUFx2
pads in front of the stem, the taps and the clock gates balance the branches
at SS. The partitions' registers are aimed 40, 30, 30 and 0 ps after the top's
(``u_part0`` to ``u_part3``). The clock gates in front of the AXI read-data
entries (``u_fetch``) and of the descriptor intake (``u_desc_queue``) are aimed
15 ps before the other branches, since their inputs keep over 200 ps of setup
slack and need less hold delay with the earlier edge. Each SRAM is clocked
through a BUFx6f at its pin, fed by a BUFx6f that stands at the stem and takes
the trunk ahead of the stem's pads, and the balance pads that feed so that the
SRAM takes the edge 50 ps before the top region's registers. In release 1.0
the SRAMs hung on nodes of the register tree, which gave them at most about
20 ps of lead.

Synthesis maps the clock gates to ICGx1_ASAP7_75t_R. Both levels swap them for
ICGx2_ASAP7_75t_SL before the tree is built, because the tree is balanced
against its slowest gated branches.

The trees of releases 1.0 and 1.1 are compared in the two tables below, as the
clock report (``scripts/clock_report.py``) reads them on each level's final
layout. Levels count the tree cells from the clock pin, the root being level 1,
and the depth of a clock pin is the number of tree cells in front of it.
Insertion is the mean over the registers of the midpoint between early and
late arrival, derates included, which is how sign-off takes the mean. These
figures come from the flow's own extraction, which reads the insertion 5 to
19 ps below sign-off's (1.0 at SS: 218.7 against 223.7 ps in the partition,
409.7 against 426.4 ps at the top). Sign-off's figures are given in the run
record.

=================================  ===============================  ===============================
Partition                          1.0                              1.1
=================================  ===============================  ===============================
tree levels from ``clk``           7                                7
BUFx16f_ASAP7_75t_SL               78, the root and 77 at level 6   81, the root and 80 at level 6
BUFx12f_ASAP7_75t_SL               499, levels 2 to 7               358, levels 2 to 7
BUFx8_ASAP7_75t_SL                 73, levels 6 and 7               171, levels 3 to 7
BUFx4_ASAP7_75t_SL                 207, levels 5 to 7               217, levels 6 and 7
clock gates                        80 ICGx1_ASAP7_75t_R, level 5    80 ICGx2_ASAP7_75t_SL, level 5
tree cells                         937                              907
SRAM clock pins                    4, depth 6                       4, depth 5
registers by depth                 201 at 6, 16,068 at 7            4,829 at 6, 11,440 at 7
insertion at SS                    218.7 ps                         201.4 ps
insertion at FF                    135.8 ps                         127.7 ps
=================================  ===============================  ===============================

In the top's table the partitions' latest registers are taken at the clock
pin's late arrival plus the longest tree path of the partition's view.

=========================================  ===============================  =====================================
Top                                        1.0                              1.1
=========================================  ===============================  =====================================
tree levels from ``clk``                   18                               18
BUFx16f_ASAP7_75t_SL, root, trunk, trees   59                               45
BUFx12f_ASAP7_75t_SL, stem, taps, trees    161                              139
BUFx8_ASAP7_75t_SL, trees                  77                               128
BUFx4_ASAP7_75t_SL, trees                  3                                none
BUFx6f_ASAP7_75t_SL                        7: four partition taps, three    10: four partition taps, three
                                           SRAM buffers                     SRAM feeds, three SRAM buffers
BUFx2_ASAP7_75t_SL, pads                   94, levels 3 to 14               156, levels 3 to 14
clock gates                                26 ICGx1_ASAP7_75t_R, levels     26 ICGx2_ASAP7_75t_SL, levels
                                           10 to 13                         11 to 15
tree cells                                 427                              504
partition clock pins                       depth 9 to 13                    depth 10 to 14
SRAM clock pins                            3, depth 15                      3, depth 11 to 15
register depth                             13 to 18                         13 to 18
insertion at SS                            409.7 ps                         397.0 ps
insertion at FF                            269.2 ps                         259.8 ps
partitions' latest registers, SS           434.3 to 482.4 ps                423.6 to 466.1 ps
SRAM clock pins, late, SS                  435.6 to 452.8 ps                372.1 to 389.1 ps
registers' mean, late, SS                  440.2 ps                         425.2 ps
=========================================  ===============================  =====================================

No level's insertion may rise at any corner against release 1.0, and the
registers on port paths of each level must stay within 33.3 ps (5% of the
period) of the mean arrival. In 1.1 the insertion falls at both levels and
both corners. The partition's falls by 17.3 ps at SS and 8.1 ps at FF, and
the top's own registers' by 12.7 ps at SS and 9.4 ps at FF, which meets the
first rule. The clock report reads SS and FF only. The port registers stand
from 11.3 ps before to 5.9 ps after the mean in the partition (1.0: up to
12.0 ps after) and, among the top's own registers, from 24.0 ps before to
11.3 ps after it (1.0: up to 27.6 ps after), which meets the second rule at
both levels.

14.2 Hold budget
----------------

Hold is judged at FF. An input captured at a port register needs about 8 ps
(the hold uncertainty), plus 5% of the level's mean late insertion at FF for
the variation on the clock path, plus the register's offset after the mean
arrival, from which the neighbour's launch is timed. An offset before the mean
adds nothing. Each port group is budgeted with its worst register at SS or FF.
The budgets of 1.1 come from the 1.1 clock report, those of 1.0 from the 1.0
report, and all are in ps.

The partition's groups take the budgets below, on a mean late insertion at FF
of 137.3 ps (1.0: 146.4 ps).

=====================  =====  ============  ======  ==========  ==========
Port group             Ports  Worst offset  Corner  Budget 1.1  Budget 1.0
=====================  =====  ============  ======  ==========  ==========
``bc_in_``             208    3.6           SS      18.5        26.0
``bc_out_``            208    3.6           SS      18.5        26.0
``pass_in_``           528    2.7           SS      17.5        20.0
``pass_out_``          528    2.7           SS      17.5        20.0
``core_w``             2,304  5.9           FF      20.8        27.3
``core_credit``        16     4.9           FF      19.8        25.4
``cfg_``, ``stat_``    88     3.4           FF      18.2        19.3
``scan_``              33     1.8           FF      16.7        19.2
=====================  =====  ============  ======  ==========  ==========

The top's groups take the budgets below, on a mean late insertion at FF of
277.6 ps (1.0: 288.1 ps). For a group that ends at a partition pin the report
takes the offset of the partition's latest register (its clock pin's late
arrival plus the longest tree path of the view), which bounds the port
registers behind the pin. The partitions are aimed 0 to 40 ps after the top's
registers (section 14.1).

=====================  =====  =====================  ============  ======  ==========  ==========
Port group             Ports  Offset taken at        Worst offset  Corner  Budget 1.1  Budget 1.0
=====================  =====  =====================  ============  ======  ==========  ==========
``desc_``              258    port registers         4.3           SS      26.2        36.3
``cpl_``               34     port registers         2.0           SS      23.9        22.4
``m_axi_``             575    port registers         11.3          SS      33.2        50.0
``reg_``               75     port registers         5.5           SS      27.4        24.3
``pass_in_``           528    partition's latest     40.6          SS      62.5        64.6
``pass_out_``          528    partition's latest     -1.6          SS      21.9        22.4
``core_``, inputs      64     partition's latest     40.9          SS      62.7        64.6
``core_``, outputs     9,216  partition's latest     40.9          SS      62.7        64.6
``scan_``              34     partition's latest     40.6          SS      62.5        64.6
=====================  =====  =====================  ============  ======  ==========  ==========

Where a path's own delay falls short of its budget, hold is repaired. The
partition uses BUFx2 and BUFx4, first on the functional paths to a 7 ps
margin (6 ps on extracted wires) and then on the scan links to a 2 ps margin.
The top uses the kit's delay cells HB1xp67 to HB4xp67 in the repair after the
tree, and BUFx2 and BUFx4 on routed wires, where a delay cell can land at a
driver and take a long wire. The router's padding of ends that meet their
margin narrowly is turned off in every repair of both levels.


15. Floorplan
=============

15.1 Strip
----------

The strip is 711.072 um long and 183.000 um tall, 130,126 um\ :sup:`2`, an
aspect of 3.89 to 1 (release 1.0: 716.148 x 189.288 um, 135,558
um\ :sup:`2`). From west to east it holds the top region and ``u_part0`` to
``u_part3``, above a top-level band along the south edge. The regions are
placed as below, in um from the strip's south-west corner.

==============  ==================  ==================
Region          x                   y
==============  ==================  ==================
top region      0 to 91.206         0 to 183.000
``u_part0``     98.496 to 246.186   17.280 to 179.280
``u_part1``     252.288 to 399.978  17.280 to 179.280
``u_part2``     406.080 to 553.770  17.280 to 179.280
``u_part3``     559.872 to 707.562  17.280 to 179.280
south band      91.206 to 711.072   0 to 17.280
==============  ==================  ==================

The partition origins sit on a grid of 1.728 by 8.64 um, on which the tracks
of every routing layer line up, so the partitions' pins stay on the top's
tracks. Each partition is placed 6 um east of the top region or of the
partition before it, rounded up to the grid. That leaves 7.290 um west of
``u_part0`` and channels of 6.102 um between the partitions (1.0: 7.56 and
6.21 um), within the specification's limit of 12 um, and the partitions stay
153.792 um apart. East of ``u_part3`` a 0.27 um halo, 2.16 um of rows for the
``pass_out_`` port buffers and the die margin add 3.510 um.

The top region is 90.126 um wide inside a 1.08 um die margin (1.0: a fixed
95.04 um). Its width follows from the region's finished standard-cell area
at 40% utilization outside its three SRAMs, over the core height of
180.84 um, as below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - cells in the region when finished, 1.0's 3,811 um\ :sup:`2` (run 008)
       less about 150 um\ :sup:`2` of hold buffers that 1.1 removes
     - 3,660 um\ :sup:`2`
   * - area at 40%
     - 9,150 um\ :sup:`2`
   * - two fakeram7_256x256 of 33.25 x 84.0 um and one fakeram7_64x256 of
       33.25 x 46.8 um
     - 7,142.1 um\ :sup:`2`
   * - region area needed
     - 16,292.1 um\ :sup:`2`
   * - width over the 180.84 um core height, 90.091 um, on the 0.054 um site
       grid
     - 90.126 um

The height is now set by the staging column. Its 10.8 um of band rows,
168.96 um of SRAMs and a 2.16 um halo reach 181.92 um, and the die margin
makes 183.000 um. The partitions alone would need 182.808 um: the 17.28 um
band, the 162.0 um partition and 3.528 um above it, which hold a halo,
2.16 um of rows for the buffers of the north ``core_`` pins and the die
margin. The partitions' north edge therefore stands 3.72 um below the strip's.

15.2 Partition size
-------------------

The partition outline follows from its finished standard-cell area at 56%
utilization, defined as standard-cell area over core area less the SRAM
footprints. Release 1.0 sized it from the synthesized netlist with 17% of
growth in layout and finished at 53.5%. Release 1.1 starts from 1.0's
finished area instead, and the floorplan script derives the outline as
below.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Value
   * - finished standard-cell area of 1.0 (run 009's sign-off)
     - 9,573.7 um\ :sup:`2`
   * - the same, less about 60 um\ :sup:`2` of hold buffers that 1.1
       removes
     - 9,510 um\ :sup:`2`
   * - area at 56%
     - 16,982.1 um\ :sup:`2`
   * - four fakeram_256x128 of 16.72 x 84.0 um
     - 5,617.9 um\ :sup:`2`
   * - core area needed
     - 22,600.1 um\ :sup:`2`
   * - core height, fixed three rows of 2.16 um below 1.0's 164.16 um
     - 157.68 um
   * - core width, 22,600.1 um\ :sup:`2` over 157.68 um (143.329 um),
       rounded up to the 0.054 um site grid
     - 143.370 um
   * - core
     - 143.370 x 157.680 um, 22,606.6 um\ :sup:`2`
   * - outline with a 2.16 um margin
     - 147.690 x 162.000 um, 23,925.8 um\ :sup:`2`

The 1.0 outline was 147.582 x 168.480 um (24,865 um\ :sup:`2`) on a core of
143.262 x 164.160 um. The height is fixed rather than derived, because the
strip is the partition core plus 25.128 um tall and the staging column needs
a strip core of at least 180.84 um (section 15.1). So the partition core
stays at least 157.68 um tall, and the rest of the shrink comes from the
width. The pin rows and the SRAM band alone would fit in about 123 x 147 um,
so the cell area still sets the outline.

If the finished layout falls outside 55.0 to 57.0% by the project's floorplan
check (``scripts/check_floorplan.py``), the outline is derived again from that
layout's finished area, once only. On the layout of run 010 the check reads
9,474.7 um\ :sup:`2` of standard cells over 16,988.7 um\ :sup:`2` of core
outside the SRAMs, 55.8%, so the outline stands. Sign-off's own utilization
figure counts the SRAMs as cells and reads higher.

The cell counts of both levels are listed below. The finished counts are
those of the final DEF without fillers, tap cells, SRAMs and partitions, for
1.0 on the layouts signed off in run 009 and for 1.1 on those of run 010. The
cell ceilings of section 18 are about twice the synthesized counts, rounded up
to the thousand.

===============  ===========  =====================  =============  =============
Level            Synthesized  Synthesized, less      Finished, 1.0  Finished, 1.1
                 cells        buffers and tie cells  (run 009)      (run 010)
===============  ===========  =====================  =============  =============
``lpi_part``     40,702       40,685                 52,493         51,146
``socorro_lpi``  16,265       16,263                 40,198         34,546
===============  ===========  =====================  =============  =============

15.3 Partition layout
---------------------

The 16 core ports stand in two rows of eight tiles, local cores 0 to 7 along
the north edge and 8 to 15 along the south edge, in order of index from west to
east, with each port's logic under its pins. A north tile is an eighth of the
core width, 17.921 um, and a south tile an eighth of the core width less the
16 um gap that the south row leaves at its middle for the control pins,
15.921 um (1.0: 17.908 and 15.908 um).

The middle band is 88 um tall, the 84 um of the mirror SRAMs and their 2 um
halos. The SRAMs stand from 36.72 to 120.72 um above the core's south edge,
which leaves rows of 34.72 um south of the band and 34.96 um north of it for
the tiles (1.0: 39.04 and 37.12 um). The band holds the four mirror SRAMs as
two facing pairs, each pair with its multiplexers between the two SRAMs. The
stations, the mirror control, the replay scheduler and the fan-out drivers
sit between the pairs. The broadcast word and the replay lane leave there
side by side and reach all 16 output registers in one cycle.

The host-bus and broadcast pins stand at equal heights on the west and east
edges, so the buses run straight through each partition and line up across
the channels. The broadcast pins are on M6 across the middle band, where the
SRAMs block M1 to M4, and the host-bus pins on M4, half in the port rows north
of the band and half south of it. The core pins alternate between M5 and M3.
The ``clk``, ``rst_n``, scan, ``cfg_enable`` and ``stat_`` pins stand in the
gap on the south edge, facing the band, on M5 and M3 as well.

The busiest cut through the partition is a vertical one through any of the
four SRAM columns. Every line that runs west to east crosses it: the host bus
(528 lines: data, valid and tag), the broadcast word (208: valid, data, slot,
version, word index, last and the 64-bit mask) and the replay lane (159: data,
slot, version, word index, last and the 16-bit port mask). The broadcast
word's local copy (160 lines, with the 16-bit local mask) also crosses it on
its way from the stations to the tiles beyond the cut. The horizontal layers
M2, M4 and M6 offer the tracks below across the core height at such a cut,
counted at the pitches of the kit's technology LEF. The SRAMs block M1 to M4
over their 84 um and leave M6 free. The kit's track grid lays M2 at seven
tracks per 0.27 um row, one of them on the row's rail, and the M6 supply
straps cover some 16% of the M6 tracks. Both deductions are counted in the
layout's track grid and straps.

==================================================  =========  =========
Item                                                1.0        1.1
==================================================  =========  =========
core height                                         164.16 um  157.68 um
height beside the SRAM at the cut                   80.16 um   73.68 um
M2 tracks beside the SRAM, 0.036 um pitch           2,226      2,046
M4 tracks beside the SRAM, 0.048 um pitch           1,670      1,535
M6 tracks over the core height, 0.064 um pitch      2,565      2,463
tracks at the LEF pitches                           6,461      6,044
less M2 tracks off the kit's grid or on the rails   444        408
less M6 tracks under the supply straps              411        397
tracks left                                         5,606      5,239
host bus, broadcast word and replay lane            895        895
the same with the broadcast word's local copy       1,055      1,055
lines over tracks left                              16.0 to    17.1 to
                                                    18.8%      20.1%
==================================================  =========  =========

The 1.1 outline leaves 367 fewer tracks at the cut, all beside the SRAMs,
and the buses take at most a fifth of what is left. Across the band itself
only M6 is open, 1,312 tracks over the SRAMs' 84 um at the LEF pitch before
the straps, the same in both releases, since the outline keeps the band. M2
also carries the cells' own connections, so its count is an upper bound.

15.4 Top region
---------------

The two staging SRAMs (fakeram7_256x256, 33.25 x 84.0 um) are stacked at the
east side of the top region, from x = 57.888 to 91.138 um (1.0: 62.856 to
96.106 um), with their pins facing west and ``u_stage_hi`` above
``u_stage_lo``. The column is 168.96 um tall and stands on 10.8 um of band
rows at the south edge, so the band continues west under it. The descriptor
SRAM (fakeram7_64x256, 33.25 x 46.8 um) stands near the north-west corner with
its pins facing east, towards the intake logic. The SRAMs are placed as below,
in um from the strip's south-west corner.

======================================  ==================  ==================
SRAM                                    x                   y
======================================  ==================  ==================
``u_staging.u_stage_lo.u_macro``        57.888 to 91.138    10.800 to 94.800
``u_staging.u_stage_hi.u_macro``        57.888 to 91.138    95.760 to 179.760
``u_desc_queue.u_queue_ram.u_macro``    15.120 to 48.370    132.960 to 179.760
======================================  ==================  ==================

The fetch unit, the assembler, the allocator, the registers and the root fill
the space between the two SRAM columns and around the descriptor SRAM. The
root word register stands at the staging SRAM pins. The root's outputs and the
host bus cross the staging column on M6, about 40 um from the root to
``u_part0``.

The region's core is 90.126 x 180.84 um, of which 9,156 um\ :sup:`2` lie
outside its SRAMs (1.0: about 10,640 um\ :sup:`2`). It is sized for 40%
utilization there (section 15.1). The top's synthesized netlist takes
2,817 um\ :sup:`2`. The finished 1.1 layout of run 010 holds
4,778 um\ :sup:`2` of standard cells, part of which stands in the band and in
the rows above and east of the partitions, and 3,510 um\ :sup:`2` of them have
their origin in the region, 38.3% of its free area.

The ``pass_in_`` pins on the west edge and the ``pass_out_`` pins on the east
edge stand at the heights of the partitions' host-bus pins. The ``desc_`` and
``cpl_`` pins stand near the descriptor SRAM and the ``m_axi_`` pins beside the
fetch unit and the assembler. The ``core_`` pins stand above and below their
tiles.

15.5 South band
---------------

The band runs under the partitions from x = 91.206 to the east edge. It
carries the clock trunk, the partition resets, the scan hops and ``scan_en``,
and each partition's ``cfg_enable`` and ``stat_`` lines. None of these can
cross a partition at the top level, because the partitions own M1 to M6 and
the top has only M7 above them. The top passes ``cfg_enable`` and ``stat_``
through two register stages each way, and each partition reset through two
registers. These registers stand in two stations for each partition, at one
and two thirds of the way from the top region to the partition's pins.

At its busiest cut, under ``u_part0``, about 300 lines run along the band:
the status and enables of three partitions (264), their resets, 16 scan hops
and 16 chain returns, ``scan_en`` and the clock. The band was first planned
8 um tall, but at 8.64 um its horizontal tracks overflowed under ``u_part0``,
where these lines meet two stations and the port buffers of ``u_part0``'s
south pins (run 004). It is therefore 17.28 um tall, two steps of the
partition grid, and M2, M4 and M6 offer about 1,110 tracks in it. The south
core ports cross the band on the vertical layers.

15.6 Bus plan
-------------

The long buses are planned as below. Stations are the registers on a bus path,
counted once for each bit and stage. Pin layers are those of the bus's pins on
the die edge at the top and on the partition's edge. A bus named for each
partition is planned alike for ``u_part0`` to ``u_part3``. Cycles count the
registers that a bit passes at both levels, except that the broadcast bus is
counted as in section 7.2, from the staging SRAM read to the edge at which the
cores of ``u_part3`` take the word. The worst flat slack of each bus in the
signed-off layout is reported in the bus plan document generated from it.

.. list-table::
   :header-rows: 1
   :widths: 18 7 15 15 9 9 14 13

   * - Bus
     - Width
     - Stations at the top
     - Stations in each partition
     - Pin layers at the top
     - Pin layers in the partition
     - Feedthroughs
     - Cycles
   * - host bus, ``pass_in_`` to ``pass_out_``
     - 528
     - none
     - 528
     - M4
     - M4
     - ``u_part0`` to ``u_part3``
     - exactly 4
   * - broadcast bus, ``bc_``
     - 208
     - 208, the root word register
     - 208, the forward copy
     - none
     - M6
     - ``u_part0`` to ``u_part2``
     - at most 7
   * - core ports of each partition, ``core_``
     - 2,320
     - none
     - 2,320, the output registers and the credit input registers
     - M3 and M5
     - M3 and M5
     - none
     - 1
   * - south band of each partition, ``cfg_enable``, ``stat_`` and ``rst_n``
     - 89
     - 178, two stages each way
     - 89, the input and status registers
     - none
     - M3 and M5
     - none
     - 3 each way

``u_part3``'s ``bc_out_`` ports are left unconnected. The top's ``pass_`` and
``core_`` pins take the layer of the partition pin that they face, and the
broadcast and south-band lines have no pin at the top.


16. Partition port budgets
==========================

The partition ports take the budgets below in func mode. They count, like the
top's, from the mean clock arrival at the registers. A cycle leaves 647 ps
after the 20 ps setup uncertainty. Between two stations the forward copy in
one partition drives its east pins within 647 ps less the output delay, the
next station is reached from its west pins within 647 ps less the input delay,
and the two paths together with the channel must fit in 647 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Ports
     - Input (ps)
     - Output (ps)
     - Derivation
   * - ``pass_in_*``, ``pass_out_*``
     - 440
     - 380
     - 207 ps in, 267 ps out, 173 ps for the channel. ``u_part3``'s
       ``pass_out_`` is the strip's (330 ps outside, 50 ps for the top's port
       buffer and wire). ``u_part0``'s ``pass_in_`` is reached from the
       strip's pins (330 ps) over about 110 um of top wire, buffered (110 ps).
   * - ``bc_in_*``, ``bc_out_*``
     - 380
     - 310
     - 267 ps in, 337 ps out, 43 ps for the channel. The root is about 40 um
       from ``u_part0``.
   * - ``core_*``
     - 280
     - 280
     - the strip's 235 ps and 45 ps for the top's port buffer and wire
   * - ``cfg_enable``, ``rst_n``
     - 400
     -
     - registered at the pins, 247 ps inside
   * - ``stat_*``
     -
     - 400
     - registered outputs, 247 ps inside
   * - all, shift mode
     - 1000
     - 1000
     - as at the top

Clock uncertainty, derates, the driver (BUFx4_ASAP7_75t_R) and the 4 fF load
are as at the top.

The host-bus and core budgets were first 410/340 and 245/245 ps. The top's
first routed layout gave the top only 10 to 80 ps on those paths, which its
port buffers and the 5% derate over about 480 ps of clock latency exceeded by
3 to 10 ps (run 004), so the partition takes 35 to 40 ps less.

16.1 Earliest arrivals
----------------------

The host bus and the broadcast bus reach a partition from registers on
``clk``: the west partition's station, or for ``u_part0`` the top's input
buffer and about 100 um of wire (the broadcast root for ``bc_in_``). Their
earliest arrival is therefore not 0. The partition takes 10 ps on
``pass_in_`` and 20 ps on ``bc_in_`` in both modes, which flat timing of run
006 showed the top to give with margin (hold +19.84 and +55.48 ps at FF with
0 ps), so that the partition pads its inputs for hold only as far as the
path needs. The other inputs keep 0 ps.

16.2 Budgets against flat timing
--------------------------------

The budgets were checked against the clock latencies that the layouts
measure (run 007). The partition's registers see ``clk`` 224, 171 and 143 ps
after its pin at SS, TT and FF, and the top's tree puts the partitions'
registers 0 to 40 ps after its own (``partition_lag``). Each level's budget
counts from the mean arrival at its own registers. Flat timing of both
levels counts the strip's budgets from the register nearest the mean clock
arrival of the top's own registers, the reference that the top's own
sign-off takes, so the partitions' registers do not move it. A path from the
west pins into ``u_part0`` crosses about 340 ps of clock path that its two
ends do not share, and with a 5% derate on each side it pays about 35 ps of
derate that neither level alone sees in full. The budgets stay as in the
table, and the host bus's partition share is met in the partition's own run.
The top's layout flow repairs the host-bus inputs against a budget 35 ps
larger than the 330 ps that sign-off holds them to (``host_bus_flow_margin``
in the top's layout configuration), which leaves that much setup margin on
the bus.


17. Metal and power
===================

The partitions use M1 to M6 and the top M1 to M7 for signals. M8 and M9
carry power only. The static IR-drop limit of 3% per rail is shared between
the levels, because their drops add. Sign-off solves the drop at the typical
corner's 0.7 V, so 1% is 7 mV. The SRAMs count at full load.

==========  =====  =======  ===================================================
Level       Share  Drop     SRAM power at full load
==========  =====  =======  ===================================================
partition   1%     7 mV     4 mW for each fakeram_256x128, 16 mW per partition
top         2%     14 mV    7 mW for each fakeram7_256x256, 3 mW for the
                            fakeram7_64x256
==========  =====  =======  ===================================================

The top takes the larger share because it carries the current of all four
partitions from the bumps through M9, M8 and M7. The cells' power comes from
the activity of the sustained workload run, about 70 mW per partition and
54 mW at the top (run 006), so each rail carries about 0.48 A.

The top's worst drop stands at the north end of the 5.2 um channel between
the descriptor SRAM and the staging column, where the repair at global route
puts the buffers of the host bus into ``u_part0`` on their way over the
SRAMs. The routing stage keeps three sites free on either side of each
buffer that this repair adds, and the drop there is 11.1 mV on VDD and
12.1 mV on VSS (run 011; 16.1 and 16.0 mV without the spacing, run 010).

17.1 Bumps
----------

The strip is fed from a staggered bump array. Each rail's bumps stand on a
50 um square grid, VDD from (33.074, 19.644) um and VSS from (8.074, 44.644)
um, so the two rails' grids are 25 um apart in x and y. Pads are 16 um wide.
The 1.1 strip holds 56 VDD and 42 VSS bumps (1.0: 56 and 45), about 9 and
11 mA each. Sign-off
feeds each rail at three points along every M9 strap under each of its pads
(``signoff/socorro_lpi_bumps.toml``, written by ``make bump-sources``).

17.2 Straps
-----------

The straps of each level are listed below as width, spacing between the VDD
and VSS strap of a pair, and pitch of the pairs, in um.

==========  =====  ===========================  ============================
Level       Layer  Straps                       Purpose
==========  =====  ===========================  ============================
partition   M1     0.018 rails on every row     cells
partition   M5     0.312, 0.096, 5.4            rails to M6, over the SRAMs'
                                                M4 bars
partition   M6     0.288, 0.096, 5.4            supply pins
top         M5     0.12, 0.072, 5.4             top region and band
top         M6     0.288, 0.096, 5.4            top region and band
top         M7     0.544, 0.544, 10.8           top region and band
top         M7     0.544, 0.544, 2.7            over the partitions, onto
                                                their M6 pins
top         M8     1.8, 1.325, 6.25             mesh under the bumps
top         M9     1.8, 1.325, 6.25             mesh under the bumps
==========  =====  ===========================  ============================

The widths follow from where the drop builds up. Current that enters a strap
from the layer above at points a distance L apart, and leaves it evenly along
the way, drops I L R / (8 w) at the middle, for a strap of width w, sheet
resistance R (0.463 ohm per square on M5, 0.401 on M7 to M9 in sign-off's
extraction) and current I between the points. In run 006 the partition's
worst drop (10.7 mV) sat in the east mirror channel, where hold buffers
crowd, and came from 0.12 um M5 straps fed by M6 every 10.8 um. M5 of
0.312 um fed every 5.4 um gives a tenth of that term. At the top, run 006
lost 15.7 mV in the north-west corner, 18 um along M7 from the last M8 strap
(each rail had an M8 and M9 strap every 25 um). With both rails every
6.25 um on M8 and M9, M7 carries current at most 3.1 um, and the mesh spreads
each bump's current over two or three straps in each direction. The kit
allows M8 and M9 at most 2 um wide and wants 1 um between wide straps, which
sets 1.8 um straps 1.325 um apart.

Vias between M6 and M7 stand 0.078 um apart and between M8 and M9 0.342 um
apart, since pdngen's default arrays break the kit's cut spacing there.

18. Targets
===========

The targets of the specification are listed below. Measured results are
reported in the README against the same list.

==============================  ================================================
Target                          Value
==============================  ================================================
corner                          SS, 0.63 V, 100 C, with 5% on-chip variation
``clk`` in func                 666.667 ps (1.5 GHz), the fabric's 64-byte
                                sector rate
``clk`` in shift                5 ns (200 MHz)
uncertainty                     setup 20 ps, hold 8 ps
broadcast latency               staging read to the port pins of ``u_part3`` in
                                at most 7 cycles without contention
host bus                        exactly 4 cycles
block rate                      one 2 KB block to all 64 cores per 128 cycles
port budgets in func            ``desc_`` and ``cpl_`` 270 ps, ``m_axi_`` 300 ps,
                                ``core_`` 235 ps, ``pass_in_`` and ``pass_out_``
                                330 ps, ``reg_`` 365 ps
port budgets in shift           1000 ps
port edges                      ``desc_``, ``cpl_``, ``m_axi_``, ``reg_``, scan
                                and ``pass_in_`` west, ``pass_out_`` east,
                                ``core_`` 8 north and 8 south per partition
layers                          partitions M1 to M6, top M1 to M7, M8 and M9 for
                                power
partition utilization           56%
channels between partitions     at most 12 um
SLVT cells                      at most 35% of the cells of each level
static IR drop                  at most 3% per rail
cells                           at most 82,000 per partition and 33,000 at the
                                top
die area                        at most 24,865 um\ :sup:`2` per partition and
                                135,560 um\ :sup:`2` for the strip
==============================  ================================================


19. Model-checking results
==========================

The slot life cycle and the replay rules of sections 8 to 10 are checked
exhaustively in two Murphi models. One follows the messages between the
allocator, the root, the partitions and the cores with arbitrary delays, and
the other follows one partition clock by clock. The cycle model follows the
partition RTL, with the three-stage replay lane, the reads under way counted
against credit, the rejoin through the lag buffer and the owe bit that clears
one cycle after the output register takes the last word. Both pass under the rules as stated in those sections. The
models, what they leave out and their run figures are described in
``doc/models.rst``.

The counterexamples below are cases of the bench's model-case run. One was met
while a model was written, and the others come from alternative rules that
were run to show that the properties fail on them. The cases are listed with
the rule each one guards.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Sequence
     - Expected
     - Rule
   * - A port with 2 credits lags and enters replay at word 3 of block A
       (its own). Block B, for all cores, starts in the cycle in which the
       replay read of A word 3 is issued.
     - The port receives A words 0 to 3 and then B words 0 to 3, each once.
     - block starting at the read, 8.4
   * - After reset, a descriptor for grid G and its completion at once, then
       a second descriptor for G.
     - The second waits until every core in the first mask has the first
       block.
     - drained flag 0 at reset, 10.3
   * - Slot limit 1. Grid 1 is delivered and completed, then a second
       descriptor for grid 1 and its completion at once, then a third
       descriptor.
     - The third waits until every core in the second mask has the second
       block.
     - version match at release, 10.3
   * - Slot limit 1. A core has no credit during block A, and A's completion
       is sent.
     - The next block waits until that core has taken all of A, with A's
       data.
     - owe bits in the drained flag, 10.3
   * - A port enters replay with one word in its lag buffer, and one credit
       returns.
     - The port writes the lag word, then waits for the next credit before
       any mirror word.
     - lag buffer first, 8.2 and 8.4
   * - A core's enable is cleared in the cycle after a replay read for it is
       issued, then set again.
     - The core receives nothing until word 0 of the next block in its mask.
     - lane bit dropped, 9

Three alternative rules of the pipelined lane were also run and failed (the
models document, section 6.7 to 6.9): credit that counts only the lane word,
a lag buffer that waits only for the lane register, and a rejoin word sent
straight to the output register. The bench's model-case run holds them too,
adapted to a block boundary, since the root sends a block's words with no
gap.


20. RTL freeze
==============

The RTL is frozen at commit 9658a5f, the last change to ``rtl/``. A later
change needs a reason from a report, a review finding or a failing test.
Releases 1.2 and 1.3 leave ``rtl/`` as frozen. Their changes are patches in
``eco/`` that make applies to a copy of the sources (section 21), so the
frozen RTL still builds release 1.1.

The sizes and outlines of section 15 are those of the frozen netlists and of
the release 1.1 layouts of runs 010 (partition) and 011 (top), with
release 1.0's where a sentence compares them.


21. ECOs on the release 1.1 databases
=====================================

Releases 1.2 and 1.3 change the design by functional ECOs on the signed-off
1.1 databases (release commit 99c803b), so that 1.1 stays buildable and its
closed layouts are kept. Release 1.2 changes the credit error of the 64 core
ports to the exact rule of section 9, in the partition. Release 1.3 adds the
AXI4 reset rule of section 12.2 to ``m_axi_arvalid`` and ``m_axi_rready``, at
the top. The pins, the register map, the port budgets and the outlines of
both levels stay as in 1.1.

21.1 Rules
----------

A pulse seen at the pin in a cycle with C = 8 and w = 0 is always dropped and
sets the core's ``CREDIT`` bit, whatever the port writes in the cycles that
follow. After such a pulse and a later write the count is 7. The port
applies it through the sum rule of section 9, which needs no new register, so
the scan chains, the clock tree and the port's registers are those of 1.1.

``m_axi_arvalid`` and ``m_axi_rready`` are gated by ``rst_n`` as well as by
the synchronizer output (section 12.2). The gate adds no register, and the
fetch unit's own use of ``m_axi_rready`` keeps the ungated term.

21.2 Sources
------------

The frozen RTL, the locked bench and the 1.1 flow scripts are not changed,
and make still rebuilds the 1.1 databases from them byte for byte. Before the
ECOs start, make checks the SHA-256 sums of both levels' final DEFs against
``eco/start_layouts.sha256`` and stops on a difference. The RTL, model and
bench changes are patches in ``eco/``, which make applies in name order to a
copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``sim/`` under
``build/eco/src``. The RTL patches touch the credit terms of
``lpi_core_port`` and the handshake outputs of ``lpi_fetch`` with the
``rst_n`` connection to it in ``socorro_lpi``.

The patched RTL of each level is synthesized as the 1.1 level was. That
netlist is the reference of the level's equivalence check, and the ECO
layout's netlist must be equivalent to it.

21.3 Cuts and patch
-------------------

In each core port the old credit terms are replaced between the cuts listed
below. The scan flip-flops of the layout offer only inverted outputs, so the
patch takes those. The write select is taken at the D pin of ``core_wvalid``,
so its load logic is neither copied nor touched. That logic reaches the
station copy, the replay lane mask and the enables, and a copy would be a
second unbuffered net across the port tiles.

==================================  ========================================  ==================
Cut                                 Net in the 1.1 layout                     Patch pin
==================================  ========================================  ==================
``credit_pulse``                    inverted register output                  ``credit_pulse_n``
``credit_count[3:0]``               inverted register outputs                 ``credit_count_n``
``core_wvalid``                     inverted register output                  ``core_wvalid_n``
write select                        D pin of ``core_wvalid``                  ``write_next``
reset                               net of the partition reset's buffer       ``reset_n``
                                    tree near the port, active low
``credit_count[3:0]``               D pins                                    ``credit_count_d``
``credit_level[3:0]``               D pins                                    ``credit_level_d``
``stat_credit_err`` bit             D pin of the port's status register       ``credit_error_d``
==================================  ========================================  ==================

The new terms are the module ``credit_patch``
(``flow/lpi_part_eco/credit_patch.sv``), synthesized on its own, which maps
to 46 cells. The reset reaches about ten gates of the patch, so each port
takes it through a buffer of its own rather than loading the tree's net. The
16 ports therefore add 752 cells. The gates of the old terms that drive
nothing once the patch is connected are swept, 653 in all, and their list is
committed as the removed cells of the ECO's sign-off
(``signoff/lpi_part_eco_swept.toml``), which sign-off holds equal to the
list that the stage builds.

21.4 Partition ECO stage
------------------------

The stage (``flow/lpi_part_eco/eco.tcl``) runs after the 1.1 layout, on the
partition's 1.1 final database, in the steps below.

* The 16 patches are connected and the dead gates swept.
* The new cells are placed on free sites with every start cell locked. The
  stage fails if a start cell has moved.
* Repair reaches the new cells and nets only, with every start cell and net
  held.
* The touched nets are rerouted incrementally with the clock nets held, so
  the clock wires stay as they are. A new net that spans more than 10 um
  keeps twice the usual spacing from other wires.
* Setup is repaired once more on the extracted wires under the same holds,
  and the touched nets are routed again.
* Fill is added, and the final database, netlist and GDS are written.

The spacing rule is needed because with plain spacing a new wire beside a
clock net delayed the pass station's clock by 1.9 ps at FF, more than the
flat hold margin. Make compares the wiring of each ECO layout with 1.1's, net
by net, and fails if the wires of a clock net have changed. The partition's
hand-off views (abstract, Liberty at SS, TT and FF, netlist and parasitics)
are then written again from the ECO database, in the same way as for 1.1.

21.5 Top ECO stage
------------------

The top's stage (``flow/socorro_lpi_eco/eco.tcl``) runs on the top's 1.1
final database and times it with the ECO partition's views. Each of the two
outputs keeps its port buffer. One ``AND2x2`` gate is put between the old
handshake net and the buffer's input, and its second input joins the net
that ``rst_n``'s input buffer drives to the synchronizer. The old net keeps
its other loads, so the fetch unit's beat accept is unchanged. The gates are
placed beside the west pins with every start cell locked, the five touched
nets are rerouted with the clock nets held, and fill is added. The top's
hand-off views are then written from the ECO database.

The path from ``rst_n`` to the two outputs is bounded by the pin's one-period
``set_max_delay``, with the outputs' 300 ps budget counted in it (interface
specification, section 2.1). Hold is not checked on it, as on every path from
``rst_n``, because ``rst_n`` has no clock.

21.6 What the ECOs keep
-----------------------

Each level's ECO configuration has the same limits as 1.1 and a ``[frozen]``
table whose start is the 1.1 final DEF. The items kept are listed below.

=============  ==========================================  ===============================================
Level          Kept                                        Changed
=============  ==========================================  ===============================================
``lpi_part``   pins, pin order, outline, placement of      credit terms of the 16 ports, wires of the
               every start cell, clock tree                touched nets, fill, GDS and hand-off views
top            pins, pin order, outline, placement of      two gates at the AXI4 handshake outputs, wires
               every start cell, clock tree                of the touched nets, fill, GDS and hand-off
                                                           views
=============  ==========================================  ===============================================

No spare cells are added. With tied inputs and open outputs they would serve
no function of the design.

21.7 Goals
----------

The ECOs' own goals are listed below, each with its reason.

======================  ==================================================  ========================================
Goal                    Value                                               Reason
======================  ==================================================  ========================================
cells added             752 in the partition, 47 in each port, and 2 at     the patches and the partition's reset
                        the top                                             buffers only
cells removed           the 653 swept gates of the committed list in the    the old credit terms only
                        partition, none at the top
start cells moved       none                                                the 1.1 placement is kept
nets rerouted           at most 2,000 in the partition: the nets whose      the 1.1 wiring is kept
                        pins changed, the patch's own and neighbours
                        moved aside, no clock net; 5 at the top, the nets
                        whose pins changed
die area                unchanged, 23,925.8 um\ :sup:`2` for the partition  outlines are kept
                        and 130,126 um\ :sup:`2` for the strip
partition power at TT   within 0.5% of 1.1's 69.34 mW                       16 small terms change, and no register
======================  ==================================================  ========================================

Everything else that 1.1 met is kept: sign-off at both levels on the ECO
configurations, flat timing in both modes at SS, TT and FF, IR drop, the
broadcast depth of 7, the host bus of 4 cycles, a block every 128 cycles,
the SLVT share, every scan chain shifting, partition utilization within
55.0 to 57.0%, the bus plan matched, and mutants and coverage on the patched
design at least as in 1.1.

21.8 Hold
---------

Hold at FF has almost no margin to lose. In 1.1 flat hold stands at
+0.56 ps on the host bus into ``u_part0``, so a route change that adds about
1 ps to the pass station's clock breaks it. The ECO routes therefore hold the
clock nets, the partition's spaces its long new nets (section 21.4), and flat
timing on the ECO layouts gates the release.

On the ECO layouts (runs 013 and 015) the partition's hold at FF reads
+3.16 ps (1.1: +3.12 ps), the top's +0.64 ps as in 1.1, and flat hold
+0.50 ps on the host bus into ``u_part0``, so no top hold stage was needed.
The top's two gates lengthen the hold paths into ``m_axi_arvalid`` and
``m_axi_rready``, which keep more than 75 ps of hold slack at FF.

If flat hold or the top's own hold fails, the top may take one more stage,
limited to hold-delay cells on the failing ``pass_in_`` inputs. Those cells
are listed as exceptions of the top's ``[frozen]`` table, with the reason.
No other change to the top beyond the gates of section 21.5 is allowed.
