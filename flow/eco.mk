# ============================================================================
# eco.mk : ECOs of release 1.3 on the release 1.1 databases
# ============================================================================

# ---------------------------------------------------------------- patched sources
# The RTL, model and testbench stay as frozen and locked. Every patch in eco/
# is applied, in name order, to a copy of them under build/eco/src.
eco_src      := build/eco/src
eco_patches  := $(sort $(wildcard eco/*.patch))
eco_copied   := rtl tb model tests sim
eco_sources  := $(sort $(shell find $(eco_copied) -type f))

build/eco/src.sum: $(eco_patches) $(eco_sources)
build/eco/src.sum: command = patch -p1

$(eco_src)/stamp: build/eco/src.sum
	@rm -rf $(eco_src)
	@mkdir -p $(eco_src)
	@cp -r $(eco_copied) $(eco_src)/
	@for file in $(eco_patches); do \
	  patch -d $(eco_src) -p1 --quiet --no-backup-if-mismatch < $$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(words $(eco_patches)) patches applied to $(eco_src)"

$(eco_src)/%: $(eco_src)/stamp
	@test -f $@ || { echo "eco: $@ is not in the patched copy"; exit 1; }

.PHONY: eco-sources
eco-sources: $(eco_src)/stamp

# ---------------------------------------------------------------- start layouts
# The ECO starts from release 1.1's final layouts, which make must rebuild
# byte for byte (run 012). The check must reject a layout that differs.
ECO_START_SUMS := eco/start_layouts.sha256

build/checks/eco_start_%.txt: build/%/final.def $(ECO_START_SUMS)
	@mkdir -p $(@D)
	grep " build/$*/final.def$$" $(ECO_START_SUMS) | sha256sum --check > $@.new \
	  || { cat $@.new; echo "eco: build/$*/final.def differs from release 1.1's"; exit 1; }
	@mv $@.new $@
	@cat $@

build/checks/eco_start_case.txt: tests/cases/eco_start_wrong.sha256 build/lpi_part/final.def
	@mkdir -p $(@D)
	! sha256sum --check tests/cases/eco_start_wrong.sha256 > $@.new 2>&1
	grep -q "^build/lpi_part/final.def: FAILED" $@.new
	@mv $@.new $@

# ---------------------------------------------------------------- patched partition
# The patched RTL synthesized as release 1.1's partition was; this netlist is
# the reference of the ECO's equivalence.
lpi_part_eco_rtl := $(addprefix $(eco_src)/,$(lpi_part_rtl))

build/lpi_part_eco/synth.sum: $(lpi_part_eco_rtl) constraints/lpi_part_func.sdc constraints/lpi_common.sdc tools/synth.tcl
build/lpi_part_eco/synth.sum: command = $(SYNTH) -top lpi_part

build/lpi_part_eco/synth.v: build/lpi_part_eco/synth.sum
	@rm -f $@
	$(SYNTH) -top lpi_part -sdc constraints/lpi_part_func.sdc -out build/lpi_part_eco $(lpi_part_eco_rtl) \
	  > build/lpi_part_eco/synth.log 2>&1 || { tail -n 30 build/lpi_part_eco/synth.log; exit 1; }
	@cat build/lpi_part_eco/synth_vt.txt

# ---------------------------------------------------------------- credit patch
# The patch of one port, between the cuts, synthesized on its own at a
# higher leakage price than the design, since it has slack to spare.
eco_patch_dir := build/lpi_part_eco/patch

build/lpi_part_eco/patch.sum: flow/lpi_part_eco/credit_patch.sv flow/lpi_part_eco/credit_patch.sdc tools/synth.tcl
build/lpi_part_eco/patch.sum: command = $(SYNTH) -top credit_patch -leak_price 0.3

$(eco_patch_dir)/synth.v: build/lpi_part_eco/patch.sum
	@rm -f $@
	@mkdir -p $(@D)
	$(SYNTH) -top credit_patch -leak_price 0.3 -sdc flow/lpi_part_eco/credit_patch.sdc -out $(eco_patch_dir) \
	  flow/lpi_part_eco/credit_patch.sv > $(eco_patch_dir)/synth.log 2>&1 || { tail -n 30 $(eco_patch_dir)/synth.log; exit 1; }
	@cat $(eco_patch_dir)/synth_vt.txt

build/lpi_part_eco/patch_plan.tcl: build/lpi_part/final.v build/lpi_part/final.def $(eco_patch_dir)/synth.v \
  flow/lpi_part_eco/patch_plan.py scripts/verilog_netlist.py
	python3 flow/lpi_part_eco/patch_plan.py --netlist build/lpi_part/final.v --def build/lpi_part/final.def \
	  --patch $(eco_patch_dir)/synth.v --out $@

# ---------------------------------------------------------------- ECO stage
eco_stage_inputs := build/checks/eco_start_lpi_part.txt build/lpi_part/final.odb build/lpi_part_eco/patch_plan.tcl flow/lpi_part_eco/eco.tcl \
  flow/lpi_part_eco/config.tcl flow/lpi_part/config.tcl $(filter-out %/picture.tcl,$(wildcard flow/common/*.tcl)) \
  $(hooks) constraints/lpi_part_func.sdc constraints/lpi_common.sdc

build/lpi_part_eco/eco.sum: $(eco_stage_inputs)
build/lpi_part_eco/eco.sum: command = $(PNR)

build/lpi_part_eco/final.odb build/lpi_part_eco/final.def build/lpi_part_eco/final.v &: build/lpi_part_eco/eco.sum
	@rm -f build/lpi_part_eco/final.odb build/lpi_part_eco/final.def build/lpi_part_eco/final.v
	@start=$$(date +%s); \
	BUILD_DIR=build/lpi_part_eco $(PNR) flow/lpi_part_eco/eco.tcl > build/lpi_part_eco/eco.log 2>&1 \
	  || { rm -f build/lpi_part_eco/final.odb build/lpi_part_eco/final.def build/lpi_part_eco/final.v; \
	       tail -n 30 build/lpi_part_eco/eco.log; exit 1; }; \
	echo "eco: wall_s $$(( $$(date +%s) - start ))" >> build/lpi_part_eco/eco.log
	@grep -h "^eco:" build/lpi_part_eco/eco.log || true

$(eval $(call gds_rules,lpi_part_eco))

# ---------------------------------------------------------------- ECO partition views
# As for release 1.1, each corner's timing view in a session of its own.
define eco_view_rules
build/lpi_part_eco/views/$(1).sum: build/lpi_part_eco/final.odb flow/lpi_part/views.tcl flow/lpi_part/config.tcl \
  flow/common/read.tcl flow/common/rc.tcl flow/common/report.tcl $(hooks) $(part_sdc)
build/lpi_part_eco/views/$(1).sum: command = $(PNR) $(2)

build/lpi_part_eco/views/$(1): build/lpi_part_eco/views/$(1).sum
	@rm -f $$@
	BUILD_DIR=build/lpi_part_eco VIEW=$(2) $(PNR) flow/lpi_part/views.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; exit 1; }
endef

$(eval $(call eco_view_rules,lpi_part.lef,lef))
$(eval $(call eco_view_rules,lpi_part_ss.lib,ss))
$(eval $(call eco_view_rules,lpi_part_tt.lib,tt))
$(eval $(call eco_view_rules,lpi_part_ff.lib,ff))
lpi_part_eco_views := $(addprefix build/lpi_part_eco/views/lpi_part,.lef _ss.lib _tt.lib _ff.lib)

# ---------------------------------------------------------------- patched top
# The patched top RTL synthesized as release 1.1's top was; this netlist is
# the reference of the top ECO's equivalence.
socorro_lpi_eco_rtl := $(addprefix $(eco_src)/,$(socorro_lpi_rtl))

build/socorro_lpi_eco/synth.sum: $(socorro_lpi_eco_rtl) constraints/socorro_lpi_func.sdc constraints/lpi_common.sdc tools/synth.tcl
build/socorro_lpi_eco/synth.sum: command = $(SYNTH) -top socorro_lpi -blackbox lpi_part

build/socorro_lpi_eco/synth.v: build/socorro_lpi_eco/synth.sum
	@rm -f $@
	$(SYNTH) -top socorro_lpi -sdc constraints/socorro_lpi_func.sdc -out build/socorro_lpi_eco -blackbox lpi_part \
	  $(socorro_lpi_eco_rtl) > build/socorro_lpi_eco/synth.log 2>&1 || { tail -n 30 build/socorro_lpi_eco/synth.log; exit 1; }
	@cat build/socorro_lpi_eco/synth_vt.txt

# ---------------------------------------------------------------- top ECO stage
# The AXI reset gates on the top's 1.1 final database, timed with the ECO
# partition's views. The scan chains are 1.1's, since no register changes.
top_eco_inputs := build/checks/eco_start_socorro_lpi.txt build/socorro_lpi/final.odb flow/socorro_lpi_eco/eco.tcl \
  flow/socorro_lpi_eco/config.tcl flow/socorro_lpi/config.tcl flow/socorro_lpi/views.tcl flow/socorro_lpi/clock.tcl \
  $(filter-out %/picture.tcl,$(wildcard flow/common/*.tcl)) $(hooks) $(top_sdc) $(lpi_part_eco_views)

build/socorro_lpi_eco/eco.sum: $(top_eco_inputs)
build/socorro_lpi_eco/eco.sum: command = $(PNR)

build/socorro_lpi_eco/final.odb build/socorro_lpi_eco/final.def build/socorro_lpi_eco/final.v &: build/socorro_lpi_eco/eco.sum
	@rm -f build/socorro_lpi_eco/final.odb build/socorro_lpi_eco/final.def build/socorro_lpi_eco/final.v
	@start=$$(date +%s); \
	BUILD_DIR=build/socorro_lpi_eco $(PNR) flow/socorro_lpi_eco/eco.tcl > build/socorro_lpi_eco/eco.log 2>&1 \
	  || { rm -f build/socorro_lpi_eco/final.odb build/socorro_lpi_eco/final.def build/socorro_lpi_eco/final.v; \
	       tail -n 30 build/socorro_lpi_eco/eco.log; exit 1; }; \
	echo "eco: wall_s $$(( $$(date +%s) - start ))" >> build/socorro_lpi_eco/eco.log
	@grep -h "^eco:" build/socorro_lpi_eco/eco.log || true

build/socorro_lpi_eco/scan_chains.txt: build/socorro_lpi/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

build/socorro_lpi_eco/final.gds.sum: build/socorro_lpi_eco/final.def flow/socorro_lpi/gds.py \
  build/lpi_part_eco/views/lpi_part.lef build/lpi_part_eco/final.gds
build/socorro_lpi_eco/final.gds.sum: command = $(TOP_GDS_MERGE)

build/socorro_lpi_eco/final.gds: build/socorro_lpi_eco/final.gds.sum
	@rm -f $@
	$(TOP_GDS_MERGE) -rd def_file=build/socorro_lpi_eco/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd block_lef=build/lpi_part_eco/views/lpi_part.lef -rd block_gds=build/lpi_part_eco/final.gds \
	  > build/socorro_lpi_eco/final.gds.log 2>&1 || { rm -f $@; tail -n 30 build/socorro_lpi_eco/final.gds.log; exit 1; }
	@grep -h "^gds:" build/socorro_lpi_eco/final.gds.log || true

# The partition's ECO alone, which CI runs too: its start, the stage, its
# wiring changes and the list of swept gates.
.PHONY: eco-partition eco-top eco-layout eco-views
eco-partition: build/checks/eco_start_lpi_part.txt build/checks/eco_start_case.txt eco-sources \
  build/lpi_part_eco/synth.v build/lpi_part_eco/final.def build/lpi_part_eco/route_changes.txt \
  build/lpi_part_eco/swept.toml

eco-top: build/checks/eco_start_socorro_lpi.txt eco-sources build/socorro_lpi_eco/synth.v build/socorro_lpi_eco/final.def \
  build/socorro_lpi_eco/scan_chains.txt build/socorro_lpi_eco/route_changes.txt

eco-layout: eco-partition build/lpi_part_eco/final.gds eco-top build/socorro_lpi_eco/final.gds
eco-views: $(lpi_part_eco_views)

# ---------------------------------------------------------------- frozen exceptions
# The ECO's sign-off lists the swept gates as the only removed cells. The
# list is committed, and sign-off holds it equal to the one just built.
build/lpi_part_eco/swept.toml: build/lpi_part_eco/final.def flow/lpi_part_eco/swept_list.py
	python3 flow/lpi_part_eco/swept_list.py build/lpi_part_eco/eco_swept.txt --out $@

.PHONY: eco-swept-list
eco-swept-list: build/lpi_part_eco/swept.toml
	cp $< signoff/lpi_part_eco_swept.toml

# ---------------------------------------------------------------- wiring changes
# Nets whose wiring the ECO changed, by kind; the clock nets must keep their
# wires. The check must reject a layout in which a clock net was moved.
ROUTE_CHANGES := python3 scripts/route_changes.py

build/checks/route_changes_case.txt: scripts/route_changes.py $(wildcard tests/cases/route_changes_*.def)
	@mkdir -p $(@D)
	! $(ROUTE_CHANGES) tests/cases/route_changes_start.def tests/cases/route_changes_clock_moved.def > $@.new
	grep -q "^route_changes: nets_added        1" $@.new
	grep -q "^FAIL route_changes: clock nets changed, such as clknet_leaf_1_clk" $@.new
	@mv $@.new $@

build/%_eco/route_changes.txt: build/%/final.def build/%_eco/final.def build/checks/route_changes_case.txt
	$(ROUTE_CHANGES) build/$*/final.def build/$*_eco/final.def --list build/$*_eco/route_changes_nets.txt \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# ---------------------------------------------------------------- floorplan of the ECO
# The ECO's cells count towards the partition's utilization window too.
build/lpi_part_eco/floorplan_check.txt: build/lpi_part_eco/final.def flow/lpi_part/config.tcl scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) lpi_part $< --settings flow/lpi_part/config.tcl $(FLOORPLAN_LEFS) > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

check-floorplan: build/lpi_part_eco/floorplan_check.txt

# ---------------------------------------------------------------- ECO cells by kind
.PHONY: eco-cells
eco-cells: build/lpi_part_eco/final.v build/socorro_lpi_eco/final.v
	python3 scripts/eco_cells.py build/lpi_part/final.v build/lpi_part_eco/final.v --table build/lpi_part_eco/eco_cells.txt
	python3 scripts/eco_cells.py build/socorro_lpi/final.v build/socorro_lpi_eco/final.v --top socorro_lpi --table build/socorro_lpi_eco/eco_cells.txt
