Design review
=============

This table keeps every fault that the reviews of the scan integrator's plan
showed with a failing case, with its severity, the fix or the reason for none,
and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every age banked on range mod 4, all age-2 shifts are even and a
       cell's age-2 reads reach only two banks. The group of velocities 0 to 3
       reads banks 0, 2, 0 and 2 at age 2, no grouping of any set passes at
       H = 12, 16 or 20, and every enable would be refused.
     - High
     - Age 2 is banked on (x div 2) mod 4. Four integer velocities that are
       distinct modulo 4 are then conflict-free at every age and range. H = 20
       is ruled out, because no evenly spaced set of 20 that spans 15 cells
       per scan passes.
     - Schedule check script (H = 16 and H = 12 proved over every range,
       H = 20 searched, known-bad set refused). Bench run registers (set
       -8 to 7 at full rate, refused configurations).
   * - R2
     - The row position wraps from dwell 2047 to dwell 0. A plain compare
       holds ``hist_ready`` low for a scan, or lets rows 0 to 15 of dwell 0
       overwrite rows that ranges 987 to 1023 of dwell 2047 still read.
     - High
     - Positions are compared as signed 19-bit differences in the ready rule
       and in the row-complete test.
     - Bench run gaps (dwell 2047 to 0 with history at the ready limit).
   * - R3
     - A stray beat tagged row 40, written by its tags while cells at range
       100 read rows 19 to 31, lands in the slot of row 24 and corrupts
       results without a flag.
     - High
     - Only the beat that the order expects is written. Any other beat is
       dropped, flagged and counted, and the rows left incomplete count as
       missing history.
     - Bench run history (skipped, repeated, swapped and mistagged beats).
   * - R4
     - The SRAM clock and input pins allow 0.595 ns (slow) and 0.38 ns
       (fast). A 0.7 ns leaf meets the 0.9 ns tree target but fails the macro,
       and the frozen tree cannot be mended in the ECO.
     - High
     - SRAM leaves are built to 0.5 ns or less at the slow corner, and SRAM
       input nets are held to the macro's limits.
     - Own check ``make check-clock-tree`` (slew at every tree pin, the 24
       SRAM clock pins included, at every corner and mode). Sign-off check
       electrical.
   * - R5
     - At H = 20 the latency is 9 + 5 = 14 cycles, and an added stage in both
       the multiply and the lane sum gives 16, over the limit of 15.
     - Medium
     - At most one stage may be added at H = 20, and the specification gives
       the latency for each H.
     - ``FIGURE latency_cycles`` of every bench run, and sign-off check goals.
   * - R6
     - ``rst_cfg_n`` asserted 0.2 ns before a clk_core edge clears the enable
       inside the setup window of core flops, and ``rst_core_n`` clears
       status under an AXI read.
     - Medium
     - One-bit controls pass a two-flop synchronizer in the receiving domain.
       Multi-bit values are sampled under a synchronized qualifier. The
       interface states what each reset does to the other domain.
     - Bench runs reset_core, reset_cfg and reset_sweep. Sign-off check
       crossings.
   * - R7
     - An AXI input with 7.3 ns of input delay that reaches a clk_core
       register gets 7.27 ns and fails by 0.55 ns. A core flag that drives
       ``cfg_irq`` directly fails by 0.25 ns.
     - Medium
     - Every ``cfg_`` input goes only to clk_cfg registers, and every
       ``cfg_`` output comes from one.
     - Placed timing in mode func. Sign-off checks sdc, constrained and
       slack.
   * - R8
     - A shift of +25 passes the enable and reads a row that may already be
       overwritten, and only a sticky flag records it.
     - Medium
     - The enable check refuses every shift outside -24 to +24 at the ages in
       use.
     - Bench run registers (shifts of +24 and -24 accepted, past 24
       refused). Schedule check script (shift range).
   * - R9
     - With ideal-clock budgets, a 3.0 ns insertion delay at the east
       register leaves less than 0.1 ns of the east output budget.
     - None
     - No change. Port budgets count from the mean clock arrival at the
       registers, so only a port register's offset from that mean matters,
       and port registers are placed within the port skew of the mean.
     - Sign-off checks clocks (port skew) and slack after the tree.
   * - R10
     - With gaps of 8 cycles or more no cell has reads to come. Taking that
       as no limit let the writer overrun the window, with 719 wrong reads in
       one dwell at 5% random gaps of 1 to 12 cycles.
     - High
     - The ready rule uses the last accepted cell when none is pending, and
       the start of the window before the first cell.
     - Bench runs workload and gaps (random gaps, history at the ready
       limit).
   * - R11
     - Cell (dwell 5, range 1019, Doppler 5) reads range 1039 at age 3,
       masked, from bank 3 word 0x35 on the edge at which dwell 6 row 3
       age 3 Doppler 5 is written there. The macro has no conflict handling.
     - Medium
     - A masked read does not enable the port. The SRAM wrapper asserts that
       a write and a read never meet on one word in a cycle.
     - Wrapper assertion in every bench run. Bench run cases (dwell end with
       history at the limit and far ahead).
   * - R12
     - Sample 257 with decay 128 at three ages gives 384 when each product is
       truncated, 387 when each is rounded, and 385 or 386 when the sum is
       rounded, so model and RTL could disagree.
     - Medium
     - Each product keeps bits 23 to 8. Ties go to the lowest hypothesis at
       every compare stage.
     - Model against RTL in every bench run. Bench run cases (odd products
       and ties).
   * - R13
     - SRAM address and data hold is 0.75 to 0.85 ns at the slow corner
       against 0.3 to 0.45 ns of flop clock-to-output, on 432 pins. Without an
       early macro clock that is about 0.5 ns of delay cells a pin, against
       the 6% hold-buffer share.
     - Medium
     - The SRAMs are clocked about 0.35 ns early, which also helps the
       read-data path. Write masks are tied to all ones.
     - Own checks ``make check-clock-tree`` (macro clock offset) and
       ``make check-hold-share``. Sign-off check slack (hold).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After one lost history beat the writer kept expecting the lost beat,
       so the history stopped until the stream came round to it a scan later,
       or for good.
     - High
     - After a dropped beat of the expected row or the next one, the writer
       expects the first beat of the row after the dropped beat's row; a
       beat of any other row is taken as stray (Scan integrator interface,
       History stream).
     - Bench runs history and window (one lost beat costs one row, stray
       beats at every power-of-two distance, a skipped last beat).
   * - S2
     - After half a scan without history, rows of an earlier scan still in
       the window passed as complete, and ``hist_ready`` stayed low for a
       controller that had recovered further on.
     - High
     - A row is complete only when its slot holds its exact position within
       0 to 16 rows behind W. The window is cleared when a cell passes W, the
       writer then takes the next row start, and ``hist_ready`` is low only
       while W is 16 to 31 rows ahead of the cell's first row.
     - Bench run history (history stops and resumes further on, stale rows
       stay out after the window clears).
   * - S3
     - A reset of the source domain cleared a multi-bit value at the same
       moment as its qualifier, while the receiving domain still saw the
       synchronized qualifier high for two cycles and could sample the value
       as it changed.
     - Medium
     - A reset drops the qualifier first and clears the data registers four
       cycles later. Each reset lasts at least 16 clk_core cycles.
     - Bench runs reset_cfg and reset_sweep (minimum-length resets at every
       cycle of the configuration and status copies). Sign-off check
       crossings.
   * - S4
     - Two rules for partly missing history contradicted each other, one
       zeroing single reads and one a whole age, so hypotheses of one cell
       could be compared on different history.
     - Medium
     - Missing history is decided once per cell and age, and then masks that
       age for every hypothesis of the cell.
     - Bench run history (a row missing at one age masks that age only).
   * - S5
     - The status copy was stated only as at most 16 clk_cfg cycles old.
       With the next value of the snapshot acknowledge inverted
       (rtl/core_control.sv:211), or with ``FLAGS.BEAT_ORDER`` copied at
       every clk_cfg edge instead of at the copy edge
       (rtl/config_registers.sv:324, arrival stuck at 1), reads were younger
       or refreshed at another rate, and every bench run passed.
     - Low
     - The interface gives the refresh, the age of a read (6 to 20 clk_core
       cycles) and the handshake rule exactly (Scan integrator interface,
       Status, flag and counter copy).
     - Bench run snapshot, and the exact check of every copied-register read
       in every run. Sign-off check mutants. The own check
       check-snapshot-handshake asserts the handshake rule in every RTL run
       of the bench.
   * - S6
     - The output stage of the core's ``CLEAR_COUNTERS`` synchronizer
       without its reset (rtl/bit_synchronizer.sv:13, in
       ``u_core_control.g_clear[5]``) survives the mutant check.
     - None
     - No change. The stage reloads from its reset first stage at the first
       clk_core edge of any reset of the stated length, and the registers
       that read it (the applied clears and the counters) are held in the
       same reset until then. Only a reset shorter than one clk_core cycle,
       or one with the clock stopped, could show it, and the interface rules
       out both (Scan integrator interface, Resets).
     - Bench runs reset_core and reset_sweep (minimum-length resets,
       counters read after each). Sign-off check mutants, as a survivor
       within the bar.
   * - S7
     - A cell accepted at edge n whose first row lies after W cleared the
       window, but the writer took a new row start only from edge n + 2. A
       history controller that sees the cell and resumes at once at the
       cell's first row p sends the age-1, Doppler-bin-0 beat of row p at
       edge n + 1: it was dropped, the rest of row p with it, and every cell
       with first row p went without history (at the start of a dwell, the
       448 cells of ranges 0 to 27). The interface did not say which outcome
       holds, and the bench's window run failed on the four-state simulator at
       four bench seeds of ten with "traffic leaves the outcome open".
     - Medium
     - The new start opens at edge n + 1 and closes at the next written beat
       (rtl/history_writer.sv, ``opens_start``; Scan integrator interface,
       History stream rule 4 and History window). A functional change, with
       a new sign-off of both revisions (runs/08-release-1.1.rst).
     - Bench run window at seeds 1 to 10 on both simulators
       (``make check-window-seeds``): the first beat of the cells' row at
       edges n - 1 to n + 2 of a clearing cell, and the expected beat at
       n + 1. The history writer of release 1.0 fails the window run at
       every seed (``make check-window-seeds-bad``).
   * - S8
     - The interface gave the core's start after an enable as "within 64
       clk_core cycles" and its stop as "within 4", and a cell has no ready
       signal, so a cell in those windows could be accepted or ignored and
       the bench's model could not say which.
     - Low
     - No RTL change. The interface gives the exact edges, which the RTL
       already kept: active from e + 8P + 6 after an enable write at clk_cfg
       edge e, up to e + 3 after a disable, up to a + 2 after ``rst_cfg_n``
       is first seen low at a, and from b + 8P + 7 after ``rst_core_n`` is
       first seen high at b (Scan integrator interface, Enable and
       configuration copy).
     - Bench runs registers, reset_core and reset_cfg: cells on both sides
       of every start and stop edge, and ``STATUS.ACTIVE`` held to the exact
       edges in every run. An extra stage on the enable synchronizer fails
       every run.
   * - S9
     - The ``test_mode`` bypass of each reset synchronizer is a choice in
       front of the asynchronous resets, built of plain gates since the kit
       has no AO222 cell. A change of ``test_mode`` with both the reset pin
       and the synchronizer output high can pulse the reset low, and the
       bench's reset_cfg run raised and lowered ``test_mode`` in just that
       state.
     - Low
     - No RTL change. ``test_mode`` is held by case analysis in each mode,
       and the interface allows a change only while both resets are low
       (Scan integrator interface, Resets). The bench now changes it only
       then and fails otherwise. ``check-reset-choices`` holds the netlists
       to these two choices (tools/README.rst, Synthesis warnings).
     - Bench run reset_cfg (``test_mode`` set and cleared while both resets
       are low), and the bench's check of every change of ``test_mode``.
       Own check ``check-reset-choices`` on the synthesized and routed
       netlists.
   * - S10
     - ``reaches_window`` in rtl/history_writer.sv read five module
       variables inside the function, and its callers are continuous
       assignments, which an event-driven simulator does not evaluate again
       when only those variables change. The RTL simulation and the netlist
       could then differ.
     - Low
     - The values are arguments. The netlist is byte for byte the release
       1.0 netlist, and the equivalence checker proves the new RTL equal to
       it.
     - Synthesis fails on the warning if it comes back (tools/README.rst,
       Synthesis warnings).
   * - S11
     - History: rows w - 14 to w - 1 complete and nothing after. A cell at
       edge m (range 4w - 28, Doppler bin 0) reads row q at age 1 for
       hypothesis H - 1 in its last read group, at m + P + 2. A cell at
       m + P whose first row p = q + 16 lies after W clears the window, and
       the beat (p, age 1, Doppler 0) at m + P + 1 starts the writer, whose
       write of word {p mod 16, 0} at m + P + 2 met that read. The ready limit
       judges only the expected row, never the row of a new start.
     - High
     - A new start is written one cycle late, in the cycle in which
       ``hist_ready`` is low after it (rtl/history_writer.sv,
       ``start_write``). Rule 4's edge, the latency and the cell rate are
       unchanged. A functional change on every layout, each laid out and
       signed off again (runs/41-start-write.rst).
     - Bench run window (``start_slot_case``, four trials), in every
       layout's sign-off. ``make check-window-seeds`` fails a run that
       reports the SRAM wrapper's assertion, and its bad twin rejects the
       start written at once. The derivative's bench gives the case its own
       window (w128/bench.patch).

