# ============================================================================
# socorro_lpi.mk : top-level layout stages and floorplan checks
# ============================================================================

# ---------------------------------------------------------------- partition views
# Every top stage reads the partition's abstract. Placement times through its
# slow and fast views, and the clock tree and later stages need them for the
# partition's insertion delay, so each of these stages waits for them; a stamp
# that depended on whether a view existed yet would rerun placement later.
top_stages := floorplan pdn scan place cts route eco finish
top_sdc    := constraints/socorro_lpi_func.sdc constraints/lpi_common.sdc
top_views  := build/lpi_part/views/lpi_part_ss.lib build/lpi_part/views/lpi_part_ff.lib

$(foreach stage,$(top_stages),build/socorro_lpi/$(stage).sum): build/lpi_part/views/lpi_part.lef flow/socorro_lpi/views.tcl
build/socorro_lpi/place.sum: $(top_views)
$(foreach stage,cts route eco finish,build/socorro_lpi/$(stage).sum): $(top_views) flow/socorro_lpi/clock.tcl
$(foreach stage,pdn place cts route eco finish,build/socorro_lpi/$(stage).sum): flow/common/figures.tcl

# ---------------------------------------------------------------- clock tree to final database
# The rules come from flow.mk, so that a stage reruns when the content of its
# inputs changes and every later stage follows it.
$(eval $(call stage_rules,socorro_lpi,cts,build/socorro_lpi/place.odb,$(top_sdc)))
$(eval $(call stage_rules,socorro_lpi,route,build/socorro_lpi/cts.odb,$(top_sdc)))
$(eval $(call stage_rules,socorro_lpi,eco,build/socorro_lpi/route.odb,$(top_sdc)))
$(eval $(call stage_rules,socorro_lpi,finish,build/socorro_lpi/eco.odb,$(top_sdc),build/socorro_lpi/final.odb build/socorro_lpi/final.def build/socorro_lpi/final.v))

# ---------------------------------------------------------------- GDS
# The top's DEF is streamed with the platform's layer map, with the cells and
# the partition as instances of their own layouts.
TOP_GDS_MERGE := QT_QPA_PLATFORM=offscreen klayout -zz -r flow/socorro_lpi/gds.py

build/socorro_lpi/final.gds.sum: build/socorro_lpi/final.def flow/socorro_lpi/gds.py \
  build/lpi_part/views/lpi_part.lef build/lpi_part/final.gds
build/socorro_lpi/final.gds.sum: command = $(TOP_GDS_MERGE)

build/socorro_lpi/final.gds: build/socorro_lpi/final.gds.sum
	@rm -f $@
	$(TOP_GDS_MERGE) -rd def_file=build/socorro_lpi/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd block_lef=build/lpi_part/views/lpi_part.lef -rd block_gds=build/lpi_part/final.gds \
	  > build/socorro_lpi/final.gds.log 2>&1 || { rm -f $@; tail -n 30 build/socorro_lpi/final.gds.log; exit 1; }
	@grep -h "^gds:" build/socorro_lpi/final.gds.log || true

# The picture needs the partition's abstract beside the platform's cells.
build/socorro_lpi/final.png.sum: build/socorro_lpi/final.def build/lpi_part/views/lpi_part.lef flow/socorro_lpi/picture.tcl
build/socorro_lpi/final.png.sum: command = $(PICTURE)

build/socorro_lpi/final.png: build/socorro_lpi/final.png.sum
	PICTURE_DEF=build/socorro_lpi/final.def PICTURE_BLOCK_LEF=build/lpi_part/views/lpi_part.lef PICTURE_IMAGE=$@ \
	  $(PICTURE) flow/socorro_lpi/picture.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

.PHONY: socorro_lpi-layout
socorro_lpi-layout: build/socorro_lpi/final.gds build/socorro_lpi/final.png

# ---------------------------------------------------------------- floorplan checks
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
FLOORPLAN_LEFS  := --lef '$(PLATFORM_DIR)/lef/*.lef'

# The partition's utilization target holds for its finished layout, which the
# clock tree and hold buffers take some two points above its placement.
build/lpi_part/floorplan_check.txt: build/lpi_part/final.def flow/lpi_part/config.tcl scripts/check_floorplan.py
	$(FLOORPLAN_CHECK) lpi_part $< --settings flow/lpi_part/config.tcl $(FLOORPLAN_LEFS) > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

build/socorro_lpi/floorplan_check.txt: build/socorro_lpi/place.def flow/socorro_lpi/config.tcl scripts/check_floorplan.py \
  build/lpi_part/views/lpi_part.lef
	$(FLOORPLAN_CHECK) socorro_lpi $< --settings flow/socorro_lpi/config.tcl $(FLOORPLAN_LEFS) \
	  --lef build/lpi_part/views/lpi_part.lef > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# The check must reject a partition whose clock pin stands on the north edge.
build/floorplan_case.txt: tests/cases/floorplan_clock_north.def flow/lpi_part/config.tcl scripts/check_floorplan.py
	@mkdir -p $(@D)
	! $(FLOORPLAN_CHECK) lpi_part $< --settings flow/lpi_part/config.tcl $(FLOORPLAN_LEFS) --only pin_sides > $@.new
	grep -q 'FAIL lpi_part:pin_sides: clk on the north edge' $@.new
	@mv $@.new $@

# It must also reject a partition at 54.0%, one point below the window.
build/floorplan_utilization_case.txt: tests/cases/floorplan_utilization_low.def flow/lpi_part/config.tcl scripts/check_floorplan.py
	@mkdir -p $(@D)
	! $(FLOORPLAN_CHECK) lpi_part $< --settings flow/lpi_part/config.tcl $(FLOORPLAN_LEFS) --only floorplan > $@.new
	grep -q 'FAIL lpi_part:utilization: .* is 54.0%, target 56 +- 1$$' $@.new
	@mv $@.new $@

.PHONY: check-floorplan
check-floorplan: build/floorplan_case.txt build/floorplan_utilization_case.txt build/lpi_part/floorplan_check.txt \
  build/socorro_lpi/floorplan_check.txt

# ---------------------------------------------------------------- bump feed points
# Sign-off feeds the top's supply nets at its bumps. The points are written
# from the power grid and committed, so that sign-off reads them as settings.
.PHONY: bump-sources
bump-sources: build/socorro_lpi/pdn.def flow/socorro_lpi/config.tcl scripts/bump_sources.py
	python3 scripts/bump_sources.py --config flow/socorro_lpi/config.tcl --def build/socorro_lpi/pdn.def \
	  --out signoff/socorro_lpi_bumps.toml
