===================================
Socorro-LPI Interface Specification
===================================

1. Interfaces
=============

Socorro-LPI has one clock, ``clk``, and one asynchronous reset, ``rst_n``. All
transfers happen at a rising edge of ``clk``. A valid/ready transfer takes
place at an edge at which both signals are high, and the master holds its
valid signal and data until then. The design's function and the reasons for
its rules are given in the specification.

Edges are counted from an event, and the first rising edge after it is the
first edge. An input sampled at edge n is the value it holds just before that
edge, and an output that rises or falls at edge n changes just after it.

Budgets are the external input and output delays, in ps, counted from the
mean clock arrival at the registers of the level. The tables give the
maximum delays in func mode. The minimum delays are 0 unless a table says
otherwise. In shift mode every port of both levels takes 1000 ps. Every input
is driven by BUFx4_ASAP7_75t_R and every port is loaded with 4 fF, in both
modes.


2. Top-level ports
==================

2.1 Clock, reset and scan
-------------------------

The clock, reset and scan ports are listed below. ``scan_en`` and
``scan_mode`` are 0 in func mode and 1 in shift mode. In func mode the scan
chains are ordinary paths, so ``scan_in`` and ``scan_out`` take the budget
given here.

=============  =====  ===  =====  ======  ===============================================
Port           Width  Dir  Edge   Budget  Meaning
=============  =====  ===  =====  ======  ===============================================
``clk``        1      in   south          clock, near the middle of the edge
``rst_n``      1      in   west   async   reset, active low, held low for at least 16
                                          cycles of a running ``clk``
``scan_en``    1      in   west   300     scan shift enable, held 0 in func mode
``scan_mode``  1      in   west   300     scan mode, bypasses the reset synchronizer,
                                          held 0 in func mode
``scan_in``    16     in   west   300     scan chain inputs, bit c for chain c
``scan_out``   16     out  west   300     scan chain outputs
=============  =====  ===  =====  ======  ===============================================

``rst_n`` is timed as a bound of one period from the pin (666.667 ps in func
mode, 5 ns in shift mode) and has no hold check. The bound covers the paths
to the reset synchronizer and to ``m_axi_arvalid`` and ``m_axi_rready``.
These two outputs count their 300 ps budget within it, so in func mode they
fall at most 366.667 ps after ``rst_n`` falls (section 11).

2.2 Descriptor and completion
-----------------------------

The launch descriptor and grid completion ports are listed below.

===============  =====  ===  ====  ======  =============================================
Port             Width  Dir  Edge  Budget  Meaning
===============  =====  ===  ====  ======  =============================================
``desc_valid``   1      in   west  270     descriptor offered
``desc_ready``   1      out  west  270     queue takes the descriptor, register output
``desc_data``    256    in   west  270     descriptor (section 4)
``cpl_valid``    1      in   west  270     completion offered
``cpl_ready``    1      out  west  270     completion taken, register output
``cpl_grid_id``  32     in   west  270     grid ID of the completed grid
===============  =====  ===  ====  ======  =============================================

2.3 AXI4 read master
--------------------

The AXI4 read master has the ports below. ARSIZE, ARBURST, ARID and the other
AR signals are not ports (section 5).

=================  =====  ===  ====  ======  ============================================
Port               Width  Dir  Edge  Budget  Meaning
=================  =====  ===  ====  ======  ============================================
``m_axi_arvalid``  1      out  west  300     read address valid
``m_axi_arready``  1      in   west  300     read address taken
``m_axi_araddr``   48     out  west  300     byte address, a multiple of 64
``m_axi_arlen``    8      out  west  300     beats in the burst less one, 0 to 31
``m_axi_rvalid``   1      in   west  300     read beat valid
``m_axi_rready``   1      out  west  300     read beat taken
``m_axi_rdata``    512    in   west  300     read data, byte b at bits [8b+7:8b]
``m_axi_rresp``    2      in   west  300     response, 2'b10 SLVERR and 2'b11 DECERR
                                             are errors, 2'b00 and 2'b01 are not
``m_axi_rlast``    1      in   west  300     last beat of a burst
=================  =====  ===  ====  ======  ============================================

