Top: power grid for the partitions' current, and the whole sign-off run
=======================================================================

Runs: ``make bank-final bank-abstract top-final`` from a clean build folder, then ``signoff run
signoff/louver_bank.toml``, partial runs of ``power,ir`` and of ``drc`` on the top, the grid change
below with ``make top-final``, and ``signoff run signoff/louver_src.toml --record``. Layout steps
used 4 threads.

The partitions' current
-----------------------

The top's first drop figures (1.73% on VDD, 2.25% on VSS, run 006) counted no power for the
partitions, because the bank's own sign-off run was not in the build folder when the top was run.
With that run present, sign-off counts each of the eight partitions at the 97.9 mW of its own run,
0.78 W in all against the spine's 39 mW, and the drop on the first grid rose far over the top's 2%::

    note: each louver_bank counts with the 97.92 mW of its own run
    fail drop/VSS: 4.1846 % (at most 2), 29.3 mV at u_bank3 (208.14, 67.527)
    VDD  Worstcase IR drop: 4.31e-02 V   Percentage drop : 6.16 %

The worst nodes were the partitions' own, the south pair in the middle columns worst (u_bank3 6.2%,
u_bank7 6.0%, u_bank2 5.8%, u_bank0 3.8%), and the worst spine cell sat at the edge of u_bank7. We
summed the resistive loss of every segment in the current report by layer (width and the kit's
sheet resistance of each layer, vias left out): M8 15.3 mW, M6 11.0 mW, M9 10.9 mW and M7 3.0 mW.
The partitions' current runs from the bumps down M9, M8 and M7 into the partitions' M6 pins, and the
thin top metals (0.401 ohm a square) carried the drop. M8 and M9 straps were 1.6 um wide at a 10 um
pair pitch, 16% of each layer for each net, and the M7 straps at a 10 um pitch left up to 5 um of
thin M6 pin between a partition's current and the next via.

Fixes
-----

- M8 and M9 straps are now 2.0 um wide, the most that the deck's width rule allows, at a 6.25 um pair
  pitch with 1.0 um inside a pair, which is 32% of each layer for each net. Every eighth pair is
  centred on a bump row or column. pdngen refuses a pitch below twice the strap width plus spacing
  (PDN-0175 at 6.25 um with a 1.25 um spacing), so the spacing inside a pair is 1.0 um, the deck's
  spacing for long edges.
- M7 straps run at a 5 um pitch. Global routing had used 1.9% of M7.
- Each bump is fed over its pad, not at one point. The bump lands on a 16 um pad above M9, which joins
  every M9 strap of its own net beneath it. ``bump_sources.py`` writes the feed points from the routed
  DEF, 2 um apart along those straps inside the pad's outline, 14 for each bump.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD drop
     - VSS drop
     - Setup, flow (ps)
     - Hold, flow (ps)
   * - M8/M9 1.6 um at 10 um, M7 at 10 um (run 006)
     - a point a bump, partitions not counted
     - 1.73%
     - 2.25%
     - +51.4
     - +5.7
   * - the same grid, rebuilt (the same figures as run 006)
     - points under each pad, partitions counted
     - 6.16%
     - 4.18%
     - +51.4
     - +5.7
   * - M8/M9 2.0 um at 6.25 um, M7 at 5 um
     - points under each pad, partitions counted
     - 1.81%
     - 1.78%
     - +48.3
     - +6.3

The top's total power in both runs was 822 mW. The flat run after the change reads setup +38.5 ps and
hold +5.4 ps, and the clock budget table moved the partition pins from 202 to 207 ps to 215.5 to
219.2 ps, inside the plan's 300 ps and 3.7 ps apart. Hold buffers are 3.49% and SLVT 2.98% of the
top's cells.

DRC
---

A ``drc`` run on the first grid ran the deck on 416 of the die's 2,080 windows and found no marker
beyond the rules that stock blocks break (210,482 markers in 16 such rules). The M5.W.5 and M2
spacing markers that run 006 reported came from reading the window reports whole: each window is
cut with 0.6 um of margin, a shape that crosses the margin is kept whole while a neighbour just
outside it is not, and the deck marks such places. Sign-off counts only the markers that touch the
window itself. The same run failed ``gds/cells``: the top's GDS had been merged before the bank's own
GDS existed in the new build folder (``make top-final bank-final`` ran the top first), so the bank
cell in it was the abstract. The next ``make top-final`` merged the bank's layout, and a comparison
of the bank cell on every mask layer found no difference.

Sign-off
--------

The whole run on the new grid gave SIGNOFF PASS, the top's first. It took 75 minutes on 15 cores, and
the timing audits ended 54 minutes and ``drc`` 65 minutes after the start::

    PASS  ir      drop/VDD 1.8121 % (at most 2), 12.7 mV at g_bank5.u_bank5 (303.324, 67.143)
                  drop/VSS 1.7817 % (at most 2), 12.5 mV at core_clk_north3 (397.872, 147.42)
    PASS  drc     ran 258 rules; 599556 markers lie in 16 rules that stock blocks break too
    PASS  levels  build/signoff/louver_bank/report.json says PASS
    PASS  goals   bench_bank_updates_per_cycle 0.736 (at least 0.6)
    SIGNOFF PASS louver_src: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing at each mode and corner::

    func   setup  slow +51.0 ps   typical +168.5 ps   fast +211.4 ps
    func   hold   slow +33.0 ps   typical  +22.4 ps   fast  +11.8 ps
    shift  setup  slow +6.53 ns   typical  +6.66 ns   fast  +6.73 ns
    shift  hold   slow +33.0 ps   typical  +22.4 ps   fast  +11.8 ps

The worst setup path runs from ``ld_out_ready`` to the drain buffer's fill counter, and the worst
hold path from ``scan_in[24]`` to a handshake flop's scan input. The run wrote the top's figures to
``runs/signoff.csv`` (``--record``); the record check compares against them from the next run on.

Not checked
-----------

The partitions' power includes the SRAMs' Liberty clock power on top of the specified 2.0 and 2.5 mW
a macro, so the drop is on the high side of the specification's estimate. The drop inside a partition
(0.98%, its own run) and at the top add up to the 3% per rail only as a sum of two separate runs. The
DRC deck ran on a fifth of the top's windows, as sign-off draws them, and the markers of the rules that
stock blocks break were not looked at one by one.
