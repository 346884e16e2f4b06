# EMERITA-MTD scan integrator

`scan_integrator` is the scan-to-scan integration stage of a marine radar's
moving-target detector. For every range-Doppler cell of the current scan it
adds the decayed power of the same Doppler bin in the three previous scans
along each of 16 velocity hypotheses, and passes the largest track sum and its
hypothesis east to the CFAR and plot extractor, 13 cycles after the cell came
in from the west. It is one hard block in IHP SG13G2 at 137.5 MHz, with
twelve two-port 256x16 SRAMs as window buffers and about 31,000 placed cells,
and it comes in a 160 MHz speed grade with the same pins, outline and port
cycles.

![Routed layout of the 160 MHz grade](doc/images/scan_integrator_160_routed.png)

The picture shows the routed 160 MHz grade of release 1.2 (run 18, made as
`make doc-image GRADE=160` does, from the routed DEF): banks 0 and 1 of each
age on the west, banks 2 and 3 on the east, age 3 on the south edge, and the
datapath in the spine and the two channels. The 137.5 MHz base has the same
floorplan (`doc/images/scan_integrator_routed.png`).

## Release 1.2

Release 1.2 is commit `06df310`. It adds the 160 MHz grade and signs off the
two revisions of the 137.5 MHz block again on the same RTL. Its figures come
from one whole sign-off of all three layouts with the release bars
(`make signoff SIGNOFF_RELEASE=--release`) from a clean checkout with an empty
build folder, run 20 in [runs/index.rst](runs/index.rst), which gave
`SIGNOFF PASS` for `scan_integrator-base`, `scan_integrator-eco` and
`scan_integrator_160`. The record that the release bars compare with comes
from run 18 at commit `15402b7` (`--record`); run 20 gave the same figures.
What changed, how to build the release and what is open are in
[doc/release_notes.rst](doc/release_notes.rst),
[runs/15-grade-160.rst](runs/15-grade-160.rst) and
[runs/16-release-1.2.rst](runs/16-release-1.2.rst). Release 1.1 stays commit
`6391d10` and release 1.0 commit `0fb54e2`.

Changes since release 1.1, in short:

- The 160 MHz grade: its own constraints (`constraints/grade_160/`), layout
  settings (`flow/config_160.mk`), sign-off configuration
  (`signoff/scan_integrator_160.toml`) with the locked limits, and build
  folders (`GRADE=160`). The testbench and model of release 1.1 are locked
  and unchanged.
- Three RTL changes take the missing-history decision and the west-input
  compares off the grade's longest paths, with no register or port cycle
  moved (Scan integrator specification, 160 MHz grade; review row G4). Timed
  on release 1.1's layout, the grade missed by 0.184 ns on 35 endpoints; its
  first layout after the changes met every target.
- Flow: every port keeps a buffer, slew is repaired again after the clock
  tree, and the base builds its data nets to the ECO's 0.9 ns, so the ECO has
  fewer transition misses to repair and none that failed sign-off after its
  reroute (review rows G5 and G7).
- The grade's abstract and pin order are compared with the base's
  (`make compare-grade-views GRADE=160`), and CI runs the grade's lock,
  bench, placement and early sign-off.

## Targets and results of the 160 MHz grade

