Louver-SRC interface
====================

Louver-SRC takes scatter updates from eight tiles, steers each one to the bank partition that owns its
row, and applies it to that row's 32-bit destination value with one of six operations. Software loads
the destination rows over a 256-bit load port, lets the tiles stream updates, and reads the results
back over the same port. Everything a user sees is at the ports and registers below, and this page is
written so that a testbench can be built from it alone.

``NUM_BANKS`` is the only parameter. It is 8 in the delivered block and may be 4 to 8. A bank holds
2,048 destination rows, so the block holds ``NUM_BANKS * 2048`` rows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.2 GHz (period 0.8333 ns). Everything but the AHB-Lite slave runs on it.
   * - ``fabric_clk``
     - in
     - 600 MHz (period 1.6667 ns), asynchronous to ``core_clk``. Clocks the AHB-Lite slave only.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous assertion. Resets the core domain.
   * - ``fabric_rst_n``
     - in
     - Active low, asynchronous assertion. Resets the fabric domain.

Each reset is synchronized inside its domain. Either reset may be asserted alone at any time, for any
length of at least one cycle of its clock, and the other domain keeps running. Both resets are also
released asynchronously: the release may fall anywhere relative to the clock edges, so neither reset
needs a source that is synchronous to ``core_clk`` or ``fabric_clk``. Inside the block each raw reset
reaches only the two flops of its reset synchronizer, and all other logic sees the synchronized reset.

At power-up ``fabric_rst_n`` must be held low over at least two rising edges of ``fabric_clk``, with
the clock running. ``ahb_hreadyout`` and ``ahb_hresp`` are unknown until the second of those edges,
because the two flops of the slave's reset-time ERROR response have no reset (see AHB-Lite slave),
and both are defined from then on (``ahb_hreadyout`` high and ``ahb_hresp`` low, unless an address
phase is taken while the slave is in reset). A later fabric reset needs only the one cycle above,
since those flops already hold known values.

Ingress ports
-------------

There are eight ingress ports, one per tile. Port ``p`` uses bit ``p`` of each one-bit vector and bits
``64p+63:64p`` of ``ig_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ig_valid[7:0]``
     - in
     - A flit is present on port ``p`` in this cycle.
   * - ``ig_eos[7:0]``
     - in
     - Qualifies ``ig_valid``. When set the flit is an end-of-superstep marker and ``ig_data`` is ignored.
   * - ``ig_data[511:0]``
     - in
     - Update of port ``p``: row in bits ``64p+63:64p+32`` (unsigned), value in bits ``64p+31:64p``.
   * - ``ig_credit[7:0]``
     - out
     - One-cycle pulse returning one credit to tile ``p``.

The link is credit based. A tile may send one flit per cycle and needs one credit for each flit, marker
or update. Each port has an 8-entry buffer, so a tile holds at most 8 credits. After ``core_rst_n`` is
released each port returns its 8 credits, one per cycle. The first credit pulse is high in the cycle
after the fifth rising edge of ``core_clk`` after the release. The five edges are the two of the reset
synchronizer, two of the spine's reset pipeline and the credit register. The tile starts from zero
credits whenever ``core_rst_n`` is asserted. A credit pulse seen at a clock edge may be used by a flit
sampled at the next edge. A tile that sends without a credit breaks the protocol and the result is
undefined.

Flits are taken out of the port's buffer only in the APPLY state. A flit that arrives in another state
waits in the buffer, and its credit is returned only when it leaves. A port passes its own flits in
order.

The bank that owns row ``r`` is ``r mod NUM_BANKS``, and the row's local index in that bank is
``r div NUM_BANKS``. An update with a row at or above ``NUM_BANKS * 2048`` is dropped when it leaves the
port's buffer, its credit is returned, and the ``DROPPED`` register counts it.

With no contention, an update sampled at the pins at clock edge 0 is written into its bank's bin memory
at edge 8 or earlier.

Supersteps
----------

A tile ends a superstep by sending a marker. After its marker a port holds its later flits in its
buffer until the superstep is over. The superstep is over when every bank has received the marker of
every one of the eight ports and has filed every update that arrived before those markers. The block
then releases all ports at once and increments ``SUPERSTEPS``. A superstep with no updates (each port
sends only its marker) is legal. Every port must send a marker for a superstep to end, including a
port that sent no updates.

Each bank applies the updates of a superstep that has ended by itself, while the block stays in
APPLY. Once its drain pair is empty, the bank swaps its bin sets and applies the updates of that
superstep, so software does not need to leave APPLY to see them in the destination rows. When no
update of a later superstep has arrived, ``STATUS.EMPTY`` is then set in APPLY.

Updates of one superstep are applied in any order. An update of a later superstep may be applied
before all updates of an earlier superstep have been applied, because the superstep orders only the
arrival at the banks. Note that this matters only for FP32 add, where the rounding depends on the
order.

