# Louver-SRC

Louver-SRC is the scatter-reduce memory controller of a sparse-tensor accelerator. Eight tiles send
it updates over credit links on the west edge, a three-stage butterfly on an east-west spine steers
each update to the bank partition that owns its row, and each of the eight partitions files updates
into row-range bins and applies them to its 2,048 destination rows with INT32 or FP32 add, min or
max. Software loads and drains the rows over a 256-bit port on the east edge and controls the block
over AHB-Lite. It is built in ASAP7 at 1.2 GHz, with the partition `louver_bank` hardened once and
placed eight times around the top level `louver_src`, 96 SRAMs in all.

![Top level layout](doc/images/louver_src.png)

## Targets and results

Figures come from the layouts built at commit 4f29999 (the bank's flow inputs are unchanged since
commit c7390d0) and from the runs named in the last column, which `runs/` records. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with extracted parasitics and 5% derates. SRAM timing and
power rest on the macros' typical-only abstract views, so every figure that involves them is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz, setup and hold met | bank +36.7 ps / +9.0 ps, top +51.0 ps / +11.8 ps, flat across both levels +38.5 ps / +5.4 ps | bank and top sign-off, `make flat-timing` |
| Fabric clock | 600 MHz | met in the top's sign-off slack check | top sign-off |
| Modes | functional and scan shift at 100 MHz | both timed at every corner, shift setup +6.5 ns | top sign-off, flat run |
| Port budgets | ingress 460/420, load and drain 330/330, AHB 750/750 ps | in the constraints against the mean clock arrival, checked by sign-off's sdc check at both levels | bank sign-off, CI early runs |
| Insertion delay | at most 650 ps | 408.4 ps latest sink | `make clock-budget` |
| Skew | 60 ps in a partition, 120 ps across | 14.3 ps, 35.8 ps | `make clock-budget` |
| Partition clock pins | within 20 ps of each other | 215.5 to 219.2 ps, 3.7 ps apart | `make clock-budget` |
| Partition latency budget | 140 ps (slow), each instance within 15 ps | 135.9 to 143.6 ps | `make clock-budget` |
| Hold buffers | under 7% of cell area per level | bank 3.1%, top 3.5% | `make level-shares` |
| SLVT | at most 28% of cells per level | bank 6.4%, top 3.0% | `make level-shares` |
| Static IR drop | 3% per rail, 1% in a partition and 2% at the top | bank 0.98%; top VDD 1.81%, VSS 1.78%, with each partition's 97.9 mW | bank and top sign-off |
| Throughput | at least 0.6 updates per bank per cycle | 0.741 | testbench `workload` run |
| Ingress to bin write | at most 8 edges | 7 edges | own test `latency` |
| Utilization | partitions start at 62% | bank 59.4% placed, 60.2% routed | floorplan check, bank sign-off |
| Channels | at most 12 um | 12 um | floorplan check |
| Cells | 28,000 a partition, 35,000 at the top (plan) | 5,744 and 41,791 at synthesis | `make bank-synth top-synth` |
| Sign-off | SIGNOFF PASS at both levels | bank **SIGNOFF PASS**, top **SIGNOFF PASS** | runs 005 and 007 |

## Status

Both levels give **SIGNOFF PASS**: the bank partition (run 005) and the top (run 007), each in a
whole run of the sign-off command on its routed GDS.

Closed: the specification, protocol models, RTL and testbench; both levels synthesized, placed,
clocked, routed and merged to GDS at full size; both levels' whole sign-off runs; flat timing across
both levels in every mode, the clock budget table for all eight instances, the hold-buffer and SLVT
shares, the scan shift check of all 37 chains, the four-state reset check and the equivalence of each
level's final netlist with the RTL. Coverage is 99.4% of lines and 99.3% of branches. The RTL is
frozen (see the plan's section "RTL freeze").

Open, listed in `signoff/pending`: one own test stays in as a listed miss, since no legal reset shows
the fabric side's re-arm at the ports.

Known weaknesses: one mutant survives the sign-off testbench (extra reads of one destination SRAM,
which no port can see), and the own test `dest_reads` catches that fault from inside the block. Hold
margins are thin (bank +9.0 ps, top +11.8 ps, flat +5.4 ps). The IR drop leaves little margin at both
levels (bank 0.98% of its 1%, top 1.81% of its 2%), on SRAM power that adds the specified estimates
to the macros' own Liberty power. The top's DRC ran on a fifth of its windows, as sign-off draws
them. Global routing of the top leaves two M4 edges one track over capacity, which detailed routing
resolves.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It needs the installed sign-off command
`signoff`, which judges every level, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools, their versions and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

| Target | Result |
|---|---|
| `make bank-synth`, `make top-synth` | synthesized netlists and cell reports in `build/LEVEL/` |
| `make bank-place`, `make top-place` | placed databases, DEF and a slow-corner timing report |
| `make bank-final`, `make top-final` | routed databases, DEF and GDS in `build/LEVEL/final/` |
| `make bank-abstract` | the partition's LEF and a Liberty view per corner, for the top |
| `make bump-sources` | the top's IR-drop feed points under each bump pad, from the routed grid, into `signoff/louver_src.bumps.toml` |
| `make scan-check` | a shift through every scan chain of both levels |
| `make -C tests all` | the own tests (latency, apply rate, destination reads, four banks, four-state reset, self-checks) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, DEF, SDC by mode, flat timing reports, clock budget table) and their manifest in `build/handoff/` |
| `make handoff-check` | the hand-off views against the manifest and text views committed in `handoff/` (`make handoff-update` refreshes them) |
| `make ci` | everything CI runs, ending with `N passed, N failed` |
| `make signoff` | both levels rebuilt to GDS, the partition's and then the top's whole sign-off run, and the own checks (outside CI) |
| `signoff run signoff/louver_bank.toml` | the partition's sign-off alone; then the same for `louver_src` |

`build/` holds every result and is rebuilt from the committed files. Stages rerun when the content of
their inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with sizes, pipeline, clocks and power.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, enough to verify from.
- [doc/floorplan.rst](doc/floorplan.rst): the top's outline, partitions, pins and power grid.
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests.
- [doc/models.rst](doc/models.rst): the Murphi models and what they found.
- [doc/handoff.rst](doc/handoff.rst): integration notes for the hand-off, with [handoff/](handoff/) holding its text views.
- [tb/README.rst](tb/README.rst): the testbench's test plan.
- [runs/](runs/): the run table and a record of each run that decided something.