Review of the 160 MHz grade
---------------------------

The first three rows come from the review of the grade's plan and limits.
The others are weaknesses found while the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The workload run at 6.25 ns counts 6,145 cycles for its 1,536 cells
       and prints 39.99 M cells/s, so a throughput goal of 40.0 could never
       pass.
     - High
     - The goal is 39.9, which still fails a clock slower than about
       6.26 ns or one lost cycle in 400.
     - The grade's sign-off goals with the locked testbench (runs 16 and
       18: 39.99).
   * - G2
     - A goal on the die area alone passes a 2,000 x 1,196 um die, which
       does not drop into the block's place.
     - Medium
     - Goals on the die width and height within 0.01 um of
       2,174.88 x 1,099.98 um and on the area of the twelve SRAMs; pins,
       pin order and outline held to the base DEF of the same commit by the
       grade's ``[frozen]`` table.
     - The grade's sign-off goals and frozen check (runs 16 and 18), and the
       LEF abstracts compared by ``make compare-grade-views`` (run 18).
   * - G3
     - A latency goal of 12 to 15 cycles passes the RTL built for 12
       hypotheses, which gives 12 cycles and one cell every three, so results
       leave a cycle early.
     - Medium
     - Latency goal 13 to 13.
     - The grade's sign-off goals (runs 16 and 18: 13).
   * - G4
     - At 6.25 ns the missing-history decision reached the SRAM read-address
       registers through each lane's select (-0.184 ns), and the west inputs
       reached the beat clock gate's enable and the history writer's state
       through 19-bit additions (-0.072 and -0.043 ns).
     - High
     - RTL changes for both grades: the missing ages are masked after the
       lanes are routed to the banks, the next expectation comes from
       registers, and the beat gate opens on every transfer (Scan integrator
       specification, 160 MHz grade).
     - Run 15 (classes measured), run 16 (+0.378, +1.740 and +0.426 ns on
       the three classes). The equivalence checker proves all but the beat
       gate change equal to release 1.1's netlist; the locked bench, the
       window run across seeds and gate-level runs cover the rest (run 18).
   * - G5
     - Timing repair took out the buffer of ``cell_dwell[4]``, so the port
       met logic directly, and the enable of the configuration copy gate,
       stretched to 385 um when the tree builder moved the gate, reached
       1.31 ns of transition against 1.2 ns. Both failed the 137.5 MHz base's
       sign-off after the RTL change.
     - Medium
     - Every port buffer is put back where it was lost and kept from repair
       (``flow/port_buffers.tcl``); slew is repaired again after the tree,
       and repair aims 10% under the slew and capacitance limits.
     - Sign-off's electrical check of all three layouts (run 18).
   * - G7
     - On the new base, the ECO's transition repair put a buffer 320 um from
       its load on the crowded west edge, the router took 3.2 mm for the
       net, and the ECO revision failed sign-off with 1.008 ns against
       0.9 ns at ``_20989_/B`` (run 17).
     - Medium
     - The base builds its data nets to 0.9 ns (repair 25% under its
       1.2 ns limit), so the ECO meets 8 slew misses instead of 17, and the
       ECO's incremental route no longer counts the first route's layer
       adjustments (overflow 99 to 3 tracks).
     - Sign-off of the ECO revision (run 18).
   * - G6
     - The equivalence checker pairs the 74 beat registers by their gated
       clock, whose enable changed from a write to a transfer, and gives no
       answer (exit 2) in modes replace and reset and with the clock gates
       read as enables, though each register takes the same value at every
       edge.
     - Low
     - No change to the RTL. The RTL without the gate change is proved equal
       to release 1.1's netlist, and the gate change itself by a sequential
       proof on a miter of the two history writers (row T5).
     - ``make proof-beat-gate`` (run 23), locked bench on both simulators at
       both clocks, window run across 38 seed pairs, gate-level runs of all
       three layouts.

