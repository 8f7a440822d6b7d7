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
include model/murphi/model.mk
include scripts/checks.mk
include scripts/ci.mk

LEVELS := lpi_part socorro_lpi

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "make test       what CI runs: model tests, bench and mutants, both levels to detailed routing,"
	@echo "                flow and floorplan checks, early sign-off and equivalence"
	@echo "make model      Murphi models of the replay rules and slot life cycle (outside CI)"
	@echo "make survivor-probe  bench runs with counters for the states the surviving mutants need (outside CI)"
	@echo "make clock-report  clock tree, insertion and port register spread of both levels at SS and FF"
	@echo "make repair-cells  hold and repair buffers of both final netlists by cause (outside CI)"
	@echo "make power-groups  power of both levels by group from sign-off, release 1.0 against the last sign-off"
	@echo "make layout     both levels to GDS"
	@echo "make views      hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff    both levels from a clean build to GDS, sign-off and the project's own checks"
	@echo "make release    after make signoff: the release bars on both levels"

# ---------------------------------------------------------------- reference model
.PHONY: model-tests
model-tests:
	python3 -m pytest -q tests

# ---------------------------------------------------------------- bench
.PHONY: bench mutants coverage
bench:
	signoff run signoff/lpi_part.toml --only lock,design,bench --out build/checks/lpi_part_bench
	signoff run signoff/socorro_lpi.toml --only lock,design,bench,coverage --out build/checks/socorro_lpi_bench

mutants:
	signoff run signoff/socorro_lpi.toml --only mutants --out build/checks/socorro_lpi_mutants

coverage:
	signoff run signoff/socorro_lpi.toml --only coverage --out build/checks/socorro_lpi_coverage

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
test:
	$(MAKE) -j 3 model-tests bench mutants
	$(MAKE) route
	$(MAKE) flow-checks early equiv

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and the SDC
# of each mode of both levels, gathered under build/handoff and each checked
# to load (flow/views.mk).
.PHONY: views
views: $(handoff_targets)
	@echo "views: $(words $(filter %.txt,$(handoff_targets))) checks passed, hand-off in $(HANDOFF)"

# ---------------------------------------------------------------- sign-off
# From a clean build: both levels to GDS, the partition's sign-off, then the
# top's (which needs the partition's), then the project's own checks.
.PHONY: signoff signoff-lpi_part signoff-socorro_lpi own-checks
signoff:
	rm -rf build/lpi_part build/socorro_lpi build/signoff build/flat
	$(MAKE) layout lpi_part-views
	$(MAKE) signoff-lpi_part
	$(MAKE) signoff-socorro_lpi
	$(MAKE) own-checks

signoff-lpi_part:
	signoff run signoff/lpi_part.toml -j 8

signoff-socorro_lpi:
	signoff run signoff/socorro_lpi.toml -j 8

# The bus plan is generated from the layouts just signed off, under the run
# number of their record in runs/ and the commit checked out, and is then
# held to the specification's table.
SIGNOFF_RUN ?= 012

# Release 1.0: after make signoff, the release bars on each level. A release
# run compares its figures with runs/signoff.csv and cannot record them. Each
# run writes to a folder of its own, so that the sign-off reports that the
# own checks read stay as they are.
RELEASE_OUT ?= build/release
.PHONY: release release-lpi_part release-socorro_lpi
release: release-lpi_part release-socorro_lpi

release-lpi_part:
	signoff run signoff/lpi_part.toml --release -j 4 --out $(RELEASE_OUT)/lpi_part

release-socorro_lpi:
	signoff run signoff/socorro_lpi.toml --release -j 8 --out $(RELEASE_OUT)/socorro_lpi

own-checks: check-depth check-slvt check-ir flat-timing scan-shift check-floorplan
	$(MAKE) bus-plan BUS_PLAN_RUN=$(SIGNOFF_RUN) BUS_PLAN_COMMIT=$$(git rev-parse --short HEAD)
	$(MAKE) bus-compare

# ---------------------------------------------------------------- README picture
# The small pictures in the README, from the final layouts. The top's picture
# draws the partition's cells inside each partition.
.PHONY: readme-picture
readme-picture: build/socorro_lpi/final.def build/lpi_part/views/lpi_part.lef build/lpi_part/final.def
	@mkdir -p doc/images
	PICTURE_DEF=build/socorro_lpi/final.def PICTURE_BLOCK_LEF=build/lpi_part/views/lpi_part.lef \
	  PICTURE_BLOCK_DEF=build/lpi_part/final.def PICTURE_IMAGE=doc/images/socorro_lpi.png PICTURE_WIDTH=1000 \
	  $(PICTURE) flow/socorro_lpi/picture.tcl > build/socorro_lpi/readme_picture.log 2>&1
	PICTURE_DEF=build/lpi_part/final.def PICTURE_IMAGE=doc/images/lpi_part.png PICTURE_WIDTH=1000 \
	  $(PICTURE) flow/common/picture.tcl > build/lpi_part/readme_picture.log 2>&1
