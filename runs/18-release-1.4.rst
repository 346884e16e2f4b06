Release 1.4: CONTROL.FULL_ONLY as three metal-only revisions
=============================================================

Runs 28 to 31. Release 1.4 adds ``CONTROL.FULL_ONLY`` to the base, the ECO
revision and the 160 MHz grade as metal-only revisions through the spare
cells (Scan integrator specification, Metal-only revisions). The three
released layouts are rebuilt byte for byte: the base, ECO and grade DEFs of
this work have the SHA-256 ``118c4ecd...``, ``560af5f9...`` and
``c0ac5071...`` of runs 24 to 26.

Run 28: first sign-offs of the metal-only revisions
---------------------------------------------------

``signoff run`` on each revision in the work tree before commit ``44c61c5``,
with the first change list and configurations (the base's with the crossing
entry still in), ``-j 8``, one after another.

::

  scan_integrator-base-metal  SIGNOFF FAIL: 29 passed; failed: crossings, record
    fail synchroniser/u_config_registers.full_only: u_config_registers.full_only:
      matches no crossing that an earlier entry has not taken
    note: declared related, and left to timing where the SDC times them together: clk_core, clk_cfg
  scan_integrator-eco-metal   SIGNOFF FAIL: 30 passed; failed: record
  scan_integrator_160-metal   SIGNOFF FAIL: 30 passed; failed: record

Diagnosis and fixes:

- The configurations declared a synchroniser crossing from the
  ``FULL_ONLY`` register. clk_cfg is related to clk_core (``related_clocks``),
  so the check finds no crossing on that path and fails an entry that
  matches none; the path is timed as a synchronous one. The entry became a
  note in ``signoff/metal_revision.toml`` (review row M1). The ECO and grade
  runs above already ran without it.
- ``record``: the revisions had no row in ``runs/signoff.csv`` yet (run 30).
- Before these runs, the plan on the grade first failed: the write decode's
  net was not found, because the set of registers to evaluate over had been
  widened by the registers that blocked the most gates (``write_strobe[1]``,
  ``write_data[8]``), not by ``enable``, which the decode's cone reads through
  the write error term. The plan now widens by the registers that nets
  nearly equal to the decode read, and finds one net on every layout.
- The first list put the synchronizer registers on the reset net of
  ``res_valid`` at the east edge, 1,100 um from them, and that net's
  transition rose to 0.665 ns on the grade's global route (0.72 ns with the
  flow's margin). They now take the reset of ``res_data[25]`` beside them,
  and the ``FULL_ONLY`` register that of ``cfg_rdata[1]`` beside ``pcfg``.

The mapping of each layout (``build/metal/<revision>/plan.rpt``):

::

  decode control_write over 16 registers (1 more that its cone reads), all 131072 values: net _04837_ equals it
  decode read_control over 14 registers (0 more that its cone reads), all 16384 values:
    nand2 of nets _01704_ and _01854_ equals its complement
  mux read_data_1 takes read_control in complement, so its data inputs are swapped
  wire u_config_registers.full_only to u_track_select.u_full_only_sync.first_stage/D: 820 um, 2 repeaters
  wire keep_result to res_valid_next/S: 1211 um, 3 repeaters

The grade finds ``_04883_`` and a NAND2 of ``_01310_`` and ``_02077_``. The
base and the ECO revision take 18 spares in 11 groups, the grade 16 in 10
(integration notes, Metal-only revisions). The stage routed 46 to 51 nets
again in under a minute each, with no routing violation; no changed net broke
the antenna rule, so no spare diode was used, and every cell kept its master,
place and orientation. On the global route the changed nets' worst transition
was 0.456 ns (``keep_result``, base) and their setup slack 2.75 ns or more
(0.79 ns on the grade's drop term, from the result word's D inputs).

Run 29: the patched bench and the proof
---------------------------------------

At the state of ``dfb19b9`` (bench) and ``3191db4`` (proof).

- ``make full-only-bench``: all 12 runs of the patched bench on the patched
  RTL pass, 14.7 s together (``reset_cfg`` 0.83 s).
- ``make full-only-bench-bad``: with the drop term ``|output_missing[1:0]``
  only ``test=reset_cfg,seed=7`` fails::

    ERROR: cycle 7526: result of cell (dwell 1291 range 4 doppler 10) accepted at 7512 driven with
    missing ages 100 while FULL_ONLY is 1

- ``signoff run signoff/scan_integrator-base-metal.toml --only
  design,bench,coverage,mutants``: design 14 of 14, bench 16 of 16 (12 runs in
  6.8 s), coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20.
  The survivor is the one of every release (review row S6). None of the 50
  drawn mutants lies in the new logic.