2.4 Register port
-----------------

The register port is listed below and described in section 9.

=============  =====  ===  ====  ======  ==================================================
Port           Width  Dir  Edge  Budget  Meaning
=============  =====  ===  ====  ======  ==================================================
``reg_req``    1      in   west  365     access requested
``reg_ack``    1      out  west  365     access complete, one-cycle pulse, register output
``reg_write``  1      in   west  365     1 for a write, 0 for a read
``reg_addr``   8      in   west  365     byte address
``reg_wdata``  32     in   west  365     write data
``reg_rdata``  32     out  west  365     read data, valid while ``reg_ack`` is high
=============  =====  ===  ====  ======  ==================================================

2.5 Host bus
------------

The host bus belongs to the copy engines. ``pass_out_`` presents the values
that ``pass_in_`` carried exactly 4 cycles earlier, in reset as well. The
pass-through run reports this as ``FIGURE passthrough_cycles N``.

===================  =====  ===  ====  ======  ===========================================
Port                 Width  Dir  Edge  Budget  Meaning
===================  =====  ===  ====  ======  ===========================================
``pass_in_data``     512    in   west  330     host bus data
``pass_in_valid``    1      in   west  330     host bus valid
``pass_in_tag``      15     in   west  330     host bus tag
``pass_out_data``    512    out  east  330     ``pass_in_data`` 4 cycles later
``pass_out_valid``   1      out  east  330     ``pass_in_valid`` 4 cycles later
``pass_out_tag``     15     out  east  330     ``pass_in_tag`` 4 cycles later
===================  =====  ===  ====  ======  ===========================================

2.6 Core ports
--------------

The 64 core write ports and their credit inputs are packed by core. Core i uses
bit i of a port that is one bit wide per core, and bits [ni+n-1:ni] of a port
that is n bits wide per core.

==================  =====  ===  ===========  ======  ============================================
Port                Width  Dir  Edge         Budget  Meaning
==================  =====  ===  ===========  ======  ============================================
``core_wvalid``     64     out  north/south  235     core i takes a word in this cycle
``core_wslot``      192    out  north/south  235     slot of the word, 3 bits per core
``core_wversion``   256    out  north/south  235     version of the slot, 4 bits per core
``core_wword``      448    out  north/south  235     word index 0 to 127, 7 bits per core
``core_wlast``      64     out  north/south  235     last word of the block
``core_wdata``      8192   out  north/south  235     word data, 128 bits per core
``core_credit``     64     in   north/south  235     one credit returned by core i, a one-cycle
                                                     pulse
==================  =====  ===  ===========  ======  ============================================

Core i belongs to partition i/16, where it is local core n = i mod 16. Local
cores 0 to 7 stand on the north edge and 8 to 15 on the south edge, each row in
order of index from west to east.


3. Partition ports
==================

3.1 Port list
-------------

The partition ``lpi_part`` has the ports below, grouped like the top's. Its
parameter ``LAG_DEPTH`` (5, from the allowed 1 to 5) sets the lag-buffer depth
and does not change the ports. The derivation of the budgets is given in the
specification, section 16 (Partition port budgets).

==========================  =====  ===  =====  ======  ===================================================
Port                        Width  Dir  Edge   Budget  Meaning
==========================  =====  ===  =====  ======  ===================================================
``clk``                     1      in   south          clock
``rst_n``                   1      in   south  400     synchronous reset, active low, registered at the pin
``scan_en``                 1      in   south  400     scan shift enable, held 0 in func mode
``scan_in``                 16     in   south  400     chain inputs
``scan_out``                16     out  south  400     chain outputs, tied to 0 in the RTL
``pass_in_*``               528    in   west   440     host bus from the west, ports as at the top,
                                                       minimum delay 10
``pass_out_*``              528    out  east   380     host bus to the east, one register after
                                                       ``pass_in_``, no reset