Review of the tapeout database
------------------------------

The first five rows come from the review of the plan for spare cells,
density and the last rule decks. The others are weaknesses found while the
layouts of release 1.3 were built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The kit's density deck holds TopMetal2 to 25% of the die or more
       (TM2.c, global). The block draws nothing on TopMetal2, which is the
       chip's, so every layout fails with the sign-off's density setting on.
     - High
     - No density setting in the sign-off. Each layer's density over the die
       and in the deck's windows is measured and given to the chip with what
       its fill must add.
     - ``make density-report`` on the three layouts (run 24), integration
       notes, Layer density
   * - T2
     - The kit's fill script fills only inside a seal ring and draws
       TopMetal1 and TopMetal2 together, so a block gets no fill or fill
       over its cells.
     - High
     - The block draws no fill, and the chip's fill step fills it.
     - DRC and LVS of each layout as before (runs 24 and 26), the kit's
       extra rules (run 25)
   * - T3
     - Metal5 over the SRAMs holds only the straps, and Activ in rows of
       filler cells is 24 to 29%, so the global minimums are at or under
       the bar inside the block.
     - Medium
     - Measured and reported. The rows now take the widest fillers first,
       which raised Activ from 31.0% to 34.0% of the die and in the rows from
       28.6% to 33.2%, so that fill around the block can bring the chip to
       35%. Every window minimum of Activ is met in the block.
     - Density report of each layout (run 24)
   * - T4
     - A metal-only change can't add the diodes that antenna repair inserts,
       and the sign-off's antenna check allows no violation.
     - High
     - Two spare diodes in every group, and a metal-only trial that must
       pass the antenna check with wires and spare diodes alone.
     - Trial sign-off with the base layers frozen (run 22). No rerouted net
       broke the rule, so the script's diode step was not exercised.
   * - T5
     - The two RTLs of the beat gate agree only where a write implies a
       transfer, so a combinational pairing meets the same unreachable
       mismatch as the equivalence checker did.
     - Medium
     - A sequential proof: the invariant by induction from reset on a miter
       of the two history writers, then the outputs under it.
     - ``make proof-beat-gate`` proved in 33 s, and the mutated gate of
       ``proof-beat-gate-bad`` failed with a trace (run 23)
   * - T6
     - The incremental routes after the flow's timing repair moved one net
       2 mm round the west macro block from a buf_1, and the first layout
       with spares failed sign-off's slew limit at 1.285 ns.
     - Medium
     - Slew is repaired once more on the final global route
       (flow/global_route.tcl).
     - Sign-off electrical of the base (failed in run 21, passed in run 24)
   * - T7
     - The ECO revision's new buffer at the west edge drove a net that the
       detailed router took 2.3 mm round the west macro block, 0.904 ns
       against 0.9 ns at sign-off (run 21), unseen by the repair's estimate
       and still 0.914 ns after a second repair on the global route.
     - Medium
     - The ECO repairs slew again on the global route of its changes and a
       third time on its extracted wires, 20% under the limit.
     - Sign-off electrical of the ECO revision (runs 21 and 24)
   * - T8
     - The grade's repair aimed 10% under its 0.9 ns limit, and a buf_1
       driving 817 um along the north channel reached 0.972 ns at sign-off.
     - Medium
     - The grade repairs 20% under its limit.
     - Sign-off electrical of the grade (runs 21 and 24)

