Clocking
========

Louver-SRC has two clocks. ``core_clk`` (1.2 GHz) clocks the spine and all eight bank partitions,
and ``fabric_clk`` (600 MHz, asynchronous to it) clocks only the AHB-Lite slave and its side of the
configuration handshake. The ``core_clk`` tree has two levels: a hand-placed trunk and H-tree at the
top that brings the clock to each partition's clock pin and to a root for the spine's flops in each
column, and a tree inside the partition, built once and placed eight times. Both levels are built
balanced. No skew is scheduled for timing anywhere, so the skew that a path sees is what is left of
the balance, the derates on the clock paths that its two registers don't share, and the place of its
partition in the top.

The targets are in the plan (*Louver-SRC implementation plan*, section Clocks) and the floorplan
that the trunk follows in *Top-level floorplan*, section Clock.

Clock trees
-----------

``core_clk`` enters at the north edge in the middle of the channel between the second and third
columns. The trunk runs down that channel to a root buffer on the spine's centre line, and the
H-tree branches west and east to one arm each and then to one tap for every column, centred between
the column's two partition clock pins. Each partition clock pin gets a drop buffer of its own at its
column's tap. The notch pushes the northeast partition (``u_bank6``) down into the spine, so the
east column's tap sits in the east segment and its feed runs past the northeast pin and back up,
which gives that drop the same wire as the others without a delay cell.

Beside each tap a second buffer roots the spine's flops of that column, which the tree builder fans
out. After the tree is built, buffers go in ahead of each column's flop tree until its mean arrival
meets the partitions' sinks, as far behind the partition clock pins as the slow clock latency budget
in the partition's constraints (140 ps). ``fabric_clk`` gets a small tree of its own from its pin.

Inside a partition the tree starts at the clock pin on the port edge. Every SRAM clock pin has a
driver of its own at the macro edge, and the driver's clock input is a sink of that tree, so an SRAM
is balanced with the flops instead of loading a register leaf (design-review case R5). Up to
release 1.3 the driver is a clock buffer. In partition revision B it is the pin's clock gate, which
takes the buffer's place (section Partition revision B). The other clock gates
sit inside the tree ahead of the registers that they gate: one for the FP32 adder's stage register
and one for each of the eight entries of the partition's input buffer.

