Top: routed on the bank's final abstract
========================================

Runs: ``make bank-abstract`` from the routed bank (``6_final``), then ``make top-place top-cts
top-grt top-route top-final top-picture`` in ``build/louver_src``, then ``signoff run
signoff/louver_src.toml``. All runs used 4 threads. The abstract takes 10 s, the top from the
floorplan to global routing 3 minutes, and detailed routing to GDS another 3 minutes.

Pin access
----------

The bank's LEF closed M1 to M6 over the whole bank and 23 nm past its edge, pins included, so global
routing stopped at pin access (DRT-0073, 1,209 of the 1,216 bank pins without an access point). The
earlier trial on a copy opened a 0.2 um strip along the port edge, but the routed bank has wiring
there that such a strip hides: within 0.25 um of the edge the bank's router drops vias onto most pins
and runs M4 and M6 jogs of the pin nets, the M5 straps run down to the edge, an M1 rail lies along
it, and the scan_out buffers stand in a row at the edge. With the bank as an empty cell in the
trial's GDS, nothing would have shown a short there.

The first fix opened a pocket in the M5 obstruction at each pin, one spacing wider than the pin, and
left 1,193 pins without access. The router takes a closed obstruction as wide metal, which needs
72 nm on M5 by the spacing table, and the pockets left 24 nm. Only pins with a close neighbour, whose
wall was a narrow sliver, were reached.

The abstract script now opens a window along the port edge on every layer (x 17.6 to 65.7 um, up to
0.43 um into the bank) and writes the bank's own 1,031 wires, vias and cells there as separate
obstructions, so the router keeps the spacing of their true widths. Each signal pin gets a pocket of
its own width, open to the outside and a pitch past the pin, where the pin's own net is cut back.
Supply pins are cut out of the M6 obstruction exactly. The script stops when a pocket holds a shape
of another net or a cell. It did so twice while it was written: on a via of ``lane_rdata[17]`` one
track beside ``lane_rdata[16]``, and on the ``scan_out_1`` buffer in its edge row. With the window,
global routing found every pin, and detailed routing finished with no violation.

Results
-------

Setup is at the slow corner and hold at the fast one, both extracted. Clock figures are at the slow
corner (mean of early and late arrival). The trial rested on an abstract from the bank's clock tree
database and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Partition pins (ps)
     - Spine flops to partition sinks (ps)
     - Skew, both levels (ps)
     - Latest sink (ps)
   * - trial (last run), estimate
     - GDS
     - +58.8 / 0
     - +4.9
     - 1 M2 edge
     - 0
     - 9,083
     - 206.8 to 210.3
     - +13.5
     - 34.1
     - 403.7
   * - real build, full LEF
     - global route
     - failed at pin access
     -
     -
     -
     -
     -
     -
     -
     -
   * - real build, port-edge window
     - GDS
     - +73.9 / 0
     - +2.2
     - 0
     - 0
     - 9,058
     - 203.2 to 208.5
     - +10.6
     - 37.9
     - 403.3
   * - the same, with input port buffers
     - GDS
     - +51.4 / 0
     - +5.7
     - 1 M4 edge
     - 0
     - 9,003
     - 201.1 to 206.9
     - +11.2
     - 38.0
     - 401.2

The final clock report, at the slow, fast and typical corners::

    partition pins 201.1 to 206.9 ps, spread 5.8 ps      (fast 3.0, typical 4.0)
    spine flops 14226, early 326.9, late 401.2, mean 363.0 ps, skew 26.6 ps
    spine flops against partition sinks +11.2 ps          (fast -1.2, typical +3.1)
    skew over both levels 38.0 ps                          (fast 18.3, typical 24.7)
    latest sink 401.2 ps

The worst setup paths of the final run are the ingress ports' credit and fill counters, and the
worst hold paths are scan links between spine flops::

    g_ingress[3].u_ingress_port.credits_owed[2]$_DFF_P_/D    1145.92  1094.51   51.41 (MET)   slow
    g_ingress[0].u_ingress_port.fill[3]$_DFF_P_/D            1176.23  1124.77   51.45 (MET)   slow
    u_cfg_regs.dropped[26]$_DFF_P_/SI                         249.13   254.81    5.68 (MET)   fast
    u_cdc_handshake.read_hold[11]$_DFFE_PP_/SI                250.52   260.04    9.52 (MET)   fast