Review of the metal-only change
-------------------------------

The rows come from the review of the plan for ``CONTROL.FULL_ONLY`` through
the spare cells, before the change list was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With ``FULL_ONLY`` at 1 and a cell with a missing age accepted, a fall
       of ``rst_cfg_n`` 0.3 ns before a clk_core edge cleared the clk_cfg
       register at once, and the fall ran 1.9 mm straight to the D input of
       ``res_valid``, which could go metastable on a port to the CFAR. No
       zero-delay run and no crossing check judges a reset edge.
     - High
     - The bit passes a two-stage synchronizer of spare clk_core registers on
       the core reset, beside the result word's registers. The interface
       states the edges at which a write (e + 3) and a register reset (r + 2)
       take effect. The crossing can't be declared to the sign-off: with
       clk_cfg related to clk_core the check finds no crossing on the path
       and fails an entry that matches none (run 28), and times the path as
       a synchronous one.
     - The patched bench's case in ``reset_cfg``, with register resets at
       every edge from e - 2 to e + 4 of a write and on both clk_cfg phases
       (run 29); crossings and slack of each metal-only revision (runs 30
       and 31)
   * - M2
     - The plan left out the base, which tapes out. The ECO revision adds and
       resizes cells in the base layers, so a chip built from the base masks
       could take neither planned revision.
     - High
     - ``scan_integrator-base-metal`` starts from the routed base, is held to
       the base's targets and takes the same change list.
     - Sign-off of ``scan_integrator-base-metal`` with the base layers frozen
       to the base (runs 30 and 31)
   * - M3
     - The change list's anchors did not exist: there is no missing-bit
       register at the output stage, the byte-1 write decode exists only
       merged with ``write_data[8]``, and the read decode of ``CONTROL`` has
       no named net. Rebuilt from registers, the decodes would take about 30
       gates near the north edge.
     - Medium
     - The bit is in byte 0, whose write decode serves ``ENABLE``. The drop
       term takes the nets at the D inputs of ``res_data[27:25]``. The plan
       finds the write decode as one net and the read decode as two nets
       joined by one spare NAND2, by evaluating each candidate over every
       value of the registers it reads; the list states its budget by group,
       and the plan stops before routing when a kind runs out.
     - ``make metal-plan-placed metal-plan-bad`` on both grades in CI, the
       plan report of each layout, and the equivalence of each metal-only
       revision with the patched RTL (runs 30 and 31)
   * - M4
     - As a variant of the released configuration the revisions read the
       released design description, so the RTL match fails on the next state
       of ``res_valid`` and of the read data, gate-level simulation runs the
       unpatched bench, and the spare check fails on every used spare.
     - Medium
     - Each revision has its own top-level configuration, with its own design
       description naming the patched copies, the patched RTL synthesized at
       its grade and its start's DEF. The spare check reads the change list
       and the plan.
     - ``SIGNOFF PASS`` of each revision (run 31); the spare check passing on
       each and failing on a plan without a used spare
       (``make check-spare-cells-metal-bad``)