The tree step reads the partition's clock latency budget from its constraints, 140 ps at the slow
corner and 83 ps at the fast one, and puts buffers at the tree's root while each brings the tree
nearer to it. The routed bank has one such root buffer (*Bank: the outline at the specified 62% and
the partition's clock latency budget*, section The clock latency budget). In the flat run the mean
inside latency of the two east partitions lies within 0.1 ps of the budget at the slow corner and
1.2 ps below it at the fast one, and that of the other six lies 3.6 to 4.7 ps above it at the slow
corner and 1.0 to 1.6 ps above it at the fast one. The skew inside an instance is 15.8 ps and
11.6 ps (*Clock budget*).

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - How it is balanced
   * - Trunk and H-tree
     - BUFx16f (LVT): root, west and east arms, one tap per column
     - placed by ``clock_trunk.tcl`` at the midpoints of the partition clock pins, on wires at
       twice the spacing
   * - Partition drops
     - one BUFx16f for each partition clock pin, at its column's tap
     - equal wire, the northeast drop lengthened by routing past its pin
   * - Spine flops
     - one BUFx12 root per column, a tree builder's tree below it, delay buffers ahead of it
     - tree at 30 ps skew and 60 ps slew without timing-driven skew, then delayed to the
       partitions' sinks
   * - Partition tree
     - BUFx12 (LVT) on M5, with one BUFx12 root buffer ahead of it
     - tree at 30 ps skew and 60 ps slew without timing-driven skew, root buffers added while they
       bring its latency nearer the budget
   * - SRAM clock pins
     - one driver for each of the 20 pins (four bin SRAMs, two pins on each of eight destination
       SRAMs). Up to release 1.3 a buffer, BUFx12 as the tree step places it and BUFx6f after power
       recovery. In revision B the pin's clock gate, ICGx4 (SLVT) in the RTL and ICGx8DC (SLVT)
       after the layout's repair, with its test enable on ``scan_en``
     - its clock input is a sink of the partition tree, and nothing stands between it and the pin
   * - Register clock gates
     - ICGx1 with its test enable on ``scan_en``
     - ahead of the tree's lower levels, so a gate is clocked earlier than its registers

Runs
----

The figures below are those of release 1.3's layouts, the top after ECO 1 and the partition after
power recovery. They come from three generated reports, each kept with the run records under its
title, and all three were regenerated on those layouts by ``make flat-paths``, ``make
clock-analysis`` and ``make clock-budget``. Each report's first line names its databases under
``build/`` and the commit of the layouts, the last one that changed what the layout stages read
(10cf046). Every arrival in *Clock budget* is the midpoint of the early and late arrivals. Whenever
the layouts are rebuilt, the reports, not this page, hold the current figures. Revision B's figures
so far come from its clock tree before routing (section Partition revision B). The SRAMs
have typical timing views only, derated by 10% at every corner, so the slack of any path into or out
of an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Report
     - Command
     - What it times
   * - *Clock budget*
     - ``make clock-budget``
     - arrival at every partition clock pin and sink, against the latency budget in the
       partition's constraints
   * - *Flat paths*
     - ``make flat-paths``
     - worst path of each class across both levels, in both modes, setup slow and hold fast
   * - *Apply loop clocks*
     - ``make clock-analysis``
     - the apply loop and bin read in the partition alone and in each flat instance, and every
       partition boundary

In these reports a path's skew is capture less launch as timed, with the common path's pessimism
given back, so a positive skew helps setup and costs hold. Nominal skew is the difference of the
midpoints of the early and late arrivals, and leaves the 5% derates out.

Skew in the apply loop
----------------------

The apply loop (destination read, operation unit, forwarding mux and masked write) and the bin read
that feeds it hang on one balanced tree with their SRAMs. In the partition alone at the slow corner
the loop's registers arrive between 149.0 and 159.2 ps, and the SRAM clock pins, each behind its own
buffer, somewhat later, the destination SRAMs between 157.8 and 165.2 ps and the bin SRAMs between
160.6 and 165.3 ps (*Apply loop clocks*, register groups, partition alone). The nominal skew between
the two ends of any loop path stays within 14.9 ps, except at the FP32 adder's clock gate, and the
largest is on the paths from the bin read control into the bin SRAMs (*Apply loop clocks*, loop
paths). The loop therefore gets no help from skew.

Its worst setup path is in the second half of the FP32 adder, from ``u_fp_add.s_mant_large[5]`` into
``a5b_result[21]``, which keeps +19.3 ps in every flat instance at a skew of -18.4 ps (*Flat paths*,
``func``, slow). In the partition alone the same path keeps +18.4 ps at a skew of -18.1 ps as timed
but only -2.4 ps nominal, so the derates, not the tree, take 15.7 ps of it (*Apply loop clocks*,
worst loop paths of the partition alone). The forwarding loop through the forwarding mux and the
operation unit back to A5, whose worst path there starts at A5's own result register, and the first
half of the adder follow within 0.7 ps, with +18.5 and +19.1 ps.

Hold is where the loop pays, and it pays mostly the derates. At the fast corner the worst hold path
of each loop segment sees 1.3 to 14.8 ps of skew as timed but only -2.0 to +6.5 ps of nominal skew,
because the 5% early and late derates act on the part of the clock path that launch and capture
don't share. The larger nominal figures are on paths into an SRAM, whose clock pin arrives after the
registers that feed it. The least hold margin of the loop is 27.9 ps, on the read issue into a
destination SRAM (an estimate), and 28.8 ps between registers, from one write history register into
the next (*Apply loop clocks*, partition alone, fast). Hold buffers lie only on paths into the
destination SRAMs, 25 on the worst hold paths of all the loop's endpoints, of which 24 are on the
masked write and one on the read issue (*Apply loop clocks*, loop paths). They rest on the SRAMs'
typical views, so that count is an estimate too. The worst flat instance is within 1.9 ps of the
partition alone in each segment's hold.

The FP32 adder's clock gate is clocked about 49 ps ahead of the registers it gates (*Apply loop
clocks*, register groups, slow). That offset costs its enable path setup, but the first half of the
adder, enable included, still keeps +19.1 ps in the partition alone, and its worst path there is a
data path at +1.3 ps of nominal skew, not the enable (*Apply loop clocks*, worst loop paths of the
partition alone).

Skew across the partition boundary
----------------------------------

