Tops: nets at the partition pins routed again for revision B
============================================================

Runs: ``make top-b`` (the released top's routed DEF read with partition revision B's abstract, and
its nets at the partitions routed again), ``make eco1-layout`` (ECO 1 made again on that top),
``make eco1-released-layout release-1.2-check`` (release 1.2's ECO on the released top, in a folder
of its own), ``make top-b-selftest``, ``make eco1-checks`` (flat timing, the clock budget table, the
clock budget against release 1.1, the cell shares, the scan shift of the ECO's 33 chains and the
ECO's equivalence), ``make handoff handoff-check handoff-model-check handoff-sdc-check``, ``make
flat-paths clock-analysis``; a run of ``signoff/louver_src_eco1.toml`` with ``--only
routing,lvs,frozen,goals``, then the sign-off runs listed under Sign-off below.

The cause
---------

Both tops were routed against the released partition's abstract, whose obstructions along the port
edge follow that partition's own wires (*Bank: partition revision B, SRAM clock gating*, section
Failures met on the way). Some of the tops' M2 to M6 wires and vias reach up to about 0.4 um inside
the partition outline along the pin edge, and partition revision B has wires of its own in 24 of
those places. Sign-off's ``lvs`` found 24 shorts and ``routing`` 337 rule violations there in run
012. Keep-outs in the partition left 11 pins without access, so the fix is on the top's side.

The stage
---------

``flow/top_b/partition_reroute.tcl`` reads the released top's routed DEF with revision B's abstract
in place of the released one, sets the top's two global connection rules again (a DEF holds none),
and takes the wires off every net with a wire or via inside a partition outline. The router then
routes those nets again with the top's layers and global-route capacities, by incremental global
routing and detailed routing. No cell is added, moved or resized, and no other wire is touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Nets with a wire inside a partition outline, routed again
     - 1,214: 1,208 on partition pins (the eight partition clock nets among them) and 6 top nets that
       crossed the released abstract's open window
   * - Incremental global routing
     - an overflow of 1 after the first pass, rerouted with the nets around it
   * - Detailed routing, violations by iteration
     - 33, 4, 3, 3, 3, 0; none left
   * - Nets whose routing differs from the released top's DEF
     - 1,073: 1,063 of the 1,214, and 10 others that the router moved in its repair; 151 of the 1,214
       came out as before
   * - Components, special nets (the power grid) and pins against the released top's DEF
     - the same, section for section
   * - Setup and hold on the flow's final report (extracted, slow and fast corner)
     - +67.99 ps, +13.39 ps (released top with the released partition's views: +68.01 ps,
       +13.39 ps)

ECO 1 is then made on that top by its own script, unchanged: 38 cells added, 131 fill and decap cells
removed, 84 nets routed again, as in release 1.2. Sign-off's frozen check of the ECO against the
re-routed top passes (pins, pin order, outline, clock tree and placement; 0 cells moved, 84 nets
rerouted). Release 1.2's ECO on the released top is built as before in ``build/eco1_released``, and
``make release-1.2-check`` finds it equal to release 1.2's manifest; the released top still rebuilds
to release 1.1's (``make released-check``, in CI).

Clocks and flat timing
----------------------

The partition clock nets are among the nets routed again, so the arrivals at the partition clock
pins move by up to 1.3 ps, and each partition's inside latency by up to 1.5 ps with the new slew at
its pin (``make clock-budget``, *Clock budget*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 012)
     - After
   * - Partition clock pins, slow corner
     - 210.7 to 215.6 ps, 4.9 ps apart
     - 211.6 to 216.1 ps, 4.5 ps apart
   * - Instances against the latency budget (140 ps slow, 83 ps fast, 15 ps allowed)
     - +6.2 to +12.4 ps, +1.8 to +6.0 ps
     - +6.4 to +12.4 ps, +1.9 to +6.1 ps
   * - Latest sink, slow corner
     - 375.6 ps
     - 377.2 ps
   * - Skew over both levels, slow and fast corner
     - 30.4 ps, 28.1 ps
     - 32.2 ps, 28.2 ps
   * - Flat timing, worst setup and hold in both modes
     - +29.6 ps, +9.1 ps
     - +29.59 ps, +9.14 ps
   * - Hold buffers and SLVT at the top
     - 3.72%, 2.26%
     - 3.72%, 2.26%

