# ============================================================================
# socorro_lpi.toml : sign-off configuration of the top level
# ============================================================================

# The bumps' feed points are generated from the power grid (make bump-sources).
include = ["signoff/socorro_lpi.limits.toml", "signoff/socorro_lpi_bumps.toml"]
design  = "design.json"
patience = 3

# A run may judge saved copies of the layouts with -D top=FOLDER -D part=FOLDER.
[vars]
top         = "build/socorro_lpi"
part        = "build/lpi_part"
part_report = "build/signoff/lpi_part/report.json"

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

# ------------------------------------------------------------------ goals
# Release 1.1 holds the strip to its own outline and power at TT, both below
# release 1.0's (135,558 um2 and 335.47 mW with the partitions). Run 010
# read 332.23 mW for the strip, and 25.24 mW for the top's own logic (its
# clock tree, registers and combinational cells, without its SRAMs and the
# partitions), against 27.06 mW in 1.0. The bounds keep about 1.3 mW and
# 0.56 mW above those readings for the slew buffers that run 011 spreads,
# and stay below 1.0's figures.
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
