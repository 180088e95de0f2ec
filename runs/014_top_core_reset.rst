Top: port gates on both core resets
===================================

Runs: ``make -C tests short_core_reset short_core_reset_selfcheck apply_rate_fp32_row``, ``make
bank-b bank-final`` (both partitions rebuilt in an empty build folder), ``make top-final`` (the top
synthesized and laid out again), ``make eco1-layout top-merges bump-sources-check``, ``make
eco1-checks eco1-selftest scan-check-b scan-check-b-spoiled bank-b-scan equiv equiv-selftest``,
``make -C tests xprop`` on the sources and on the ECO's copy, ``make handoff handoff-check
handoff-model-check handoff-sdc-check handoff-sdc-signoff``, ``make flat-paths clock-analysis``, and
the sign-off runs listed under Sign-off below.

The fault
---------

A core reset may last one cycle of ``core_clk`` and be released anywhere against its edges. Take
``core_rst_n`` falling just after edge e0 and rising just ahead of e1. The synchronizer's first flop
samples 1 at e1, so ``core_rst_sync_n`` is low from the assertion until e2, and the spine reset, two
plain flops behind it, is low from e2 to e4. The spine's registers take their synchronous reset at
e3 and e4 alone.

The port handshakes ``ig_credit``, ``ld_in_ready`` and ``ld_out_valid`` left the top through an AND
gate on ``core_rst_sync_n`` alone. Between e2 and e3 that gate was open over handshake registers
that still held their state from before the reset, so every port that owed credits gave one sampled
at e3, three edges before its 8 initial credits (e6 to e13), and the tile then held 9 credits
against an 8-entry buffer. In a load ``ld_in_ready`` was high at e3 with no load open and a beat was
taken, and in a drain ``ld_out_valid`` was high with no drain open. The ports' own assertions
(``!port_enable |=> !port_enable || !credit_reg`` in ``ingress_port`` and its twin in ``ld_port``)
fire at e3. The testbench never placed a release this close to an edge.

The fix
-------

``rtl/louver_src.sv`` takes the locked copy, whose gate is ``core_rst_sync_n && spine_rst_n``. It
still shuts at the assertion with no clock edge, opens only once the spine reset has released, and
the registers behind it hold their reset values by then. The first credit still comes in the cycle
after the fifth edge after the release.

The other places where logic reset from the synchronizer meets logic reset from the spine reset are
the eight partitions, whose ``core_rst_n`` is the synchronizer's output. Each partition registers
that pin once and resets all its logic from the register, so in the reset above the partition is
reset at e2 and e3, overlapping the spine's first reset edge. Every flit, lane request and control
pulse that the spine launches from its old state at e1 or e2 reaches a partition pin register at e2
or e3, while it is reset, and every partition output from before its reset reaches spine registers
at e3 or e4, while they are reset. A reset that spans more edges widens both windows alike. The new
test checks this at the pins, and no other change was needed.

The setup false path from the synchronizer's output to the three outputs stays, with a reason that
holds for every reset length: at the edge where the synchronizer releases, the spine reset is
already low, or falls at that same edge after a two-edge reset, and stays low for two more edges.
The spine reset's own path through the gate is timed with no exception, since after a two-edge
reset it is what shuts the gate within the cycle that the synchronizer's release opens. In the top's
sign-off run it starts the worst setup path of all ten outputs, with +134.5 ps (``ig_credit[5]``) to
+186.2 ps (``ld_in_ready``) at the slow corner. The hand-off's timing views carry that path; the
list of what they leave out (*Integration notes*, Timing views of the top) is unchanged in substance
and now says so.

The test
--------

``short_core_reset`` (``tests/louver_directed_tb.sv``) drives the block with its own tiles, load and
drain models and checks the reset's placement in the design itself (e0 saw the reset high, the
synchronizer's first flop sampled 1 at e1).

.. list-table::
   :header-rows: 1

   * - Part
     - Released port gate
     - Gate on both resets
   * - APPLY, every port with 4 credits outstanding
     - ``ig_credit`` high at e3 on all 8 ports (9 pulses each, e3 to e13 in a run past the first
       error); ``ingress_port``'s assertion fails at e3
     - 8 pulses per port at e6 to e13
   * - Load, ``ld_in_valid`` held high
     - ``ld_in_ready`` high at e3 with no load open, the beat taken; ``ld_port``'s assertion fails
     - no beat taken
   * - Drain, a beat waiting
     - ``ld_out_valid`` high at e3 with no drain open, the beat taken
     - no beat offered
   * - Partition pin registers (``link_valid``, ``request_valid``) from e3 on
     - low
     - low

