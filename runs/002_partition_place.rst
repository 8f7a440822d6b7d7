======================================
Run 002: partition placement
======================================

The partition (``LAG_DEPTH`` 4, the RTL before the replay rework) was taken
through floorplan, power grid, scan and placement at the slow corner with
scan flops, clock gates, 5% derates and uncertainty, ideal clocks.

The first placements missed by 70 to 113 ps. The failing ends were the host
and broadcast bus outputs and the scheduler. Two causes were found in the
paths. First, the port buffers came out SLVT or weak RVT, and the bus paths
lost 60 to 67 ps with RVT ``BUFx2`` or ``BUFx4``. Second, the setup checks
of the scan-enable pins flooded the report (13,000 ends), which hid the real
paths; in functional mode ``scan_en`` is constant.

Fixes: LVT ``BUFx3`` port buffers, a setup false path from ``scan_en`` in
the layout flow only (its reason is in the constraints; sign-off holds
``scan_en`` by case analysis), and the outline sized from the synthesized
area with a growth factor, so that the finished layout lands at 56%.

=========================  ===========  ===========
Figure                     First place  Last place
=========================  ===========  ===========
Synthesized cells          35,498       36,587
Placed cells                            50,185
WNS (ps)                   -112.9       -27.3
TNS (ps)                   -6,011       -44.6
Failing ends               193          3
Utilization (plan's)       62.2%        56.2%
SLVT share (placed)        15.8%        12.7%
=========================  ===========  ===========

All 16 chains were traced from ``scan_in`` to ``scan_out`` (870 or 871 flops
each, none inverting). ``signoff --early`` on the placed DEF passed lock,
placement, exceptions, constrained and sdc in both modes.