- Twenty-one mutations of the new logic, made once by hand on a copy and run
  on ``reset_cfg`` (not a make target): 19 caught. The register's lost reset,
  ignored strobe, inverted or wrong data bit and dropped decode; the
  read-back stuck or inverted; the synchronizer's output stuck, one stage or
  none; each ``MISSING`` bit left out, the OR stuck at 1, ``&&`` for ``||``
  and the lost inversion. Not caught: ``write_commit`` for
  ``write_accepted`` (a CONTROL write is aligned and never errs) and the
  synchronizer's lost reset (no result follows a core reset soon enough).
- ``make proof-full-only``: both modules proved by induction in 37 s
  (``config`` 34 s, ``track`` 2 s), with both cover tasks reached.
  ``make proof-full-only-bad``: the wiring check and both proofs fail on the
  three mutations, in 18 s. With ``FULL_ONLY_PROOF_WALL=5`` the target fails
  as not proved.

Run 30: the record of the metal-only revisions
----------------------------------------------

``signoff run signoff/<revision>.toml -j 5 --record`` on the three revisions
side by side at commit ``dfb19b9``, in the work tree (not a clean checkout),
on layouts made by ``make metal`` at that commit. About 20 minutes each.

::

  SIGNOFF PASS scan_integrator-base-metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator-eco-metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_160-metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base metal
     - ECO metal
     - Grade metal
   * - Setup slack, func, slow (ns)
     - +0.595
     - +0.631
     - +0.318
   * - Hold slack (ns)
     - +0.088
     - +0.067
     - +0.051
   * - Frozen: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 51
     - 51
     - 46
   * - Power (mW), IR drop
     - 45.5, 0.06%
     - 45.5, 0.08%
     - 52.8, 0.06%
   * - Synthesized cells (patched RTL)
     - 24,842
     - 24,842
     - 25,002

Setup and hold equal the starts' to the picosecond: the worst paths don't
pass the change. The own checks (``make metal-own-checks``) passed on all
three: clock tree, hold share (0.39%, 0.41%, 0.88%), utilization, TopMetal2,
scan flush of the eight chains with the three used spare registers in them,
the four-state check of the routed netlist, the reset choices on the patched
synthesis and the routed netlist, and the spare-cell check against the list
and the plan. The hand-off views of ``base_metal`` passed their check, and
its LEF abstract and pin order equal the base's (``make compare-metal-views``).

Run 31: release run
-------------------

``make signoff SIGNOFF_RELEASE=--release`` in a clean clone of commit
``f1c44c6`` with an empty build folder, over the six layouts, from 07:34 to
09:46 (132 minutes on 15 cores), beside the CI run below for its first 27
minutes.

::

  SIGNOFF PASS scan_integrator-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scan_integrator-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator-base-metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator-eco-metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator_160-metal: 31 passed; not applicable: rebuilt, levels, faults
  metal-own-checks: PASS on base_metal
  metal-own-checks: PASS on eco_metal
  metal-own-checks: PASS on grade_metal
  compare-metal-views: PASS, base_metal has the abstract and pin order of base
  compare-metal-views: PASS, eco_metal has the abstract and pin order of eco
  compare-metal-views: PASS, grade_metal has the abstract and pin order of base
  check-spare-cells-metal-bad: PASS, the plan without spare_t0602_nor2 (gate missing_none_12) was rejected
  check-spare-cells-metal-bad: PASS, the plan without spare_t1002_inva (repeater keep_result_r2_n) was rejected
  full-only-bench-bad: PASS, run test=reset_cfg,seed=7 failed on the broken drop term
  proof-full-only: PASS, wiring checked, both modules proved and both covers reached
  proof-full-only-bad: PASS, the mutated copies were rejected, the proofs with counterexamples
  signoff: PASS with GRADE=137 160

The own checks and bad-input checks of the released layouts passed as in
release 1.3, and the hand-off views of all six layouts passed their check.
The figures equal run 30's for the revisions and run 24's for the released
layouts. The six DEFs (SHA-256):

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
   * - Base, ECO revision, grade
     - ``118c4ecd...``, ``560af5f9...``, ``c0ac5071...`` (runs 24 to 26)
   * - Base metal, ECO metal, grade metal
     - ``06831e97...``, ``5d4e6280...``, ``7b858dcf...`` (run 30)

CI: ``.ci/run`` in a fresh clone of ``f1c44c6`` with an empty HOME, at a
lower priority beside the release run: 27 passed, 0 failed, in 27 minutes
(release 1.3: 22 steps in 22 minutes). The five new steps are the patched
design and bench (213 s), the patched copies (2 s), the mapping on both
placed grades with its bad case (7 s each), and the ``FULL_ONLY`` proof.
