# ============================================================================
# checks.mk : own checks of targets beside sign-off
# ============================================================================

PYTHON ?= python3

# ---------------------------------------------------------------- inputs
# Release 1.3's layouts, as the sign-off of the ECO configurations read them.
SIGNOFF_TOP        ?= build/signoff/socorro_lpi-eco
SIGNOFF_PART       ?= build/signoff/lpi_part-eco
FINAL_TOP_NETLIST  ?= $(SIGNOFF_TOP)/layout/final.v
FINAL_PART_NETLIST ?= $(SIGNOFF_PART)/layout/final.v
TOP_PARASITICS     ?= $(SIGNOFF_TOP)/parasitics
PART_PARASITICS    ?= $(SIGNOFF_PART)/parasitics
FINAL_TOP_DEF      ?= $(SIGNOFF_TOP)/layout/final.def
FINAL_PART_DEF     ?= $(SIGNOFF_PART)/layout/final.def
TOP_REPORT         ?= $(SIGNOFF_TOP)/report.json
PART_REPORT        ?= $(SIGNOFF_PART)/report.json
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

# Six flat sessions of several GB each, three at a time in two even rounds
FLAT_OUT  ?= build/flat
FLAT_JOBS ?= 3
flat-timing: build/checks/flat_timing_case.txt
	$(PYTHON) scripts/flat_timing.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-parasitics $(TOP_PARASITICS) --partition-parasitics $(PART_PARASITICS) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

# The check must reject a slow path between partitions and a net with loads
# that the SPEF does not annotate.
flat_case = $(PYTHON) scripts/flat_timing.py --constraints tests/cases/flat_timing_long_path.sdc \
  --partition-constraints tests/cases/flat_timing_long_path.sdc --buses broadcast --jobs 2
build/checks/flat_timing_case.txt: scripts/flat_timing.py scripts/flat_timing.tcl scripts/bus_timing.tcl \
  $(wildcard tests/cases/flat_timing_*)
	@mkdir -p $(@D)
	! $(flat_case) --top tests/cases/flat_timing_long_path_top.v --partition tests/cases/flat_timing_long_path_part.v \
	  --no-spef --out build/checks/flat_long_path > $@.new
	grep -q "^FAIL flat_timing: func/slow: broadcast bus setup slack -333.92 ps" $@.new
	grep -q "^FAIL flat_timing: shift/slow: setup slack -333.92 ps" $@.new
	grep -q "^FAIL flat_timing: func/typical: broadcast bus setup slack -5.18 ps" $@.new
	grep -q "^FAIL flat_timing: shift/typical: setup slack -5.18 ps" $@.new
	! $(flat_case) --top tests/cases/flat_timing_unannotated_top.v --partition tests/cases/flat_timing_unannotated_part.v \
	  --top-parasitics tests/cases/flat_timing_unannotated_top.spef \
	  --partition-parasitics tests/cases/flat_timing_unannotated_part.spef --out build/checks/flat_unannotated >> $@.new
	grep -q "^Drivers without parasitics: .*func/typical 2, .*shift/typical 2" $@.new
	grep -q "^band_drive/Y .* FAIL: the SPEF misses 1 of its 1 loads, first u_part1/station/D$$" $@.new
	grep -q "^spare_in .* accepted: no load pin" $@.new
	grep -q "^FAIL flat_timing: drivers left without wire parasitics: 1" $@.new
	@mv $@.new $@

# The bus plan names the run and commit of its layouts: make bus-plan
# BUS_PLAN_RUN=006 BUS_PLAN_COMMIT=<commit>.
BUS_PLAN_RUN    ?=
BUS_PLAN_COMMIT ?=
BUS_PLAN_JSON   ?= build/busplan/bus_plan.json
bus-plan:
	$(PYTHON) scripts/bus_plan.py --run-timing --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-def $(FINAL_TOP_DEF) --partition-def $(FINAL_PART_DEF) \
	  --top-parasitics $(TOP_PARASITICS) --partition-parasitics $(PART_PARASITICS) \
	  --top-report $(TOP_REPORT) --partition-report $(PART_REPORT) \
	  --run "$(BUS_PLAN_RUN)" --commit "$(BUS_PLAN_COMMIT)" \
	  --timing build/busplan/timing --json $(BUS_PLAN_JSON) --doc doc/bus_plan.rst