``bc_in_valid``             1      in   west   380     broadcast word present
``bc_in_data``              128    in   west   380     broadcast word data
``bc_in_slot``              3      in   west   380     slot of the block
``bc_in_version``           4      in   west   380     version of the slot
``bc_in_word``              7      in   west   380     word index, 0 for the block's first word
``bc_in_last``              1      in   west   380     last word of the block
``bc_in_mask``              64     in   west   380     block's core mask, this partition's cores at
                                                       [15:0], constant over a block
``bc_out_*``                208    out  east   310     forward copy of ``bc_in_*``, one register
                                                       later, no reset, with ``bc_out_mask`` =
                                                       {``bc_in_mask[15:0]``, ``bc_in_mask[63:16]``}
``cfg_enable``              16     in   south  400     enable bit of each local core, a level
``stat_replay``             16     out  south  400     local core n in replay, a level
``stat_credit_err``         16     out  south  400     one-cycle pulse for each credit error of
                                                       local core n
``stat_drained``            8      out  south  400     slot s drained for the version in
                                                       ``stat_drained_version``
``stat_drained_version``    32     out  south  400     bits [4s+3:4s], version of slot s whose last
                                                       word was received most recently
``core_wvalid``             16     out  n/s    280     local core n takes a word in this cycle
``core_wslot``              48     out  n/s    280     slot, 3 bits per core
``core_wversion``           64     out  n/s    280     version, 4 bits per core
``core_wword``              112    out  n/s    280     word index, 7 bits per core
``core_wlast``              16     out  n/s    280     last word of the block
``core_wdata``              2048   out  n/s    280     word data, 128 bits per core
``core_credit``             16     in   n/s    280     one credit returned by local core n
==========================  =====  ===  =====  ======  ===================================================

The minimum delay of ``bc_in_*`` is 20. The core ports are packed by local
index as at the top, with local cores 0 to 7 on the north edge and 8 to 15 on
the south edge. ``u_part0`` takes ``bc_in_`` from the broadcast root and
``pass_in_`` from the strip's pins. Each partition's ``bc_out_`` and
``pass_out_`` drive the next one's inputs. ``u_part3``'s ``pass_out_`` drives
the strip's ``pass_out_``, and its ``bc_out_`` is left unconnected. Local core
n of ``u_partk`` is core 16k+n of the top. In the RTL the top connects its
``scan_in`` to ``u_part0`` and ``u_part3``'s ``scan_out`` to its own
``scan_out``, and the layout flow puts the top's chain segment in between.

3.2 Timing at the partition pins
--------------------------------

The partition's registers stand at its pins, so the delays below are fixed.
Inputs are sampled at edge k, and outputs change at the edge given.

==========================================  ==========================================  =======
Event at edge k                             Output                                      Edge
==========================================  ==========================================  =======
``bc_in_*`` sampled                         ``bc_out_*``                                k
``pass_in_*`` sampled                       ``pass_out_*``                              k
``bc_in_*`` word for a live port sampled    ``core_w*`` of that port                    k+1
``cfg_enable`` sampled                      enable register of the ports                k
``core_credit`` pulse sampled, seen in a    ``stat_credit_err`` pulse                   k+1
cycle with C = 8 and w = 0 (section 6.2)
last word of slot s sampled on ``bc_in_``   ``stat_drained_version`` updated, and       k+2
                                            ``stat_drained[s]`` high if no port owes
                                            the slot
last owed word of slot s put on a port's    ``stat_drained[s]`` high if no other port   k+2
pins at edge k                              owes the slot
word 0 of slot s sampled on ``bc_in_``      ``stat_drained[s]`` low                     k+2
``cfg_enable`` bit of a port that owes      ``stat_drained[s]`` high if no other port   k+2
slot s sampled 0                            owes the slot and its last word has been
                                            received
``rst_n`` sampled low                       logic in reset, ``core_wvalid`` and         k+1
                                            ``stat_*`` 0
==========================================  ==========================================  =======

A port owes slot s from the edge after it accepts word 0 of a block of the
slot until the edge after the block's last word is on its pins with
``core_wvalid`` and ``core_wlast`` high. ``stat_drained[s]`` is high when the
last word of the slot's latest block has been received and no port owes the
slot, at the edges the table gives. A port whose enable bit is 0 owes
nothing. A word that enters a port's output register at the edge at which its
enable register falls is still written. ``stat_replay`` follows the port's
replay state one edge later.