Figures are from the sign-off of release 1.2 (runs 18 and 20, commits
`15402b7` and `06df310`) at the slow corner (1.08 V, 125 C) with extracted
parasitics and 5% derates, unless the row says otherwise. "Sign-off" names a
check of the `signoff` command, "own" one of the project's scripts in
`scripts/signoff/`, and "figures" the per-interface tables in
[runs/figures-160.rst](runs/figures-160.rst), which time the sign-off run's
layout and parasitics with the grade's constraints and match the sign-off's
worst slack to within 2 ps.

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 160 MHz (6.25 ns), setup uncertainty 0.22 ns | worst setup slack +0.400 ns (func), +2.280 ns (shift) | sign-off slack |
| clk_cfg | 80 MHz, divided from the same source, edge-aligned | met in the same runs | sign-off slack |
| Scan shift | 25 MHz (40 ns) | met, and 8 chains flushed | sign-off slack, own check-scan-shift |
| Hold uncertainty | 60 ps in both modes | worst hold slack +0.080 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.191 ns worst tree pin, 0.159 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 8% | 0.69% | own check-hold-share |
| Clock skew, registers | 0.6 ns | clk_core 0.119 ns, clk_cfg 0.050 ns (slow); 0.080 and 0.023 ns fast | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.357 ns early at slow (0.145 ns fast) | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.132 ns (func), 1.216 ns (shift) | own check-clock-tree |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.400 ns slow, hold +0.103 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +1.984 ns slow, hold +0.195 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +1.126 ns slow, hold +0.155 ns fast | figures |
| AXI4-Lite input delay (clk_cfg) | 7.3 ns | setup +3.647 ns slow, hold +0.101 ns fast | figures |
| AXI4-Lite output delay (clk_cfg) | 7.3 ns | setup +3.849 ns slow, hold +0.179 ns fast | figures |
| Static IR drop per rail | 2% | 0.08% (0.9 mV) at 52.2 mW | sign-off ir |
| Outline | 2,174.88 x 1,099.98 um | 2,174.88 x 1,099.98 um (2,392,325 um2) | sign-off goals |
| Pins and pin order | the block's | equal to the base DEF of the same commit; LEF pins, outline and obstructions equal | sign-off frozen, own compare-grade-views |
| Macros | twelve 256x16 two-port SRAMs | 690,247 um2 of macros | sign-off goals |
| Behavior | every port cycle as release 1.1, latency 13 | the locked bench passes, 13 cycles for every cell | sign-off bench, gatesim, goals |
| Throughput | 40 M cells/s (locked goal 39.9) | 39.99 M cells/s in the workload run | sign-off goals |
| Placed cells | | 32,230 (52.5% of the core) | sign-off placement, own check-utilization |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20 | sign-off coverage, mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | clean | 0 markers in 862 rules (run 19, on the layout of runs 17, 18 and 20) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Control outputs after reset | known | known in every cycle, routed netlist | own check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, synthesized and routed netlists | own check-reset-choices |
| Snapshot handshake | asserted in every bench run | 12 runs at 6.25 ns, no error | own check-snapshot-handshake |

## Targets and results of the 137.5 MHz block

The same runs, with the figures in [runs/figures-base.rst](runs/figures-base.rst)
and [runs/figures-eco.rst](runs/figures-eco.rst).

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.582 ns (func), +2.598 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, edge-aligned with clk_core | met in the same runs | sign-off slack |
| Hold uncertainty | 40 ps | worst hold slack +0.072 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 1.2 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.335 ns worst tree pin, 0.233 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 6% | 0.41% | own check-hold-share |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.582 ns slow, hold +0.122 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +2.710 ns slow, hold +0.277 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +1.777 ns slow, hold +0.187 ns fast | figures |
| AXI4-Lite input delay (clk_cfg) | 7.3 ns | setup +5.313 ns slow, hold +0.114 ns fast | figures |
| AXI4-Lite output delay (clk_cfg) | 7.3 ns | setup +6.025 ns slow, hold +0.185 ns fast | figures |
| Clock skew, registers | 0.6 ns | clk_core 0.181 ns, clk_cfg 0.050 ns (slow); 0.092 and 0.023 ns fast | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.369 ns early at slow (0.151 ns fast) | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.243 ns (func), 1.332 ns (shift) | own check-clock-tree |
| Static IR drop per rail | 2% | 0.08% (0.9 mV) at 44.7 mW | sign-off ir |
| Utilization at RTL freeze | 52% | 52.1% of 2,154.72 x 1,077.30 um | own check-utilization |
| Outline at RTL freeze | 2,392,400 um2 at most | 2,392,325 um2 (2,174.88 x 1,099.98 um) | sign-off goals |
| Placed cells | about 31,000 | 31,428 | sign-off placement |
| Throughput | 27 M cells/s | 34.38 M cells/s | testbench workload run |
| Latency | 15 cycles at most, equal for every cell | 13 cycles for every cell | testbench, every run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | clean | run on release 1.1 (runs 11 and 13), not on release 1.2's 137.5 MHz layouts | |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Scan | 8 chains, no clock mixed | 8 chains, each flushed | own check-scan-shift |
| Control outputs after reset | known | known in every cycle, RTL and routed netlist | own check-x-reset, check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, in the synthesized and both routed netlists | own check-reset-choices |
| Window run across seeds | passes at every seed | 38 of 38 runs pass (10 simulator and 10 bench seeds, both simulators) | own check-window-seeds |