The top's flops are delayed to meet the partitions' sinks and land 8.8 ps after their mean at the
slow corner and 2.1 ps after it at the fast one (*Clock budget*, Targets). That offset is
small against the spread within either level, so the skew of a boundary path depends mostly on which
two registers it joins. At the slow corner the nominal skew runs from -18.5 to +10.6 ps into the
partitions and from -8.5 to +18.1 ps out of them (*Apply loop clocks*, partition boundaries). In
either direction a positive skew helps setup and costs hold. Every partition port is registered on
both sides, and no path runs from one partition to another (*Flat paths*).

The east column is where this matters. The eight partition clock pins arrive between 210.0 and 215.1
ps, the east pair's last (*Clock budget*), and the east column's short drops reach its two partitions (``u_bank6``
and ``u_bank7``) with a slew of 15.5 and 15.3 ps against 29.3 to 33.9 ps elsewhere (*Apply loop
clocks*, partition boundaries, slow). Their first buffers switch sooner, and their trees are about 4
ps shorter (inside latency 140.0 ps in both against 143.6 to 144.7 ps in the others), so their
sinks land among the others' at 355.0 ps in both against 353.6 to 356.6 ps (*Clock budget*). What sets the pair apart is the spine
registers at the far end of their outbound paths. At the fast corner these arrive on average 5.7 and
6.7 ps after the partition registers that launch the paths, while those of the other six partitions
arrive 2.4 to 4.8 ps before theirs (session file clocks_flat_fast.sum beside the flat run). The east
pair's outbound paths therefore reach +8.8 ps of nominal skew at the fast corner against at most
+6.7 ps for the others, and keep the least functional hold margin of any boundary.

.. list-table:: Boundary paths of the east pair against the others (*Apply loop clocks*, flat run)
   :header-rows: 1

   * - Figure
     - ``u_bank6``, ``u_bank7``
     - Other six partitions
   * - Clock pin slew, slow
     - 15.5, 15.3 ps
     - 29.3 to 33.9 ps
   * - Nominal skew out of the partition, slow
     - -2.0 to +13.9 ps
     - -8.5 to +18.1 ps
   * - Nominal skew out of the partition, fast
     - -4.7 to +8.8 ps
     - -8.2 to +6.7 ps
   * - Hold out of the partition, fast
     - +34.3, +39.2 ps
     - +44.8 to +60.7 ps
   * - Setup into the partition, slow
     - +165.6, +234.2 ps
     - +156.3 to +350.5 ps

Nothing on the outbound paths needed a hold buffer. The worst of them runs from ``u_bank6``'s drain
lane register ``u_lane.lane_rdata[7]`` into the spine register ``u_spine_pipe.back_rdata[0][199]``
and keeps +34.3 ps (session file clocks_flat_fast.sum). The worst partition-to-top hold path of the
flat run is a scan path, from the FP32 adder of ``u_bank2`` into the scan input of the configuration
register ``u_cfg_regs.threshold[0]``, with +30.1 ps (*Flat paths*, ``func``, fast). The inbound
paths pass 118 hold buffers in each instance, all of them inside the partition, which its own repair
put in. Setup into the partitions is not set by the east pair, since ``u_bank5`` keeps the least
(+156.3 ps, the worst top-to-partition path of *Flat paths*) and ``u_bank6`` +165.6 ps.

Where skew meets setup and hold
-------------------------------

No path borrows skew for setup by design, and none of the worst setup paths gets any. On the worst
setup path of every class the skew as timed is negative, from -18.4 ps in the partitions to -41.7 ps
at the top's ingress ports (*Flat paths*, ``func``, slow). The outbound paths that see a positive
nominal skew, up to 18.1 ps at the slow corner, keep at least 276.1 ps of setup slack and don't need
it, and at the fast corner that skew costs them hold, most of all at the east pair. Inside the
partition the only large skew is the FP32 clock gate's, which its enable path can afford. Everywhere
else the hold margin goes mainly to the derates on the unshared clock paths, 0.6 to 9.4 ps on the
worst hold path of each loop segment at the fast corner, and on the paths into an SRAM also to its
later clock, up to 6.5 ps nominal (*Apply loop clocks*, worst loop paths of the partition alone).

