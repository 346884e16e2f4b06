Clean-checkout sign-off of the start-write layouts, the spare trial and the guided equivalence
==============================================================================================

Runs 42 and 43, and the CI runs of ``1186c78`` and ``4421ce7``.

Run 42: the eight layouts from a clean checkout
-----------------------------------------------

Run 41 signed off the eight layouts in lanes across commits ``b204cb1`` to
``81c1e2d``, and the metal-only stages of the base and the ECO revision ran
before the last two changes of the plan script. Run 42 repeats the whole
sign-off from a fresh clone of ``99107be`` with an empty build folder and the
release bars::

  make signoff SIGNOFF_RELEASE=--release

It synthesized, laid out, signed off and checked all eight layouts in two
lanes, from 16:43 to 20:21 (3 h 38 min of wall time). Beside it ran run 43's
sign-off with 6 threads, the equivalence runs below with 8, and for its last
14 minutes the CI run of ``1186c78``.

Every sign-off report has ``release: true``, and all eight gave
``SIGNOFF PASS``: ``scan_integrator-base`` and ``scan_integrator_w128`` with
29 checks, the other six with 30. Every own check and bad-input check
passed, the hand-off views of all eight were built and checked, and the
density reports were written. The eight DEFs are those of run 41 byte for
byte::

  compare-recorded-defs: PASS, the 8 DEFs equal those of runs/41-defs.sha256
  compare-recorded-defs-bad: PASS, the changed hash was rejected
  signoff: PASS with GRADE=137 160 compact w128

The figures equal run 41's (slow corner, func; hold over both modes and
all corners):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 14

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Power (mW)
   * - scan_integrator-base
     - +0.595
     - +0.032
     - 529,848
     - 45.05
   * - scan_integrator-eco
     - +0.577
     - +0.072
     - 531,093
     - 45.04
   * - scan_integrator-base-metal
     - +0.595
     - +0.032
     - 529,848
     - 45.05
   * - scan_integrator-eco-metal
     - +0.577
     - +0.072
     - 531,093
     - 45.04
   * - scan_integrator_160
     - +0.234
     - +0.077
     - 536,440
     - 53.29
   * - scan_integrator_160-metal
     - +0.233
     - +0.077
     - 536,440
     - 53.29
   * - scan_integrator_compact
     - +0.548
     - +0.070
     - 536,357
     - 46.28
   * - scan_integrator_w128
     - +0.049
     - +0.061
     - 578,427
     - 47.16

The base's hold is judged at its own 40 ps of uncertainty, the others at
60 ps. The per-interface figure files that the run wrote differ from run
41's only in their generator line, which now names ``99107be`` with a clean
tree; they are committed (``b7aa5ca``). The kit's extra DRC rules were not
run again: the DEFs are run 41's, on which they gave 0 markers. The GDS files
were not compared with run 41's.

The commits after ``99107be`` change the placed-netlist equivalence job, its
bad input, CI, the spare trial's record and documents. One of them adds a
paragraph to ``tools/README.rst``, whose contents the synthesis stamp reads
for its list of accepted warnings, so a new run synthesizes again; the
synthesis script does not read that file.

Run 43: the spare trial on the base of run 41
---------------------------------------------

``make spare-trial`` at ``c087ee1`` on the base DEF of run 41 (SHA-256
``2da2f1b7...``):

* the spare buffer of group t0704 into ``net7190`` (setup slack 2.519 ns
  there), with one load moved behind it;
* the inverter pair of group t0703 into ``net10749`` (4.841 ns), with one
  load moved behind the pair;
* 7 nets routed again, no net over the antenna limit, every cell of the base
  in its place, nothing added.

``signoff run signoff/scan_integrator.toml -D variant=spare_trial -j 6
--record``: ``SIGNOFF PASS``, 30 checks, ``frozen`` 10 of 10 items against
the base DEF. Setup +0.594 ns, hold +0.032 ns, 45.05 mW. The csv's
spare-trial rows, which were run 22's, are now run 43's (``8a9a56f``).

Placed-netlist equivalence guided by the synthesis stages
---------------------------------------------------------

In the CI run of ``c2e80e7`` the equivalence of the placed netlists with the
RTL took 841 s (base) and 497 s (grade), against 514 and 33 s at release
1.6. The job gave the checker no hints, so it searched for the pairs of
about 4,300 registers on each side without them; why the placed netlists of
run 41 take longer to pair than those of release 1.6 was not found. The stages of the
synthesis run whose netlist the layout was made from now guide the search
(``2b51a09``). The checker believes nothing in them, and the verdict line
is the same. With 8 threads, beside run 42, on the placed netlists of run
41:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layout
     - Without hints
     - With hints
     - Verdict
   * - 160 MHz grade
     - 464 s, 2,163 s of CPU
     - 112 s, 388 s of CPU
     - equal, exit 0, both
   * - base
     - 841 s (CI of ``c2e80e7``)
     - 181 s, 821 s of CPU
     - equal, exit 0
   * - w128
     - not timed alone
     - 136 s
     - equal, exit 0

The check had no bad input. ``equivalence-layout-bad`` runs the same job on
the placed netlist with its first XOR gate drawn as an OR
(``tests/cases/layout_xor_as_or.sed``) and passes only on exit 1: on the
grade the checker found the difference on ``hist_ready`` in 33 s
(not equal, exit 1). CI runs it on the grade.

CI
--

``.ci/run`` in a fresh clone with an empty HOME:

* ``1186c78``: 38 passed, 0 failed in 1,421 s (23.7 min), its first 14
  minutes beside the end of run 42. Lanes: layout 847 s (1,857 s at
  ``c2e80e7``), function 1,314 s, checks 1,104 s, w128 1,409 s. The
  equivalences took 126 s (base), 240 s (grade with its bad twin) and 194 s
  (w128).
* ``4421ce7`` sets the budgets to about 15% above the larger of these times
  and those of ``c2e80e7`` alone (layout 980, function 1,660, checks 1,360,
  w128 1,620, whole run 1,680 s). Its CI run, alone on the machine: 38
  passed, 0 failed in 1,239 s (20.7 min); lanes layout 831 s, checks 951 s,
  function 1,166 s, w128 1,228 s.

CI still misses its 20-minute aim, by 39 s; the w128 lane and the function
lane's bench build set it now.

The derivative's own bench, timed idle
--------------------------------------

``make w128-bench`` in the clone of ``1186c78``, on a machine with a load
of 0.2: the twelve runs took 44.97 s together, over the 40 s bound of the
target, which therefore fails; every run passed. ``reset_sweep`` takes
18.55 s of it. The sign-off's bench check of run 42 timed the same twelve
runs at 20.9 s (``rtl_simulation_s``) in its own build. That build uses
the same ``--x-initial unique --x-assign unique`` as the target's, but
builds with ``--cc --main --exe`` and compiles at ``-O1``, where the
target's ``--binary`` build takes the simulator's default options. The
cause of the gap was not looked into. The target is not in ``make signoff``
or CI. This stays open.
