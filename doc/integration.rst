=============================
Socorro-LPI Integration Notes
=============================

1. Block
========

Socorro-LPI is a strip in the middle of the die, one for each half. The top
region with the launch front end and the staging SRAMs stands at the west end,
and the four partitions ``u_part0`` to ``u_part3`` follow it to the east above
a band along the south edge. The AXI4, descriptor, completion, register, scan
and reset pins face west, the host bus enters on the west edge and leaves on
the east edge, and the 64 cores abut the north and south edges. The ports and
their behaviour are given in the interface specification, and the floorplan
in the specification, section 15 (Floorplan).

Every measured figure in these notes names the run it comes from. The
outline and the west, east and clock pins have not moved since run 006. The
core port pins moved by at most 1.26 um in run 007, when the partition's M5
straps widened, so the spans of section 2.3 hold to within that. The clock,
scan, power and DRC figures are those of run 007. The release run 008
rebuilt the same layouts byte for byte from a clean checkout and passed
sign-off again, with the release bars; its record lists what it passed.

The outline of the strip is listed below, in um from its south-west corner.

====================================  ======================================  =======
Item                                  Value                                   Run
====================================  ======================================  =======
strip outline                         716.148 x 189.288 um, 135,558 um2       006
partition outline                     147.582 x 168.480 um                    006
partition origins, x                  103.680, 257.472, 411.264, 565.056 um   006
partition origins, y                  17.280 um                               006
channel between partitions            6.21 um                                 006
south band                            0 to 17.28 um, under the partitions     006
====================================  ======================================  =======


2. Pin map
==========

2.1 Edges and layers
--------------------

The signal pins stand on the edges and layers below. The partitions own M1 to
M6, the top routes signals on M2 to M7, and M8 and M9 carry power over the
whole strip.

=====  ======  =====  =========================================================
Edge   Layer   Pins   Ports
=====  ======  =====  =========================================================
west   M4      1,102  ``pass_in_`` (528) and part of ``desc_``, ``cpl_``,
                      ``m_axi_``, ``reg_``, scan and ``rst_n``
west   M6      403    the rest of ``desc_``, ``cpl_``, ``m_axi_``, ``reg_`` and
                      scan
east   M4      528    ``pass_out_``
north  M3, M5  4,640  ``core_`` of local cores 0 to 7 of each partition
south  M3, M5  4,641  ``core_`` of local cores 8 to 15 of each partition, and
                      ``clk`` on M5
=====  ======  =====  =========================================================

The counts are those of the layout of run 006.

2.2 West and east edges
-----------------------

The pins of the west edge stand in the groups below, at heights in um. The
``pass_out_`` pins on the east edge stand at the heights of the ``pass_in_``
pins, which are those of the partitions' host-bus pins, so a neighbour on
either side can line up with them.

==========================================================  ===================  =======
Ports                                                       y (um)               Run
==========================================================  ===================  =======
``reg_`` (``reg_addr[1]`` at 0.780 and ``reg_addr[0]`` at   3.084 to 8.720       006
188.364, both unused)
``desc_valid``, ``desc_ready``                              8.848 to 9.232       006
``scan_in``, ``scan_out``                                   16.524 to 18.192     006
``pass_in_``, and ``pass_out_`` on the east edge            26.364 to 177.660    006
``cpl_``                                                    59.628 to 75.408     006
``scan_en``                                                 68.940               006
``m_axi_rdata``                                             75.948 to 124.716    006
``m_axi_rvalid``, ``m_axi_rlast``, ``m_axi_rresp``,         105.516 to 107.280   006
``m_axi_rready``
``scan_mode``, ``rst_n``                                    116.624 to 116.652   006
``m_axi_arvalid``, ``m_axi_arready``                        117.648 to 123.792   006
``m_axi_arlen``, ``m_axi_araddr``                           126.156 to 135.948   006
``desc_data``                                               130.192 to 167.312   006
==========================================================  ===================  =======

2.3 Core ports
--------------

Each core's 145 pins stand in a span of 8.0 to 8.5 um on M3 and M5, above or
below its port in the partition. Local core n of ``u_partk`` is core 16k+n.
The spans of ``u_part0`` are listed below, in um along the edge. Each further
partition adds 153.792 um.

