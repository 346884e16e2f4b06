# EMERITA-MTD scan integrator

`scan_integrator` is the scan-to-scan integration stage of a marine radar's
moving-target detector. For every range-Doppler cell of the current scan it
adds the decayed power of the same Doppler bin in the three previous scans
along each of 16 velocity hypotheses, and passes the largest track sum and its
hypothesis east to the CFAR and plot extractor, 13 cycles after the cell came
in from the west. It is one hard block in IHP SG13G2 at 137.5 MHz, with
twelve two-port 256x16 SRAMs as window buffers and about 31,000 placed cells.

![Routed layout](doc/images/scan_integrator_routed.png)

The picture shows the routed base revision of release 1.1 (run 14, made as
`make doc-image` does, from the routed DEF): banks 0 and 1 of each age on
the west, banks 2 and 3 on the east, age 3 on the south edge, and the
datapath in the spine and the two channels.

## Release 1.1

Release 1.1 is commit `6391d10`. Its figures come from one whole sign-off of
both revisions with the release bars (`make signoff SIGNOFF_RELEASE=--release`)
from a clean checkout with an empty build folder, run 14 in
[runs/index.rst](runs/index.rst), which gave `SIGNOFF PASS` for
`scan_integrator-base` and `scan_integrator-eco`. The record that the release
bars compare with comes from run 12 at commit `3f26ae4` (`--record`). What
changed since release 1.0, how to build the release and what is open are in
[doc/release_notes.rst](doc/release_notes.rst) and
[runs/11-release-1.1.rst](runs/11-release-1.1.rst). Release 1.0 stays commit
`0fb54e2` (run 09) and builds from it.

Changes since release 1.0, in short:

- The history writer now starts a new row with the age-1, Doppler-bin-0 beat
  at the edge after a cell that clears the window, so a history controller
  that resumes at the cells' row at once loses no row (review row S7). This
  changed the netlist and the layout; both revisions were signed off again.
- The interface gives every start and stop edge of the core after an enable,
  a disable and either reset, and the outcome of the beat above. The bench
  checks them exactly, no run reaches an open case, and the window run passes
  at ten simulator seeds and ten bench seeds on both simulators.
- Synthesis fails on any warning that [tools/README.rst](tools/README.rst)
  does not list with its disposition; the function that read module
  variables now takes them as arguments (netlist unchanged, proven equal).
- The kit's extra DRC rules ran on both revisions of releases 1.0 and 1.1.
- The integration notes explain the capacitance of the kit's magic-derived
  extraction rules ([runs/10-extraction-capacitance.rst](runs/10-extraction-capacitance.rst)).

## Targets and results

Figures are from the sign-off of release 1.1 (run 14, commit `6391d10`) at
the slow corner (1.08 V, 125 C) with extracted parasitics and 5% derates,
unless the row says otherwise. "Sign-off" names a check of the `signoff`
command, "own" one of the project's scripts in `scripts/signoff/`, and
"figures" the per-interface tables in
[runs/figures-base.rst](runs/figures-base.rst), which time the sign-off run's
layout and parasitics with the revision's constraints and match the sign-off's
worst slack to within 2 ps.

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.836 ns (func), +3.634 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, edge-aligned with clk_core | met in the same runs | sign-off slack |
| Hold uncertainty | 40 ps | worst hold slack +0.036 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 1.2 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.372 ns worst tree pin, 0.121 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 6% | 0.41% | own check-hold-share |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.948 ns slow, hold +0.071 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +3.093 ns slow, hold +0.173 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +2.018 ns slow, hold +0.201 ns fast | figures |
| AXI4-Lite input delay (clk_cfg) | 7.3 ns | setup +5.342 ns slow, hold +0.119 ns fast | figures |
| AXI4-Lite output delay (clk_cfg) | 7.3 ns | setup +5.904 ns slow, hold +0.180 ns fast | figures |
| Clock skew, registers | 0.6 ns | clk_core 0.221 ns, clk_cfg 0.089 ns (slow, func and shift); 0.094 and 0.040 ns fast | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.368 ns early at slow (0.152 ns fast), 0.077 ns spread among the 24 SRAM clock pins | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.365 ns (func), 1.452 ns (shift) | own check-clock-tree |
| Static IR drop per rail | 2% | 0.07% (0.8 mV) at 44.5 mW | sign-off ir |
| Utilization at RTL freeze | 52% | 52.0% of 2,154.72 x 1,077.30 um | sign-off placement |
| Outline at RTL freeze | 2,392,400 um2 at most | 2,392,325 um2 (2,174.88 x 1,099.98 um) | sign-off goals |
| Placed cells | about 31,000 | 31,191 | sign-off placement |
| Throughput | 27 M cells/s | 34.38 M cells/s | testbench workload run |
| Latency | 15 cycles at most, equal for every cell | 13 cycles for every cell | testbench, every run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | clean | 0 markers in 862 rules on both revisions (run 13, on run 12's GDS, which equals run 14's) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Scan | 8 chains, no clock mixed | 8 chains of 493 to 551 flops, each flushed | own check-scan-shift |
| Control outputs after reset | known | known in every cycle, RTL and routed netlist | own check-x-reset, check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, in the synthesized and both routed netlists | own check-reset-choices |
| Window run across seeds | passes at every seed | 38 of 38 runs pass (10 simulator and 10 bench seeds, both simulators) | own check-window-seeds |

The ECO revision (run 14, commit `6391d10`) against its own targets:

