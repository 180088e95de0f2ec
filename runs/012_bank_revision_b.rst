Bank: partition revision B, SRAM clock gating (release 1.4)
=============================================================

Runs: ``make bank-b-cts``, ``make bank-b-final`` and ``make bank-b-abstract`` (revision B from
``rtl/``, eight threads); the partition's clock reports on the tree's and the routed databases, and
``flow/common/sram_pin_slack.tcl`` on both; whole runs of ``signoff/louver_bank.toml`` with
``--record`` and a ``--release`` run; ``make power-breakdown`` on the whole run; ``make flat-timing
clock-budget level-shares``; a whole run of ``signoff/louver_src_eco1.toml`` with ``--record`` and a
run of ``signoff/louver_src.toml`` with ``--only`` on the tops' kept layouts with the new partition
merged in; the project's own tests of the gates (``make -C tests all``, ``make scan-check-b
scan-check-b-spoiled bank-b-scan``).

The change
----------

Release 1.3's power recovery (run 011) showed that the 20 SRAM clock pins take 66.1 mW of the
partition's 97.7 mW on every edge, enabled or not. Revision B gates each pin with its SRAM port's
enable in the RTL (*Louver-SRC implementation plan*, section Partition revision B). The partition is
laid out by its own flow in the released outline, macro placement, pins and pin order, at the same
start utilization: 63% effective at the floorplan, 67% placed. The released partition (revision A)
is still built from ``rtl/revision_a/``: its netlist and the top's synthesized netlists came out
byte for byte as in release 1.3, so the tops keep their routed layouts.

Clock tree, before routing
--------------------------

The flow's timing repair before the tree resized the 20 gates from the RTL's ICGx4 (SLVT) to
ICGx8DC (SLVT). The revision B clock tree hook placed each gate just outside its SRAM's macro edge at
the clock pin, and found no buffer between any gate and its pin after the tree. The tree step added
one root buffer to meet its aim (169.5 ps by placement estimate for an aim of 162.8 ps). On the
tree's database with placement parasitics (``cts_clock_*.rpt``, ``sram_pin_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Flops' insertion, mean (1,214 sinks)
     - 177.6 ps
     - 101.3 ps
   * - SRAM clock pins' insertion, mean (20 pins)
     - 186.3 ps
     - 111.3 ps
   * - SRAM pins after the flops' mean
     - +8.7 ps
     - +10.0 ps
   * - Skew with the SRAM pins counted
     - 18.5 ps
     - 17.8 ps
   * - Hold into destination ``ren_in``, ``wmask_in``, bin ``ce_in`` (run 011: 27.9, 30.0, 36.3 ps)
     -
     - 23.6, 34.9, 21.4 ps
   * - Setup into the enables of the ``rclk``, ``wclk`` and bin ``clk`` gates
     - 178.0, 239.2, 181.4 ps
     -
   * - Worst setup, worst hold
     - +22.9 ps
     - +10.0 ps

The enable paths keep at least 178 ps at the gates, so no enable decode moved a cycle earlier. Every
hold into an SRAM pin stays above the flow's 10 ps margin, so detailed routing started.

Routed partition
----------------

Global routing ended without overflow, detailed routing with no violation. On the routed database
with extracted parasitics (final clock reports): SRAM pins +5.5 ps (slow) and +6.9 ps (fast) after
the flops' mean, skew 16.7 and 15.9 ps, fast-corner hold into ``ren_in`` 33.0 ps, ``wmask_in``
42.3 ps, ``ce_in`` 35.9 ps, and the least into any SRAM pin 11.3 ps (bin ``wd_in``). 7,090 cells,
1,055.2 um2; hold buffers 2.62% of cell area, SLVT 11.92% of cells (``make level-shares``).

Sign-off of the partition
-------------------------

The first whole run failed on ``goals`` alone: the pending list still held release 1.3's power row,
and sign-off fails a pending row under which nothing fails. The row came out, and the second whole
run gave **SIGNOFF PASS**, 29 checks passed, with ``--record``: setup +30.1 ps (slow), hold +6.1 ps
(fast), 39.442 mW, IR drop 0.24% (VDD) and 0.27% (VSS), coverage 99.4% of lines and 99.3% of
branches, mutants 86.7% and 95.0% of the control draw. Each rebuild of the partition writes a GDS
with a new date in it, which the tops' ``levels`` check compares, so the whole run was repeated
after the last rebuild (its DEF byte for byte the same), with the same figures. The ``--release``
run after it:
**SIGNOFF PASS**, 30 checks passed.

.. list-table:: Power by class (``make power-breakdown``), mW
   :header-rows: 1

   * - Class
     - Release 1.3
     - Revision B
   * - SRAMs with their estimates (12)
     - 94.132
     - 35.667
   * - Flops (1,214)
     - 1.388
     - 1.421
   * - Other logic
     - 1.267
     - 1.647
   * - Clock tree
     - 0.887
     - 0.607
   * - Clock gates, of which the 20 SRAM gates
     - 0.013, none
     - 0.100, 0.088
   * - Partition
     - 97.724
     - 39.442