==========  ======  =====================  =======
Local core  Edge    x in ``u_part0`` (um)  Run
==========  ======  =====================  =======
0           north   110.529 to 119.061     006
1           north   128.673 to 136.773     006
2           north   146.565 to 154.593     006
3           north   164.277 to 172.737     006
4           north   182.385 to 190.449     006
5           north   200.313 to 208.377     006
6           north   217.989 to 226.521     006
7           north   236.133 to 244.233     006
8           south   109.521 to 117.981     006
9           south   125.469 to 133.965     006
10          south   141.345 to 149.841     006
11          south   157.257 to 165.285     006
12          south   189.405 to 197.469     006
13          south   205.317 to 213.345     006
14          south   221.229 to 229.329     006
15          south   237.105 to 245.205     006
==========  ======  =====================  =======

The gap between local cores 11 and 12 holds each partition's control pins
inside the strip. Every core port takes 235 ps outside the strip in each
direction, so the cores' registers must stand close to these pins.


3. Clock
========

There is one clock, ``clk``, at 666.667 ps in func mode and 5 ns in shift
mode, with a setup uncertainty of 20 ps and a hold uncertainty of 8 ps in
both. Its pin stands on the south edge in the channel between ``u_part1`` and
``u_part2``. The trunk runs both ways along the south band, with a tap under
each partition's clock pin and the top's branch leaving at the west end of
the band.

The port budgets count from the mean clock arrival at the strip's registers,
not from the ``clk`` pin. That mean lies one insertion delay after the pin,
and the registers on port paths stand close to it. The chip's clock tree
must therefore deliver ``clk`` to the pin earlier than to the registers of
the neighbouring blocks by the insertion delay below, at each corner, for the
budgets to hold on both sides.

=====================================================  ======================  =======
Item                                                   Value                   Run
=====================================================  ======================  =======
``clk`` pin, x on the south edge, layer M5             408.156 um              006
insertion delay, pin to mean arrival, SS               426.4 ps                007
insertion delay, pin to mean arrival, TT               335.9 ps                007
insertion delay, pin to mean arrival, FF               288.4 ps                007
port registers from the mean, worst, SS (limit 33.3)   26.2 ps                 007
port registers from the mean, worst, TT                26.9 ps                 007
port registers from the mean, worst, FF                27.1 ps                 007
clock skew                                             65.1 ps                 007
clock pin slew, worst, TT (limit 60)                   33.3 ps                 007
partition's own insertion delay, SS, TT, FF            223.8, 170.7, 143.0 ps  007
=====================================================  ======================  =======

The partition's own delay is part of the strip's. The trees of both levels are
built of SLVT buffers, so that the balance between them found at the slow
corner holds at the fast one too.


4. Reset
========

``rst_n`` is asynchronous and active low, and it is synchronized inside the
strip. It must be held low for at least 16 cycles with ``clk`` running, and
it is timed as a bound of one period from the pin to the synchronizer. In
scan mode the synchronizer is bypassed and ``rst_n`` drives the reset
directly.

The AXI4 interconnect and the write ports of the 64 cores must be reset by the
same ``rst_n``, asserted with it and held as long. The design relies on it.
The interconnect then returns no beat of a burst cut by the reset, and the
cores hold no words and ignore writes while in reset. After the release the
interconnect must be out of reset by the fourth edge after ``rst_n`` rises
and the cores by the sixth, the first edges at which the logic behind those
ports works. Each interface behaves as below.

===========  =================================================================
Interface    Reset behaviour and what the neighbour must do
===========  =================================================================
``desc_``    the master may keep running, and a descriptor taken up to the
             third edge after ``rst_n`` falls is lost and must be sent again
``cpl_``     as ``desc_``, for completions
``reg_``     the master may keep running, and an access not acknowledged
             before the third edge is lost, while a request held through the
             reset is served as a new one
``m_axi_``   ``m_axi_arvalid`` and ``m_axi_rready`` fall at the second edge,
             and the interconnect, in reset, ignores them until then
``core_``    ``core_wvalid`` falls at the sixth edge, and the cores, in reset,
             ignore it until then, while credit pulses sampled up to the
             fourth edge after ``rst_n`` rises are ignored
