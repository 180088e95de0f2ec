Protocol models
===============

Two Murphi models check the protocols of Louver-SRC before their RTL is written. The message model
(``model/credit_barrier.m``) holds the credit links, the butterfly, the markers, the bins with their
set swap, the superstep barrier, the APPLY exit sequence and the configuration handshake. The apply
model (``model/apply_pipeline.m``) steps one bank's apply pipeline cycle by cycle. ``make model`` runs
both outside CI with rumur, compiles the generated verifier with ``cc -O2 -mcx16``, runs each check
with a 300 s limit and 4 threads, and writes its logs to ``build/model``. It fails if rumur or the C
compiler is missing, if a check finds an error or runs out of time, and if a variant that is built
without a fix does not give its counterexample.

Each fix that the models call for is kept as a constant in the model, so the same source is also
run without the fix. Those runs must fail, which shows that the checks can fail.

Message model
-------------

Size
~~~~

The model is the smallest network in which requests collide: two ports and two banks, so the
butterfly is one 2x2 switch.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - RTL
   * - Ingress FIFO entries and tile credits
     - 2
     - 8
   * - Per-output queue at each switch input
     - 2
     - 2
   * - Bank link credits and bank input buffer
     - 2
     - 8
   * - Bins in each set, entries in each bin
     - 2, 2
     - 8, 64
   * - Threshold
     - 1
     - 1 to 64
   * - Updates per port, supersteps
     - see the runs below
     - unbounded

Each component is a set of rules that fire in any order, so every interleaving of tiles, ports, switch
outputs and banks is covered. An empty queue slot and the fields that a flit or bank does not use in
its state are undefined, so they do not multiply the states.

What it holds
~~~~~~~~~~~~~

A tile sends an update to a bank and bin of its choice, or a marker, whenever it holds a credit. The
ingress port reads its FIFO only in APPLY and returns a credit for each flit it reads. After its
marker it holds its later flits until ``step_release``. A marker goes into both per-output queues of
its switch input at once. Each switch output picks an input round-robin and sends only while it holds
a bank link credit. At the bank an update goes into the input buffer, while a marker sets its port's
bit in the mask and gives its credit back at once. The bank moves the buffer head into the bin
address register and returns that entry's credit, then writes it into its bin of the fill set.

``step_ended`` is the mask full with the input buffer and the bin address register empty. It is
registered, and its rising edge sets the pending superstep end. The sets swap when the drain set is
empty and the pending end, a fill bin at threshold or the flush asks for it. A bin at threshold
stops filing, and so withholds credit, until the swap. A pending end with an empty fill set is
cleared without a swap. The drain set is applied one entry at a time. ``step_release`` clears every
mask, lowers ``step_ended`` and lets the held ports go on.

Software enters APPLY and may ask once to leave it at any time. The exit sequence stops the ingress
reads, waits until the switch queues are empty, raises flush and leaves APPLY when every bank is
empty. Software then enters APPLY again, so the remaining flits finish.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - Tile credits plus ingress FIFO entries equal the FIFO depth, and switch credits plus buffer
       entries equal the bank link depth
     - invariant
   * - Every update that was sent is in exactly one place (FIFO, switch queue, buffer, bin address
       register, bin) or applied, never two
     - invariant
   * - An update is applied once
     - assertion
   * - A port's updates reach a bank in the order sent, and a marker never passes an update sent
       before it
     - assertion at the bank
   * - At ``step_release`` every update sent before the markers is filed into a bin or applied
     - assertion
   * - APPLY ends with every sent update applied or still in its ingress FIFO
     - assertion
   * - A flit at a full queue, FIFO or buffer, a second marker from one port in a superstep, a write
       to a full bin, a credit returned to a full counter
     - assertion (unexpected message)
   * - From every reachable state, a state with every update applied and every superstep released
       can be reached
     - liveness

The liveness check covers deadlock, because a state from which no rule leads to the end fails it.
An update is not applied by the time its superstep ends, since it may wait in the fill set until the
next swap, so the barrier check asks for it to be filed and the application is checked as exactly
once.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The handshake is checked in its own run, because it shares no state with the network and the product
of the two would not fit the time limit. Each domain has one rule that is a clock edge of that domain,
and the two rules fire in any order, so any clock ratio is covered. The fabric edge shifts the
acknowledge and core-busy synchronizers and steps the slave, and the core edge shifts the request
synchronizer and steps the core side. Core-busy is high while the core side is in reset or has not
re-armed. A fabric reset and a core reset are each a rule that can fire at any step.

