# ============================================================================
# views.mk : hand-off views of both levels and their load checks
# ============================================================================

HANDOFF        := build/handoff
handoff_levels := lpi_part socorro_lpi
view_corners   := ss tt ff

# ---------------------------------------------------------------- release
# Release 1.3 hands off the layouts of the ECOs: the partition's credit ECO
# database and the top's AXI reset ECO database, with the ECO partition in it.
HANDOFF_PART_BUILD := build/lpi_part_eco
HANDOFF_TOP_BUILD  := build/socorro_lpi_eco

# ---------------------------------------------------------------- partition parasitics
# Each timing view's session extracts the partition and writes the corner's
# SPEF just ahead of the view, so the SPEF is older than its view.
partition_spefs := $(foreach corner,$(view_corners),$(HANDOFF_PART_BUILD)/views/lpi_part_$(corner).spef)

$(partition_spefs): $(HANDOFF_PART_BUILD)/views/lpi_part_%.spef: $(HANDOFF_PART_BUILD)/views/lpi_part_%.lib
	@test -f $@ || { echo "views: $@ is missing; remove $< and make it again"; exit 1; }
	@touch $@

# ---------------------------------------------------------------- top views
# Chip integration places socorro_lpi as a block, so the top gets an abstract
# and a timing view of each corner as the partition does, each in a session
# of its own. A timing view sees the partitions through their view of the
# same corner.
top_view_inputs := $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_PART_BUILD)/views/lpi_part.lef \
  flow/socorro_lpi/block_views.tcl flow/socorro_lpi/config.tcl flow/common/read.tcl flow/common/rc.tcl \
  flow/common/report.tcl $(top_sdc)
top_views_dir   := $(HANDOFF_TOP_BUILD)/views

define top_view_rules
$(top_views_dir)/$(1).sum: $(top_view_inputs) $(3)
$(top_views_dir)/$(1).sum: command = $(PNR) $(2)

$(top_views_dir)/$(1) $(4) &: $(top_views_dir)/$(1).sum
	@rm -f $(top_views_dir)/$(1) $(4)
	@start=$$$$(date +%s); \
	BUILD_DIR=$(HANDOFF_TOP_BUILD) PARTITION_VIEWS=$(HANDOFF_PART_BUILD)/views VIEW=$(2) \
	  $(PNR) flow/socorro_lpi/block_views.tcl > $(top_views_dir)/$(1).log 2>&1 \
	  || { rm -f $(top_views_dir)/$(1) $(4); tail -n 30 $(top_views_dir)/$(1).log; exit 1; }; \
	echo "view $(2): wall_s $$$$(( $$$$(date +%s) - start ))" | tee -a $(top_views_dir)/$(1).log
endef

$(eval $(call top_view_rules,socorro_lpi.lef,lef))
$(foreach corner,$(view_corners),$(eval $(call top_view_rules,socorro_lpi_$(corner).lib,$(corner),\
  $(HANDOFF_PART_BUILD)/views/lpi_part_$(corner).lib,$(top_views_dir)/socorro_lpi_$(corner).spef)))

# ---------------------------------------------------------------- hand-off
# Files are named by level. Each mode's SDC sources lpi_common.sdc from its
# own folder, so that file goes beside them.
handoff_copy = @mkdir -p $(@D) && cp $< $@

handoff_build_lpi_part    := $(HANDOFF_PART_BUILD)
handoff_build_socorro_lpi := $(HANDOFF_TOP_BUILD)

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(handoff_build_$(1))/final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(handoff_build_$(1))/final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(handoff_build_$(1))/views/$(1).lef
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_%.lib: $(handoff_build_$(1))/views/$(1)_%.lib
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_%.spef: $(handoff_build_$(1))/views/$(1)_%.spef
	$$(handoff_copy)
$(HANDOFF)/$(1)/%.sdc: constraints/%.sdc
	$$(handoff_copy)

