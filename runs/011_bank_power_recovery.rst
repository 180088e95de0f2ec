Bank: power recovery for release 1.3
=====================================

Runs: ``signoff run signoff/louver_bank.toml -D layout=louver_bank --only power`` on the released
partition of release 1.2 (the layouts of commit f7a5a7c, which rebuild those of run 008) and
``make power-breakdown`` on it; ``make bank-quick-power`` on each trial's database; ``make
bank-power`` (trial 1) and ``make bank-recovered`` (trials 2 and 3, 4 threads); whole runs of
``signoff/louver_bank.toml`` on the recovered partition; whole runs of both tops' configurations on
their released layouts with the recovered partition merged in.

Where the power goes
--------------------

Sign-off counts 97.837 mW for the released partition, on the testbench's ``workload`` run at the
typical corner. The twelve SRAMs take 94.13 mW of it: 66.13 mW is the Liberty power of the SRAM
views and 28.0 mW the specified estimates that the limits add (2.0 mW a bin SRAM, 2.5 mW a
destination SRAM). Nearly all of the Liberty part is the clock pins' internal energy, 1.345 pJ on
every rising and falling edge of each of the 20 SRAM clock pins, whether the SRAM is enabled or not.
Everything else in the partition is 3.71 mW.

.. list-table:: Released partition, by class (``make power-breakdown``)
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - SRAMs with their estimates
     - 12
     - 64.523
     - 0.063
     - 1.547
     - 94.132
     - 96.2%
   * - Flops
     - 1,214
     - 1.290
     - 0.102
     - 0.002
     - 1.394
     - 1.4%
   * - Other combinational cells
     - 5,035
     - 0.282
     - 1.015
     - 0.008
     - 1.304
     - 1.3%
   * - Clock tree buffers and inverters
     - 49
     - 0.286
     - 0.669
     - 0.000
     - 0.956
     - 1.0%
   * - Hold buffers
     - 261
     - 0.025
     - 0.014
     - 0.000
     - 0.038
     - 0.04%
   * - Clock gates
     - 9
     - 0.012
     - 0.000
     - 0.001
     - 0.013
     - 0.01%

Sign-off's own split for the same run: power_mw 97.837, internal 66.417, switching 1.863, leakage
1.557, clock 0.969, sequential 1.394, combinational 1.342 and macro 94.132 mW.

.. list-table:: Released partition, by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
   * - Apply pipeline's eight destination SRAMs
     - 8
     - 72.662
   * - Bin manager's four bin SRAMs
     - 4
     - 21.470
   * - Apply pipeline
     - 2,459
     - 1.574
   * - Clock tree
     - 49
     - 0.956
   * - Bin manager
     - 1,135
     - 0.436
   * - Port registers of the partition
     - 495
     - 0.244
   * - FP32 adder
     - 884
     - 0.156
   * - Op unit
     - 472
     - 0.137
   * - Ingress
     - 613
     - 0.109
   * - Load/drain lane
     - 369
     - 0.092

The netlist is flat, so a logic cell counts with the unit of the nearest register, SRAM or port that
it feeds. The op unit has no registers of its own and is counted by the cells that feed the apply
pipeline's A5 result register alone. Tie cells (88) feed no register and count nowhere; they draw
nothing.

Of the 1,214 flops, 436 (35.9%) sit behind a clock gate (the ingress entries and the FP32 adder's
stage). The other 778 take 1.342 mW. In 674 of them no bit changes in more than 10% of the cycles
(1.154 mW), and in 130 no bit changes in more than 1% (0.189 mW); the A2 to A5 pipeline words, the
history and write results and the link and request words are the largest groups, at about 0.06 mW
for each 32-bit word. Most of them load every cycle in the RTL, so they have no enable to gate.

Why 88.0 mW is out of reach in layout
-------------------------------------

The SRAMs alone take 94.13 mW, above the target of 88.0 mW, so no change to the other 3.71 mW can
meet it. Their Liberty power follows only the toggles of their clock pins, and sign-off's RTL check
compares what drives each SRAM input, clock pins included, with the RTL. We tried a gate in front of
each SRAM clock pin on the released netlist, enabled by the SRAM's own enable (a scratch netlist,
not committed): ``signoff run --only equiv,rtl`` then failed with ``20 of 1468 macro inputs differ``,
on exactly those clock pins. Gating the SRAM clocks is therefore an RTL change, left for a later
release. From the workload's enable activity (a destination SRAM's read and write enables are high
in about 7% of the cycles, a bin SRAM's enable in 17 to 19%), ``make power-breakdown`` estimates it
would take the partition from 97.8 mW to about 39.4 mW, a saving of 58.5 mW, before the 20 clock
gates' own power of roughly 0.03 mW.

