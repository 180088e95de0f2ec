Integration notes
=================

Louver-SRC goes to chip integration as one hard block, ``louver_src``, which holds eight placed
copies of the hard partition ``louver_bank``. The chip carries 16 copies of ``louver_src``, one per
HBM channel pair, and reads the top's abstract and timing views, or its layout, netlist, parasitics and
constraints. The partition's own views come along so that the top can be timed flat, checked against
its partitions, or rebuilt. ``make handoff``
writes every view into ``build/handoff/``, and the text views and the manifest are committed beside a
README in the repository's ``handoff`` folder. That README lists each view, the command that writes it
and how the manifest compares it.

The top in the hand-off is the top after functional ECO 1 (a write clears ``SUPERSTEPS``; see the
interface, section Clearing SUPERSTEPS). The ECO adds 38 cells in free rows of the top and reroutes
84 nets, and keeps the outline, pins, clock tree and every placed cell. The run record of ECO 1
(run 010) lists the new cells. From release 1.5 the top is laid out again from RTL whose port
handshakes also wait for the spine reset (*Top: port gates on both core resets*), against partition
revision B's abstract. Its outline, pins and pin order are those of the earlier releases, so the
top's abstract and the pin table are unchanged, and the partition's views are those of release 1.4.
The top's DEF, GDS, netlist, parasitics, resolved SDCs, timing views and flat reports are new.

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

Abstract of the top
-------------------

``louver_src.lef`` describes the block as one macro of class BLOCK, written from the routed
database by ``make handoff``. Its 1,237 signal pins have exactly the layer and shape that they have
in the top's DEF (526 on M4, 92 on M5, 526 on M6 and 93 on M7), and ``core_clk`` and ``fabric_clk``
are marked as clock pins. Each of them is reached on its own layer from outside the block.

VDD and VSS are one pin each, made of the 81 M9 straps of that net, 2.0 um wide and running north to
south over the block. The chip's bumps land on pads above M9 that join the straps of their own net
beneath them (see *Power* below), so the chip connects to the block there and nowhere else.

The obstructions cover M1 to M9 over the whole outline but the notch. On each layer they keep one
minimum spacing clear round every signal pin of that layer, and on M9 they leave out the supply
straps, which are pins. Nothing else of the block is open to the chip's router.

The technology LEF of the kit has no layer of type OVERLAP (its entry is commented out), so the
abstract can't give the outline as a polygon. We convey the notch as follows:

- ``SIZE`` is the bounding box, 511.434 by 393.390 um, with the origin at the block's southwest
  corner.
- The notch is the rectangle from (409.158, 295.110) to (511.434, 393.390) um. No obstruction
  covers it on any layer, so the chip's router may use every layer there, as the NoC router that is
  placed in it will.
- A placer reads the bounding box as the block, so the NoC router in the notch overlaps it. The
  integrator places both as fixed and allows that overlap for this block. The exact outline is the
  six-vertex die area of the top's DEF.

The abstract has no antenna figures on its pins, no symmetry (the block was built and checked in R0
only) and no shapes on the pad layer.

Partition
---------

``louver_bank`` is one macro of class BLOCK. Every signal pin, 152 of them, lies on M5 along its
south edge, which is its port edge, and the clock pin ``core_clk`` sits among them near the middle of
that edge. *Partition pins and placements* gives the pins by edge and layer, each port's stretch of
the edge and the supply straps. The LEF abstract closes M1 to M6 over the whole partition but for a
window along the port edge, where the partition's own wires, vias and cells stand as obstructions
shape by shape and each pin has a pocket of its own width that the top's wire enters on M5. In the
window the partition's via cuts stand as obstructions on their cut layers too, V1 to V5, each whole,
so that a router keeps the cut spacing to them. A pin's own V5 cut in its pocket is the one cut left
out, since with it the router finds no access point on six of the pins.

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
for their clock pins. Up to release 1.3 every SRAM clock pin took every edge, so a partition counted
97.7 mW (*Bank: power recovery for release 1.3*). From release 1.4 the partition is revision B, in
which each SRAM clock pin is gated with its SRAM's enable, and it counts 39.442 mW in its own sign-off
run (*Bank: partition revision B, SRAM clock gating*). The top after ECO 1 counts 354.0 mW in its
sign-off run, 315.5 mW of it in the eight partitions (*Top: port gates on both core resets*). Static
IR drop is shared between the levels, 1% inside a partition and 2% at the top. Release 1.5's runs
gave 0.24% (VDD) and 0.27% (VSS) in the partition and 1.37% (VDD) and 1.27% (VSS) at the top after
ECO 1, so the chip's grid must keep its own drop to the bumps small. The SRAM power behind all of these
figures is on the high side of the specified estimate.