``short_core_reset_selfcheck`` runs the released gate's copy (``short_core_reset_released``), a
copy whose partition pin registers ignore their reset (it fails on both registers at e3), a reset
placed 100 ps off the edges and a run with no traffic at the reset, and each must fail on its own
check.

Layout of the top
-----------------

The top is synthesized from the new RTL and laid out by its own flow, now against revision B's
abstract, timing views and GDS from the start, so no net needs the re-route of run 013. The
partition is revision B unchanged: rebuilt in an empty build folder, its abstract and timing views
equal the hand-off's of release 1.4 but for their header lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 013)
     - This run
   * - Cells at synthesis
     - 41,216
     - 41,335
   * - Placement (ideal clocks), WNS and TNS
     - not rerun
     - -87.3 ps, -3,788.6 ps
   * - After the tree and repair, setup and hold
     - not rerun
     - +35.0 ps, +15.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Flow's final report, setup and hold (extracted)
     - +67.99 ps, +13.39 ps
     - +46.7 ps, +12.3 ps
   * - Cell area in sign-off; cells and hold buffers in the flow's final report
     - 9,040.6 um2
     - 9,030.5 um2; 51,404 cells, 3,941 hold buffers (3.7%)

The worst setup path of the flow's final report is an ingress input to ``arrived_data`` of port 7.
ECO 1 is made on the new top by its own script, unchanged: 38 cells added, 110 fill and decap cells
removed within 3.79 um of the registers' centre, 84 nets routed again. ``make eco1-selftest`` shows
the ECO stopping on the top's database with its global connection rules cleared (292 supply pins on
no net). The bump feed points are unchanged (``make bump-sources-check``).

Clocks, flat timing and own checks
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - This run
   * - Partition clock pins, slow corner
     - 211.6 to 216.1 ps, 4.5 ps apart
     - 206.6 to 211.0 ps, 4.4 ps apart
   * - Instances against the latency budget (140 ps slow, 83 ps fast, 15 ps allowed)
     - +6.4 to +12.4 ps, +1.9 to +6.1 ps
     - +6.3 to +12.2 ps, +1.8 to +5.9 ps
   * - Latest sink, slow corner
     - 377.2 ps
     - 370.5 ps
   * - Skew in a partition; over both levels, slow and fast corner
     - 15.1 ps; 32.2 ps, 28.2 ps
     - 15.1 ps; 24.2 ps, 25.6 ps
   * - Flat timing, worst setup and hold in both modes
     - +29.59 ps, +9.14 ps
     - +25.50 ps, +9.14 ps
   * - Hold buffers and SLVT at the top
     - 3.72%, 2.26%
     - 3.68%, 2.24%

