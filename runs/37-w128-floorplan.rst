Deeper-memory floorplan: outline, arrangement and closure
=========================================================

Runs 37a to 37d, 38a, 39 and 40. The deeper-memory derivative (Scan integrator
specification, Deeper-memory derivative) has twelve 512x16 SRAMs of 402.61
by 219.77 um, 1,061,779 um2 against the block's 690,247. These runs size its
outline at RTL freeze, judge the arrangement at global route by the
congestion and the two SRAM paths of the specification's SRAM timing of the
derivative, and close the layout. Every run builds the derivative's netlist
(``make GRADE=w128 synth``, RTL of commit ``654e536``) with the flow's six
threads:

.. code-block:: sh

   make GRADE=w128 flow-global-route
   make GRADE=w128 sram-paths SRAM_PATHS_STAGE=5_1_grt
   make GRADE=w128 flow-final
   make GRADE=w128 sram-paths SRAM_PATHS_STAGE=6_final
   signoff run signoff/scan_integrator_w128.toml --only slack,electrical -j 12 --out build/signoff/w128-trial

``make sram-paths`` (``scripts/report/sram_paths.tcl``) times the stage's
database at the slow corner in function mode with the built tree, with wires
estimated from global routing at ``5_1_grt`` and with the flow's extracted
parasitics at ``6_final``, and gives the worst setup slack into each class of
SRAM pin and out of the read data. Each flow to global route took about four
minutes, and to GDS about eight.

Figures
-------

Overflow is the global router's count of tracks over the adjusted capacity
after repair, all with free tracks in the physical layer. Setup and hold are
the flow's own figures at the slow and fast corner, and sign-off's where the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 12 12 12 18

   * - Run
     - Die (um)
     - Global route: overflow
     - Global route: setup (ns)
     - Write data into ``A_DIN`` (ns)
     - Read data from ``B_DOUT`` (ns)
     - Routed: setup / hold (ns)
   * - 37a, rows by age, plan's cell estimate
     - 2,499.84 x 1,262.52
     - 27 on 20 edges
     - +0.217
     - +2.325
     - +0.217
     - +0.180 / +0.089, 0 violations
   * - 37b, rows by age, outline at RTL freeze
     - 2,515.20 x 1,270.08
     - 2 on 2 edges
     - +0.203
     - +2.575 (routed +1.856)
     - +0.263 (routed +0.257)
     - +0.140 / +0.097; sign-off -0.048 / +0.076
   * - 37c, as 37b, setup repaired to 0.2 ns beyond the uncertainty
     - 2,515.20 x 1,270.08
     - 1 on 1 edge
     - +0.261
     - +2.183 (routed +2.046)
     - +0.262 (routed +0.266)
     - +0.266 / +0.087; sign-off +0.125 / +0.066
   * - 37d, as 37c, setup repaired to 0.4 ns beyond the uncertainty
     - 2,515.20 x 1,270.08
     - not taken
     - not taken
     - not taken
     - not taken
     - +0.257 / +0.079, 38 more cells than 37c
   * - 38a, columns by age, east logic column of 380 um
     - 2,515.20 x 1,270.08
     - 4 on 4 edges
     - +0.161
     - +1.668
     - +0.161
     - not routed

Outline at RTL freeze (37a, 37b)
--------------------------------

Run 37a placed the frozen RTL on the core of the plan's estimate, 537,000 um2
of cells. The routed layout held 35,497 cells of 574,053 um2, of which 1,485
spare cells of 16,201 um2, so 557,852 um2 as the base counts utilization
(``check-utilization``: 53.2% of that core with the spares, 52.7% without).
The estimate was 21,000 um2 short, about what the 32-slot tags and
completeness bits of the history writer add to the plan's 17,000 um2 once
scan and repair have taken their share. At 52% the core is 2,495.04 by
1,247.40 um (5,198 sites by 330 rows) and the die 2,515.20 by 1,270.08 um,
3,194,505 um2, within the 3,200,000 um2 of the limits. Run 37b is that
outline.

Arrangement (37a to 37c, 38a)
-----------------------------