$(1)_handoff := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef)) \
  $(addprefix $(HANDOFF)/$(1)/,$(1)_func.sdc $(1)_shift.sdc lpi_common.sdc)
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_rules,$(level))))

# ---------------------------------------------------------------- load checks
# Every view handed off is read back: the abstract and each timing view with
# an instance linked in a parent, each corner's parasitics onto the level's
# netlist linked against the cells' views (and the partition's hand-off views
# at the top), and the GDS with every cell merged. A view that does not load
# fails the target.
VIEW_CHECK := openroad -no_splash -threads 4 -exit scripts/check_views.tcl
GDS_CHECK  := $(or $(PYTHON_EXE),python3) scripts/check_views.py
checks_dir := $(HANDOFF)/checks

# call view_check,LEVEL,VIEW,CORNER,INPUTS
define view_check
$(checks_dir)/$(1)_$(2)$(if $(3),_$(3)).txt: $(4) scripts/check_views.tcl
	@mkdir -p $$(@D)
	@CHECK_LEVEL=$(1) CHECK_VIEW=$(2) CHECK_CORNER=$(3) CHECK_DIR=$(HANDOFF)/$(1) CHECK_WORK=$(checks_dir) \
	  $(if $(filter socorro_lpi,$(1)),CHECK_PARTITION_DIR=$(HANDOFF)/lpi_part) \
	  $(VIEW_CHECK) > $$@.log 2>&1 || { grep -h "^views:" $$@.log || tail -n 20 $$@.log; exit 1; }
	@grep -h "^views:" $$@.log | tee $$@
endef

# The parasitics of the top are read with the partition's views.
spef_check_inputs = $(addprefix $(HANDOFF)/$(1)/$(1),.v _$(2).spef) flow/common/read.tcl \
  $(if $(filter socorro_lpi,$(1)),$(addprefix $(HANDOFF)/lpi_part/lpi_part,.lef _$(2).lib))

$(foreach level,$(handoff_levels),\
  $(eval $(call view_check,$(level),lef,,$(addprefix $(HANDOFF)/$(level)/$(level),.lef .v)))\
  $(foreach corner,$(view_corners),\
    $(eval $(call view_check,$(level),lib,$(corner),$(addprefix $(HANDOFF)/$(level)/$(level),.lef .v _$(corner).lib)))\
    $(eval $(call view_check,$(level),spef,$(corner),$(call spef_check_inputs,$(level),$(corner))))))

# The SRAMs stay black boxes in the GDS, since the kit gives them no layout.
define gds_check
$(checks_dir)/$(1)_gds.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef) scripts/check_views.py
	@mkdir -p $$(@D)
	@$(GDS_CHECK) $(1) $(HANDOFF)/$(1)/$(1).gds --lef $(HANDOFF)/$(1)/$(1).lef --black-box fakeram \
	  > $$@.log 2>&1 || { grep -h "^views:" $$@.log || tail -n 20 $$@.log; exit 1; }
	@grep -h "^views:" $$@.log | tee $$@
endef

$(foreach level,$(handoff_levels),$(eval $(call gds_check,$(level))))

# The Liberty check must reject a truncated timing view.
$(checks_dir)/views_case.txt: tests/cases/views_truncated.lib scripts/check_views.tcl
	@mkdir -p $(@D)
	! CHECK_LEVEL=lpi_part CHECK_VIEW=lib CHECK_CORNER=ss CHECK_DIR=tests/cases CHECK_FILE=$< \
	  $(VIEW_CHECK) > $@.new 2>&1
	grep -q '^views: FAIL lpi_part lib_ss: Liberty tests/cases/views_truncated.lib' $@.new
	@mv $@.new $@

handoff_targets := $(checks_dir)/views_case.txt $(foreach level,$(handoff_levels),$($(level)_handoff) \
  $(addprefix $(checks_dir)/$(level)_,lef.txt gds.txt $(foreach corner,$(view_corners),lib_$(corner).txt spef_$(corner).txt)))
