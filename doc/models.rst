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

Apply model
-----------

The apply model has three rows, values mod 4, and two operation kinds chosen at the start: a
one-cycle add (INT32 add, FP32 min and max behave the same) and a two-cycle add (FP32 add, A5 and
A5b). Every update adds 1, so a lost or doubled update shows in the row's sum. The bin is a stream
that offers a bubble or an update to any row on every edge. A reference sum per row counts the
updates that enter A2. Once the pipeline is empty each destination row must equal its reference sum.

One rule is one edge of ``core_clk``. The stages are registers as in the plan.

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

A read at the edge of a write returns the old word. The forward mux takes the youngest matching
result from A5 (one-cycle add only, since a two-cycle add has no result in A5), A5b, A6 and the write
register, else the read word. An update in A4 behind a two-cycle add in A5 to the same row waits one
cycle, and A4, A3, A2 and the bin hold while A5 takes a bubble. The word and half layout is left out,
since the write mask makes the two rows of a word independent.

Hazard and fix
~~~~~~~~~~~~~~

Without a fix, A3 issues its read once, at the end of its first cycle in A3. The run finds case R14 of
the design review as its shortest counterexample, with V to row 0, W to row 1, X and Y to row 2 and Z to
row 0, all FP32 adds. Each line shows the registers during one cycle (row:value, U where no value is
loaded yet).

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
     - row 0 in SRAM
   * - 5
     - Z r0
     - Y r2
     - X r2:0
     - W r1:0
     - V r0:1
     - 
     - 
     - 0
   * - 6
     - 
     - Z r0
     - Y r2:0
     - X r2:0
     - W r1:1
     - V r0:1
     - 
     - 0
   * - 7
     - 
     - Z r0:0
     - Y r2:0
     - 
     - X r2:1
     - W r1:1
     - V r0:1
     - 1
   * - 8
     - 
     - 
     - Z r0:0
     - Y r2:1
     - 
     - X r2:1
     - W r1:1
     - 1
   * - 9
     - 
     - 
     - 
     - Z r0:0
     - Y r2:2
     - 
     - X r2:1
     - 1

In cycle 6 Y waits for X's sum. Z's read is sampled at the end of cycle 6, on the edge of V's write,
and returns the old 0. In cycle 7 Z is held in A3 and V sits in the write register. In cycle 8 Z
compares in A4, but V has left, so Z takes the stale 0, and in cycle 11 Z writes 1 over V's 1. Row 0
ends at 1 against a reference of 2.

Both fixes pass, for both operation kinds:

- Re-read. A3 issues the read at the end of every cycle in which it holds a valid update, the wait
  cycle included, and A4 registers the word of the last read.
- Deeper forwarding. A second write register holds the result written one edge before the write
  register's, and the forward mux covers it as the oldest source.

The RTL uses the re-read, because it keeps the forward mux in the apply loop at four inputs. The
rule for the RTL is:

- The destination SRAM read enable is high whenever A3 holds a valid update, whether or not the
  pipeline is held.
- A4 registers the selected half word on the edge its update enters A4 and keeps it while held,
  because the SRAM output then shows the read of the update in A3.
- The forward compare and operand select are evaluated in the cycle the update leaves A4, against
  A5 (one-cycle operations), A5b, A6 and the write register, youngest first. A compare registered
  once when the update enters A4 is not enough.
- An FP32 add in A4 behind an FP32 add in A5 to the same row holds A4, A3, A2 and the bin read for one
  cycle and puts a bubble into A5.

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
   * - The A3 read is repeated while held (apply model).
     - Run ``apply_no_fix`` gives R14 as above.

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
     - re-read
     - 888,320
     - 2
     - pass
   * - ``apply_second_write_register``
     - deeper forwarding
     - 3,081,728
     - 9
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
     - read once in A3
     - 794,855
     - 6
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
   * - ``apply_no_fix``
     - R14: FP32 adds to rows s, w, r, r, s on consecutive cycles in one bank, with exact sums.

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
