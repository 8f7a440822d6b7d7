==========================================
Run 001: trial synthesis and lag depth
==========================================

Both levels were synthesized at the slow corner (RVT, LVT and SLVT) with the
partition RTL of the first complete revision, at 666.667 ps, before scan and
layout. The partition was synthesized for each allowed ``LAG_DEPTH``.

=========  ==============  ==========
Depth      Cells           Registers
=========  ==============  ==========
1          23,561          6,909
2          28,586          9,277
3          30,991          11,597
4          38,394          13,933
5          40,528          16,253
=========  ==============  ==========

The top alone came to 16,420 cells (6,336 registers, 26 clock gates), against
the planned 35,000.

Every depth falls well short of the planned 69,000 cells per partition. The
lag buffers are clock gated, one gate per entry, which removes about 9,000
enable multiplexers that the plan's estimate seems to have counted. No logic
was added to reach the planned size. ``LAG_DEPTH`` was set to 5, the depth
nearest to 69,000.

The first trial of the partition missed 667 ps by about 50 ps on a path from
a core port to the scheduler's grant and back to the port's pointer. The
replay pointers, owe bits and credit check were moved into the scheduler,
after which the synthesis estimate met the period with about 30 ps left for
wires. The first top trial missed by about 5 ps on the assembler's line
select, which is now decoded a cycle early.

Not checked here: timing with wires, scan and clock tree (runs 002 to 004).
