# ============================================================================
# socorro_lpi_eco.toml : sign-off of the top's AXI reset ECO
# ============================================================================

# The top's AXI reset ECO is judged with the ECO partition's views and
# layout. Its design file names the patched RTL and testbench, which make
# applies to a copy under build/eco/src. The bumps' feed points are
# generated from the power grid (make bump-sources).
include  = ["signoff/socorro_lpi.limits.toml", "signoff/socorro_lpi_bumps.toml"]
name     = "socorro_lpi-eco"
design   = "design_eco.json"
patience = 3

# A run may judge saved copies of the layouts with -D top=FOLDER -D part=FOLDER.
[vars]
top         = "build/socorro_lpi_eco"
part        = "build/lpi_part_eco"
part_report = "build/signoff/lpi_part-eco/report.json"
start       = "build/socorro_lpi/final.def"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ----------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/socorro_lpi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/socorro_lpi_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "lpi_part"
lef  = "$part/views/lpi_part.lef"
gds  = "$part/final.gds"
lib  = { slow = "$part/views/lpi_part_ss.lib", typical = "$part/views/lpi_part_tt.lib", fast = "$part/views/lpi_part_ff.lib" }
report = "$part_report"

# ---------------------------------------------------------- port budgets
# The scan ports are timed in functional mode too, since the chains pass
# functional flops; the specification gives them no functional budget.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous chip reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan mode the synchronizer is bypassed and the tester drives the reset directly"

# ------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters a level, to hold data across the clock skew between levels"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte-lane bits of the 32-bit register port, which the specification has the port ignore"

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, lockup latches and chains are added by the layout flow"

# ---------------------------------------------------------------- faults
# Each patch damages one SRAM model's read data; the bench must catch it.
[[fault]]
patch = "tests/cases/bench_mirror_read_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_staging_read_bit.patch"
fails = "bench"

# ----------------------------------------------------------------- frozen
# The ECO starts from release 1.1's final layout of the top and keeps its
# pins, their order, the outline, every start cell in its place and the
# clock tree. It adds one gate for each AXI handshake output and removes
# nothing.
[frozen]
start = "$start"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ------------------------------------------------------------------ goals
# The strip keeps release 1.1's outline and goals: power at TT within
# 333.5 mW with the ECO partitions, and the top's own logic (its clock tree,
# registers and combinational cells) within 25.8 mW. The ECO adds two gates,
# removes, resizes and moves no cell, and reroutes only the five nets whose
# pins change: the two new ones, the two old handshake nets and rst_n's
# buffered net.
[[goal]]
figure = "die_area_um2"
max    = 130127

[[goal]]
figure = "power_mw"
max    = 333.5

[[goal]]
figure = "own_logic_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 25.8

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
