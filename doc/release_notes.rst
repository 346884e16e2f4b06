Scan integrator release notes
=============================

After release 1.6: start write of the history writer
----------------------------------------------------

This state is not a release: no release has been named of it. Its eight
layouts are signed off in run 41 (``--record``), and run 42 signed them off
again with the release bars from a clean checkout of ``99107be``. Release
1.6 stays commit ``65fd86a``, and its layouts, like every earlier release's,
carry the conflict below.

* A beat that starts the history writer at a new row is written one cycle
  after it used to be, in the cycle in which ``hist_ready`` is low after it
  (``start_write`` in the history writer). Written at once, its write met
  the last read group of the cell accepted one period before the cell that
  opened the start, on the same SRAM word, with a start beat at the edge
  after that cell. Rule 4's edge, the latency and the cell rate are
  unchanged (Scan integrator specification, Memories and address map;
  review row S11). ``scan_integrator_w128`` carries the same change through
  ``w128/rtl.patch``.
* The locked testbench holds the case in its window run
  (``start_slot_case``). ``w128/bench.patch`` gives the case the
  derivative's window, and prints what the locked bench prints at the
  block's values.
* ``check-window-seeds`` fails a run that reports a simulator error, such
  as the SRAM wrapper's assertion, which the simulator of the own checks
  reports and runs on past. Its bad twin rejects the start written at once.
* The miter of the beat-gate proof carries the start write in its
  invariant.
* Every layout was laid out again from its netlist by the committed flow,
  and the ECO and the three metal-only revisions ran again on the new
  starts. The metal-only plan now takes the nearest spare that its group's
  budget allows, and keeps every net of the start within the Liberty's
  fanout limit by moving a new input to another net of the same buffer
  tree. Both were needed on the new layouts (run record 41).
* The compact's edge-pin table is written again from the new base DEF; its
  pins are unchanged.
* ``make signoff`` compares the eight DEFs with those of run 41
  (``RECORDED_DEFS``, ``runs/41-defs.sha256``).
* The interface states the first refresh after a core reset as 7 or 8
  clk_core cycles, the register-reset figures with ``test_mode`` at 1, and
  eleven outcomes that it left open (Scan integrator interface, Copy
  handshake, Requests that meet, Resets, Enable and configuration copy,
  History window).
* Run 41 (``--record``) gave ``SIGNOFF PASS`` for all eight layouts, with
  every own check and bad-input check passing, the hand-off views built and
  checked and 0 markers in the kit's 862 extra DRC rules on the base, the
  ECO revision, the grade, the compact and the derivative. With the kit's
  Liberty copy the grade now misses setup by 0.020 ns and the derivative by
  0.251 ns (integration notes).
* Run 42, ``make signoff SIGNOFF_RELEASE=--release`` in a fresh clone of
  ``99107be`` with an empty build folder, gave ``SIGNOFF PASS`` for all
  eight layouts under the release bars, with every own check and bad-input
  check passing, and rebuilt the eight DEFs of run 41 byte for byte (run
  record 42).
* The spare trial ran on the base of run 41 (run 43): ``SIGNOFF PASS`` with
  the base layers frozen, setup +0.594 ns, hold +0.032 ns.
* The placed-netlist equivalence takes the stages of the synthesis run as
  hints, which the checker does not believe: in CI the base's fell from
  841 to 126 s. Its new bad input, the first XOR gate drawn as an OR, is
  rejected on the grade in CI.
* CI takes about 21 minutes against its aim of 20: ``.ci/run`` in a fresh
  clone of ``4421ce7`` with an empty HOME, alone on the machine, 38 passed,
  0 failed in 1,239 s, every lane within its new budget.
* ``make w128-bench`` fails its own 40 s bound on an idle machine
  (44.97 s); the sign-off's bench check times the same runs at 20.9 s.

Release 1.6
-----------

Release 1.6 of the scan integrator is commit ``65fd86a`` of the repository
(local tag ``release-1.6``). Its release run (run 40), ``make signoff
SIGNOFF_RELEASE=--release`` from a clean checkout with an empty build
folder, gave ``SIGNOFF PASS`` for all eight layouts in 2 h 39 min
(30 to 31 checks each, w128 30 with its record compared), with every own check and bad-input check passing, the hand-off
views built and checked, and the seven released DEFs equal to release 1.5's
SHA-256. It adds ``scan_integrator_w128``, the
deeper-memory derivative: the 137.5 MHz block with ``CONTROL.FULL_ONLY`` and
twelve 512x16 SRAMs holding a window of 128 range cells per age, for shifts
of up to 56 range cells (Scan integrator specification, Deeper-memory
derivative). The seven layouts of release 1.5 stay as released: the release
run rebuilds their DEFs byte for byte and compares them with the SHA-256 of
release 1.5 (``runs/release-1.5-defs.sha256``). ``rtl/``, the locked testbench
and model, the released constraints, ``flow/``, ``tools/synth.tcl`` and
``compact/`` are unchanged; the lock adds the derivative's limits. Release
1.5 stays commit ``352f25b``, and releases 1.4 to 1.0 stay ``f1c44c6``,
``63ca68e``, ``06df310``, ``6391d10`` and ``0fb54e2``.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's function (Scan integrator interface, Deeper-memory
  derivative): 32 row slots per age with 14-bit tags, completeness within 32
  rows, ``hist_ready`` low from 32 to 63 rows past a cell's first row,
  5-bit slot index, row span and beat row, 9-bit bank words, rows
  ``(r - 56) div 4`` to ``(r + 56) div 4``, shifts checked to +/-56 at
  enable, and ``SHIFT_LIMIT`` at 0x024 reading 32 (0 on every released
  layout, where the address is unmapped). The history controller must lead
  the cells by 14 rows.