Load and drain port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ld_in_valid``
     - in
     - A load beat is offered.
   * - ``ld_in_ready``
     - out
     - The block takes the beat offered in this cycle.
   * - ``ld_in_data[255:0]``
     - in
     - Load beat. Lane ``b`` is bits ``32b+31:32b``.
   * - ``ld_out_valid``
     - out
     - A drain beat is offered.
   * - ``ld_out_ready``
     - in
     - The receiver takes the beat offered in this cycle.
   * - ``ld_out_data[255:0]``
     - out
     - Drain beat, with the same lanes.

Both directions follow the usual valid/ready rules: a beat moves in a cycle where valid and ready are
both high. Once ``ld_out_valid`` is high it stays high, with the same data, until the beat is taken.
``ld_in_ready`` may fall without a beat being taken.

Beat ``i`` of a transfer carries local row ``(LD_START + i) mod 2048`` of every bank, lane ``b`` for
bank ``b``. With 8 banks, beat ``i`` therefore holds global rows ``8k`` to ``8k+7`` for
``k = (LD_START + i) mod 2048``, in lane order. Lanes at or above ``NUM_BANKS`` are ignored on load
and read as zero on drain.

A transfer moves ``LD_COUNT`` beats. ``ld_in_ready`` is high only in the LOAD state, and
``ld_out_valid`` only in the DRAIN state. Both are low while the core domain is in reset.

AHB-Lite slave
--------------

The slave is 32 bits wide and runs on ``fabric_clk``. ``ahb_hprot``, ``ahb_hburst`` and
``ahb_hmastlock`` are accepted and ignored. Each beat of a burst is handled as a single transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[31:0]``
     - in
     - Byte address. Bits ``7:0`` are decoded and the rest are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE and BUSY complete at once with OKAY. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Only word transfers (2) are supported.
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``
     - in
     - Ignored.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Bus ready. An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.
   * - ``ahb_hreadyout``
     - out
     - Low to insert wait states.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid when ``ahb_hreadyout`` is high with OKAY.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR.

The registers live in the core domain, so every accepted transfer waits while it crosses to the core
and back. Outside the windows after a reset, a transfer that ends with OKAY takes 4 to 7 wait states,
and the testbench must not count on a fixed number. A transfer whose address phase comes at least 2
fabric cycles after the previous transfer ended is launched at the first ``fabric_clk`` edge of its
data phase. The core domain takes it at the third rising edge of ``core_clk`` after that edge, where
a write takes effect and a read samples its register.

A transfer ends with the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high) in these cases, where the 32 fabric cycles after a reset are counted from the rise of the
reset pin:

- the address is not one of the registers below, or its bits ``1:0`` are not zero;
- ``ahb_hsize`` is not 2;
- the core domain is in reset, or left reset less than 32 fabric cycles ago and has not yet taken up
  the handshake again;
- the fabric domain left reset less than 32 fabric cycles ago and the slave has not yet seen the
  handshake idle;
- the address phase was taken while the slave's own logic was still held in reset (after
  ``fabric_rst_n`` rises, the slave's logic stays in reset for two more fabric edges). The ERROR
  response then follows at once, in the next two cycles.

An ERROR response changes no register. Software is expected to retry.

A fabric reset in the middle of a transfer abandons it. A write that was in flight is then applied
whole or not at all. A core reset in the middle of a transfer ends it with ERROR unless the core had
already answered, in which case it ends with OKAY.

Registers
---------

Addresses are byte offsets. Reserved bits read as zero and are ignored on write. Registers marked
"IDLE only" ignore writes made in any other state (the transfer still ends with OKAY).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - ``[1:0] MODE``: 0 IDLE, 1 LOAD, 2 APPLY, 3 DRAIN. Reads return the last value taken, so a write
       ignored in LOAD or DRAIN leaves the old value.
   * - 0x04
     - ``OP``
     - RW, IDLE only
     - 0
     - ``[2:0]``: 0 INT32 add, 1 INT32 min, 2 INT32 max, 3 FP32 add, 4 FP32 min, 5 FP32 max. A write of
       6 or 7 is ignored.
   * - 0x08
     - ``THRESHOLD``
     - RW, IDLE only
     - 64
     - ``[6:0]``: bin fill level that triggers a set swap, 1 to 64. A write outside that range is ignored.
   * - 0x0C
     - ``LD_START``
     - RW, IDLE only
     - 0
     - ``[10:0]``: first local row of a load or drain.
   * - 0x10
     - ``LD_COUNT``
     - RW, IDLE only
     - 0
     - ``[11:0]``: beats in a load or drain, 0 to 2048. Larger values are ignored.
   * - 0x14
     - ``STATUS``
     - RO
     - 0x00000008
     - ``[1:0] STATE`` (coded as ``MODE``), ``[2] EXITING`` (an APPLY exit is in progress),
       ``[3] EMPTY`` (every bank holds no update, and the butterfly and the bank links hold no flit),
       ``[27:16] REMAINING`` (beats left in the current load or drain, 0 when none runs).
   * - 0x18
     - ``DROPPED``
     - RW
     - 0
     - ``[31:0]``: updates dropped for an out-of-range row. Counts up and wraps. A write of any value
       clears it.
   * - 0x1C
     - ``SUPERSTEPS``
     - RW (changed in ECO 1)
     - 0
     - ``[31:0]``: supersteps completed since the core reset or the last write. Wraps. A write of any
       value clears it (see Clearing SUPERSTEPS).
   * - 0x20
     - ``ID``
     - RO
     - see fields
     - ``[31:16]`` 0x4C53, ``[3:0] NUM_BANKS``.

