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

The picture is the routed strip of release 1.3 (the layouts of run 015,
built at commit 9978816), drawn by `make readme-picture` with the supply grid
hidden: the top's SRAMs and cells at the west end, the four partitions with
their mirror SRAMs, the channels between them and the band of rows along the
south edge. The partition alone is in
[doc/images/lpi_part.png](doc/images/lpi_part.png).

## Release 1.3

Release 1.3 is release 1.1's design with two changes, each a functional
ECO on the signed-off 1.1 databases (specification, section 21):

- **Exact credit error (partition).** A `core_credit` pulse that meets a
  full count (C = 8) in a cycle without a write is always dropped and sets
  the core's bit in `CREDIT_LO` or `CREDIT_HI` (and `ERROR[6]`), whatever
  follows (interface, section 6.2). In 1.1 such a pulse was counted against
  a write in one of the next two cycles. This is release 1.2's change.
- **AXI4 reset (top).** `m_axi_arvalid` and `m_axi_rready` fall as soon as
  `rst_n` falls and are 0 at every edge while it is low, as AMBA AXI4
  (section A3.1.2) asks of a master in reset (interface, section 11). In
  1.1 and 1.2 both stayed high at the first two edges of a reset, so an
  address waiting for `m_axi_arready` was still offered.

No pin, register, port budget or outline changes, and the hand-off views
keep 1.1's pins and pin map (integration notes, sections 1, 4, 10.4 and
11). The frozen RTL (9658a5f), the locked bench and the 1.1 flow are
unchanged, and make rebuilds the 1.1 layouts byte for byte (SHA-256 checked
against `eco/start_layouts.sha256`). The RTL, model and bench changes are
patches in `eco/` that make applies to a copy under `build/eco/src`. The
partition's stage (`flow/lpi_part_eco/eco.tcl`) replaces the credit terms
of the 16 ports between cuts at the port registers; the top's stage
(`flow/socorro_lpi_eco/eco.tcl`) puts one AND gate with `rst_n` in front of
each of the two output buffers. Both lock every start cell, hold the clock
nets' wires and reroute only the touched nets. The partition's attempts are
in [runs/013_credit_eco.rst](runs/013_credit_eco.rst), the top's ECO and
the working tree's sign-off of 1.3 in
[runs/015_axi_reset_eco.rst](runs/015_axi_reset_eco.rst), and the release
procedure in [runs/016_release_1_3.rst](runs/016_release_1_3.rst).

Release 1.3 is signed off at both levels. From a clean clone of the
release commit 5677d0f (run 016), `make signoff` rebuilt the 1.1 layouts
with run 012's SHA-256, applied the patches, ran both ECO stages (final
DEFs equal to run 015's) and gave `SIGNOFF PASS lpi_part-eco` (31 checks)
and `SIGNOFF PASS socorro_lpi-eco` (32 checks), with the project's own
checks and the bus plan passing; `make release` then gave SIGNOFF PASS at
both levels with `--release`, and `make views` passed its 17 load checks.

The ECOs' figures (sign-off's frozen check, the project's `route_changes.py`
and `eco_cells.py` against 1.1's final layouts; partition run 013, top run
015), with 1.1's beside them:

| Figure | lpi_part 1.1 | lpi_part 1.3 | socorro_lpi 1.1 | socorro_lpi 1.3 |
|---|---|---|---|---|
| Cells added, removed, resized, moved | | 752 (736 patch gates, 16 reset buffers), 653, 0, 0 | | 2 (AND2x2, RVT), 0, 0, 0 |
| Nets rerouted | | 1,863 by sign-off; 752 new, 653 removed, 147 with other pins, 312 moved aside; no clock net | | 5 by sign-off; 2 new, 3 with other pins, none moved aside; no clock net |
| Finished cells | 54,439 | 54,538 | 38,921 | 38,923 |
| Hold slack at FF, sign-off | +3.12 ps | +3.16 ps | +0.64 ps | +0.64 ps |
| Power at TT, sign-off | 69.338 mW | 69.349 mW | strip 332.231 mW | strip 332.276 mW |
| Wire length, sign-off | 594,152 um | 598,388 um | 559,120 um | 559,141 um |