* Its RTL is the released RTL with the ``FULL_ONLY`` patch and
  ``w128/rtl.patch`` on copies in ``build/w128``, with its own 512x16
  wrapper; the specification's window audit lists every place sized by the
  window and its new value or reason (review row W1).
* Its testbench is the locked bench and model with the ``FULL_ONLY`` patches
  and ``w128/model.patch`` and ``w128/bench.patch``: the window and the
  largest shift become plusargs, and the derivative's cases run inside the
  12 runs. At the block's values the patched bench prints every line that the
  locked bench prints (``make w128-bench-equal``, with a bad twin).
* Its synthesis script (``tools/synth_w128.tcl``), layout settings
  (``w128/flow/config.mk``), constraints (``constraints/w128``, the ECO
  revision's bars) and sign-off configuration are its own, and
  ``GRADE=w128`` builds it.
* The outline was sized at RTL freeze from the routed cells: 557,852 um2 at
  52% gives a die of 2,515.20 by 1,270.08 um, 3,194,505 um2 within the limit
  of 3,200,000 um2 (W2). The block's rows by age were kept over the
  compact's columns, which overflowed more and lost 0.5 and 0.1 ns on the
  write-data and read-data paths at global route (runs 37 and 38, run
  record Deeper-memory floorplan).
* The SRAM clock pins are driven to 0.2 ns of slew (0.141 ns at most) and
  held 0.35 ns ahead of the registers within 0.1 ns, which the clock tree
  check holds for the derivative (W3). The read data keeps +0.27 ns and the
  write ports +2.0 ns on the routed layout, so the odd-read select stays as
  in the block.
* Setup is repaired to 0.2 ns beyond the uncertainty, since sign-off read
  the missing-history decision into the SRAM read-address registers 0.19 ns
  worse than the flow did (run 37b).
* The own checks, hand-off, figure and picture scripts read the SRAM from
  ``SRAM_NAME`` (the 256x16 by default); the derivative has its floorplan and
  pin check (``check-floorplan-w128``), the RTL-level checks on its copies
  (``rtl-checks-w128``) and a spare share bound of its own for the 136 groups
  that the tile rule gives on its core.
* ``make signoff`` covers eight layouts in two lanes side by side and
  compares the seven released DEFs with release 1.5's SHA-256.
* CI gains a fourth lane for the derivative (flow through detailed
  placement, equivalence of the placed netlist, early sign-off, floorplan
  check, design and bench, bench equality) and a time budget for each lane
  (W5). The CI run of ``d49570c`` from a fresh clone took
  1,213 s, over its aim, with the bench-equality check alone at 516 s; its
  two bench builds now run side by side. The CI run of the release commit,
  beside the release run, failed that check's bad twin, which ``make -j 2``
  started before the check had written what it reads (37 passed, 1 failed,
  1,142 s); ``7ea29e2`` runs the two in turn and budgets each lane for a
  loaded machine. ``.ci/run`` on a fresh clone of ``cb97a05`` with an empty
  HOME, beside the release run: 38 passed, 0 failed in 1,069 s (18 minutes),
  the lanes at 941 s (layouts), 872 s (function), 757 s (checks) and 1,059 s
  (w128) against budgets of 1,080 and 1,140 s.

Deeper-memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of run 39 (``--record``, commit ``54492bd``), slow corner with
extracted parasitics for setup, all corners and both modes for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - ``scan_integrator_w128``
   * - Setup slack, func / shift
     - 0 or better
     - +0.125 / +4.344 ns
   * - Hold slack, 60 ps uncertainty
     - 0 or better
     - +0.066 ns (shift, fast)
   * - Transition
     - 0.9 ns
     - 0.765 ns at worst
   * - SRAM clock advance, slew
     - 0.35 +/- 0.1 ns, 0.2 ns
     - 0.321 to 0.412 ns, 0.141 ns
   * - Skew, insertion
     - 0.6 ns, 3.0 ns
     - 0.204 ns, 1.271 ns
   * - Hold buffers
     - 8% of cell area
     - 0.98%
   * - Die
     - 3,200,000 um2 at most
     - 3,194,505 um2
   * - Utilization at RTL freeze
     - 52%
     - 52.1% without spares, 52.6% with
   * - Latency, throughput
     - 13 cycles, 34.3 M cells/s
     - 13, 34.38 M cells/s
   * - Power, static drop
     - reported, 2%
     - 46.9 mW, 0.07%
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 29 of 30, 20 of 20
   * - DRC (main and extra rules), LVS
     - clean
     - clean; 0 markers in 862 extra rules


Release 1.5
-----------

Release 1.5 of the scan integrator is commit ``352f25b`` of the repository
(local tag ``release-1.5``). It adds ``scan_integrator_compact``, the block
with ``CONTROL.FULL_ONLY`` laid out again for the next chip's slot of
1,870.08 by 1,099.98 um, and holds the six layouts of release 1.4 as released:
the release run rebuilds their DEFs byte for byte and compares them with the
SHA-256 that release 1.4 recorded (``runs/release-1.4-defs.sha256``). The
RTL, the locked testbench and model, the released constraints and every file
in ``flow/`` are unchanged; the lock adds the compact's limits and the
``FULL_ONLY`` bench and model patches of release 1.4. Release 1.4 stays
commit ``f1c44c6``, and releases 1.3 to 1.0 stay ``63ca68e``, ``06df310``,
``6391d10`` and ``0fb54e2``.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The compact derivative (Scan integrator specification, Compact
  derivative): the base-metal revision's netlist in an outline 304.80 um
  narrower, three columns of four SRAMs between a west logic column of
  410 um for the front end and an east one of 180 um for the back end, the
  west and east pins where the base has them, and the north pins in the
  base's order over the west logic column. Its settings and scripts are in
  ``compact/flow`` and its constraints, the ECO revision's bars, in
  ``constraints/compact``; ``GRADE=compact`` builds and checks it.
* Four arrangements were judged at placement and global route before the
  first detailed route (run 32, run record Compact floorplan): a single logic
  column overflowed by 556 tracks at global route and lost 0.705 ns, since
  the placer drew the back end east and joined the two channels along the
  east margin.
* Channel capacity per direction at the flow's layer adjustments, against
  the base's net counts (``scripts/report/compact_channels.py``, generated
  table Compact channel capacity).