# ---------------------------------------------------------------- bus plan against the specification
# The comparison must reject a planned station count and a feedthrough that
# the layout does not have, a bus without its cycle count and a plan table
# without its cycle column.
bus_compare = $(PYTHON) scripts/bus_compare.py
build/checks/bus_compare_case.txt: scripts/bus_compare.py $(wildcard tests/cases/bus_compare_*)
	@mkdir -p $(@D)
	! $(bus_compare) --plan tests/cases/bus_compare_plan.rst --json tests/cases/bus_compare_layout.json > $@.new
	grep -q "^FAIL    differ: host bus: stations in each partition planned 527, layout 528" $@.new
	grep -q "^FAIL    differ: broadcast bus: feedthroughs planned u_part0, u_part1, u_part2, layout .*u_part3" $@.new
	grep -q "^FAIL    unreadable: south band of u_part2: no cycles" $@.new
	grep -q "^FAIL    bus-compare: 2 differences, 1 unreadable" $@.new
	! $(bus_compare) --plan tests/cases/bus_compare_no_cycles.rst --json tests/cases/bus_compare_layout.json >> $@.new
	grep -q "^FAIL    bus-compare: the bus plan table of .* has no column Cycles" $@.new
	@mv $@.new $@

.PHONY: bus-compare
bus-compare: build/checks/bus_compare_case.txt
	$(bus_compare) --plan doc/plan.rst --json $(BUS_PLAN_JSON)

scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PART_NETLIST) \
	  --top-chains $(TOP_SCAN_CHAINS) --partition-chains $(PART_SCAN_CHAINS) --out build/scan_shift/flat

# The partition alone, from its scan stage, before the top is laid out
scan-shift-partition:
	$(PYTHON) scripts/scan_shift.py --partition $(PART_SCAN_DEF) --partition-chains $(PART_SCAN_CHAINS) \
	  --out build/scan_shift/lpi_part

# ---------------------------------------------------------------- cell classes
CELL_PART_DEF     ?= build/lpi_part/final.def
CELL_PART_NETLIST ?= build/lpi_part/synth.v
CELL_PART_REPORT  ?= build/lpi_part/finish_report.txt
CELL_TOP_DEF      ?= build/socorro_lpi/final.def
CELL_TOP_NETLIST  ?= build/socorro_lpi/synth.v
CELL_TOP_REPORT   ?= build/socorro_lpi/finish_report.txt
CELL_OUT          ?= build/cells

# The check must reject a layout cell whose name no rule knows.
build/checks/cell_classes_case.txt: scripts/cell_classes.py $(wildcard tests/cases/cell_classes_*)
	@mkdir -p $(@D)
	! $(PYTHON) scripts/cell_classes.py --def tests/cases/cell_classes_unknown_prefix.def \
	  --netlist tests/cases/cell_classes_unknown_prefix_synth.v > $@.new
	grep -q "^unclassified: .*: spare4 (BUFx2_ASAP7_75t_R): unknown name prefix" $@.new
	grep -q "^FAIL cell_classes: cell_case: 1 unclassified cells" $@.new
	@mv $@.new $@

.PHONY: cell-classes
cell-classes: build/checks/cell_classes_case.txt
	@mkdir -p $(CELL_OUT)
	$(PYTHON) scripts/cell_classes.py --def $(CELL_PART_DEF) --netlist $(CELL_PART_NETLIST) \
	  --report $(CELL_PART_REPORT) --table $(CELL_OUT)/lpi_part.txt --csv $(CELL_OUT)/lpi_part.csv
	$(PYTHON) scripts/cell_classes.py --def $(CELL_TOP_DEF) --netlist $(CELL_TOP_NETLIST) \
	  --report $(CELL_TOP_REPORT) --table $(CELL_OUT)/socorro_lpi.txt --csv $(CELL_OUT)/socorro_lpi.csv