Clock
-----

``core_clk`` enters on the north edge, runs down the middle channel to the spine and reaches the
eight partition clock pins through an H-tree along the spine (*Louver-SRC implementation plan*,
section Clocks). The arrival at each partition's clock pin and at its flops and SRAM clock pins is in
*Clock budget*. In the flat run behind this hand-off the eight pins see 206.6 to 211.0 ps at the slow
corner and 126.5 to 129.1 ps at the fast one, and the latest sink of both levels 370.5 ps at the slow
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
therefore carries them resolved, each written in a timing session on the routed layout. Each writes
every budget against one register, the one whose clock arrival lies nearest the mean, so any timer
reads the same budgets without the helper. The top has one SDC for each mode, resolved at the slow
corner on the top's parasitics in the hand-off. The partition has one SDC for each mode and corner
(``louver_bank_func_slow.sdc`` to ``louver_bank_shift_fast.sdc``), each written in a session at its
corner alone, because both that register and the bound on the reset feed-through from
``core_rst_n`` to ``upd_credit`` change with the corner. The bound holds the register's clock
arrival as a number on top of 900 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - func
     - 1070.3
     - 1026.4
     - 999.6
   * - shift
     - 1068.8
     - 1024.1
     - 999.0

The partition's SDCs are resolved on the parasitics that the sign-off command extracts from the
partition's DEF, which OpenROAD's extraction gives net for net, and not on the partition SPEF of the
hand-off. That SPEF is the router's extraction, which the flat run uses, and it gives the partition
7.8% more capacitance. Time the partition at each corner with that corner's SDC, on the sign-off
extraction where the feed-through matters. On the hand-off's SPEF these SDCs leave that path up to
3.3 ps more setup slack than the partition's own constraints give there, as measured once with the
sessions of ``make handoff-sdc-check`` on that SPEF, which no target repeats. The kit has one set of extraction rules, so one extraction serves all
three corners. The Liberty views of the partition come from the partition's constraints without the
driving cell, because the top's own drivers count it already.

Timing views of the top
-----------------------

``louver_src_slow.lib``, ``louver_src_typical.lib`` and ``louver_src_fast.lib`` are timing views of
the block in functional mode at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. Each is written
by the router's model writer in a session of its own, with both levels linked flat from their
netlists and extracted parasitics, on the resolved functional constraints without their driving
cells. Such a view holds:

- setup and hold of every input against the clock that its budget names,
- early and late clock to output of every output,
- recovery of ``core_rst_n`` and ``fabric_rst_n`` against their own clocks,
- the minimum period, minimum pulse width and insertion delay of both clocks,
- the capacitance of every pin, with its port wire, and the drive limits of the outputs.

The writer keeps the constraints' 5% derates in its checks, but divides them out of its clock to
output arcs, so a view must be read with the same derates (``set_timing_derate -early 0.95`` and
``-late 1.05``) on the block. The SRAMs' wider derate is already in every arc.

There is no combinational path from an input to an output of the top, so the views have no
feed-through arc. Of the 1,235 ports other than the clocks, 54 inputs reach no register in
functional mode and have a capacitance and no arc: 53 AHB-Lite address, burst, protection, lock,
transfer and write-data bits that the slave doesn't use, and ``scan_en``, which the constraints hold
at 0.