* The floorplan and pin check of the compact (``make
  check-floorplan-compact``) holds its west and east pin shapes to the
  released base DEF, its north pins to the base's order and layer, and every
  SRAM with its halo off the pin bands; its bad twin moves one pin a track
  and one SRAM onto a band. ``scripts/compare_derivative_views.py`` holds
  the compact's LEF and pin order to the base's.
* ``make signoff`` covers seven layouts and compares the six released DEFs
  with release 1.4's SHA-256 (``make compare-released-defs``, with a bad
  twin).
* The RTL-level own checks (four-state reset, snapshot handshake, window
  seeds) also run on the ``FULL_ONLY`` RTL (``make rtl-checks-full-only``).
  The four-state bench now reads ``CONTROL`` before its first write, and
  ``check-x-reset-full-only-bad`` sees the ``FULL_ONLY`` register without its
  reset rejected.
* The spare check measures a tile's free share on the flow's sample grid,
  and follows inverter pairs on a spare register's scan connection; the
  compact showed both (``check-spare-cells-compact-bad``).
* CI runs in three lanes side by side on pinned threads and adds the
  compact's flow through detailed placement, its floorplan and pin check,
  its early sign-off and a check that its design description is the
  base-metal revision's but for the flow. ``.ci/run`` on a fresh clone of
  the release commit with an empty HOME, beside the release run (load about
  15 on 15 cores): 31 passed, 0 failed in 835 s (14 minutes), against 27
  steps and 27 minutes in release 1.4. Its longest step is the equivalence
  of the base's placed netlist with the RTL (514 s; the grade's takes 33 s),
  which runs beside the sign-off's function checks of the base (592 s).
* The integration notes state the modelling limits of the power figure,
  confirmed from the cell and SRAM Liberty and run 31's power report (review
  row P1), and gain a section on the compact derivative.

Compact derivative
~~~~~~~~~~~~~~~~~~

Figures of run 34 (``--record``, commit ``438be89``), slow corner with
extracted parasitics for setup, all corners and both modes for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - ``scan_integrator_compact``
   * - Setup slack, func (ns)
     - 0 or better at 7.27 ns, 0.22 ns uncertainty
     - +0.874
   * - Hold slack (ns)
     - 0 or better, 60 ps uncertainty
     - +0.091 (shift, fast)
   * - Transition
     - 0.9 ns
     - 0.762 ns worst
   * - Hold buffers
     - 8% of cell area
     - 2.90%
   * - Clock skew, insertion
     - 0.6 ns, 3.0 ns
     - 0.154 ns, 1.321 ns
   * - SRAM clock advance
     - 0.35 ns within 0.1 ns
     - 0.318 ns
   * - Static IR drop
     - 2%
     - 0.06% at 46.0 mW
   * - Latency, throughput
     - 13 cycles, 34.3 M cells/s
     - 13 cycles, 34.38 M cells/s
   * - Cells
     - 62,000 at most
     - 24,842 synthesized, 34,234 placed
   * - Die
     - 1,870.08 x 1,099.98 um
     - 1,870.08 x 1,099.98 um
   * - Utilization
     - 61.1% with the base's cells
     - 62.2% with the spare cells, 61.6% without
   * - West and east pins, pin order
     - the base's
     - equal to the released base DEF; LEF and pin order as the base's
   * - Coverage and mutants
     - 90%; 85% and 70%
     - 100% and 100%; 29 of 30, 20 of 20
   * - DRC, LVS, extra DRC rules
     - clean
     - 0 markers, LVS clean; 862 extra rules, 0 markers (run 35)
   * - Density
     - given to the chip
     - Activ 35.09% of the die; metals before fill as the other layouts

Release run
~~~~~~~~~~~