Three accesses are offered, each a read or a write. The held address and data registers carry the
number of the access that loaded them. A core edge right after the fabric edge that loads them may
coincide with it, so a write taken on that edge counts as mixed, and the same holds for the read data
register. The run checks that a write is applied at most once and never with mixed fields, that a
read completes with its own access's data and never while the read data changes, that a write
answered OKAY was applied, that a write answered ERROR leaves no register changed (the write is not
applied, or a core reset follows it), that the slave never sees an acknowledge while idle, and that
every access can finish after any reset.

What the RTL does
^^^^^^^^^^^^^^^^^

The handshake RTL (``ahb_slave``, ``cdc_handshake``, ``sync_2ff`` and the top's reset synchronizers)
was compared with the decisions that this model needed.

.. list-table::
   :header-rows: 1

   * - Decision
     - RTL
   * - Synchronizer flops without reset
     - Holds. ``sync_2ff`` has no reset, and the core side re-arms only on an edge at which its
       synchronized request is low.
   * - Wait after a fabric reset
     - Holds, with 8 quiet cycles in place of 32, for the reason below.
   * - A write answered ERROR changes no register
     - Held only after a fix. The slave answers ERROR as soon as it sees core-ready low, so the core
       side now stays unarmed for 16 core cycles after its reset (``SETTLE_CYCLES``), which is
       longer than the slave takes to see the reset, drop its request and have the drop reach the
       core. The model's own fix (wait for the acknowledge before answering) is not built.
   * - Acknowledge high for at least 4 core cycles
     - Not built, and not needed by the fix above, since the slave never waits for the acknowledge
       of a dropped request.

A fabric reset drops the request on the first fabric edge at which the synchronized reset is low,
and that reset stays low for at least three fabric edges. The core's synchronizer holds the dropped
request for at most two more core edges (three if its first flop goes metastable), so the core takes
it, if at all, within about 2.5 ns and lowers its acknowledge one core cycle after its synchronized
request falls. The fabric synchronizer shows that acknowledge for at most two more fabric edges, so
the handshake is quiet about four fabric edges after the drop. The slave arms only after the
synchronized acknowledge has been low for 8 fabric cycles after its reset ends, so it loads the held
registers no earlier than 13 fabric edges after the drop. This does not depend on the slave seeing a
short acknowledge, and it stays within the 32 cycles of Louver-SRC interface, AHB-Lite slave.

Before the fix, the core side re-armed on the first edge after its reset at which its synchronized
request was low, while the slave saw that reset through the core-ready synchronizer two fabric edges
late. A write launched in that window was taken by the re-armed core, and the slave, seeing
core-ready low, dropped the request and answered ERROR. That broke the rule of Louver-SRC interface,
AHB-Lite slave, that an ERROR response changes no register. The sequence below is the
``handshake_early_error`` counterexample, reproduced in a simulation of the slave, the handshake and
the registers wired as in the top, with a core clock of 0.834 ns and a fabric clock of 1.66 ns.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Edge
     - Event
   * - 109.77
     -
     - ``core_rst_n`` falls, both domains idle and armed
   * - 110.61
     -
     - ``core_rst_n`` rises, one core cycle later
   * - 112.17
     - core
     - the handshake's core side enters its synchronous reset, core-ready falls
   * - 112.99
     - fabric
     - address phase of a write to THRESHOLD, taken while the slave still sees core-ready high
   * - 114.65
     - fabric
     - request raised and held registers loaded, the slave now sees core-ready low
   * - 114.68
     - core
     - core side leaves reset, sees the request still low and re-arms
   * - 116.31
     - fabric
     - slave drops the request, ``ahb_hresp`` high with ``ahb_hreadyout`` low
   * - 116.34
     - core
     - core takes the request, THRESHOLD written, acknowledge raised for two core cycles
   * - 119.63
     - fabric
     - transfer ends with ERROR, and THRESHOLD reads back the written value instead of 64

The ``core_reset`` run of the testbench now drives this case through the ports: 448 short core
resets at eight phases, each followed by a write or read of THRESHOLD on fabric edges 1 to 14 after
the release. It failed on the old handshake with 20 ERROR answers that left THRESHOLD written, and
passes with the fix. The own test ``settle_core`` keeps that failure in view on a copy without the
settle count.

The simulation is zero-delay, so it shows no metastability, and the latencies above were worked out
from the RTL rather than run.

Apply model
-----------

The apply model has three rows, values mod 4, and two operation kinds chosen at the start: a
one-cycle add (INT32 add, FP32 min and max behave the same) and a two-cycle add (FP32 add, A5 and
A5b). Every update adds 1, so a lost or doubled update shows in the row's sum. The bin is a stream
that offers a bubble or an update to any row on every edge. A reference sum per row counts the
updates that enter A2. Once the pipeline is empty each destination row must equal its reference sum.
The rows are a symmetric type, so states that differ only by a renaming of rows are stored once.
The word and half layout is left out, since the write mask makes the two rows of a word
independent. A read at the edge of a write returns the old word. One rule is one edge of
``core_clk``.

The model holds two layouts, chosen by a constant. The plan's layout was modelled before the RTL,
and the RTL's layout was modelled from the RTL once it was written.

RTL layout
~~~~~~~~~~

The RTL sends every result through A5b, one-cycle operations too, then through A6, the write
register that drives the masked write, and then through three history registers H1 to H3. The
model holds each register of the RTL and its rule as below. Here a cycle is named by the register
that holds the update, so the read that the plan puts in A3 is issued while the update is in A2, the
compare of A4 is made while it is in A3, and the operation of A5 while it is in A4.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
   * - A2
     - bin entry, held during a wait
   * - A3
     - A2's update, held during a wait. The destination read of A2's row is issued in every cycle
       in which A2 holds an update and no wait is under way, so the SRAM output shows A3's word.
   * - A4
     - A3's update, the SRAM half word, and the registered source select from the compare in A3.
       During a wait it keeps its update and word, and the select moves one place along.
   * - A5
     - the result of a one-cycle operation, or the FP32 adder's stage register. A two-cycle add has
       no result here.
   * - A5b
     - A5's result, or the FP32 sum
   * - A6
     - A5b, written to the SRAM at the edge that ends the cycle
   * - H1, H2, H3
     - A6, H1 and H2, one edge later each

In A3 an update compares its row with A4, A5, A5b, A6, H1 and H2 and registers the youngest match as
the source that it reads one place further on in A4 (A5, A5b, A6, H1, H2 or H3), else the SRAM word.
An FP32 add in A3 that matches A4 sets A4's wait flag. In the next cycle A4, A3 and A2 hold, A5
takes a bubble and no read is issued, so the SRAM output keeps the held A3 update's word. That word
is then one cycle old when its update compares, and H3 covers the write that landed on the edge of
its read. A source that has left the pipeline, or an A5 source for a two-cycle add, is undefined in
the model, and reading it is an error.

Run ``apply_rtl`` passes for both operation kinds. Run ``apply_rtl_short_history`` has two history
registers and compares up to H1, which removes H3. It gives R14 of the design review with V to row s,
two bubbles, X and Y to row r and Z to row s, all FP32 adds. Each line shows the registers during
one cycle (row:value, with the word read for A3 and A4 and the result from A5 on).

.. list-table::
   :header-rows: 1

   * - Cycle
     - A2
     - A3
     - A4
     - A5
     - A5b
     - A6
     - H1
     - H2
     - row s in SRAM
   * - 6
     - Z s
     - Y r
     - X r:0
     -
     -
     - V s:1
     -
     -
     - 0
   * - 7
     -
     - Z s:0
     - Y r, waits
     - X r:1
     -
     -
     - V s:1
     -
     - 1
   * - 8
     -
     - Z s:0
     - Y r
     -
     - X r:1
     -
     -
     - V s:1
     - 1
   * - 9
     -
     -
     - Z s:0
     - Y r:2
     -
     - X r:1
     -
     -
     - 1

Z's read is issued in cycle 6 and sampled on the edge of V's write, so it returns the old 0. Y waits
in cycle 7 and Z is held in A3. In cycle 8 Z compares, but V is in H2, which the shortened compare
leaves out, so Z takes the SRAM word 0, and in cycle 12 Z writes 1 over V's 1. Row s ends at 1
against a reference of 2. With H3, Z matches V in H2 in cycle 8 and reads its 1 from H3 in cycle 9.
The original R14 sequence, with V one cycle later, passes even without H3, because Z then compares
while V is still in H1.

Plan layout
~~~~~~~~~~~

The plan's stages are registers as below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - A2
     - bin entry registered
   * - A3
     - destination read issued, sampled at the edge that ends the cycle
   * - A4
     - read word registered on entry and kept while held, forward compare and operand select in the
       cycle the update leaves A4
   * - A5, A5b
     - operation unit
   * - A6
     - masked write, the SRAM is written at the edge that ends the cycle
   * - write register
     - the result written at the edge that started the cycle
   * - second write register
     - (one fix only) the result written one edge earlier

The forward mux takes the youngest matching result from A5 (one-cycle add only, since a two-cycle add
has no result in A5), A5b, A6 and the write register, else the read word. An update in A4 behind a
two-cycle add in A5 to the same row waits one cycle, and A4, A3, A2 and the bin hold while A5 takes a
bubble.

Without a fix, A3 issues its read once, at the end of its first cycle in A3. Run ``apply_no_fix``
finds case R14 of the design review as its shortest counterexample, with V to row s, a bubble, X and
Y to row r and Z to row s, all FP32 adds.

.. list-table::
   :header-rows: 1

   * - Cycle
     - A2
     - A3
     - A4
     - A5
     - A5b
     - A6
     - write register
     - row s in SRAM
   * - 5
     - Z s
     - Y r
     - X r:0
     -
     - V s:1
     -
     -
     - 0
   * - 6
     -
     - Z s
     - Y r:0
     - X r:0
     -
     - V s:1
     -
     - 0
   * - 7
     -
     - Z s:0
     - Y r:0
     -
     - X r:1
     -
     - V s:1
     - 1
   * - 8
     -
     -
     - Z s:0
     - Y r:1
     -
     - X r:1
     -
     - 1
   * - 9
     -
     -
     -
     - Z s:0
     - Y r:2
     -
     - X r:1
     - 1

In cycle 6 Y waits for X's sum. Z's read is sampled at the end of cycle 6, on the edge of V's write,
and returns the old 0. In cycle 7 Z is held in A3 and V sits in the write register. In cycle 8 Z
compares in A4, but V has left, so Z takes the stale 0, and in cycle 11 Z writes 1 over V's 1. Row s
ends at 1 against a reference of 2.

Both fixes pass in the plan layout, for both operation kinds:

- Re-read (run ``apply``). A3 issues the read at the end of every cycle in which it holds a valid
  update, the wait cycle included, and A4 registers the word of the last read.
- Deeper forwarding (run ``apply_second_write_register``). A second write register holds the result
  written one edge before the write register's, and the forward mux covers it as the oldest source.

The RTL builds the deeper forwarding, in its own layout with H1 to H3, and issues no read during the
wait. Run ``apply_rtl`` is the check that covers it.

Decisions
---------

The models needed these decisions. The first three are the plan's and were modelled as stated. The
others were found by the models and must go into the specification.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - ``step_ended`` needs the input buffer and the bin address register empty, besides the full
       mask.
     - A marker never occupies the buffer, so it overtakes updates that wait there. Run
       ``step_ended_early`` ends a superstep with an update still in the buffer.
   * - Filing stops while a fill bin is at threshold, until the swap.
     - Otherwise a bin overflows. In the RTL the stop decision for the entry entering the bin address
       register must count the entry being written in the same cycle, which the model does not
       show because it moves one entry at a time.
   * - A port holds its flits after its marker until ``step_release``.
     - Markers of two supersteps never meet in one mask.
   * - ``step_release`` lowers ``step_ended`` with the mask. The top's 8-cycle holdoff only hides the
       stale registered level.
     - If ``step_ended`` could stay high across the pulse, a bank that collects the next
       superstep's markers within the holdoff would show no rising edge, so its pending end would
       not be set and that superstep's updates would wait in the fill set. In the RTL the mask
       clears on the pulse and a marker of the next superstep needs at least five cycles to arrive,
       so ``step_ended`` is low for at least one cycle and the edge is seen.
   * - The request synchronizer flops in the core domain, and the acknowledge and core-busy
       synchronizer flops in the fabric domain, have no reset.
     - Run ``handshake_sync_reset``: with reset flops the core side sees a false low after its
       reset, re-arms, and applies the write that it had already applied a second time.
   * - After a fabric reset, and after the slave drops a request on core-busy, the slave waits 32
       fabric cycles and then for the synchronized acknowledge low before it loads the held
       registers again.
     - Run ``handshake_no_wait``: a fabric reset drops the request while the core's synchronizer
       still shows it high, the slave at once loads the next write, and the core takes the held
       registers on that edge with mixed fields. Louver-SRC interface, AHB-Lite slave, already
       gives the 32 cycles.
   * - When the slave drops a request on core-busy it answers only after that wait. If the
       acknowledge rises meanwhile, the transfer ends with OKAY (with the read data), else with
       ERROR.
     - Run ``handshake_early_error``: after a short core reset the slave sees core-busy late,
       answers ERROR at once, and the core, already re-armed, applies the write. Louver-SRC
       interface, AHB-Lite slave, says that an ERROR response changes no register.
   * - The core holds the acknowledge high for at least 4 core cycles, even when it sees the request
       low at once.
     - Run ``handshake_short_acknowledge``: the core takes a dropped request and acknowledges for one
       cycle, the fabric synchronizer misses the pulse, and the write is answered ERROR though
       applied.
   * - The forward history reaches the longest read-to-use distance, which in the RTL's layout
       takes three history registers (apply model).
     - Run ``apply_rtl_short_history`` gives R14 as above. The plan's re-read also passes (run
       ``apply``), and the RTL builds the history instead.

