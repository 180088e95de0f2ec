Top-level floorplan
===================

The top level ``louver_src`` is a rectangle of about 1.3:1 with a northeast notch kept free for the
adjacent NoC router. Eight copies of the bank partition sit in four columns, a north row and a south
row, with an east-west spine between them that holds the ingress ports, the butterfly, the spine
registers, the load and drain port and the control logic. The die itself is rectilinear: the flow
initializes it as a six-vertex polygon, so the notch has no rows, and a placement blockage and
routing obstructions on M1 to M9 keep cells, wires and the power grid out of it as well.

The outline was fixed at RTL freeze and the flow takes it as given (``LOUVER_DIE_SIZE``,
``LOUVER_NOTCH_SIZE``, ``LOUVER_SPINE_BAND`` and ``LOUVER_EAST_SPINE_TOP`` in
``flow/louver_src/config.mk``). The partitions take their size from the abstract, and
``flow/louver_src/geometry.tcl`` stops the floorplan step when a partition does not fit the outline
(``make top-floorplan`` prints the figures). The partition is now 83.16 x 112.32 um.

Outline
-------

The outline was derived from the first partition outline of 83.16 x 123.12 um, and it stays as
derived. The notch sets the height. The northeast partition must sit below the notch, which takes a
quarter of the die height H, so the east spine segment between the two east partitions was
0.75 H - 2 x 123.12 - 2 x 4.32 um tall (4.32 um being the strip between a partition and the die edge).
With the east segment at 40 um or more, H is at least 393.17 um, or 393.39 um on the row grid. The
spine's own logic would need far less height: the top's cells at 50% utilization over the partition
row's width give about 25 um of spine, so the notch decides. The width is 1.3 H.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Die
     - 511.434 x 393.390 um
     - H from the east segment, W = 1.3 H on the site grid
   * - Area
     - 191,141 um2
     - 201,193 um2 less the notch
   * - Notch
     - 102.276 x 98.280 um, corner at (409.158, 295.110)
     - a fifth of W by a quarter of H, on the site and row grids
   * - Spine
     - 138.51 um tall, y 127.44 to 265.95
     - H - 2 x 123.12 - 2 x 4.32, frozen
   * - East segment
     - 40.23 um tall, y 127.44 to 167.67
     - the notch drops the northeast partition by 98.28 - 4.32 um, frozen
   * - Partition row
     - 368.64 um, column pitch 95.16 um
     - 4 x 83.16 + 3 x 12
   * - Channels
     - 12 um, three in each row
     - the middle one carries the north pins and the clock trunk
   * - Core
     - the die polygon inset by 1.08 um
     - four rows, room for end caps

The row is centred, which leaves 71.4 um between the outer columns and the die's west and east
edges. Rows exist only in the spine, including the strip east of the northeast partition. The
channels, the strips beside and beyond the partitions and the pocket west of the notch above the
northeast partition carry wires only. Their rows are removed in ``rows.tcl``, because a row under
14 um between partitions would get no tap cell and leave its cells untapped.

Room freed by the partition outline
-----------------------------------

The partition shrank from 123.12 to 112.32 um in height when it was brought to the specified 62%
start utilization. Every partition keeps its port edge on the frozen spine, so the 10.8 um that each
gave up lies on its far side. The strips between the partitions and the north and south die edges
grow from 4.32 to 15.12 um, and the pocket between the northeast partition and the notch from 4.32
to 15.12 um. We leave this room to the power grid and wires, for these reasons:

- The spine, the bank links, the clock trunk and the H-tree keep their lengths, so the spine's timing
  and the balance of the partition clock pins carry over.
- The spine is not short of room. Its cells take 7,089 um2 of its 51,060 um2 at the floorplan, and
  its rows carry the taps, the clock tree and the repair's buffers with room to spare.
- Moving the northeast partition up under the notch would lengthen the east segment by 10.8 um, but
  it would also shorten that partition's clock drop to 18 um, which its H-tree branch would have to
  make up in extra wire.

Partitions
----------

Stage 3 of the butterfly steers on the lowest bank bit, so its switch j drives banks 2j and 2j+1.
Each such pair shares a column, north and south of the spine, so one spine register per column
feeds both links over equal short wires and no bank link crosses into another column. The columns
run west to east in switch order, which also puts load and drain lanes 6 and 7 nearest the east
pins. North partitions are placed R0 and south ones MX, so every port edge and clock pin faces the
spine. ``partitions.tcl`` places them with ``place_macro``, which moves each copy onto the track
grid, and then checks that every copy is within 0.5 um of its slot, in its orientation, with its
clock pin on the spine side.

.. list-table::
   :header-rows: 1

   * - Column
     - North (R0)
     - South (MX)
     - Lower-left corners (um)
   * - 0
     - ``u_bank0``
     - ``u_bank1``
     - (71.424, 265.950) and (71.424, 15.120)
   * - 1
     - ``u_bank2``
     - ``u_bank3``
     - (166.560, 265.950) and (166.560, 15.120)
   * - 2
     - ``u_bank4``
     - ``u_bank5``
     - (261.744, 265.950) and (261.744, 15.120)
   * - 3
     - ``u_bank6``
     - ``u_bank7``
     - (356.880, 167.670) and (356.880, 15.120)

