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

This table gives the figures of release 1.6, which the hand-off carries: partition revision B, which
gates each SRAM clock pin with its SRAM's enable, and the top, laid out from RTL whose port
handshakes wait for both core resets, against revision B's abstract with its via cuts at the port
edge, as laid out and after ECO 1. Figures come from the layouts of commit 001668c and from the
runs named in the last column, which `runs/` records (run 015 for release 1.6). Setup is at the slow corner (SS, 0.63 V, 100 C) and hold
at the fast one, with extracted parasitics and 5% derates. SRAM timing and power rest on the macros'
typical-only abstract views, so every figure that involves them is an estimate. The figures of
releases 1.0 to 1.4 are in their sections under *Releases*; release 1.5's equal these but for the
cut spacing (run 014).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz, setup and hold met | bank +30.1 ps / +6.1 ps, top after ECO 1 +30.6 ps / +11.3 ps, top +46.7 ps / +11.3 ps, flat across both levels +25.5 ps / +9.1 ps | run 015, `make flat-timing` |
| Fabric clock | 600 MHz | met in the tops' sign-off slack checks | run 015 |
| Modes | functional and scan shift at 100 MHz | both timed at every corner, shift setup +6.6 ns | run 015, `make flat-timing` |
| Port budgets | ingress 460/420, load and drain 330/330, AHB 750/750 ps | in the constraints against the mean clock arrival, checked by sign-off's sdc check at both levels | run 015 |
| Partition latency budget | in the partition's constraints, each instance within 15 ps | 140 ps slow and 83 ps fast; instances +6.3 to +12.2 ps and +1.8 to +5.9 ps off it | `make clock-budget` |
| Insertion delay | at most 650 ps | 370.5 ps latest sink, as the midpoint of its early and late arrivals | `make clock-budget` |
| Skew | 60 ps in a partition, 120 ps across | 15.1 ps, 25.6 ps | `make clock-budget` |
| Partition clock pins | within 20 ps of each other | 206.6 to 211.0 ps, 4.4 ps apart | `make clock-budget` |
| Hold buffers | under 7% of cell area per level | bank 2.62%, top 3.68% | `make level-shares` |
| SLVT | at most 28% of cells per level | bank 11.92%, top 2.24% | `make level-shares` |
| Power | partition at most 45.0 mW (release 1.4) | partition 39.442 mW; top after ECO 1 354.0 mW, top 354.0 mW | run 015 |
| Static IR drop | 3% per rail, 1% in a partition and 2% at the top | bank 0.24% (VDD), 0.27% (VSS); top after ECO 1 1.37% (VDD), 1.27% (VSS); top 1.37%, 1.27% | run 015 |
| Throughput | at least 0.6 updates per bank per cycle | 0.736 | testbench `workload` run |
| Apply rate | each bank applies one update per cycle | one a cycle in general (504 updates in 504 cycles with two rows alternating); 0.504 a cycle for back-to-back FP32 adds to one row, **missed** (listed): such an add waits a cycle for the two-cycle adder | own test `apply_rate_fp32_row` |
| Ingress to bin write | at most 8 edges | 7 edges | own test `latency` |
| Core reset of one cycle | from zero credits, 8 credits from the cycle after the fifth edge after the release, no flit or beat taken after the assertion | 8 credits a port at edges 6 to 13, no load or drain beat moved, no partition pin register set, for a reset released just ahead of the edge after its assertion | own test `short_core_reset` |
| Utilization | partitions start at 62% | bank 62.0% at start (5,788 um2 synthesized over 9,341 um2 of core), 65.5% placed | floorplan check |
| Outline | frozen at RTL freeze: bank at most 9,400 um2, top 201,200 um2 | bank 9,340.5 um2 (pins, pin order and outline of release 1.2), top 511.434 x 393.390 um (201,193 um2 bounding box) | sign-off goals and frozen check, run 015 |
| Channels | at most 12 um | 12 um | floorplan check |
| Cells | about 6,000 a partition (corrected), 35,000 at the top (plan) | 5,656 and 41,335 at synthesis | `make bank-b-synth top-synth` |
| Via cut spacing | the kit's rules: V4 and V5 33 nm, V6 and V7 45 nm, V8 and V9 57 nm, V1 to V3 18 nm aligned | no pair closer on the partition or on either top, every cut of V1 to V9 measured over the whole die (16,726,198 cuts on the top after ECO 1); the wider spacings of V1 to V3 for unaligned cuts not measured | own check `make cut-spacing`, run 015 |
| Sign-off | SIGNOFF PASS at every level | bank **SIGNOFF PASS** whole and `--release`; top after ECO 1 **SIGNOFF PASS** whole, **SIGNOFF PASS** `--release`; top **SIGNOFF PASS** whole | run 015 |

## Status

Release 1.6 is **signed off at every level** (run 015). The top is synthesized and laid out from
the RTL, whose port handshakes wait for both core resets, against partition revision B's abstract,
which carries the partition's via cuts along its port edge, and ECO 1 is made on that layout by its
own script. The partition is revision B, which rebuilds to release 1.4's views. The partition gives
**SIGNOFF PASS** in its whole run and its `--release` run (30 passed each), the top after ECO 1 in
its whole run (31 passed) and its `--release` run (32 passed), and the top as laid out in its whole
run (29 passed). The own check `cut-spacing` finds no via cut closer to another than the kit's rule
on the partition or on either top, over the whole die. Releases 1.0 to 1.5 were signed off at every
level, but for release 1.3 (runs 008 to 014).

