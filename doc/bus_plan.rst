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

The figures come from the layouts of run 008, built from commit 22e3149, as their sign-off runs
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
     - M6 38%, M4 30%, M2 13%, M5 10%, M3 7%, M7 2%
     - M6 48%, M4 43%, M2 6%, M3 1%, M5 1%
     - ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 4
     - 35.85
     - 4.84
   * - broadcast bus
     - 208
     - ``u_bcast_root.bc_*_q`` (208) at the top, ``u_station.out_*`` (208) in each partition
     - none at the top, M6 in the partition
     - M6 72%, M4 9%, M3 7%, M5 5%, M2 5%, M7 3%
     - M6 55%, M5 19%, M4 13%, M3 9%, M2 4%
     - ``u_part0``, ``u_part1``, ``u_part2``
     - 7
     - 179.33
     - 46.71
   * - core ports of ``u_part0``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 48%, M5 40%, M7 5%, M2 4%, M4 4%, M6 <1%
     - M5 45%, M3 35%, M4 10%, M2 9%, M6 2%
     - none
     - 1
     - 87.43
     - 13.84
   * - core ports of ``u_part1``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 48%, M5 41%, M2 4%, M4 4%, M7 3%, M6 <1%
     - M5 45%, M3 35%, M4 10%, M2 9%, M6 2%
     - none
     - 1
     - 110.04
     - 25.56
   * - core ports of ``u_part2``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 49%, M5 38%, M7 6%, M2 4%, M4 4%, M6 <1%
     - M5 45%, M3 35%, M4 10%, M2 9%, M6 2%
     - none
     - 1
     - 116.87
     - 31.01
   * - core ports of ``u_part3``
     - 2320
     - none at the top, ``g_port[*].u_port.core_*`` (2304), ``g_port[*].u_port.credit_pulse`` (16) in each partition
     - M3, M5 at the top, M3, M5 in the partition
     - M3 45%, M5 34%, M2 10%, M4 8%, M7 3%, M6 <1%
     - M5 45%, M3 35%, M4 10%, M2 9%, M6 2%
     - none
     - 1
     - 103.83
     - 32.12
   * - south band of ``u_part0``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 32%, M4 30%, M6 21%, M3 9%, M5 7%, M7 1%
     - M5 66%, M3 25%, M4 5%, M2 3%, M6 1%
     - none
     - 3
     - 244.07
     - 33.69
   * - south band of ``u_part1``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 37%, M4 34%, M6 21%, M3 5%, M5 2%, M7 <1%
     - M5 66%, M3 25%, M4 5%, M2 3%, M6 1%
     - none
     - 3
     - 141.87
     - 29.42
   * - south band of ``u_part2``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 37%, M4 35%, M6 22%, M3 4%, M5 2%, M7 <1%
     - M5 66%, M3 25%, M4 5%, M2 3%, M6 1%
     - none
     - 3
     - 116.26
     - 37.13
   * - south band of ``u_part3``
     - 89
     - ``u_registers.*_stage_q`` (176), ``u_reset_tree.part_stage_*`` (2) at the top, ``reset`` (1), ``u_regs.enable`` (16), ``u_regs.stat_*`` (72) in each partition
     - none at the top, M3, M5 in the partition
     - M2 37%, M4 35%, M6 20%, M5 4%, M3 3%, M7 1%
     - M5 66%, M3 25%, M4 5%, M2 3%, M6 1%
     - none
     - 3
     - 82.71
     - 34.27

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