# ---------------------------------------------------------------- survivor probe
# Counters bound into the mirror and the replay scheduler over every bench run,
# for the states that the mutants surviving release 1.0 need. The check must
# reject a lag buffer of one entry and a broadcast root that idles on a word
# of bank 3.
SURVIVOR_OUT   ?= build/survivors
survivor_probe = $(PYTHON) scripts/survivor_probe.py --simulator "$(BENCH_SIM)"
survivor_lag   = --replace rtl/part/lpi_part.sv "parameter int LAG_DEPTH = 5" "parameter int LAG_DEPTH = 1"
survivor_idle  = --replace rtl/top/lpi_bcast_root.sv "issue_word_q  <= word_q;" \
  "issue_word_q  <= send_q ? word_q : 7'd3;"

build/checks/survivor_probe_case.txt: scripts/survivor_probe.py $(wildcard tests/survivors/*)
	@mkdir -p $(@D)
	! $(survivor_probe) --runs "+test=slots" $(survivor_lag) --out build/checks/survivor_lag > $@.new
	grep -q "^FAIL survivor_probe: replay_starts_lag_empty [1-9][0-9]*: " $@.new
	! $(survivor_probe) --runs "+test=workload" $(survivor_idle) --out build/checks/survivor_idle >> $@.new
	grep -q "^FAIL survivor_probe: idle_word_bank3 [1-9][0-9]*: " $@.new
	@mv $@.new $@

.PHONY: survivor-probe
survivor-probe: build/checks/survivor_probe_case.txt
	$(survivor_probe) --out $(SURVIVOR_OUT)

# ---------------------------------------------------------------- repair cells by cause
REPAIR_PART_NETLIST ?= build/lpi_part/final.v
REPAIR_PART_LEF     ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
REPAIR_TOP_NETLIST  ?= build/socorro_lpi/final.v
REPAIR_TOP_LEF      ?= build/lpi_part/views/lpi_part.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
REPAIR_OUT          ?= build/cells

# The check must reject a hold buffer whose input net has no driver.
build/checks/repair_cells_case.txt: scripts/repair_cells.py scripts/verilog_netlist.py \
  $(wildcard tests/cases/repair_cells_*)
	@mkdir -p $(@D)
	! $(PYTHON) scripts/repair_cells.py --netlist tests/cases/repair_cells_undriven_hold.v \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef > $@.new
	grep -q "^FAIL repair_cells: repair_case: hold cell hold2: hold2: input net orphan has no driver and is no input port" $@.new
	grep -q "^FAIL repair_cells: repair_case: 1 hold cells grouped, 2 instances so named" $@.new
	@mv $@.new $@

.PHONY: repair-cells
repair-cells: build/checks/repair_cells_case.txt
	@mkdir -p $(REPAIR_OUT)
	$(PYTHON) scripts/repair_cells.py --netlist $(REPAIR_PART_NETLIST) --lef $(REPAIR_PART_LEF) \
	  --table $(REPAIR_OUT)/lpi_part_repair.txt --csv $(REPAIR_OUT)/lpi_part_repair.csv
	$(PYTHON) scripts/repair_cells.py --netlist $(REPAIR_TOP_NETLIST) --lef $(REPAIR_TOP_LEF) \
	  --table $(REPAIR_OUT)/socorro_lpi_repair.txt --csv $(REPAIR_OUT)/socorro_lpi_repair.csv

# ---------------------------------------------------------------- clock report
# Clock tree, insertion and port registers of both levels at SS and FF, one
# session for each, two at a time.
CLOCK_PART_DB    ?= build/lpi_part/final.odb
CLOCK_PART_SPEF  ?= build/lpi_part/final.spef
CLOCK_TOP_DB     ?= build/socorro_lpi/final.odb
CLOCK_TOP_SPEF   ?= build/socorro_lpi/final.spef
CLOCK_PART_VIEWS ?= $(if $(PARTITION_VIEWS),$(PARTITION_VIEWS),build/lpi_part/views)
CLOCK_OUT        ?= build/clock_report
CLOCK_JOBS       ?= 2
clock_report = $(PYTHON) scripts/clock_report.py --command "$(PNR)" --jobs $(CLOCK_JOBS) --threads 4

# The report must reject a port group that matches no port and parasitics
# that cannot be read.
build/checks/clock_report_case.txt: scripts/clock_report.py scripts/clock_report.tcl $(wildcard tests/cases/clock_report_*)
	@mkdir -p $(@D)
	! $(clock_report) --levels lpi_part --part-db $(CLOCK_PART_DB) --part-spef $(CLOCK_PART_SPEF) \
	  --groups lpi_part=tests/cases/clock_report_unmatched_group.txt --out build/checks/clock_unmatched > $@.new
	grep -q "^FAIL clock_report: lpi_part/ss: group core_read: no input port matches core_rdata\*$$" $@.new
	grep -q "^FAIL clock_report: lpi_part/ff: group core_read: no input port matches core_rdata\*$$" $@.new
	! $(clock_report) --levels lpi_part --part-db $(CLOCK_PART_DB) --part-spef build/checks/clock_missing.spef \
	  --out build/checks/clock_missing >> $@.new
	grep -q "^FAIL clock_report: lpi_part/ss: cannot read build/checks/clock_missing.spef$$" $@.new
	@mv $@.new $@

.PHONY: clock-report
clock-report: build/checks/clock_report_case.txt
	$(clock_report) --part-db $(CLOCK_PART_DB) --part-spef $(CLOCK_PART_SPEF) --top-db $(CLOCK_TOP_DB) \
	  --top-spef $(CLOCK_TOP_SPEF) --views $(CLOCK_PART_VIEWS) --out $(CLOCK_OUT)

# ---------------------------------------------------------------- power by group
# Each level's power at TT by group from sign-off, release 1.0 against the
# layouts just signed off; the top counts without its four partitions.
POWER_BEFORE ?= runs/excerpts/009_lpi_part_figures.json runs/excerpts/009_socorro_lpi_figures.json
POWER_AFTER  ?= build/signoff/lpi_part/report.json build/signoff/socorro_lpi/report.json
POWER_OUT    ?= build/power_groups.txt

# The table must fail a partition whose power rose.
build/checks/power_groups_case.txt: scripts/power_groups.py tests/cases/power_groups_part_higher.json $(POWER_BEFORE)
	@mkdir -p $(@D)
	! $(PYTHON) scripts/power_groups.py --before $(POWER_BEFORE) \
	  --after tests/cases/power_groups_part_higher.json $(word 2,$(POWER_BEFORE)) > $@.new
	grep -q "^FAIL power_groups: lpi_part not below 1.0$$" $@.new
	@mv $@.new $@

.PHONY: power-groups
power-groups: build/checks/power_groups_case.txt
	$(PYTHON) scripts/power_groups.py --before $(POWER_BEFORE) --after $(POWER_AFTER) > $(POWER_OUT) \
	  || { cat $(POWER_OUT); exit 1; }
	@cat $(POWER_OUT)

# ---------------------------------------------------------------- port buffers
# The top's port buffers by port group and place, which the cell-class record
# holds against the rule that each switching port has a buffer of its own.
PORT_BUFFER_PLACES ?= --region-east 91.206 --band-north 17.28 --partitions-north 179.28 --partitions-east 704.0

# The table must fail a port buffer that reaches no port.
build/checks/port_buffers_case.txt: scripts/port_buffers.py tests/cases/port_buffers_no_port.def
	@mkdir -p $(@D)
	! $(PYTHON) scripts/port_buffers.py --def tests/cases/port_buffers_no_port.def --region-east 10 \
	  --band-north 1 --partitions-north 20 --partitions-east 20 > $@.new
	grep -q "^FAIL port_buffers: 1 port buffers without a port group, such as input7$$" $@.new
	@mv $@.new $@

.PHONY: port-buffers
port-buffers: build/checks/port_buffers_case.txt
	@mkdir -p $(CELL_OUT)
	$(PYTHON) scripts/port_buffers.py --def $(CELL_TOP_DEF) $(PORT_BUFFER_PLACES) > $(CELL_OUT)/socorro_lpi_port_buffers.txt \
	  || { cat $(CELL_OUT)/socorro_lpi_port_buffers.txt; exit 1; }
	@cat $(CELL_OUT)/socorro_lpi_port_buffers.txt
