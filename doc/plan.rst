Louver-SRC implementation plan
==============================

Louver-SRC is the scatter-reduce memory controller of the sparse-tensor accelerator. Eight tiles send
it updates, each a 32-bit row and a 32-bit value, and it applies every update to that row's
destination value with INT32 add, min or max, or FP32 add, min or max. A three-stage butterfly on an
east-west spine steers each update to one of eight bank partitions, which file updates into row-range
bins and then apply them in row order. Software loads and drains the destination rows over a 256-bit
port and sets the operation over AHB-Lite. The die carries 16 copies, one per HBM channel pair.

The block is built in ASAP7 at 1.2 GHz. The bank partition ``louver_bank`` is hardened once and placed
eight times (``u_bank0`` to ``u_bank7``) north and south of the spine, which holds the top level
``louver_src``. The ports, registers and behaviour are specified in *Louver-SRC interface*, and the
review of this plan is kept in *Design review*.

Sizes
-----

``NUM_BANKS`` is 8, and the architecture accepts 4 to 8. A bank's size does not depend on it, and
fewer banks only shrink the spine, so 8 stays.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesis of the frozen RTL
     - Ceiling in the limits
   * - ``louver_bank``
     - 6,000 (corrected from 28,000)
     - 5,659 (1,214 registers, 9 clock gates, 12 SRAMs)
     - 12,000
   * - ``louver_src``
     - 35,000
     - 41,216 (14,305 registers, with the partitions as black boxes)
     - 70,000

The planned sizes came from an estimate of 0.13 um2 a cell before any RTL existed. The first
synthesis of the bank gives a fifth of that, because a bank is mostly SRAM: the input buffer, the bin
counters and a six-stage apply pipeline with one FP32 adder are all the logic it needs. We keep the
function as specified and correct the planned size of a bank to about 6,000 cells, and the limits'
ceiling to twice that. The top comes out
a fifth over its plan, mostly in the butterfly's split queues (12 switches with four 2-entry queues of
65 bits each) and the ingress buffers. Both stay inside the sign-off limits' ceilings. The cell reports are
``build/LEVEL/cells.rpt`` (``make bank-synth``, ``make top-synth``). Partition revision B adds 20
clock gates to the bank, one for each SRAM clock pin (section Partition revision B).

Outlines
--------

The bank is 83.16 x 112.32 um and starts at the specified 62% utilization: the first synthesis of the
frozen RTL gives 5,780 um2 of cells and SRAMs (Liberty areas), 61.9% of the 9,341 um2 core. The SRAMs
take 5,056 um2 of it and stand in two rows along the north edge, the far side from the spine. The four
bin SRAMs (4 x 16.72 um) line the edge and the eight destination register files (8 x 8.36 um) stand
below them, both rows as pairs whose pins face one channel, so that the same 66.88 um of SRAM and the
channels fill the width. The logic fills the 34.56 um strip between the destination row and the port
edge, so the SRAMs of the apply loop are the nearest to it, and the bin SRAMs' read data, at their south
end, crosses the destination row on M5 to reach it. The floorplan check holds the start utilization to
61.5% to 62.5%. The first outline, 83.16 x 123.12 um with the bin SRAMs in two columns at the west and
east edges, started at 56.5%, and the check fails on it.

The top is 511.434 x 393.390 um less a northeast notch of 102.276 x 98.280 um, 191,141 um2. The notch
sets the height, since the northeast partition must sit below it with the east spine segment at least
40 um tall. The spine is 138.51 um tall and the east segment 40.25 um. The derivation, the partition
positions and the pins are in *Top-level floorplan*.

Data flow and pipeline
----------------------

An update passes these registers from the ingress pins to its bin SRAM. With no contention it is
written at edge 7, inside the specified 8 edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 0
     - Pin register (the 8-entry credit FIFO falls through when empty)
     - ``ingress_port``
   * - 1 to 3
     - Switch stages, steering by bank bits 2, 1 and 0
     - ``butterfly_switch``
   * - 4
     - Spine register toward the partition's column
     - ``spine_pipe``
   * - 5
     - Partition input register (the 8-entry buffer falls through when empty)
     - ``bank_ingress``
   * - 6
     - Bin address register
     - ``bin_manager``
   * - 7
     - Bin SRAM write
     - ``bin_sram``

The credit loops set the buffer depths. A tile's credit returns three cycles after its flit leaves
the port buffer, so 8 credits cover the loop with room to spare. Between switch stages the loop is two
cycles, which two-entry queues cover at full rate. The bank link's loop (stage-3 output, spine
register, partition input register, credit register, credit return) is four cycles with the real
bank, against eight credits.