Trials
------

Each trial was judged with ``make bank-quick-power``: the workload simulated on the database's
netlist, activity per cell pin, the database timed at the typical corner, plus the SRAM estimates.
On the released routed database it reads 97.883 mW against sign-off's 97.837 mW.

.. list-table::
   :header-rows: 1

   * - Trial
     - Goes after
     - Quick power (mW)
     - Change
     - Outcome
   * - Released partition
     -
     - 97.883
     -
     -
   * - 1. Clock gates chosen by synthesis from the workload's activity, bank laid out again
     - flops 1.394 mW, clock tree 0.956 mW
     - 97.823
     - -0.060
     - not used: 201 bits got 35 gates, sequential power fell 0.12 mW and the deeper tree took 0.07
       mW back; the tree's mean insertion delay rose from 159.4 to 183.1 ps (slow) and from 93.5
       to 107.1 ps (fast), which breaks the latency budget the top's tree is built on
   * - 2. SRAM clock buffers from BUFx12 to BUFx6f on the routed database
     - clock tree 0.956 mW, of which the SRAM clock buffers 0.431 mW
     - 97.819
     - -0.064
     - kept
   * - 3. Smaller and higher-threshold logic cells where slack allows, on top of 2
     - other combinational cells 1.304 mW
     - 97.771
     - -0.048
     - kept, after three fixes below (97.742 before them)
   * - Not tried: threshold recovery for leakage alone
     - leakage of the logic, 0.010 mW at the typical corner
     -
     -
     - too small to matter at the measured corner

Trial 3 needed three fixes before it passed sign-off. Its own session holds ``scan_en`` by case
analysis and saw no slew on the scan enable's buffers, so the first result had 646 scan-enable pins
over the 320 ps slew limit in sign-off's electrical check; those 72 buffers are now kept. The second
result left three spacing faults at an SRAM data pin on M4 that the router could not close, on the
net of a downsized buffer into 16 SRAM pins; the 321 cells that drive SRAM pins are now kept, and
the stage fails on any router violation. The first sign-off run of the top after ECO 1 then found 12
pins over the slew limit on the nets from the banks' ``scan_out`` pins, since the scan output buffers
had been downsized against the 5 fF load of the partition's own constraints; the 40 cells that drive
output ports are now kept. The final stage changes 1,502 cells (the 20 SRAM clock buffers and 1,482
logic cells) and routes 3,206 nets again. The flops' clock tree is untouched, but the smaller SRAM
clock buffers load the leaf nets less, so the flops' mean insertion delay fell by 4 ps at the slow
corner and 3 ps at the fast one.

Sign-off of the recovered partition
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 008)
     - Release 1.3
   * - Power (mW)
     - 97.837
     - 97.724
   * - Internal, switching, leakage (mW)
     - 66.417, 1.863, 1.557
     - 66.325, 1.845, 1.554
   * - Clock, sequential, combinational, macro (mW)
     - 0.969, 1.394, 1.342, 94.132
     - 0.900, 1.388, 1.305, 94.132
   * - Setup, hold (ps)
     - +34.7, +8.2
     - +25.3, +8.3
   * - Static IR drop, VDD and VSS
     - 0.95%, 0.64%
     - 0.90%, 0.64%
   * - Clock latency at the slow and fast corner (ps)
     - 158.0, 92.8
     - 153.5, 89.4
   * - Skew (ps)
     - 16.4
     - 16.4
   * - Cell area (um2)
     - 1,010.8
     - 985.1
   * - Pins, pin order, outline
     -
     - unchanged (frozen check)

The saving at sign-off is 0.113 mW (0.12%), against 0.112 mW by quick power. Every check passes but the power goal, which
``signoff/pending`` lists, so the partition's verdict is SIGNOFF OPEN and not signed off.

The abstract
------------

The LEF's pins, their shapes and the outline are unchanged. Its obstructions follow the partition's
wiring, so 293 lines of the OBS section differ (M1 265 rectangles against 253, M2 to M6 a few fewer
each). The top's layout was not redone for them; both tops keep their routed layouts, and sign-off's
routing check at the top reads the new LEF. The Liberty views change with the partition's timing.

The tops re-signed
------------------

