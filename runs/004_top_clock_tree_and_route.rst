Top: clock tree, routing and GDS
================================

Runs: the top's clock tree, global and detailed routing and GDS, first on a copy of the placed
database in ``build/louver_src_cts`` with the flow's own steps, then ``make top-cts`` and
``make top-grt`` in ``build/louver_src``. All runs used 4 threads. The copy reached GDS. The real
build stops at global routing on the bank's abstract, as described below.

Clock structure
---------------

The ``core_clk`` pin feeds a root buffer on the spine's centre line under the middle channel. Two arm
buffers stand midway between the column pairs, and a tap buffer stands between each column's two
partition clock pins. Each partition gets its own buffer at the tap, and each column's spine flops hang
on a root buffer of their own, below which the tree builder fans out. The east column's tap sits in
the east segment, so the feed to the northeast partition runs down past its pin and back up. That
gives it the same wire as the other drops without a delay cell. After the tree, buffers are put in one
at a time ahead of each column's flop tree until its mean arrival meets the partitions' sinks, which
sit behind each partition pin by the middle of the bank view's clock tree paths.

Results
-------

Figures with "trial" rest on an abstract written from the bank's clock tree database (``4_cts``,
before its routing) with the pin obstructions opened (see the second finding), and are estimates.
Setup is at the slow corner, hold at the fast one, and insertion delay at the slow corner. Routed
figures are extracted, clock tree figures estimated from the placement, and the global route slack
is the repair's own on global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Partition pins (ps)
     - Spine flops mean (ps)
     - Skew, both levels (ps)
   * - trial, first tree
     - clock tree
     - +55.3
     - 0
     - n/a
     - n/a
     - n/a
     - 9,004
     - 260.4 to 267.8
     - 432.1
     - n/a
   * - trial, layers kept back 0.5
     - global route
     - +88.3
     - 0
     - n/a
     - 31 edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trial, final
     - GDS
     - +58.8
     - 0
     - +4.9
     - 1 edge (M2)
     - 0
     - 9,083
     - 206.8 to 210.3
     - 372.4
     - 34.1
   * - real build, bank view from ``3_place``
     - clock tree
     - -771.4
     - -152,894
     - -1,167.0
     - failed
     - n/a
     - 9,833
     - 845 to 1,775
     - 838
     - 981

Trial final, each partition clock pin (mean of early and late, slow and fast corner)::

    u_bank0 208.5 / 130.6   u_bank2 206.8 / 129.4   g_bank4.u_bank4 210.1 / 130.7   g_bank6.u_bank6 210.2 / 130.4
    u_bank1 209.2 / 131.3   u_bank3 206.9 / 129.5   g_bank5.u_bank5 210.0 / 130.7   g_bank7.u_bank7 210.3 / 130.4
    spine flops 14221, early 336.8, late 403.7, mean 372.4 ps, skew 17.6 ps
    spine flops against partition sinks +13.5 ps
    latest sink 403.7 ps

The worst setup paths of the trial final run from the ingress pins into their pin registers, and the
worst hold paths are scan links between spine flops::

    g_ingress[1].u_ingress_port.arrived_data[22]$_DFF_P_/D   1142.98  1084.20   58.78 (MET)   slow
    u_ld_port.drain_fill[1]$_DFF_P_/D                        1129.01  1068.24   60.76 (MET)   slow
    u_cfg_regs.supersteps[11]$_DFFE_PP_/SI                    256.52   261.43    4.91 (MET)   fast

In the trial final, hold buffers are 4,004 cells and 335.9 um2 (3.7% of the cell area), and SLVT cells
are 2.3% of the cells. The partition pins arrive about 90 ps ahead of the plan's 300 ps budget at the
slow corner, and the spine flops then follow the bank view's 150 ps, not the 250 ps budget. Once the
routed bank's view is in, the flops follow that instead.

Findings
--------

The bank view from the placed bank, which the Makefile reads today, carries no clock tree. Its
``core_clk`` pin holds the clock pins of every bank register (767 to 872 fF) and no clock tree path.
Eight such pins take the partitions to 1.8 ns and the repair to 10,864 hold buffers (10.7% of the
area), so the top can't be balanced on it. The trial abstract's pin is 11 fF, with 126 to 194 ps of
clock tree path. The top needs the bank's view from its routed database.

The bank abstract's LEF blocks every pin. Its obstruction covers M1 to M6 over the whole bank and 23
nm past its edge, over the M5 pins too, so global routing stops at pin access (DRT-0073, 1,209 pins
with no access point) in ``make top-grt``. The trial reopened a 0.2 um strip along the port edge, and
the router then reached every pin.

With the floorplan's adjustment of 0.5 on every layer, global routing left 31 gcell edges over
capacity, all in the east segment (x 370 to 458 um), where the 516 load and drain wires and the hold
buffers at their registers share 40 um. The router's passes recover far more than half the tracks,
so the top now keeps back 0.4 on M2 and M3 and 0.3 on M4 to M7 in its global route hook. One M2 edge
at (368, 165) um stays one track over, under the northeast partition's port edge, and the detailed
router finished with no violation.

A trunk rule at twice the width was written as taper, since the cuts below can't be as wide, so the
rule is twice the spacing only.

Timing figures of extracted stages must come from ``extract_parasitics -for_timing``. Without it the
timer got no parasitics (53,063 unannotated drivers), which gave a routed setup slack of +97.2 ps where
the extracted one was +78.4. The top's clock report uses the flag.

Not checked
-----------

The real build has not reached routing. The trial's GDS holds the bank as an empty cell, and no
sign-off run was made on it. The typical-corner clock report needs the bank's typical view, which the
trial abstract did not have.