Flat timing across both levels reads as on 1.2's layouts: hold at FF
+0.50 ps on the host bus into `u_part0` (1.1: +0.56 ps) and host-bus setup
+58.52 ps at SS (1.1: +58.33 ps). The path from `rst_n` to each handshake
output takes about 143 ps at SS against the 366.667 ps that the pin's
one-period bound leaves after the outputs' 300 ps budget.

Release 1.1 (release commit 99c803b, runs 010 to 012) and release 1.0
(release commit 22e3149, run 008) are signed off and stay buildable at
their commits. Release 1.2 (run 014) was signed off at the partition only,
and 1.3 carries its partition unchanged. `make signoff` in a checkout of
99c803b rebuilds 1.1, and in one of c12ecb9 (1.0's design with the locked
bench) rebuilds 1.0.

## Targets and results

The table holds the specification's targets against the figures of the 1.3
layouts (run 015, working tree at commit 9978816, whose layouts and sign-off
figures the release procedure of run 016 rebuilt from a clean clone of
5677d0f). The RTL is the frozen
RTL of commit 9658a5f with the patches of `eco/`. Setup is at the slow
corner and hold at the fast corner. Each figure names the run and the check
that gave it.

| Target | Specification | Measured, 1.3 | From |
|---|---|---|---|
| Main clock, setup at SS with OCV | 666.667 ps, 20 ps uncertainty | met at both levels in both modes (worst 0 ps, the lockup latches, which borrow) | `signoff` slack, run 015 |
| Hold at FF | 8 ps uncertainty | partition +3.16 ps, top +0.64 ps, in both modes | `signoff` slack, run 015 |
| Flat timing across both levels at SS, TT and FF | closes | closed in both modes at all three corners: worst setup 0 ps (lockup latches), worst hold +0.50 ps (func, FF), host bus +58.52 ps setup at SS | `scripts/flat_timing.py`, run 015 |
| AXI4 handshakes in reset | 0 at every edge while `rst_n` is low, from its fall | every reset case passes, also with an address waiting for `m_axi_arready`; the 1.2 RTL fails at edges 1 and 2 | bench, every run and `+test=reset`, run 015 |
| `rst_n` to `m_axi_arvalid`, `m_axi_rready` | at most 366.667 ps (one period less the 300 ps budget) | 143.3 and 140.5 ps at SS | the ECO stage's timer on extracted wires, run 015; `signoff` slack passes |
| Broadcast latency, staging read to farthest port pin | at most 7 cycles | 7 cycles (6 registers) to the core pins of `u_part3` | `scripts/broadcast_depth.py` on the final netlists, run 015 |
| Pass-through bus | exactly 4 cycles | 4 | bench `passthrough_cycles`, run 015 |
| One 2 KB block to all 64 cores | 128 cycles | 128, also with replay | bench `block_cycles`, run 015 |
| Exact credit error | a pulse at C = 8 with no write sets the core's bit, whatever follows | every credit case on every port of every partition passes; the 1.1 RTL fails the first case | bench `+test=credit` at both levels, runs 013 and 015 |
| Mutants caught, all and control | at least 85% and 70%, and as in 1.1 | top 28 of 30 and 19 of 20, partition 28 of 30 and 19 of 20, as 1.1; by the top's bench alone, which a release counts, the partition's are 26 of 30 (86.7%) and 19 of 20 | `signoff` mutants, runs 015 and 016 |
| RTL coverage, lines and branches | 90% each, and as in 1.1 | partition 100% and 100%, top 99.53% and 99.38% (as 1.1) | `signoff` coverage, run 015 |
| Port budgets and edges | as specified | in the SDC; pin sides pass | `signoff` sdc, `scripts/check_floorplan.py` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified | `signoff` routing, `scripts/check_floorplan.py` |
| Partition utilization | 56% (55.0 to 57.0) | 55.8% | `scripts/check_floorplan.py` on the ECO layout, run 015 |
| Channels between partitions | at most 12 um | 6.102 um (7.358 um staging column to `u_part0`), as 1.1 | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | partition 13.24%, top 11.50% | `scripts/slvt_share.py`, run 015 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition VDD 0.72%, VSS 0.50%; top VDD 1.58%, VSS 1.73%; sum VDD 2.30%, VSS 2.23% | `signoff` ir, `scripts/ir_budget.py`, run 015 |
| Cells | at most 82,000 per partition and 33,000 at the top, synthesized | partition 40,732 synthesized, 54,538 finished; top 16,244 synthesized, 38,923 finished | `signoff` size, runs 013 and 015 |
| Die area | at most 23,926 um2 (partition) and 130,127 um2 (top), as 1.1 | 23,926 um2 and 130,126 um2 | `signoff` goals, run 015 |
| Power at TT | partition within 0.5% of 1.1's 69.34 mW; strip at most 333.5 mW, top's own logic at most 25.8 mW | partition 69.349 mW; strip 332.276 mW, own logic 25.239 mW | `signoff` power and goals, run 015 |
| Hold buffers at the top | at most 3,817 | 1,081, as 1.1 | `make repair-cells` on 1.1; the top's ECO adds none |
| SRAMs | 19 | 19 (4 in each partition, 3 at the top) | netlists |
| Scan | 16 chains through every level | 16 chains, each shifts at least 66,969 random bits after a flush (the chains are 1.1's) | `scripts/scan_shift.py` on the final netlists, run 015 |
| DRC | no class of error beyond a stock block's | partition: sign-off's draw and four more (`--seed` 1 to 4, run 013, on the layout that 1.3 keeps), each 51 of 255 windows, 0 judged markers; top: sign-off's draw and four more (`--seed` 1 to 4, run 015), each 274 of 1,368 windows, 0 judged markers | `signoff` drc, runs 013 and 015 |

## Status

- **Signed off:** release 1.3, release commit 5677d0f (run 016):
  `SIGNOFF PASS lpi_part-eco` (31 checks) and `SIGNOFF PASS socorro_lpi-eco`
  (32 checks) in `make signoff`, and both again with `--release`
  (`runs/excerpts/016_*`). Later commits change only documents and run
  records. Releases 1.1 (99c803b) and 1.0 (22e3149) stay signed off.
- **Closed on the 1.3 layouts (run 015):** both ECO stages keep every start
  cell in place and every clock wire as it was (sign-off's frozen check at
  both levels: pins, pin order, outline, placement and clock tree; the
  partition's 653 removed cells are exactly the swept gates, the top
  removes none); flat timing in both modes at SS, TT and FF; broadcast
  depth 7; SLVT 13.24% and 11.50%; IR sum VDD 2.30%, VSS 2.23%; scan shift
  through all 16 chains; equivalence of both ECO layouts with the patched
  RTL (sign-off's equiv and rtl checks, and the project's own proofs,
  `make equiv-lpi_part_eco` and `make equiv-socorro_lpi_eco`); the patched
  bench at both levels, which fails on the 1.2 RTL in the reset run and on
  the 1.1 RTL in the credit run; the partition's surviving mutant of 1.2,
  caught by the bench's replay pace case; the hand-off views with their 17
  load checks; the bus plan generated from the release layouts (run 016,
  commit 5677d0f) and held to the specification's table; the top's four
  extra DRC draws.
- **CI:** `.ci/run` passed in a clean clone of commit 02ed738 with an empty
  HOME, in 14 min 26 s (and of 9978816 in 21 min 25 s, beside sign-off
  runs). It runs the
  patched design's bench, coverage and mutants, both levels through detailed
  routing, both ECO stages with their wiring checks, and the equivalence of
  both ECO layouts with the patched RTL. It leaves to `make signoff` the
  1.1 layouts' GDS, the ECOs' GDS, the top's views and every sign-off run but
  the bench's.
- **Open, with their figures:**
  - DRC is sampled: sign-off draws a fifth of the windows, and each level
    took four more draws (`--seed` 1 to 4; partition run 013 on the layout
    that 1.3 keeps, top run 015), all without a judged marker.
  - Hold margins stay thin: partition +3.16 ps, top +0.64 ps, flat +0.50 ps
    (1.1: +3.12, +0.64, +0.56).
  - The top's ECO stage reads setup misses of up to 9.23 ps on three
    `core_wvalid` outputs with its own timer, where sign-off's slack check
    and flat timing pass (flat: +37.73 ps); not traced further. The core
    ports' flat setup slack has been 21.8 to 39.6 ps lower than in 1.1's bus
    plan since the partition's credit ECO (`u_part0`: 37.73 against
    77.32 ps at SS); the cause within the ECO was not traced.
  - Mutants: two of each level's 30 and one of each level's 20 control
    mutants survive, all in the replay scheduler (run 015). Bench
    weaknesses as run 009 left them. SRAM power and IR are estimates
    (typical-only views).
