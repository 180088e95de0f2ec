Bank: first synthesis and placement
===================================

Run: ``make bank-place`` on the first complete bank RTL (commit 498990c), 4 threads.

Synthesis gave 5,744 cells (1,214 registers, 9 clock gates, 13.0% SLVT), a fifth of the 28,000 cells
that the plan had estimated before any RTL existed. A bank is mostly SRAM: 5,056 um2 of the 5,780 um2
that synthesis reports. We kept the function as specified and corrected the planned size in the
plan's "Sizes" section.

The SRAMs then set the outline. The row of eight destination register files with their pin channels
fixes the width at 83.16 um, and the two bin SRAM columns plus that row fix the height at 123.12 um.
That core is 10,238 um2, so the bank starts at 56.5% utilization from the synthesized area and 59.8%
after placement (taps and scan flops included), short of the specified 62% start. A tighter outline
would push a bin SRAM column into the destination row.

Placement at the slow corner with ideal clocks met timing::

    wns 23.3 ps   tns 0.0   worst hold 18.2 ps
    upd_credit (output)                          500.00  476.69   23.31 (MET)   reset feed-through
    u_apply.u_fp_add.s_use_near/D                767.14  704.95   62.19 (MET)

The worst clocked path runs from the A4 select register (fanout 36) through 23 cells into the FP32
adder's near-path flag. The bank's placed WNS is inside the 42 ps target, so no RTL change followed.