Closed: the specification, protocol models, RTL and testbench; partition revision B in the RTL and
laid out by the partition's own flow in the released outline, pins and pin order; both levels
synthesized, placed, clocked, routed and merged to GDS at full size, the top against revision B's
abstract; the whole sign-off runs of every level; the partition's power target of 45.0 mW (39.442
mW); the partition's clock latency budget in its constraints; flat timing across both levels in
every mode, the clock budget table for all eight instances (42 targets met), the hold-buffer and
SLVT shares, the spacing of every via cut of each level's GDS over the whole die, the scan shift check of all 37 chains with the SRAM clock edges counted in every
partition, the four-state reset check with every SRAM clock pin known, and the equivalence of each
level's final netlist with the RTL. Coverage is 99.6% of lines and 99.1% of branches at the top. The
hand-off views stand in `handoff/` with their manifest, among them the abstract and timing views of
`louver_src` itself, checked against flat timing within 5 ps at every port and corner (`make
handoff-model-check`), and the partition's SDCs resolved for each mode and corner. The RTL is frozen
(see the plan's section "RTL freeze"), with three changes after the freeze, for review case S5, for
partition revision B and for the port gates on both core resets, and the functional change of ECO 1
stands as patches in `eco/` that a copy of the sources takes.

Open, listed in `signoff/pending`: the apply rate of back-to-back FP32 adds to one row, 0.504
updates a cycle against the specified one (own test `apply_rate_fp32_row`, a miss of the
specification's figure), one own test that stays in as a listed miss, since no legal reset
shows the fabric side's re-arm at the ports, and a tool row for the cut spacing rules of sign-off's
drc, which reads a sample of a large die's windows (416 of the top's 2,080) and is reported to miss
some gaps between cuts at short edges: its runs passed the layouts of commit 0140272, which held 12
V4 cuts 30 nm apart at a partition edge, and the own check `cut-spacing` stands in for those rules.
Not run in 1.6: `make signoff` as one command from a clean checkout (each of its steps was run on
its own in an empty build folder), and sign-off's drc on other windows of the released top. The
top after ECO 1 also passed sign-off's drc on the 416 windows that `--seed 2` draws, which are reported to cover
the first of the 12 places. The released tops
of releases 1.1 and 1.2 no longer rebuild at the head, whose top RTL changed; their checks run at
commit 16919ae (see Building and testing). CI passed on a clean clone of commit 648af83 (75 passed, 2 listed as `signoff/pending` lists them, 42 minutes).

The ECO's testbench run `supersteps_clear` pairs each clearing write with a read at the same timing
to find the writes that meet a release. This rests on a read and a write of like timing being taken
in the same core cycle. That follows from the interface's rule for the core cycle that takes a
transfer (*Louver-SRC interface*, AHB-Lite slave), and the own test `supersteps_clear_release`
confirms it at the register for each pair. A clear in the first cycle after a core reset can't be
told from no clear at the ports, since the register reads 0 either way.

Known weaknesses: sign-off's mutant draw on the partition leaves five survivors (run 012). Two can't
be shown at the ports with a legal input (an operation code that the register never accepts, and a
swap of the bin sets that needs a threshold of 0). A third (the partition's `bank_empty`) is hidden
at the ports by the link credits and is caught by the own test `bank_empty`. A fourth is a
destination SRAM that reads with every apply read; the own test `dest_reads` counts each partition's
reads at the macro pins and fails on that fault in every partition and in one partition alone
(`dest_reads_one_bank`), but the mutant itself was not run through it. The fifth is a bin SRAM gate
whose test enable is stuck at 1, so it passes every edge to an idle SRAM: sign-off's mutant runs
leave assertions out, the ports can't show it, and the wrappers' edge checks, which fail on such an
edge, are shown failing on a forced-high enable (`edge_check_selftest`) but were not run on this
mutant. The tops' draw leaves one survivor, an extra read of destination SRAM 5 in `u_bank3` only; the own test `dest_reads_one_bank` makes that same fault in a copy and fails on it, on bank 3 alone. The edge checks also fire in the four-state `xprop` run at the first two core
edges, while the SRAM enables are still unknown before reset acts, and `xprop` passes on its own
verdict line (*Louver-SRC testbench*, Known limits). The RTL instantiates each SRAM gate as an ICGx4,
and the layout's timing repair took all 20 to ICGx8DC, the same function; sign-off's RTL and
equivalence checks pass on it. The tree balances the gates' clock pins, not the SRAM pins as the
plan's fix of review case B1 first had it; the SRAM pins land +5.5 ps (slow) and +6.9 ps (fast)
after the flops' mean (*Clocking*, section Partition revision B). Hold margins are thin (bank
+6.1 ps, top after ECO 1 +11.3 ps, flat +9.1 ps). The top's worst setup path after ECO 1 is the
ECO's clear of `SUPERSTEPS` (+30.6 ps in sign-off, +25.5 ps flat). The tops' DRC ran on a fifth of their windows, as
sign-off draws them; outside them only the spacing of the via cuts is checked, by the own check
`cut-spacing`. The partition's abstract leaves out a pin's own V5 cut inside the pin's pocket,
since with it the router finds no way into six pins, so the router does not see that cut; the own
check measures every top via against it. Metastability of the reset synchronizers and of the register handshake is not
simulated, so the interface's wait states and the core cycle that takes a transfer are figures of
simulation. The two response flops of the AHB-Lite slave have no reset, so `ahb_hresp` is unknown
until the second fabric clock edge after power-up.

## Releases

A release is named by its commit. Its layouts are rebuilt from the committed files by `make`.

| Release | Commit | What changed | Sign-off runs it rests on |
|---|---|---|---|
| 1.0 | bac5acd | Both levels signed off in the frozen outline, with the hand-off views | Whole and `--release` runs of both levels on the layouts of commit 26c8719: runs 008 (bank) and 009 (top) |
| 1.1 | 89c7b0e | Abstract and timing views of `louver_src` with their check against flat timing, the partition's SDC resolved for every mode and corner, corrected flat reports, and the interface's rules that the testbench had taken from the plan | The runs of 1.0 (runs 008 and 009, on the layouts of commit 26c8719), since no file that sign-off reads has changed |
| 1.2 | ded7c08 | Functional ECO 1: a write clears `SUPERSTEPS`. 38 cells added to the released top's routed database, 84 nets rerouted, nothing else moved; the hand-off carries the top after the ECO | Whole and `--release` runs of `signoff/louver_src_eco1.toml` on the ECO's layout (run 010), with the partition's run 008, repeated on the rebuilt partition with the same figures |
| 1.3 (not signed off) | ed06cfe | Power recovery in the partition by implementation: SRAM clock buffers, downsizing and threshold swaps on its routed database, the interface frozen; the hand-off renewed from it. The power goal of 88.0 mW is missed (97.724 mW) | The partition's whole run, SIGNOFF OPEN, and `--release` run, SIGNOFF FAIL on the goal; both tops' whole runs, SIGNOFF OPEN through `levels` alone (run 011) |
| 1.4 | 7522d50 | Partition revision B: a clock gate on each of the 20 SRAM clock pins, on the SRAM's enable with `scan_en` as test enable (an RTL change after freeze, on run 011's record), laid out by the partition's own flow in the released outline, pins and pin order; the tops' nets at the partitions routed again against its abstract, and ECO 1 made again on that top; the hand-off renewed from it | The partition's whole and `--release` runs, SIGNOFF PASS (run 012); the top after ECO 1's whole and `--release` runs and the released top's whole run, SIGNOFF PASS (run 013) |
| 1.5 | c86a8d8 | The top's port handshakes gated by both core resets (a change after freeze for a fault of one-cycle core resets), with the constraint's reason mended and a test of a one-cycle reset; the top synthesized and laid out again against partition revision B's abstract, and ECO 1 made on it; the apply rate of FP32 adds to one row listed as a miss; the interface's corrections; the hand-off renewed | The partition's whole and `--release` runs, SIGNOFF PASS; the top after ECO 1's whole run, SIGNOFF PASS, and its `--release` run, **SIGNOFF PASS**; the top's whole run, **SIGNOFF PASS** (run 014) |
| 1.6 | 711212e | The partition's abstract carries its via cuts along the port edge, and both tops are laid out again against it, ECO 1 included, after 12 top V4 cuts stood 30 nm from partition cuts (33 nm is the rule); an own check of the spacing of every via cut over the whole die; the hand-off renewed | The partition's whole and `--release` runs, SIGNOFF PASS; the top after ECO 1's whole run, SIGNOFF PASS, and its `--release` run, **SIGNOFF PASS**; the top's whole run, **SIGNOFF PASS**; `make cut-spacing`, no pair closer than the rule (run 015) |