The ECO revision against its own targets:

| Item | ECO target | Measured | By |
|---|---|---|---|
| Hold uncertainty | 60 ps | worst hold slack +0.083 ns over both modes and all corners | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation | sign-off electrical |
| Hold buffers, share of cell area | 8% | 0.42% | own check-hold-share |
| Setup at the slow corner | WNS of zero or better | +0.620 ns | sign-off slack |
| West input delay | 2.9 ns | setup +0.621 ns slow, hold +0.103 ns fast | figures |
| West and east output delay | 3.3 ns | `hist_ready` +2.707 / +0.258 ns, `res_*` +1.776 / +0.167 ns (setup slow / hold fast) | figures |
| AXI4-Lite input and output delay | 7.3 ns | inputs +5.313 / +0.094 ns, outputs +6.025 / +0.165 ns | figures |
| Instances moved | 2% at most | 2 of 31,440 (14 added, 10 resized) | ECO script, sign-off frozen |
| Frozen RTL, tree, macros, outline, pins | unchanged | unchanged, no new flop | sign-off frozen, equiv |

## What is closed and what is open

Release 1.2 is signed off: run 20 at commit `06df310` gave `SIGNOFF PASS`
for `scan_integrator-base`, `scan_integrator-eco` and `scan_integrator_160`
with the release bars, every own check and bad-input check of the three
layouts passed, and the hand-off views of all three were built and checked.
Run 18 at commit `15402b7` with `--record` gave the same figures. The kit's
extra DRC rules found nothing on the grade's GDS (run 19). `make ci` in a fresh
clone of `2f2bf26` through `.ci/run` with an empty HOME ended with 19 passed,
0 failed, in 14 minutes (as it did at `d4ef660`).

The ECO revision ([runs/06-eco.rst](runs/06-eco.rst)) is a script on the
routed base database. On release 1.2's base, with 60 ps of hold uncertainty
and a 0.9 ns transition limit, it adds 14 cells, resizes 10 and moves 2 of
31,440. The sign-off of the ECO freezes logic, clock tree, pins, pin order
and outline against the base.

Closed in release 1.2: the 160 MHz grade at every target of its column, with
its own checks, hand-off views and extra DRC rules; the 137.5 MHz revisions on
the new RTL. `signoff/pending` is empty.

Open:

- The equivalence checker gives no answer on one of the three RTL changes,
  the beat clock gate that now opens on every transfer (exit 2, out of its
  search budget in mode reset). It pairs the 74 beat registers by their gated
  clock, whose enable changed. The RTL without that change is proved equal to
  release 1.1's netlist (`make equivalence-release-1-1`), and the change is covered by the locked bench on both
  simulators, the window run across seeds and the gate-level runs (review row
  G6).
- The kit's extra DRC rules ran on the grade's GDS only. The 137.5 MHz
  layouts of release 1.2 changed with the RTL and the flow; a run of the extra
  rules on them was stopped unfinished after 1 hour 52 minutes (run 19's
  record), and the rules last ran to the end on release 1.1's (0 markers).
- The kit's density rules were not run: the sign-off's density check reads
  them after fill, and the block draws no fill.
- One mutant survives within the bar: the output stage of the core's
  `CLEAR_COUNTERS` synchronizer without its reset. It reloads from its reset
  first stage inside any reset of the stated length, so no port can see it
  (review row S6 in [doc/design_review.rst](doc/design_review.rst)).
- The interface still leaves one order free, as release 1.0 did: a flag or
  counter event from the write's edge to 48 clk_core cycles after the write
  response of a clear may come before or after the clear (Scan integrator
  interface, Requests that meet). The bench accepts either there.
- The bench leaves one case unchecked that no run reaches: a register reset
  that hides the write response of a disable, where it takes the core's last
  active edge as either of two.
- The four-state reset check runs one sequence, both resets together from X
  in function mode, with the cells in zero delay.
- The Liberty views can't carry the two-cycle exceptions of the clk_core scan
  chain ends. The integration notes give the top-level constraint that
  restores them.
- The hand-off SPEF of the slow and fast corners is the nominal extraction
  with its capacitance scaled by 1.12 and 0.88, as the sign-off does. The
  kit's magic-derived min and max rule files are not a usable alternative:
  their coupling is about 3.6 times a field solution's (integration notes,
  Hand-off).
