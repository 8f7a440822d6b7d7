=============================
Socorro-LPI Integration Notes
=============================

1. Block
========

Socorro-LPI is a strip of 700 x 175 um in the middle of the die, one for each
half. Its ports are listed in the interface specification, and its floorplan
is given in the specification, section 15. Its pins stand on its edges as
follows.

=======  =====================================================================
Edge     Pins
=======  =====================================================================
west     ``desc_``, ``cpl_``, ``m_axi_``, ``reg_``, ``pass_in_``, scan and
         ``rst_n``
east     ``pass_out_``
north    ``core_`` ports of local cores 0 to 7 of each partition
south    ``core_`` ports of local cores 8 to 15 of each partition, and ``clk``
         near the middle
=======  =====================================================================


2. Reset
========

``rst_n`` is asynchronous and active low. It must be asserted together with
the reset of the AXI4 interconnect and the resets of the 64 cores' write
ports, and held low for at least 16 cycles with ``clk`` running. The design
relies on both being reset with it. The interconnect then returns no beat of a
burst cut by the reset, and the cores hold no words and ignore writes while in
reset.

The masters of ``desc_``, ``cpl_`` and ``reg_`` may keep running through the
reset. ``desc_ready``, ``cpl_ready`` and ``reg_ack`` fall at the third clock
edge after ``rst_n`` falls, and a transfer completed up to that edge is
discarded. ``m_axi_arvalid`` and ``m_axi_rready`` fall at the second edge and
``core_wvalid`` at the sixth. The interconnect and the cores must ignore them
from the assertion of ``rst_n`` until then, as they do while held in reset. ``pass_in_valid`` should be driven to a known value during reset,
so that ``pass_out_valid`` is known when reset ends.


3. Clock
========

There is one clock, ``clk``, at 666.667 ps in func mode and 5 ns in shift mode.
Its pin stands near the middle of the south edge, at about x = 350 um, and the
trunk runs both ways along the strip. Port budgets count from the mean clock
arrival at the registers, not from the pin, so the integrator's timing must
use the same reference. The insertion delay to that mean is part of the
strip's timing model.


4. AXI4 read master
===================

The read master has one ID and 512-bit data. It issues INCR bursts of 64-byte
beats, at most 32 beats long and not across a 4 KB boundary, and reads data
back in order. The AR signals that are not ports must be tied at the
interconnect as below.

============  ==================  ============================================
Signal        Value               Note
============  ==================  ============================================
ARSIZE        3'b110              64 bytes, the full data width
ARBURST       2'b01               INCR
ARID          0                   a single ID
ARLOCK        0                   normal access
ARCACHE       4'b0000             AXI4 default
ARPROT        AXI4 default        not used by the design
ARQOS         4'b0000             AXI4 default
ARREGION      4'b0000             AXI4 default
============  ==================  ============================================

A beat answered with SLVERR or DECERR does not stop the design. The block is
delivered with an error code in its header.


5. Host bus
===========

The 528-bit host bus belongs to the copy engines' team. It enters on the west
edge, leaves on the east edge, and takes exactly 4 cycles, one register in each
partition and none at the top. Those registers are in this netlist but have no
reset, and the design does not read the bus. The ``pass_in_`` and ``pass_out_``
pins stand at the heights of the partitions' host-bus pins, so a neighbour can
line up with them. Both take 330 ps outside the strip.


6. Core ports
=============

The cores abut the strip on its north and south edges. Each partition serves
16 cores, local cores 0 to 7 on the north edge and 8 to 15 on the south edge,
each row in order of index from west to east in tiles of about 18 um. Core i
is local core i mod 16 of partition i/16. Each core port takes 235 ps outside
the strip in each direction.

A core takes a word in each cycle in which its ``core_wvalid`` bit is high,
and returns one ``core_credit`` pulse for each word it has consumed. It starts
with room for 8 words after reset. A pulse with no word outstanding is counted
as a credit error. The write port has no ready signal.


7. Register port
================

The register port uses request and acknowledge. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack``, a one-cycle pulse that comes between the second and the eighth
edge after the request. ``reg_rdata`` is valid with ``reg_ack``. The next
request may follow in the cycle after the acknowledge. The register map is
given in the interface specification, section 10.


8. Scan
=======

The strip has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 5 ns with ``scan_en`` and ``scan_mode`` at 1. In func mode both
must be 0. ``scan_mode`` bypasses the reset synchronizer, so ``rst_n``
controls the reset directly during test. Each chain passes the top and then
the four partitions, with a lockup latch at each entry into a level. The
scan ports take 1000 ps outside the strip in shift mode.


9. Power
========

The strip is powered on M8 and M9 from bumps on a 50 um pitch. Its static IR
drop is at most 3% per rail, counted from the bumps, and uses that limit in
full, 1% inside a partition and 2% at the top. The die's supply up to the
bumps must be budgeted outside it. The SRAM powers are those of the
specification, section 17.


10. Hand-off views
==================

The Makefile builds the views below from a clean checkout. Figures in them that
rest on the SRAMs' typical-only timing views are estimates.

================  =============================================================
View              Content
================  =============================================================
GDS               merged layout of the strip, partitions included
LEF               abstract of the strip, pins and obstructions
Liberty           timing model of the strip at the slow and fast corners
netlist           Verilog netlist of both levels
SPEF              extracted parasitics of both levels
SDC               constraints of the strip for func and shift modes
================  =============================================================

The bus plan, with each long bus's stations, layers, feedthroughs and worst
flat slack from the signed-off layout, is part of the specification, section
15.6.