After ``rst_n`` is sampled high at edge k, the logic works from edge k+1, and
a ``core_credit`` pulse sampled at edge k or later is counted. During reset
the enable register of every port is 1, each port holds 8 credits, and the
lag buffers, owe bits, drained flags and versions are cleared. The stations
of ``bc_`` and ``pass_`` take no reset. The top clears the broadcast bus by
resetting its root, so every partition's ``bc_in_valid`` is 0 within three
edges after the root takes reset, while the partitions are still in reset.

3.3 Rules for the partition's inputs
------------------------------------

The partition relies on the rules below, which the top meets.

* ``bc_in_`` carries the words of a block in order from word 0, at most one
  per cycle, and idle cycles may stand between the words of a block.
  ``bc_in_last`` marks the last word, and slot, version and mask are constant
  over the block. The words of one block are not interleaved with those of
  another.
* Word 0 of a new version of slot s is sent only after every partition has
  shown ``stat_drained[s]`` with the slot's previous version.
* ``scan_en`` is 0 in func mode.


4. Descriptor, header and block
===============================

.. include:: plan.rst
   :start-after: .. begin formats
   :end-before: .. end formats


5. AXI4 read sequences
======================

.. include:: plan.rst
   :start-after: .. begin fetch
   :end-before: .. end fetch

``m_axi_arvalid`` stays high with its address and length until
``m_axi_arready`` is high at an edge. The design keeps at most one burst
outstanding. It issues the second burst of a sequence after the last beat of
the first, and the next descriptor's sequence after the last beat of the one
before. It ends each burst at the beat with ``m_axi_rlast`` high, which must
be the burst's last beat. ``m_axi_rready`` may be low in any cycle, which
happens while the staging buffer cannot take a line. The remaining AR
signals, ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION, take their AXI4 default
values at the interconnect.


6. Core write ports and credits
===============================

6.1 Write port
--------------

In each cycle in which ``core_wvalid[i]`` is high, core i takes one word with
its slot, version, word index, last flag and data. There is no ready signal.
In other cycles the port's other outputs have no meaning. Words are delivered
under the following rules.

* An enabled core named in a block's core mask receives every word of that
  block once, from word 0 to the word with ``core_wlast`` high, in word order.
* A core receives all words of one block before any word of the next, and its
  blocks in the order in which their descriptors were accepted.
* A core receives no word of a block whose mask excludes it.
* ``core_wslot`` and ``core_wversion`` equal the slot and version in header
  field 11 of the block.
* The cycles between words are free. A core that lacks credit, or whose port
  is lagging or in replay, sees gaps.

While all cores hold credit, full blocks sent back to back reach each core
one every 128 cycles. The workload run reports this as ``FIGURE block_cycles N``.

6.2 Credit rule
---------------

Each port holds 8 credits after reset. Let C be the count at the start of a
cycle, and w and p the values of ``core_wvalid[i]`` and ``core_credit[i]`` in
that cycle. The count follows these rules.

* The port writes only when C is at least 1.
* The count at the start of the next cycle is C - w + p.
* A pulse with C = 8 and w = 0 is dropped and sets core i's bit in
  ``CREDIT_LO`` or ``CREDIT_HI``.

A pulse and a write in one cycle therefore leave the count unchanged. Pulses
are counted in the same way while the core is disabled, and only reset
reloads the count.

A port may count a pulse up to two cycles after it is seen at the pin, and it
may write less often than the count allows. The late count does not change
the outcome. A pulse seen in a cycle with C = 8 and w = 0 is always dropped
and sets the core's bit, whatever the port writes in the cycles that follow,
so after such a pulse and a later write the count is 7. Release 1.1 and
earlier counted such a pulse against a write in one of the next two cycles,
without setting the bit, which left a count of 8 after the write.


7. Core enable
==============