The smallest hold margins of the flat run are on scan paths, not on the loop or the boundary: a scan
path in the apply pipeline from ``a4_select[0]`` into the scan input of ``a5_result[4]`` (+9.2 ps,
the same in all eight instances) and one between two registers of a third-stage butterfly switch at
the top (+13.4 ps) (*Flat paths*, fast). The top's worst hold path does not start at a scan input,
since each scan input has a delay cell ahead of its chain's first flop. The session reports
paths_MODE_CORNER.rpt beside the flat run print every path of *Flat paths* in full with both clock
paths, and ``make analysis-selftest`` shows each of the two report checks failing on a bad input.

Partition revision B
--------------------

In partition revision B each of the 20 SRAM clock pins is driven by a clock gate of its own, on the
enable of its SRAM port, with ``scan_en`` as its test enable (*Louver-SRC implementation plan*,
section Partition revision B). The gate takes the place of the buffer that stood at the pin in the
released partition and drives the pin directly. The RTL instantiates an ICGx4 at the lowest
threshold, sized for the pin's 25 fF. The layout flow's timing repair, which runs before the tree and
resizes any cell that it is not told to keep, took all 20 to ICGx8DC at the same threshold, the
same function with a 5.6 fF clock pin (sign-off's RTL and equivalence checks pass on it). The
figures below are those of that layout.

Each gate is placed just outside its SRAM's macro edge at the clock pin, where the released buffer
stood. The tree builder takes the gates' clock pins as its sinks among the flops in one skew group,
as it took the released buffers' inputs, and adds no buffer between a gate and its SRAM pin. The
flow's clock tree hook checks that each gate's output net holds only the gate and the SRAM pin, and
takes out any buffer that it finds there.

Note that the tree balances the gates' clock pins, not the SRAM clock pins as the fix of
design-review case B1 first had it. What keeps the SRAM pins near the flops is that the gate is no
slower than the buffer it replaces. Driving 25 fF from a 40 ps input slew, the kit's Liberty gives
these delays:

.. list-table::
   :header-rows: 1

   * - Driver at the SRAM clock pin
     - Fast corner
     - Slow corner
   * - ICGx4 (SLVT), revision B's RTL
     - 26.7 ps
     - 47.9 ps
   * - ICGx8DC (SLVT), revision B's layout
     - 16.6 ps
     - 29.0 ps
   * - BUFx12, released partition
     - 26.2 ps
     - 43.9 ps

The clock tree database of the revision B partition, with placement parasitics and before routing
(``make bank-b-cts``: ``cts_clock_*.rpt`` and ``cts_sram_*.rpt``), and its routed database with
extracted parasitics (the final clock reports, and ``flow/common/sram_pin_slack.tcl`` on the final
database), give the figures below. The release 1.3 figures are those of its routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, routed
     - Revision B, clock tree before routing
     - Revision B, routed
   * - SRAM clock pins after the flops' mean arrival, slow and fast
     - +6.9 ps, +1.6 ps
     - +8.7 ps, +10.0 ps
     - +5.5 ps, +6.9 ps
   * - Skew with the SRAM pins counted, slow and fast (limit 60 ps)
     - 16.4 ps, 12.0 ps
     - 18.5 ps, 17.8 ps
     - 16.7 ps, 15.9 ps
   * - Hold at the fast corner into destination ``ren_in``, destination ``wmask_in`` and bin
       ``ce_in``
     - 27.9, 30.0, 36.3 ps (sign-off run 011)
     - 23.6, 34.9, 21.4 ps
     - 33.0, 42.3, 35.9 ps
   * - Least hold at the fast corner into any SRAM pin
     -
     - 21.4 ps (bin ``ce_in``)
     - 11.3 ps (bin ``wd_in``)
   * - Setup at the slow corner into the enable pins of the ``rclk``, ``wclk`` and bin ``clk`` gates
     - no gates
     - 178.0, 239.2, 181.4 ps
     -

A gate checks its enable at its own clock pin, one gate delay ahead of the SRAM pin, and adds the
ICG's setup. The enable paths keep at least 178.0 ps even so, and no enable decode had to move a
cycle earlier. The macros' own enable, address, data and mask pins are still timed at the SRAM
clock pins, which is why the fast-corner hold into them is in the table. The partition's sign-off
run gives its worst hold as +6.1 ps and its worst setup as +30.1 ps (run 012).

The partition's clock latency budget stays 140 ps at the slow corner and 83 ps at the fast one, each
instance within 15 ps, as in release 1.2, so the top keeps its clock tree. In *Clock budget* on
revision B the eight instances lie +6.2 to +12.4 ps off it at the slow corner and +1.8 to +6.0 ps at
the fast one.
