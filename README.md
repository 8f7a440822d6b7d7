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

The picture is the routed top level of run 005, drawn by
`make readme-picture` (`flow/socorro_lpi/picture.tcl`).

## Targets and results

The table holds the specification's targets against the figures measured on
the layouts of run 005 ([runs/005_first_signoff.rst](runs/005_first_signoff.rst)),
built from commit COMMIT. Timing is at the slow corner for setup and the fast
corner for hold. Figures marked (flow) come from the layout flow's own timing,
the others from `signoff` or from the project's own checks named in the table.

TARGETS

## Status

STATUS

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