``ENABLE_LO`` and ``ENABLE_HI`` hold an enable bit for each core and are all
ones after reset. A write reaches the ports within the configuration delay,
which ends 8 cycles after the cycle in which its ``reg_ack`` is high. A word
reaches a partition one cycle before it appears at the live cores of that
partition.

* When a bit is set, the core receives each block of its mask whose word 0
  reaches its partition after the configuration delay, starting at word 0. A
  block that is under way when the bit is set is not delivered to it. For a
  block whose word 0 reaches the partition within the delay, the core receives
  either the whole block or none of it.
* When a bit is cleared, the core receives no word that reaches its partition
  after the configuration delay. It keeps a leading part, possibly empty, of
  the block it was receiving, and nothing of later blocks. Its lag buffer and
  pending replay are dropped, including replay words already read for it, and
  it no longer holds a slot bound.
* Neither change alters the credit count, and a disabled core's ``REPLAY`` bit
  is 0.


8. Completions and slots
========================

A completion is taken when ``cpl_valid`` and ``cpl_ready`` are high at an
edge. ``cpl_ready`` may be low in any cycle. The descriptor queue holds 64
descriptors, and ``desc_ready`` is low while it is full and may be low in other
cycles. The design takes at most one descriptor in two cycles.

Each accepted descriptor binds one of eight slots under the rules below.

* It takes the lowest-numbered free slot, with the slot's current version.
  Each slot's version is 0 after reset and steps by one at each release of the
  slot, wrapping at 16, so the first binding of a slot after reset has
  version 0.
* Fewer slots than ``SLOT_LIMIT`` must be bound for a descriptor to bind one.
  It also waits for a free staging block and for the fetch and assembly of
  the block before it to end.
* A descriptor whose grid ID is bound waits until that slot is released, and
  the descriptors behind it wait as well.
* Slot s is released only after a completion for its grid has been taken and
  every core that took word 0 of the block and is still enabled has received
  the block's last word. No word of the next version of slot s reaches any
  core before that.
* A completion for a grid that is bound and whose completion has not been
  taken is recorded. A completion for a grid that is not bound sets
  ``ERROR[4]`` and is lost, and a further completion for a bound grid sets
  ``ERROR[5]`` and is ignored.
* A descriptor binds its slot when it leaves the queue. A completion for a
  grid whose descriptor is still queued therefore counts as unbound.
  Software must send a completion only for a launched grid, whose block has
  begun to reach its cores. A grid whose mask names no enabled core counts as
  launched once its descriptor has left the queue (``STATUS[6:0]``).

The ``LAUNCHES`` register counts descriptors taken on ``desc_``.


9. Register port
================

The register port follows a request/acknowledge protocol under these rules.

