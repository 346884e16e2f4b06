# EMERITA-MTD scan integrator

`scan_integrator` is the scan-to-scan integration stage of a marine radar's
moving-target detector. For every range-Doppler cell of the current scan it
adds the decayed power of the same Doppler bin in the three previous scans
along each of 16 velocity hypotheses, and passes the largest track sum and its
hypothesis east to the CFAR and plot extractor, 13 cycles after the cell came
in from the west. It is one hard block in IHP SG13G2 at 137.5 MHz, with
twelve two-port 256x16 SRAMs as window buffers and about 31,000 placed cells.

![Routed layout](doc/images/scan_integrator_routed.png)

The picture shows the routed base revision (made by `make doc-image` from the
routed DEF): banks 0 and 1 of each age on the west, banks 2 and 3 on the east,
age 3 on the south edge, and the datapath in the spine and the two channels.

## Targets and results

Figures are from the whole sign-off of the base revision in runs 06 and 07
(commits `78a4f9a`, `a2ea197` and `35b355d`, identical figures, see
[runs/05-whole-signoff.rst](runs/05-whole-signoff.rst)) at the
slow corner (1.08 V, 125 C) with extracted parasitics and 5% derates, unless
the row says otherwise. "Sign-off" names a check of the `signoff` command,
"own" one of the project's scripts in `scripts/signoff/`.

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.829 ns (func), +3.307 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, edge-aligned with clk_core | met in the same runs | sign-off slack |
| Hold uncertainty | 40 ps | worst hold slack +0.058 ns over both modes and all corners | sign-off slack |
| Max transition, core nets | 1.2 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.299 ns worst tree pin, 0.194 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 6% | 1.80% | own check-hold-share |
| West input delay | 2.9 ns | as constrained, budgets from the mean clock arrival | sign-off sdc, slack |
| East output delay | 3.3 ns | as constrained | sign-off sdc, slack |
| AXI4-Lite input and output delay | 7.3 ns on clk_cfg | as constrained | sign-off sdc, slack |
| Clock skew | 0.6 ns | 0.540 ns over registers and SRAM clock pins, both clocks; 0.098 ns port skew | own check-clock-tree, sign-off clocks |
| Insertion delay | 3.0 ns | 1.454 ns (func), 1.572 ns (shift) | own check-clock-tree, sign-off clocks |
| SRAM clock offset | 0.35 ns early | 0.354 ns early (fast corner 0.155 ns) | own check-clock-tree |
| Static IR drop per rail | 2% | 0.06% (0.7 mV) at 44.7 mW | sign-off ir |
| Utilization at RTL freeze | 52% | 52.3% of 2,154.72 x 1,077.30 um | sign-off placement |
| Placed cells | about 31,000 | 31,901 | sign-off placement |
| Throughput | 27 M cells/s | 34.38 M cells/s | testbench workload run |
| Latency | 15 cycles at most, equal for every cell | 13 cycles for every cell | testbench, every run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Scan | 8 chains, no clock mixed | 8 chains of 493 to 551 flops, each flushed | own check-scan-shift |

The ECO revision (run 07, commit `a2ea197`) against its own targets:

| Item | ECO target | Measured | By |
|---|---|---|---|
| Hold uncertainty | 60 ps | worst hold slack +0.055 ns over both modes and all corners | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation; 0.821 ns worst in the ECO script's own report | sign-off electrical |
| Hold buffers, share of cell area | 8% | 1.84% | own check-hold-share |
| Setup at the slow corner | WNS of zero or better | +0.917 ns | sign-off slack |
| Instances moved | 2% at most | 1 of 31,913 | ECO script, sign-off frozen |
| Frozen RTL, tree, macros, outline, pins | unchanged | unchanged, no new flop | sign-off frozen, equiv |

## What is closed and what is open

Both revisions are signed off. `make signoff` at commits `a2ea197` and
`35b355d` (the latter after a rebuild from the synthesis on), with the ECO
and its views made again from the base at `ccdf2f4`, gave
`SIGNOFF PASS scan_integrator-base` and `SIGNOFF PASS scan_integrator-eco`
with every check of the `signoff` command, every own check passed, and the
hand-off views of both revisions were built and checked. The RTL is frozen
at commit `78a4f9a`; later RTL changes need a reason from a report, a review
or a failing test.

The ECO revision (run 07, [runs/06-eco.rst](runs/06-eco.rst)) is a script on
the routed base database. With 60 ps of hold uncertainty and a 0.9 ns
transition limit it added 46 cells, resized 19 and moved 1 of 31,913: worst
hold slack +0.055 ns, setup +0.917 ns, no transition over 0.9 ns, hold
buffers 1.84% of cell area (limit 8%). The sign-off of the ECO freezes logic,
clock tree, pins, pin order and outline against the base.

Open:

- The kit's DRC extra rules and density rules were not run; sign-off leaves
  the extra rules out for a design of over 10,000 cells, as at a release.
- Three mutants survive (the bar is met): the snapshot acknowledge and
  arrival stuck-at mutants only refresh the register copy sooner, and a
  synchronizer output without reset settles within any reset of the stated
  length. None changes what the interface specification defines at the
  ports, so no test of the specification can see them.
- The Liberty views leave out the two-cycle exceptions to `scan_out[0]` to
  `scan_out[5]` (the timing model drops exceptions with `-to`), so those arcs
  are pessimistic. The ECO views are timed with the base constraints; the
  ECO's own constraints are `eco/func.sdc` and `eco/shift.sdc`.
- The project's own stages (synthesis, the start of the layout flow and the
  ECO) are redone when the contents of their inputs change, by content
  stamps under `build/stamps/`. Inside the layout flow the stages of the flow
  scripts still compare the dates of their hook scripts, so touching a file
  in `flow/` without changing it redoes the layout stages (about 2 minutes).
- The flow extracts one SPEF, so the hand-off has one parasitics file; the
  sign-off command extracts each corner afresh.

## Working with the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout and Python 3. The synthesis tool, the router, the simulator and the
equivalence checker, and the versions in use, are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the schedule check, synthesis and the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, and the floorplan, scan-chain and reset checks. It ends with a line `N passed, N failed`. |
| `make synth` | Synthesis of the RTL at the slow corner |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | The layout flow to placement, clock trees, routing and GDS; each stage saves a database and a DEF and starts from the one before |
| `make signoff` | The whole flow to GDS, the sign-off command on it, the project's own checks, the ECO and its sign-off, and the hand-off views of both revisions |
| `make eco`, `make eco-signoff` | The ECO script on the routed base, and its sign-off |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order under `build/handoff/` |
| `make own-checks` | Clock skew, insertion and slew, hold-buffer share, utilization, no TopMetal2, scan flush and four-state reset check, each on the final layout |

The build folder is `build/`. The routed databases are under
`build/orfs/results/ihp-sg13g2/scan_integrator/` (`base/` and `eco/`), and
the hand-off views under `build/handoff/` (the ECO's in `build/handoff/eco/`).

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
