Runs
====

Each run that decided something has a record beside this table. Setup is at the slow corner and hold
at the fast one. Placement figures use ideal clocks and placement wire estimates, the others
extracted wires unless marked. Area is the standard-cell area without taps and fillers.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - bank
     - placement
     - +23.3
     - 0
     - +18.2 (slow)
     - 0.099 (placer)
     -
     - 6,087 with SRAMs
   * - 002
     - top
     - placement
     - -427.4
     - -3,310.7
     - +3.7 (slow)
     - 0.099 (placer)
     -
     - 8,836
   * - 003
     - top
     - placement
     - -57.3
     - -544
     -
     - 0.100 (placer)
     -
     -
   * - 004
     - top
     - detailed route, on a trial abstract (estimate)
     - +58.8
     - 0
     - +4.9
     - 1 M2 edge
     - 0
     - 9,083
   * - 005
     - bank
     - sign-off, SIGNOFF PASS
     - +36.7
     - 0
     - +9.0
     - 0
     - 0
     - 1,052.7
   * - 006
     - top
     - detailed route and GDS; sign-off not finished (ir fails, drc unfinished)
     - +57.8
     - 0
     - +12.0
     - 1 M4 edge
     - 0
     - 9,002.9
   * - 007
     - top
     - sign-off, SIGNOFF PASS, on the widened grid
     - +51.0
     - 0
     - +11.8
     - 2 M4 edges
     - 0
     - 9,023.6
   * - flat (007)
     - both
     - flat timing of the routed levels after run 007 (``make flat-timing``)
     - +38.5
     - 0
     - +5.4
     -
     -
     -
   * - 008
     - bank
     - sign-off, SIGNOFF PASS, at 62% start utilization in the frozen outline
     - +34.7
     - 0
     - +8.2
     - 0
     - 0
     - 1,010.8
   * - 009
     - top
     - sign-off, SIGNOFF PASS, in the frozen outline with the 62% partitions
     - +68.0
     - 0
     - +12.8
     - 0
     - 0
     - 9,040.6
   * - flat (009)
     - both
     - flat timing of the routed levels of runs 008 and 009 (``make flat-timing``)
     - +29.7
     - 0
     - +10.6
     -
     -
     -
   * - 010
     - top
     - functional ECO 1 on the released top of run 009: 38 cells added, 84 nets rerouted, sign-off
       SIGNOFF PASS
     - +67.0
     - 0
     - +12.8
     - 0
     - 0
     - 9,044.1
   * - flat (010)
     - both
     - flat timing of run 008's partition and run 010's top (``make flat-timing``)
     - +29.7
     - 0
     - +10.6
     -
     -
     -
   * - 011
     - bank
     - power recovery on run 008's routed partition, sign-off SIGNOFF OPEN on the power goal alone
       (97.724 mW against 88.0)
     - +25.3
     - 0
     - +8.3
     - 0
     - 0
     - 985.1
   * - 011
     - top
     - run 010's top with the recovered partition, sign-off SIGNOFF OPEN through ``levels`` alone
     - +67.0
     - 0
     - +12.8
     - 0
     - 0
     - 9,044.1
   * - flat (011)
     - both
     - flat timing of run 011's partition and run 010's top (``make flat-timing``)
     - +19.3
     - 0
     - +9.2
     -
     -
     -
   * - 012
     - bank
     - partition revision B (SRAM clock gates) laid out by its own flow, sign-off SIGNOFF PASS
       (39.442 mW against 45.0)
     - +30.1
     - 0
     - +6.1
     - 0
     - 0
     - 1,055.2
   * - 012
     - top
     - run 010's top with the revision B partition, sign-off SIGNOFF FAIL on ``routing`` and open on
       ``lvs`` (24 shorts at the partition pins); ``drc`` did not finish
     - +67.0
     - 0
     - +12.8
     - 0
     - 0
     - 9,044.1
   * - flat (012)
     - both
     - flat timing of run 012's partition and run 010's top (``make flat-timing``)
     - +29.6
     - 0
     - +9.1
     -
     -
     -
   * - 013
     - top
     - run 010's top with its nets at the partitions routed again against revision B's abstract and
       ECO 1 made again on it, sign-off SIGNOFF PASS
     - +67.9
     - 0
     - +12.8
     - 0
     - 0
     - 9,044.1
   * - flat (013)
     - both
     - flat timing of run 012's partition and run 013's top (``make flat-timing``)
     - +29.6
     - 0
     - +9.1
     -
     -
     -
   * - 014
     - bank
     - revision B rebuilt in an empty build folder, the same views; sign-off SIGNOFF PASS whole and
       ``--release``
     - +30.1
     - 0
     - +6.1
     - 0
     - 0
     - 1,055.2
   * - 014
     - top
     - synthesized and laid out again from RTL with the port gates on both core resets, against
       revision B's abstract, sign-off SIGNOFF PASS
     - +46.7
     - 0
     - +11.3
     - 0
     - 0
     - 9,030.5
   * - 014
     - top
     - ECO 1 made on that top, sign-off SIGNOFF PASS whole, SIGNOFF PASS ``--release``
     - +30.6
     - 0
     - +11.3
     - 0
     - 0
     - 9,034.0
   * - flat (014)
     - both
     - flat timing of run 014's partition and top after ECO 1 (``make flat-timing``)
     - +25.5
     - 0
     - +9.1
     -
     -
     -
   * - 015
     - bank
     - revision B rebuilt in an empty build folder, unchanged; its abstract with its via cuts at the
       port edge; sign-off SIGNOFF PASS whole and ``--release``
     - +30.1
     - 0
     - +6.1
     - 0
     - 0
     - 1,055.2
   * - 015
     - top
     - laid out again against that abstract, sign-off SIGNOFF PASS; no via cut pair closer than the
       rule over the whole die (``make cut-spacing``)
     - +46.7
     - 0
     - +11.3
     - 0
     - 0
     - 9,030.5
   * - 015
     - top
     - ECO 1 made on that top, sign-off SIGNOFF PASS whole, SIGNOFF PASS ``--release``; no via cut pair
       closer than the rule
     - +30.6
     - 0
     - +11.3
     - 0
     - 0
     - 9,034.0
   * - flat (015)
     - both
     - flat timing of run 015's partition and top after ECO 1 (``make flat-timing``)
     - +25.5
     - 0
     - +9.1
     -
     -
     -

