# ============================================================================
# ci.mk : early sign-off, flow checks and equivalence by level
# ============================================================================

include tools/equiv.mk

ci_levels := lpi_part socorro_lpi

# ---------------------------------------------------------------- early sign-off
# Each level is judged on its placed DEF; a level that CI does not place yet
# can name its synthesized netlist here instead.
early_input_lpi_part    ?= build/lpi_part/place.def
early_input_socorro_lpi ?= build/socorro_lpi/place.def

# The top is judged at every corner, so it needs all of the partition's views.
early_views_socorro_lpi := $(lpi_part_views)
EARLY_OPTIONS           ?=

# ---------------------------------------------------------------- flow checks
FLOW_CHECK      := python3 scripts/check_flow.py
FLOW_CHECK_LEFS := --lef '$(PLATFORM_DIR)/lef/*.lef'
flow_check_lefs_socorro_lpi := --lef build/lpi_part/views/lpi_part.lef

# The check must reject a hand-made route stage with a constraint that matches
# nothing, unconstrained endpoints, overlapping and stray SRAMs, unrouted nets,
# router violations and negative slack.
build/checks/flow_check_case.txt: scripts/check_flow.py $(wildcard tests/cases/flow_check_bad/*)
	@mkdir -p $(@D)
	! $(FLOW_CHECK) lpi_part --build tests/cases/flow_check_bad --pending /dev/null $(FLOW_CHECK_LEFS) > $@.new
	grep -q "^FAIL    flow-lpi_part-sdc: 1 constraints" $@.new
	grep -q "^FAIL    flow-lpi_part-unconstrained: unconstrained endpoints route: 5" $@.new
	grep -q "^FAIL    flow-lpi_part-macros: route: 2 faults" $@.new
	grep -q "^FAIL    flow-lpi_part-unrouted: route: 2 unrouted nets" $@.new
	grep -q "^FAIL    flow-lpi_part-drc: route: 7 router DRC" $@.new
	grep -q "^FAIL    flow-lpi_part-setup: route: worst setup slack -12.40 ps" $@.new
	grep -q "^PASS    flow-lpi_part-hold" $@.new
	@mv $@.new $@

# ---------------------------------------------------------------- targets
define ci_rules
.PHONY: early-$(1) flow-check-$(1)
early-$(1): $$(early_input_$(1)) $$(early_views_$(1))
	signoff run signoff/$(1).toml --early $$< --out build/checks/$(1)_early $(EARLY_OPTIONS)

flow-check-$(1): build/checks/flow_check_case.txt
	$(FLOW_CHECK) $(1) $(FLOW_CHECK_LEFS) $(flow_check_lefs_$(1)) > build/checks/$(1)_flow.txt \
	  || { cat build/checks/$(1)_flow.txt; exit 1; }
	@cat build/checks/$(1)_flow.txt
endef

$(foreach level,$(ci_levels),$(eval $(call ci_rules,$(level))))
