# EMERITA-MTD scan integrator

`scan_integrator` is the scan-to-scan integration stage of a marine radar's
moving-target detector. For every range-Doppler cell of the current scan it
adds the decayed power of the same Doppler bin in the three previous scans
along each of 16 velocity hypotheses, and passes the largest track sum and its
hypothesis east to the CFAR and plot extractor, 13 cycles after the cell came
in from the west. It is one hard block in IHP SG13G2 at 137.5 MHz, with
twelve two-port 256x16 SRAMs as window buffers and about 31,000 placed cells.
It comes in a 160 MHz speed grade with the same pins, outline and port
cycles, as a compact derivative, `scan_integrator_compact`, for a slot
305 um narrower, and as a deeper-memory derivative, `scan_integrator_w128`,
whose twelve 512x16 SRAMs hold a window of 128 range cells for shifts of up
to 56 range cells.

![Routed layout of the deeper-memory derivative](doc/images/scan_integrator_w128_routed.png)

The picture shows the routed deeper-memory derivative of run 41 (made as
`make doc-image GRADE=w128` does, from the routed DEF): the twelve 512x16
SRAMs in the block's rows by age, age 3 on the south edge and ages 2 and 1
back to back above the south channel, two SRAMs flush with each side, with
the front end and back end in the spine of 885 um and the two channels.
The compact derivative's picture is
`doc/images/scan_integrator_compact_routed.png`, and the 137.5 MHz base and
the 160 MHz grade have the floorplan of `doc/images/scan_integrator_routed.png`.

## State after release 1.6

This state is not a release: no release has been named of it. Its figures
are those of run 41 ([runs/41-start-write.rst](runs/41-start-write.rst)),
which run 42 repeated with the release bars from a clean checkout of
`99107be`, with the same DEFs
([runs/42-clean-checkout.rst](runs/42-clean-checkout.rst)). Release 1.6 is commit
`65fd86a` (local tag `release-1.6`). Its layouts, like those of every
earlier release, carry the history writer's conflict of review row S11 in
[doc/design_review.rst](doc/design_review.rst). Release 1.5 is commit
`352f25b`, release 1.4 `f1c44c6`, release 1.3 `63ca68e`, release 1.2
`06df310`, release 1.1 `6391d10` and release 1.0 `0fb54e2`. What changed and
what is open are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results of the deeper-memory derivative

Figures are from the sign-off of run 41 (`--record`, commit `7482d48`) at
the slow corner (1.08 V, 125 C) with extracted parasitics and 5% derates,
unless the row says otherwise. "Sign-off" names a check of the `signoff`
command, "own" one of the project's scripts and "figures" the per-interface
tables in [runs/figures-w128.rst](runs/figures-w128.rst).

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.049 ns (func), +3.838 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, divided from the same source, edge-aligned | met in the same runs | sign-off slack |
| Scan shift | 25 MHz (40 ns) | met, and 8 chains flushed | sign-off slack, own check-scan-shift |
| Hold uncertainty | 60 ps in both modes | worst hold slack +0.061 ns over both modes and all corners (func, fast) | sign-off slack |
| Max transition | 0.9 ns | no violation; worst 0.799 ns | sign-off electrical |
| Hold buffers, share of cell area | 8% | 1.15% | own check-hold-share |
| Clock skew, registers | 0.6 ns | clk_core 0.198 ns, clk_cfg 0.042 ns (slow) | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.287 ns (func), 1.379 ns (shift) | own check-clock-tree |
| SRAM clock advance | 0.35 ns early within 0.1 ns, by plan | 0.379 ns early on average at slow, 0.325 to 0.502 ns per SRAM clock pin | own check-clock-tree |
| SRAM clock slew | 0.2 ns at the slow corner, by plan (check bound 0.25 ns) | 0.140 ns at most | own check-clock-tree |
| Read data from `B_DOUT` and write data into `A_DIN` | met with the advance | +0.208 and +2.288 ns on the routed layout of run 41 with the flow's parasitics | `make sram-paths` |
| Static IR drop per rail | 2% | 0.07% (0.78 mV) at 47.2 mW | sign-off ir |
| Latency | 13 cycles | 13 cycles for every cell | sign-off goals |
| Throughput | 34.3 M cells/s at least | 34.38 M cells/s in the workload run | sign-off goals |
| Cells | 62,000 at most | 26,800 synthesized; 36,068 placed, of which 1,496 spare cells | sign-off size, placement |
| Die | 3,200,000 um2 at most | 2,515.20 x 1,270.08 um (3,194,505 um2) | sign-off goals |
| Utilization at RTL freeze | 52% | 52.2% of 2,495.04 x 1,247.40 um without the spare cells, 52.7% with them | own check-utilization |
| Macros | twelve 512x16 two-port SRAMs | 1,061,779 um2 of macros | sign-off goals |
| Pins | the base's order, layers and pitches; west and east at the channel heights, north over the spine | as required, placed and routed DEF | own check-floorplan-w128 |
| Behavior | every port cycle of the block with the derivative's window and shift limit | the patched bench passes on RTL, synthesized and final netlists, 12 runs each | sign-off bench, gatesim |
| Equivalence | the patched RTL | final netlist equal to its synthesis and to the patched RTL; placed netlist equal to the RTL in CI, on the placement of the same commit's flow | sign-off equiv, rtl; `make equivalence-layout GRADE=w128` |
| Coverage and mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30, 20 of 20 | sign-off coverage, mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | 0 markers | 0 markers in 862 rules (run separately on the layout of run 41, the same DEF) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Control outputs after reset | known | known in every cycle, RTL and routed netlist | own check-x-reset, check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, in the synthesized and the routed netlist | own check-reset-choices |
| RTL-level own checks | on the RTL that the layout is built from | four-state reset, snapshot handshake and window seeds pass on the w128 RTL, each bad input rejected | own rtl-checks-w128 |
| Spare cells | a group in every 150 um tile of the channels and spine, by each bank and port group | 1,496 cells in 136 groups (119 tiles, 12 banks, 5 port groups), 16,348 um2 (2.83%), ties and open outputs checked | own check-spare-cells |
| Layer density | given to the chip | Activ 33.70% of the die, every Activ window met; metals before fill in [doc/integration.rst](doc/integration.rst) | own density-report |
| Power | reported | 47.2 mW at the typical corner in the workload run, with the modelling limits of the integration notes | sign-off power |

