Bank: clock tree, routing and sign-off
======================================

Runs: ``make bank-final`` from the placed bank, then ``signoff run signoff/louver_bank.toml --record``
(commit 44be246), 4 threads. The clock tree takes 10 s, detailed routing 43 s, the whole chain from the
floorplan 2.5 minutes and the sign-off run 7.8 minutes.

Clock tree
----------

The first tree followed the usual recipe for SRAMs: take their clock pins off the net before the tree
and hang them on the register tree after it. Hung on the nearest leaf, the destination register files
came about 60 ps late at the typical corner, and choosing the feed by measured arrival still left
them 13 to 31 ps late while loading the root moved the flops' mean by 21 ps. We then put each of the
20 SRAM clock pins behind its own BUFx12 at the pin before the tree is built, so the tree builder
balances those buffers with the flops in one tree (design-review R5). That put the SRAMs within
-2.7 to +4.4 ps of the flops' mean. An RVT tree estimated 244.5 ps at the slow corner, too close to
the plan's 250 ps, so the tree is LVT.

The same run showed the reset feed-through bound (``core_rst_n`` to ``upd_credit``) at -202.6 ps once
the tree existed, because the credit register's clock arrival counts against it. The bound is now
900 ps plus that register's late arrival, with the reason in the partition constraints.

Routing
-------

The first detailed route left 1,664 violations, every one at a destination register file whose M4
pins an M5 track crosses: the via that lands there breaks corner spacing to the macro's own supply
bar. Blockages over the channels, off-track spreading and via-in-pin settings each left 1,607 to
1,667. Moving six register files by 22 to 34 nm, so that their pins lie between M5 tracks, and lifting
two bin SRAMs by 96 nm took the count to 100, then 2, then 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS / TNS (ps)
     - Hold, fast (ps)
     - Router DRC
     - Insertion, flops / SRAMs (ps)
     - Skew (ps)
   * - SRAM pins hung on a leaf
     - CTS
     - -172 / -172
     - met
     -
     - SRAMs about 60 late (typical)
     - 94 (typical)
   * - Own SRAM buffers, RVT tree
     - CTS
     - +25.4 / 0
     - +10.1
     -
     - 197 to 241 / 202 to 245
     - 12.9
   * - Own SRAM buffers, LVT tree
     - CTS
     - +25.1 / 0
     - +10.0
     -
     - 155 to 200 / 162 to 202
     - 18.4
   * - First detailed route
     - route
     -
     -
     - 1,664
     -
     -
   * - SRAMs between M5 tracks
     - final, extracted
     - +36.8 / 0
     - +9.6
     - 0
     - 145 to 188 / 150 to 185
     - 14.5

Sign-off
--------

The first whole run stopped on a SPEF syntax error from a backslash in the SRAM clock buffers' names.
The second failed ``structure``, ``equiv`` and ``rtl``::

    fail drivers: ... scan_out[0]
    fail macros: 1 of 1468 macro inputs differ ... u_bins.g_sram[2].u_sram.u_macro/wd_in[43]

The scan stitch had left the name ``scan_out[0]`` on the tie net it took off the port, which also
feeds an SRAM data input, so a netlist written from the layout read that net as the port. A hook now
renames such nets before the tree. The third run passed::

    SIGNOFF PASS louver_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures: setup +36.7 ps (slow), hold +9.0 ps (fast), clock latency 167 ps, skew 14.7 ps,
clock-pin slew 39.1 ps at the typical corner, IR drop 0.977% against the partition's 1%, power 97.9 mW,
lines 99.4% and branches 99.3% covered, 26 of 30 mutants and 18 of 20 in control logic caught, router
and DRC violations 0. Hold buffers are 3.1% of the cell area and SLVT 6.4% of the cells.

Two margins are thin. The IR drop rests on estimated SRAM power and is 2% under its share, and the
machine's notes say flat timing loses 4 to 6 ps of hold inside a block, which the 9 ps covers only
just. The insertion delay of 168 ps (slow mean) is 82 ps under the plan's 250 ps budget for the
partition, so the top balances its flops to the bank's measured arrival rather than to the budget.