``pass_``    not reset, ``pass_out_`` follows ``pass_in_`` 4 cycles later,
             and ``pass_in_valid`` must be known in the last four cycles of
             the reset for ``pass_out_valid`` to be known when it ends
===========  =================================================================

The exact edges are given in the interface specification, section 11 (Reset
at the ports).


5. Scan
=======

The strip has 16 scan chains of multiplexed scan flip-flops. Shift mode runs
``clk`` at 5 ns with ``scan_en`` and ``scan_mode`` at 1, and every port takes
1000 ps outside the strip. In func mode both must be 0, and ``scan_in`` and
``scan_out`` take 300 ps. All scan ports stand on the west edge.

Chain c runs from ``scan_in[c]`` through one segment in each partition,
``u_part0`` to ``u_part3``, and back west through a segment of the top's own
flip-flops in the band and the top region to ``scan_out[c]``. A lockup latch (a
DLLx1 latch of the kit) stands at each entry into a level, at the start of each
partition's segment and where the chain comes back into the top, so that clock
skew between the levels cannot cause a hold race in shift. The chains pass
their data unchanged, with no inversion from ``scan_in`` to ``scan_out``. The
two flip-flops of the reset synchronizer stay out of the chains. Clock gates
take ``scan_en`` on their test enable and pass the clock in shift.

================================================  ====================  =======
Item                                              Value                 Run
================================================  ====================  =======
chains                                            16                    007
flip-flops per chain                              4,457 to 4,462        007
lockup latches per chain                          5                     007
shift mode, worst setup slack, SS                 +2.11 ns              007
shift mode, worst hold slack, FF                  +4.89 ps              007
shift simulation through every chain              each passes           007
================================================  ====================  =======

Only shift mode is timed. The capture cycle and test patterns were not
produced.


6. Power
========

6.1 Grid and pins
-----------------

VDD and VSS reach the strip on M9 from a staggered bump array: each rail's
bumps stand on a 50 um square grid, VDD from (33.074, 19.644) um and VSS from
(8.074, 44.644) um, with 16 um pads, 56 VDD and 45 VSS bumps in all. M8 and
M9 carry power only, M7 joins them to each partition's supply pins on M6 and
to the top's M5 and M6 straps, and the top's rows take M1 and M2 rails. The
straps are derived in the specification, section 17 (Metal and power), and
are listed below.

===========================  =====================================================  =======
Item                         Value                                                  Run
===========================  =====================================================  =======
M9 straps                    1.8 um wide, vertical, one of each rail every 6.25 um  007
M8 straps                    1.8 um wide, horizontal, one of each rail every         007
                             6.25 um
M7 straps over a partition   0.544 um wide, one of each rail every 2.7 um, carried  007
                             across the band of rows north of the partitions
M7 straps elsewhere          0.544 um wide, one of each rail every 10.8 um          007
partition supply pins        31 each of VDD and VSS on M6, 0.288 um wide, one of    007
                             each rail every 5.4 um
===========================  =====================================================  =======

6.2 IR drop
-----------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside a partition, counted from its M6 supply pins, and
2% at the top, counted from the bumps and carrying the partitions' power as
their own run gives it. Sign-off solves the drop at the typical corner's
0.7 V, where 1% is 7 mV. The drops measured by sign-off, and their sum, are
listed below.

==========  ======  ===============  ===============  =================================  =======
Level       Share   VDD              VSS              Worst place                        Run
==========  ======  ===============  ===============  =================================  =======
partition   1%      0.94%, 6.60 mV   0.48%, 3.38 mV   VDD near (126.4, 118.0) um, east   007
                                                      mirror channel
top         2%      1.81%, 12.70 mV  1.90%, 13.28 mV  near (50.9, 182.0) um, north-west  007
                                                      of the top region
sum         3%      2.75%, 19.30 mV  2.38%, 16.66 mV                                     007
==========  ======  ===============  ===============  =================================  =======

The drop in the package and the bumps themselves must be budgeted outside the
strip.

6.3 Power figures
-----------------

Sign-off takes the SRAMs' power from the assumed figures below, which are
the specification's, so power and IR drop are estimates.

