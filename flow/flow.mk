# ============================================================================
# flow.mk : synthesis and layout stages of each level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ---------------------------------------------------------------- sources
common_rtl      := rtl/common/lpi_pkg.sv $(filter-out rtl/common/lpi_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
lpi_part_rtl    := $(common_rtl) $(sort $(wildcard rtl/part/*.sv))
lpi_part_boxes  :=
socorro_lpi_rtl := $(common_rtl) $(sort $(wildcard rtl/top/*.sv)) rtl/part/lpi_part.sv
socorro_lpi_boxes := lpi_part

synth_levels    := lpi_part socorro_lpi
layout_levels   := $(patsubst flow/%/config.tcl,%,$(wildcard flow/*/config.tcl))

# ---------------------------------------------------------------- content stamps
# A stamp holds the checksums of a step's inputs and its command line, and is
# rewritten only when they change, so a step reruns on content, not on dates.
build/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(command)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ---------------------------------------------------------------- synthesis
define synth_rules
build/$(1)/synth.sum: $($(1)_rtl) constraints/$(1)_func.sdc constraints/lpi_common.sdc tools/synth.tcl
build/$(1)/synth.sum: command = $(SYNTH) -top $(1) $(addprefix -blackbox ,$($(1)_boxes))

build/$(1)/synth.v: build/$(1)/synth.sum
	@rm -f $$@
	$(SYNTH) -top $(1) -sdc constraints/$(1)_func.sdc -out build/$(1) $(addprefix -blackbox ,$($(1)_boxes)) \
	  $($(1)_rtl) > build/$(1)/synth.log 2>&1 || { tail -n 30 build/$(1)/synth.log; exit 1; }
	@cat build/$(1)/synth_vt.txt
endef

$(foreach level,$(synth_levels),$(eval $(call synth_rules,$(level))))

# ---------------------------------------------------------------- layout
# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it for the open tools. Stages that time the design also depend on
# the constraints. Hooks of the tool in use count as inputs of every stage.
hooks := $(wildcard tools/hooks/*.tcl)

define stage_rules
build/$(1)/$(2).sum: $(3) flow/$(1)/$(2).tcl flow/$(1)/config.tcl $(filter-out %/picture.tcl,$(wildcard flow/common/*.tcl)) $(hooks) $(4)
build/$(1)/$(2).sum: command = $(PNR)

build/$(1)/$(2).odb build/$(1)/$(2).def $(5) &: build/$(1)/$(2).sum
	@rm -f build/$(1)/$(2).odb build/$(1)/$(2).def $(5)
	@start=$$$$(date +%s); \
	BUILD_DIR=build/$(1) $(PNR) flow/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 \
	  || { rm -f build/$(1)/$(2).odb build/$(1)/$(2).def $(5); tail -n 30 build/$(1)/$(2).log; exit 1; }; \
	echo "$(2): wall_s $$$$(( $$$$(date +%s) - start ))" >> build/$(1)/$(2).log
	@grep -h "^$(2)[a-z_]*:" build/$(1)/$(2).log || true

build/$(1)/$(2).png.sum: build/$(1)/$(2).def flow/common/picture.tcl
build/$(1)/$(2).png.sum: command = $(PICTURE)

build/$(1)/$(2).png: build/$(1)/$(2).png.sum
	PICTURE_DEF=build/$(1)/$(2).def PICTURE_IMAGE=$$@ $(PICTURE) flow/common/picture.tcl \
	  > build/$(1)/$(2).png.log 2>&1 || { tail -n 30 build/$(1)/$(2).png.log; exit 1; }
endef

define layout_rules
$(call stage_rules,$(1),floorplan,build/$(1)/synth.v)
$(call stage_rules,$(1),pdn,build/$(1)/floorplan.odb)
$(call stage_rules,$(1),scan,build/$(1)/pdn.odb)
$(call stage_rules,$(1),place,build/$(1)/scan.odb,constraints/$(1)_func.sdc constraints/lpi_common.sdc)
endef

$(foreach level,$(layout_levels),$(eval $(call layout_rules,$(level))))

# ---------------------------------------------------------------- partition to GDS
# Clock tree, routing and finish of the partition; finish also writes the
# final database, DEF and netlist.
part_sdc := constraints/lpi_part_func.sdc constraints/lpi_common.sdc
$(eval $(call stage_rules,lpi_part,cts,build/lpi_part/place.odb,$(part_sdc)))
$(eval $(call stage_rules,lpi_part,route,build/lpi_part/cts.odb,$(part_sdc)))
$(eval $(call stage_rules,lpi_part,finish,build/lpi_part/route.odb,$(part_sdc),build/lpi_part/final.odb build/lpi_part/final.def build/lpi_part/final.v))

# The GDS merge streams the final DEF with the platform's layer map and puts
# the cells' own layouts under their instances. A level that holds hardened
# blocks names their LEF and GDS files (call gds_rules,LEVEL,LEFS,GDS).
GDS_MERGE := QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds.py

define gds_rules
build/$(1)/final.gds.sum: build/$(1)/final.def flow/common/gds.py $(2) $(3)
build/$(1)/final.gds.sum: command = $(GDS_MERGE)

build/$(1)/final.gds: build/$(1)/final.gds.sum
	@rm -f $$@
	$(GDS_MERGE) -rd def_file=build/$(1)/final.def -rd gds_file=$$@ -rd platform=$(PLATFORM_DIR) \
	  -rd block_lefs="$(2)" -rd block_gds="$(3)" \
	  > build/$(1)/final.gds.log 2>&1 || { tail -n 30 build/$(1)/final.gds.log; exit 1; }
	@grep -h "^gds:" build/$(1)/final.gds.log || true
endef

$(eval $(call gds_rules,lpi_part))

# ---------------------------------------------------------------- partition views
# The abstract and each corner's timing view are written in sessions of their
# own, because a session with several corners loaded gives every view the
# slow corner's clock-to-output delays.
define view_rules
build/lpi_part/views/$(1).sum: build/lpi_part/final.odb flow/lpi_part/views.tcl flow/lpi_part/config.tcl \
  flow/common/read.tcl flow/common/rc.tcl flow/common/hooks.tcl $(hooks) $(part_sdc)
build/lpi_part/views/$(1).sum: command = $(PNR) $(2)

build/lpi_part/views/$(1): build/lpi_part/views/$(1).sum
	@rm -f $$@
	BUILD_DIR=build/lpi_part VIEW=$(2) $(PNR) flow/lpi_part/views.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; exit 1; }
endef

$(eval $(call view_rules,lpi_part.lef,lef))
$(eval $(call view_rules,lpi_part_ss.lib,ss))
$(eval $(call view_rules,lpi_part_tt.lib,tt))
$(eval $(call view_rules,lpi_part_ff.lib,ff))
lpi_part_views := $(addprefix build/lpi_part/views/lpi_part,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: lpi_part-layout lpi_part-views
lpi_part-layout: build/lpi_part/final.gds build/lpi_part/finish.png
lpi_part-views: $(lpi_part_views)