## Targets and results of the compact derivative

Figures are from the sign-off of run 41 (`--record`, commit `cad7e50`) at the
slow corner (1.08 V, 125 C) with extracted parasitics and 5% derates, unless
the row says otherwise. "Sign-off" names a check of the `signoff` command,
"own" one of the project's scripts and "figures" the per-interface tables in
[runs/figures-compact.rst](runs/figures-compact.rst), which time the sign-off
run's layout and parasitics with the compact's constraints and match the
sign-off's worst slack to within 2 ps.

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.548 ns (func), +2.626 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, divided from the same source, edge-aligned | met in the same runs | sign-off slack |
| Scan shift | 25 MHz (40 ns) | met, and 8 chains flushed | sign-off slack, own check-scan-shift |
| Hold uncertainty | 60 ps in both modes | worst hold slack +0.070 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition | 0.9 ns | no violation; worst 0.678 ns | sign-off electrical |
| Hold buffers, share of cell area | 8% | 0.74% | own check-hold-share |
| Clock skew, registers | 0.6 ns | clk_core 0.243 ns, clk_cfg 0.073 ns (slow); 0.071 and 0.040 ns fast | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.339 ns (func), 1.442 ns (shift) | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.387 ns early at slow (0.155 ns fast), within 0.1 ns of the plan | own check-clock-tree |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.335 ns worst tree pin, 0.155 ns at the SRAM clock pins | own check-clock-tree |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.801 ns slow, hold +0.092 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +3.011 ns slow, hold +0.185 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +1.331 ns slow, hold +0.149 ns fast | figures |
| AXI4-Lite input and output delay (clk_cfg) | 7.3 ns | inputs +5.456 / +0.118 ns, outputs +5.843 / +0.153 ns (setup slow / hold fast) | figures |
| Static IR drop per rail | 2% | 0.06% (0.78 mV) at 46.3 mW | sign-off ir |
| Latency | 13 cycles | 13 cycles for every cell | sign-off goals |
| Throughput | 34.3 M cells/s at least | 34.38 M cells/s in the workload run | sign-off goals |
| Cells | 62,000 at most | 24,861 synthesized; 32,915 placed, of which 1,012 spare cells | sign-off size, placement |
| Die | 1,870.08 x 1,099.98 um exactly | 1,870.08 x 1,099.98 um (2,057,051 um2) | sign-off goals |
| Utilization | 61.1% with the base's cells | 61.5% of 1,849.92 x 1,077.30 um with the spare cells, 61.0% without | own check-utilization |
| Macros | twelve 256x16 two-port SRAMs | 690,247 um2 of macros | sign-off goals |
| West and east pins | the base's layer, size and position | all 133 west and 58 east pins as in the base DEF of run 41, exact in DEF units; no SRAM on a pin band | own check-floorplan-compact |
| North pins and pin order | the base's order and layer | 129 north pins in the base's order on Metal2; every pin's edge and order as the base DEF's | sign-off frozen pin_order, own check-floorplan-compact |
| LEF abstract | new outline, base's west and east pins | 1,870.08 x 1,099.98 um; west and east pins equal the base's, east ones shifted by the outline; pin order as the base's | own compare-compact-views |
| Behavior | every port cycle as release 1.1 with `FULL_ONLY` at 0 | the patched bench passes on RTL, synthesized and final netlists, 12 runs each | sign-off bench, gatesim |
| Equivalence | the patched RTL | final netlist equal to the base-metal synthesis and to the patched RTL | sign-off equiv, rtl |
| Coverage and mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30, 20 of 20 | sign-off coverage, mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | 0 markers | 0 markers in 862 rules (run separately on the layout of run 41, the same DEF) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Control outputs after reset | known | known in every cycle, routed netlist; CONTROL known before its first write | own check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, in the synthesized and the routed netlist | own check-reset-choices |
| RTL-level own checks | on the RTL that the layout is built from | four-state reset, snapshot handshake and window seeds pass on the `FULL_ONLY` RTL, each bad input rejected | own rtl-checks-full-only |
| Spare cells | a group in every 150 um tile of the channels and columns, by each bank and port group | 1,012 cells in 92 groups (75 tiles, 12 banks, 5 port groups), 11,177 um2 (2.08%), ties and open outputs checked | own check-spare-cells |
| Layer density | given to the chip | Activ 35.01% of the die (the kit's 35% met), every Activ window met; metals before fill in [doc/integration.rst](doc/integration.rst) | own density-report |
| Power | reported | 46.3 mW at the typical corner in the workload run, with the modelling limits of the integration notes | sign-off power |

## Targets and results of the 160 MHz grade

Figures are from the sign-off of run 41 (`--record`, commit `b204cb1`) at the
slow corner (1.08 V, 125 C) with extracted parasitics and 5% derates, unless
the row says otherwise. "Sign-off" names a check of the `signoff` command,
"own" one of the project's scripts in `scripts/signoff/`, and "figures" the
per-interface tables in [runs/figures-160.rst](runs/figures-160.rst), which
time the sign-off run's layout and parasitics with the grade's constraints and
match the sign-off's worst slack to within 2 ps.

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 160 MHz (6.25 ns), setup uncertainty 0.22 ns | worst setup slack +0.234 ns (func), +2.546 ns (shift) | sign-off slack |
| clk_cfg | 80 MHz, divided from the same source, edge-aligned | met in the same runs | sign-off slack |
| Scan shift | 25 MHz (40 ns) | met, and 8 chains flushed | sign-off slack, own check-scan-shift |
| Hold uncertainty | 60 ps in both modes | worst hold slack +0.077 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.325 ns worst tree pin, 0.166 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 8% | 0.63% | own check-hold-share |
| Clock skew, registers | 0.6 ns | clk_core 0.193 ns, clk_cfg 0.049 ns (slow); 0.080 and 0.021 ns fast | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.369 ns early at slow (0.148 ns fast) | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.136 ns (func), 1.214 ns (shift) | own check-clock-tree |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.484 ns slow, hold +0.104 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +2.017 ns slow, hold +0.178 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +1.046 ns slow, hold +0.139 ns fast | figures |
| AXI4-Lite input delay (clk_cfg) | 7.3 ns | setup +3.601 ns slow, hold +0.105 ns fast | figures |
| AXI4-Lite output delay (clk_cfg) | 7.3 ns | setup +3.837 ns slow, hold +0.173 ns fast | figures |
| Static IR drop per rail | 2% | 0.08% (1.0 mV) at 53.3 mW | sign-off ir |
| Outline | 2,174.88 x 1,099.98 um | 2,174.88 x 1,099.98 um (2,392,325 um2) | sign-off goals |
| Pins and pin order | the block's | equal to the base DEF of the same commit; LEF pins, outline and obstructions equal | sign-off frozen, own compare-grade-views |
| Macros | twelve 256x16 two-port SRAMs | 690,247 um2 of macros | sign-off goals |
| Behavior | every port cycle as release 1.1, latency 13 | the locked bench passes, 13 cycles for every cell | sign-off bench, gatesim, goals |
| Throughput | 40 M cells/s (locked goal 39.9) | 39.99 M cells/s in the workload run | sign-off goals |
| Placed cells | | 32,925, of which 979 spare cells (52.8% of the core, 52.4% without the spares) | sign-off placement, own check-utilization |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20 | sign-off coverage, mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | clean | 0 markers in 862 rules (run separately on the layout of run 41) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Control outputs after reset | known | known in every cycle, routed netlist | own check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, synthesized and routed netlists | own check-reset-choices |
| Snapshot handshake | asserted in every bench run | 12 runs at 6.25 ns, no error | own check-snapshot-handshake |
| Spare cells | as the block | 979 cells in 89 groups (2.02%), checked as the block's | own check-spare-cells |
| Layer density | given to the chip | Activ 34.1% of the die, every Activ window met; metals in [doc/integration.rst](doc/integration.rst) | own density-report |

## Targets and results of the 137.5 MHz block

The same sign-off of run 41 (`--record`, commit `b204cb1`) as the 160 MHz grade
above, with the figures in [runs/figures-base.rst](runs/figures-base.rst) and
[runs/figures-eco.rst](runs/figures-eco.rst).

| Item | Target | Measured | By |
|---|---|---|---|
| clk_core | 137.5 MHz (7.27 ns), setup uncertainty 0.22 ns | worst setup slack +0.595 ns (func), +3.146 ns (shift) | sign-off slack |
| clk_cfg | 68.75 MHz, edge-aligned with clk_core | met in the same runs | sign-off slack |
| Hold uncertainty | 40 ps | worst hold slack +0.032 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 1.2 ns | no violation | sign-off electrical |
| Clock-path transition | 0.9 ns, 0.5 ns at the SRAM clock pins | 0.349 ns worst tree pin, 0.189 ns at the SRAM clock pins | own check-clock-tree |
| Hold buffers, share of cell area | 6% | 0.42% | own check-hold-share |
| West input delay (`cell_*`, `hist_*`) | 2.9 ns | setup +0.737 ns slow, hold +0.040 ns fast | figures |
| West output delay (`hist_ready`) | 3.3 ns | setup +2.924 ns slow, hold +0.264 ns fast | figures |
| East output delay (`res_*`) | 3.3 ns | setup +1.607 ns slow, hold +0.183 ns fast | figures |
| AXI4-Lite input delay (clk_cfg) | 7.3 ns | setup +5.550 ns slow, hold +0.119 ns fast | figures |
| AXI4-Lite output delay (clk_cfg) | 7.3 ns | setup +5.843 ns slow, hold +0.183 ns fast | figures |
| Clock skew, registers | 0.6 ns | clk_core 0.184 ns, clk_cfg 0.050 ns (slow); 0.109 and 0.023 ns fast | own check-clock-tree |
| SRAM clock advance | 0.35 ns early, by plan | 0.376 ns early at slow (0.154 ns fast) | own check-clock-tree |
| Insertion delay | 3.0 ns | 1.268 ns (func), 1.353 ns (shift) | own check-clock-tree |
| Static IR drop per rail | 2% | 0.12% (1.4 mV) at 45.1 mW | sign-off ir |
| Utilization at RTL freeze | 52% | 52.1% of 2,154.72 x 1,077.30 um without the spare cells, 52.6% with them | own check-utilization |
| Outline at RTL freeze | 2,392,400 um2 at most | 2,392,325 um2 (2,174.88 x 1,099.98 um) | sign-off goals |
| Placed cells | about 31,000 | 32,290, of which 979 spare cells | sign-off placement |
| Throughput | 27 M cells/s | 34.38 M cells/s | testbench workload run |
| Latency | 15 cycles at most, equal for every cell | 13 cycles for every cell | testbench, every run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | clean | 0 markers in 862 rules on the base and on the ECO revision (run separately on the layouts of run 41, the same DEFs) | sign-off drc with `-D decks=extra` |
| TopMetal2 | nothing drawn | no shape | own check-topmetal2 |
| Scan | 8 chains, no clock mixed | 8 chains, each flushed | own check-scan-shift |
| Control outputs after reset | known | known in every cycle, RTL and routed netlist | own check-x-reset, check-x-reset-netlist |
| Resets and synchronizers | only the test_mode bypasses before them | the two bypasses, in the synthesized and both routed netlists | own check-reset-choices |
| Window run across seeds | passes at every seed | 38 of 38 runs pass (10 simulator and 10 bench seeds, both simulators) | own check-window-seeds |
| Spare cells | about 2% of the cell area, a group in every 150 um tile of the channels and spine, by each bank and port group | 979 cells in 89 groups, 10,859 um2 (2.05%), ties and open outputs checked | own check-spare-cells |
| Metal-only change through spares | shown on the routed base | a spare buffer and an inverter pair wired into two nets of the run-41 base, 7 nets routed again, every base layer and cell held: SIGNOFF PASS, setup +0.594 ns, hold +0.032 ns (run 43) | sign-off frozen, `signoff/spare_trial.toml` |
| Layer density | given to the chip | Activ 34.0% of the die (35% is the chip's minimum), every Activ window met; metals before fill in [doc/integration.rst](doc/integration.rst) | own density-report |

The ECO revision against its own targets:

| Item | ECO target | Measured | By |
|---|---|---|---|
| Hold uncertainty | 60 ps | worst hold slack +0.072 ns over both modes and all corners (shift, fast) | sign-off slack |
| Max transition, core nets | 0.9 ns | no violation | sign-off electrical |
| Hold buffers, share of cell area | 8% | 0.59% | own check-hold-share |
| Setup at the slow corner | WNS of zero or better | +0.577 ns | sign-off slack |
| West input delay | 2.9 ns | setup +0.606 ns slow, hold +0.095 ns fast | figures |
| West and east output delay | 3.3 ns | `hist_ready` +2.924 / +0.245 ns, `res_*` +1.610 / +0.163 ns (setup slow / hold fast) | figures |
| AXI4-Lite input and output delay | 7.3 ns | inputs +5.550 / +0.099 ns, outputs +5.844 / +0.163 ns | figures |
| Instances moved | 2% at most | 5 of 32,302 (157 added, 22 resized) | ECO script, sign-off frozen |
| Frozen RTL, tree, macros, outline, pins | unchanged | unchanged, no new flop | sign-off frozen, equiv |

## Results of the metal-only revisions

![The change of scan_integrator-base-metal](doc/images/scan_integrator-base-metal.png)

The picture shows the wires of the nets that the change of
`scan_integrator-base-metal` routed again and the spares it used (red), over
the die, the SRAMs and the spares left (grey), drawn from the routed DEF of
run 41 and its plan (`build/metal/base/plan.txt`) by `make doc-image-metal`
(`scripts/report/metal_image.py`). From the top: the `FULL_ONLY` register
and its read mux in the port group by the north pins, the hold mux, the read
decode's NAND2 and a buffer in the tile below, the wire down the spine with
a second buffer, the first synchronizer stage in the south channel, the
second stage beside the drop term (NOR2, inverter and OAI21) lower in the
channel, and the wire along the channel with an inverter pair and two
buffers to the `res_valid` mux by the east pins. The grade's picture is
`doc/images/scan_integrator_160-metal.png`.

Figures are from the sign-off of run 41 (`--record`, lanes from commit
`b204cb1`): slow corner with extracted parasitics for setup, all corners and
both modes for hold. The base's change was planned with the metal plan of
commit `97349b4`. The grade's was planned and signed off at commit
`7482d48`, and its own checks, hand-off views and view comparison ran at
`81c1e2d`. The ECO revision's change was planned and signed off at commit
`1f4a078`. `scan_integrator-base-metal` and `scan_integrator-eco-metal` meet
their starts' targets, and their setup and hold figures equal their starts',
since the worst paths don't pass the change. `scan_integrator_160-metal`
meets its start's targets, with a setup slack 1 ps below its start's and the
same hold slack.

| Item | `scan_integrator-base-metal` | `scan_integrator-eco-metal` | `scan_integrator_160-metal` |
|---|---|---|---|
| Start | routed base | routed ECO revision | routed 160 MHz grade |
| Targets | 40 ps hold, 1.2 ns transition, 7.27 ns | 60 ps hold, 0.9 ns transition, 7.27 ns | 60 ps hold, 0.9 ns transition, 6.25 ns |
| Setup slack, func (ns) | +0.595 | +0.577 | +0.233 |
| Hold slack (ns) | +0.032 | +0.072 | +0.077 |
| Transition and capacitance | no violation | no violation | no violation |
| Frozen to the start | 9 of 9 items; 0 cells added, removed, resized or moved; 47 nets rerouted | the same; 47 nets rerouted | the same; 50 nets rerouted |
| Spares used | 16 in 10 groups | 16 in 10 groups | 16 in 12 groups |
| Spare diodes | none needed | none needed | none needed |
| Equivalence and RTL match | the patched RTL and its synthesis | same | same |
| Bench and gate-level runs | 12 runs of the patched bench on RTL, synthesized and final netlists | same | same, at 6.25 ns |
| Coverage and mutants | 100% and 100%; 29 of 30, 20 of 20 | same | same |
| DRC, LVS, antenna | clean | clean | clean |
| Power, IR drop | 45.1 mW, 0.12% | 45.0 mW, 0.12% | 53.3 mW, 0.08% |
| Own checks | clock tree, hold share, scan flush, four-state netlist, reset choices, TopMetal2, utilization, spare cells against the list: pass | the same: pass | the same: pass |
| LEF abstract and pin order | equal to the base's | equal to the ECO revision's | equal to the grade's |

## What is closed and what is open

All eight layouts pass sign-off at their targets in run 41 (`--record`):
`scan_integrator-base` (29 checks), `-eco`, `-base-metal`, `-eco-metal`,
`scan_integrator_160`, `scan_integrator_160-metal` and
`scan_integrator_compact` (30 each) and `scan_integrator_w128` (29), with
every own check and bad-input check passing and the hand-off views built and
checked. The kit's extra DRC rules gave 0 markers in 862 rules on the base,
the ECO revision, the grade, the compact and the derivative, each in a run
of its own on the run's GDS.
`make signoff` compares the eight DEFs with those of run 41
(`runs/41-defs.sha256`). Run 42, `make signoff SIGNOFF_RELEASE=--release`
in a fresh clone of `99107be` with an empty build folder, gave `SIGNOFF
PASS` for all eight under the release bars, with the same checks and
figures, every own and bad-input check passing, and the eight DEFs equal to
run 41's. Run 43 signed off the metal-only spare trial on the base of run
41 (setup +0.594 ns, hold +0.032 ns). CI is given below.

Closed since release 1.6:

- The history writer's start write no longer meets a read of the cell
  accepted one period before the clearing cell (review row S11), in the RTL
  of every layout, with the locked bench's case in the window run and a
  simulator error now failing `check-window-seeds`.
- The interface's copy-refresh figure after a core reset (7 or 8 clk_core
  cycles), its register-reset figures with `test_mode` at 1, and eleven
  outcomes that it left open.
- The metal-only plan takes the nearest spare within its group's budget and
  keeps every net of the start within the Liberty's fanout limit; the spare
  check accepts an input on another net of the same buffer tree, and its bad
  inputs follow each layout's own plan.
- Run 41 repeated from a clean checkout (run 42), and the spare trial run on
  the current base (run 43).
- The placed-netlist equivalence takes the synthesis stages as hints (base
  841 to 126 s in CI) and has a bad input, which CI runs on the grade.

`signoff/pending` is empty, and no locked limit was found to misstate the
requirements.

Open:

- With the kit's standard-cell Liberty (revision 0.1.4), as the hand-off
  check reads it, `scan_integrator_w128` misses setup by 0.251 ns at the slow
  corner in run 41 (0.154 ns in run 39); the sign-off's platform Liberty
  gives +0.049 ns. Its worst path is the missing-history decision into an
  SRAM read-address register, set by the 32-slot completeness test, and
  repairing to 0.4 ns of margin did not move it (run 37d).
- The flow's own estimate reads the derivative's worst path 0.16 ns better
  than the sign-off's extraction in run 41 (+0.208 against +0.049 ns); the
  derivative's repair margin of 0.2 ns covers it on this layout, with
  49 ps left.
- With the kit's Liberty copy, as the hand-off check reads it, the 160 MHz
  grade misses setup by 0.020 ns at the slow corner in run 41 (sign-off's
  platform Liberty: +0.234 ns).
- CI aims at 20 minutes and takes about 21: `.ci/run` in a fresh clone of
  `4421ce7` with an empty HOME, alone on the machine, passed all 38 steps
  in 1,239 s, every lane within its budget (layout 831, checks 951,
  function 1,166, w128 1,228 s). The w128 lane and the function lane's
  bench build now set its time. Why the placed netlists of run 41 took
  longer to pair without hints than those of release 1.6 was not found.
- `make w128-bench` fails its own bound: on an idle machine the derivative's
  twelve runs took 44.97 s together against 40 s (run record 42), 18.55 s of
  it in `reset_sweep`. The sign-off's bench check timed the same runs at
  20.9 s in its own build, which uses the same X options but other compile
  options (`-O1`); the cause of the gap was not looked into. The target is
  in neither `make signoff` nor CI.
- The derivative's spare share, 2.83%, is held to a bound of its own (2.0 to
  3.5%), not the block's 1.5 to 2.5%, because the 150 um tile rule gives 119
  tile groups on its core against 72 in the base.