Release 1.1 changes no RTL, constraint, testbench or layout script. The input checksums that the
sign-off command recorded in runs 008 and 009 were compared with the files of the 1.1 commit: every
committed input (RTL, testbench, models, constraints and design files) is unchanged, and the rebuilt
layouts differ from the recorded ones only in the GDS files' time stamps (the hand-off manifest's
date-free checksums agree). The whole and `--release` runs of 1.0 therefore stand for 1.1. The
files of ECO 1 (`eco/`, `flow/eco/`, `mk/eco.mk` and the ECO's sign-off configuration) are in the 1.1
commit as work towards the next release and are not part of it.

In 1.1 the closed items are those of 1.0 and the new hand-off views and checks above. Open, listed
in `signoff/pending`: the own test `tests-rearm_fabric` (a listed miss) and one of the twelve
figures of the resolved partition SDCs against sign-off run 008 (`flow-handoff-sdc-signoff`, 1.13 ps
against the 1 ps allowed, outside CI). Neither is a sign-off check, so no release bar rests on them.

### Releases 1.0 and 1.1

This table gives the figures of releases 1.0 and 1.1. Figures come from the layouts of commit 98754f9, which rebuilds those of commit 26c8719 unchanged
(the commits between change the flow only in a comment), and from the runs named in the last column,
which `runs/` records. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with
extracted parasitics and 5% derates. SRAM timing and power rest on the macros' typical-only abstract
views, so every figure that involves them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz, setup and hold met | bank +34.7 ps / +8.2 ps, top +68.0 ps / +12.8 ps, flat across both levels +29.7 ps / +10.6 ps | runs 008 and 009, `make flat-timing` |
| Fabric clock | 600 MHz | met in the top's sign-off slack check | run 009 |
| Modes | functional and scan shift at 100 MHz | both timed at every corner, shift setup +6.5 ns | run 009, `make flat-timing` |
| Port budgets | ingress 460/420, load and drain 330/330, AHB 750/750 ps | in the constraints against the mean clock arrival, checked by sign-off's sdc check at both levels | runs 008 and 009 |
| Partition latency budget | in the partition's constraints, each instance within 15 ps | 140 ps slow and 83 ps fast; instances +2.2 to +8.3 ps and +1.2 to +5.3 ps off it | `make clock-budget` |
| Insertion delay | at most 650 ps | 371.3 ps latest sink, as the midpoint of its early and late arrivals | `make clock-budget` |
| Skew | 60 ps in a partition, 120 ps across | 15.9 ps, 26.1 ps | `make clock-budget` |
| Partition clock pins | within 20 ps of each other | 210.6 to 215.5 ps, 4.9 ps apart | `make clock-budget` |
| Hold buffers | under 7% of cell area per level | bank 2.2%, top 3.7% | `make level-shares` |
| SLVT | at most 28% of cells per level | bank 10.0%, top 2.3% | `make level-shares` |
| Static IR drop | 3% per rail, 1% in a partition and 2% at the top | bank 0.95% (VDD), 0.64% (VSS); top VDD 1.96%, VSS 1.85%, with each partition at the 97.8 mW of its own run | runs 008 and 009 |
| Throughput | at least 0.6 updates per bank per cycle | 0.736 | testbench `workload` run |
| Ingress to bin write | at most 8 edges | 7 edges | own test `latency` |
| Utilization | partitions start at 62% | bank 61.9% at start (5,780 um2 over 9,341 um2), 65.2% placed | floorplan check, run 008 |
| Outline | frozen at RTL freeze: bank at most 9,400 um2, top 201,200 um2 | bank 9,340.5 um2, top 511.434 x 393.390 um (201,193 um2 bounding box) | sign-off goals, runs 008 and 009 |
| Channels | at most 12 um | 12 um | floorplan check |
| Cells | about 6,000 a partition (corrected), 35,000 at the top (plan) | 5,659 and 41,216 at synthesis | `make bank-synth top-synth` |
| Sign-off | SIGNOFF PASS at both levels | bank **SIGNOFF PASS**, top **SIGNOFF PASS** | runs 008 and 009 |

### Release 1.2: functional ECO 1

From release 1.2 a write to `SUPERSTEPS` clears it, and a clearing write that meets a superstep's
release keeps that release (the interface, section Clearing SUPERSTEPS, and review row E1). The
change is made as an ECO: `eco/eco1/` holds the RTL patch to `cfg_regs` and the testbench's patch,
`make eco1-sources` applies them to a copy under `build/eco1/src`, and rtl/ and the testbench stay
as released. `make eco1-layout` changes a copy of the released top's routed database, and run 010
records how its cells were derived and placed. The hand-off carries the top after the ECO. The
figures below come from the ECO's layout as `flow/eco/eco1.tcl` builds it since commit 7839390, on the
released layouts of commit 98754f9, and from the runs named beside them.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells added | at most 44, from a plan of 38 | 38 | run 010, sign-off goals |
| Cells moved or removed | 0 | 0 moved, 0 removed, 0 resized | run 010, sign-off frozen check |
| Nets rerouted | at most 96, from a plan of 84 | 84 | run 010, sign-off goals |
| Kept from the released top | pins, pin order, outline, clock tree, placement | all kept | run 010, sign-off frozen check |
| Core clock | setup and hold met | top +67.0 ps / +12.8 ps (released: +68.0 / +12.8 ps), flat +29.7 / +10.6 ps | run 010, `make flat-timing` |
| Clock budget | within 1 ps of release 1.1's table | worst difference 0.10 ps over 367 figures, all 42 targets met | `make eco1-clock-budget` |
| Static IR drop | 2% at the top | VDD 1.96%, VSS 1.85% | run 010 |
| Hold buffers, SLVT | under 7%, at most 28% | top 3.72%, 2.26% (unchanged) | `make level-shares` |
| Scan | every chain shifts | 33 top chains, 813 shift cycles, on the ECO's routed netlist | `make eco1-scan` |
| Four-state reset check | no unknown control output | pass on the patched copy | `make -C tests SOURCES=build/eco1/src xprop` |
| Equivalence | the ECO's netlist equals the patched RTL | 1,164 points equivalent; sign-off's equiv and rtl checks pass | `make eco1-equiv`, run 010 |
| Testbench on the patched copy | every run passes | 12 runs, bench 16 of 16 items; mutants pass; the fault where the clear drops the release is caught | run 010 |
| Released top | still rebuilt as released | DEF, GDS, netlist and parasitics equal to 1.1's manifest | `make released-check` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** whole, **SIGNOFF PASS** `--release` | run 010 |

In 1.2 the closed items are those of 1.1 and every row above. Open, listed in `signoff/pending`, are
the two items of 1.1, `tests-rearm_fabric` and `flow-handoff-sdc-signoff`; neither is a sign-off
check, so no release bar rests on them.

### Release 1.3: power recovery in the partition

Release 1.3 asked for the partition's sign-off power at 88.0 mW or less, 10% under release 1.2, by
implementation alone, with the top after ECO 1 re-signed on its released layout. It is **not met**,
and the partition is **not signed off**: its power goal stays open in `signoff/pending`. The twelve
SRAMs take 94.13 mW of the partition's 97.84 mW, 66.13 mW of it the Liberty energy of their clock
pins on every edge and 28.0 mW the specified estimates, so no change to the other 3.71 mW can reach
88.0 mW. Gating the SRAM clocks with their own enables would bring the partition to about 39 mW, but
it changes what drives the SRAM clock pins, which sign-off's RTL check compares with the RTL, so it
waits for an RTL change. Run 011 records the breakdown, three trials judged by `make
bank-quick-power`, and why the first was not used: clock gates chosen by synthesis from the
workload's activity gained 0.06 mW and lengthened the partition's tree by 24 ps, past its latency
budget.

The release partition is the released one after `make bank-recovered`, a scripted stage on its
routed database: smaller SRAM clock buffers and smaller or higher-threshold logic cells where slack
allows, with only the changed cells legalized and their nets routed again. Pins, pin order and
outline are those of release 1.2 (sign-off's frozen check). The tops keep their routed layouts;
`make top-merges` merges each with the new partition's GDS, and the hand-off carries it.

| Power | Release 1.2 | Release 1.3 | Runs |
|---|---|---|---|
| Partition | 97.837 mW | 97.724 mW (-0.12%) | runs 008 and 011 |
| SRAMs with their estimates | 94.132 mW | 94.132 mW | `make power-breakdown` on both runs |
| Flops | 1.394 mW | 1.388 mW | same |
| Other logic | 1.304 mW | 1.267 mW | same |
| Clock tree | 0.956 mW | 0.887 mW | same |
| Top after ECO 1 | 821.318 mW | 820.412 mW (-0.11%) | runs 010 and 011 |
| Released top | 821.318 mW | 820.412 mW (-0.11%) | runs 009 and 011 |

| Target | Goal | Measured | Run |
|---|---|---|---|
| Partition power | at most 88.0 mW | 97.724 mW, **missed** (listed) | run 011 |
| Partition interface | pins, pin order and outline of 1.2 | unchanged | run 011, frozen check |
| Partition timing | setup and hold met | +25.3 ps / +8.3 ps (1.2: +34.7 / +8.2 ps) | run 011 |
| Static IR drop | 1% in the partition, 2% at the top | partition VDD 0.90%, VSS 0.64% (1.2: 0.95%, 0.64%); top after ECO 1 and released top 1.96%, 1.85% (1.2: 1.96%, 1.85%) | run 011 |
| Latency budget | each instance within 15 ps of 140 ps slow and 83 ps fast | 0.0 to +4.7 ps and -1.2 to +1.6 ps off; all 42 targets met | `make clock-budget` |
| Insertion delay, skew | at most 650 ps; 60 ps in a partition, 120 ps across | latest sink 371.3 ps; 16.4 ps, 26.1 ps | `make clock-budget`, run 011 |
| Flat timing | met in both modes | +19.3 ps setup, +9.2 ps hold (1.2: +29.7 / +10.6 ps) | `make flat-timing` |
| Hold buffers, SLVT | under 7%, at most 28% | bank 2.22%, 5.63% (1.2: 2.2%, 10.0%); top 3.72%, 2.26% | `make level-shares` |
| Equivalence, coverage, mutants | as released | sign-off's equiv and rtl pass; 99.4% lines, 99.3% branches, mutants 93.3% | run 011 |
| Hand-off | renewed from the new partition | partition GDS, LEF, Liberty, SPEF and resolved SDCs, the top's views within 0.78 ps of flat timing, manifest | `make handoff`, `make handoff-check`, `make handoff-model-check` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN** whole, power goal open; `--release` SIGNOFF FAIL, 29 passed, the power goal failed | run 011 |
| Top after ECO 1 | SIGNOFF PASS | **SIGNOFF OPEN** whole, 30 passed, open only on `levels` (the partition's run is OPEN); +67.0 / +12.8 ps, frozen against the released top. No `--release` run, which can't pass while the partition is open | run 011 |
| Released top | SIGNOFF PASS | **SIGNOFF OPEN** whole, 28 passed, open only on `levels`; +68.0 / +12.8 ps | run 011 |
| Release 1.2 | still rebuilt as released | the top after ECO 1 equal to 1.2's manifest | `make release-1.2-check` |

In 1.3 the closed items are every row above but the power target and the verdicts that rest on it,
the partition's and, through `levels`, both tops'. Open, listed in `signoff/pending`: the
partition's power goal, with its best figure and cause, and the own test `tests-rearm_fabric`. Not
run: the `--release` runs of both tops, which fail on any open item. `make signoff` builds the ECO's
patched sources and synthesis before its run. The resolved partition SDCs now agree with the partition's
sign-off run within 1 ps in all 12 cases, so `flow-handoff-sdc-signoff` left the list.

### Release 1.4: SRAM clock gating in the partition (revision B)

Release 1.4 gates each SRAM clock pin in the partition with the SRAM's own enable (*Louver-SRC
implementation plan*, section Partition revision B; review rows B1 and B2). Only the SRAM wrappers,
the path that brings `scan_en` to them and the new gate wrapper changed; the released five files stay
in `rtl/revision_a/`, from which the released partition is still built, so the top's synthesized
netlists are byte for byte those of release 1.3 and both tops keep their placement and clock
trees; their nets at the partitions are routed again against revision B's abstract (run 013). Revision B is built from `rtl/` by `make bank-b`, and sign-off, the tops' GDS merges, flat
timing and the hand-off read it. Runs 012 and 013 record the figures below, the failures met and
their fixes.

| Power | Release 1.3 | Release 1.4 | Runs |
|---|---|---|---|
| Partition | 97.724 mW | 39.442 mW (-59.6%) | runs 011 and 012 |
| SRAMs with their estimates | 94.132 mW | 35.667 mW | `make power-breakdown` on both runs |
| Flops | 1.388 mW | 1.421 mW | same |
| Other logic | 1.267 mW | 1.647 mW | same |
| Clock tree | 0.887 mW | 0.607 mW | same |
| Clock gates (the 20 SRAM gates) | 0.013 mW (none) | 0.100 mW (0.088 mW) | same |
| Top after ECO 1 | 820.412 mW | 354.1 mW (-56.8%), 315.5 mW of it in the eight partitions | runs 011 and 013 |
| Released top | 820.412 mW | 354.1 mW (-56.8%) | runs 011 and 013 |
| Static IR drop, partition (VDD, VSS) | 0.90%, 0.64% | 0.24%, 0.27% | runs 011 and 012 |
| Static IR drop, tops (VDD, VSS) | 1.96%, 1.85% | 1.41%, 1.30% (top after ECO 1 and released top) | runs 011 and 013 |

| Target | Goal | Measured | Run |
|---|---|---|---|
| Partition power | at most 45.0 mW | 39.442 mW, **met** | run 012 |
| Partition interface | pins, pin order and outline of release 1.2 | unchanged (frozen check against the released partition rebuilt in `build/louver_bank`) | run 012 |
| Clock tree before routing | SRAM pins' arrivals, hold into the SRAM pins and skew read and committed | SRAM pins +8.7 / +10.0 ps after the flops' mean, skew 18.5 / 17.8 ps, hold into `ren_in`, `wmask_in`, `ce_in` 23.6, 34.9, 21.4 ps, setup into the gate enables at least 178.0 ps | `make bank-b-cts`, run 012 |
| Gates at the pins | each gate at its SRAM clock pin, nothing between | 20 gates placed at their pins, no buffer found after any gate | `make bank-b-cts` |
| Partition timing | setup and hold met | +30.1 ps / +6.1 ps (1.3: +25.3 / +8.3 ps) | run 012 |
| Latency budget | each instance within 15 ps of 140 ps slow and 83 ps fast | +6.4 to +12.4 ps and +1.9 to +6.1 ps off, on the re-routed top; all 42 targets met | `make clock-budget` |
| Flat timing | met in both modes at the slow and fast corners | +29.6 ps setup, +9.1 ps hold (1.3: +19.3 / +9.2 ps) | `make flat-timing` |
| Hold buffers, SLVT | under 7%, at most 28% | bank 2.62%, 11.92%; top 3.72%, 2.26% | `make level-shares` |
| Scan | every chain shifts, every SRAM clock edge counted | 4 partition chains and 33 top chains; 20 SRAM pins with an edge every shift cycle in each of the 8 partitions; fails with the test enable tied low | `make scan-check-b scan-check-b-spoiled bank-b-scan` |
| Edge checks | fail once on a forced-high gate enable | fail as they should | `make -C tests edge_check_selftest` |
| Four-state check | every SRAM clock pin known after reset | 160 pins known in every checked half cycle | `make -C tests xprop` |
| Equivalence, coverage, mutants | on the new RTL | sign-off's equiv and rtl pass; 99.4% lines, 99.3% branches; mutants 86.7% and 95.0% (five survivors, listed above) | run 012 |
| Hand-off | renewed from revision B | partition GDS, LEF, Liberty per corner, SPEF and resolved SDCs from revision B; the top's views within 5 ps of flat timing; resolved SDCs within 1 ps of sign-off run 012 in all 12 cases (`make handoff-sdc-signoff`); manifest; every level in it signed off | `make handoff`, `make handoff-check`, `make handoff-model-check` |
| Partition sign-off | SIGNOFF PASS whole and `--release` | **SIGNOFF PASS** whole (29 passed), **SIGNOFF PASS** `--release` (30 passed) | run 012 |
| Tops at the partition pins | routed against revision B's abstract | 1,214 nets with a wire inside a partition outline routed again, no cell or other wire changed; router and sign-off `routing` 0 violations, `lvs` 0 shorts | `make top-b`, run 013 |
| Top after ECO 1 | SIGNOFF PASS whole and `--release` | **SIGNOFF PASS** whole (31 passed) and `--release` (32 passed); +67.9 / +12.8 ps, frozen against the re-routed top (0 cells moved, 84 nets rerouted) | run 013 |
| Released top | SIGNOFF PASS whole | **SIGNOFF PASS** whole (29 passed); +67.0 / +12.8 ps | run 013 |
| Releases 1.2 and 1.3 | still rebuilt from their commits | the released top and the top after ECO 1 rebuilt at the head equal to the manifests of releases 1.1 and 1.2 (in CI; the 1.2 and 1.3 commits themselves were not checked out and rebuilt this release) | `make released-check release-1.2-check` |

Retired in 1.4: `bank-recovered-scan`, which shifted the chains of release 1.3's recovered partition; sign-off and the hand-off no longer read that partition, and `bank-b-scan` shifts revision B's chains on its routed netlist in its place. `make bank-recovered` still builds release 1.3's partition from the released one, but neither CI nor `make signoff` runs it. The checks whose inputs are unchanged stay: `released-check` and `release-1.2-check` compare the rebuilt released top and top after ECO 1 with the manifests of releases 1.1 and 1.2 (in CI), and `eco1-clock-budget` compares the top after ECO 1, timed with the released partition, with release 1.1's clock budget table.

### Release 1.5: port gates on both core resets, the top laid out again

A core reset may last one cycle and be released anywhere against the clock. Released just ahead of
the edge after its assertion, it leaves the synchronizer's output low for two edges, and the spine
reset two flops behind it then resets the spine's registers only at the third and fourth. The port
handshakes were gated by the synchronizer's output alone, so between the second and third edge
they were open over the old state: every port that owed credits gave one three edges early, and a
load or drain beat could move. The RTL gates them with both resets, and the partitions, which
register their reset pin once, were found to meet the spine's reset in every case (run 014). The
top is synthesized and laid out again from that RTL against partition revision B's abstract, so the
re-route of release 1.4 is no longer needed, and ECO 1 is made on it by its own script. The
partition is unchanged. The figures of release 1.5 equal those of the table at the top, which are
release 1.6's, but for the cut spacing: both tops of release 1.5 hold 12 pairs of V4 cuts 30 nm
apart, against the kit's 33 nm, which its sign-off runs passed (see release 1.6). Run 014 compares
its figures with release 1.4's.

| Target | Goal | Measured | Run |
|---|---|---|---|
| One-cycle core reset | 8 credits a port from the cycle after the fifth edge, no beat taken | met; on the released gate every port's credit is high at the third edge, `ld_in_ready` and `ld_out_valid` open with no transfer, and the ports' assertions fail | own test `short_core_reset`, `short_core_reset_selfcheck` |
| Reset release at the three outputs | every exception with a true reason | the setup false path from the synchronizer kept with a reason that holds for every reset length; the spine reset's path through the gate timed, +134.5 ps to +186.2 ps at the slow corner | run 014 |
| Top layout | routed clean against revision B's abstract | 0 overflow, 0 router violations, sign-off `routing` and `lvs` pass (0 violations, 0 of 52,827 signal nets open) | run 014 |
| ECO 1 | as in release 1.2 | 38 cells added, 0 moved, 84 nets rerouted; frozen against the new top | run 014 |
| Partition | unchanged | its abstract and timing views rebuilt equal to release 1.4's; whole and `--release` runs SIGNOFF PASS with run 012's figures | run 014 |
| Hand-off | renewed | the top's timing views within 0.75 ps of flat timing; resolved partition SDCs within 1 ps of its sign-off run in all 12 cases | `make handoff-check handoff-model-check handoff-sdc-check handoff-sdc-signoff` |
| Apply rate | one update a bank and cycle | 0.504 a cycle for back-to-back FP32 adds to one row, **missed** and listed | own test `apply_rate_fp32_row` |

Left CI in 1.5, and kept in `mk/retired/` to run at commit 16919ae: `released-check`,
`release-1.2-check`, `eco1-released-layout` and `eco1-clock-budget`, which rebuild the released tops,
and `top-b`, the re-route of release 1.4. `eco1-selftest` keeps the ECO's check of its supply pins in
CI.

### Release 1.6: via cuts at the partition edge

The partition's LEF abstract is closed but for a window along its port edge, where its wires, the
metal of its vias and its cells stand shape by shape. Its via cuts were not in it, so the top's
router placed 12 V4 cuts 30 nm from the partition's own V4 cuts at the port edge of `u_bank6`,
against the kit's 33 nm, in both tops of release 1.5. Sign-off's drc, which reads a fifth of the
top's windows, passed them. The abstract now carries every via cut of the partition in the window,
but a pin's own V5 cut in its pocket, and both tops are laid out again against it, ECO 1 made again
on the top. The partition is unchanged. An own check measures the spacing of every via cut of each
merged GDS over the whole die and stands in for sign-off's cut spacing rules, which
`signoff/pending` lists as a tool row. Every sign-off figure of both tops equals release 1.5's. The
check was not run on the layouts of releases 1.0 to 1.4, whose tops were also routed against
abstracts without the cuts.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Via cut spacing | the kit's rules over the whole die | 0 pairs closer on the partition, the top and the top after ECO 1 (12 pairs at 30 nm on V4 in both tops of 0140272) | `make cut-spacing`, run 015 |
| The check on bad inputs | fails on each | fails on cuts 30 nm apart edge to edge, 20 nm by 20 nm corner to corner, overlapping or not rectangular, and on a missing or cut-off file; passes at 33 nm | `make cut-spacing-selftest` |
| Top layout | routed clean against the new abstract | 0 overflow, 0 router violations, every pin reached; sign-off `routing` 0 violations, 0 of 52,827 signal nets open | run 015 |
| ECO 1 | as in release 1.2 | 38 cells added, 0 moved, 84 nets rerouted; frozen against the new top | run 015 |
| Timing and clocks | unchanged | sign-off slack as in release 1.5; flat timing within 0.16 ps of it; clock budget table equal | run 015, `make flat-timing clock-budget` |
| Hand-off | renewed | the partition's LEF with its cuts at the port edge; its timing views and GDS unchanged | `make handoff-check` |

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
| `make bank-quick-power`, `make bank-quick-power-selftest` | the partition's power at the typical corner on the testbench's `workload` run, simulated on the netlist of the database in `QUICK_POWER_DB` (by default the routed one), with the specified SRAM estimates added and a table by instance, in `build/quick_power/STAGE/`; and the check failing on a SAIF whose scope is renamed and on one without cell pins. It is an estimate for comparing layouts, not sign-off's figure |
| `make flat-timing`, `make clock-budget`, `make level-shares` | flat timing of both levels in both modes at the slow and fast corners, the clock budget table against the partition's constraints, and each level's hold-buffer and SLVT shares |
| `make flat-paths`, `make clock-analysis` | the worst flat path of each class with its clock arrivals, and the clocks of the apply loop and the partition boundary, kept in `runs/` as *Flat paths* and *Apply loop clocks* |
| `make -C tests all` | the own tests (latency, apply rate, destination reads, bank empty, four banks, four-state reset, fabric reset release, a one-cycle core reset, the apply rate of FP32 adds to one row, self-checks, among them the SRAM edge checks failing on a forced-high gate enable, destination reads on one partition and the one-cycle reset failing on the released port gate) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, DEF, SDC by mode, and for the partition by corner too, flat timing reports, clock budget table, and the top's own abstract and timing views) and their manifest in `build/handoff/` |
| `make handoff-model-check`, `make handoff-model-selftest` | each port's setup and hold slack through the top's timing views against flat timing at the slow, typical and fast corners, and the check failing on a changed arc and on bad files |
| `make handoff-check` | the hand-off views against the manifest and text views committed in `handoff/` (`make handoff-update` refreshes them) |
| `make handoff-sdc-check`, `make handoff-sdc-selftest` | the routed partition timed with each resolved SDC and with its own constraints, in one session for each mode and corner, and the check failing on bad inputs |
| `make handoff-sdc-signoff`, `make handoff-sdc-signoff-selftest` | the resolved partition SDCs timed on the parasitics of the partition's sign-off run, against that run's slack kept in `runs/` (`make bank-slack-excerpt` writes that table again from the run's report), and the check failing on bad inputs (outside CI; `make signoff` runs the check last) |
| `make eco1-sources`, `make eco1-synth` | the sources with ECO 1's patches applied, in `build/eco1/src`, and their synthesis by the top's script |
| `make eco1-derive`, `make eco1-derive-selftest` | the registers whose next state ECO 1 changes, from the released `cfg_regs` against the patched one, and the check failing on an unchanged module |
| `make eco1-layout`, `make eco1-picture`, `make eco1-selftest` | ECO 1 on a copy of the top's final database, with its final report, DEF and GDS in `build/eco1/final/`, the picture of its cells in `doc/images/`, and the ECO stopping on a start database without global connection rules |
| `make eco1-equiv`, `make eco1-scan` | the ECO's netlist against the patched RTL, and the shift of every chain on its routed netlist |
| `make stale-selftest` | a hand-off copy kept after a touch of its input and remade after a change of its content |
| `make bank-b-synth`, `make bank-b-place`, `make bank-b-cts`, `make bank-b-route`, `make bank-b-final`, `make bank-b-abstract`, `make bank-b` | partition revision B, built from `rtl/` by the partition's own rules at eight threads in `build/louver_bank_b/`, with the clock reports and the setup and hold into the SRAM pins and gate enables on the tree's database (`cts_clock_*.rpt`, `cts_sram_*.rpt`); the top's layout reads its abstract. The `bank-*` targets build the released partition (revision A) from `rtl/revision_a/`, which the partition's frozen check starts from |
| `make scan-check-b`, `make scan-check-b-spoiled`, `make bank-b-scan` | the scan shift check on revision B's placed netlist alone and in the top, with every SRAM clock pin's edges counted and required behind a gate on `scan_en`, the check failing with the gates' test enable tied low, and the shift on its routed netlist |
| `make top-merges` | the routed DEFs of the top and of the top after ECO 1 merged with their GDS and revision B's GDS in `build/merged/`, which sign-off reads |
| `make cut-spacing`, `make cut-spacing-selftest` | every via cut of V1 to V9 in revision B's GDS and in both merged tops, read flat through the partitions, measured against its neighbours as the true distance between cuts (V4 and V5 33 nm, V6 and V7 45 nm, V8 and V9 57 nm, V1 to V3 18 nm), with a report of each pair in `build/cut_spacing/`; and the check failing on cuts added to copies of the partition's GDS and on bad files. It stands in for sign-off's cut spacing rules (a tool row in `signoff/pending`) |
| `make bank-recovered` | release 1.3's partition: power recovery on a copy of the released partition's routed database in `build/louver_bank_recovered/` (no longer read by sign-off or the hand-off) |
| `make power-breakdown POWER_RUN=FOLDER`, `make power-breakdown-selftest` | a partition sign-off run's power by class and unit, the flops' clock gating and the SRAM clock gating estimate, and the check failing on a cut table |
| `make workload-dump`, `make bank-power` | the trial of release 1.3 that was not used: the workload's dump, and the partition synthesized with clock gates chosen from it and laid out again in `build/louver_bank_power/` |
| `make ci` | everything CI runs, ending with `N passed, N failed` |
| `make signoff` | every level rebuilt to GDS, partition revision B and the ECO included, the tops' merges, the partition's, the top's and the ECO's whole sign-off runs in that order, and the own checks (outside CI) |
| `signoff run signoff/louver_bank.toml` | the partition's sign-off alone; then the same for `louver_src` and `louver_src_eco1` |

`build/` holds every result and is rebuilt from the committed files. Stages rerun when the content of
their inputs changes.

The rules of stages and checks that the current top no longer needs stay in `mk/retired/`, which the
Makefile doesn't include, and run at commit 16919ae (release 1.4): `make top-b` and
`make top-b-selftest` (the released top's nets at the partition pins routed again against revision
B's abstract, with `flow/top_b/partition_reroute.tcl`), `make eco1-released-layout`, `make
released-check` and `make release-1.2-check` with their self-checks (the released tops of releases
1.1 and 1.2 rebuilt and compared with their manifests, `runs/release_1.1_manifest.txt` and
`runs/release_1.2_manifest.txt`), and `make eco1-clock-budget` with its self-check (release 1.2's
ECO against release 1.1's clock budget table, with `flow/eco/compare_tables.py`). The top's RTL
changed in release 1.5, so none of them rebuilds a released top at the head.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with sizes, pipeline, clocks and power.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, enough to verify from.
- [doc/floorplan.rst](doc/floorplan.rst): the top's outline, partitions, pins and power grid.
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests.
- [doc/models.rst](doc/models.rst): the Murphi models and what they found.
- [doc/clocking.rst](doc/clocking.rst): the clock structure of both levels, the skew that paths see and what hold it costs.
- [doc/handoff.rst](doc/handoff.rst): integration notes for the hand-off, with [handoff/](handoff/) holding its text views.
- [tb/README.rst](tb/README.rst): the testbench's test plan.
- [runs/](runs/): the run table and a record of each run that decided something.
