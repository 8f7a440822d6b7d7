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
status. Pin layers are those of the bus's pins on the die edge at the top and on the partition's
edge. Layers are given as the share of routed wire length of the bus nets on each layer, at the top
between the partition pins and their drivers or loads, and inside the partition between its pins and
its registers. Cycles count the registers that a bit passes at both levels, and for the broadcast
bus the edges from the staging SRAM read to the cores of ``u_part3``, as the broadcast depth check
counts them.

The figures come from the layouts of run 016, built from commit 5677d0f, as their sign-off runs
exported them: the final netlist, the DEF and the SS and FF parasitics of each level. Slack is the
worst of all func-mode paths through the bus pins of the partition instances, from flat sessions of
both levels with those parasitics and propagated clocks, setup at the slow corner (SS cells) and
hold at the fast corner (FF cells). The sign-off reports gave PASS for socorro_lpi and PASS for
lpi_part when this document was generated.

The long buses are listed below, with slack in ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Stations
     - Pin layers
     - Layers top
     - Layers partition
     - Feedthroughs
     - Cycles
     - Setup slack
     - Hold slack
   * - host bus
     - 528
     - none at the top, ``u_pass.out_*`` (528) in each partition
     - M4 at the top, M4 in the partition
     - M6 38%, M4 30%, M5 12%, M2 12%, M3 6%, M7 3%
     - M6 49%, M4 41%, M2 8%, M3 1%, M5 1%
     - ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 4
     - 58.52
     - 0.50
   * - broadcast bus
     - 208
     - ``u_bcast_root.bc_*_q`` (208) at the top, ``u_station.out_*`` (208) in each partition
     - none at the top, M6 in the partition
     - M6 43%, M5 42%, M3 5%, M4 5%, M2 4%, M7 2%
     - M6 52%, M5 21%, M4 14%, M3 10%, M2 4%
     - ``u_part0``, ``u_part1``, ``u_part2``
     - 7
     - 102.91
     - 30.31
   * - core ports of ``u_part0``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 49%, M5 38%, M7 5%, M2 4%, M4 3%, M6 <1%
     - M5 49%, M3 31%, M4 9%, M2 8%, M6 3%
     - none
     - 1
     - 37.73
     - 6.77
   * - core ports of ``u_part1``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 50%, M5 40%, M2 4%, M4 3%, M7 3%, M6 <1%
     - M5 49%, M3 31%, M4 9%, M2 8%, M6 3%
     - none
     - 1
     - 55.25
     - 14.73
   * - core ports of ``u_part2``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 50%, M5 38%, M7 5%, M2 4%, M4 3%, M6 <1%
     - M5 49%, M3 31%, M4 9%, M2 8%, M6 3%
     - none
     - 1
     - 59.84
     - 16.04
   * - core ports of ``u_part3``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 49%, M5 41%, M2 4%, M4 3%, M7 3%, M6 <1%
     - M5 49%, M3 31%, M4 9%, M2 8%, M6 3%
     - none
     - 1
     - 93.92
     - 14.41
   * - south band of ``u_part0``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 29%, M4 29%, M6 20%, M3 10%, M5 9%, M7 4%
     - M5 62%, M3 28%, M4 6%, M2 3%, M6 1%
     - none
     - 3
     - 291.84
     - 22.74
   * - south band of ``u_part1``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 36%, M4 34%, M6 21%, M3 5%, M5 3%, M7 <1%
     - M5 62%, M3 28%, M4 6%, M2 3%, M6 1%
     - none
     - 3
     - 173.24
     - 19.54
   * - south band of ``u_part2``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 38%, M4 33%, M6 23%, M3 3%, M5 2%, M7 <1%
     - M5 62%, M3 28%, M4 6%, M2 3%, M6 1%
     - none
     - 3
     - 140.64
     - 27.80
   * - south band of ``u_part3``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M4 39%, M2 34%, M6 20%, M3 3%, M5 3%, M7 1%
     - M5 62%, M3 28%, M4 6%, M2 3%, M6 1%
     - none
     - 3
     - 84.47
     - 21.19

2. Not measured
===============

Only func mode was timed for this plan, and only setup at the slow corner and hold at the fast
corner here; the flat timing check (make flat-timing) times both modes at the slow, typical and fast
corners by bus. The flat sessions found 25 drivers without parasitics, which the flat timing check
lists with their loads and fails on if one has a load. Paths that start or end at an SRAM rest on
its typical-only view and are estimates. The layer shares leave out vias and pin access patches. A
register that is reached from a pin only through logic other than buffers and inverters is not
listed as a station, except the input registers of the partition, which sit behind one gate for
their reset.

This document is generated by scripts/bus_plan.py (make bus-plan) and is not edited by hand.
