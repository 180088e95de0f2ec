Top: the frozen outline with the shorter partitions, and the scan inputs' hold
==============================================================================

Runs: ``make top-final`` on each new bank abstract (4 threads), ``signoff run signoff/louver_src.toml
--only timing`` on the first routed top, then ``signoff run signoff/louver_src.toml --record`` on the
last. ``make flat-timing clock-budget level-shares flat-paths clock-analysis scan-check equiv`` ran on
the same layouts.

Floorplan
---------

The outline, the notch, the spine's band and the east segment's top are now settings fixed at RTL
freeze, and the floorplan step only checks that the partition fits. The partitions keep their port
edges on the spine, so the 10.8 um that each gave up widens the strips at the die edges to 15.12 um
(*Top-level floorplan*, section Room freed by the partition outline). The clock pins stay where they
were, and the trunk and H-tree, rebuilt by the same script, put the eight partition pins within
4.9 ps of each other at the slow corner (210.6 to 215.5 ps).

Hold at the scan inputs
-----------------------

The first routed top met setup by 73.6 ps in the flow's own report, but its fast corner missed hold
by 1.0 ps there, and sign-off's timing check agreed::

    FAIL  slack        40 of 42 items passed, 321 s
            fail hold/func/FF: -0.001765 ns (at least 0), scan_in[31] to u_cdc_handshake.read_hold[4]$_DFFE_PP_/SI; 1 of 29481 endpoints miss, by 0.001765 ns in all

The path is a port buffer and a wire into the first flop of chain 31. Its budget starts at the
reference register, which the column-0 tree clocks at 205.1 ps, and the capturing flop sits on the
column-2 tree at 236.3 ps, so 31 ps of skew and the flop's 9 ps of hold faced 43 ps of path. The hold
repair had seen 15 ps of margin on the tree's estimated arrivals. A hold margin of 25 ps for the
whole top fixed it, but took 10,807 hold buffers, 8.9% of the top's cell area against the specified
7%. The margin is back at 15 ps, and each scan input now gets one BUFx2 ahead of its chain's first
flop, which its budget of a whole shift cycle, or 40% of the core period in functional mode, easily
pays for.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup (flow, slow)
     - Hold (flow, fast)
     - Hold buffers
   * - hold margin 15 ps
     - +73.6 ps
     - -1.0 ps
     - 4,052, 3.6%
   * - hold margin 25 ps
     - +48.3 ps
     - +7.9 ps
     - 10,807, 8.9%
   * - margin 15 ps and a delay cell at each scan input
     - +68.0 ps
     - +13.4 ps
     - 3,924, 3.7%

Sign-off
--------

The whole run gave **SIGNOFF PASS** (29 checks passed, 73 minutes)::

    PASS  ir           2 of 2 items passed, 1800 s
            note: static, with ideal supplies: VDD at the 532 points of power.sources; VSS at the 532 points of power.sources
    SIGNOFF PASS louver_src: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (first partition outline)
     - Run 009
   * - Setup, slow
     - +51.0 ps
     - +68.0 ps
   * - Hold, fast
     - +11.8 ps
     - +12.8 ps
   * - IR drop, VDD and VSS (2% at the top)
     - 1.81%, 1.78%
     - 1.96%, 1.85%
   * - Power (each partition at its own run's figure)
     - 822 mW
     - 821.3 mW
   * - Die area goal (at most 201,200 um2)
     - not yet a goal
     - 201,193 um2 (the bounding box)

The worst drop now lies at the partitions' own nodes in the middle columns (VDD 13.7 mV at u_bank5,
VSS 12.9 mV at u_bank2). It is up from 1.81%. The shorter partition offers the top's M7 straps 21 M6
supply pairs against 23 before, which we take to be the cause, though no run tested it. The drop
leaves only 0.04 points of margin, which we list as a weakness. The DRC deck ran on 416 of the die's 2,080 windows, as sign-off draws them, and 604,544
markers lie in the 16 rules that stock blocks break too, which sign-off does not judge. The release
run of the same layout is recorded in the README's release section.

