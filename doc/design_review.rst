Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who were given
only the requirements and the plan. They worked concrete cases through it and reported the faults
they could show. A second reading of the plan and the requirements added the cases S1 to S4, and a
reading of the landed design added S5, and functional ECO 1 added E1. The review of partition
revision B, which gates the SRAM clocks, added B1 and B2. The
table keeps each finding, its fix and the test or run that covers it. Test names refer to the runs
of the top-level testbench (``+test=NAME``) and to the project's own tests in ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Eight saturated ports with uniform banks, one 2-entry queue per switch input: head-of-line
       blocking caps the network at 0.55 to 0.59 updates per bank per cycle, below 0.6.
     - serious
     - Two 2-entry queues on each switch input, one per output.
     - ``workload`` run, figure ``bank_updates_per_cycle`` against the goal of 0.6.
   * - R2
     - Four bank-link credits on a five to seven cycle credit loop cap a bank at 0.57 to 0.8 updates
       per cycle.
     - serious
     - Eight-entry partition input buffer and eight credits, one returned as each entry leaves.
     - ``workload`` run, and the own test ``apply_rate`` (every port to one bank, one update per cycle).
   * - R3
     - Markers take bank credits but are never filed, so the stage-3 sender runs out of credits and
       the first superstep deadlocks.
     - serious
     - The bank takes each marker into an 8-bit port mask and returns its credit at once.
     - Message model (credits and barrier), ``thresholds`` run with empty supersteps.
   * - R4
     - A short fabric reset while the core holds the acknowledge: the first read after the reset
       completes with the previous read's data.
     - serious
     - After a fabric reset the slave raises a request only after it sees the synchronized
       acknowledge low, and answers ERROR until then.
     - Message model (handshake), ``fabric_reset`` run.
   * - R5
     - A destination SRAM clock pin (50 fF) hung on a register leaf raises the leaf slew to about
       138 ps and delays it by 64 ps, past the skew and insertion limits.
     - serious
     - Every SRAM clock pin is a tree sink behind its own clock buffer, balanced with the flops.
     - Partition clock tree report and clock budget table (first full pass).
   * - R6
     - With 6 banks, markers broadcast toward outputs 6 and 7 never get credits back and stall the
       network.
     - moderate
     - A bank mask fixed at elaboration limits the broadcast and the barrier to existing banks.
     - Own test ``nb4`` at ``NUM_BANKS`` = 4.
   * - R7
     - A core reset during a load: with a two-flop synchronous reset the load port stays ready for
       three more edges and the beats it takes are lost.
     - moderate
     - The reset synchronizer asserts asynchronously and forces credit, ready and valid outputs low
       at once.
     - ``core_reset`` run, whose checker fails on any handshake after the reset asserts.
   * - R8
     - FP32 min of +0 and -0 from two ports: a sign-magnitude compare calls them equal, so the
       result follows the arrival order.
     - moderate
     - Compare on the IEEE total-order key.
     - ``fp_ops`` run, special values in both orders.
   * - R9
     - An AHB access during a core reset answered with a one-cycle ERROR lets the next transfer be
       accepted in the same cycle.
     - moderate
     - The slave gives the two-cycle ERROR response by itself.
     - AHB-Lite checker in every run, ``core_reset`` run.
   * - R10
     - One clock trunk down the middle channel reaches the inner and outer partition clock pins 62 to
       100 ps apart, against 20 ps.
     - moderate
     - An H-tree along the spine with taps a quarter and an eighth of the row's width from the trunk,
       and the northeast drop matched by wire length.
     - Clock budget table (first full pass).
   * - R11
     - 516 load and drain pins beside the east partitions cannot climb over them to the spine.
     - moderate
     - Every load and drain pin on the face of the east spine segment, which is at least 40 um tall.
     - Floorplan check script (pin sides) and the top's global route overflow.
   * - R12
     - Partition ports with 0.1 ns of outside delay let each level pass while flat timing fails.
     - moderate
     - Ports registered on both sides, 0.40 ns of outside delay on every partition port.
     - Partition constraints, flat timing run (first full pass).
   * - R13
     - The top's IR drop would leave out the partitions' 224 mW of SRAM power.
     - rejected
     - No change, because sign-off adds each hardened block's power from its own run.
     - Top IR drop run, which counts each partition with the power of its own run (97.8 mW in run 008).
   * - R14
     - Five FP32 adds V (row s), W, X (row r), Y (row r), Z (row s): Y waits for X's sum while V
       moves on, so Z reads the old word after V has left the forward history, and Z's write wipes
       out V's update.
     - serious
     - The forward history covers the longest distance from destination read to use, the wait
       included.
     - Apply pipeline model with the wait, ``r14`` run.
   * - S1
     - Threshold 64, drain pair busy, filing stopped with updates in the bank's input buffer when the
       last marker arrives. The mask fills, the sets swap, and the buffered updates land in a fill set
       that no later event swaps, so APPLY never ends.
     - serious
     - A bank reports the end of a superstep only when it holds all eight markers and its input
       buffer and bin address register are empty.
     - Message model (barrier), ``thresholds`` run.
   * - S2
     - Tiles still hold up to eight credits when APPLY ends, so updates can reach the banks during
       LOAD or DRAIN and race with the lane's use of the destination SRAMs.
     - serious
     - Ingress buffers are read only in APPLY. Leaving APPLY stops the reads, empties the butterfly
       and the links, swaps out and applies partial bins, then ends.
     - Message model (APPLY exit), ``apply_exit`` run.
   * - S3
     - A fabric reset clears the held request fields while the core samples them, so the core can
       apply a write with some fields old and some cleared. Core reset does the same to held read
       data.
     - serious
     - The held address, control, write data and read data registers have no reset and load only
       when a new request or acknowledge is launched.
     - Message model (handshake), ``fabric_reset`` and ``core_reset`` runs.
   * - S4
     - An AHB write accepted in the two fabric edges after ``fabric_rst_n`` rises, while the slave is
       still held in reset, completes with OKAY and is lost.
     - serious
     - A bus monitor outside the synchronized reset holds ``ahb_hreadyout`` low until the release and
       then gives the two-cycle ERROR response.
     - ``fabric_reset`` run, access in the first fabric cycle after the release.
   * - S5
     - The S4 monitor is cleared by the raw ``fabric_rst_n``. An address phase in the cycle of the
       reset's release gives it an input of 1 while its clear is released, and since the release is
       asynchronous the flop can go metastable while it drives ``ahb_hreadyout``. No timing check sees
       it, since the path from the reset pin has no clock.
     - serious
     - The monitor is replaced by two flops without reset that sample only the bus and the synchronized
       reset. An address phase taken while the slave is held in reset gets the two-cycle ERROR response
       at once, and the raw reset reaches only the reset synchronizer, which the crossing check
       confirms.
     - Own test ``reset_release``, ``fabric_reset`` run, sign-off's crossing check.
   * - E1
     - ECO 1 lets a write clear ``SUPERSTEPS``. The core domain can take that write in the very cycle
       in which a superstep is released. If the clear wins, the superstep that ended with the write is
       lost from both the old count and the new one.
     - moderate
     - The clear keeps the release of its own cycle, so ``SUPERSTEPS`` reads 1 afterwards, the rule
       that ``DROPPED`` follows for its drops.
     - ECO 1 testbench run ``supersteps_clear``, whose sweep (also the run ``supersteps_clear_release``
       alone) moves the write across the release and checks each reading against a read at the same
       timing, and own test ``supersteps_clear_release`` on the patched copy, which confirms at the
       register that the sweep meets the release in the same cycle and that it fails on a copy where
       the clear wins.
   * - B1
     - Each gate's clock pin taken as the tree's sink, with an ICGx1 driving the 25 fF SRAM clock pin
       in place of the released buffer: the SRAM pins land later by the gate's delay less the
       buffer's, tens of ps. The SRAM pins already set the partition's 16.4 ps skew (bin SRAM 3 at
       165.3 ps against 149.0 ps), and release 1.3 keeps only 27.9 ps (``ren_in``), 30.0 ps
       (``wmask_in``) and 36.3 ps (``ce_in``) of fast-corner hold into the macros. Hold fails once the
       shift passes about 28 ps, and skew passes 60 ps near 44 ps.
     - serious
     - Each SRAM clock pin has a gate of its own, an ICGx4 (SLVT) in the wrapper ``sram_clock_gate``,
       sized for the pin and placed where the released buffer stood; the layout's repair took it to
       ICGx8DC (SLVT). Either is as fast into the pin as the buffer (slow corner 47.9 and 29.0 ps
       against 43.9 ps). The gate's clock pin is the tree's sink, as the buffer's input was, so the
       SRAM pins stay near where the released tree put them. This replaces the first fix, which made the SRAM pins the balanced sinks. The tree adds
       no buffer between gate and pin, which the flow's clock tree hook checks. Enable setup is
       timed at the gate's clock pin.
     - The revision B clock tree database before routing: SRAM pins +8.7 ps (slow) and +10.0 ps
       (fast) after the flops' mean, skew 18.5 and 17.8 ps with the SRAM pins counted, fast-corner
       hold 23.6 ps into ``ren_in``, 34.9 ps into ``wmask_in`` and 21.4 ps into ``ce_in``, slow-corner
       setup at least 178.0 ps into the gates' enable pins. Routed: +5.5 and +6.9 ps, skew 16.7 and
       15.9 ps, hold 33.0, 42.3 and 35.9 ps. Sign-off run 012 (hold +6.1 ps) and the clock budget
       table (all 42 targets met).
   * - B2
     - A mutant that forces a gate's enable high (``.enable(1'b1)``), or ties its test enable low,
       gives identical ports in the functional mode. Sign-off's mutants use only the sign-off
       testbench, and no chain passes through an SRAM, so the scan shift check, the four-state check
       and an edge count test outside that run leave it alive.
     - moderate
     - Edge checks in the SRAM wrappers as assertions that every simulation carries. A gated SRAM
       clock edge in a cycle without its enable or ``scan_en`` fails at that edge, and a cycle with
       either high but no gated edge fails at the end of the core clock's rising edge. The scan shift
       simulation counts the SRAM clock edges in every partition.
     - Sign-off's mutants on the new RTL. The assertions must be seen to fail once on a gate whose
       enable is forced high, and the shift simulation once with the test enable tied low. Any
       survivor is listed with its reason.

The same reading found that in release 1.3 the tightest SRAM enable path is on the write
side (79.4 ps), and that the paths through ``drain_hold`` keep 195 ps and more. As built, the
gates' enable pins keep at least 178.0 ps of setup at the slow corner before routing, so no enable
decode moved a cycle earlier.