Each switch input holds two 2-entry queues, one per output, so a flit blocked at one output never
holds a flit for the other. The review's cycle model gives 0.74 updates per bank per cycle with
uniform destinations against the specified 0.6; the testbench's workload run measures the RTL.

Bank partition
--------------

Each bank owns the rows whose index modulo ``NUM_BANKS`` equals its number. Its 2,048 local rows
are divided into eight bins of 256 rows (local row bits 10 to 8). The four bin SRAMs (256x64) form two
sets of two, one filling while the other drains, with bins 0 to 3 in one SRAM and 4 to 7 in the other.
A bin entry carries the local row and the value. The sets swap when the draining set is empty and a
superstep has ended, a bin has reached ``THRESHOLD``, or the APPLY exit sequence asks for a flush. A
bin that reaches ``THRESHOLD`` while the draining set is busy stops filing, and the bank withholds link
credits until the swap.

The apply pipeline drains the bins in bin order at one entry a cycle. It reads the destination word
from one of eight 128x64 register files (local row ``r`` in file ``r[10:8]``, word ``r[7:1]``, half
``r[0]``), applies the operation and writes the half back under a write mask.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A1
     - Bin SRAM read issued
   * - A2
     - Bin entry registered
   * - A3
     - Destination read issued
   * - A4
     - Word and half select, forward compare, registered
   * - A5
     - Operation unit (FP32 add continues in A5b)
   * - A6
     - Write register, masked write

Every result passes A5b, then A6, then three history registers. The forward compare in A4 looks at
every younger result that the SRAM word can miss, so the loop through the operation unit is one cycle.
An FP32 add right behind an FP32 add to the same row waits one cycle, since the adder takes two. This
misses the specification's figure of one update per cycle per bank: back-to-back FP32 adds to one row
are applied at 0.504 a cycle (own test ``apply_rate_fp32_row``, listed as open), against one a cycle
for any other order of rows or operations. The third history register exists for that wait,
because the update held in A3 then has a read one cycle old (design-review case R14).
The apply model of *Protocol models* checks the rule cycle by cycle.

Clocks
------

``core_clk`` runs at 1.2 GHz (833.3 ps) and ``fabric_clk`` at 600 MHz (1666.7 ps), asynchronous to each
other. The fabric clock reaches only the AHB-Lite slave and its side of the handshake. In the scan
shift mode both run at 10 ns with ``scan_en`` high.

.. list-table:: Clock latency budget, and the routed design in the flat run at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
     - Routed
   * - ``core_clk`` pin to each partition clock pin
     - 300 ps, the eight within 20 ps of each other
     - 210.6 to 215.5 ps, 4.9 ps apart
   * - Partition clock pin to the mean of its flops and SRAM clock pins
     - 140 ps at the slow corner and 83 ps at the fast one, each instance within 15 ps
     - 142.2 to 148.3 ps (fast 84.2 to 88.3 ps)
   * - ``core_clk`` pin to the top's flops
     - mean within 60 ps of the partitions' sinks
     - 5.2 ps after them
   * - Any sink
     - at most 650 ps
     - 371.3 ps, the midpoint of its early and late arrivals
   * - Skew
     - 60 ps in a partition, 120 ps across both levels
     - 15.9 ps, 26.1 ps

The plan first gave the partition 250 ps and its pin 300 ps, which add up to 550 ps and leave 100 ps
of the 650 ps limit for the spread between instances and corners. The partition's tree is an LVT tree
of BUFx12 on M5 and needs far less. Its budget now stands in the partition's constraints
(``clock_latency_budget_slow`` and ``clock_latency_budget_fast`` in ``constraints/louver_bank.sdc``):
140 ps at the slow corner and 83 ps at the fast one. The levels agreed on these figures from the first
routed bank, whose instances came out at 135.9 to 143.6 ps in the flat run, and we kept them for the
present outline before its tree was built, since its tree has the same buffers, layer and depth and a
clock pin in the same place. Until the tree is built,
synthesis and placement time the bank with the slow figure as ideal latency. The tree step compares
the tree with the budget and adds buffers at its root while they bring it nearer. It can judge only
by placement parasitics, which put this tree at 152 ps against 128 ps once routed, so it lengthens
only a tree that is short even by that estimate. The top balances its own flops to each partition
pin plus the budget. Inside a partition
every SRAM clock pin (25 fF, two of them on a destination register file) has a driver of its own at
the pin, and the driver's clock input is a sink of the tree, balanced with the flops (R5). Up to
release 1.3 that driver is a clock buffer. In partition revision B it is the pin's clock gate, which
keeps the SRAM pins near the flops (section Partition revision B). At the top a
trunk runs from the north clock pin down the middle channel, and an H-tree along the spine taps a
quarter and an eighth of the row's width from the trunk's foot, so the four columns see equal wire
(R10). ``make clock-budget``
reads the budget from the partition's constraints and judges each instance against it. Its generated
table is kept with the run records as *Clock budget*.