The rows by age leave channels of 290.53 and 293.78 um and a spine of
884.60 um at the outline of RTL freeze. In 37a the tightest place of the
global route was the corner where the south channel meets the spine at the
age-2 row, 103% of what detailed routing can fill on a 28.8 um square and
nothing of the die above 100%. At the larger outline of 37b the overflow
fell to 2 tracks. Detailed routing left no violation in any of the three
runs.

Run 38a tried the compact's arrangement on the same outline: three columns
of four SRAMs by age between a west logic column of 907 um and an east one
of 380 um (the compact's macro script with ``COMPACT_EAST_COLUMN_UM=380``),
with the west and east pins at the base's heights from the compact's pin
script, since the base's channel rule finds no channels west of the core's
centre in that arrangement. Its channels are 181 and 184 um. It overflowed
by 4 tracks at global route, and both SRAM paths came out worse than with the
rows: the write data 0.5 ns, from the read scheduler's bank selects across
the SRAM columns to the age-3 banks, and the read data 0.1 ns. The rows by
age are kept.

SRAM paths (W3)
---------------

The write-data path, which limits the base at +0.595 ns, has 1.9 to 2.6 ns
here in every run with the rows by age. In run 37c the worst runs from
``u_read_scheduler.group_valid_1`` through the odd-read select, 12 cells, and
1.15 ns of rebuffered wire to ``A_DIN[10]`` of the age-2 bank 2, arriving at
6.40 ns against an SRAM clock 0.41 ns early and a Liberty setup of -0.60 ns.
The specification's estimate took the base's 2.28 ns of rebuffered wire and
added about 0.4 ns for the wider spine, and was pessimistic by about 1.5 ns.
The advance is therefore bounded above by far more than its tolerance, and
the odd-read select is not registered. The read-data path is the tighter of
the two, +0.26 ns on the routed layout with the SRAM clock pins 0.32 to
0.41 ns early and their slew at most 0.141 ns at the slow corner.

Missing-history decision (37b, 37c)
-----------------------------------

Sign-off of run 37b read -0.048 ns setup at the slow corner in function mode
where the flow's own figure was +0.140 ns, on the path from
``u_cell_ingress.decision_first_position[3]`` through the history writer's
32-slot completeness test (``decision_missing``) and the read scheduler's
age mask into ``read_address_register[6]`` of the age-1 bank 2, 24 levels
and 6.63 ns from the register's clock to its pin::

   u_cell_ingress.decision_first_position[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)   1.8337
   _28465_/Y (sg13g2_nor4_1)                                                 4.6327
   rebuffer14776/Y (sg13g2_inv_2)                                            7.9693
   ...read_address_register[6]$_SDFF_PP0_/D                                  7.9913
   slack (VIOLATED)                                                         -0.0475

Sign-off's slow corner scales the extracted capacitance by 1.12 and its
extraction reads the long wire to the SRAM a little worse than the flow's, so
the two differ by about 0.19 ns on this path. Run 37c repairs setup to
0.2 ns beyond the uncertainty (``SETUP_SLACK_MARGIN`` in
``w128/flow/config.mk``) for 48 more cells, and sign-off then reads
+0.125 ns setup and +0.066 ns hold.

Run 37d repaired to 0.4 ns beyond the uncertainty instead (``make GRADE=w128
SETUP_SLACK_MARGIN=0.4`` in a flow folder of its own) and came out at
+0.257 ns in the flow's figure, no better than 37c's +0.266 ns: the repair
can't shorten the decision's 24 levels of logic, only the wire after them.
37c's margin is kept. With the kit's standard-cell Liberty (revision 0.1.4),
as the hand-off check reads it, the same path is -0.154 ns on run 37c's
layout; the integration notes give it to the chip.

Record (run 39)
---------------

Run 39 is ``make GRADE=w128 signoff-w128 SIGNOFF_FLAGS=--record`` at commit
``54492bd`` (the bench's plusargs were in the working tree as that commit
holds them). It rebuilt run 37c's layout byte for byte (DEF SHA-256
``4a12b506...``) and ended with ``SIGNOFF PASS scan_integrator_w128: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, the 16
figures written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 679 of 679, branches 268 of 268
   PASS  mutants      2 of 2 items passed      29 of 30, control 20 of 20
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed      0.06925 % VDD, 0.0685 % VSS
   PASS  power        4 of 4 items passed      46.91 mW, typical corner, workload run
   PASS  goals        6 of 6 items passed
   figures: bench_mcells_per_s=34.38 bench_latency_cycles=13 die_area_um2=3.1945e+06
            power_mw=46.911 setup_slack_ns=0.12517 hold_slack_ns=0.066288