The record that the release bars compare with is that of run 34 for the
compact (commit ``438be89``, ``--record``, ``SIGNOFF PASS``), run 30 for the
metal-only revisions and run 24 for the released layouts, whose DEFs this
release rebuilds byte for byte. The release run is run 36, a ``make
signoff`` with ``SIGNOFF_RELEASE=--release`` over the seven layouts at commit
``352f25b`` from a clean checkout with an empty build folder. It gave
``SIGNOFF PASS`` for all seven in 9,890 s (2 h 45 min) of wall time on 15
cores, 14 minutes of it beside CI: ``scan_integrator-base`` with 30 checks,
``-eco``, ``-base-metal``, ``-eco-metal``, ``scan_integrator_160``,
``scan_integrator_160-metal`` and ``scan_integrator_compact`` with 31 each.
Every own check and bad-input check passed, the hand-off views of all seven
were built and checked, and ``make compare-released-defs`` found the six
released DEFs equal to release 1.4's SHA-256. The compact's DEF equals run
34's (SHA-256 ``869e022a...``), so run 35's extra rules hold for it, and its
figures equal run 34's. The commits after ``352f25b`` change only documents
and records. Build everything from a clean checkout with:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release


Release 1.4
-----------

Release 1.4 of the scan integrator is commit ``f1c44c6`` of the repository
(local tag ``release-1.4``). It holds the three layouts of release 1.3 as released (the
137.5 MHz base, its ECO revision and the 160 MHz grade, byte for byte the
same DEFs) and three metal-only revisions of them that add
``CONTROL.FULL_ONLY`` through the spare cells. The locked testbench and
limits are unchanged, and so are the frozen design's RTL, bench and scripts.
Releases 1.3, 1.2, 1.1 and 1.0 stay commits ``63ca68e``, ``06df310``,
``6391d10`` and ``0fb54e2``.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``CONTROL.FULL_ONLY`` (Scan integrator interface, Result filter of the
  metal-only revisions): while it is 1, a cell whose result word would carry
  a ``MISSING`` bit gives no result. The bit reaches clk_core through a
  two-stage synchronizer, and the interface states the edges at which a
  write and a register reset take effect. It exists in the metal-only
  revisions alone. The RTL, model and bench changes are patches in
  ``eco/full_only`` that make applies to copies.
* Three metal-only revisions, ``scan_integrator-base-metal``,
  ``scan_integrator-eco-metal`` and ``scan_integrator_160-metal``, each with
  its own sign-off configuration and design description, each held to its
  start's targets with the base layers, clock tree, pins, pin order, outline
  and TopVia1 to TopMetal2 frozen (Scan integrator specification, Metal-only
  revisions).
* The change is written once (``eco/full_only/change_list.txt``) and mapped
  onto each layout by a scripted stage: decode nets found by their function,
  the nearest free spare of each kind, repeated wires, incremental routing on
  Metal1 to Metal5, and antenna repair with spare diodes, which no revision
  needed. The mapping stops before routing when a kind runs out; CI runs it
  on the placed layouts of both grades.
* The spare-cell check reads the change list and the plan, and the hand-off's
  spare-cell table of each revision marks the spares used and gives what is
  left by kind and by region.
* ``make proof-full-only`` proves, by induction, that the two changed modules
  equal the released ones while no write sets ``CONTROL`` bit 1.
* Run 27 apportioned the grade's setup loss of release 1.3 (see there).

Release run
~~~~~~~~~~~

The record that the release bars compare with is that of run 30 for the
metal-only revisions (commit ``dfb19b9``, ``--record``, ``SIGNOFF PASS`` for
all three) and that of run 24 for the released layouts, whose DEFs this
release rebuilds byte for byte. The release run is run 31, a ``make
signoff`` with ``SIGNOFF_RELEASE=--release`` over the six layouts at commit
``f1c44c6`` from a clean checkout with an empty build folder. It gave
``SIGNOFF PASS`` for all six in 132 minutes of wall time on 15 cores, with
every own check and bad-input check passing and the hand-off views of all
six built and checked; its DEFs equal those of runs 24 and 30. The commits
after it change only documents, records and a picture. Build everything
from a clean checkout with:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure of the metal-only revision (run 30)
     - Base metal
     - ECO metal
     - Grade metal
   * - Setup, slow, func (ns)
     - +0.595
     - +0.631
     - +0.318
   * - Hold, all corners and modes (ns)
     - +0.088
     - +0.067
     - +0.051
   * - Cells added, removed, resized, moved
     - none
     - none
     - none
   * - Nets rerouted
     - 51
     - 51
     - 46
   * - Spares used
     - 18
     - 18
     - 16
   * - Power (mW)
     - 45.5
     - 45.5
     - 52.8

Open items are listed in the README (What is closed and what is open).


Release 1.3
-----------

Release 1.3 of the scan integrator is commit ``63ca68e`` of the repository. It is the tapeout database of the three layouts of release 1.2,
the 137.5 MHz base, its ECO revision and the 160 MHz grade, on the same RTL,
pins, pin order, outline and port cycles. The locked testbench and limits are
unchanged. Releases 1.2, 1.1 and 1.0 stay commits ``06df310``, ``6391d10``
and ``0fb54e2``.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells. Every layout carries 89 groups of 979 spare cells
  (10,859 um2, about 2% of the standard cells), placed and fixed with the
  rows before global placement: one group in every 150 um tile of the
  channels and the spine, one beside each bank's registers and one by each
  port group (Scan integrator specification, Spare cells). The spare
  registers are scan flops on the clock roots, in the chains and on the
  trees. ``make check-spare-cells`` checks count, area share, spread, ties
  and open outputs, and fails on a missing group and on a loaded spare
  output. Each hand-off folder holds a spare-cell table.
