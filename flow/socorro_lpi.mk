# ============================================================================
# socorro_lpi.mk : top-level layout inputs and floorplan checks
# ============================================================================

# ---------------------------------------------------------------- partition views
# Every top stage reads the partition's abstract; placement also times through
# its views once the partition flow has written them.
top_stages := floorplan pdn scan place

$(foreach stage,$(top_stages),build/socorro_lpi/$(stage).sum): build/lpi_part/views/lpi_part.lef flow/socorro_lpi/views.tcl
build/socorro_lpi/place.sum: $(wildcard build/lpi_part/views/lpi_part_ss.lib build/lpi_part/views/lpi_part_ff.lib)

# ---------------------------------------------------------------- floorplan checks
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
FLOORPLAN_LEFS  := --lef '$(PLATFORM_DIR)/lef/*.lef'

build/lpi_part/floorplan_check.txt: build/lpi_part/place.def flow/lpi_part/config.tcl scripts/check_floorplan.py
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

.PHONY: check-floorplan
check-floorplan: build/floorplan_case.txt build/lpi_part/floorplan_check.txt build/socorro_lpi/floorplan_check.txt