The worst setup path is the missing-history decision of section
Missing-history decision, now from ``decision_first_position[5]``:

.. code-block:: text

   Startpoint: u_cell_ingress.decision_first_position[5]$_DFFE_PP_
   Endpoint: u_window_buffers.g_age[0].g_bank[0].u_sram.read_address_register[0]$_SDFF_PP0_
     u_cell_ingress.decision_first_position[5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)        1.8025
     _28465_/Y (sg13g2_nor4_1)                                                       4.7235
     rebuffer11673/Y (sg13g2_inv_8)                                                  6.1765
     ...read_address_register[0]$_SDFF_PP0_/D                                        7.6800
                                        -0.2200  clock uncertainty
                                        -0.4721  library setup time
                                         0.1252  slack (MET)

The worst hold path, in scan shift at the fast corner, is the copy of
``AGES`` from the configuration registers into core control, clocked by
clk_cfg and clk_core from one source:

.. code-block:: text

   Startpoint: u_config_registers.ages_request[0]$_DFFE_PP_
   Endpoint: u_core_control.ages[0]$_DFF_P_
     u_config_registers.ages_request[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)    0.6252
     u_core_control.ages[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)                  0.6284
                                         0.0600  clock uncertainty
                                        -0.1008  library hold time
                                         0.0663  slack (MET)

Every own check and its bad input passed (``w128-checks``,
``w128-checks-bad``, ``rtl-checks-w128``, ``check-floorplan-w128`` and its bad
twin), the hand-off views were built and checked, and the density report
was written. The figures of each interface are in ``runs/figures-w128.rst``.
The surviving mutant is the block's, review row S6: the output stage of a
``CLEAR_COUNTERS`` synchronizer without its reset.

The kit's extra DRC rules (``make drc-extra-w128 GRADE=w128``) ran on run
37c's layout, the same DEF, with four jobs in 1,384 s: 862 rules, 0 markers.

Release run (run 40)
--------------------

Run 40 is ``make signoff SIGNOFF_RELEASE=--release`` from a clean checkout
of ``65fd86a`` with an empty build folder, the eight layouts in two lanes
side by side. It took 159 min 18 s and ended with ``signoff: PASS with
GRADE=137 160 compact w128``. The derivative rebuilt run 39's DEF byte for
byte (``4a12b506...``) and gave ``SIGNOFF PASS scan_integrator_w128: 30
passed``, its record compared; every own check and bad input passed again,
and ``compare-released-defs`` found the seven released DEFs equal to release
1.5's:

.. code-block:: text

   signoff: GRADE=160 done at 03:08:28, PASS
   signoff: GRADE=compact done at 03:45:48, PASS
   signoff: GRADE=137 done at 04:14:55, PASS
   signoff: GRADE=w128 done at 04:40:50, PASS
   compare-released-defs: PASS, the seven DEFs equal release 1.5's
   compare-released-defs-bad: PASS, the changed hash was rejected
   signoff: PASS with GRADE=137 160 compact w128

Not run or open
---------------

* The rows by age and the columns by age were the only arrangements placed;
  since the rows closed, no third floorplan was needed.
* The columns of run 38a took the west and east pins at the base's heights,
  not by a channel rule of their own, and were not routed.
* The flow's estimate and sign-off differ by about 0.19 ns on the decision
  path; the margin of 0.2 ns covers it in this layout only.
* With the kit's standard-cell Liberty the decision path misses by
  0.154 ns (integration notes).
