Whole sign-off runs
===================

Two whole runs of ``make signoff`` (flow to GDS, the sign-off command with
every group, and the project's own checks) were made on the base revision.

Run 05, commit ``24c20ca``, first outline (core 2,094.24 x 1,047.06 um from
the 450,000 um2 estimate). Every check passed but ``record``, which needs a
recorded row in ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for scan_integrator-base
    figures: ... cell_area_um2=5.1341e+05 setup_slack_ns=0.91326 hold_slack_ns=0.011418
    SIGNOFF FAIL scan_integrator-base (not signed off): 29 passed; failed: record

Utilization was 54.9%, against 52% at RTL freeze, because the cell estimate
was 450,000 um2 and the routed design held 514,000 um2. The outline was then
sized from that area (commit ``78a4f9a``): core 2,154.72 x 1,077.30 um.

Run 06, commit ``78a4f9a``, at RTL freeze, with ``--record``. The whole
``make signoff`` took 12.5 minutes of wall time with 12 cores for the
sign-off command (flow to GDS about 2 minutes, sign-off about 8, own checks
about 2). Excerpt of the
sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS scan_integrator-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout::

    clock_tree: PASS in func-slow func-fast shift-slow shift-fast
    clk_core 3325 sinks, latest 1.454 ns, skew 0.540 ns (func, slow)
    SRAM clock offset: -0.354 ns (slow), -0.155 ns (fast)
    hold_share: PASS, 1.80% of the cell area is hold buffers
    utilization: PASS, 52.3% of the core, against 52.0% at RTL freeze
    no_topmetal2: PASS, none of the 297362 shapes drawn in its cells lies on TopMetal2
    scan_shift: PASS, 8 chains flushed with no mismatch
    x_after_reset: PASS, 8 control outputs known in each of 216 clk_core cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Core (um)
     - 2,094.24 x 1,047.06
     - 2,154.72 x 1,077.30
   * - Utilization
     - 54.9%
     - 52.3%
   * - Setup slack, slow, func (ns)
     - +0.913
     - +0.829
   * - Hold slack, worst mode and corner (ns)
     - +0.011
     - +0.058
   * - Hold buffers, share of cell area
     - 0.43% (run 03)
     - 1.80%
   * - Power, workload (mW)
     - 44.64
     - 44.66

The larger core spread the cells and lengthened some paths (setup 84 ps
less) and needed more hold buffers, all within the limits. The kit's DRC extra
rules and its metal density rules were not run.
