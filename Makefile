# ============================================================================
# Makefile : build, test, layout and sign-off of Socorro-LPI
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/socorro_lpi.mk
include flow/views.mk
include flow/eco.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/ci.mk

LEVELS := lpi_part socorro_lpi

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "make test       what CI runs: model tests, bench and mutants of release 1.3, both levels to detailed"
	@echo "                routing, the partition's credit ECO and the top's AXI reset ECO, flow and floorplan"
	@echo "                checks, early sign-off and equivalence"
	@echo "make model      Murphi models of the replay rules and slot life cycle (outside CI)"
	@echo "make survivor-probe  bench runs with counters for the states the surviving mutants need (outside CI)"
	@echo "make clock-report  clock tree, insertion and port register spread of both levels at SS and FF"
	@echo "make repair-cells  hold and repair buffers of both final netlists by cause (outside CI)"
	@echo "make power-groups  power of both levels by group from sign-off, release 1.0 against the last sign-off"
	@echo "make layout     both levels to GDS"
	@echo "make views      hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff    both levels of 1.1 from a clean build to GDS, the ECOs of 1.3, sign-off of both"
	@echo "                ECO configurations and the project's own checks"
	@echo "make release    after make signoff: the release bars on both ECO configurations"
	@echo "make drc-draws  after make signoff: four more draws of each level's sampled DRC"

# ---------------------------------------------------------------- reference model
# The model's tests as frozen, and as patched for release 1.3.
.PHONY: model-tests model-tests-eco
model-tests:
	python3 -m pytest -q tests

model-tests-eco: eco-sources
	cd $(eco_src) && python3 -m pytest -q -p no:cacheprovider tests

# ---------------------------------------------------------------- bench
# The bench of release 1.3: the patched RTL with the patched testbench, on the
# ECO configurations, whose lock check also covers the frozen bench.
.PHONY: bench mutants coverage
bench: eco-sources
	signoff run signoff/lpi_part_eco.toml --only lock,design,bench --out build/checks/lpi_part_bench
	signoff run signoff/socorro_lpi_eco.toml --only lock,design,bench,coverage --out build/checks/socorro_lpi_bench

mutants: eco-sources
	signoff run signoff/socorro_lpi_eco.toml --only mutants --out build/checks/socorro_lpi_mutants

coverage: eco-sources
	signoff run signoff/socorro_lpi_eco.toml --only coverage --out build/checks/socorro_lpi_coverage

# ---------------------------------------------------------------- layout
# CI takes both levels through detailed routing; a full build goes on to GDS.
.PHONY: route layout
route: build/lpi_part/route.def build/socorro_lpi/route.def

layout: lpi_part-layout socorro_lpi-layout

# ---------------------------------------------------------------- CI
.PHONY: test flow-checks early equiv
flow-checks: flow-check-lpi_part flow-check-socorro_lpi check-floorplan

early: early-lpi_part early-socorro_lpi

equiv: equiv-lpi_part equiv-socorro_lpi

# The mutants take longer than both benches together, so they run beside them.
# The patched sources are made first, since all three read them. The
# partition's ECO stage runs on its final database, which the top's route
# needs, and the top's ECO on the top's final database with the ECO
# partition's views.
test:
	$(MAKE) eco-sources
	$(MAKE) -j 4 model-tests model-tests-eco bench mutants
	$(MAKE) route
	$(MAKE) eco-partition
	$(MAKE) -j 3 eco-views
	$(MAKE) eco-top
	$(MAKE) -j 3 flow-checks early equiv equiv-lpi_part_eco equiv-socorro_lpi_eco

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and the SDC
# of each mode of both levels, gathered under build/handoff and each checked
# to load (flow/views.mk).
.PHONY: views
views: $(handoff_targets)
	@echo "views: $(words $(filter %.txt,$(handoff_targets))) checks passed, hand-off in $(HANDOFF)"

