# ============================================================================
# tools.mk : commands for synthesis, layout, simulation and proofs
# ============================================================================

SYNTH_THREADS := 4
PNR_THREADS   := 8
EQUIV_THREADS := 4

SYNTH := gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)
PNR   := laypnr -no_splash -threads $(PNR_THREADS) -exit
EQUIV := eqcheck --config

# one testbench run, with {list} and {top} filled in by scripts/survivor_probe.py
BENCH_SIM := poppy sim --threads 1 --timescale 1ns/1ps +incdir+tb -f {list} --top {top}