Hold buffers are 3,530 cells and 310.6 um2 (3.5% of the cell area), and SLVT cells are 2.8% of the
51,316 cells. Global routing left one M4 edge one track over capacity, and detailed routing finished
clean. M4 and M6 are the busiest layers at 11.4% and 11.3%. The partition pins arrive about 95 ps
inside the plan's 300 ps. The estimate at the clock tree stage, which prices the trunk by the
placement, reads 320 to 332 ps for them, so only the routed report can be held to that budget.

Sign-off
--------

The first whole run, on the first final layout, failed four checks, and a partial run of ``power``
and ``ir`` followed::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ld_out_ready
    FAIL  equiv        fail macros: 32 of 896 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...
    FAIL  rtl          fail macros: 32 of 896 macro inputs differ from the RTL: u_bank3/scan_in[0], ...
    ERROR ir           error drop/VDD: power.sources: ['M9', 22.6, 25.0] lies on no wire of VDD

The placement's port buffering leaves a few load and drain inputs wired straight to logic, so the
step after the clock tree now puts a buffer at any input pin that still meets logic and keeps it
through the repairs (``ld_out_ready``, ``ld_in_data[132]`` and ``ld_in_data[133]`` in the final run).
The top's scan chains end on the banks' ``scan_in`` pins, which the RTL ties to the top's scan ports.
A bank reads them only while ``scan_en`` is high, so the ``[[inserted]]`` entry now holds them at 0
along with ``scan_en``, and both comparisons pass. The bump list that the power grid script prints
misses the M9 straps: the mesh comes out with each VSS strap 3.2 um west and each VDD strap 1.6 um
east of the bump centre, not centred on it as the script intends. The sources are now each bump's
point on the nearest M9 strap of its net. Crossings and structure needed entries of their own, drafted
by a first run of those two checks: the handshake's synchronizers, its held fields in both
directions, both reset synchronizers, and the slave's address-phase monitor, whose raw-reset clear is
taken on its reason alone. The 53 unread inputs are the AHB-Lite attributes and address bits that the
slave doesn't decode and the reserved write data bits 31:12.

The whole run on the final layout passed every check that had finished when this record was
written, except ``ir``. Its timing, at each mode and corner::

    func   setup  slow +57.8 ps   typical +163.5 ps   fast +210.1 ps
    func   hold   slow +21.5 ps   typical  +17.6 ps   fast  +12.0 ps
    shift  setup  slow +6.50 ns   typical  +6.64 ns   fast  +6.73 ns
    shift  hold   slow +21.5 ps   typical  +17.6 ps   fast  +12.0 ps
    FAIL  ir   fail drop/VSS: 2.2516 % (at most 2), 15.8 mV at clkbuf_leaf_42_core_clk_column0 (63.18, 200.34)

The drop on VDD is 1.73%. The worst VSS drop is at a clock leaf buffer of column 0, in the spine's
west half between two bump rows. The mesh's offset from the bumps puts each VSS strap 3.2 um from
the bump centre, and the spine's dense west half sits between bump rows 50 um apart. ``drc`` checks
416 windows of the top and had not finished, nor had the timing audits behind ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, or ``levels``, ``goals`` and ``record``, which come after them.
The first 94 windows hold markers of three rules that the bank's run never showed, all in the spine
and none at a bank pin: M5 patches 33 nm tall under the 44 nm of M5.W.5 (at (423.7, 137.1) and
(79.9, 225.6) um), and a few M2 spacing and corner markers (M2.S.2, M2.S.6). The router's own
check passes them, so ``drc`` is expected to fail on them.

Not checked
-----------

The top's power counts the banks as Liberty gives them, which is nothing, so the IR drop leaves out
the banks' own current and is an estimate on the low side. The drop on VDD (1.73%) and VSS (2.25%)
therefore says little about the shared 3% per rail yet. The abstract's window rests on the pocket test,
sign-off's routing check against the LEF and LVS of the merged GDS, which passed, and on DRC of the
merged GDS, which had not finished. Flat timing across both levels was not run here, and the top's slack rests on
the bank's Liberty views. The power grid script's printed bump list is still off the straps.
