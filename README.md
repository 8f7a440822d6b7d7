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

The picture is the routed strip of release 1.2 (the layouts of run 013,
built at commit 0a70141), drawn by `make readme-picture` with the supply grid
hidden: the top's SRAMs and cells at the west end, the four partitions with
their mirror SRAMs, the channels between them and the band of rows along the
south edge. The partition alone is in
[doc/images/lpi_part.png](doc/images/lpi_part.png).

## Release 1.2

Release 1.2 makes the credit error exact. In release 1.1 and earlier, a
`core_credit` pulse that met a full count (C = 8) in a cycle without a write
was counted against a write in one of the next two cycles and set no
`CREDIT` bit, so a core that returned one credit too many was flagged only
when the traffic allowed. In 1.2 such a pulse is always dropped and sets the
core's bit in `CREDIT_LO` or `CREDIT_HI` (and `ERROR[6]`), whatever follows,
and the count after it and a later write is 7 (interface, section 6.2). No
pin, register, timing, port budget or outline changes, and the hand-off
views keep 1.1's pins and pin map (integration notes, sections 1, 10.4 and
11).

The change is a functional ECO of the partition on the signed-off 1.1
databases (specification, section 21). The frozen RTL (9658a5f), the locked
bench and the 1.1 flow are unchanged, and make rebuilds the 1.1 layouts byte
for byte (SHA-256 checked against `eco/start_layouts.sha256`). The RTL,
model and bench changes are patches in `eco/` that make applies to a copy
under `build/eco/src`. The ECO stage (`flow/lpi_part_eco/eco.tcl`) replaces
the credit terms of the 16 ports on the partition's 1.1 final database
between cuts at the port registers, the D pin of `core_wvalid` and the reset
tree, places the new cells with every start cell locked, repairs only the
new nets, holds the clock nets' wires and reroutes the touched nets. The
top's database is 1.1's; only its GDS, which holds the partitions', and its
timing views are made again. The attempts and their figures are in
[runs/013_credit_eco.rst](runs/013_credit_eco.rst), the release procedure in
[runs/014_release_1_2.rst](runs/014_release_1_2.rst).

Release 1.2 is not signed off at the top. From a clean clone of the
release commit a1f5600 (run 014), `make signoff` rebuilt the 1.1 layouts
with run 012's SHA-256, applied the patches, ran the ECO stage and gave
`SIGNOFF PASS lpi_part-eco` (31 checks, with `record` against
`runs/signoff.csv`). The top's sign-off was still running when this session
ended, and `make release` was not reached. The top cannot read PASS in any
case while sign-off's frozen check stops on its unchanged layout (a `tool:`
row in `signoff/pending`, see Status). In the working tree (run 013) the
top's ECO configuration passed every check in one full run, on the bench as
frozen, but frozen, levels and record, and on the final patches with
`--record` passed the bench, coverage, timing, power, area and goal checks;
levels, which asks for a full partition run on the same GDS, has not passed
for the top yet.

The ECO's figures on the partition (run 013; sign-off's frozen check and the
project's `route_changes.py` and `eco_cells.py` against 1.1's final layout),
with 1.1's beside them:

| Figure | lpi_part 1.1 | lpi_part 1.2 |
|---|---|---|
| Cells added, removed, resized, moved | | 752 (736 patch gates, 16 reset buffers), 653, 0, 0 |
| Cells added by flavour | | RVT 646, LVT 96, SLVT 10 |
| Nets rerouted | | 1,863 by sign-off; 752 new, 653 removed, 147 with other pins and 312 moved aside by `route_changes.py`; no clock net |
| Finished cells | 54,439 | 54,538 |
| Cell area, utilization | 9,474.7 um2, 55.8% | 9,486.5 um2, 55.8% |
| Hold slack at FF, sign-off | +3.12 ps | +3.16 ps |
| Power at TT, sign-off | 69.338 mW | 69.349 mW (+0.016%) |
| Wire length, sign-off | 594,152 um | 598,388 um |
| Flat hold at FF, host bus into `u_part0` | +0.56 ps | +0.50 ps |
| Flat setup at SS, host bus | +58.33 ps | +58.52 ps |

