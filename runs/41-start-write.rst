Start write of the history writer: every layout laid out and signed off again
=============================================================================

Run 41. The history writer wrote a beat that starts it at a new row (History
stream rules 1 and 4 of the Scan integrator interface) at the edge after the
beat was taken, into a slot whose row came from the beat's own tags. The
ready limit judges only the expected row, so nothing kept that write off a
slot that an accepted cell still read. With a cell at edge m (Doppler bin 0)
whose last read group reads row q at age 1 at m + P + 2, a cell at m + P whose
first row p = q + 16 lies after W, and the first beat of row p at m + P + 1,
the start's write of word ``{p mod 16, 0}`` met that read in the same cycle.
The macro has no conflict handling, so one hypothesis of the cell at m was
summed with an undefined sample. The window run of the locked testbench holds
the case (``start_slot_case``, four trials).

Cause and fix
-------------

``hist_ready`` is low in the cycle after a new start, so no beat is taken
then and the write port is free one cycle later. The start is now written in
that cycle (``start_write`` in rtl/history_writer.sv, commit ``f7664ec``).
Normal writes, rule 4's edge, the latency and the cell rate are unchanged,
and the locked model needs no change, since it models what the banks hold,
not when they are written.

On the previous RTL the sign-off's bench stops on the SRAM wrapper's
assertion in the window run, while the simulator of the own checks reports
the assertion as an error and still ends the run with ``BENCH PASS``.
``check-window-seeds`` now fails a run that reports an error or exits with
another status than 0, and its bad twin runs the writer with the start
written at once (tests/cases/history_start_write_at_once.patch)::

  check-window-seeds: PASS, window run at simulator seeds 1 to 10 (bench seed 9) and bench seeds 1 to 10 (simulator seed 1), 38 runs
  check-window-seeds-bad: PASS, the late start failed in 19 of 19 runs
  ERROR: .../history_start_write_at_once/rtl/sram_2p_256x16.sv:43: port A write and port B read of word 240 in one cycle
  check-window-seeds-bad: PASS, the start written at once failed in 1 of 1 runs

Every layout carries the writer: the block and its ECO revision, the
160 MHz grade, the three metal-only revisions, which start from the routed
block, ECO revision and grade, the compact derivative, whose netlist is the
base-metal revision's, and ``scan_integrator_w128``, whose
``w128/rtl.patch`` applies to the new writer with only its line numbers
moved. A metal-only repair of the eight routed layouts would need a spare
register and a few gates in each, through a mapping written for this change
alone, so every layout was laid out again from its netlist by the same
committed flow, and the ECO and metal-only stages ran again on the new
starts.

The beat-gate proof pairs the history writer with its release-1.0 gate in a
miter, and its invariant did not name the new state: its induction failed
at step 0 until ``start_write`` and the beat registers under it were added
(commit ``cad7e50``; ``proof-beat-gate`` and its bad twin then PASS).

Runs
----

The layouts were built with the flow's six threads (``make flow-final`` for
``GRADE=137``, ``160``, ``compact`` and ``w128``), each in about five
minutes, and judged first by the flow's figures and, for the derivative,
by an early sign-off of slack::

  flow, slow setup: base +0.688, grade +0.391, compact +0.806, w128 +0.208 ns
  signoff run signoff/scan_integrator_w128.toml --only parasitics,slack
  figures: period_ns=7.27 setup_slack_ns=0.049244 hold_slack_ns=0.060593