A view leaves out the following, and the chip must cover each item by its own constraints where it
matters:

- Scan shift mode. The views are of functional mode only.
- The bound of one period on each reset, which ignores clock latency. A check in a view always
  counts the block's clock latency, so a view gives the release of each reset as a recovery check
  against its clock at the block's pin instead. There is no removal check, since the constraints
  time no hold from either reset.
- The asynchronous assertion of ``core_rst_n`` through the synchronizer's clear to ``ig_credit``,
  ``ld_in_ready`` and ``ld_out_valid``. The timer doesn't propagate a clear to an output, in the flat
  run either.
- Every path from the release of the core reset synchronizer to those three outputs. The
  constraints take its setup out, and the writer can't follow such an exception, so that register's
  arcs to its outputs are cut before the views are written. Its hold there goes with them. The path
  from the spine reset's register through the same gates is timed, and the views carry it as clock
  to output of those three outputs.
- The reconvergence credit at the outputs. Each output budget counts from a register of the top, and
  the flat run credits the clock path that the launching register shares with it, up to 44 ps at
  ``ld_out_data`` at the slow corner and 27 ps at the fast one. Through a view, an output's slack is
  that much lower than in the flat run.
- The port wire behind each pin, which a view gives as part of the pin's capacitance. A driver on
  the chip therefore sees a lumped load. In a trial run of the check below with the constraints'
  BUFx4 drivers on both sides, input slacks through the views differed from the flat run's by up
  to 17 ps (``scan_in``), against under 1 ps without them.
- Power, noise and crosstalk.

The views rest on the SRAMs' typical-only models, so every figure in them is an estimate, as all
SRAM timing in this hand-off is.

Check of the views
------------------

``make handoff-model-check`` times every port flat and through each view, at each corner, and
compares the two. The flat side links both levels as ``make flat-timing`` does, at the slow, typical
and fast corners. The view side is a harness netlist that holds the view alone, read with the
abstract, and the same constraints. Where a budget counts from a register of the top, the harness
takes that register's clock arrival from the flat session at the same corner as a number. Both
sides are timed without the driving cells, without the reset bounds and without reconvergence
credit, for the reasons given above, and every port's worst setup and hold slack must agree within
5 ps.

.. list-table:: ``make handoff-model-check`` on the layouts of release 1.5, built at commit 8fc7a6e
   :header-rows: 1

   * - Corner
     - Ports
     - Slacks compared
     - Worst difference
   * - slow
     - 1,235
     - 2,360
     - 0.75 ps
   * - typical
     - 1,235
     - 2,360
     - 0.50 ps
   * - fast
     - 1,235
     - 2,360
     - 0.49 ps

The remaining 110 slacks per corner are those of the 54 inputs without a path, and the hold of both
resets, on both sides. ``make handoff-model-selftest`` shows that the check fails on the slow view
with 20 ps added to the setup check of ``ig_data[0]``, and on a missing port, a missing file and an
unreadable line.

Flat timing
-----------

``make flat-timing`` times both levels flat in both modes at the slow and fast corners, with each
level's extracted parasitics and the 5% derates of the constraints. Setup is judged at the slow
corner and hold at the fast one. The verdict table and the four reports are in the hand-off. For
every partition a report gives the worst setup and hold path of three classes, each set by where the
path is launched and captured: top to partition, partition to top, and top through the partition,
which is the reset feed-through into the top's credit register. In the flat run behind this hand-off
the worst setup slack was +25.5 ps, inside the top on the ECO's clear of ``SUPERSTEPS``, and the
worst hold slack +9.1 ps, inside the partitions, both in functional mode. *Flat paths* gives the worst path of each class (inside the top, top to
partition, partition to top, inside each instance) with its clock arrivals, and *Apply loop clocks*
the clock arrivals on the apply loop and at the partition boundary (``make flat-paths``, ``make
clock-analysis``, both kept with the run records).

