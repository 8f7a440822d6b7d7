# Socorro-LPI

Socorro-LPI is the kernel launch-parameter injector of a data-center GPU's
compute front end. At each kernel launch it takes a 256-bit descriptor, reads
the kernel's argument block from command memory over AXI4, places it behind a
64-byte header of built-in values and broadcasts the block, one 128-bit word
per cycle, into the constant banks of 64 cores. A core that runs out of write
credit falls behind and is brought up to date from its partition's mirror
without stalling the others. The block is built in ASAP7 at 1.5 GHz as a top
level (`socorro_lpi`) and four instances of one hardened partition
(`lpi_part`), with 19 SRAMs. The specification is [doc/plan.rst](doc/plan.rst).

![Top-level layout, west to east: top region with the staging column, u_part0 to u_part3](doc/images/socorro_lpi.png)

The picture is the routed top level of run 006, drawn by
`make readme-picture` (`flow/socorro_lpi/picture.tcl`).

## Targets and results

The table holds the specification's targets against the figures measured on
the layouts of run 006 ([runs/006_signoff.rst](runs/006_signoff.rst)),
built from commit 25a554e (partition) and fd981ba (top); the frozen RTL of
commit 9658a5f synthesizes to the same netlists. Timing is at the slow corner for setup and the fast
corner for hold. Each figure comes from `signoff` or from the project's own
check named in its row.

| Target | Specification | Measured | From |
|---|---|---|---|
| Main clock, setup at SS with OCV | 666.667 ps, 20 ps uncertainty | met at both levels (worst 0 ps, on the scan lockup latches, which borrow) | `signoff` slack, run 006 |
| Hold at FF | 8 ps uncertainty | partition +6.06 ps, top met | `signoff` slack, run 006 |
| Flat timing across both levels | closes | host bus into `u_part0` misses setup by 19.66 ps; every other bus meets; worst bus hold +17.34 ps (open) | `scripts/bus_plan.py`, [doc/bus_plan.rst](doc/bus_plan.rst) |
| Modes | func, and shift at 200 MHz | both timed at SS and FF | `signoff` slack |
| Broadcast latency, staging read to farthest port pin | at most 7 cycles | 7 cycles (6 registers) | `scripts/broadcast_depth.py` on the final netlists |
| Pass-through bus | exactly 4 cycles | 4 | bench `passthrough_cycles` |
| One 2 KB block to all 64 cores | 128 cycles | 128 | bench `block_cycles`, also with replay |
| Port budgets and edges | as specified | in the SDC; pin sides pass | `signoff` sdc, `scripts/check_floorplan.py` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified | `signoff` routing, `scripts/check_floorplan.py` |
| Partition utilization | 56% | 54.5% | `scripts/check_floorplan.py` on the final layout |
| Channels between partitions | at most 12 um | 6.21 um (7.57 um staging column to `u_part0`) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | partition 11.1%, top 6.3% | `scripts/slvt_share.py` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition VDD 1.41%, VSS 1.53%; top VSS 2.25%; VSS sum 3.78% (open) | `signoff` ir, `scripts/ir_budget.py` |
| Cells | about 69,000 per partition, 35,000 top | partition 40,685 synthesized, 57,782 finished; top 16,265 synthesized, 44,501 finished | synthesis and flow reports |
| SRAMs | 19 | 19 (4 in each partition, 3 at the top) | netlists |
| Scan | 16 chains through every level | 16 chains of 4,457 to 4,462 flops, each shifts its pattern | `scripts/scan_shift.py` on the final netlists |


## Status

Neither level is signed off. Run 006 judged both levels in full with
`signoff`; the open items, with their figures, are in `signoff/pending`:

- **Closed at both levels:** setup and hold in both modes at SS and FF with
  extracted parasitics, clock trees and port skew, electrical limits, the
  constraints and exceptions, equivalence of the final netlists with the
  synthesized ones and with the RTL, clock-domain and reset crossings,
  placement, the power grid, routing, LVS (ASAP7 has no LVS deck: the GDS
  is traced to the cells' pins), the bench (12 runs, 128 cycles a block,
  4 cycles on the host bus) and coverage (99.5% of lines, 99.0% of
  branches). The top's DRC ran on 274 of its 1,368 windows, as the command
  samples a large die.
- **Open:** static IR drop at both levels (partition VSS 1.53% and VDD 1.41%
  against its 1%, top VSS 2.25% against its 2%, so VSS adds to 3.78% against
  the specification's 3%); mutants at the partition level (25 of 30 caught
  against 26; the top's draw catches 28 of 30); flat timing across both
  levels, where the host bus into `u_part0` misses setup by 19.66 ps while
  each level meets its own budget; and the top's `levels` check, which waits
  for the partition to pass. Gate-level simulation of the top failed in the
  whole run on RTL assertions at a random start; the assertions now wait for
  a reset, and a gate-level run alone on the same layouts passes.
- **RTL freeze:** the RTL is frozen at commit 9658a5f (specification,
  section 20). LAG_DEPTH is 5, the nearest to the planned size; the
  partition synthesizes to 40,685 cells, well below the planned 69,000.
- **Bus plan:** [doc/bus_plan.rst](doc/bus_plan.rst), generated from the
  layouts of run 006 by `make bus-plan`.
- **Checks that are the project's own** (not `signoff`'s): the broadcast
  register count, SLVT share, sum of both levels' IR drop, flat timing with
  the bus plan, scan shift through every chain, the floorplan and scan
  targets, and the flow checks of CI. ASAP7 has no antenna rules, so the
  antenna check reads N/A.

The records of every run that decided something, failed ones too, are in
[runs/](runs/runs.rst).

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): reference-model tests, bench, coverage and mutants, both levels through detailed routing, flow and floorplan checks, early sign-off, equivalence of the last netlists with the RTL |
| `make model` | Murphi models of the replay rules and the slot life cycle (outside CI, about 3 minutes) |
| `make layout` | both levels to GDS |
| `make views` | hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both levels from a clean build to GDS, `signoff run` on each, and the project's own checks |

Tools the project needs: the `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off); OpenROAD and OpenSTA; KLayout with
its Python module; Verilator; Python 3.11 with pytest; rumur for `make model`;
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are in [tools/README.rst](tools/README.rst). Build outputs
go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `common/` with the package and the SRAM, clock-gate and synchronizer wrappers |
| `sim/macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench; runs are listed in `design.json` |
| `model/` | reference model in Python and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts by level |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each |
| `tests/` | reference-model tests; `cases/` holds the bad inputs each own check is seen to fail on |