All 42 clock budget targets are met. The worst flat setup path is inside the top, from
``supersteps[2]`` to ``supersteps[31]`` of ``cfg_regs`` (the ECO's clear term), and the worst flat
hold path is inside the partitions, as before (*Flat paths*). The scan shift passes through the 4
partition chains and all 33 top chains, with every SRAM clock pin rising on each shift cycle, on the
top's placed netlist and on the ECO's routed one, and fails with the gates' test enable tied low.
eqcheck finds the partition's and the top's final netlists equivalent to the RTL, and the ECO's to
the patched RTL, and finds the spoiled partition netlist different. The four-state reset check
passes on the sources and on the ECO's copy. The top's hand-off views agree with flat timing within
0.75 ps (slow), 0.50 ps (typical) and 0.49 ps (fast), and the resolved partition SDCs agree with the
partition's own constraints exactly and with its sign-off run within 1 ps in all 12 cases.

Sign-off
--------

Every run judged the layouts built in the empty build folder, with revision B's abstract, timing
views and GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``signoff/louver_bank.toml`` whole, ``--record``
     - **SIGNOFF PASS**, 29 passed
     - run 012's figures, all 14 recorded ones equal: +30.1 ps, +6.1 ps, 39.442 mW, IR drop 0.24%
       and 0.27%
   * - ``signoff/louver_bank.toml --release``
     - **SIGNOFF PASS**, 30 passed
     - ``record`` within 2% of the whole run's figures
   * - ``signoff/louver_src_eco1.toml`` whole, ``--record``
     - **SIGNOFF PASS**, 31 passed
     - see below
   * - ``signoff/louver_src_eco1.toml --release``
     - **SIGNOFF PASS**, 32 passed (``record`` within 2% of the whole run)
     -
   * - ``signoff/louver_src.toml`` whole, ``--record``
     - **SIGNOFF PASS**, 29 passed (``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
       not applicable)
     - see below

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, top after ECO 1 (run 013)
     - Top after ECO 1 (run 014)
     - Top (run 014)
   * - Setup, hold (worst of both modes and three corners)
     - +67.9 ps, +12.8 ps
     - +30.6 ps, +11.3 ps
     - +46.7 ps, +11.3 ps
   * - Worst setup path
     - not read
     - ``supersteps[2]`` to ``supersteps[31]``, through the ECO's clear term
     - an ingress input to ``arrived_data`` of port 7
   * - ``routing``
     - 0 violations
     - 0 violations, 0 of 52,865 signal nets open
     - 0 violations, 0 of 52,827 signal nets open
   * - ``drc``
     - 0 violations on 416 of 2,080 windows
     - 0 violations on 416 of 2,080 windows
     - 0 violations on 416 of 2,080 windows
   * - Power (workload run, functional mode, typical corner)
     - 354.1 mW
     - 354.0 mW, 315.5 mW of it in the eight partitions
     - 354.0 mW
   * - Static IR drop, VDD and VSS (limit 2%)
     - 1.41%, 1.30%
     - 1.37%, 1.27%
     - 1.37%, 1.27%
   * - Frozen against the top; goals
     - 38 cells added, 0 moved, 84 nets rerouted
     - 38 cells added, 0 moved, 84 nets rerouted
     - not applicable
   * - Coverage, mutants
     - 99.6% and 99.1%; 100% and 95%
     - 99.6% and 99.1%; 100% and 95%
     - 99.6% and 99.1%; 100% and 95%

The worst setup of the top after ECO 1 fell from +67.9 ps to +30.6 ps: the ECO's clear term sits on
the increment of ``SUPERSTEPS``, and on the new placement that path is the longest. Flat timing
gives it +25.5 ps. The tops' draw of mutants leaves release 1.2's known control survivor, an extra
read of destination SRAM 5 in ``u_bank3``, which the own test ``dest_reads_one_bank`` makes in a
copy and catches.

Apply rate of FP32 adds to one row
----------------------------------

The specification asks each bank to apply one update per cycle. An FP32 add right behind an FP32
add to the same row waits one cycle in A4, since the adder spans A5 and A5b. The own test
``apply_rate_fp32_row`` sends, in every bank, 63 FP32 adds to one row of each of the eight bins, each
bin's from one port, with THRESHOLD 64, and counts the cycles at the apply write port:

.. list-table::
   :header-rows: 1

   * - Rows
     - Updates a bank
     - Cycles
     - Updates a cycle
   * - one row per bin, back to back
     - 504
     - 1,000
     - 0.504
   * - two rows per bin, alternating
     - 504
     - 504
     - 1.000

Every row drains equal to the model in both. The miss stays listed as open, and the RTL is not
changed this release.

Transfer timing of the register port
------------------------------------

The interface's sentences on wait states and on the core cycle that takes a transfer were checked
against the RTL and in a bench of its own that instantiates ``louver_src`` (not committed), in both
simulators, at core 833.3 ps and fabric 1,666.7 ps, at ten phase offsets and at exactly coincident
edges. A transfer that ends with OKAY took 5 wait states when its address phase came 2 or more fabric
cycles after the previous transfer ended, 6 after one cycle and 7 back to back. It was launched at
the first fabric edge of its data phase in the first case, and the core domain took it at the third
core edge after the launch in every case. A copy with a three-flop synchronizer and one that samples
read data a cycle late both failed the bench.

Failures met on the way
-----------------------

- A run of the partition's configuration with both ``--release`` and ``--record`` stopped at once
  (SIGNOFF ERROR), since a release run compares with the record; the two ran apart.
- The first whole run of the top was killed by the kernel for want of memory about 17 minutes in,
  beside the ECO's whole run, the partition's ``--release`` run and ``make handoff``; it had passed
  every check that it reached. ``make handoff`` was stopped and run again later, and the top's run
  was started again once the ECO's had ended.
- The ECO's first ``--release`` run was killed the same way about 8 minutes in, started beside the
  top's second whole run, which went on. The two top configurations then ran one after the other.

Not run: ``make signoff`` as one command from a clean checkout (each of its steps was run on its own
in an empty build folder), and the released tops of releases 1.1 and 1.2, which no longer rebuild
at the head.
