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

The picture is the routed strip of release 1.1 (run 011, layouts built at
commit fd2ef65), drawn by `make readme-picture` with the supply grid hidden: the
top's SRAMs and cells at the west end, the four partitions with their mirror
SRAMs, the channels between them and the band of rows along the south edge.
The partition alone is in [doc/images/lpi_part.png](doc/images/lpi_part.png).

## Release 1.1

Release 1.1 is signed off. From a clean checkout of the release commit
99c803b, run 012 rebuilt both levels byte for byte from the RTL, and both
levels gave `SIGNOFF PASS` in sign-off (`lpi_part` 28 checks, `socorro_lpi`
30) and in their release runs (the two targets of `make release`: `lpi_part` 28, `socorro_lpi`
30). The top's sign-off in `make signoff` stopped once when the machine's
disk filled, and it and the project's own checks were then run in the same
clone by their own make targets, so `make signoff` did not run through in
one go ([runs/012_release.rst](runs/012_release.rst)). Release 1.0 (commit
22e3149) stays signed off.

Release 1.1 lays out the frozen RTL again: the partition at the
specification's 56% utilization on a core three rows lower, the top's hold
repair cut at its causes and each level's power below release 1.0's. The
RTL (commit 9658a5f) and the bench, locked as it stands at commit c12ecb9,
are those of 1.0, and so are the port budgets, uncertainties, derates and
the flow's hold margins. The flow scripts, the floorplans and the sign-off
goals changed. The records of the work, with each attempt and its figures
before and after, are [runs/010_release_1_1.rst](runs/010_release_1_1.rst)
(both levels), [runs/011_top_ir.rst](runs/011_top_ir.rst) (the top's IR
drop) and [runs/012_release.rst](runs/012_release.rst) (the release
procedure).

The table compares the two releases. 1.0's figures come from runs 008 and
009. 1.1's partition figures come from run 010 and the top's from run 011,
on the layouts that run 012 rebuilt byte for byte from a clean checkout;
sign-off's where the row says so and the flow's own otherwise.

| Figure | lpi_part 1.0 | lpi_part 1.1 | socorro_lpi 1.0 | socorro_lpi 1.1 |
|---|---|---|---|---|
| Utilization (floorplan check) | 53.5% | 55.8% | 35.2% of the top region | 38.3% of the top region |
| Outline | 147.582 x 168.480 um, 24,865 um2 | 147.690 x 162.000 um, 23,926 um2 | 716.148 x 189.288 um, 135,558 um2 | 711.072 x 183.000 um, 130,126 um2 |
| Finished cells | 55,894 | 54,439 | 44,704 | 38,921 |
| Hold buffers | 1,557 | 221 | 7,635 | 1,081 |
| Port buffers | 3,729 | 3,721 | 11,308 | 11,309 |
| Other timing repair | 6,524 (5,569 rebuffers) | 6,578 (5,593 rebuffers) | 4,471 (3,229 slew buffers) | 5,302 (4,191 slew buffers) |
| Clock insertion, sign-off | 224 ps SS, 143.0 ps FF | 204.1 ps SS, 157.0 ps TT, 132.8 ps FF | 426.4 ps SS, 335.9 ps TT, 288.4 ps FF | 414.6 ps SS, 325.9 ps TT, 279.4 ps FF |
| Clock insertion, flow's extraction | 218.7 ps SS, 135.8 ps FF | 201.4 ps SS, 127.7 ps FF | 409.7 ps SS, 269.2 ps FF (own registers) | 398.4 ps SS, 261.0 ps FF (own registers) |
| Hold slack at FF, sign-off | +8.23 ps | +3.12 ps | +4.89 ps | +0.64 ps |
| Static IR drop, sign-off | VDD 0.94%, VSS 0.48% | VDD 0.72%, VSS 0.50% | VDD 1.81%, VSS 1.90% | VDD 1.58%, VSS 1.73% |
| Power at TT, sign-off | 69.69 mW | 69.34 mW | 335.47 mW strip, 56.70 mW own | 332.23 mW strip, 54.88 mW own |

