Tops: via cuts at the partition edge
====================================

Runs: ``make top-merges`` in an empty build folder at commit 0140272, the own check
``flow/common/cut_spacing.py`` on both merged tops, ``make bank-b-abstract`` and ``make top-merges
top-final eco1-layout bump-sources-check`` with the new abstract, ``make cut-spacing
cut-spacing-selftest``, ``make handoff handoff-update top-picture eco1-picture level-shares``, and
the sign-off runs listed under Sign-off below.

The fault
---------

Both merged tops of 0140272 (the top and the top after ECO 1) held 12 pairs of V4 cuts 30 nm apart,
edge to edge, where the kit's rule asks for 33 nm (V4.S.1-2-3). All 12 lie along the port edge of
``g_bank6.u_bank6`` at y = 167.67 um, from x = 358.2 to 438.4 um. In each pair one cut is the top's,
from 167.664 to 167.688 um, where a top wire on M4 steps up to a partition pin, and the other is
the partition's own, from 167.718 to 167.742 um, where the pin's net leaves the pin inside the
partition. Sign-off's drc of run 014 passed on these layouts: it read 416 of the top's 2,080
windows.

The partition's LEF abstract is closed over the partition but for a window along the port edge,
where the partition's wires, the metal of its vias and its cells stand as obstructions shape by
shape. The via cuts were not in it, so the router could not keep the cut spacing to them.

The fix
-------

``flow/louver_bank/abstract.tcl`` writes every via cut of the partition that reaches into the
window as an obstruction on its cut layer, whole: 5,557 cuts on V1 to V5. A first abstract with
every cut stopped global routing, since the router found no access point on six pins in all eight
copies (``core_clk``, ``lane_rdata[1]``, ``lane_rdata[9]``, ``lane_wdata[11]``, ``scan_out[0]`` and
``scan_out[3]``, 43 pins in all). On each of these an M6 wire of the partition leaves the pin by a
V5 cut inside the pin. The abstract therefore leaves out a pin's own cut on the layer just above
the pin, in its pocket (ten cuts), and the own check below measures every top via against it.

The partition itself is unchanged: rebuilt in the empty build folder, its GDS equals the hand-off's
of release 1.5 but for its dates, and its timing views are equal. Its sign-off runs repeat run
014's figures.

Layout of the tops
------------------

The top was laid out again by its own flow from the new abstract, and ECO 1 was made on it by its
own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 014)
     - This run
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Flow's final report, setup and hold (extracted)
     - +46.7 ps, +12.3 ps
     - +46.7 ps, +12.3 ps
   * - Cut pairs closer than the rule, top and top after ECO 1 (``make cut-spacing``)
     - 12 and 12 (V4, 30 nm)
     - 0 and 0, of 16,725,861 and 16,726,198 cuts
   * - Top V4 and V5 cuts on a partition pin
     - not counted
     - 228 and 143
   * - Clock budget table
     -
     - equal to release 1.5's, all 42 targets met
   * - Flat timing, worst setup and hold
     - +25.50 ps, +9.14 ps
     - +25.50 ps, +9.14 ps
   * - Hold buffers and SLVT at the top
     - 3.68%, 2.24%
     - 3.68%, 2.24%

The top's wires and vias still reach into the window, up to 0.40 um inside the partition outline,
as the window allows. ECO 1 again added 38 cells, moved none and routed 84 nets again. A trial
with vias kept inside the pins of M1 alone (the flow's ``VIA_IN_PIN_MIN_LAYER`` and
``VIA_IN_PIN_MAX_LAYER``) gave the same routing, cut for cut, and was taken back.

The cut spacing check
---------------------

