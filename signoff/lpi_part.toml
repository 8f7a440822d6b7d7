# ============================================================================
# lpi_part.toml : sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/lpi_part.limits.toml"
design  = "designs/lpi_part.json"
patience = 3

[files]
synth = "build/lpi_part/synth/lpi_part.v"
def   = "build/lpi_part/final/lpi_part.def"
gds   = "build/lpi_part/final/lpi_part.gds"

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

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, lockup latches and chains are added by the layout flow"