| Item | ECO target | Measured | By |
|---|---|---|---|
| Hold uncertainty | 60 ps | worst hold slack +0.057 ns over both modes and all corners | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation | sign-off electrical |
| Hold buffers, share of cell area | 8% | 0.47% | own check-hold-share |
| Setup at the slow corner | WNS of zero or better | +0.842 ns | sign-off slack |
| West input delay | 2.9 ns | setup +0.948 ns slow, hold +0.095 ns fast | figures ([runs/figures-eco.rst](runs/figures-eco.rst)) |
| West and east output delay | 3.3 ns | `hist_ready` +3.062 / +0.162 ns, `res_*` +2.019 / +0.180 ns (setup slow / hold fast) | figures |
| AXI4-Lite input and output delay | 7.3 ns | inputs +5.342 / +0.099 ns, outputs +5.904 / +0.160 ns | figures |
| Instances moved | 2% at most | 7 of 31,203 | ECO script, sign-off frozen |
| Frozen RTL, tree, macros, outline, pins | unchanged | unchanged, no new flop | sign-off frozen, equiv |

## What is closed and what is open

Both revisions of release 1.1 are signed off: run 14 at commit `6391d10`
gave `SIGNOFF PASS scan_integrator-base` and `SIGNOFF PASS
scan_integrator-eco` with the release bars, every own check of both
revisions and every bad-input check passed, and the hand-off views of both
revisions were built and checked. Run 12 at commit `3f26ae4` with `--record`
gave the same figures. `make ci` in a fresh clone of `77775f8` (release 1.1
and documents) through `.ci/run` with an empty HOME ended with 13 passed, 0
failed, in 13.5 minutes.
The RTL was frozen at commit `78a4f9a`; the two RTL changes since, both in
`rtl/history_writer.sv`, have their reasons in review rows S7 (a failing
case) and S10 (the synthesis report).

The ECO revision ([runs/06-eco.rst](runs/06-eco.rst)) is a script on the
routed base database. On release 1.1's base, with 60 ps of hold uncertainty
and a 0.9 ns transition limit, it adds 49 cells, resizes 32 and moves 7 of
31,203. The sign-off of the ECO freezes logic, clock tree, pins, pin order
and outline against the base.

Closed in release 1.1: the open history case and the open start and stop
edges (the bench no longer has an open-outcome error), the handshake
assertion in the window run, the synthesis warnings, the kit's extra DRC
rules, and the capacitance figure of the integration notes.

Open:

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
  hand-off check reads it, the block keeps positive slack but less of it:
  +0.502 ns setup at slow and +0.012 ns hold at fast (base, shift) in run 12.
  The integration notes give the figures.
- The project's own stages (synthesis, the start of the layout flow and the
  ECO) are redone when the contents of their inputs change, by content
  stamps under `build/stamps/`. Inside the layout flow the stages of the flow
  scripts still compare the dates of their hook scripts, so touching a file
  in `flow/` without changing it redoes the layout stages (about 2 minutes).

## Working with the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout and Python 3. The synthesis tool, the router, the simulator and the
equivalence checker, and the versions in use, are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the schedule check, synthesis and the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan, scan-chain and reset checks, and the snapshot handshake assertion. It also holds synthesis to its listed warnings, checks the logic before resets and synchronizers, and runs the window run across seeds. It ends with a line `N passed, N failed`. |
| `make synth` | Synthesis of the RTL at the slow corner |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | The layout flow to placement, clock trees, routing and GDS; each stage saves a database and a DEF and starts from the one before |
| `make signoff` | The whole flow to GDS, the sign-off command on it, the project's own checks, the ECO and its sign-off, the per-interface figures and the hand-off views of both revisions. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars, which compare with that record |
| `make eco`, `make eco-signoff` | The ECO script on the routed base, and its sign-off |
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and pin order under `build/handoff/base/`; with `HANDOFF_REVISION=eco` the ECO revision's under `build/handoff/eco/` |
| `make timing-figures` | Slack of each interface, and the worst paths, from a sign-off run (`REVISION=base` or `eco`), into `runs/figures-REVISION.rst` |
| `make own-checks` | Clock skew, insertion and slew, hold-buffer share, utilization, no TopMetal2, scan flush, the four-state reset check on the RTL and the routed netlist, the snapshot handshake assertion, the window run across seeds and the logic before resets and synchronizers |
| `make check-window-seeds` | The window run at simulator seeds 1 to 10 and bench seeds 1 to 10, on both simulators |
| `signoff run signoff/scan_integrator.toml -D variant=base -D decks=extra --only drc --out build/drc_extra/base` | The kit's DRC with its extra rules: 862 rules, about 2 hours for one revision, most of it in one latch-up part on one core (`variant=eco` for the other revision) |

The build folder is `build/`. The routed databases are under
`build/orfs/results/ihp-sg13g2/scan_integrator/` (`base/` and `eco/`), and
the hand-off views under `build/handoff/base/` and `build/handoff/eco/`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `eco/` | The ECO script and the ECO revision's constraints |
| `tb/` | The self-checking testbench and its reference model |
| `constraints/` | Constraints for modes `func` and `shift` and for the layout flow |
| `flow/` | Flow settings and the floorplan, macro, pin, power-grid, scan, clock-tree and routing scripts |
| `tools/` | Everything that names the implementation tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and the record of each run that decided something |
| `tests/` | The schedule check and the bad inputs of the project's checks |