``make cut-spacing`` reads each merged GDS flat, through the partitions, and measures every cut of
V1 to V9 against its neighbours as the true distance between rectangles: 33 nm on V4 and V5, 45 nm
on V6 and V7, 57 nm on V8 and V9, and 18 nm on V1 to V3 (the wider spacings of V1 to V3 for cuts
that are not aligned are not measured). It found the 12 pairs on the layouts of 0140272, passes on
the partition and on both new tops, and ``make cut-spacing-selftest`` shows it failing on copies of
the partition's GDS with a V4 cut added 30 nm away edge to edge, 20 nm by 20 nm corner to corner
(no edges face each other), overlapping, or not a rectangle, and on a missing or cut-off file, and
passing with one added 33 nm away. It stands in for sign-off's cut spacing rules, which
``signoff/pending`` lists as a tool row.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``signoff/louver_bank.toml`` whole
     - **SIGNOFF PASS**, 30 passed
     - run 014's: +30.1 ps, +6.1 ps, 39.442 mW
   * - ``signoff/louver_bank.toml --release``
     - **SIGNOFF PASS**, 30 passed
     -
   * - ``signoff/louver_src_eco1.toml`` whole, ``--record``
     - **SIGNOFF PASS**, 31 passed
     - see below
   * - ``signoff/louver_src_eco1.toml --release``
     - **SIGNOFF PASS**, 32 passed (``record`` within 2% of the whole run)
     -
   * - ``signoff/louver_src.toml`` whole, ``--record``
     - **SIGNOFF PASS**, 29 passed (``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
       not applicable)
     - see below

.. list-table::
   :header-rows: 1

   * - Figure
     - Top after ECO 1 (run 014)
     - Top after ECO 1 (this run)
     - Top (this run)
   * - Setup, hold (worst of both modes and three corners)
     - +30.6 ps, +11.3 ps
     - +30.6 ps, +11.3 ps
     - +46.7 ps, +11.3 ps
   * - ``routing``
     - 0 violations, 0 of 52,865 signal nets open
     - 0 violations, 0 of 52,865 signal nets open
     - 0 violations, 0 of 52,827 signal nets open
   * - ``drc``
     - 0 violations on 416 of 2,080 windows
     - 0 violations on 416 of 2,080 windows
     - 0 violations on 416 of 2,080 windows
   * - Power (workload run, functional mode, typical corner)
     - 354.0 mW
     - 354.0 mW
     - 354.0 mW
   * - Static IR drop, VDD and VSS (limit 2%)
     - 1.37%, 1.27%
     - 1.37%, 1.27%
     - 1.37%, 1.27%
   * - Frozen against the top; goals
     - 38 cells added, 0 moved, 84 nets rerouted
     - 38 cells added, 0 moved, 84 nets rerouted
     - not applicable
   * - Coverage, mutants
     - 99.6% and 99.1%; 100% and 95%
     - 99.6% and 99.1%; 100% and 95%
     - 99.6% and 99.1%; 100% and 95%

Every figure of both tops equals run 014's within the last digit shown. The tops' draw of mutants
leaves release 1.2's known control survivor, an extra read of destination SRAM 5 in ``u_bank3``.
Each drc run of the tops notes that nothing fails under the tool row of ``signoff/pending``; the row
stays, since the own check stands in for those rules.

Failures met on the way
-----------------------

- The partition's first whole run in the empty build folder failed ``frozen``, whose start is the
  released partition's DEF (``build/louver_bank``), not yet built; ``make bank-final`` built it and
  the run was repeated.
- The ECO's first whole run stopped with the patched sources missing (``make eco1-sources`` had not
  run in the new build folder); it was stopped and started again once they were made.

``signoff run signoff/louver_src_eco1.toml --only drc --seed 2`` on the top after ECO 1, whose
416 windows are reported to cover the first of the 12 places (the windows were not read here), passed (0 violations; SIGNOFF PARTIAL, as for any
``--only`` run). CI on a clean clone of commit 648af83 (``bash .ci/run``, empty HOME): 75 passed,
0 failed, 2 listed as ``signoff/pending`` lists them, in 42 minutes, the four cut spacing steps
among the passed.

Not run: sign-off's drc at other windows of the released top, and ``make signoff`` as one command
from a clean checkout (each of its steps was run on its own in an empty build folder).