At the top, the netlist, placement, pins, outline and clock tree are 1.1's
file for file, the hold slack at FF stays +0.64 ps, and the strip's power at
TT is 332.275 mW as sign-off sums it (1.1: 332.231 mW), with the top's own
54.878 mW unchanged.

Release 1.1 (release commit 99c803b, runs 010 to 012) is signed off and
stays buildable at its commit; it laid out the frozen RTL again at the
specification's 56% utilization, cut the top's hold buffers from 7,635 to
1,081 and took each level's power below release 1.0's. Release 1.0 (release
commit 22e3149, run 008) is signed off too, and its design with the locked
bench is commit c12ecb9, whose full sign-off passed at both levels in
run 009. `make signoff` in a checkout of 99c803b rebuilds 1.1, and in one of
c12ecb9 rebuilds 1.0.

## Targets and results

The table holds the specification's targets against the figures of the 1.2
layouts (run 013, working tree at commit a1f5600, whose layouts the release
procedure of run 014 rebuilds from a clean clone). The RTL is the frozen
RTL of commit 9658a5f with ``eco/lpi_core_port.patch``. Setup is at the slow
corner and hold at the fast corner. Each figure names the run and the check
that gave it.

| Target | Specification | Measured, 1.2 | From |
|---|---|---|---|
| Main clock, setup at SS with OCV | 666.667 ps, 20 ps uncertainty | met at both levels in both modes (worst 0 ps, the lockup latches, which borrow) | `signoff` slack, run 013 |
| Hold at FF | 8 ps uncertainty | partition +3.16 ps (1.1: +3.12), top +0.64 ps (1.1: +0.64), in both modes | `signoff` slack, run 013 |
| Flat timing across both levels at SS, TT and FF | closes | closed in both modes at all three corners: worst setup 0 ps (lockup latches), worst hold +0.50 ps (func, FF; 1.1: +0.56), host bus +58.52 ps setup at SS | `scripts/flat_timing.py`, run 013 |
| Broadcast latency, staging read to farthest port pin | at most 7 cycles | 7 cycles (6 registers) to the core pins of `u_part3` | `scripts/broadcast_depth.py` on the final netlists, run 013 |
| Pass-through bus | exactly 4 cycles | 4 | bench `passthrough_cycles`, run 013 |
| One 2 KB block to all 64 cores | 128 cycles | 128, also with replay | bench `block_cycles`, run 013 |
| Exact credit error | a pulse at C = 8 with no write sets the core's bit, whatever follows | every credit case on every port of every partition passes; the 1.1 RTL fails the first case | bench `+test=credit` at both levels, run 013 |
| Mutants caught, all and control | at least 85% and 70%, and as in 1.1 | top 28 of 30 and 19 of 20 (as 1.1, run 013); partition 27 of 30 (90%) and 19 of 20 (1.1: 28 of 30; runs 013 and 014) | `signoff` mutants |
| RTL coverage, lines and branches | 90% each, and as in 1.1 | partition 100% and 100%, top 99.53% and 99.38% (as 1.1) | `signoff` coverage, run 013 |
| Port budgets and edges | as specified | in the SDC; pin sides pass | `signoff` sdc, `scripts/check_floorplan.py` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified | `signoff` routing, `scripts/check_floorplan.py` |
| Partition utilization | 56% (55.0 to 57.0) | 55.8% | `scripts/check_floorplan.py` on the ECO layout, run 013 |
| Channels between partitions | at most 12 um | 6.102 um (7.358 um staging column to `u_part0`), as 1.1 | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | partition 13.24%, top 11.50% | `scripts/slvt_share.py`, run 013 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition VDD 0.72%, VSS 0.50% (run 014); top VDD 1.58%, VSS 1.73% (run 013); sum VDD 2.30%, VSS 2.23% | `signoff` ir, runs 013 and 014 |
| Cells | at most 82,000 per partition and 33,000 at the top, synthesized | partition 40,732 synthesized, 54,538 finished; top 16,265 synthesized, 38,921 finished | `signoff` size, run 013 |
| Die area | at most 23,926 um2 (partition) and 130,127 um2 (top), as 1.1 | 23,926 um2 and 130,126 um2 | `signoff` goals, run 013 |
| Power at TT | partition within 0.5% of 1.1's 69.34 mW; strip at most 333.5 mW, top's own logic at most 25.8 mW | partition 69.349 mW; strip 332.275 mW, own logic 25.238 mW | `signoff` power and goals, run 013 |
| Hold buffers at the top | at most 3,817 | 1,081, as 1.1 | top unchanged |
| SRAMs | 19 | 19 (4 in each partition, 3 at the top) | netlists |
| Scan | 16 chains through every level | 16 chains, each shifts at least 66,969 random bits after a flush (the chains are 1.1's) | `scripts/scan_shift.py` on the final netlists, run 013 |
| DRC | no class of error beyond a stock block's | partition: sign-off's draw and four more (`--seed` 1 to 4), each 51 of 255 windows, 0 judged markers; top: sign-off's draw of 274 of 1,368 windows without a judged marker (run 013); two more draws (`--seed` 1 and 2) were still running when the session ended, and seeds 3 and 4 were not run | `signoff` drc, run 013 |

## Status

- **Signed off:** the partition's ECO configuration, `SIGNOFF PASS
  lpi_part-eco` (31 checks) in `make signoff` from a clean clone of the
  release commit a1f5600 (run 014, `runs/excerpts/014_lpi_part_eco_signoff.txt`).
  The top is not signed off (below). Release 1.1 (99c803b) and 1.0
  (22e3149) stay signed off.

- **Closed on the 1.2 layouts (run 013):** the ECO stage keeps every start
  cell in place and every clock wire as it was (sign-off's frozen check on
  the partition: pins, pin order, outline, placement and clock tree without
  a change, the 653 removed cells exactly the swept gates); sign-off's
  checks of the partition's ECO configuration passed in two runs (all but
  the grid and record in the first, whose fillers had open supply pins;
  the grid, frozen, bench, coverage, timing, power and goals again on the
  final stage and patches, with `--record`), and all 31 in run 014; the
  top's checks passed but frozen (below), levels (which needs the
  partition's full run on the same GDS) and goals on frozen figures (since
  removed), and the bench, coverage, timing, power, area and goal checks
  again on the final patches with `--record`; flat timing in both modes at SS, TT and FF (worst
  hold +0.50 ps in func at FF; host bus +58.52 ps setup at SS); broadcast
  depth 7; SLVT 13.24% and 11.50%; the partition's four extra DRC draws
  without a judged marker; equivalence of the ECO layout with the patched
  RTL (sign-off's equiv and rtl checks, and the project's own proof,
  `make equiv-lpi_part_eco`); the patched bench at both levels, which fails
  on the 1.1 RTL at its first credit case.
- **CI:** `.ci/run` passed in a clean clone of commit 7711fef with an empty
  HOME, in 38 min 37 s on a machine shared with sign-off runs, so that time
  is no measure of CI's own; release 1.1's CI took 24 min 7 s alone.
  CI now runs the patched design's bench, coverage and mutants, both levels
  through detailed routing, the partition's ECO stage with its wiring
  check, and the equivalence of the ECO layout with the patched RTL. It
  leaves to `make signoff` the 1.1 layouts' finish and GDS, the SHA-256 of
  the top's start layout, the ECO's GDS and views, the top's GDS and every
  sign-off run but the bench's.
- **Open, with their figures:**
  - Sign-off's frozen check cannot judge the top: it stops with
    "frozen.start is the final layout itself" because the top's final DEF
    is byte for byte release 1.1's, which is the ECO's intent. The row stands
    in `signoff/pending` with a `tool:` reason, so the top's sign-off reads
    SIGNOFF OPEN rather than PASS, and its release run cannot pass while
    the row stands. Make's `eco_top_unchanged` check stands in: the top's
    final DEF, netlist and synthesized netlist equal release 1.1's files,
    whose SHA-256 make checks against run 012's.
  - Partition mutants 27 of 30 against 1.1's 28 of 30 (control 19 of 20 as
    1.1), in runs 013 and 014: the new survivor, `level_if_write[1]` stuck
    at 0 in the patched port, by reading of the RTL acts only on the
    replay's pace, which no check of the bench times (run 013, section 4).
  - DRC at the top: sign-off samples a fifth of the windows. Of the four
    extra draws planned for each level, the top's seeds 1 and 2 were still
    running when the session ended and seeds 3 and 4 were not run. The
    partition's four extra draws found no judged marker.
  - Hold margins stay thin: partition +3.16 ps, top +0.64 ps, flat +0.50 ps
    (1.1: +3.12, +0.64, +0.56). The top's slew buffers (4,191) and clock
    tree power stand as 1.1 left them. Bench weaknesses as run 009 left
    them. SRAM power and IR are estimates (typical-only views), and DRC is
    sampled.
- **RTL freeze:** `rtl/` is frozen at commit 9658a5f (specification,
  section 20); release 1.2's RTL change is the patch in `eco/`, applied to a
  copy by make.

The records of every run that decided something, failed ones too, are in
[runs/](runs/runs.rst); the recorded sign-off figures are in
`runs/signoff.csv`.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the reference model's tests as frozen and as patched, the patched design's bench, coverage and mutants, both levels through detailed routing, the partition's credit ECO, flow and floorplan checks, early sign-off, equivalence of the last netlists and of the ECO layout with their RTL |
| `make model` | Murphi models of the replay rules and the slot life cycle (outside CI, about 3 minutes) |
| `make survivor-probe` | every bench run with counters for the states that the surviving mutants need (outside CI, under a minute) |
| `make flat-timing` | flat timing of the top with its partitions, both modes at SS, TT and FF, after `make signoff` (about 25 minutes) |
| `make clock-report` | each level's clock tree by level and cell, insertion at SS and FF, port registers' offset from the mean and the hold budget of each port group |
| `make repair-cells` | hold cells of each level by port group and other repair cells by their root driver |
| `make port-buffers` | the top's port buffers by port group and place |
| `make power-groups` | power of both levels by group from sign-off, against release 1.0's |
| `make layout` | both levels to GDS |
| `make views` | hand-off views of release 1.2 in `build/handoff`, each checked to load |
| `make signoff` | both levels of 1.1 from a clean build to GDS, the credit ECO and its views, `signoff run` on each ECO configuration, the project's own checks, and the bus plan from the ECO layouts |
| `make release` | after `make signoff`: `signoff run --release` on each ECO configuration, into `build/release` |
| `make drc-draws` | after `make signoff`: four more draws of each level's sampled DRC, each in its own folder |
| `make eco-cells` | cells that the ECO added and removed, by function and flavour |
| `make equiv-lpi_part_eco` | the project's own proof of the ECO layout against the patched RTL |

Tools the project needs: the `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off); OpenROAD and OpenSTA; KLayout with
its Python module; Verilator; Python 3.11 with pytest; GNU patch; rumur for `make model`;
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and view scripts by level; `lpi_part_eco/` the credit ECO |
| `eco/` | release 1.2's patches of the RTL, bench and model, and the SHA-256 of the 1.1 start layouts |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the list of open items |
| `runs/` | table of runs, a record of each, excerpts, drop maps and cell tables |
| `tests/` | reference-model tests; `cases/` holds the bad inputs each own check is seen to fail on; `survivors/` the survivor probe and the kit cells' behaviour for it |