Limitations and open items
--------------------------

Both levels gave SIGNOFF PASS in their whole and ``--release`` sign-off runs (partition runs 012
and 014, top after ECO 1 run 014), and the flat run met every target that it judges. What remains is listed here.

- The fabric side's re-arm after its own reset can't be shown at the ports, so one own test stays in
  as a listed miss in the sign-off's pending list.
- Two mutants of the partition survive the sign-off testbench, and neither can be shown with a legal
  input: an operation code that the register never accepts, and a swap of the bin sets that needs a
  threshold of 0. A third, in ``bank_empty``, is hidden at the block's ports by the link credits and
  is caught by the own test ``bank_empty`` at the partition's pins.
- Hold margins are thin: +6.1 ps in the partition's sign-off run and +9.1 ps in the flat run.
- The IR drop leaves little margin at both levels, on SRAM power that is an estimate.
- The top's DRC ran on a fifth of its windows, as sign-off draws them.
- Every timing and power figure that involves an SRAM rests on the SRAMs' typical-only abstract
  views and is an estimate.
- The partition's Liberty views leave out the constraints' exceptions that name an end point: the
  bound on the feed-through from ``core_rst_n`` to ``upd_credit`` (100 ps inside the partition on top
  of the two port budgets) and the hold exception on that path. The top times that path by its own
  constraints alone, and the view writer warns that the model may be too tight there.
- The abstract of ``louver_src`` gives the notch only by leaving it free of obstructions, since the
  kit's technology LEF has no OVERLAP layer, and its timing views leave out what *Timing views of the
  top* lists. The top's DEF, netlist, parasitics and resolved SDCs stay in the hand-off for flat
  timing.
- Back-to-back FP32 adds to one row are applied at 0.504 a cycle per bank, against the specified
  one update per cycle, and this stays listed as open (*Louver-SRC implementation plan*, section
  Bank partition).
- A chip that places the partition should route to its pins against the abstract in this hand-off,
  whose obstructions follow revision B's own wires and via cuts at the port edge, as the top is
  routed. The top's wires and vias reach up to about 0.4 um inside the outline there. The abstract
  leaves out a pin's own V5 cut in its pocket, so a V5 dropped on a pin can come closer than the
  kit's 33 nm to that cut without the router seeing it: measure the spacing of the cuts on the
  merged GDS, as ``make cut-spacing`` does for this block's tops.
- ``make handoff-sdc-check`` times each resolved partition SDC beside the partition's own
  constraints, in one session for each mode and corner on the extraction that the SDCs were resolved
  on, and all 12 worst setup and hold slacks agree exactly. ``make handoff-sdc-signoff`` times them
  on the parasitics of the partition's sign-off run against that run's figures (*Partition slack in
  sign-off run 012*). On revision B ten agree exactly, and hold in scan shift mode is +13.95 ps
  against sign-off's +13.77 ps at the typical corner and +5.35 ps against +6.12 ps at the fast one,
  both within the check's 1 ps (on release 1.3's partition eleven agreed, and on release 1.2's hold
  in shift at the fast corner was 1.13 ps off, and the check stayed open then). In shift mode the sign-off
  command's session names the functional mode's reference register, which is the one that the
  helper picks before ``scan_en``'s case analysis is set, while a session that reads the
  constraints in their order sets it first and the helper then picks another register.
- The router's extraction, which flat timing and the hand-off's SPEFs use, gives the partition 7.8%
  more capacitance than the sign-off command's. Timed alone on that extraction with its own
  constraints, the partition's functional worst setup path at the slow corner is the FP32 adder's at
  +29.7 ps on release 1.2's partition, where sign-off run 008 finds the reset feed-through at
  +34.7 ps.
- Flat timing, the clock budget and the split of the budgets between the levels are the project's own
  checks. The sign-off command times the top with the partition's Liberty views and judges none of
  them.