Mirroring constrains the partition's pins. Under MX the y coordinate of a pin on the port edge
becomes the partition's height less it, while x is kept. M4 tracks lie at 0.012 um plus multiples
of 0.048 um and M6 tracks at 0.016 um plus multiples of 0.064 um, so no partition with pins on both
M4 and M6 along its port edge can be placed both R0 and MX with every pin on track
(``place_macro`` stops with MPL-0005). The partition therefore keeps its port-edge pins on
vertical layers (M5), or on one horizontal layer only.

Pins
----

``pins.tcl`` places every pin with ``place_pin``, evenly over its stretch of edge and on the track
of its layer, and fails on any port it has not placed and on two pins of one layer on one track.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and stretch
     - Layers
     - Pins
     - Pitch
   * - Ingress (``ig_*``), port 0 northmost
     - west, over the spine, y 128.56 to 264.85
     - M4 and M6 alternating
     - 536
     - 0.25 um (0.51 um on each layer)
   * - Load and drain (``ld_*``), lane 0 southmost, each load bit beside its drain bit
     - east, over the east segment, y 128.46 to 166.61
     - M4 and M6 alternating
     - 516
     - 0.074 um (0.15 um on each layer)
   * - AHB-Lite, scan, ``fabric_clk`` and both resets
     - north, over the middle channel, x 250.72 to 260.69
     - M5 and M7 alternating
     - 184
     - 0.05 um (0.1 um on each layer)
   * - ``core_clk``
     - north, centre of the middle channel, x 255.70
     - M7
     - 1
     -

The north group is dense: 185 wires run down the 12 um channel on M3, M5 and M7, which offer
about 770 tracks there. The east group sits on the face of the east segment because the strip east of
the partitions cannot lift them to M7 over the partitions, which use M1 to M6.

Power grid
----------

The grid is one ``pdngen`` grid over the core (``pdn.tcl``) plus a macro grid that joins each
partition's M6 supply pins to the M7 straps that cross it. Signals route on M2 to M7, and M8 and M9
carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, gap, pitch (um)
     - Where and why
   * - M1, M2
     - 0.018 rails
     - spine rows
   * - M5, M6
     - 0.12, 0.072, 10.8 and 0.288, 0.096, 10.8
     - spine straps down to the rails
   * - M7
     - 0.544, 0.544, 5.0
     - everywhere, joins the partitions' M6 pins (vias at a 0.078 um cut pitch)
   * - M8, M9
     - 2.0, 1.0, 6.25
     - mesh, every eighth pair centred on a bump row or column (M8 to M9 vias at 0.114 um)

The bumps stand on a 50 um array starting at (25, 25) um, VDD and VSS alternating like a
checkerboard (VDD where the column and row indices add up to an even number). Of the 80 sites, the 4
in the notch are left out, which leaves 38 bumps on each rail. The mesh pair under a bump column has
its VSS strap 1.5 um west of the centre and its VDD strap 1.5 um east, and the next strap of each
net lies 4.75 um to the other side, so a 16 um bump pad covers two straps of its own net. The pad
sits above M9 and joins only the straps of its own net. For the IR-drop run we feed each bump at
points 2 um apart along those straps, inside the pad's outline, rather than at one point, since a
single point on a strap of the thin M9 puts the whole bump current through one spot that the real
pad does not have. ``bump_sources.py`` writes the points from the routed DEF (``make
bump-sources``), and CI fails when the committed list no longer matches the grid.

The partitions draw most of the top's current: each counts with the 97.8 mW of its own sign-off run (run 008),
0.78 W for the eight against 39 mW for the spine. That current enters the partitions' M6 pins from
M7, so M7 runs at a 5 um pitch and M8 and M9 are as wide as their width rule allows. With the first
grid (M7 at 10 um, M8 and M9 1.6 um wide at 10 um) the drop was 6.2% on VDD, at the centre of the
south partitions. With the present grid and the 62% partitions it is 1.96% on VDD and 1.85% on VSS
(run 009), against 1.81% with the first partition outline, whose taller M6 pin set gave the top's M7
23 supply pairs to land on rather than 21.
The platform gives M8 and M9 no resistance, so the final report sets
them to the extraction rules' 8.4e-3 and 8.9e-3 ohm a square (``final_report.tcl``).

Clock
-----

The clock tree comes later, and the floorplan leaves room for it. ``core_clk`` enters at the centre
of the middle channel, whose 12 um carry no cells. The trunk runs 127.4 um down the channel to the
spine at x 255.70 um. From that foot the H-tree branches a quarter of the row's centre-to-centre width
(4 x 95.16 um) to each side, 95.16 um, and then an eighth, 47.58 um, which reaches the column centres
at 113.0, 208.1, 303.3 and 398.5 um, where each partition's clock pin sits in the middle of its port
edge. From the spine's centre line (y 196.70 um) the drops are 69.3 um to the north pins and the
south pins alike, and 29.0 um to the northeast partition, whose branch needs about 40 um of
extra wire to match.