* Metal-only trial. ``make spare-trial spare-trial-signoff`` wires a spare
  buffer and a spare inverter pair into two long nets of the routed base and
  signs the result off with the base layers, logic, clock tree, pins, pin
  order, outline and top metal layers frozen (run 22).
* Density. The rows take the widest filler cells first, which carry the
  most Activ and GatPoly: Activ rose from 31.0% to 34.0% of the die, within
  reach of the chip's fill for the kit's 35%. ``make density-report`` gives
  each layer over the die and in the kit's windows, and the integration
  notes say what the chip's fill must add. The sign-off's density setting
  stays off, since the kit's deck judges a whole chip and TopMetal2 is the
  chip's (design review T1).
* Extra DRC rules on every layout: 862 rules, 0 markers, 18 to 21 minutes
  each with four jobs (run 25, ``make -j 3 drc-extra``).
* The beat-gate change of release 1.2 is proved by induction on a miter of
  the two history writers (``make proof-beat-gate``, in CI), which fails on
  a mutated gate (run 23, design review G6 and T5).
* Flow. Slew is repaired once more on the final global route; the ECO
  repairs slew again on the global route of its changes and a third time on
  its extracted wires; the grade repairs 20% under its 0.9 ns limit. Each
  followed a sign-off miss of the first spare layouts (run 21, design review
  T6 to T8).

Contents
~~~~~~~~

The folders are those of release 1.2, with ``spare_trial/`` and
``formal/``. You build all three layouts, and their hand-off views, from a
clean checkout:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release
   make -j 3 drc-extra

Release run
~~~~~~~~~~~

The release figures come from run 26 (``runs/index.rst``), a ``make signoff``
with ``SIGNOFF_RELEASE=--release`` at commit ``63ca68e`` from a clean
checkout with an empty build folder. The release bars compare the figures
with the record of run 24 in ``runs/signoff.csv``, made at commit ``b942d75``
with ``SIGNOFF_FLAGS=--record``; the commits between them change only
documents, records, CI and comments. It gave ``SIGNOFF PASS`` for all three
layouts in 62 minutes of wall time on 15 cores, with the figures of run 24.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, release 1.2 to 1.3
     - Base
     - ECO revision
     - 160 MHz grade
   * - Setup, slow, func (ns)
     - +0.582 to +0.595
     - +0.620 to +0.631
     - +0.400 to +0.318
   * - Hold, worst (ns)
     - +0.072 to +0.088
     - +0.083 to +0.067
     - +0.080 to +0.051
   * - Placed cells
     - 31,428 to 32,187
     - 31,442 to 32,266
     - 32,230 to 33,170
   * - Cell area (um2)
     - 518,659 to 528,170
     - 518,800 to 529,003
     - 528,477 to 540,597
   * - Power in the workload (mW)
     - 44.7 to 45.5
     - 44.6 to 45.5
     - 52.2 to 52.8
   * - Static IR drop
     - 0.08% to 0.06%
     - 0.06% to 0.08%
     - 0.08% to 0.06%
   * - Hold buffers, share of cell area
     - 0.41% to 0.39%
     - 0.42% to 0.41%
     - 0.69% to 0.88%
   * - Throughput (M cells/s)
     - 34.38
     - 34.38
     - 39.99

The spares explain the cell counts and areas: 979 cells and 10,859 um2 in
each layout. Beside them the base holds 220 repair cells fewer (1,350 um2),
the grade 39 cells fewer but 1,260 um2 more in the larger drivers of its 20%
slew margin, and the ECO adds 79 cells in three repair rounds against 14
before. Power rose
by the 53 clocked spare registers and the longer scan-enable and tie wiring
(0.6 to 0.8 mW). Slack moved because every layout was placed anew around the
fixed spare strips: the base's and the ECO's worst setup paths moved into the
SRAM write data and gained, and the grade's worst path, the west input
``hist_dwell[8]`` into the history writer's ``beat_data[7]`` (runs/figures-160.rst;
an earlier version of these notes named the ECO revision's path
``hist_doppler[3]`` to the slot tags here), lost 0.082 ns. Run 27 (release
1.4) apportioned it: neither the spares nor the 20% slew margin shows a
cost over 32 layouts, whose worst slack scatters by 0.076 ns a layout, and
the last slew repair on the final global route costs 0.064 ns on average.
Hold stays above zero in every mode
and corner with the uncertainty of each target, the grade's at 60 ps.

Release 1.2
-----------

