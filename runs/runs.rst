====
Runs
====

Each row is one layout run that decided something. Slack is at the slow
corner for setup and the fast corner for hold, in ps, from the flow's own
timing unless the row says sign-off. Area is standard-cell area over the core
less the SRAMs (the plan's utilization). A record of each run is beside this
file.

====  ============  ===========  =========  ========  ========  ========  =====  ===========  ================================
Run   Level         Stage        WNS        TNS       Hold      Overflow  DRC    Utilization  Decided
====  ============  ===========  =========  ========  ========  ========  =====  ===========  ================================
001   both          synthesis    n/a        n/a       n/a       n/a       n/a    n/a          ``LAG_DEPTH`` 5; partition below plan
002   lpi_part      place        -27.3      -44.6     n/a       n/a       n/a    56.2%        LVT port buffers, outline growth
003   lpi_part      route        +2.3       0         +6.07     0         0      about 56%    scan links by leaf, SRAM clock
004   socorro_lpi   route        -761       -10,431   +5.0      0         0      19.5% (top)  wider band, chain order, budgets
005   lpi_part      sign-off     +0         0         +6.3      0         0      55.1%        clock-net names; restarted
005   socorro_lpi   sign-off     -2.1       -3.2      n/a       0         0      20.3% (top)  synchronous reset synchronizer
006   lpi_part      sign-off     +0         0         +6.06     0         0      54.5%        open: IR 1.53%, mutants 25/30
006   socorro_lpi   sign-off     +16.0      0         +4.54     0         0      19.4% (top)  open: IR 2.25%, flat -19.66 ps
007   lpi_part      sign-off     +0         0         +8.23     0         0      53.5%        SIGNOFF PASS; IR 0.94%, SLVT tree
007   socorro_lpi   route        n/a        n/a       n/a       0         109    n/a          north-band M7 clear of core straps
007   socorro_lpi   sign-off     +0         0         +4.89     0         0      21.5% (top)  SIGNOFF PASS; IR 1.90%, ECO
008   lpi_part      release      +0         0         +8.23     0         0      53.5%        SIGNOFF PASS, release bars
008   socorro_lpi   release      +0         0         +4.89     0         0      21.5% (top)  SIGNOFF PASS, release bars
010   lpi_part      route        +0         0         +6.65     0         0      56.1%        1.1 outline, three rows lower
010   lpi_part      route        +0         0         +6.15     0         0      56.1%        router's hold padding off
010   lpi_part      route        +0         0         +6.16     0         0      55.7%        clock gates ICGx2 SLVT
010   socorro_lpi   route        +18.3      0         +3.15     0         0      n/a          hold 1,939; SRAMs early
010   lpi_part      sign-off     +0         0         n/a       0         0      55.8%        FAIL electrical, port buffers
010   lpi_part      sign-off     +0         0         +3.03     0         0      55.9%        FAIL goals, power 69.92 mW
010   socorro_lpi   sign-off     n/a        n/a       -16.4     0         0      n/a          stopped; hold at a lockup latch
010   lpi_part      sign-off     +0         0         +3.12     0         0      55.8%        SIGNOFF PASS, --record
010   socorro_lpi   sign-off     +0         0         n/a       0         0      38.3% (top)  FAIL ir 2.30%, goals; stopped
011   socorro_lpi   route        +0         0         +3.13     16        0      n/a          wider channel: IR 1.83%, no
011   socorro_lpi   route        +0         0         +3.10     6         0      38.3% (top)  buffers spread: IR 1.57%
011   socorro_lpi   sign-off     +0         0         +0.64     6         0      38.3% (top)  SIGNOFF PASS, --record; IR 1.73%
012   lpi_part      release      +0         0         +3.12     n/a       0      55.8%        SIGNOFF PASS, release bars
012   socorro_lpi   release      +0         0         +0.64     6         0      38.3% (top)  SIGNOFF PASS, release bars
013   lpi_part      ECO (A)      -215.86    -7,752    +6.41     0         0      n/a          patch mapped for area too slow
013   lpi_part      ECO (C)      +16.78     0         +6.38     0         0      n/a          a clock leaf moved aside
013   lpi_part      ECO (E)      +11.83     0         +5.07     0         0      n/a          clock held; trunk +2.2 fF
013   lpi_part      ECO (I)      +10.78     0         +6.48     0         0      55.8%        adopted: long new nets spaced
013   lpi_part      sign-off     +0         0         +3.16     0         0      55.8%        all but grid; fill fix, record
013   socorro_lpi   sign-off     +0         0         +0.64     0         0      38.3% (top)  open: frozen (tool), record
015   socorro_lpi   ECO          -9.23      -21.2     +3.31     0         0      n/a          2 gates; core_wvalid, own timer
015   lpi_part      sign-off     +0         0         +3.16     0         0      55.8%        SIGNOFF PASS; pace case, 28/30
015   socorro_lpi   sign-off     +0         0         +0.64     0         0      38.3% (top)  SIGNOFF PASS, --record
016   lpi_part      release      +0         0         +3.16     n/a       0      55.8%        SIGNOFF PASS, release bars
016   socorro_lpi   release      +0         0         +0.64     0         0      38.3% (top)  SIGNOFF PASS, release bars
====  ============  ===========  =========  ========  ========  ========  =====  ===========  ================================

Run 013 is release 1.2's credit ECO on the 1.1 databases
(``013_credit_eco.rst``); its ECO rows give the stage's own timing on
extracted wires (setup of the flops at SS), and run 014 is the release
procedure of 1.2 (``014_release_1_2.rst``). Run 015 is release 1.3's AXI4
reset ECO of the top and the sign-off of both levels in the working tree
(``015_axi_reset_eco.rst``); its ECO row gives the stage's own timing on
extracted wires, whose setup misses lie on ``core_wvalid`` outputs that the
stage does not touch and that sign-off passes. Run 016 is the release
procedure of 1.3 (``016_release_1_3.rst``). Run 010 lays out release 1.1; its record is ``010_release_1_1.rst``, and
the rows above are the attempts that decided something, with their
figures. Run 011 closes the top's IR drop on the 1.1 layouts and
signs the top off (``011_top_ir.rst``); run 012 is the release procedure of
1.1 from a clean checkout (``012_release.rst``). The overflow of the run-011
rows is what incremental global routing left after the repair, in tracks;
detailed routing then ended without violations. Run 009 made no layout. It changed only the bench and the project's own
checks, and both levels gave SIGNOFF PASS again on the layouts of run 008
with the new bench. Its record is ``009_bench.rst``.