Review of the compact derivative
--------------------------------

The rows come from the review of the plan for ``scan_integrator_compact``,
the block in the next chip's narrower slot, and from the review of the power
figure that applies to it (P1, P2 and P5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The released pin script centres ``cell_*`` on the north channel and
       ``hist_*`` and ``res_*`` on the south channel of the west macro block,
       and stops unless it finds exactly two channels, so any new macro
       arrangement moves or loses the west and east pins; the SRAM register
       and spare scripts take only MX as pins up.
     - High
     - The compact has a pin script of its own (``compact/flow/pins.tcl``)
       that places the west and east pins from a table written from the
       base's routed DEF, and a macro script of its own. It uses only R0 and
       MX, for which the released SRAM register and spare scripts put the
       registers and the strip on the pin side, and its macro script stops on
       any other orientation. No SRAM row reaches the west or east edge.
     - ``make check-floorplan-compact`` on the placed compact in CI and on the
       routed one against the released base DEF in the sign-off (runs 34 and
       36); ``make check-floorplan-compact-bad``, which rejects a west pin
       moved one track and an SRAM moved onto the ``cell_*`` band;
       ``make compare-compact-views compare-compact-views-bad`` on the LEF
   * - C2
     - The base's layout stamp covers every file in ``flow/`` but the
       grade's settings, so replacing ``macros.tcl`` or ``pins.tcl``, or
       adding files there, reruns the released layouts with changed scripts.
     - High
     - The compact's settings and scripts are in ``compact/flow``, which only
       ``GRADE=compact`` reads; ``flow/``, ``rtl/`` and the released
       constraints are unchanged. The compact's constraints in
       ``constraints/compact`` read the released ones.
     - The release run's DEF comparison: the six released DEFs equal release
       1.4's SHA-256 (run 36)
   * - C3
     - Channel capacity was counted on all four routing layers, but only
       Metal2 and Metal4 run vertically; a 150 um spine holds about 420
       vertical tracks against some 217 crossing nets plus the spine's own
       logic.
     - High
     - Capacity per direction at the flow's layer adjustments, with Metal5
       alone over the SRAMs, against the base's net counts
       (``scripts/report/compact_channels.py``; Scan integrator
       specification, Compact derivative). Three columns of SRAMs between
       two logic columns of 410 and 180 um, chosen at placement and global
       route over a single column and an east passage.
     - Run 32 (four arrangements at placement and global route); runs 33 and
       34 (19 and 22 tracks over at global route, 0 routing violations)
   * - C4
     - CI took 27 minutes in release 1.4 against a 20-minute aim, and a copy
       of the grade's leg would add about 8.
     - Medium
     - The compact's design and bench are the base-metal revision's and run
       once; a check holds the two design descriptions equal but for the flow.
       Flows that need no later stage stop at global placement, and
       independent legs run side by side on pinned threads.
     - CI's time in the release notes: 835 s for 31 steps at the release
       commit
   * - C5
     - The first form of the plan gave 305 um of the row to a new neighbor
       yet kept both neighbors abutting, so one side's ports would cross
       305 um of wire outside the block.
     - Medium
     - The neighbors move with the block's edges and abut as before, so the
       port budgets stay the block's.
     - Scan integrator specification, Compact derivative; the compact's
       limits keep the block's port budgets
   * - P1
     - The power figure charges an idle register's clock pin twice (the
       cell Liberty's state-dependent groups and its default group) and
       prices an SRAM's read enable and memory enable, one net, as
       independent signals.
     - High
     - Both confirmed by reading the cell and SRAM Liberty, the activity and
       the per-instance power report of run 31; the write enables are priced
       the same way. The integration notes give the limits, the charged and
       repriced terms, and no corrected total.
     - Scan integrator integration notes, Power figure: modelling limits
   * - P2
     - The ``FULL_ONLY`` patch edits the lines that a derivative would
       change, and its make step fails on any reject; the bench can't set
       parameters.
     - High
     - The compact changes no RTL: it is built from copies, the released RTL
       with the ``FULL_ONLY`` patch, and its netlist is the base-metal
       revision's. The RTL-level own checks run on those copies
       (``make rtl-checks-full-only``).
     - Sign-off of ``scan_integrator_compact`` with equivalence and RTL match
       against the patched RTL and the patched bench (runs 34 and 36)
   * - P5
     - CI took 27 minutes against a 20-minute aim; a derivative's flow
       through placement adds about 8.
     - Medium
     - The compact's CI leg shares the patched synthesis and places once,
       beside the other flows.
     - CI's time in the release notes

Review of the deeper-memory derivative
--------------------------------------

The rows come from the review of the plan for ``scan_integrator_w128``, the
block with a window of 128 range cells and the 512x16 SRAMs, hunting what
would make it wrong in operation, at its limits and mode changes, or short
of its budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The history writer sizes the window at 16 rows in more places than
       the ready rule. A cell at range 400 needs rows 86 to 114, complete
       only when the next row lies 29 or more past row 86, so with the
       released test every cell would read as missing all ages. With the
       bound raised but the 4-bit row span kept, a span of 28 reads as 12,
       and a row left incomplete by a dropped beat 13 to 28 rows on is read
       with samples 32 rows old and no flag.
     - High
     - The change table and the window audit (Scan integrator
       specification, Deeper-memory derivative) list every store, compare
       and slice sized by the window: row slots and tag bits, completeness
       window, ready rule, slot index, row span and beat row, each doubled.
     - The derivative's bench cases of a dropped beat 13 to 28 rows past a
       cell's first row and of reads at the window's far edge with
       ``hist_ready`` at the 31-row rule, in the sign-off of
       ``scan_integrator_w128`` (run 39); ``make w128-bench-bad``, whose
       4-bit row span the history run rejects
   * - W2
     - The first die-area limit counted the core, not the die:
       (1,061,779 + 540,000) / 0.52 = 3,080,344 um2 of core already exceeded
       a die limit of 3,080,000 um2.
     - High
     - The cells are estimated without spares as the base counts
       utilization, the outline is sized at RTL freeze from the routed
       cells, and the die is held to 3,200,000 um2.
     - ``check-utilization`` at RTL freeze (52.1% without the spares) and
       the sign-off's die-area goal (3,194,505 um2), run 39
   * - W3
     - A larger SRAM clock advance takes slack from the block's worst path,
       from ``group_valid_1`` through the odd-read select into ``A_DIN`` of
       an age-2 bank (+0.595 ns in the base), and a wider spine lengthens
       it; the first read-data budget took 6.45 ns where the table gives
       6.51 ns at a 0.5 ns leaf slew.
     - High
     - SRAM clock pins driven to 0.2 ns of slew at the slow corner, where
       the read-data budget is 0.00 ns before the advance; the advance held
       at 0.35 ns within 0.1 ns, bounded below by the read-data path and
       above by the write ports; the write-data path budgeted at the new
       distances.
     - Global-route and routed timing of both paths in the run record
       Deeper-memory floorplan (runs 37 to 39: read data +0.27 ns, write
       data +2.0 ns), and ``check-clock-tree`` with the derivative's advance
       and slew (0.357 ns, 0.141 ns)
   * - W4
     - Parameters in ``rtl/`` would edit files that every released layout
       reads; the synthesis script and the flow's settings also name the
       256x16 Liberty, LEF and macro.
     - Note
     - The derivative's RTL is a patch applied to copies after the
       ``FULL_ONLY`` patch, with its own SRAM wrapper, and its synthesis
       script, layout settings and constraints are files of its own.
     - The release run's comparison of the seven released DEFs with their
       recorded SHA-256 (run 40: all seven equal)
   * - W5
     - CI had no time budget for the derivative, which can't share the
       base-metal revision's design and bench.
     - Note
     - The derivative's design and bench run, flow through placement,
       equivalence run, early sign-off and floorplan check go into CI with
       a budget for each lane. CI stayed within 20 minutes at release 1.6.
       With the layouts of run 41 it took about 31 minutes; with the
       placed-netlist equivalences guided by the synthesis stages it takes
       about 21, and the lanes' budgets follow that time.
     - CI's time in the release notes: 38 passed in 1,069 s beside the
       release run of release 1.6, 1,869 s alone for ``c2e80e7`` and
       1,239 s alone for ``4421ce7``
