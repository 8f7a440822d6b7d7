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
# the constraints.
define stage_rules
build/$(1)/$(2).sum: $(3) flow/$(1)/$(2).tcl flow/$(1)/config.tcl $(filter-out %/picture.tcl,$(wildcard flow/common/*.tcl)) $(4)
build/$(1)/$(2).sum: command = $(PNR)

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sum
	@rm -f build/$(1)/$(2).odb build/$(1)/$(2).def
	BUILD_DIR=build/$(1) $(PNR) flow/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2).log; exit 1; }
	@grep -h "^$(2):" build/$(1)/$(2).log || true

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
