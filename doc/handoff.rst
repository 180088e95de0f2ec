Integration notes
=================

Louver-SRC goes to chip integration as one hard block, ``louver_src``, which holds eight placed
copies of the hard partition ``louver_bank``. The chip carries 16 copies of ``louver_src``, one per
HBM channel pair, and reads the top's layout, netlist, parasitics and constraints. The partition's own views come
along so that the top can be timed flat, checked against its partitions, or rebuilt. ``make handoff``
writes every view into ``build/handoff/``, and the text views and the manifest are committed beside a
README in the repository's ``handoff`` folder. That README lists each view, the command that writes it
and how the manifest compares it.

Figures below come from the runs and reports named beside them. They follow the layout, so the
generated reports of ``make handoff`` are the reference and this page gives only what a reader needs
to find their way: *Partition pins and placements* (``make handoff``), the flat timing reports and
verdict (``make flat-timing``), *Clock budget* (``make clock-budget``) and the run records of the
sign-off runs.

Top level
---------

The top is a rectangle of about 1.3:1 less a northeast notch, a fifth of its width by a quarter of
its height, which is kept for the adjacent NoC router. The die area in the top's DEF is a six-vertex
polygon, and *Partition pins and placements* lists its vertices. The notch has no rows, a placement
blockage and routing obstructions on M1 to M9, so nothing of ``louver_src`` lies in it. The
derivation of the outline is in *Top-level floorplan*, section Outline.

The top's signal pins follow the specification: ingress on the west edge, load and drain on the east
edge below the notch, and AHB-Lite, scan, both resets and both clocks on the north edge west of the
notch, with ``core_clk`` alone on M7 at the centre of the middle channel. *Top-level floorplan*,
section Pins, gives each group's stretch, layers and pitch, and the top's DEF gives every pin.

Signals route on M2 to M7. M8 and M9 carry only the power mesh, and the partitions use M1 to M6 and
keep their supply pins on M6, as the routing tables of the sign-off configurations state.

Partition
---------

``louver_bank`` is one macro of class BLOCK. Every signal pin, 152 of them, lies on M5 along its
south edge, which is its port edge, and the clock pin ``core_clk`` sits among them near the middle of
that edge. *Partition pins and placements* gives the pins by edge and layer, each port's stretch of
the edge and the supply straps. The LEF abstract closes M1 to M6 over the whole partition but for a
window along the port edge, where the partition's own wires, vias and cells stand as obstructions
shape by shape and each pin has a pocket of its own width that the top's wire enters on M5.

The north row is placed R0, the northeast copy under the notch included, and the south row MX, so
every port edge and clock pin faces the spine.
Under MX a pin keeps its x, so the M5 pins stay on the top's M5 tracks in both rows. Every copy sits
on the row pitch in y, and in x where its M5 pins meet the top's M5 tracks. The report's table of
copies shows, for each one, its orientation, its corner and how many of its pins lie on a track of the
top (all 152 in the routed top).

VDD and VSS are straps on M6 across the whole width of the partition, in pairs of one of each net,
and the top joins each of them from the M7 straps above. No partition pin is on M7 or higher.

Power
-----

The top's M8 and M9 mesh is fed from a 50 um bump array that starts at (25, 25) um, with VDD and VSS
alternating like a checkerboard (VDD where the column and row indices add up to an even number). Of
the 80 sites, the 4 in the notch are left out, which leaves 38 bumps on each rail. Each bump lands on
a 16 um pad above M9 that joins the M9 straps of its own net beneath it, and the IR-drop run feeds it
at points 2 um apart along those straps inside the pad, 14 for each bump. The points are written from
the routed DEF by ``make bump-sources`` into the top's sign-off configuration, and CI fails when the
committed list no longer matches the grid. *Top-level floorplan*, section Power grid, derives the
mesh.