# ---------------------------------------------------------------- sign-off
# Release 1.3: from a clean build, both levels of release 1.1 to GDS, then
# the ECOs on their databases, the sign-off of both ECO configurations
# (the partition's first, since the top's reads it) and the project's own
# checks on the ECO layouts.
.PHONY: signoff signoff-lpi_part signoff-socorro_lpi signoff-lpi_part_eco signoff-socorro_lpi_eco own-checks
signoff:
	rm -rf build/lpi_part build/socorro_lpi build/signoff build/flat build/eco build/lpi_part_eco build/socorro_lpi_eco
	$(MAKE) layout lpi_part-views
	$(MAKE) eco-layout eco-views
	$(MAKE) signoff-lpi_part_eco
	$(MAKE) signoff-socorro_lpi_eco
	$(MAKE) own-checks

signoff-lpi_part_eco:
	signoff run signoff/lpi_part_eco.toml -j 12

signoff-socorro_lpi_eco:
	signoff run signoff/socorro_lpi_eco.toml -j 12

# Release 1.1's configurations judge its layouts before the ECO.
signoff-lpi_part:
	signoff run signoff/lpi_part.toml -j 8

signoff-socorro_lpi:
	signoff run signoff/socorro_lpi.toml -j 8

# The bus plan is generated from the layouts just signed off, under the run
# number of their record in runs/ and the commit checked out, and is then
# held to the specification's table.
SIGNOFF_RUN ?= 016

# After make signoff, the release bars on each ECO configuration. A release
# run compares its figures with runs/signoff.csv and cannot record them. Each
# run writes to a folder of its own, so that the sign-off reports that the
# own checks read stay as they are.
RELEASE_OUT ?= build/release
.PHONY: release release-lpi_part_eco release-socorro_lpi_eco
release: release-lpi_part_eco release-socorro_lpi_eco

release-lpi_part_eco:
	signoff run signoff/lpi_part_eco.toml --release -j 12 --out $(RELEASE_OUT)/lpi_part_eco

release-socorro_lpi_eco:
	signoff run signoff/socorro_lpi_eco.toml --release -j 12 --out $(RELEASE_OUT)/socorro_lpi_eco

# ---------------------------------------------------------------- extra DRC draws
# Sign-off's drc check samples a fifth of the windows. On the release 1.3
# layouts each level's check is drawn four more times, each in a folder of
# its own.
DRC_SEEDS ?= 1 2 3 4
.PHONY: drc-draws
drc-draws: $(foreach seed,$(DRC_SEEDS),drc-draw-lpi_part_eco-$(seed) drc-draw-socorro_lpi_eco-$(seed))

drc-draw-%:
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml --only drc --seed $(lastword $(subst -, ,$*)) -j 4 \
	  --out build/drc_draws/$*

own-checks: check-depth check-slvt check-ir flat-timing scan-shift check-floorplan
	$(MAKE) bus-plan BUS_PLAN_RUN=$(SIGNOFF_RUN) BUS_PLAN_COMMIT=$$(git rev-parse --short HEAD)
	$(MAKE) bus-compare

# ---------------------------------------------------------------- README picture
# The small pictures in the README, from the release 1.3 layouts. The top's
# picture draws the partition's cells inside each partition.
.PHONY: readme-picture
readme-picture: build/socorro_lpi_eco/final.def build/lpi_part_eco/views/lpi_part.lef build/lpi_part_eco/final.def
	@mkdir -p doc/images
	PICTURE_DEF=build/socorro_lpi_eco/final.def PICTURE_BLOCK_LEF=build/lpi_part_eco/views/lpi_part.lef \
	  PICTURE_BLOCK_DEF=build/lpi_part_eco/final.def PICTURE_IMAGE=doc/images/socorro_lpi.png PICTURE_WIDTH=1000 \
	  $(PICTURE) flow/socorro_lpi/picture.tcl > build/socorro_lpi_eco/readme_picture.log 2>&1
	PICTURE_DEF=build/lpi_part_eco/final.def PICTURE_IMAGE=doc/images/lpi_part.png PICTURE_WIDTH=1000 \
	  $(PICTURE) flow/common/picture.tcl > build/lpi_part_eco/readme_picture.log 2>&1