Writes to ``STATUS`` and ``ID`` are ignored with OKAY.

Clearing SUPERSTEPS (changed in ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 (release 1.2) makes ``SUPERSTEPS`` writable. In releases 1.0 and 1.1 it is read-only and a write
to it is ignored with OKAY. Software counts the supersteps of a job by clearing the register at the
start of the job and reading it at the end.

A write of any value to ``SUPERSTEPS`` ends with OKAY and clears the register in the core cycle in
which the core domain takes the transfer. Supersteps released in later core cycles count up from 0,
so a read after the write returns the number of supersteps released since the write. The rules for
a clearing write that meets another event are these:

.. list-table::
   :header-rows: 1

   * - Event in the same core cycle as the clearing write
     - ``SUPERSTEPS`` afterwards
   * - A superstep's release
     - 1. The release is kept, as ``DROPPED`` keeps the drops of the cycle in which it is cleared.
   * - Core reset asserted
     - 0. The core reset clears the register anyway, and the transfer ends with ERROR unless the core
       had already answered (see AHB-Lite slave).
   * - Fabric reset asserted
     - The write is applied whole or not at all (see AHB-Lite slave). The register is then either
       cleared in that cycle or keeps counting, and the supersteps released after the write are
       counted in both cases, since a fabric reset does not touch the core domain.

The first write that the block accepts after either reset ends clears the register like any other.
After a core reset it reads 0 in any case, and after a fabric reset it holds the count of the
supersteps released so far.

Operating states
----------------

The state machine has four states and always starts in IDLE.

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - IDLE
     - ``CTRL.MODE`` written with 1, 2 or 3
     - LOAD, APPLY or DRAIN
   * - LOAD
     - ``LD_COUNT`` beats taken on ``ld_in`` (at once if ``LD_COUNT`` is 0)
     - IDLE
   * - DRAIN
     - ``LD_COUNT`` beats taken on ``ld_out`` (at once if ``LD_COUNT`` is 0)
     - IDLE
   * - APPLY
     - ``CTRL.MODE`` written with any value but 2, then the exit sequence ends
     - IDLE

Writes to ``CTRL`` in LOAD and DRAIN are ignored. ``CTRL`` written with 2 in APPLY does nothing. A
``CTRL`` write during the exit sequence is read back, but does not change the exit, which ends in
IDLE.

The exit sequence stops taking flits out of the ingress buffers, waits until the butterfly and the
bank links are empty, has every bank swap out and apply its partly filled bins, and ends when every
bank is empty. ``STATUS.EXITING`` is set meanwhile. Flits still in the ingress buffers stay there and
are applied in the next APPLY. A superstep whose markers have all left their ingress buffers when the
exit starts ends during the exit and is released then. Any other superstep that was open at the exit
stays open, and the markers already collected still count.

A load writes lane ``b`` of each beat to local row ``(LD_START + i) mod 2048`` of bank ``b``. A drain
reads the same rows. Load and drain never run while updates are applied.

Operations
----------

Each update replaces the destination value ``d`` of its row with ``f(d, v)``, where ``v`` is the
update's value.

.. list-table::
   :header-rows: 1

   * - ``OP``
     - Operation
     - Rule
   * - 0
     - INT32 add
     - ``d + v`` modulo 2^32.
   * - 1
     - INT32 min
     - Signed two's complement minimum.
   * - 2
     - INT32 max
     - Signed two's complement maximum.
   * - 3
     - FP32 add
     - IEEE 754 binary32 addition, round to nearest even, with the rules below.
   * - 4
     - FP32 min
     - The operand with the lower total-order key.
   * - 5
     - FP32 max
     - The operand with the higher total-order key.

The total-order key of a 32-bit pattern ``x`` is ``~x`` when bit 31 is set and ``x ^ 0x80000000``
otherwise, compared as unsigned. So ``-0`` sorts below ``+0``, negative NaNs sort below minus infinity,
positive NaNs sort above plus infinity, and the result is one of the two input patterns, unchanged. The
outcome of FP32 min and max does not depend on the order of the updates.

FP32 add follows IEEE 754 with these choices:

- A subnormal operand is taken as a zero of the same sign, and a result whose magnitude is below
  2^-126 after rounding is returned as a zero of the result's sign.
- A NaN operand, or the sum of two infinities of opposite sign, gives the quiet NaN 0x7FC00000.
- An exact zero sum of operands of opposite sign is ``+0``. ``(-0) + (-0)`` is ``-0``.
- A sum beyond the largest finite value gives infinity of the same sign.

Concurrent requests
-------------------

Updates to one row from different ports are applied in an order that the block is free to choose.
Updates to one row from the same port, within one superstep, are applied in the order they were sent.
A load beat and a drain beat never meet an update on a row, because they run in other states.

AHB-Lite transfers are applied one at a time in the order they are accepted.

Core reset
----------

While ``core_rst_n`` is low, ``ig_credit``, ``ld_in_ready`` and ``ld_out_valid`` are low from the
moment of assertion, without waiting for a clock edge. No flit, load beat or drain beat is taken while
the core domain is in reset, and no transfer completes on those ports after the reset is asserted.

A core reset empties every ingress buffer, the butterfly, the bank links, the bins and the apply
pipelines. Updates that were in flight are lost. It returns every register to its reset value and the
state to IDLE. The destination rows are not cleared, but after a core reset their contents are
undefined until software loads them again. The fabric domain keeps running. AHB-Lite transfers during
the core reset, and for up to 32 fabric cycles after it, end with ERROR.

After the release, every port returns its 8 credits (see Ingress ports), and a beat or transfer offered
in the first cycle after the release is handled normally once the port is ready.

Fabric reset
------------

A fabric reset resets only the AHB-Lite slave and its side of the handshake. The registers, the state
machine and all traffic in the core domain are not affected. A transfer in progress is abandoned.
``fabric_rst_n`` is the bus's HRESETn and resets the master too, so an abandoned transfer has no
defined response. For up to 32 fabric cycles after the release, transfers end with ERROR, including
one whose address phase falls in the first cycle after the release.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[32:0]``
     - in
     - Chain inputs. Chains 0 to 31 are in the core domain and chain 32 in the fabric domain.
   * - ``scan_out[32:0]``
     - out
     - Chain outputs. They carry no function while ``scan_en`` is low.

Chain ``k`` below 32 passes through a share of the spine's core flops and then chain ``k mod 4`` of
bank ``k div 4``. Chains are stitched after synthesis, so in the RTL ``scan_out`` is driven low and
``scan_in`` is unread. While ``scan_en`` is high, every SRAM clock runs in every cycle.

Partition ports
---------------

Each bank partition ``louver_bank`` is hardened once and placed ``NUM_BANKS`` times. Its ports are
registered on both sides of the boundary. The spine drives and receives them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Core reset from the spine's reset synchronizer, asserted asynchronously, released on a clock
       edge. Forces ``upd_credit`` low at once.
   * - ``upd_valid``, ``upd_eos``, ``upd_port[2:0]``, ``upd_row[10:0]``, ``upd_value[31:0]``
     - in
     - Bank link from stage 3 of the butterfly. ``upd_port`` is the ingress port of the flit, used for
       markers. ``upd_row`` is the local row.
   * - ``upd_credit``
     - out
     - One-cycle credit pulse to the butterfly. The link has 8 credits.
   * - ``cfg_op[2:0]``, ``cfg_threshold[6:0]``
     - in
     - Operation and threshold, static outside IDLE.
   * - ``cfg_flush``
     - in
     - High during the APPLY exit sequence once the links are empty: swap out and apply partial bins.
   * - ``step_ended``
     - out
     - The bank holds all eight markers and has filed every update before them.
   * - ``step_release``
     - in
     - One-cycle pulse that clears the collected markers, so ``step_ended`` falls after it.
   * - ``bank_empty``
     - out
     - No update in the pin register, the input buffer, the bins or the apply pipeline. A register:
       an update sampled at ``upd_valid`` on edge 0 holds it low from edge 1 until the update has been
       applied. A marker in the pin register does not clear it.
   * - ``lane_valid``, ``lane_write``, ``lane_row[10:0]``, ``lane_wdata[31:0]``
     - in
     - Load (``lane_write`` high) or drain read of one local row.
   * - ``lane_rvalid``, ``lane_rdata[31:0]``
     - out
     - Drain read data, a fixed number of cycles after the read request.
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - Scan enable and chain inputs.
   * - ``scan_out[3:0]``
     - out
     - Chain outputs.
