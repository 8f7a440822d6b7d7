====================
Socorro-LPI bus plan
====================

1. Long buses
=============

Four kinds of long bus run along the strip. The host bus enters on the west pins and passes one
station in each partition to the east pins. The broadcast bus leaves the root word register at the
top and passes the station of each partition in turn. Each partition drives its core ports and takes
their credits, and each has its south-band links to the top (``cfg_enable``, ``stat_`` and the
partition reset).

Stations are the registers on a bus path, found in the final netlists by following buffers and
inverters from the pins. A partition station is instantiated once in each partition, so its count is
per partition. At the top a south-band chain ends at the register that holds the configuration or
status. Layers are given as the share of routed wire length of the bus nets on each layer, at the
top between the partition pins and their drivers or loads, and inside the partition between its pins
and its registers.

The figures come from the layouts ``build/snap4/socorro_lpi`` and ``build/snap2/lpi_part`` as
exported by their sign-off runs, that is the netlists ``build/signoff/socorro_lpi/layout/final.v``
and ``build/signoff/lpi_part/layout/final.v``, the DEFs
``build/signoff/socorro_lpi/layout/final.def`` and ``build/signoff/lpi_part/layout/final.def``, and
the parasitics ``SS.spef`` and ``FF.spef`` in ``build/signoff/socorro_lpi/parasitics`` and
``build/signoff/lpi_part/parasitics``. Slack is the worst of all func-mode paths through the bus
pins of the partition instances, from flat sessions of both levels with those parasitics and
propagated clocks, setup at the slow corner (SS cells) and hold at the fast corner (FF cells).
Neither level had a sign-off report when this document was generated, so the figures are not yet
those of a signed-off layout.

The long buses are listed below, with slack in ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Stations
     - Layers top
     - Layers partition
     - Feedthroughs
     - Setup slack
     - Hold slack
   * - host bus
     - 528
     - none at the top, ``u_pass.out_*`` (528) in each partition
     - M6 38%, M4 32%, M2 14%, M5 9%, M3 5%, M7 2%
     - M6 51%, M4 40%, M2 7%, M3 2%, M5 1%
     - ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - -19.66
     - 19.84
   * - broadcast bus
     - 208
     - ``u_bcast_root.bc_*_q`` (208) at the top, ``u_station.out_*`` (208) in each partition
     - M6 72%, M4 9%, M3 7%, M5 6%, M2 5%, M7 2%
     - M6 53%, M5 22%, M4 12%, M3 9%, M2 4%
     - ``u_part0``, ``u_part1``, ``u_part2``
     - 122.89
     - 55.48
   * - core ports of ``u_part0``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3 49%, M5 39%, M7 5%, M2 4%, M4 4%, M6 <1%
     - M5 45%, M3 36%, M4 9%, M2 8%, M6 2%
     - none
     - 78.80
     - 17.34
   * - core ports of ``u_part1``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3 49%, M5 40%, M7 4%, M2 4%, M4 4%, M6 <1%
     - M5 45%, M3 36%, M4 9%, M2 8%, M6 2%
     - none
     - 96.32
     - 30.65
   * - core ports of ``u_part2``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3 48%, M5 39%, M7 6%, M2 4%, M4 4%, M6 <1%
     - M5 45%, M3 36%, M4 9%, M2 8%, M6 2%
     - none
     - 96.03
     - 30.39
   * - core ports of ``u_part3``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3 48%, M5 38%, M2 6%, M4 5%, M7 4%, M6 <1%
     - M5 45%, M3 36%, M4 9%, M2 8%, M6 2%
     - none
     - 68.00
     - 29.04
   * - south band of ``u_part0``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - M4 33%, M2 23%, M6 23%, M5 9%, M3 9%, M7 3%
     - M5 65%, M3 27%, M4 5%, M2 3%, M6 1%
     - none
     - 261.17
     - 37.89
   * - south band of ``u_part1``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - M4 37%, M2 33%, M6 23%, M3 4%, M5 2%, M7 <1%
     - M5 65%, M3 27%, M4 5%, M2 3%, M6 1%
     - none
     - 151.67
     - 34.20
   * - south band of ``u_part2``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - M2 37%, M4 36%, M6 22%, M3 3%, M5 2%, M7 <1%
     - M5 65%, M3 27%, M4 5%, M2 3%, M6 1%
     - none
     - 147.17
     - 29.71
   * - south band of ``u_part3``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - M4 39%, M2 38%, M6 19%, M3 2%, M5 1%, M7 <1%
     - M5 65%, M3 27%, M4 5%, M2 3%, M6 1%
     - none
     - 88.88
     - 19.81

The host bus misses setup by 19.66 ps at the slow corner, worst from ``pass_in_data[117]`` to
``u_part0/u_pass.out_data[117]$_DFF_P_/D``.

2. Not measured
===============

Only func mode was timed for this plan, and only setup at the slow corner and hold at the fast
corner. Scan shift mode and the typical corner were not timed per bus. The flat sessions found 25
drivers without parasitics, whose nets were timed without wire parasitics. Paths that start or end
at an SRAM rest on its typical-only view and are estimates. The layer shares leave out vias and pin
access patches. A register that is reached from a pin only through logic other than buffers and
inverters is not listed as a station, except the input registers of the partition, which sit behind
one gate for their reset.

This document is generated by scripts/bus_plan.py (make bus-plan) and is not edited by hand.