The clock budget table of the flat run is kept as *Clock budget* beside this table, generated by
``make clock-budget``, with the worst flat path of each class as *Flat paths* (``make flat-paths``)
and the clock arrivals on the apply loop and at the partition boundary as *Apply loop clocks*
(``make clock-analysis``). *Partition slack in sign-off run 012* keeps the partition's worst setup and
hold slack at the three corners from that run's report, written by ``make bank-slack-excerpt``, for
``make handoff-sdc-signoff``, since the report stays in the build folder.

*Clock budget*, *Flat paths* and *Apply loop clocks* were made on release 1.6's layouts, the top
after ECO 1 of run 015 with the revision B partition, and differ from release 1.5's by at most
0.5 ps in *Flat paths* and 1.6 ps in *Apply loop clocks*. *Partition slack in sign-off run 012* is the
table that ``make handoff-sdc-signoff`` compares with; the partition's runs 014 and 015 judged the same
layout and gave the same figures. ``release_1.1_clock_budget.rst`` keeps the clock budget table of release
1.1, made on the released top, with which ``make eco1-clock-budget`` compared release 1.2's top after
ECO 1. ``release_1.1_manifest.txt`` and ``release_1.2_manifest.txt`` are the hand-off manifests of
releases 1.1 and 1.2 (commit ded7c08), with which ``make released-check`` and ``make
release-1.2-check`` compared the rebuilt released tops. Those checks run at commit 16919ae, since the
top's RTL changed in release 1.5.
