Bank: the outline at the specified 62% and the partition's clock latency budget
===============================================================================

Runs: ``make bank-place``, ``make bank-cts bank-grt``, ``make bank-final bank-abstract`` after each
change below, all at 4 threads, then ``signoff run signoff/louver_bank.toml``. The routed tree was
measured from its clock pin with extracted wires (a short session like the clock report's, with the
root buffer's input as the reference and no driving cell at the port).

The outline
-----------

The bank was 83.16 x 123.12 um with its bin SRAMs in two columns at the west and east edges and the
destination row along the north edge. The columns fixed the height, so the bank started at 56.5%
against the specified 62%. The new arrangement keeps the width, which the SRAM rows fill: the four bin
SRAMs stand in a row along the north edge and the eight destination SRAMs in a row below them, each
row as MY/R0 pairs facing one pin channel, and the logic takes the 34.56 um strip along the port edge.
The height of 112.32 um gives 61.9% at start (5,780 um2 of synthesized cells and SRAMs over a
9,341 um2 core) and 65.2% placed.

Global routing of the first try ended without overflow (18.7% of the routing resources, the tightest
spot 93% full at the mouth of a destination channel). Detailed routing left four markers, and the
final report stopped on the power grid::

    violation type: Metal Spacing
        srcs: inst:u_bins.g_sram\[1\].u_sram.u_macro inst:u_bins.g_sram\[2\].u_sram.u_macro
        bbox = (41.5600, 70.3200) - (41.6000, 112.3200) on Layer M4
    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 3005 cell and 4 block
      pins. The largest: (0.000, 70.200) - (83.160, 112.320) um
    [ERROR PSM-0069] Check connectivity failed on VDD.

The two bin pairs stood back to back, and the track snap, which moves each SRAM by up to one M5 pitch
away from its neighbour to keep its pins between M5 tracks, left their M4 obstructions 40 nm apart,
under the 72 nm that wide metal needs. The bin pairs now stand 0.2 um apart. The destination SRAMs'
M4 obstruction stops 0.1 um short of their edges, so their pairs keep abutting: a run with them 0.2 um
apart too narrowed their channels to 3.92 um and left violations at the pins of the R0 SRAMs. The cut-off
part was the whole bin row. Over the SRAMs M5 belongs to the SRAM grid, whose straps end at each SRAM
and its halo, and the core's M5 straps stopped at the halos on both sides of the 2.16 um strip between
the rows, so no strap crossed the strip and no M6 strap lay in it. The SRAM grid's halo now applies to
the pin sides only, so the core's M5 straps from the destination channels and the bin channels run
into the strip, and one M6 pair placed in the strip joins them. The bank then routed with no
violation and its final report passed.

Static IR drop
--------------

The first whole sign-off run of the new outline failed only its IR drop::

    FAIL  ir           1 of 2 items passed, 399 s
            fail drop/VDD: 1.1096 % (at most 1), 7.77 mV at u_apply_g_dest_0_u_sram_u_macro_rclk_clock_buffer (9.45, 66.15)

The worst nodes were the cell rows at the north ends of the SRAM channels, where each SRAM's clock
buffers stand: 7.8 mV in the first destination channel and 6.3 mV in the first bin channel, against
3.6 mV at the SRAMs themselves. The current report shows why. Sign-off feeds the grid over the M6
pins, and the rails of a channel's rows reach M6 only through the channel's one M5 strap pair, by a
stack of single vias from M2 to M5 of about 46 ohm. At the worst spot 0.14 mA went up one such
stack. Two attempts that added M6 straps over the SRAM rows (all of them at 2.7 um, or one more pair
under each row's north edge) routed with 15 and 10 violations at the destination SRAMs' pins. Halving
the core's M5 pitch to 2.7 um gives every rail twice the via stacks and leaves M6 as it was, and that
bank routed clean.

The clock latency budget
------------------------

The budget now stands in the bank's constraints and is read from there by the tree step, the top's
balancing and ``make clock-budget``. A first try took 160/93 ps from the tree's placement estimate
(154.5 ps at the slow corner, from the clock pin), but that tree measured 127.7/77.7 ps once routed:
placement parasitics overstate this tree by about 25 ps, and a budget taken from them would have
missed the 15 ps rule by twice that. The budget went back to the 140/83 ps that the levels had agreed on the first bank. Two more
trees then showed that the estimate overstates the routed tree by a steady share, and that the tree
builder answers a changed placement with a tree some 20 ps longer or shorter. The tree step now aims
its estimate at the budget over 0.86, the share that the routed trees kept of their estimates, and
adds a root buffer when that brings the estimate nearer.

.. list-table::
   :header-rows: 1

   * - Tree
     - Estimate at the tree step (slow)
     - Routed, slow
     - Routed, fast
     - Routed over estimate
   * - first try, budget 160/93 ps
     - 152.3 ps
     - 127.7 ps
     - 77.7 ps
     - 0.84
   * - budget 140/83 ps, M6 over the rows as before
     - 169.3 ps
     - 148.1 ps
     - 88.2 ps
     - 0.87
   * - budget 140/83 ps, M5 at 2.7 um, no root buffer
     - 139.2 ps
     - 119.6 ps
     - 72.2 ps
     - 0.86
   * - final: the same with one root buffer, aimed at 162.8 ps
     - 161.8 ps
     - 141.7 ps
     - 85.5 ps
     - 0.88

The final tree lies 1.7 ps (slow) and 2.5 ps (fast) above the budget on its own, well inside the 15 ps
that the flat run judges.
