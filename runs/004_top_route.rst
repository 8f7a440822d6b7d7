==================================
Run 004: first routed top level
==================================

The top was taken through clock tree, routing and GDS on the partition's
views of run 003.

==================  =======  ===================  ======  ========
Stage               Cells    Setup WNS / TNS (ps) Ends    Hold WNS
==================  =======  ===================  ======  ========
place (ideal)       33,579   -531 / -18,802       197
clock tree          39,846   -673 / -10,654       104     +1.5
routed, extracted   46,089   -761 / -10,431       27      +5.0
==================  =======  ===================  ======  ========

Global routing had no overflow after two floorplan changes. At 8.64 um the
south band's horizontal tracks overflowed under ``u_part0``, so the band was
widened to 17.28 um, and the staging column was raised onto band rows so
that the band passes under it. Rows of 2.16 um were added along the north and
east edges for the buffers that every switching core and ``pass_out_`` port
needs. Router DRC was 0.

Sixteen of the 27 failing ends were ``scan_out``. The chains ran from the
west pins through the top segment and the four partitions and back 600 um to
the west pins, which no functional budget allows. The chains were reordered
so that the top segment comes last, next to ``scan_out``.

The other 11 were cross-level paths: ``pass_in_`` into ``u_part0`` (-10.4
ps), ``core_wlast`` (-8.5 ps) and ``pass_out_`` (-3.6 ps). The first
partition budgets left the top 10 to 80 ps on these paths, which its port
buffers and the 5% derate over about 480 ps of clock latency exceeded. The
partition's host-bus budgets became 440/380 ps and its core budgets 280 ps,
giving the top 45 to 110 ps. One top path, ``u_fetch.count_q`` (-6.7 ps),
met after the next placement.
