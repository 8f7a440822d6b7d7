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

Every measured figure in these notes names the run it comes from. Release 1.1
lays out the frozen RTL of release 1.0 again on a smaller outline (run 010),
so the outline, the pins and the clock figures are given for both releases.
The 1.0 figures of the outline and pins are read from the layouts signed off
in run 009, which run 008 had rebuilt byte for byte from a clean checkout.
The scan, power and DRC figures of sections 5 to 8 are those of release 1.0
(run 007).

Release 1.3 changes the credit error of the core ports (section 10.4), by
an ECO of the partition's 1.1 layout, and the reset behaviour of
``m_axi_arvalid`` and ``m_axi_rready`` (section 4), by an ECO of the top's
1.1 layout. Its outline, pins, pin map, clock pin and the port budgets of
its timing views are those of release 1.1, so the 1.1 figures below hold
for it.

The outline of the strip is listed below, in um from its south-west corner.

====================================  ====================================  ====================================
Item                                  1.0 (run 009)                         1.1 (run 010)
====================================  ====================================  ====================================
strip outline                         716.148 x 189.288 um, 135,558 um2     711.072 x 183.000 um, 130,126 um2
partition outline                     147.582 x 168.480 um                  147.690 x 162.000 um
partition origins, x                  103.680, 257.472, 411.264, 565.056    98.496, 252.288, 406.080, 559.872
partition origins, y                  17.280 um                             17.280 um
channel between partitions            6.210 um                              6.102 um
top region, x                         0 to 96.120 um                        0 to 91.206 um
south band                            0 to 17.28 um, under the partitions   0 to 17.28 um, under the partitions
====================================  ====================================  ====================================

The partitions stand 153.792 um apart in both releases. The strip's height is
set in 1.1 by the staging column in the top region, and the partitions' north
edge stands 3.72 um below the strip's.


2. Pin map
==========

2.1 Edges and layers
--------------------

The signal pins stand on the edges and layers below. The partitions own M1 to
M6, the top routes signals on M2 to M7, and M8 and M9 carry power over the
whole strip. The counts are those of the layouts of runs 009 (1.0) and 010
(1.1).

=====  ======  ===========  ===========  ================================================
Edge   Layer   Pins, 1.0    Pins, 1.1    Ports
=====  ======  ===========  ===========  ================================================
west   M4      1,103        1,075        ``pass_in_`` (528) and part of ``desc_``,
                                         ``cpl_``, ``m_axi_``, ``reg_``, scan and
                                         ``rst_n``
west   M6      402          430          the rest of ``desc_``, ``cpl_``, ``m_axi_``,
                                         ``reg_`` and scan
east   M4      528          528          ``pass_out_``
north  M3, M5  4,640        4,640        ``core_`` of local cores 0 to 7 of each
                                         partition
south  M3, M5  4,641        4,641        ``core_`` of local cores 8 to 15 of each
                                         partition, and ``clk`` on M5
=====  ======  ===========  ===========  ================================================

2.2 West and east edges
-----------------------

The pins of the west edge stand in the groups below, at heights in um. The
``pass_out_`` pins on the east edge stand at the heights of the ``pass_in_``
pins, which are those of the partitions' host-bus pins, so a neighbour on
either side can line up with them. The unused ``reg_addr[1]`` stands at 0.780
in both releases, and ``reg_addr[0]`` at 188.364 in 1.0 and 0.876 in 1.1.

====================================================================  ===================  ===================
Ports                                                                 y, 1.0 (run 009)     y, 1.1 (run 010)
====================================================================  ===================  ===================
``reg_``, other than ``reg_addr[1:0]``                                3.180 to 8.848       3.180 to 8.844
``desc_valid``, ``desc_ready``                                        8.652 to 9.036       8.592 to 8.940
``scan_in``, ``scan_out``                                             16.524 to 18.192     16.524 to 18.192
``pass_in_``, and ``pass_out_`` on the east edge                      26.364 to 177.660    24.204 to 172.236
``cpl_``                                                              59.792 to 75.756     47.632 to 63.084
``scan_en``                                                           68.268               62.224
``m_axi_rdata``                                                       76.304 to 124.716    64.016 to 117.708
``m_axi_rvalid``, ``m_axi_rlast``, ``m_axi_rresp``, ``m_axi_rready``  101.392 to 104.976   95.436 to 99.756
``scan_mode``, ``rst_n``                                              116.880 to 116.940   103.500 to 103.568
``m_axi_arvalid``, ``m_axi_arready``                                  117.900 to 123.660   110.412 to 118.572
``m_axi_arlen``, ``m_axi_araddr``                                     126.060 to 135.952   120.080 to 132.780
``desc_data``                                                         137.100 to 167.340   123.280 to 161.168
====================================================================  ===================  ===================

2.3 Core ports
--------------

Each core's 145 pins stand in a span of 8.4 to 9.3 um on M3 and M5, above or
below its port in the partition. Local core n of ``u_partk`` is core 16k+n.
The spans of ``u_part0`` are listed below, in um along the edge from the
strip's west end, from the first pin's edge to the last pin's. Each further
partition adds 153.792 um in both releases. Inside the partition the spans
of 1.1 lie up to 0.144 um east of 1.0's, so in the strip they move 5.040 to
5.184 um west with ``u_part0``.