- **RTL freeze:** `rtl/` is frozen at commit 9658a5f (specification,
  section 20); the RTL changes of releases 1.2 and 1.3 are the patches in
  `eco/`, applied to a copy by make.

The records of every run that decided something, failed ones too, are in
[runs/](runs/runs.rst); the recorded sign-off figures are in
`runs/signoff.csv`.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the reference model's tests as frozen and as patched, the patched design's bench, coverage and mutants, both levels through detailed routing, both ECO stages, flow and floorplan checks, early sign-off, equivalence of the last netlists and of both ECO layouts with their RTL |
| `make model` | Murphi models of the replay rules and the slot life cycle (outside CI, about 3 minutes) |
| `make survivor-probe` | every bench run with counters for the states that the surviving mutants need (outside CI, under a minute) |
| `make flat-timing` | flat timing of the top with its partitions, both modes at SS, TT and FF, after `make signoff` (about 25 minutes) |
| `make clock-report` | each level's clock tree by level and cell, insertion at SS and FF, port registers' offset from the mean and the hold budget of each port group |
| `make repair-cells` | hold cells of each level by port group and other repair cells by their root driver |
| `make port-buffers` | the top's port buffers by port group and place |
| `make power-groups` | power of both levels by group from sign-off, against release 1.0's |
| `make layout` | both levels to GDS |
| `make views` | hand-off views of release 1.3 in `build/handoff`, each checked to load |
| `make signoff` | both levels of 1.1 from a clean build to GDS, both ECOs and the partition's views, `signoff run` on each ECO configuration, the project's own checks, and the bus plan from the ECO layouts |
| `make release` | after `make signoff`: `signoff run --release` on each ECO configuration, into `build/release` |
| `make drc-draws` | after `make signoff`: four more draws of each level's sampled DRC, each in its own folder |
| `make eco-cells` | cells that each ECO added and removed, by function and flavour |
| `make equiv-lpi_part_eco`, `make equiv-socorro_lpi_eco` | the project's own proof of each ECO layout against the patched RTL |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and view scripts by level; `lpi_part_eco/` the credit ECO, `socorro_lpi_eco/` the AXI4 reset ECO |
| `eco/` | the patches of the RTL, bench and model of releases 1.2 and 1.3, and the SHA-256 of the 1.1 start layouts |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the list of open items (empty) |
| `runs/` | table of runs, a record of each, excerpts, drop maps and cell tables |
| `tests/` | reference-model tests; `cases/` holds the bad inputs each own check is seen to fail on; `survivors/` the survivor probe and the kit cells' behaviour for it |