Release 1.2 of the scan integrator is commit ``06df310`` of the repository.
It holds the two revisions of the 137.5 MHz block, as releases 1.0 and 1.1
did, and the 160 MHz grade: a faster speed grade of the same block with the
same pins, pin order, outline, SRAMs and port cycles, which drops into the
block's place. Each is signed off at its own targets, and the hand-off views
of all three are built and checked. Releases 1.1 and 1.0 stay commits
``6391d10`` and ``0fb54e2``.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The 160 MHz grade. ``clk_core`` at 6.25 ns and ``clk_cfg`` at 12.5 ns at the
  slow corner, 60 ps of hold uncertainty and a 0.9 ns transition limit from
  the start, hold buffers within 8%, and the block's port budgets (Scan
  integrator specification, 160 MHz grade). It has its own constraints
  (``constraints/grade_160/``), layout settings (``flow/config_160.mk``),
  sign-off configuration (``signoff/scan_integrator_160.toml``, which includes
  the locked limits and holds pins, pin order and outline to the base DEF of
  the same commit) and build folders. ``GRADE=160`` selects it for every
  make target, and ``make signoff`` builds it after the block.
* The testbench and model of release 1.1 are locked and unchanged. At 6.25 ns
  the workload run measures 39.99 M cells/s, and every run 13 cycles of
  latency.
* RTL. Timed on release 1.1's layout at the grade's clocks (run 15), setup
  missed by 0.184 ns on 35 endpoints in three classes: the missing-history
  decision to the SRAM read-address registers, the west inputs to the beat
  clock gate's enable, and the west inputs to the history writer's registers.
  The read scheduler now masks the missing ages after routing the lanes to
  the banks, the history writer forms the next expectation from registers
  alone, and the beat clock gate opens on every transfer while the registers
  load only a written beat. No register and no port cycle moved. The first
  layout of the grade after these changes met every target (run 16), so no
  floorplan, clock or repair setting was changed for it. The RTL is one for
  both grades, so the 137.5 MHz revisions changed with it.
* Equivalence. The equivalence checker proves the RTL without the beat-gate
  change equal to release 1.1's netlist. On the beat-gate change it gives no
  answer, since it pairs the beat registers by their gated clock (design
  review G6).
* Flow. Every port buffer is put back where timing repair took it out, and
  kept; slew is repaired again after the clock tree, 10% under the limit; and
  the base builds its data nets to the ECO revision's 0.9 ns, after the ECO's
  transition repair had rerouted a net through 3.2 mm of the crowded west
  edge in run 17 (design review G5 and G7). The ECO's incremental route no
  longer counts the first route's layer adjustments.
* Checks. The grade runs the block's own checks with its settings, each also
  on its bad input, and ``make compare-grade-views GRADE=160`` compares its
  LEF abstract and pin order with the base's. CI runs the grade's lock and
  bench, its flow through placement, the equivalence of its placed netlist
  and its early sign-off.
* DRC. The kit's extra DRC rules ran on the grade's GDS (run 19): 862 rules,
  0 markers, 113 minutes, most of it in one latch-up part on one core.

Contents
~~~~~~~~

The folders are those of release 1.1, with ``constraints/grade_160/`` and
``flow/config_160.mk``. You build all three layouts, and their hand-off views,
from a clean checkout:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

The release run (run 20) took 60 minutes of wall time on 15 cores. The
views land in ``build/handoff/base/``, ``build/handoff/eco/`` and
``build/handoff_160/base/``. The grade's extra DRC rules run as:

.. code-block:: sh

   signoff run signoff/scan_integrator_160.toml -D decks=extra --only drc -j 4 --out build/drc_extra/grade_160

Release run
~~~~~~~~~~~

The release figures come from run 20 (``runs/index.rst``), a ``make signoff``
with ``SIGNOFF_RELEASE=--release`` at commit ``06df310`` from a clean checkout
with an empty build folder. The release bars compare the figures with the
record of run 18 in ``runs/signoff.csv``, made at commit ``15402b7`` with
``SIGNOFF_FLAGS=--record``; the commit between them adds only that record,
the interface tables and the layout pictures. The README gives the targets of
each layout beside its measured figures, and what is open. After the release
commit, commit ``6acc510`` mends the CI target that proves the placed netlist
equal to the RTL, which looked for its netlist in a folder not yet defined; no
build of the release reads it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO revision
     - 160 MHz grade
   * - Setup, slow, func (ns)
     - +0.582
     - +0.620
     - +0.400
   * - Hold, worst (ns)
     - +0.072
     - +0.083
     - +0.080
   * - Placed cells
     - 31,428
     - 31,442
     - 32,230
   * - Cell area (um2)
     - 518,659
     - 518,800
     - 528,477
   * - Power in the workload (mW)
     - 44.7
     - 44.6
     - 52.2
   * - Static IR drop
     - 0.08%
     - 0.06%
     - 0.08%
   * - Hold buffers, share of cell area
     - 0.41%
     - 0.42%
     - 0.69%
   * - Throughput (M cells/s)
     - 34.38
     - 34.38
     - 39.99

Release 1.1
-----------

Release 1.1 of the scan integrator is commit ``6391d10`` of the repository.
Like release 1.0 it holds two revisions of the block, each signed off at its
own targets, and the hand-off views of both: the base revision, built for
the targets of the requirements, and the ECO revision, a script on the
routed base database that meets the ECO column (60 ps of hold uncertainty, a
0.9 ns transition limit) with the same outline, pins, macros and clock tree.
Release 1.0 stays commit ``0fb54e2`` and builds from it.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Function. A cell accepted at edge n whose first row lies after the
  expected row clears the window; the history writer now takes the age-1,
  Doppler-bin-0 beat at edge n + 1 as the start of a new row. In release 1.0
  the start opened one edge later, so a history controller that resumed at
  the cell's row at once lost that row, and every cell with that first row
  went without history (Scan integrator design review, S7). This is the only
  functional change. The netlist and the layout of both revisions changed
  with it, and both were signed off again.