"Other logic" is combinational cells and hold buffers; release 1.3's figures are those of run 011
and ``make power-breakdown`` on it. By unit, revision B: the eight destination SRAMs 24.747 mW
(release 1.2: 72.662), the four bin SRAMs 10.920 mW (21.470), apply pipeline 1.899, clock tree
0.607, bin manager 0.511, port registers 0.255, FP32 adder 0.163, op unit 0.137, ingress 0.110,
load and drain lane 0.091 mW. The SRAMs' 35.667 mW is the specified 28.0 mW of estimates and
7.667 mW of Liberty power, nearly all of it their clock pins on the edges that their enables let
through. The breakdown's estimate of what further gating would save (5.4 mW) is for clock pins
still gated here and does not apply.

Mutants
-------

Sign-off's draw on the new RTL leaves five survivors. Three are those of earlier releases (an
operation code that the register never accepts, a bin set swap that needs a threshold of 0, and
``bank_empty``, which the own test ``bank_empty`` catches). Two are new:

- A destination SRAM's ``ren_in`` stuck at 1 (extra reads). The SRAM's output changes only where
  nothing uses it, as with the tops' known survivor; the own test ``dest_reads`` counts reads at the
  macro pins and fails on an extra-read fault in every partition and in one partition alone
  (``dest_reads_one_bank``). This mutant itself was not run through it.
- A bin SRAM gate's test enable stuck at 1, so that gate passes every edge. Sign-off's mutant runs
  leave out assertions, and the ports can't show an edge on an idle SRAM. The wrapper's edge check
  fails on such an edge in every simulation that carries it; ``edge_check_selftest`` shows it
  failing on a read gate with its enable forced high. This mutant itself was not run through it.

Tops with the new partition
---------------------------

Both tops keep their routed layouts and clock trees: their synthesized netlists and routed DEFs are
those of release 1.3, and ``make top-merges`` merges each with revision B's GDS. The partition's
budgets held, so the tops' clock trees and routing were not redone. Whole run of
``signoff/louver_src_eco1.toml`` with ``--record``: every check that finished passes but ``routing``, which fails on the 337 rule violations that its report lists between top wires at the partition pins and revision B's abstract (shorts, spacing and end-of-line rules on M2 to M6), and ``lvs`` (24 shorts, open); ``drc`` had not finished when the release landed, so the run gave no verdict and wrote no record. Run of
``signoff/louver_src.toml`` on the released top, with ``--only`` all checks but ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``drc`` and ``lvs`` (the whole run was stopped by the
machine's memory when it ran beside the ECO's, and there was no time for another): every check that finished passes (the run had not ended when the release landed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 011)
     - Release 1.4
   * - Top after ECO 1: setup, hold
     - +67.0 ps, +12.8 ps
     - +67.0 ps, +12.8 ps
   * - Released top: setup, hold
     - +68.0 ps, +12.8 ps
     - +68.0 ps, +12.8 ps
   * - Top power (the tops' own cells and the eight partitions at their own run's figure)
     - 820.412 mW
     - 354.2 mW, from the ECO run's power table (own cells 38.6 mW) and eight partitions at 39.442 mW
   * - Top static IR drop, VDD and VSS (limit 2%)
     - 1.956%, 1.845%
     - 1.41%, 1.30% (top after ECO 1)

The tops' ``lvs`` finds 24 shorts and ``routing`` the rule violations around them (below), both
listed in ``signoff/pending``, so the tops are not signed off, and their ``--release`` runs were not made. CI's mutant runs on both tops pass; the
tops' draw leaves one survivor, an extra read of destination SRAM 5 in ``u_bank3``, which the own
test ``dest_reads_one_bank`` makes in a copy and catches.

Failures met on the way
-----------------------

- The first form of the edge check, one property at the core clock's falling edge with ``$past``,
  failed the testbench's ``core_reset`` run in all eight partitions at one falling edge that the
  bench's simulator did not report to the property, while the gated clock was right. The checks now
  use rising edges only: one at the gated edge and one deferred to the end of the core clock's edge.
  Both were shown failing on a forced-high and a forced-low gate enable.
- The partition's first whole sign-off run failed on ``goals``, as above, only for the stale pending
  row.
- The tops' whole runs failed ``lvs`` with 24 shorts, each between two top nets at neighbouring
  pins of the partitions in the south row (FS), for example ``u_bank1`` ``upd_row[4]`` and
  ``upd_row[6]``. Both tops were routed against the released partition's abstract, whose
  obstructions follow that partition's own wires, and the top's router used the free places: its
  M2 to M6 wires and vias reach up to about 0.4 um inside the partition outline along the pin edge,
  with M3 and M4 stubs and vias right at the pins. Revision B's own wires now stand in some of those
  places. A first fix laid routing keep-outs in the partition for every top shape inside its
  outline (from both tops' routed DEFs, turned into the partition's coordinates): grown by 50 nm,
  39 pins had no access point for the detailed router (DRT-0073), 21 at the shapes' own size, and
  leaving out the shapes of each pin's own net within 0.3 um of it still left 11 pins shut in, because other top nets' M4 and M6 wires cross right
  over them and the router takes no planar access at a block pin. That fix was taken back, and
  the partition is the one without keep-outs (its DEF is byte for byte the one signed off). The
  tops' ``lvs`` stays open in ``signoff/pending``. The fix that the plan allows is to route both
  tops again from their kept placement against revision B's abstract, and then run ECO 1 again on
  the released top; it was not made in this release.
- A hand-off build started at two threads rewrote the stage digests of both partitions, whose
  settings include the thread count, and began to lay out the released partition again; it was
  stopped, and the next build at the default count put it back. Revision B's layout came out the
  same DEF at eight, four and two threads; its make rules now pin eight.
