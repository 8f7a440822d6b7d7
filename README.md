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

The picture is the routed strip of run 007 (commit 6e77ff4), which run 008
rebuilt byte for byte from the release commit, drawn by
`make readme-picture` with the supply grid hidden: the top's SRAMs and
cells at the west end, the four partitions with their mirror SRAMs, the
channels between them and the band of rows along the south edge. The
partition alone is in [doc/images/lpi_part.png](doc/images/lpi_part.png).

## Release 1.0

Release 1.0 is signed off. Run 008 ([runs/008_release.rst](runs/008_release.rst))
took a clean clone of the release commit 22e3149 through `make signoff`:
both levels rebuilt from the RTL to GDS, `SIGNOFF PASS lpi_part` (29
checks), `SIGNOFF PASS socorro_lpi` (31 checks, the `levels` check on the
partition's GDS among them), and every own check of the project, ending
with the bus plan generated from these layouts and matched against the
specification's table. `make release` then ran `signoff run --release` on
each level: SIGNOFF PASS at both. The rebuilt layouts are byte for byte
those of run 007 (final DEF of each level and the partition's timing
views), so the figures below are the same in both runs. `signoff/pending`
is empty.

Since the release, run 009 ([runs/009_bench.rst](runs/009_bench.rst)) has
changed only the testbench and the project's own checks: new bench cases
for the mutants that survived 1.0, a partition-level bench, a probe of the
states those mutants need, and flat timing at the typical corner. The
RTL, constraints, flow and layouts are those of release 1.0, and every
layout figure below is run 008's.

Delivered: the RTL and its self-checking testbench, the reference and
protocol models, constraints by mode, the layout flow of both levels with
its ECO stage, the sign-off configurations, the hand-off views (`make
views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
levels, each checked to load), the bus plan generated from the signed-off
layouts ([doc/bus_plan.rst](doc/bus_plan.rst)), the interface specification
([doc/interface.rst](doc/interface.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)).

Known limitations:

- The SRAMs have typical timing views only. Paths through them are derated
  by 10% and their figures are estimates, as are the SRAM powers, which are
  the specification's assumptions.
- Sign-off's DRC runs on a sample of each layout's windows (51 of 255 in
  the partition, 274 of 1,368 at the top), and ASAP7 has no LVS deck: the
  GDS is traced to the cells' pins. ASAP7 has no antenna rules.
- The interface review against the RTL found behaviour that differs from the
  plan without breaking the bench: a credit pulse at a full count followed by
  a write two cycles later sets no error and leaves the port one credit over
  the core's room, `stat_drained` falls when word 0 of a slot's next version
  reaches the partition rather than when a port accepts it, and a binding
  also waits for fetch and assembly to be idle. The RTL is frozen, so these
  stand in the interface specification as the design behaves.
- Mutants: release 1.0 caught 27 of 30 at each level, and 19 and 18 of 20
  in control logic. Run 009 ([runs/009_bench.rst](runs/009_bench.rst)) took
  each survivor in turn and changed only the bench. The top now catches 28
  of 30 and 19 of 20, and the partition through the top's bench still 27 of
  30 and 19 of 20. Of the seven survivors left, three act only from a
  power-up value of an unreset register, which no bench can set, and stay
  listed as a weakness of the bench. Three need a state that the design
  cannot reach under its input rules. The last, in the partition's mirror,
  is caught by a new partition bench, which a release run does not count.
  The record gives the argument for each.

## Targets and results

The table holds the specification's targets against the figures measured
on the layouts of the release run 008 ([runs/008_release.rst](runs/008_release.rst)),
built from the release commit 22e3149; the RTL is that of commit 9658a5f.
The layouts are those of run 007 ([runs/007_closure.rst](runs/007_closure.rst)),
built then from commit 6e77ff4, byte for byte, and each figure is the same
in both runs. The rows that name run 009 come from its bench and own
checks on the same layouts. Setup is at the slow corner and hold at the
fast corner. Each figure comes from `signoff` or from the project's own
check named in its row.

| Target | Specification | Measured | From |
|---|---|---|---|
| Main clock, setup at SS with OCV | 666.667 ps, 20 ps uncertainty | met at both levels in both modes (worst 0 ps on the scan lockup latches, which borrow) | `signoff` slack, run 008 |
| Hold at FF | 8 ps uncertainty | partition +8.23 ps, top +4.89 ps | `signoff` slack, run 008 |
| Flat timing across both levels | closes | closed in both modes at SS and FF: host bus +35.85 ps setup, +4.84 ps hold; worst setup 0 ps (lockup latches), worst hold +4.84 ps; every bus meets | `scripts/flat_timing.py`, [doc/bus_plan.rst](doc/bus_plan.rst) |
| Flat timing at TT | closes | closed in both modes: worst setup 0 ps (lockup latches), worst hold +11.88 ps (func) and +15.71 ps (shift), host bus +113.49 ps setup | `scripts/flat_timing.py`, run 009 on the 1.0 layouts, commit 608d10b |
| Modes | func, and shift at 200 MHz | both timed at SS and FF | `signoff` slack |
| Broadcast latency, staging read to farthest port pin | at most 7 cycles | 7 cycles (6 registers) to the core pins of `u_part3` | `scripts/broadcast_depth.py` on the final netlists |
| Pass-through bus | exactly 4 cycles | 4 | bench `passthrough_cycles` |
| One 2 KB block to all 64 cores | 128 cycles | 128 | bench `block_cycles`, also with replay; unchanged in run 009 |
| Mutants caught, all and control | at least 85% and 70% | top 28 of 30 (93%) and 19 of 20 (95%); partition 27 of 30 (90%) and 19 of 20 (95%) through the top's bench, 28 of 30 (93%) with the partition bench | `signoff` mutants, run 009, bench of commit 20cf741 |
| RTL coverage, lines and branches | 90% each | top 99.53% and 99.38%, partition 100% and 100% | `signoff` coverage, run 009 |
| Port budgets and edges | as specified | in the SDC; pin sides pass | `signoff` sdc, `scripts/check_floorplan.py` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified | `signoff` routing, `scripts/check_floorplan.py` |
| Partition utilization | 56% | 53.5% | `scripts/check_floorplan.py` on the final layout |
| Channels between partitions | at most 12 um | 6.21 um (7.56 um staging column to `u_part0`) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | partition 14.8%, top 7.2% | `scripts/slvt_share.py` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition VDD 0.94%, VSS 0.48%; top VDD 1.81%, VSS 1.90%; sums VDD 2.76%, VSS 2.38% | `signoff` ir, `scripts/ir_budget.py` |
| Cells | at most 82,000 per partition and 33,000 at the top, synthesized | partition 40,702 synthesized, 55,894 finished; top 16,265 synthesized, 44,704 finished | `signoff` size, `scripts/cell_classes.py` |
| Die area | at most 24,865 um2 (partition), 135,560 um2 (top) | 24,865 um2 and 135,558 um2 | `signoff` goals |
| SRAMs | 19 | 19 (4 in each partition, 3 at the top) | netlists |
| Scan | 16 chains through every level | 16 chains of 4,457 to 4,462 flops, each shifts its pattern | `scripts/scan_shift.py` on the final netlists |

## Status

- **Closed at both levels (run 008, with the release bars):** setup and hold in both modes at SS
  and FF with extracted parasitics, clock trees and port skew, electrical
  limits, constraints and exceptions, equivalence of the final netlists
  with the synthesized ones and with the RTL, clock-domain and reset
  crossings, placement, the power grid and static IR drop within each
  level's share, routing, DRC on the sampled windows, LVS, the bench (12
  runs, 128 cycles a block, 4 cycles on the host bus), coverage (99.5% of
  lines at the top, 100% in the partition), mutants (27 of 30 at each
  level), gate-level simulation, faults, goals and the levels check.
- **Bench after the release (run 009, layouts of 1.0):** `signoff run
  --only bench,coverage,mutants,gatesim` passes at both levels on the bench
  of commit 20cf741, with the same 12 runs and figures; mutants 28 of 30 at
  the top, 27 of 30 in the partition through the top's bench and 28 of 30
  with the partition bench. A full `signoff run` of both levels on the
  1.0 layouts with this bench gave `SIGNOFF PASS lpi_part` (29 checks) and
  `SIGNOFF PASS socorro_lpi` (31 checks), with the record check passing
  against `runs/signoff.csv`. The survivor probe (`make survivor-probe`)
  passes, and CI passes in a clean clone in 26 min 54 s.
- **Closed by the project's own checks:** broadcast depth (7 cycles), SLVT
  share, the sum of both levels' IR drop, flat timing across both levels in
  both modes at SS and FF (run 008) and at TT (run 009), scan shift through
  every chain, the floorplan and scan targets, the hand-off views' load
  checks and the bus plan against the specification's table.
- **Open:** nothing in `signoff/pending`. Listed weaknesses of the bench:
  three mutants that act only from a power-up value, and one in the
  partition's mirror that only the partition bench catches, which a
  release run does not count (run 009).
- **RTL freeze:** the RTL is frozen at commit 9658a5f (specification,
  section 20) with LAG_DEPTH 5, the top of the architects' range.
- **Bus plan:** [doc/bus_plan.rst](doc/bus_plan.rst), generated from the
  layouts of run 008 by `make signoff`.

The records of every run that decided something, failed ones too, are in
[runs/](runs/runs.rst); the recorded sign-off figures are in
`runs/signoff.csv`.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): reference-model tests, bench, coverage and mutants, both levels through detailed routing, flow and floorplan checks, early sign-off, equivalence of the last netlists with the RTL |
| `make model` | Murphi models of the replay rules and the slot life cycle (outside CI, about 3 minutes) |
| `make survivor-probe` | every bench run with counters for the states that the surviving mutants need (outside CI, under a minute) |
| `make flat-timing` | flat timing of the top with its partitions, both modes at SS, TT and FF, after `make signoff` (about 25 minutes) |
| `make layout` | both levels to GDS |
| `make views` | hand-off views of both levels in `build/handoff`, each checked to load |
| `make signoff` | both levels from a clean build to GDS, `signoff run` on each, the project's own checks, and the bus plan from the signed-off layouts |
| `make release` | after `make signoff`: `signoff run --release` on each level, into `build/release` |

Tools the project needs: the `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off); OpenROAD and OpenSTA; KLayout with
its Python module; Verilator; Python 3.11 with pytest; rumur for `make model`;
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are in [tools/README.rst](tools/README.rst). Build outputs
go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, bus plan, protocol models |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `common/` with the package and the SRAM, clock-gate and synchronizer wrappers |
| `sim/macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench of the top, whose runs are listed in `design.json`, and the partition's own bench (`lpi_part_tb.sv`), whose runs are in `signoff/lpi_part.toml` |
| `model/` | reference model in Python and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and view scripts by level |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the list of open items |
| `runs/` | table of runs, a record of each, excerpts, drop maps and cell tables |
| `tests/` | reference-model tests; `cases/` holds the bad inputs each own check is seen to fail on; `survivors/` the survivor probe and the kit cells' behaviour for it |
