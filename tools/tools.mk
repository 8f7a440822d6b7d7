# ============================================================================
# tools.mk : commands for synthesis, layout, simulation and proofs
# ============================================================================

SYNTH_THREADS := 4
PNR_THREADS   := 8
SIM_THREADS   := 4
EQUIV_THREADS := 4

SYNTH := gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)
PNR   := laypnr -no_splash -threads $(PNR_THREADS) -exit
SIM   := poppy sim --threads $(SIM_THREADS)
EQUIV := eqcheck --config