Both tops keep their routed DEFs, and ``make top-merges`` merges each with the recovered partition's
GDS. Sign-off times the tops with the recovered partition's Liberty views and counts each of the
eight copies with the partition's own run.

The first whole run of the top after ECO 1 failed ``levels`` with "no run of its own has judged this
GDS", while two more runs of the partition's configuration stood under ``build/signoff`` (the power
run of the released layout and the ``--release`` run), and without the partitions' power it counted
38.6 mW for the top and failed ``record`` too. Both tops now name the partition's report in their
configurations. A second run, on a rebuilt build folder, ran before the ECO's patched sources and
synthesis were built and failed every check that reads them. ``make signoff`` now builds them ahead
of the ECO's run.

The last runs were made in a build folder rebuilt from commit 082a4b3, one at a time and each with
``--record``: the partition's whole run (SIGNOFF OPEN on the power goal alone, the same figures as
above), then ``signoff/louver_src_eco1.toml``, then ``signoff/louver_src.toml``. Both tops pass
every check but ``levels``, which is open because the partition's own report is OPEN::

    OPEN  levels       0 of 1 items passed, 0 s
            fail louver_bank: build/signoff/louver_bank/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN louver_src_eco1 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, record
    SIGNOFF OPEN louver_src (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top after ECO 1 passes ``frozen`` (pins, pin order, outline, clock tree and placement against
the released top), ``slack`` (42 items), ``ir``, ``drc``, ``lvs``, ``routing`` and ``faults``. Each top's power
counts each of its eight partitions at the 97.72 mW of the partition's run, so it falls by eight
times the partition's saving. The top's IR drop is the same as in 1.2 to the two decimals recorded
there, since the partition's power hardly moves and the top's grid and bumps are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top after ECO 1, power (mW)
     - 821.318 (run 010)
     - 820.412 (-0.11%)
   * - Top after ECO 1, setup and hold (ps)
     - +67.0, +12.8
     - +67.0, +12.8
   * - Top after ECO 1, static IR drop, VDD and VSS
     - 1.96%, 1.85%
     - 1.96%, 1.85% (1.956%, 1.845%)
   * - Released top, power (mW)
     - 821.318 (run 009)
     - 820.412
   * - Released top, setup and hold (ps)
     - +68.0, +12.8
     - +68.0, +12.8
   * - Released top, static IR drop, VDD and VSS
     - 1.96%, 1.85%
     - 1.96%, 1.85%
   * - Flat timing, setup and hold (ps)
     - +29.7, +10.6
     - +19.3, +9.2
   * - Clock budget: bank instances off 140 ps (slow) and 83 ps (fast)
     - +2.2 to +8.3, +1.2 to +5.3
     - +0.0 to +4.7, -1.2 to +1.6
   * - Latest sink, skew across both levels (ps, slow)
     - 371.3, 26.1
     - 371.3, 26.1
   * - Partition clock pins, spread (ps, slow)
     - 4.9
     - 5.0

Verdicts: SIGNOFF OPEN for both tops on release 1.3's partition, open only through ``levels``. The
``--release`` run of the partition gives SIGNOFF FAIL with 29 checks passed and the power goal
failed, as a release run fails on any open item. The tops' ``--release`` runs were not made, since
they can't pass while the partition is open. ``make release-1.2-check`` shows that the top after
ECO 1 still rebuilds as released in 1.2.

The flat paths and the apply loop's clock analysis (*Flat paths*, *Apply loop clocks*) were
regenerated on the top after ECO 1 and the recovered partition with ``make flat-paths
clock-analysis``. Every class keeps the worst path of release 1.1 but the partitions' setup, which
moves within the FP32 adder's second half, from ``s_near_diff[4]`` into ``a5b_result[12]`` to
``s_mant_large[5]`` into ``a5b_result[21]``, at +19.3 ps (1.1: +29.7 ps) with a skew of -18.4 ps
(1.1: -18.0 ps) in every instance and both modes. The partitions' worst hold path is still the scan
path into ``a5_result[4]``, at +9.2 ps (1.1: +10.6 ps). The SRAM clock pins, behind their smaller
buffers, arrive 2.6 to 3.9 ps earlier in the partition alone at the slow corner and 4.1 to 5.1 ps
at the fast one, and 0.8 to 5.9 ps earlier in the flat instances.

No new clock gate was added to the release partition, so its scan chains are the released ones. ``make
bank-recovered-scan`` shifts through all four on the routed netlist (368 cycles). The existing clock
gates' enable checks are part of sign-off's slack check at every corner, which passes.