==========  ======  ======================  ======================
Local core  Edge    x, 1.0 (run 009)        x, 1.1 (run 010)
==========  ======  ======================  ======================
0           north   110.196 to 119.466      105.012 to 114.282
1           north   128.520 to 136.962      123.336 to 131.778
2           north   146.412 to 155.646      141.228 to 150.462
3           north   163.908 to 173.142      158.760 to 167.958
4           north   181.476 to 190.746      176.436 to 185.670
5           north   200.088 to 208.566      194.976 to 203.490
6           north   217.620 to 226.818      212.508 to 221.742
7           north   235.548 to 244.746      230.400 to 239.670
8           south   109.188 to 118.386      104.004 to 113.202
9           south   125.100 to 134.370      119.916 to 129.186
10          south   140.976 to 150.246      135.864 to 145.062
11          south   157.320 to 166.554      152.136 to 161.370
12          south   189.180 to 197.658      184.068 to 192.582
13          south   205.092 to 213.534      199.980 to 208.458
14          south   221.004 to 229.518      215.892 to 224.334
15          south   236.880 to 245.394      231.840 to 240.318
==========  ======  ======================  ======================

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
budgets to hold on both sides. Sign-off's figures of release 1.0 are listed
first.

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

Sign-off's figures of release 1.1, from the whole runs that passed on its
layouts (the top in run 011, the partition in run 010), against the same
items of 1.0:

=====================================================  ======================  ======================
Item, sign-off                                         1.0 (run 007)           1.1 (runs 010, 011)
=====================================================  ======================  ======================
``clk`` pin, x on the south edge, layer M5             408.156 um              403.020 um
insertion delay, pin to mean arrival, SS               426.4 ps                414.6 ps
insertion delay, pin to mean arrival, TT               335.9 ps                325.9 ps
insertion delay, pin to mean arrival, FF               288.4 ps                279.4 ps
port registers from the mean, worst                    27.1 ps                 23.1 ps
clock skew                                             65.1 ps                 72.4 ps
clock pin slew, worst, TT (limit 60)                   33.3 ps                 36.3 ps
partition's own insertion delay, SS, TT, FF            223.8, 170.7, 143.0 ps  204.1, 157.0, 132.8 ps
=====================================================  ======================  ======================

The figures of release 1.1 below come from the clock report
(``scripts/clock_report.py``) on the flow's own extraction of the layouts
of runs 010 and 011, beside 1.0's on the same extraction. The flow's extraction reads the insertion 17
to 19 ps below sign-off's at the strip and 5 to 7 ps below it in the
partition (1.0, SS and FF). The report reads SS and FF only, and the port
registers are the top's own, by late arrival after the mean late arrival.
The pin's x is read from each layout.

=====================================================  ======================  ======================
Item, flow extraction                                  1.0 (run 009 layouts)   1.1 (run 011)
=====================================================  ======================  ======================
``clk`` pin, x on the south edge, layer M5             408.156 um              403.020 um
insertion delay, pin to mean arrival, SS               409.7 ps                398.4 ps
insertion delay, pin to mean arrival, FF               269.2 ps                261.0 ps
port registers after the mean, worst, SS               25.4 ps                 11.0 ps
port registers after the mean, worst, FF               27.6 ps                 8.5 ps
partition's own insertion delay, SS, FF                218.7, 135.8 ps         201.4, 127.7 ps
=====================================================  ======================  ======================

In 1.1 the strip's insertion delay is 11.3 ps shorter at SS and 8.2 ps
shorter at FF than in 1.0 by this extraction (11.8 and 9.0 ps by sign-off), and the partition's own is 17.3 and 8.1 ps
shorter. The partition's own delay is part of the strip's. The trees of both
levels are built of SLVT buffers, so that the balance between them found at
the slow corner holds at the fast one too. In 1.1 the clock gates of both
levels are ICGx2 cells in SLVT, and the top's SRAMs are aimed 50 ps before
the top region's registers (specification, section 14.1).


4. Reset
========

``rst_n`` is asynchronous and active low, and it is synchronized inside the
strip. It must be held low for at least 16 cycles with ``clk`` running, and
it is timed as a bound of one period from the pin to the synchronizer and to
``m_axi_arvalid`` and ``m_axi_rready``, which it also gates. In scan mode
the synchronizer is bypassed and ``rst_n`` drives the reset directly.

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
``m_axi_``   ``m_axi_arvalid`` and ``m_axi_rready`` fall as soon as ``rst_n``
             falls, with no clock edge, and are 0 at every edge while it is
             low, so an address that waits for ``m_axi_arready`` is withdrawn,
             as AXI4 allows in reset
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

10.4 Credit errors in release 1.2
---------------------------------

A credit pulse that a core returns while its port holds all 8 credits, in a
cycle without a write, is an extra credit. From release 1.2 such a pulse is
always dropped and sets the core's bit in ``CREDIT_LO`` or ``CREDIT_HI``,
and with it ``ERROR[6]``, whatever the port writes in the cycles that follow.
After the pulse and a later write the port's count is 7.

Release 1.1 and earlier counted such a pulse against a write in one of the
next two cycles, without setting the bit, and the count was 8 after the
write. A core that returned one credit too many was then found or missed
depending on the traffic. In 1.2 the bit can be used to find it. A core that
returns exactly one pulse for each word never sets the bit in either release,
and the bit shows its event within the same status delay as before (interface
specification, section 10.3). The pins, their timing and the register map do
not change.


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

Release 1.3 hands off the same files, each written from the ECO database
of its level. The partition's abstract keeps the pins and outline of 1.1,
and so does the top's, whose netlist holds the two AXI4 reset gates in
addition to 1.1's cells. The top's GDS holds the ECO partition in each
instance, and its timing views read the partition's view of the same
corner. The SDC files, and with them the port budgets of every timing view,
are those of 1.1; only comments changed in the top's functional SDC.