The sign-off ran as the lanes of ``make signoff`` run it, each grade's
``signoff-GRADE`` target with ``SIGNOFF_FLAGS=--record``, started by hand
so that the derivative could follow its bench patch (logs in
``build/signoff/lanes/``): the block at 8 jobs from ``b204cb1``, the grade
and then the compact at 6 jobs (the compact started at ``cad7e50``), and
the derivative at 8 jobs from ``7482d48``. Four stops on the way were
mended and the stopped part ran again from the commit named:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stop
     - Cause
     - Mended by
   * - Grade's metal-only plan: ``plan: FAIL, the plan takes 1 spare nand2
       from group pcfg, whose budget gives 0``
     - The CONTROL read decode needs a spare nand2 on the new layouts, and
       the nearest lies in the register block's port group, whose budget
       gives none.
     - ``97349b4``: each gate takes the nearest spare that its group's
       budget allows.
   * - ``SIGNOFF FAIL scan_integrator_160-metal``: fanout of
       ``rebuffer9942/X`` 10, at most 8, in both modes at every corner
     - The list puts both synchronizer registers on the reset net of the
       result word, which already had 8 loads on the grade.
     - ``7482d48``: a new input goes on the nearest net of the same buffer
       tree with room (``net9893`` and ``net9924``); the grade's
       metal-only revision ran again.
   * - ``check-spare-cells-metal-bad``: the case changed nothing
     - Its bad inputs named the spares of the earlier base plan.
     - ``1f4a078``: the cases read the left-out spare from the plan; the
       rest of the block's lane (FULL_ONLY bench twin, proofs, the ECO
       revision's metal-only revision) ran again.
   * - Grade's metal-only own checks: ``FAIL list: ... RESET_B:
       u_track_select.res_data[25]/RESET_B is connect net9893 in the plan,
       not connect net9942``
     - The spare check held each register-pin reference to that pin's own
       net, not to its buffer tree.
     - ``81c1e2d``: a register-pin reference takes any net of the same
       tree, with a bad input reset from another tree; the grade's
       metal-only own checks, views and density ran again.

The plans of the routed base and ECO revision are the same line for line
under all three plan scripts, so the base-metal revision, signed off before
the last mends of the plan, stands. The eight DEFs of the run are listed in
``runs/41-defs.sha256``, which ``make signoff`` now compares.

The verdict lines of the eight sign-offs::

  SIGNOFF PASS scan_integrator-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator-base-metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator-eco-metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_160: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_160-metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_compact: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_w128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

Sign-off figures of the records before (``runs/signoff.csv`` as committed
at release 1.6) and of run 41, slow corner for setup, the worst over modes
and corners for hold. Every verdict of run 41 is ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Setup before (ns)
     - Setup run 41 (ns)
     - Hold before (ns)
     - Hold run 41 (ns)
   * - ``scan_integrator-base``
     - +0.595
     - +0.595
     - +0.088
     - +0.032
   * - ``scan_integrator-eco``
     - +0.631
     - +0.577
     - +0.067
     - +0.072
   * - ``scan_integrator-base-metal``
     - +0.595
     - +0.595
     - +0.088
     - +0.032
   * - ``scan_integrator-eco-metal``
     - +0.631
     - +0.577
     - +0.067
     - +0.072
   * - ``scan_integrator_160``
     - +0.318
     - +0.234
     - +0.051
     - +0.077
   * - ``scan_integrator_160-metal``
     - +0.318
     - +0.233
     - +0.051
     - +0.077
   * - ``scan_integrator_compact``
     - +0.874
     - +0.548
     - +0.091
     - +0.070
   * - ``scan_integrator_w128``
     - +0.125
     - +0.049
     - +0.066
     - +0.061

The base's hold is judged at its own 40 ps of uncertainty, the others at
60 ps. The derivative's setup margin fell from +0.125 to +0.049 ns: the
flow read +0.208 ns, so the gap between the flow's estimate and sign-off's
extraction on its worst path is 0.16 ns, within the 0.2 ns of margin that
its repair keeps. The kit's extra DRC rules (862) gave 0 markers on the
new base, ECO revision, grade, compact and derivative (``signoff run -D
decks=extra --only drc -j 3``, one layout each, beside the lanes).

CI (``.ci/run``, fresh clone, empty HOME): at ``c2e80e7`` 38 passed,
0 failed, but in 1,869 s against the budget of 1,200 s, so the run failed;
at ``d715e42``, with the lanes budgeted for those times, 38 passed, 0 failed
in 1,944 s.

What was not done: no release run from a clean checkout, and no CI run of
the intermediate commits. The spare trial (``make spare-trial``) was not run
on the new base; its record in ``runs/signoff.csv`` is still that of run 22
on the layout of that time.