* Interface. The interface now gives the outcome of every request that meets
  (Scan integrator interface, History stream rule 4, History window, Enable
  and configuration copy, Requests that meet): the beat above, and the exact
  clk_core edges at which the core starts and stops taking cells after an
  enable write, a disable write, a register reset and the end of a core
  reset. ``test_mode`` may change only while both resets are low.
* Testbench. The model follows these edges exactly, and both of its
  "traffic leaves the outcome open" errors are gone. New directed phases
  drive the first beat of the cells' row at edges n - 1 to n + 2 of a
  clearing cell, and cells on both sides of every start and stop edge. The
  window run passes at simulator seeds 1 to 10 and bench seeds 1 to 10 on
  both simulators (``make check-window-seeds``), and the snapshot handshake
  assertion runs in all twelve bench runs.
* Synthesis. Synthesis fails on a warning that ``tools/README.rst`` does not
  list with its disposition. The function ``reaches_window`` takes every
  value it reads as an argument (SV-222); that RTL gave a netlist byte for
  byte equal to release 1.0's, and the equivalence checker proved it equal
  to that netlist. The ``test_mode`` reset bypasses are the only choices in
  front of resets and synchronizers (``make check-reset-choices``).
* DRC. The kit's extra DRC rules (862 rules with the main deck, against 590
  without) ran on both revisions of release 1.0 and of release 1.1 (runs 11
  and 13): 0 markers on each, about 2 hours a revision, most of it in one
  latch-up part on one core. The sign-off's release run still leaves them
  out, as it does for any block of over 10,000 cells, so they run as
  ``signoff run signoff/scan_integrator.toml -D variant=base -D decks=extra
  --only drc`` (and ``variant=eco``), each with its own ``--out``. Nothing in
  the flow needed a change for them.
* Integration notes. They explain why the kit's magic-derived extraction
  rules give 2.3 to 2.9 times the capacitance of the pattern rules (run 10),
  and give the latency, IR drop and kit-Liberty slack of release 1.1.

Contents
~~~~~~~~

The folders are those of release 1.0 (below), with ``scripts/extraction/``
for the extraction check of run 10. The repository holds no netlist,
database, GDS or parasitics. You build them, and the hand-off views, from a
clean checkout:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

The release run (run 14) took 43 minutes of wall time on 15 cores. The
views land in ``build/handoff/base/`` and ``build/handoff/eco/``.

Release run
~~~~~~~~~~~

The release figures come from run 14 (``runs/index.rst``), a ``make
signoff`` with ``SIGNOFF_RELEASE=--release`` at commit ``6391d10`` from a
clean checkout with an empty build folder. The release bars compare the
figures with the record of run 12 in ``runs/signoff.csv``, made at commit
``3f26ae4`` with ``SIGNOFF_FLAGS=--record``; the commits between them change
only documents. These notes, the README's figures and the records of runs 11
to 14 were committed after the run, and change only documents.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - ECO
     - Release 1.0 (base, ECO)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Worst setup slack, slow, func (ns)
     - +0.836
     - +0.842
     - +0.829, +0.917
   * - Worst hold slack, both modes and all corners (ns)
     - +0.036
     - +0.057
     - +0.058, +0.055
   * - Placed cells
     - 31,191
     - 31,240
     - 31,901, 31,947
   * - Cell area (um2), utilization
     - 516,647, 52.0%
     - 517,059
     - 522,770 (52.3%), 523,175
   * - Register clock skew, clk_core and clk_cfg (ns)
     - 0.221, 0.089
     - 0.224, 0.089
     - 0.214 and 0.052, 0.213 and 0.052
   * - Static IR drop
     - 0.07%
     - 0.07%
     - 0.06%, 0.06%
   * - Hold buffers, share of cell area
     - 0.41%
     - 0.47%
     - 1.80%, 1.84%
   * - Mutants caught
     - 29 of 30, 20 of 20 in control
     - the same RTL
     - the same
   * - DRC markers, main rules and extra rules; LVS
     - 0 and 0, clean
     - 0 and 0, clean
     - 0 and 0 (extra rules in run 11), clean

The die, the outline, the pins, the macros and the floorplan are those of
release 1.0. The hold buffers fell from 901 to 169. In release 1.0, 678 of
them sat on the short paths from the clk_cfg shift and decay registers to
the core's clk_core copy, and 48 do now; clk_core now arrives on average
0.039 ns before clk_cfg instead of 0.018 ns after it
(``runs/11-release-1.1.rst``).

Checks not run
~~~~~~~~~~~~~~

* The kit's density rules were not run (the sign-off notes "density was not
  checked"); no fill is drawn.
* The SRAMs are black boxes in DRC and LVS, as the kit delivers them.

Open
~~~~

* One mutant survives within the bar: the output stage of the core's
  ``CLEAR_COUNTERS`` synchronizer without its reset, which no port can see
  within a reset of the stated length (Scan integrator design review, S6).
