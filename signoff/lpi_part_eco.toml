# ============================================================================
# lpi_part_eco.toml : sign-off of the partition's credit ECO
# ============================================================================

# Release 1.2 changes the credit error of every core port by an ECO on
# release 1.1's final database. The design file names the patched RTL,
# model and testbench, which make applies to a copy under build/eco/src.
include = ["signoff/lpi_part.limits.toml", "signoff/lpi_part_eco_swept.toml"]
name    = "lpi_part-eco"
design  = "designs/lpi_part_eco.json"
patience = 3

# A run may judge a saved copy of the layout with -D part=FOLDER.
[vars]
part  = "build/lpi_part_eco"
start = "build/lpi_part/final.def"

[files]
synth = "$part/synth.v"
def   = "$part/final.def"
gds   = "$part/final.gds"

# ----------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lpi_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpi_part_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters a level, to hold data across the clock skew between levels"

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, lockup latches and chains are added by the layout flow"

# --------------------------------------------------------------- benches
# The top's testbench reaches the partition only through the broadcast root,
# which holds word 0 on the idle bus. This one drives the partition's pins
# under the partition's own input rules, with noise on the idle bus.
# Its credit run drives the exact credit cases on each of the 16 ports.
[[extra_bench]]
top      = "lpi_part_tb"
files    = ["build/eco/src/tb/lpi_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+test=credit"]

# ---------------------------------------------------------- port budgets
# The partition's own budgets, set in the specification from the floorplan.
# The buses' earliest arrivals are those of the registers that drive them.
[[timing.port]]
name      = ["pass_in_*", "pass_out_*"]
modes     = ["func"]
input_ns  = [0.010, 0.440]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["bc_in_*", "bc_out_*"]
modes     = ["func"]
input_ns  = [0.020, 0.380]
output_ns = [0.0, 0.310]

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = ["rst_n", "cfg_*", "stat_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["pass_in_*"]
modes     = ["shift"]
input_ns  = [0.010, 1.0]

[[timing.port]]
name      = ["bc_in_*"]
modes     = ["shift"]
input_ns  = [0.020, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------- frozen
# The ECO starts from release 1.1's final layout and keeps its pins, their
# order, the outline, every start cell in its place and the clock tree. The
# cells it removes are the gates of the old credit terms that drive nothing
# once the new terms are in (signoff/lpi_part_eco_swept.toml, generated).
[frozen]
start  = "$start"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "gates of the old credit terms, swept once dead"

[[rebuilt]]
committed = "signoff/lpi_part_eco_swept.toml"
built     = "$part/swept.toml"

# ------------------------------------------------------------------ goals
# The ECO keeps release 1.1's outline, and its power at TT within 0.5% of
# release 1.1's 69.34 mW (run 011's record). It adds a patch of 46 cells and
# a reset buffer to each of the 16 ports (752 cells), removes only the gates
# of the old terms that drive nothing (653), resizes and moves no start cell,
# and reroutes the nets of the new and removed pins with the neighbours that
# the router moves aside, about 1,900 nets of the partition's 52,448.
[[goal]]
figure = "die_area_um2"
max    = 23926

[[goal]]
figure = "power_mw"
max    = 69.68

[[goal]]
figure = "cells_added"
max    = 760

[[goal]]
figure = "cells_removed"
max    = 653

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
