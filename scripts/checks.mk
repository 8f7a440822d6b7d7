# ============================================================================
# checks.mk : own checks of targets beside sign-off
# ============================================================================

PYTHON ?= python3

# ---------------------------------------------------------------- inputs
FINAL_TOP_NETLIST  ?= build/signoff/socorro_lpi/layout/final.v
FINAL_PART_NETLIST ?= build/signoff/lpi_part/layout/final.v
TOP_PARASITICS     ?= build/signoff/socorro_lpi/parasitics
PART_PARASITICS    ?= build/signoff/lpi_part/parasitics
FINAL_TOP_DEF      ?= build/signoff/socorro_lpi/layout/final.def
FINAL_PART_DEF     ?= build/signoff/lpi_part/layout/final.def
TOP_REPORT         ?= build/signoff/socorro_lpi/report.json
PART_REPORT        ?= build/signoff/lpi_part/report.json
TOP_SCAN_CHAINS    ?= build/socorro_lpi/scan_chains.txt
PART_SCAN_CHAINS   ?= build/lpi_part/scan_chains.txt
PART_SCAN_DEF      ?= build/lpi_part/scan.def

# Tool commands may be given by the including make; empty means the open tools.
export FLAT_STA_COMMAND
export SCAN_VERILATOR_COMMAND
export SCAN_OPENROAD_COMMAND

.PHONY: check-depth check-slvt check-ir flat-timing bus-plan scan-shift scan-shift-partition

# ---------------------------------------------------------------- checks
check-depth:
	$(PYTHON) scripts/broadcast_depth.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST)

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST)

check-ir:
	$(PYTHON) scripts/ir_budget.py --partition $(PART_REPORT) --top $(TOP_REPORT)

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-parasitics $(TOP_PARASITICS) --partition-parasitics $(PART_PARASITICS) --out build/flat

bus-plan:
	$(PYTHON) scripts/bus_plan.py --run-timing --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-def $(FINAL_TOP_DEF) --partition-def $(FINAL_PART_DEF) \
	  --top-parasitics $(TOP_PARASITICS) --partition-parasitics $(PART_PARASITICS) \
	  --top-report $(TOP_REPORT) --partition-report $(PART_REPORT) \
	  --timing build/busplan/timing --json build/busplan/bus_plan.json --doc doc/bus_plan.rst

scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-chains $(TOP_SCAN_CHAINS) --partition-chains $(PART_SCAN_CHAINS) --out build/scan_shift/flat

# The partition alone, from its scan stage, before the top is laid out
scan-shift-partition:
	$(PYTHON) scripts/scan_shift.py --partition $(PART_SCAN_DEF) --partition-chains $(PART_SCAN_CHAINS) \
	  --out build/scan_shift/lpi_part