The specified SRAM power counts 2.0 mW for each 256x64 bin SRAM and 2.5 mW for each 128x64
destination SRAM, 28 mW for a partition's four and eight. These are estimates, because the SRAM
models have a typical view only. Sign-off adds them to the power that the SRAMs' Liberty views give
for their clock pins, so a partition counts 97.8 mW in its own sign-off run (*Bank: the outline at the
specified 62% and the partition's clock latency budget*). The top counts each partition at that figure and
821.3 mW in all, 782.7 mW of it in the partitions (*Top: the frozen outline with the shorter
partitions, and the scan inputs' hold*). Static IR drop is shared between the levels, 1% inside a
partition and 2% at the top. The runs gave 0.95% (VDD) and 0.64% (VSS) in the partition and 1.96%
(VDD) and 1.85% (VSS) at the top, so the chip's grid must keep its own drop to the bumps small. The SRAM power behind all of these figures is
on the high side of the specified estimate.

Clock
-----

``core_clk`` enters on the north edge, runs down the middle channel to the spine and reaches the
eight partition clock pins through an H-tree along the spine (*Louver-SRC implementation plan*,
section Clocks). The arrival at each partition's clock pin and at its flops and SRAM clock pins is in
*Clock budget*. In the flat run behind this hand-off the eight pins see 210.6 to 215.5 ps at the slow
corner and 128.4 to 131.5 ps at the fast one, and the latest sink of both levels 371.3 ps at the slow
corner, against the specified 650 ps. Each of these arrivals is the midpoint of the early and late
arrivals, as every figure of *Clock budget* is. ``fabric_clk`` reaches only the AHB-Lite slave and its
side of the handshake.

The partition latency budget, from the clock pin to the mean of the partition's flops and SRAM clock
pins, is 140 ps at the slow corner and 83 ps at the fast one, and each instance must lie within 15 ps
of it. The figures stand in the partition's constraints (``clock_latency_budget_slow`` and
``clock_latency_budget_fast``), and ``make clock-budget`` reads them from there and judges each
instance against them. The partition's resolved SDCs in the hand-off give both figures as comments
below their first line. Every instance met it in the flat run behind this hand-off.

Timing constraints
------------------

The partition's constraints give every input and output 400 ps of outside delay against the mean
clock arrival at the partition's registers, minimum 0, since every partition port is registered on
both sides of the boundary. The top keeps the rest of each cycle for its hop from the spine register
to the partition pin. In functional mode the top's budgets are ingress 460 ps in and 420 ps out,
load and drain 330 ps both ways and AHB-Lite 750 ps both ways on ``fabric_clk``, each against the
mean clock arrival of its domain. Scan ports take 40% of their domain's period in functional mode and
every port takes 3 ns in scan shift, where both clocks run at 10 ns. Every input is driven by a
BUFx4 and every output loads 5 fF.

Our own constraints take the mean clock arrival from the sign-off command's SDC helper. The hand-off
therefore carries them resolved, one SDC for each mode and level, written in a timing session on the
routed layout and the parasitics of the hand-off. Each writes every budget against one register, the
one whose clock arrival lies nearest the mean at the slow corner, so any timer reads the same budgets
without the helper. In the partition's SDCs the bound on the reset feed-through from ``core_rst_n``
to ``upd_credit`` holds that register's arrival at the slow corner as well, so at the fast corner the
bound is 73 ps looser than the partition's own constraints make it. The Liberty views of the
partition come from the same constraints without the driving cell, because the top's own drivers
count it already.

Flat timing
-----------

``make flat-timing`` times both levels flat in both modes at the slow and fast corners, with each
level's extracted parasitics and the 5% derates of the constraints. Setup is judged at the slow
corner and hold at the fast one. The verdict table and the four reports are in the hand-off. For
every partition a report gives the worst setup and hold path of three classes, each set by where the
path is launched and captured: top to partition, partition to top, and top through the partition,
which is the reset feed-through into the top's credit register. In the flat run behind this hand-off
the worst setup slack was +29.7 ps and the worst hold slack +10.6 ps, both in functional mode and
inside the partitions. *Flat paths* gives the worst path of each class (inside the top, top to
partition, partition to top, inside each instance) with its clock arrivals, and *Apply loop clocks*
the clock arrivals on the apply loop and at the partition boundary (``make flat-paths``, ``make
clock-analysis``, both kept with the run records).

Limitations and open items
--------------------------

Both levels gave SIGNOFF PASS in their whole sign-off runs, and the flat run met every target that
it judges. What remains is listed here.

- The fabric side's re-arm after its own reset can't be shown at the ports, so one own test stays in
  as a listed miss in the sign-off's pending list.
- Two mutants of the partition survive the sign-off testbench, and neither can be shown with a legal
  input: an operation code that the register never accepts, and a swap of the bin sets that needs a
  threshold of 0. A third, in ``bank_empty``, is hidden at the block's ports by the link credits and
  is caught by the own test ``bank_empty`` at the partition's pins.
- Hold margins are thin: +8.2 ps in the partition's and +12.8 ps in the top's sign-off run, and
  +10.6 ps in the flat run.
- The IR drop leaves little margin at both levels, on SRAM power that is an estimate.
- The top's DRC ran on a fifth of its windows, as sign-off draws them.
- Every timing and power figure that involves an SRAM rests on the SRAMs' typical-only abstract
  views and is an estimate.
- The partition's Liberty views leave out the constraints' exceptions that name an end point: the
  bound on the feed-through from ``core_rst_n`` to ``upd_credit`` (100 ps inside the partition on top
  of the two port budgets) and the hold exception on that path. The top times that path by its own
  constraints alone, and the view writer warns that the model may be too tight there.
- ``make handoff-sdc-check`` times the routed partition with its resolved SDCs and compares worst
  setup and hold slack with the figures of sign-off run 008 (*Partition slack in sign-off run 008*).
  Hold agrees within 1.0 ps in both modes and corners. Setup does not, and the check stays listed in
  the sign-off's pending list: at the slow corner the functional worst path is the FP32 adder's at
  +29.7 ps, 5.0 ps under sign-off's +34.7 ps, because our extraction of the partition is not the
  sign-off command's, and at the fast corner both modes read +135.8 ps against +62.7 ps, from the
  feed-through bound above.
- The hand-off has no abstract or timing view of ``louver_src`` itself. The chip reads the top's DEF
  or GDS for its outline and pins, and its netlist, parasitics and resolved SDCs for timing.
- Flat timing, the clock budget and the split of the budgets between the levels are the project's own
  checks. The sign-off command times the top with the partition's Liberty views and judges none of
  them.