- The largest shift appears three times in the derivative's RTL
  (`config_registers`, `read_scheduler`, `cell_ingress`) and must change
  together; no check ties them but the bench.
- The derivative's floorplan check does not judge where the north row sits
  over the spine, and finds an SRAM on a pin band only within 1 um of the
  west or east core edge, as the compact's does.
- The clock tree check judges the mean SRAM advance against its tolerance;
  each SRAM clock pin's advance is printed but not bounded one by one. In
  the derivative of run 41 they lie between 0.325 and 0.502 ns (mean
  0.379 ns) against the plan's 0.35 +/- 0.1 ns, and the read-data path of
  the earliest keeps +0.208 ns with the flow's parasitics (`make
  sram-paths GRADE=w128 SRAM_PATHS_STAGE=6_final`).
- `tools/synth_w128.tcl` repeats `tools/synth.tcl` but for the SRAM views and
  the constraints it reads, and `w128/flow/config.mk` repeats the block's
  outline arithmetic, since both released files stay as they are.
- The derivative's bad inputs of the spare check remove the groups of tiles
  t0602 and t0604, which its floorplan has; another floorplan may need other
  tiles.

- The compact's SRAM register and spare strips use the released scripts,
  which take MX as pins up and every other orientation as pins down. That
  holds for the R0 and MX rows that the compact uses, and its macro script
  stops on any other orientation; the scripts have no compact copies.
- The compact's power figure, 46.3 mW, carries the modelling limits of the
  integration notes: idle registers' clock pins charged twice, and the SRAM
  enables priced as independent signals; the write enables are underpriced
  the same way. No corrected figure is given, since the flip-flops' D, SCD
  and SCE pins were not repriced.
- `compact/flow/macros.tcl` and `compact/flow/pins.tcl` repeat the SRAM
  search and the bus-order procedure of `flow/macros.tcl` and `flow/pins.tcl`
  (25 and 18 lines): sharing them would change files that the released
  layouts read (review row C2).
- The channel model of the specification counts nets, not wires, and can't
  say where the placer puts the logic that joins the channels; the single
  logic column that it judged roomiest overflowed at placement (run 32).
- `check-spare-cells-compact-bad` takes out the group of tile t0406, which
  the compact's floorplan names; another floorplan would need another tile,
  which the `cmp` guard of the case reports.
- The compact's pin table (`compact/base_edge_pins.txt`) and the SHA-256
  that its check holds the base DEF to were written from the base DEF of
  run 41. Whenever the base is laid out again they must be written again
  (`compact/edge_pins.py`); the check fails until then, which is wanted.
- Activ is 34.0% of the die in the base (34.1% in the grade) against the
  kit's global 35% for a chip. Fill around the block can add about 1.9
  points, and the rows and SRAMs, 95% of the die, are out of its reach. Every
  800 um window of Activ is above its 25%.
- Every metal layer is under the kit's density minimums before the chip's
  fill, by the estimate within reach of it (integration notes).
- The spare diodes' repair step of the metal-only method has not run on a
  real antenna violation, since the trial made none.
- The proof of the beat gate covers function mode. In scan shift the scan
  multiplexer, not the gate, decides what the beat registers take, and the
  RTL has no scan.
- The new crossing is not declared to the sign-off, on the metal-only
  revisions, the compact and the deeper-memory derivative. With clk_cfg related to
  clk_core, the crossings check finds no crossing on the path from the
  `FULL_ONLY` register to its synchronizer and fails an entry that matches
  none (run 28), so the path is timed as a synchronous one. The bench's
  register-reset case covers the asynchronous clear; its resets fall 0.3 of
  a period after an edge, so the setup window in which the interface lets
  the clear take one edge more is not reached.
- No mutant of the sign-off's draw lies in the new logic. Twenty-one
  mutations of it made once by hand (register, read-back, synchronizer,
  drop term) were run on `reset_cfg`: 19 were caught, and the two left
  change nothing at the ports (`write_commit` for `write_accepted`, which a
  CONTROL write never tells apart, and the synchronizer's lost reset, which
  no result follows soon enough to show). That run is not a make target.
- The proof with the bit at 0 is of the two changed modules; the top level
  rests on a wiring check and a composition argument, and scan shift is not
  covered.
- The last slew repair on the final global route (review T6) costs the grade
  0.064 ns of setup on average (run 27). It stays, since without it 4 of 12
  grade layouts broke the slew limit against 3 with it.
- Earlier documents named the ECO revision's path (`hist_doppler[3]` to the
  slot tags) as the grade's worst; the grade's is `hist_dwell[8]` into the
  history writer's `beat_data[7]` (runs/figures-160.rst).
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
  hand-off check reads it in run 41, the 160 MHz grade and the deeper-memory
  derivative miss setup (above), and the other layouts keep positive slack
  but less of it: +0.194 ns setup (ECO revision) and +0.004 ns hold (base,
  shift, against its 40 ps) at worst. The integration notes give the
  figures.
- The project's own stages (synthesis, the start of the layout flow, the ECO
  and the trial) are redone when the contents of their inputs change, by
  content stamps under `build/stamps/` and `build/stamps_160/`. Inside the
  layout flow the stages of the flow scripts still compare the dates of their
  hook scripts, so touching a file in `flow/` without changing it redoes the
  layout stages (about 3 minutes).

## Working with the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout and Python 3. The synthesis tool, the router, the simulator and the
equivalence checker, and the versions in use, are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command, in four lanes side by side on pinned threads, each held to a time budget and the whole run to 1,680 s (CI aims at 20 minutes and takes about 21): the sign-off's lock, design, bench, mutant and coverage checks of the base and the grade and the design and bench of the base-metal revision, which stand for the compact's (`check-compact-design` holds the two descriptions equal but for the flow); the schedule check; the flows of the base, the grade and the compact through detailed placement; the equivalence of the placed netlists of the base and the grade with their RTL, and its bad input on the grade; the early sign-off of all three; the floorplan, pin, scan-chain, spare-cell, metal-plan and reset checks; the proofs of the beat clock gate and of `FULL_ONLY` at 0; the four-state reset check, the snapshot handshake assertion and the window run across seeds; and for the deeper-memory derivative its flow through detailed placement, the equivalence of its placed netlist, its early sign-off, its floorplan and pin check, the sign-off's design and bench checks and the bench-equality check. It ends with a table of the steps and a line `ci: N passed, M failed in S s`. |
| `make synth` | Synthesis of the RTL at the slow corner |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | The layout flow to placement, clock trees, routing and GDS; each stage saves a database and a DEF and starts from the one before |
| `make signoff` | For both revisions of the 137.5 MHz block, the 160 MHz grade, the metal-only revision of each, the compact derivative and the deeper-memory derivative: the whole flow to GDS, the sign-off command on it, the project's own checks, the per-interface figures, the hand-off views with their spare-cell tables and the layer-density reports, in two lanes side by side (logs in `build/signoff/lanes/`); then the eight DEFs against the SHA-256 of run 41 (`make compare-recorded-defs`, with the list in `runs/41-defs.sha256`). `SIGNOFF_GRADES=137`, `160`, `compact` or `w128` takes one of them. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars, which compare with that record |
| `GRADE=160` | Given to any target below, builds and checks the 160 MHz grade into folders of its own (`build/synth_160`, `build/orfs_160`, `build/handoff_160`, `build/owncheck_160`) |
| `GRADE=compact` | Builds and checks the compact derivative into folders of its own (`build/orfs_compact`, `build/handoff_compact`, `build/owncheck_compact`), from the base-metal revision's netlist (`build/synth_metal`) |
| `make signoff-compact GRADE=compact`, `compact-checks`, `compact-checks-bad` | The compact's sign-off, own checks and their bad inputs |
| `make check-floorplan-compact`, `check-floorplan-compact-bad` | The compact's floorplan, and its pins against the base's table and, when present, the base's routed DEF |
| `make compare-compact-views GRADE=compact` | The compact's LEF abstract and pin order against the base's |
| `GRADE=w128` | Builds and checks the deeper-memory derivative into folders of its own (`build/w128` for its patched sources, `build/synth_w128`, `build/orfs_w128`, `build/handoff_w128`, `build/owncheck_w128`) |
| `make signoff-w128 GRADE=w128`, `w128-checks`, `w128-checks-bad`, `rtl-checks-w128` | The derivative's sign-off, own checks, their bad inputs and the RTL-level checks on its copies |
| `make check-floorplan-w128 GRADE=w128`, `check-floorplan-w128-bad` | The derivative's outline, SRAMs, halos and pins on its placed and routed DEFs, and the check on a moved pin and an SRAM on a pin band |
| `make w128-bench`, `w128-bench-bad`, `w128-bench-equal`, `w128-bench-equal-bad` | The derivative's bench on its RTL, on RTL with the 4-bit row span, and the patched bench at the block's values against the locked bench |
| `make sram-paths` | The worst setup paths into each class of SRAM pin and out of the read data at a stage (`SRAM_PATHS_STAGE`, `5_1_grt` by default) |
| `make rtl-checks-full-only` | The four-state reset check, the snapshot handshake and the window run across seeds on the `FULL_ONLY` RTL, with their bad inputs |
| `make flow-global-route` | The layout flow through global route, for judging a floorplan |
| `make grade-checks GRADE=160`, `grade-checks-bad` | The grade's own checks, and each of them on its bad input |
| `make compare-grade-views GRADE=160` | The grade's LEF abstract and pin order against the 137.5 MHz base's |
| `make grade-baseline` | Times the 137.5 MHz base layout at the grade's clocks and lists the failing endpoints by path class |
| `make eco`, `make eco-signoff` | The ECO script on the routed base, and its sign-off |
| `make spare-trial`, `make spare-trial-signoff` | The metal-only trial through spare cells on the routed base, and its sign-off with the base layers frozen |
| `make check-spare-cells`, `check-spare-cells-placed`, `check-spare-cells-bad` | The spare cells of the routed or placed layout: count, area share, spread, ties and open outputs; and the check on two bad inputs |
| `make density-report`, `density-report-bad` | Layer density of a layout's GDS against the kit's density rules, over the die and in its windows (`DENSITY_GDS`, `DENSITY_NAME`), into `build/density/` |
| `make proof-beat-gate`, `proof-beat-gate-bad` | The sequential proof of the beat clock gate change on a miter of the two history writers, and the proof on a mutated gate, which must fail |
| `make -j 3 drc-extra`, `make drc-extra-compact GRADE=compact`, `make drc-extra-w128 GRADE=w128` | The kit's DRC with its extra rules on the three released layouts, side by side with four jobs each, on the compact and on the deeper-memory derivative: 862 rules, 15 to 20 minutes each, into `build/drc_extra/` |
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and pin order under `build/handoff/base/`; with `HANDOFF_REVISION=eco` the ECO revision's under `build/handoff/eco/` |
| `make timing-figures` | Slack of each interface, and the worst paths, from a sign-off run (`REVISION=base`, `eco`, `160`, `compact` or `w128`), into `runs/figures-REVISION.rst` |
| `make own-checks` | Clock skew, insertion and slew, hold-buffer share, utilization with and without the spare cells, the spare cells, no TopMetal2, scan flush, the four-state reset check on the RTL and the routed netlist, the snapshot handshake assertion, the window run across seeds and the logic before resets and synchronizers |
| `make check-window-seeds` | The window run at simulator seeds 1 to 10 and bench seeds 1 to 10, on both simulators |

The build folder is `build/`. The routed databases are under
`build/orfs/results/ihp-sg13g2/scan_integrator/` (`base/` and `eco/`) and, for
the 160 MHz grade, `build/orfs_160/results/ihp-sg13g2/scan_integrator/base/`;
the hand-off views under `build/handoff/base/`, `build/handoff/eco/` and
`build/handoff_160/base/`. The compact's are under
`build/orfs_compact/results/ihp-sg13g2/scan_integrator/base/` and
`build/handoff_compact/base/`, and the deeper-memory derivative's under
`build/orfs_w128/results/ihp-sg13g2/scan_integrator/base/` and
`build/handoff_w128/base/`.

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `eco/` | The ECO script and the ECO revision's constraints |
| `spare_trial/` | The metal-only trial through spare cells |
| `formal/` | The sequential proof of the beat clock gate change |
| `tb/` | The self-checking testbench and its reference model |
| `constraints/` | Constraints for modes `func` and `shift` and for the layout flow; the 160 MHz grade's in `constraints/grade_160/`, the compact's in `constraints/compact/`, the deeper-memory derivative's in `constraints/w128/` |
| `compact/` | The compact derivative's layout settings, macro and pin scripts, the base's pin table and its make rules |
| `w128/` | The deeper-memory derivative's RTL patch, SRAM wrapper, bench patches, layout settings and make rules |
| `flow/` | Flow settings and the floorplan, macro, pin, power-grid, scan, clock-tree and routing scripts |
| `tools/` | Everything that names the implementation tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and the record of each run that decided something |
| `tests/` | The schedule check and the bad inputs of the project's checks |