Results
-------

Runs on this machine with rumur 2025.02.02 and 4 threads. Counterexample runs use one thread so that
their trace is the shortest.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - States
     - Time (s)
     - Result
   * - ``barrier``
     - 1 update per port, 2 supersteps
     - 1,805,026
     - 94
     - pass
   * - ``order``
     - 2 updates on port 0 and 1 on port 1, 1 superstep, 1 bin per set
     - 496,093
     - 26
     - pass
   * - ``handshake``
     - 3 accesses
     - 27,574
     - 1
     - pass
   * - ``apply``
     - plan layout, re-read
     - 149,144
     - 1
     - pass
   * - ``apply_second_write_register``
     - plan layout, deeper forwarding
     - 515,608
     - 4
     - pass
   * - ``apply_rtl``
     - RTL layout, H1 to H3
     - 3,867,944
     - 43
     - pass
   * - ``step_ended_early``
     - no emptiness in ``step_ended``
     - 181,631
     - 10
     - counterexample
   * - ``handshake_no_wait``
     - no wait after a dropped request
     - 1,119
     - 0
     - counterexample
   * - ``handshake_sync_reset``
     - synchronizer flops reset
     - 1,548
     - 0
     - counterexample
   * - ``handshake_early_error``
     - ERROR at once on core-busy
     - 1,835
     - 0
     - counterexample
   * - ``handshake_short_acknowledge``
     - one-cycle acknowledge
     - 4,511
     - 0
     - counterexample
   * - ``apply_no_fix``
     - plan layout, read once in A3
     - 128,085
     - 2
     - counterexample
   * - ``apply_rtl_short_history``
     - RTL layout without H3
     - 999,522
     - 31
     - counterexample

