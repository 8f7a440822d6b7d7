==========================================
Run 003: partition clock tree and routing
==========================================

The partition was taken from placement through clock tree, routing, hold
repair, GDS and timing views.

The first tree took 282 to 291 ps at the slow corner with 8 ps of skew, but
hold repair added 8,219 buffers, 6,685 of them on scan links between flops on
different clock leaves. The chains were regrouped by clock leaf in windows of
48 flops, which raised links within one leaf from 3,572 to 10,483 and took
the routed cell count from 60,892 to 55,236.

A port-skew measurement showed one branch 50 ps late at the slow corner
(sign-off allows 5% of the period, 33 ps): an SRAM clock pin of 25 fF hung
directly on a ``BUFx4`` branch net. Each SRAM now has its own ``BUFx8`` two
levels above a leaf, and the registers at the ports arrive within 346 to
369 ps.

After routing, the router's own post-route repair undid its hold rounds and
left hold at 3.4 ps. A plain hold ECO (incremental global route, hold repair
with a 6 ps margin, detailed route) gave the figures below.

========================  ===========
Figure                    Routed
========================  ===========
Setup WNS, slow (ps)      +2.3
Hold WNS, fast (ps)       +6.07
Global-route overflow     0
Router DRC                0
Unrouted nets             0
Cells                     about 55,000
========================  ===========

A sign-off run on this layout (lock to routing) passed placement, grid, LVS,
macros, electrical and routing, and failed setup in func mode at the slow
corner by 11.2 ps on 44 ends from ``pass_in_data`` into the host-bus
station. The constraints had been changed in between (run 004): the layout
was built with the old host-bus budget and judged with the new one. The flow
was rerun with the new budgets.
