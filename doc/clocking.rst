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
meets the partitions' sinks, as far behind the partition clock pins as the bank's slow timing view
gives. ``fabric_clk`` gets a small tree of its own from its pin.

Inside a partition the tree starts at the clock pin on the port edge. Every SRAM clock pin stays a
sink of that tree behind a clock buffer of its own at the macro edge, so an SRAM is balanced with
the flops instead of loading a register leaf (design-review case R5). Clock gates sit inside the
tree ahead of the registers that they gate: one for the FP32 adder's stage register and one for each
of the eight entries of the partition's input buffer.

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
     - BUFx12 (LVT) on M5
     - tree at 30 ps skew and 60 ps slew without timing-driven skew
   * - SRAM clock pins
     - one BUFx12 for each of the 20 pins (four bin SRAMs, two pins on each of eight destination
       SRAMs)
     - its input is a sink of the partition tree
   * - Clock gates
     - ICG with its test enable on ``scan_en``
     - ahead of the tree's lower levels, so a gate is clocked earlier than its registers

Runs
----

The figures below come from three generated reports, each kept with the run records under its title.
All three rest on the same routed layouts, those of commit 097c28e, whose flow inputs have not
changed since commit 4f29999 that *Clock budget* names. Each report's first line names its build and
the commit at which it was made. The figures will change once the final layouts are built, so the
reports, not this page, hold the current ones. The SRAMs have typical timing views only, derated by
10% at every corner, so the slack of any path into or out of an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Report
     - Command
     - What it times
   * - *Clock budget*
     - ``make clock-budget``
     - arrival at every partition clock pin and sink, against the plan's latency budget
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
the destination SRAM clock pins arrive between 160.8 and 171.7 ps and the loop's registers between
162.3 and 172.4 ps, and the nominal skew between the two ends of any loop path stays within 12 ps,
except at the FP32 adder's clock gate (*Apply loop clocks*, partition alone). The loop therefore
gets no help from skew. Its worst setup path is the one-cycle forwarding loop from the write
register through the forwarding mux and the operation unit back to A5, which keeps +38.5 ps in every
flat instance at a skew of +0.3 ps (*Flat paths*, ``func``, slow).

Hold is where the loop pays, and it pays the derates rather than the tree. At the fast corner the
worst hold path of each loop segment sees 8 to 13 ps of skew as timed but at most 3.1 ps of nominal
skew, because the 5% early and late derates act on the part of the clock path that launch and
capture don't share. The least hold margin of the loop is 20.5 ps, from the write register into the
first history register, and only one hold buffer lies on the worst hold paths of all its endpoints
(*Apply loop clocks*, partition alone, fast). The worst flat instance is within 1.5 ps of the
partition alone in each segment's hold.

The FP32 adder's clock gate is clocked about 49 ps ahead of the registers it gates (*Apply loop
clocks*, register groups, slow). That offset costs its enable path setup, which the first half of
the adder, enable included, still meets with +51.7 ps in the partition alone.

Skew across the partition boundary
----------------------------------

The top's flops are delayed to meet the partitions' sinks and land 12.2 ps after their mean at the
slow corner (*Clock budget*). A path from a partition to the spine therefore sees its capture later
than its launch, which helps its setup and costs its hold, and a path from the spine into a
partition sees the reverse. Every partition port is registered on both sides, and no path runs from
one partition to another (*Flat paths*).

The east column is where this matters. The eight partition clock pins arrive between 215.5 and 219.2
ps, but the east column's short drops reach its two partitions (``u_bank6`` and ``u_bank7``) with a
slew of 32 ps against 54 to 64 ps elsewhere, so their root buffers switch sooner and their sinks
land about 6 ps earlier behind the same pin arrival (*Apply loop clocks*, partition boundaries,
slow). Their outbound paths then see up to 32 ps of nominal skew towards the spine, against at most
17 ps for the other partitions.

.. list-table:: Boundary paths of the east pair against the others (*Apply loop clocks*, flat run)
   :header-rows: 1

   * - Figure
     - ``u_bank6``, ``u_bank7``
     - Other six partitions
   * - Nominal skew out of the partition, slow
     - +4.6 to +32.3 ps
     - -5.5 to +17.0 ps
   * - Hold out of the partition, fast
     - +34.0, +32.7 ps
     - +50.4 to +69.6 ps
   * - Setup into the partition, slow
     - +141.9, +230.3 ps
     - +144.4 to +295.0 ps

Nothing on the outbound paths needed a hold buffer, and the worst of them (``u_bank7``'s drain lane
register into the spine register that carries the drain lanes west) is also the worst
partition-to-top hold path of the flat run (*Flat paths*, ``func``, fast). The inbound paths pass
139 hold buffers in each instance, all of them inside the partition, which its own repair put in.
Setup into the partitions is not set by the east pair alone, since ``u_bank5`` keeps almost as
little as ``u_bank6``.

Where skew meets setup and hold
-------------------------------

No path borrows skew for setup by design. The setup that skew gives is on the partition-to-spine
paths, which have over 275 ps of setup slack and don't need it, and it costs them hold, most of all
at the east pair. Inside the partition the only large skew is the FP32 clock gate's, which its
enable path can afford. Everywhere else the hold margin goes to the derates on the unshared clock
paths, 5 to 11 ps on the worst hold path of each loop segment at the fast corner.

The smallest hold margins of the flat run are on scan paths, not on the loop or the boundary: a top
scan input into the configuration handshake (+5.4 ps) and a scan path between two entries of the
partition's input buffer (+9.5 ps, the same in all eight instances) (*Flat paths*, fast). The
*Flat paths* report prints every one of these paths in full with both clock paths, and
``make analysis-selftest`` shows each of the two report checks failing on a bad input.