Each counterexample becomes a directed testbench case:

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench case
   * - ``step_ended_early``
     - One port sends an update and then its marker to a bank whose bins are stopped at threshold
       while the other ports send only markers. The superstep must not end before the update is
       filed, and the next superstep's flits stay in the ingress buffer until it ends.
   * - ``handshake_no_wait``
     - ``fabric_rst_n`` pulsed one cycle after the slave raises a write's request, then a write to
       another register with other data on the first cycle after the reset. Neither register may
       hold a mix of the two.
   * - ``handshake_sync_reset``
     - ``core_rst_n`` pulsed right after a write is applied and before the transfer ends. The
       register must not be written again after the reset.
   * - ``handshake_early_error`` and ``handshake_short_acknowledge``
     - A short ``core_rst_n`` pulse, then a write in the first fabric cycles after it, swept over the
       offset between the two. A write answered ERROR must leave its register at the reset value.
   * - ``apply_no_fix`` and ``apply_rtl_short_history``
     - R14: FP32 adds to rows s, r, r, s on consecutive cycles in one bank, with exact sums, and
       with one and with two idle cycles (or adds to a third row) after the first. Row s must hold
       both of its updates.

What the models leave out
-------------------------

- Eight ports, eight banks and the three-stage butterfly. Two ports and two banks are where requests
  collide, and each switch stage behaves like the modelled one.
- The FIFO, buffer and bin depths of the RTL, the threshold range (only 1 is run) and the bank mask
  for fewer than eight banks.
- Credit return delays. A credit goes back to the tile or switch in the step that frees its entry,
  and the tile starts with all its credits. A tile may wait any time before sending, so credits
  returned one a cycle after reset add no behaviour. The switch input queues are entered by space
  check rather than by their own credit counters.
- The ``order`` run has one bin per set, and the ``barrier`` run one update per port, because the
  model with two updates per port, two supersteps and two bins did not finish in 300 s (more than
  8 million states).
- One exit from APPLY per run, and LOAD and DRAIN, which behave like IDLE for the network.
- A core reset of the network. It empties every queue and so returns the network to its start state.
- Clock timing. The 8-cycle holdoff and the 32-cycle wait are stated as the conditions they must
  guarantee (see Decisions), not counted.
- The apply model leaves out the bin SRAM read (A1), row order in the bins, the word and half layout,
  and operations other than add. Mixed operation kinds in one run cannot occur, because the
  operation is set in IDLE.
- The RTL layout takes the destination SRAM to keep its read data while no read is issued, and to
  return the old word on a read at the edge of a write, as the macro's simulation model does. The
  wait relies on the first.
