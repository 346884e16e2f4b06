Release 1.0 sign-off
====================

Two whole runs of ``make signoff`` were made for release 1.0, each from a
clean checkout with an empty build folder: run 08 at commit ``9144f43``
with ``SIGNOFF_FLAGS=--record``, which wrote the figures of both revisions to
``runs/signoff.csv``, and run 09 at commit ``0fb54e2`` with
``SIGNOFF_RELEASE=--release``, which compares them with that record under the
release bars. The sign-off command refuses ``--record`` and ``--release`` in
one run. Run 08 took 44 minutes and run 09 42 minutes of wall time on 15
cores, each from synthesis to the checked hand-off views of both revisions.
Both ended with ``SIGNOFF PASS`` for both revisions and every own check
passed. Their figures, the record and the per-interface tables are the same.

Changes since run 07
--------------------

The design, the flow and the layout are those of run 07. The layout flow ran
again from synthesis in both runs and gave the same database (31,901 placed
cells, the same slack at every corner). What changed is what the runs check
and deliver.

* The interface now states the timing of the status copy exactly, and the
  testbench holds every read of ``STATUS``, ``FLAGS`` and the counters to it.
  New bench run ``snapshot``. The acknowledge and copy-qualifier mutants are
  caught, so 29 of 30 mutants are caught (27 before).
* ``check-snapshot-handshake`` asserts the handshake rule of the snapshot in
  the RTL runs of the bench.
* The four-state reset check also runs on the routed netlist of each
  revision.
* ``check-clock-tree`` judges the 0.6 ns skew on the registers of each clock,
  and reports the planned SRAM clock advance beside it. The old 0.540 ns
  figure was the 0.354 ns advance plus the register spread.
* ``make timing-figures`` gives each interface's slack against its budget
  (``runs/figures-base.rst``, ``runs/figures-eco.rst``).
* The hand-off views carry stand-alone constraints for each mode and
  revision, and a SPEF for each corner, and ``check-handoff`` times each
  delivered SDC in a fresh session.
* The ECO revision gets the clock-tree, scan-flush and netlist four-state
  checks too.

Excerpt of run 09
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 371 s
    PASS  slack        39 of 39 items passed, 410 s
    PASS  drc          3 of 3 items passed, 488 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 537 s
            note: survivor 9 (all): rtl/bit_synchronizer.sv:13: u_core_control.g_clear[5].u_clear_sync.data_out is never reset
    PASS  lvs          10 of 10 items passed, 654 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=5.2277e+05 setup_slack_ns=0.82884 hold_slack_ns=0.058094 ...
    SIGNOFF PASS scan_integrator-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS
    own-checks-bad: PASS
    PASS  frozen       5 of 5 items passed, 131 s
    figures: ... cell_area_um2=5.2317e+05 setup_slack_ns=0.9169 hold_slack_ns=0.055338 ...
    SIGNOFF PASS scan_integrator-eco: 31 passed; not applicable: rebuilt, levels, faults
    hold_share: PASS, 1.84% of the cell area is hold buffers
    clock_tree: PASS in func-slow func-fast shift-slow shift-fast
    scan_shift: PASS, 8 chains flushed with no mismatch
    check-x-reset-netlist: PASS on .../results/ihp-sg13g2/scan_integrator/eco/6_final.v
    check_handoff: PASS

Worst setup path
----------------

The worst setup endpoint in both runs is ``cell_valid`` into the enable of the
input register ``u_cell_ingress.input_range[6]``, at +0.829 ns (slow, func).
It is neither the input budget's share nor the fanout of ``cell_valid`` that
limits it. After the 2.9 ns budget, the 0.22 ns uncertainty, the register's
0.351 ns setup time and a 0.068 ns clock offset, 3.73 ns are left for the path
inside the block, of which it uses 2.90 ns:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay (ns)
   * - Port and input buffer
     - 0.152
   * - Accept logic (nand2, or2, inverter)
     - 0.495
   * - Inverter tree to 72 register enables (273 cells)
     - 0.514
   * - Long wire: a nand2_1 drives 108 fF at 1.01 ns slew, then a buf_4
       drives 210 fF
     - 1.460

``cell_valid`` itself drives one load, the input buffer. Half of the path is
one long wire. The pin sits at (0, 961) um and the register at (416, 442) um,
but the repair buffer on that net (``rebuffer13995``) was placed at
(788, 767) um, off the straight route, so the signal runs about 750 um
further than it needs to. The ECO upsized the nand2_1 to a nand2_2 for the
0.9 ns transition limit, and this path went to +1.329 ns with nothing else
changed. A buffer on the straight route, or a stronger driver, would gain
about 0.5 ns. A placement region that held the input registers near the west
pins would move the wire to the register outputs, whose paths are already
near the worst (+0.94 ns, ``input_range[4]`` into ``slot_complete``). The
figure holds the target, so the layout was not changed.

The five worst setup paths at the slow corner in function mode, and the five
worst hold paths at the fast corner in each mode, are listed in
``runs/figures-base.rst`` and ``runs/figures-eco.rst``. The worst hold paths
are ``hist_data`` bits into their input registers (+0.067 ns base, func),
which is the hold share of the 2.9 ns west budget with a minimum input delay
of 0.

What was not run
----------------

* The kit's extra DRC rules and its density rules (see the release notes).
* The snapshot handshake assertion on the bench's window run (see the
  README).