* The interface still leaves one order free, as in release 1.0: a flag or
  counter event from the write's edge to 48 clk_core cycles after the write
  response of a clear may come before or after the clear (Scan integrator
  interface, Requests that meet). The bench accepts either there.
* The bench leaves one case unchecked that no run reaches: where a register
  reset hides the write response of a disable, it accepts either of two
  last active edges.
* The four-state reset check runs one sequence, both resets together from X
  in function mode, with the cells in zero delay.
* The Liberty views can't carry the two-cycle exceptions of the clk_core scan
  chain ends. The integration notes give the top-level constraint that
  restores them.
* The slow and fast SPEF files are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88.
* The sign-off and the Liberty views use the platform's copy of the
  standard-cell Liberty (revision 0.1.3). Timed with the kit's copy (0.1.4),
  as the hand-off check reads it, the block keeps positive slack with less
  margin: +0.502 ns setup and +0.012 ns hold at worst (Scan integrator
  integration notes, Hand-off).

Release 1.0
-----------

Release 1.0 of the scan integrator is commit ``0fb54e2`` of the
repository. It holds the two revisions of the block, each signed off at its
own targets, and the hand-off views of both. The base revision meets the
targets of the requirements. The ECO revision is a script on the routed base
database that also meets the ECO column (60 ps of hold uncertainty, a 0.9 ns
transition limit), with the same outline, pins, macros and clock tree, so you
can exchange the two without changing the chip floorplan.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, testbench and reference model
     - ``rtl/``, ``tb/``, ``design.json``
   * - Constraints, modes ``func`` and ``shift``
     - ``constraints/`` (base), ``eco/`` (ECO revision)
   * - Layout flow and ECO script
     - ``flow/``, ``eco/eco.tcl``
   * - Sign-off configuration and limits
     - ``signoff/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records and per-interface figures
     - ``runs/``

The repository holds no netlist, database, GDS or parasitics. You build them,
and the hand-off views, from a clean checkout:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

This runs the flow to GDS, the sign-off command on the base revision with
the release bars, the project's own checks, the ECO and its sign-off, the
per-interface figures of both revisions, and the hand-off views of both
revisions with their checks. The release run took 42 minutes of wall
time on 15 cores. The views land in ``build/handoff/base/`` and
``build/handoff/eco/``. Each folder holds the GDS, the LEF abstract, the
netlist, Liberty and SPEF for the slow, typical and fast corners, the
constraints of each mode, and the pin order, as listed in the integration
notes (Scan integrator integration notes, Hand-off).

Release run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release figures come from run 09 (``runs/index.rst``), a ``make signoff``
with ``SIGNOFF_RELEASE=--release`` at commit ``0fb54e2`` from a clean
checkout with an empty build folder. The release bars compare the figures
with the record of run 08 in ``runs/signoff.csv``, made at commit
``9144f43`` with ``SIGNOFF_FLAGS=--record``. Run 08 wrote the same figures
that the record already held, so the file did not change. These notes, the
README's figures and the record of run 09 were committed after the run, and
change only documents.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Worst setup slack, slow, func (ns)
     - +0.829
     - +0.917
   * - Worst hold slack, both modes and all corners (ns)
     - +0.058
     - +0.055
   * - Hold uncertainty, transition limit
     - 40 ps, 1.2 ns
     - 60 ps, 0.9 ns
   * - Placed cells
     - 31,901
     - 31,947
   * - Cell area (um2), utilization
     - 522,770, 52.3%
     - 523,175
   * - Die (um)
     - 2,174.88 x 1,099.98
     - the same
   * - Register clock skew, clk_core and clk_cfg (ns)
     - 0.214, 0.052
     - 0.213, 0.052
   * - Static IR drop
     - 0.06%
     - 0.06%
   * - Hold buffers, share of cell area
     - 1.80%
     - 1.84%
   * - Mutants caught
     - 29 of 30, 20 of 20 in control
     - the same RTL
   * - DRC markers (main rules), LVS
     - 0, clean
     - 0, clean

The interface slack of each revision at each mode and corner is in
``runs/figures-base.rst`` and ``runs/figures-eco.rst``, made by the release
run.

Checks not run in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules and its density rules were not run. The sign-off
  command leaves the extra rules out of a release of over 10,000 cells, where
  they take over half an hour on one core, and does not check density. The
  main rule deck ran clean.
* The SRAMs are black boxes in DRC and LVS, as the kit delivers them.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

* One mutant survives within the bar: the output stage of the core's
  ``CLEAR_COUNTERS`` synchronizer without its reset, which no port can see
  within a reset of the stated length (Scan integrator design review, S6).
* The snapshot handshake assertion runs on every RTL run of the bench except
  the window run, which the simulator of that check fails at seed 1, because
  its random traffic reaches a case that the interface leaves open.
* The four-state reset check runs one sequence, both resets together from X
  in function mode, with the cells in zero delay.
* The Liberty views can't carry the two-cycle exceptions of the clk_core scan
  chain ends. The integration notes give the top-level constraint that
  restores them.
* The slow and fast SPEF files are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88, since the kit has no usable minimum or
  maximum pattern rules.
* The sign-off and the Liberty views use the platform's copy of the
  standard-cell Liberty (revision 0.1.3). Timed with the kit's copy (0.1.4),
  as the hand-off check reads it, the block keeps positive slack with less
  margin (Scan integrator integration notes, Hand-off).