Partition ports are registered on both sides of the boundary. The partition constraints give every
port 400 ps of outside delay against the mean clock arrival, which leaves the top 400 ps less
uncertainty and setup for its hop from the spine register to the partition pin (R12).

Power
-----

The specified static IR drop of 3% per rail is shared between the levels, since their drops add: 1%
inside a partition and 2% at the top. The partition uses M1 and M2 rails, M5 and M6 straps, M5 straps
over the SRAMs' M4 supply bars and supply pins on M6. The top adds an M8 and M9 mesh fed from a 50 um
bump array, with VDD and VSS alternating, and reaches the partitions' M6 pins through M7. For the drop
we count 2.0 mW for each 256x64 bin SRAM and 2.5 mW for each 128x64 register file, 28 mW a bank and
224 mW for the eight. Those SRAM figures are estimates, since the SRAM models are abstracts with a
typical view only. Sign-off adds them to the power that the SRAMs' Liberty views give for their clock
pins (about 6.5 mW for a register file and 3.4 mW for a bin SRAM at 1.2 GHz), so a bank's SRAMs count
94 mW and the whole bank 97.8 mW in its own run (run 008), and the top carries 0.78 W for the eight. The drop
figures are therefore on the high side of the specified estimate. Partition revision B gates the SRAM
clocks with their enables, which takes most of the clock pins' power away (section Partition
revision B).

Scan
----

Each partition has four chains. At the top, chain ``k`` below 32 passes through a share of the top's
core flops and then chain ``k mod 4`` of bank ``k div 4``. Chain 32 holds the fabric flops, so the
domains never share a chain and no lockup latch is needed. Clock gates take their test enable from
``scan_en``. That includes the SRAM clock gates of partition revision B, so every SRAM clock runs in
shift mode. Flops are swapped for scan flops after the floorplan and stitched by location after
global placement.

RTL freeze
----------

The RTL was frozen at commit 769dc96 with the top's outline below, which the sign-off limits hold as
a goal (at most 201,200 um2 of bounding box). The bank's outline was then brought to the specified 62%
start utilization, and the limits hold it to at most 9,400 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Notch
   * - ``louver_bank``
     - 83.16 x 112.32, die equal to core (83.16 x 123.12 at the freeze)
     - 9,340.53
     - none
   * - ``louver_src``
     - 511.434 x 393.390
     - 191,141
     - 102.276 x 98.280 at the northeast corner, from (409.158, 295.110)

After the freeze an RTL change needs a reason from a report, a review or a failing test, written in
its commit message, and coverage runs in CI. Three changes have been made since. Commit b506678
answers address phases taken while the AHB-Lite slave is held in reset from the synchronized reset
alone (review case S5). Partition revision B gates the SRAM clocks to cut the partition's power, on
the report *Bank: power recovery for release 1.3* (section Partition revision B). Commit d32ef58
gates the top's port handshakes with the spine reset as well as the synchronized reset, since a core
reset that the synchronizer holds for two edges only opened them over registers that the spine
reset had not yet cleared (*Top: port gates on both core resets*).

Partition revision B
--------------------

Revision B of the bank partition, for release 1.4, gates each SRAM clock pin with the enable of its
SRAM port. In release 1.3 the partition takes 97.724 mW on the testbench's ``workload`` run at the
typical corner, and 66.1 mW of that is the Liberty energy of the 20 SRAM clock pins, which a macro
draws on every clock edge whether it is enabled or not. In the same run a destination SRAM's read
and write enables are high in about 7% of the cycles and a bin SRAM's enable in 17 to 19% (*Bank:
power recovery for release 1.3*, section Why 88.0 mW is out of reach in layout). Sign-off compares
what drives every macro input with the RTL, so the gates are part of the RTL.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Gate
     - Enable
     - Test enable
   * - Bin SRAM ``clk`` (4)
     - one ``sram_clock_gate`` in ``bin_sram``
     - the macro's own ``enable`` (read or write)
     - ``scan_en``
   * - Destination SRAM ``rclk`` (8)
     - one ``sram_clock_gate`` in ``dest_sram``
     - ``read_enable``
     - ``scan_en``
   * - Destination SRAM ``wclk`` (8)
     - one ``sram_clock_gate`` in ``dest_sram``
     - ``write_enable``
     - ``scan_en``