=====================================================  ====================  ==============
Item                                                   Value                 Source
=====================================================  ====================  ==============
fakeram_256x128 (4 in each partition), assumed         4 mW each             specification
fakeram7_256x256 (2 at the top), assumed               7 mW each             specification
fakeram7_64x256 (1 at the top), assumed                3 mW                  specification
partition, workload at TT                              69.69 mW, 32.77 mW    run 007
                                                       of it in the SRAMs
strip, workload at TT, each partition at the power of  335.47 mW             run 007
its own run
=====================================================  ====================  ==============

The activity comes from the bench's workload run without cell delays, so
glitch power is left out.


7. SRAM timing
==============

The three SRAM macros have typical timing views only. Sign-off and the flows
therefore derate their own delays by 10% early and late, in place of the 5%
of the cells. Every timing figure of a path that starts or ends at an SRAM
rests on these views and is an estimate. Such paths are the staging SRAM
reads into the broadcast root, the descriptor queue, and the mirror reads in
each partition.


8. DRC
======

Sign-off's DRC ran the kit's deck on a sample of each layout's windows, and
the SRAMs stood in as black boxes with their LEF pins. Markers in rules that
stock blocks break too are counted and not judged.

===========  ================  ====================  ==========  =======
Level        Windows checked   Markers judged        Not judged  Run
===========  ================  ====================  ==========  =======
top          274 of 1,368      0                     488,396     007
partition    51 of 255         0                     57,805      007
===========  ================  ====================  ==========  =======


9. Not checked
==============

Both levels of runs 007 and 008 passed sign-off (SIGNOFF PASS, in run 008
with the release bars too), and the project's own checks passed on them. The items below were not checked, or were checked only
in part.

* DRC outside the sampled windows and inside the SRAMs.
* LVS by devices. ASAP7 has no LVS deck, so the GDS was traced to the cells'
  pins, and the SRAMs and, at the top, the partitions only to their pins.
* Antennas, for which ASAP7 has no rules.
* Dynamic IR drop and electromigration. The static drop leaves out the
  package and the bumps themselves.
* SRAM timing and power beyond the typical views and the assumed powers.
* Reset and clock crossings in shift mode, and the scan capture cycle.

Flat timing across the levels was run at the typical corner too in run 009,
on the same layouts, and passes in both modes (worst hold +11.88 ps in func
mode). Run 009 also added bench cases and a partition bench for the mutants
that survived 1.0. Three mutants in the replay scheduler remain that act
only from a power-up value of the slots' last-word register, which has no
reset, so no bench can show them.


10. Interfaces to neighbours
============================

10.1 AXI4 read master
---------------------

The read master has one ID and 512-bit data. It issues INCR bursts of 64-byte
beats, at most 32 beats long and not across a 4 KB boundary, keeps one burst
outstanding and reads data back in order. The AR signals that are not ports
must be tied at the interconnect as below.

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

10.2 Host bus
-------------

The 528-bit host bus belongs to the copy engines' team. It enters on the west
edge, leaves on the east edge, and takes exactly 4 cycles, one register in each
partition and none at the top. Those registers are in this netlist but have no
reset, and the design does not read the bus. Both ends take 330 ps outside the
strip.

10.3 Cores and register port
----------------------------

A core takes a word in each cycle in which its ``core_wvalid`` bit is high,
and returns one ``core_credit`` pulse for each word it has consumed. It starts
with room for 8 words after reset. The write port has no ready signal. The
register port's master raises ``reg_req`` and holds the request until
``reg_ack``. The protocols and the register map are given in the interface
specification, sections 6 (Core write ports and credits), 9 (Register port)
and 10 (Registers).


11. Hand-off views
==================

``make views`` gathers the hand-off views of both levels in
``build/handoff``. Figures in them that rest on the SRAMs' typical-only views
are estimates (section 7).

Each level's abstract (LEF) and each corner's timing view (Liberty at SS, TT
and FF) and parasitics are written from the final layout in a session of
their own, with only that corner's libraries loaded: with several corners in
one session the fast view takes the slow corner's clock-to-output delays and
hides hold misses in the level above. The top's view of a corner reads the
partition's view of the same corner. The views are written from the SDC
without its driving cells, since a driving cell on ``clk`` would add its
delay to every arc of the view. Each view is then read back in the timing
tool, and each GDS merged with its cells, before the hand-off is complete.
