# ============================================================================
# equiv.mk : last layout netlist of each level against its RTL
# ============================================================================

EQUIV_PREPARE := python3 tools/equiv.py
EQUIV_COMMAND := eqcheck --config
EQUIV_BUDGET  := 900

# ---------------------------------------------------------------- levels
# Scan is compared in functional mode: scan_en and scan_mode are held low,
# the scan outputs, which the RTL ties, are left out of both designs, and the
# lockup latches are bypassed in the netlist.
equiv_scan_options     := --const scan_en=0 --drop-port 'scan_out*' --bypass-cell 'scan_lockup_*'
equiv_lpi_part_options := $(equiv_scan_options)

# The top takes each partition as a black box, compared at its pins. The
# layout ends each chain in the top's own segment, so the chain links differ
# from the RTL's; both designs tie the partitions' scan inputs low, since the
# partition's own proof holds its outputs free of scan_in while scan_en is low.
EQUIV_PARTITION_LEF ?= build/lpi_part/views/lpi_part.lef

equiv_socorro_lpi_options := $(equiv_scan_options) --const scan_mode=0 --blackbox lpi_part \
                             --lef $(EQUIV_PARTITION_LEF) --tie-box-pin lpi_part/scan_in

# ---------------------------------------------------------------- bad input
# The proof must reject a layout of a registered AND that holds an OR gate.
equiv_case := tests/cases/equiv_and_flop

build/checks/equiv_case.txt: tools/equiv.py tools/equiv_netlist.tcl $(equiv_case).sv $(equiv_case)_synth.v $(equiv_case)_or.def
	@mkdir -p $(@D)
	! $(EQUIV_PREPARE) equiv_and_flop --rtl $(equiv_case).sv --synth $(equiv_case)_synth.v \
	  --def $(equiv_case)_or.def --out build/checks/equiv_case --threads $(EQUIV_THREADS) \
	  --command '$(EQUIV_COMMAND)' > $@.new
	grep -q "^equiv: rtl: EQUIVALENT" $@.new
	grep -q "^equiv: layout: NOT-EQUIVALENT" $@.new
	grep -q "^EQUIV FAIL equiv_and_flop: layout proof failed" $@.new
	@mv $@.new $@

# ---------------------------------------------------------------- targets
# EQUIV_DEF_LEVEL names another DEF to prove, such as a database of a trial.
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): build/checks/equiv_case.txt
	$(EQUIV_PREPARE) $(1) --rtl $($(1)_rtl) --hints build/$(1)/stages --out build/checks/$(1)_equiv \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --command '$(EQUIV_COMMAND)' \
	  $(if $(EQUIV_DEF_$(1)),--def $(EQUIV_DEF_$(1))) $(equiv_$(1)_options)
endef

$(foreach level,lpi_part socorro_lpi,$(eval $(call equiv_rules,$(level))))

# ---------------------------------------------------------------- ECO
# The partition after the credit ECO against the patched RTL, and its
# synthesized netlist against the same RTL.
.PHONY: equiv-lpi_part_eco
equiv-lpi_part_eco: build/checks/equiv_case.txt build/lpi_part_eco/final.def build/lpi_part_eco/synth.v
	$(EQUIV_PREPARE) lpi_part --rtl $(lpi_part_eco_rtl) --build build/lpi_part_eco --hints build/lpi_part_eco/stages \
	  --def build/lpi_part_eco/final.def --out build/checks/lpi_part_eco_equiv \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --command '$(EQUIV_COMMAND)' $(equiv_lpi_part_options)

# The top after the AXI reset ECO against the patched RTL, with the ECO
# partition's abstract, and its synthesized netlist against the same RTL.
.PHONY: equiv-socorro_lpi_eco
equiv-socorro_lpi_eco: build/checks/equiv_case.txt build/socorro_lpi_eco/final.def build/socorro_lpi_eco/synth.v \
  build/lpi_part_eco/views/lpi_part.lef
	$(EQUIV_PREPARE) socorro_lpi --rtl $(socorro_lpi_eco_rtl) --build build/socorro_lpi_eco --hints build/socorro_lpi_eco/stages \
	  --def build/socorro_lpi_eco/final.def --out build/checks/socorro_lpi_eco_equiv \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --command '$(EQUIV_COMMAND)' \
	  $(equiv_socorro_lpi_options:$(EQUIV_PARTITION_LEF)=build/lpi_part_eco/views/lpi_part.lef)