``sram_clock_gate`` is a wrapper of its own around ``ICGx4_ASAP7_75t_SL``, the ICG at four times the
unit drive and the lowest threshold. It is sized for the macro's 25 fF clock pin and drives the pin
directly, with no buffer after it. ``clock_gate`` keeps the unit-drive ICGx1 for the gates of the
registers and stays as released. The layout flow's timing repair before the tree resized all 20 to
ICGx8DC at the same threshold, the same function with a 5.6 fF clock pin, which sign-off's RTL and
equivalence checks accept; the layout's figures are with that cell. Besides the new wrapper, only ``bin_sram``, ``dest_sram`` and the
path that brings ``scan_en`` to them (``bin_manager``, ``apply_pipeline`` and ``louver_bank``)
change. The released versions of those five files stay in ``rtl/revision_a/``, and the released
partition still builds from them.

Function, cycle timing and the 8-edge ingress latency do not change. The macro inputs other than the
clocks are driven as before. A macro sees a clock edge only in the cycles in which it was enabled,
and holds its read data otherwise, as it already did without the gate. In shift mode ``scan_en``
holds every SRAM clock running, as before.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

Each gate is placed just outside its SRAM's macro edge at the clock pin, where the released buffer
stood. The tree builder takes the gates' clock pins as its sinks among the flops in one skew group,
as it took the released buffers' inputs, and adds no buffer between a gate and its SRAM pin. The
flow's clock tree hook checks that each gate's output net holds only the gate and the SRAM pin, and
takes out any buffer that it finds there.

Note that the balanced sink is the gate's clock pin, not the SRAM clock pin as the fix of review case
B1 first had it. This works because the gate is no slower into the pin than the buffer it
replaces (ICGx8DC 29.0 ps against BUFx12 43.9 ps at the slow corner into 25 fF), so the SRAM pins
stay within about 10 ps of the flops' mean, as the released tree put them. The clock tree of
revision B, read before routing, bears this out. Its SRAM pins, skew, hold into the SRAM pins and setup into the
gates' enable pins are in *Clocking*, section Partition revision B. The enable paths keep enough
setup at the gates' clock pins, so no enable decode had to move a cycle earlier and no timing
exception is used.

The partition's outline, pins, pin order, port budgets and clock latency budget (140 ps at the slow
corner and 83 ps at the fast one, each of the eight instances within 15 ps) stay those of release
1.2. The top therefore keeps its placement, clock tree and nearly all its routing, and sign-off
runs on it again with the new partition. Pins, pin order and outline are not the whole of what the
tops rely on, though: they were routed against the released partition's abstract, whose
obstructions follow that partition's own wires, and some top wires and vias reach up to about
0.4 um inside the outline at the pins. Revision B's wires meet 24 of them (*Bank: partition
revision B, SRAM clock gating*, section Failures met on the way). In release 1.4 the released top's
routed DEF is therefore read with revision B's abstract, and the 1,214 nets with a wire inside a
partition outline (1,208 on partition pins, among them the eight partition clock nets) are routed
again; every cell and every other wire stays. ECO 1 is then made again on that top (*Tops: nets at
the partition pins routed again for revision B*). From release 1.5 the top is laid out from its RTL
against revision B's abstract, since its RTL changed, so none of its nets needs that step. From
release 1.6 that abstract also carries the partition's via cuts in the window along the port edge,
so that the top's vias there keep the kit's cut spacing to them (*Tops: via cuts at the partition
edge*).

Power
~~~~~

The partition's target for revision B is 45.0 mW or less on the testbench's ``workload`` run at the
typical corner, as sign-off measures it. From the workload's enable activity we estimate about
39 mW, and about 350 mW for the top against 820.4 mW in release 1.3. The static IR drop of both
levels falls with the power. Sign-off run 012 measures 39.442 mW for the partition.

Verification
~~~~~~~~~~~~

A gate whose enable is stuck high, or whose test enable is tied low, changes nothing at the ports in
the functional mode, so the testbench alone cannot see it (review case B2). Revision B is therefore
checked by these runs:

- the sign-off testbench and reference model, unchanged, on the new RTL;
- coverage and sign-off's mutants, taken again on the new RTL;
- the edge checks in the SRAM wrappers, which must be seen to fail once on a gate whose enable is
  forced high;
- the scan shift simulation, which counts the SRAM clock edges in every partition and must be seen
  to fail once with the test enable tied low;
- the four-state check, which must show every SRAM clock pin known after reset.

The edge checks are assertions that every simulation of the RTL carries. An edge of a gated SRAM
clock in a cycle without its enable or ``scan_en`` fails at that edge, in a concurrent assertion
clocked on the gated clock. A cycle with the enable or ``scan_en`` high but no gated edge fails at
the end of the core clock's rising edge, in a final deferred assertion. A first form, one property
clocked on the core clock's falling edge with ``$past``, failed the testbench's ``core_reset`` run at
a falling edge that the simulator did not report to the property, so the checks use rising edges
only.