* The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` and holds all four until it sees ``reg_ack``.
* ``reg_ack`` is a one-cycle pulse from a register. It rises no earlier than
  the second edge and no later than the eighth edge after ``reg_req`` rises.
  The design raises it at the second edge.
* ``reg_rdata`` is valid in the cycle in which ``reg_ack`` is high and is zero
  for a write. In other cycles it has no meaning.
* After ``reg_ack`` the master lowers ``reg_req`` or presents the next
  request in the following cycle. A request that is high in the cycle after
  ``reg_ack`` is a new request.
* A write has taken effect by the cycle in which its ``reg_ack`` is high.
* A read returns the register's value in one cycle between the request and
  ``reg_ack``. An error or credit event at the edge at which ``reg_ack``
  rises is not included and shows in the next read.
* ``reg_addr`` is a byte address, and ``reg_addr[1:0]`` are ignored. Addresses
  not in the map read 0 and ignore writes.


10. Registers
=============

10.1 Register map
-----------------

The registers are 32 bits wide and listed below. Bits not named read 0.
RO registers ignore writes, and a W1C bit is cleared by writing 1 to it.

=======  ==============  ======  ==========  ==========================================
Address  Name            Access  Reset       Content
=======  ==============  ======  ==========  ==========================================
0x00     ``ID``          RO      0x4C504901  design identifier
0x10     ``ENABLE_LO``   RW      0xFFFFFFFF  enable bits of cores 31 to 0
0x14     ``ENABLE_HI``   RW      0xFFFFFFFF  enable bits of cores 63 to 32
0x18     ``SLOT_LIMIT``  RW      0x00000008  [3:0] slots that may be bound at once
0x20     ``STATUS``      RO      0x00000000  queue, slot, staging and busy state
0x24     ``ERROR``       W1C     0x00000000  error events
0x28     ``REPLAY_LO``   RO      0x00000000  cores 31 to 0 in replay
0x2C     ``REPLAY_HI``   RO      0x00000000  cores 63 to 32 in replay
0x30     ``CREDIT_LO``   W1C     0x00000000  credit errors of cores 31 to 0
0x34     ``CREDIT_HI``   W1C     0x00000000  credit errors of cores 63 to 32
0x38     ``LAUNCHES``    RO      0x00000000  descriptors taken since reset, wrapping
=======  ==============  ======  ==========  ==========================================

A write to ``SLOT_LIMIT`` stores ``reg_wdata[3:0]`` as follows. The other bits
are ignored.

=================  ============
Value written      Value stored
=================  ============
0                  1
1 to 8             as written
9 to 15            8
=================  ============

The fields of ``STATUS`` are listed below.

=======  ==================================================================
Bits     Content
=======  ==================================================================
[6:0]    descriptors held at the intake, in the queue SRAM and at the head,
         0 to 64, following each accept and dequeue one cycle late
[15:8]   bound slots, bit 8+s set while slot s is bound
[19:16]  staging blocks whose lines are all written and whose last word has
         not yet been read for the broadcast, 0 to 8, one cycle late
[20]     fetch busy, from a descriptor's binding until the header line of its
         block has been passed to the staging buffer
[21]     broadcast busy, while the root reads words from the staging buffer
=======  ==================================================================

The bits of ``ERROR`` are listed below. Bit 6 is the OR of all bits of
``CREDIT_LO`` and ``CREDIT_HI`` and is read-only.

=====  ======  ======================================================
Bit    Access  Event
=====  ======  ======================================================
0      W1C     argument length above 1984
1      W1C     argument pointer not 4-byte aligned, length within range
2      W1C     AXI4 SLVERR response
3      W1C     AXI4 DECERR response
4      W1C     completion for a grid ID that is not bound
5      W1C     further completion for a bound grid
6      RO      credit error of any core
=====  ======  ======================================================

10.2 What the registers drive
-----------------------------

``ENABLE_LO`` and ``ENABLE_HI`` drive the partitions' ``cfg_enable`` pins
through two register stages, and ``SLOT_LIMIT`` drives the slot allocator. A
``SLOT_LIMIT`` write governs every binding from the cycle after its
``reg_ack``. A binding at the edge that ends the ``reg_ack`` cycle may still
follow the old limit. The partitions' ``stat_replay`` and ``stat_credit_err``
reach ``REPLAY`` and ``CREDIT`` through two register stages, and
``stat_drained`` and ``stat_drained_version`` reach the allocator through two.

10.3 When events show
---------------------

Each status and error bit shows its event no later than given below. The
status delay ends 8 cycles after the event, and for an event at a pin 8
cycles after it is seen there.

==========================  ==============================  ===========================================
Bits                        Event                           Shown
==========================  ==============================  ===========================================
``ERROR[0]``, ``ERROR[1]``  the descriptor binds its slot   before word 0 of its block reaches any core
``ERROR[2]``, ``ERROR[3]``  the error beat is assembled     before word 0 of its block reaches any core
``ERROR[4]``, ``ERROR[5]``  a completion is taken           within the status delay
``CREDIT``, ``ERROR[6]``    a pulse at ``core_credit``      within the status delay
``REPLAY``                  a port enters or leaves replay  within the status delay
``STATUS``, ``LAUNCHES``    a transfer or internal step     within the status delay
==========================  ==============================  ===========================================


11. Reset at the ports
======================

``rst_n`` must be held low for at least 16 cycles of a running ``clk``. Each
interface behaves as below at reset. Edges are counted from the fall of
``rst_n`` in the second column and from its rise in the third. A transfer
offered from the first cycle after ``rst_n`` rises waits until the logic
behind the port has left reset.

===========  ==================================================  ==================================================
Interface    While ``rst_n`` is asserted                         After ``rst_n`` rises
===========  ==================================================  ==================================================
``desc_``    ``desc_ready`` falls at the third edge, and a       ``desc_ready`` rises no earlier than the fourth
             descriptor taken up to that edge is discarded       edge
``cpl_``     ``cpl_ready`` falls at the third edge, and a        ``cpl_ready`` rises no earlier than the fourth
             completion taken up to that edge is discarded       edge
``reg_``     ``reg_ack`` is low from the third edge, and an      a request held through reset is served as a new
             access not yet acknowledged is dropped              one, ``reg_ack`` rising no earlier than the fifth
                                                                 edge
``m_axi_``   ``m_axi_arvalid`` and ``m_axi_rready`` fall as      the first address is issued for a descriptor
             soon as ``rst_n`` falls, with no clock edge, and    taken after reset
             are 0 at every edge while ``rst_n`` is low
``core_``    ``core_wvalid`` falls at the sixth edge             each port holds 8 credits, pulses sampled up to
                                                                 the fourth edge are ignored, and pulses sampled
                                                                 from the fifth edge on are counted
``pass_``    no change, ``pass_out_`` follows ``pass_in_``       no change
===========  ==================================================  ==================================================

After a reset of the minimum length no control output is unknown.
``desc_ready``, ``cpl_ready``, ``reg_ack``, ``m_axi_arvalid``, ``m_axi_rready``
and ``core_wvalid`` are low, and ``pass_out_valid`` is known when
``pass_in_valid`` was known in the last four cycles. The registers hold their
reset values.

The fall of ``m_axi_arvalid`` and ``m_axi_rready`` meets AMBA AXI4 (ARM IHI
0022), section A3.1.2, under which the reset may be asserted asynchronously
and a master drives ARVALID low during reset. Both outputs are gated by
``rst_n`` and by the reset synchronizer's output, so the rise of ``rst_n``
does not raise them, and they rise only from their registers once the logic
behind them has left reset.

With ``scan_mode`` high the reset synchronizer passes ``rst_n`` straight
through, so every edge in the table above comes two edges earlier.
``m_axi_arvalid`` and ``m_axi_rready`` behave as with ``scan_mode`` low.


12. Requests that meet
======================

The outcome of each case in which requests meet on one address or resource is
given below. Where the outcome depends on internal timing, the rows say which
results are allowed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Completion for grid G against the binding of a descriptor for G
     - A completion is matched against the bindings that exist when it is
       processed. One taken while the descriptor for G has not yet left the
       queue finds G unbound, sets ``ERROR[4]`` and is lost, unless an
       earlier binding of G is still held. It then applies to that binding,
       or sets ``ERROR[5]`` if that binding's completion was already taken.
       One taken after word 0 of the new block has reached a core applies to
       the new binding. Between the two, either outcome is allowed.
   * - Completion arriving before its block is delivered
     - The completion is recorded. The slot stays bound until each core that
       took word 0 of the block and is still enabled has received the last
       word, and the block is delivered in full.
   * - Descriptor with a grid ID that is still bound
     - The descriptor waits at the head of the queue until the slot is
       released, and later descriptors wait behind it. It then binds a slot
       with the slot's current version, and each block reaches the cores
       whole and in order.
   * - Repeated completion for one grid
     - While the grid is bound, the repeat sets ``ERROR[5]``, also when it
       meets the release of the slot in the same cycle. After the slot has
       been released, it sets ``ERROR[4]``. Either way it is ignored.
   * - Drained flags of the four partitions for one slot
     - The partitions may raise ``stat_drained[s]`` in any order and in any
       cycles. A flag stays high until word 0 of the slot's next version
       reaches that partition, which cannot happen before the release. The
       slot is released once, at the first edge at which its completion is
       recorded and all four flags, after the top's two register stages,
       show it drained with its current version. A flag that shows another
       version does not count.
   * - Enable bit set while word 60 of a block reaches the core's partition
     - The core receives nothing of that block and starts at word 0 of the
       next block of its mask.
   * - Enable bit cleared while the core's port is in replay
     - The replay, the lag buffer and the replay words already read for the
       core are dropped, and ``REPLAY`` shows 0 within the status delay of
       the write's ``reg_ack``. The core keeps a leading part of the block it
       was receiving. Slots held only by this core can be released. The
       credit count is unchanged.
   * - Enable bit cleared and set again while replay reads for the core are
       under way
     - The core receives nothing until word 0 of the next block of its mask.
   * - Credit pulse and write in the same cycle
     - The count is unchanged.
   * - Credit pulse at a full count
     - A pulse in a cycle with C = 8 and no write is dropped and sets the
       core's ``CREDIT`` bit, and with it ``ERROR[6]``, also when a write
       follows in one of the next two cycles. The count after that write is
       7. Release 1.1 and earlier counted the pulse against such a write
       without an error (section 6.2).
   * - Credit pulse while the core is disabled
     - Counted as for an enabled core.
   * - Replay read and mirror write on the same mirror SRAM
     - The write takes the cycle. The scheduler issues no read on that SRAM
       in that cycle, and serves another wanted word or waits.
   * - Replay read and mirror write on the same address
     - Cannot occur. A word is read only after its write is complete, and an
       address is written again only with a new version of its slot, which is
       bound only after all ports have written the old one.
   * - Two ports in replay wanting the same word in the same cycle
     - One read serves both, and both take the word in the same cycle.
   * - Staging read and half-line write on the same SRAM
     - The read takes the cycle and the half-line waits in its holding
       register. The two do not address one row.
   * - W1C write and an error or credit event on the same bit in the same
       cycle
     - The bit stays set. An event seen at a pin within the status delay
       before the write's ``reg_ack`` may therefore remain set.
   * - Write of 1 to ``ERROR[6]``
     - No effect. The bit clears when the ``CREDIT`` bits are cleared.
   * - ``SLOT_LIMIT`` lowered below the number of bound slots
     - No slot is released early. Bound slots are released by the normal
       rule, and no slot is bound until fewer slots are bound than the new
       limit.
   * - ``SLOT_LIMIT`` written while a descriptor is about to bind
     - A binding at the edge that ends the write's ``reg_ack`` cycle follows
       the old or the new limit. Later bindings follow the new one.
   * - Register read of a value that changes during the access
     - The value of one cycle between the request and ``reg_ack`` is
       returned, as section 9 gives.
   * - Reset against a descriptor in flight
     - A descriptor taken at or before the third edge after ``rst_n`` falls
       is discarded, with all queued descriptors and all blocks not yet
       delivered.
   * - Reset against a completion in flight
     - A completion taken at or before the third edge is discarded with all
       bindings.
   * - Reset against an AXI4 burst in flight
     - The burst is abandoned. The interconnect is reset by the same
       ``rst_n`` and returns no beat of it after reset.
   * - Reset against a register access in flight
     - An access not yet acknowledged is dropped. A write acknowledged
       before reset is overwritten by the reset values.
   * - Reset against core writes in flight
     - Writes stop at the sixth edge. The cores are in reset and ignore
       them. No block is resumed after reset.
   * - Reset against credit pulses
     - Every port returns to 8 credits. Pulses sampled up to the fourth edge
       after ``rst_n`` rises are ignored.
   * - Reset against the host bus
     - None. ``pass_out_`` repeats ``pass_in_`` 4 cycles later throughout.
   * - AXI4 error on some beats of a block
     - All beats are assembled with their data as received. The header
       carries code 3 or 4 of the first error beat, field 7 holds the full
       length, and each kind of error seen sets its ``ERROR`` bit. The block
       is delivered and binds its slot as usual.
   * - Length above 1984 and a misaligned pointer in one descriptor
     - Code 1 in the header and ``ERROR[0]`` alone.
   * - Descriptor arriving while the queue is full
     - ``desc_ready`` is low, and the master holds the descriptor until an
       entry frees. Nothing is lost or reordered.
   * - Descriptor and completion in the same cycle for different grids
     - Independent. Each is handled as if alone.