- The sign-off and the Liberty views use the platform's copy of the
  standard-cell Liberty (revision 0.1.3). With the kit's copy (0.1.4), as the
  hand-off check reads it, every layout keeps positive slack but less of it:
  +0.208 ns setup (grade) and +0.036 ns hold (ECO, shift) at worst in run 18.
  The integration notes give the figures.
- The project's own stages (synthesis, the start of the layout flow and the
  ECO) are redone when the contents of their inputs change, by content
  stamps under `build/stamps/` and `build/stamps_160/`. Inside the layout
  flow the stages of the flow scripts still compare the dates of their hook
  scripts, so touching a file in `flow/` without changing it redoes the layout
  stages (about 3 minutes).

## Working with the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout and Python 3. The synthesis tool, the router, the simulator and the
equivalence checker, and the versions in use, are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the schedule check, synthesis and the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan, scan-chain and reset checks, and the snapshot handshake assertion. It also holds synthesis to its listed warnings, checks the logic before resets and synchronizers, and runs the window run across seeds. For the 160 MHz grade it runs the lock and bench at its clocks, its flow through detailed placement, the equivalence of its placed netlist, its early sign-off and its floorplan and scan-chain checks. It ends with a line `N passed, N failed`. |
| `make synth` | Synthesis of the RTL at the slow corner |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | The layout flow to placement, clock trees, routing and GDS; each stage saves a database and a DEF and starts from the one before |
| `make signoff` | For both revisions of the 137.5 MHz block and then the 160 MHz grade: the whole flow to GDS, the sign-off command on it, the project's own checks, the ECO and its sign-off, the per-interface figures and the hand-off views. `SIGNOFF_GRADES=137` or `160` takes one of them. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars, which compare with that record |
| `GRADE=160` | Given to any target below, builds and checks the 160 MHz grade into folders of its own (`build/synth_160`, `build/orfs_160`, `build/handoff_160`, `build/owncheck_160`) |
| `make grade-checks GRADE=160`, `grade-checks-bad` | The grade's own checks, and each of them on its bad input |
| `make compare-grade-views GRADE=160` | The grade's LEF abstract and pin order against the 137.5 MHz base's |
| `make grade-baseline` | Times the 137.5 MHz base layout at the grade's clocks and lists the failing endpoints by path class |
| `make eco`, `make eco-signoff` | The ECO script on the routed base, and its sign-off |
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and pin order under `build/handoff/base/`; with `HANDOFF_REVISION=eco` the ECO revision's under `build/handoff/eco/` |
| `make timing-figures` | Slack of each interface, and the worst paths, from a sign-off run (`REVISION=base`, `eco` or `160`), into `runs/figures-REVISION.rst` |
| `make own-checks` | Clock skew, insertion and slew, hold-buffer share, utilization, no TopMetal2, scan flush, the four-state reset check on the RTL and the routed netlist, the snapshot handshake assertion, the window run across seeds and the logic before resets and synchronizers |
| `make check-window-seeds` | The window run at simulator seeds 1 to 10 and bench seeds 1 to 10, on both simulators |
| `signoff run signoff/scan_integrator.toml -D variant=base -D decks=extra --only drc --out build/drc_extra/base` | The kit's DRC with its extra rules: 862 rules, about 2 hours for one revision, most of it in one latch-up part on one core (`variant=eco` for the other revision, and `signoff/scan_integrator_160.toml` without a variant for the grade) |

The build folder is `build/`. The routed databases are under
`build/orfs/results/ihp-sg13g2/scan_integrator/` (`base/` and `eco/`) and, for
the 160 MHz grade, `build/orfs_160/results/ihp-sg13g2/scan_integrator/base/`;
the hand-off views under `build/handoff/base/`, `build/handoff/eco/` and
`build/handoff_160/base/`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `eco/` | The ECO script and the ECO revision's constraints |
| `tb/` | The self-checking testbench and its reference model |
| `constraints/` | Constraints for modes `func` and `shift` and for the layout flow; the 160 MHz grade's in `constraints/grade_160/` |
| `flow/` | Flow settings and the floorplan, macro, pin, power-grid, scan, clock-tree and routing scripts |
| `tools/` | Everything that names the implementation tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and the record of each run that decided something |
| `tests/` | The schedule check and the bad inputs of the project's checks |
