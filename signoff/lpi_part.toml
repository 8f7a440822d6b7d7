# ============================================================================
# lpi_part.toml : sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/lpi_part.limits.toml"
design  = "designs/lpi_part.json"
patience = 3

# A run may judge a saved copy of the layout with -D part=FOLDER.
[vars]
part = "build/lpi_part"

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
[[extra_bench]]
top      = "lpi_part_tb"
files    = ["tb/lpi_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

# ------------------------------------------------------------------ goals
# Release 1.1 holds the partition to its own outline and to a power at TT
# below release 1.0's (24,865 um2 and 69.69 mW). Run 010 read 69.05 to
# 69.70 mW on its attempts, by the hold buffers and sizing each left.
[[goal]]
figure = "die_area_um2"
max    = 23926

[[goal]]
figure = "power_mw"
max    = 69.5