All 42 clock budget targets are met. ``make eco1-clock-budget`` still compares release 1.2's ECO,
timed with the released partition, with release 1.1's table: 367 figures, worst difference 0.10 ps.
The scan shift passes through all 33 top chains of the ECO's routed netlist, and eqcheck finds the
ECO's routed netlist equivalent to the patched RTL. The top's hand-off views agree with flat timing
within 0.85 ps at every port and corner (``make handoff-model-check``).

Sign-off
--------

A run of ``signoff/louver_src_eco1.toml`` with ``--only routing,lvs,frozen,goals`` on the top after
ECO 1: ``routing`` and ``lvs`` pass every item (their pending rows then failed, since nothing failed
under them, and left the list); ``frozen`` passes; ``goals`` can't be judged in such a run.

Whole run of ``signoff/louver_src_eco1.toml`` with ``--record`` on the top after ECO 1, with
revision B's abstract, timing views and GDS, and the partition's run 012: **SIGNOFF PASS**, 31
passed (``antenna``, ``rebuilt`` and ``record`` not applicable), in 99 minutes beside a CI run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (routed against the released abstract)
     - Run 013
   * - Setup, hold (worst of both modes and three corners)
     - +67.0 ps, +12.8 ps
     - +67.9 ps, +12.8 ps
   * - ``routing``
     - 337 rule violations at the partition pins
     - 0 violations, 0 shorts, 0 of 52,740 signal nets open
   * - ``lvs``
     - 24 shorts
     - 0 shorts; every cell and wire of the database in the GDS
   * - ``drc``
     - not finished
     - 0 violations on the 416 of the die's 2,080 windows that sign-off draws
   * - Power (workload run, functional mode, typical corner)
     - 354.2 mW, computed from the run's table (the run did not end)
     - 354.1 mW, of which 315.5 mW in the eight partitions
   * - Static IR drop, VDD and VSS (limit 2%)
     - 1.41%, 1.30%
     - 1.41%, 1.30%
   * - Frozen against the re-routed top; goals
     - against the released top
     - 0 changes of pins, pin order, outline, clock tree and placement; 38 cells added, 0 moved,
       84 nets rerouted
   * - Coverage, mutants
     - as released
     - 99.6% of lines and 99.1% of branches; 100% of all mutants and 95% of control mutants

The tops' draw of mutants leaves one control survivor in both runs, release 1.2's known one: an
extra read of destination SRAM 5 in ``u_bank3``, which the own test ``dest_reads_one_bank`` makes in
a copy and catches.

``--release`` run of ``signoff/louver_src_eco1.toml``: **SIGNOFF PASS**, 32 passed (``record``
compares with the whole run's figures).

Whole run of ``signoff/louver_src.toml`` with ``--record`` on the re-routed released top:
**SIGNOFF PASS**, 29 passed (``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` not
applicable), run beside the ECO's ``--release`` run. Setup +67.0 ps, hold +12.8 ps, power 354.1 mW,
IR drop 1.41% (VDD) and 1.30% (VSS), ``drc`` 0 violations on 416 of 2,080 windows, coverage 99.6% of
lines and 99.1% of branches, mutants 100% and 95% (the same survivor).

Failures met on the way
-----------------------

- The first whole run of the top after ECO 1 failed ``grid``: 322 supply pins of the ECO's new
  cells and fill were on no net. The re-routed top came from a DEF, which holds no global connection
  rules, so the ECO's ``global_connect`` had nothing to apply. The stage now sets the top's rules
  again, the ECO script stops when a supply pin is on no net after its ``global_connect``, and
  ``make top-b-selftest`` shows it stopping on a start database whose rules were cleared. That run
  was stopped once ``grid`` had failed and wrote no record.
- The flow's final report writes no SDC, so the ECO found no ``6_final.sdc`` beside the re-routed
  top; the stage copies the released top's.
- The stage's script first stood among the top's flow scripts, whose contents the released top's
  stage digests read, so an edit to it laid out the released top again (the same layout, in about
  three minutes). It moved to ``flow/top_b/``.