Power by group at TT (sign-off's power check, `make power-groups`), in mW,
with the top's own power as the strip less four partitions:

| Group | lpi_part 1.0 | lpi_part 1.1 | top's own 1.0 | top's own 1.1 |
|---|---|---|---|---|
| clock tree | 4.583 | 4.538 | 3.072 | 3.364 |
| registers | 16.918 | 16.954 | 5.408 | 5.403 |
| combinational | 15.422 | 15.076 | 18.584 | 16.470 |
| SRAMs | 32.770 | 32.770 | 29.635 | 29.640 |
| total | 69.693 | 69.338 | 56.700 | 54.877 |
| leakage, of the total | 0.669 | 0.661 | 0.454 | 0.453 |

The top's clock tree draws 0.29 mW more than in 1.0, for the trunk pads and
the SRAMs' feed buffers that took its hold buffers from 7,635 to 1,081; its
combinational power fell by 2.1 mW, most of it in those hold buffers.

Release 1.0 is signed off (run 008, release commit 22e3149). Its design with
the locked bench is commit c12ecb9, whose RTL, constraints and flow equal
those of 22e3149, and whose full sign-off passed at both levels with the
bench of run 009 (`SIGNOFF PASS lpi_part`, 29 checks, and `SIGNOFF PASS
socorro_lpi`, 31 checks). `make signoff` in a checkout of c12ecb9 rebuilds
the 1.0 layouts.

## Targets and results

The table holds the specification's targets against the figures of the 1.1
layouts (the partition's of run 010, the top's of run 011, both rebuilt in
run 012 from commit 99c803b); the RTL is that of commit 9658a5f. Setup
is at the slow corner and hold at the fast corner. Each figure names the run
and the check that gave it; a row that still gives a 1.0 figure says so.

| Target | Specification | Measured, 1.1 | From |
|---|---|---|---|
| Main clock, setup at SS with OCV | 666.667 ps, 20 ps uncertainty | met at both levels in both modes (worst 0 ps, the lockup latches, which borrow) | `signoff` slack, runs 010 and 011 |
| Hold at FF | 8 ps uncertainty | partition +3.12 ps, top +0.64 ps, in both modes | `signoff` slack, runs 010 and 011 |
| Flat timing across both levels at SS, TT and FF | closes | closed in both modes at all three corners: worst setup 0 ps (lockup latches), worst hold +0.56 ps (func, FF), host bus +58.33 ps setup at SS | `scripts/flat_timing.py`, run 012 |
| Broadcast latency, staging read to farthest port pin | at most 7 cycles | 7 cycles (6 registers) to the core pins of `u_part3` | `scripts/broadcast_depth.py` on the final netlists, run 012 |
| Pass-through bus | exactly 4 cycles | 4 | bench `passthrough_cycles`, runs 010 and 011 |
| One 2 KB block to all 64 cores | 128 cycles | 128, also with replay | bench `block_cycles`, runs 010 and 011 |
| Mutants caught, all and control | at least 85% and 70% | partition 28 of 30 (93%) and 19 of 20 (95%), top 28 of 30 (93%) and 19 of 20 (95%) | `signoff` mutants, runs 010 and 011 |
| RTL coverage, lines and branches | 90% each | partition 100% and 100%, top 99.53% and 99.38% | `signoff` coverage, runs 010 and 011 |
| Port budgets and edges | as specified | in the SDC; pin sides pass | `signoff` sdc, `scripts/check_floorplan.py` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified | `signoff` routing, `scripts/check_floorplan.py` |
| Partition utilization | 56% (55.0 to 57.0) | 55.8% | `scripts/check_floorplan.py` on the final layout |
| Channels between partitions | at most 12 um | 6.102 um (7.358 um staging column to `u_part0`) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | partition 13.25%, top 11.50% | `scripts/slvt_share.py`, run 012 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition VDD 0.72%, VSS 0.50%; top VDD 1.58%, VSS 1.73%; sum of both levels VDD 2.30%, VSS 2.23% | `signoff` ir, runs 010 and 011; `make check-ir`, run 012 |
| Cells | at most 82,000 per partition and 33,000 at the top, synthesized | partition 40,702 synthesized, 54,439 finished; top 16,265 synthesized, 38,921 finished | `signoff` size, `scripts/cell_classes.py` |
| Die area | goals of 1.1: at most 23,926 um2 (partition) and 130,127 um2 (top) | 23,926 um2 and 130,126 um2 | `signoff` goals |
| Power at TT | each level's own below 1.0's (69.69 mW, 56.70 mW) | partition 69.34 mW; top's own 54.88 mW (strip 332.23 mW) | `signoff` power, goals, runs 010 and 011; `make power-groups` |
| Hold buffers at the top | at most 3,817 | 1,081 | `make repair-cells`, run 011 |
| SRAMs | 19 | 19 (4 in each partition, 3 at the top) | netlists |
| Scan | 16 chains through every level | 16 chains, each shifts at least 66,969 random bits after a flush | `scripts/scan_shift.py` on the final netlists, run 012 |

## Status

- **Signed off, release 1.1 (release commit 99c803b, run 012):** `SIGNOFF PASS` at both
  levels in sign-off (`lpi_part` 28 checks, `socorro_lpi` 30) and with the
  release bars (`lpi_part` 28, `socorro_lpi` 30), from a clean checkout
  whose layouts equal those of runs 010 and 011 byte for byte; after the
  disk filled, the top's sign-off and the own checks ran by their own make
  targets in that clone.
- **Closed:** the partition's whole sign-off with `--record` (run 010,
  `SIGNOFF PASS lpi_part`, 28 checks) and the top's (run 011, `SIGNOFF PASS
  socorro_lpi`, 30 checks); partition utilization 55.8% in the narrowed
  window of 55.0 to 57.0%; the top's hold buffers 1,081 (at most 3,817); the
  insertion of both levels below 1.0's at SS, TT and FF by sign-off; the
  partition's power 69.34 mW and the top's own 54.88 mW, each below 1.0's;
  the top's IR drop 1.58% (VDD) and 1.73% (VSS) within its 2% share, after
  the buffers that the repair at global route stacked in one channel were
  spread (run 011). The project's own checks in run 012 (`make own-checks`,
  `runs/excerpts/012_own_checks.txt`): broadcast depth 7 cycles; SLVT
  13.25% and 11.50%; the IR sum of both levels VDD 2.30%, VSS 2.23% (at
  most 3%); flat timing across both levels in both modes at SS, TT and FF
  (worst setup 0 ps at the lockup latches, worst hold +0.56 ps in func at
  FF, host bus +58.33 ps setup at SS); scan shift through all 16 chains;
  the floorplan checks of both levels; the bus plan regenerated from the
  1.1 layouts ([doc/bus_plan.rst](doc/bus_plan.rst)) and matched against
  the specification's table (`bus-compare`: 10 buses as planned).
- **CI:** `.ci/run` passed in a clean clone of commit 8c8dc8a with an empty
  HOME in 24 min 7 s, beside a clean build of the release; the routed
  layouts of both levels equalled the working build's byte for byte. The
  later commits change only documents and run records.
- **Open, with their figures:** the hold slack is thin at both levels: the
  partition +3.12 ps (1.0: +8.23) and the top +0.64 ps (1.0: +4.89), the
  top's on scan links inside the top region. The top's slew buffers rose
  from 3,229 to 4,191; 375 of the rise is on the host bus into `u_part0`,
  whose buffers must stand in the 5.2 um channel between the descriptor SRAM
  and the staging column (1.0: 10.2 um), and the rest (+457 in the top's own
  logic, +79 on the partitions' `bc_in_` pins) was not traced. A wider
  channel halved the bus's buffers in a trial but read a higher drop
  (run 011), and the floorplan was not changed. The top's clock tree draws
  0.29 mW more than in 1.0. Listed weaknesses of the bench stay as run 009
  left them: three mutants that act only from a power-up value, and one in
  the partition's mirror that only the partition bench catches, which a
  release run does not count. SRAM power and IR are estimates (typical-only
  views) and DRC is sampled (274 of 1,368 windows at the top).
- **RTL freeze:** the RTL is frozen at commit 9658a5f (specification,
  section 20) with LAG_DEPTH 5; release 1.1 changed no RTL.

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
| `make clock-report` | each level's clock tree by level and cell, insertion at SS and FF, port registers' offset from the mean and the hold budget of each port group |
| `make repair-cells` | hold cells of each level by port group and other repair cells by their root driver |
| `make port-buffers` | the top's port buffers by port group and place |
| `make power-groups` | power of both levels by group from sign-off, against release 1.0's |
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
