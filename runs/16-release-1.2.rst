Release 1.2: the 160 MHz grade and the block on the new RTL
=============================================================

Runs 17 to 20. Runs 17 and 18 are whole sign-offs of all three layouts with
``SIGNOFF_FLAGS=--record`` from clean checkouts with empty build folders, run
19 the kit's extra DRC rules on the grade's GDS, and run 20 the release run.
Runs 15 and 16, the grade's first timing and first layout, have their own
record (``15-grade-160.rst``).

Run 17: first record run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``366de7e`` from a clean
checkout. The base revision and the grade passed, and the ECO revision failed
one item:

::

  SIGNOFF PASS scan_integrator-base: 29 passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst _20989_/B 1.008 ns (at most 0.9)
  SIGNOFF FAIL scan_integrator-eco (not signed off): 29 passed; failed: electrical
  SIGNOFF PASS scan_integrator_160: 30 passed

The ECO's transition repair had split the loads of a long net on the west
edge and placed the new buffer ``load_slew13394`` at (39, 446) um, 320 um from
its only load ``_20989_`` at (30, 767) um. Its estimate was 226 fF and
0.364 ns. The router took 3.2 mm for the net (1,695 um on Metal5, 1,380 um on
Metal4) round the crowded edge, and sign-off read 1.008 ns. The ECO's
incremental global route had also left an overflow of 99 tracks, because the
first route's layer adjustments were counted again on top of the base's
wires.

Fixes in commit ``15402b7``. The base now repairs its data nets 25% under
its 1.2 ns limit, at the ECO's 0.9 ns, so that the ECO has less transition
work and inserts no long-net buffers of this kind; the grade keeps 10% under
its own 0.9 ns. The ECO's incremental route takes no layer adjustments
(overflow 3 tracks). The ECO then met 8 slew misses of its figures instead of
17, and added 14 cells instead of 26.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Run 18
   * - Base setup, slow (ns)
     - +0.882
     - +0.582
   * - Base hold (ns)
     - +0.051
     - +0.072
   * - ECO setup, slow (ns)
     - +0.885
     - +0.620
   * - ECO hold (ns)
     - +0.070
     - +0.083
   * - ECO slew misses at sign-off
     - 1
     - 0
   * - ECO cells added, resized, moved
     - 26, 11, 3
     - 14, 10, 2
   * - Base placed cells
     - 31,146
     - 31,428

The base's setup slack fell by 0.30 ns with the tighter repair, and stays
well above zero. The grade's layout is the same in runs 17 and 18 (its DEF is
byte for byte equal), since its settings did not change.

Run 18: record run
------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``15402b7`` from a clean
checkout with an empty build folder. It wrote the rows of all three names to
``runs/signoff.csv``:

::

  SIGNOFF PASS scan_integrator-base: 29 passed
  SIGNOFF PASS scan_integrator-eco: 30 passed
  SIGNOFF PASS scan_integrator_160: 30 passed

Every own check and bad-input check of the three layouts passed, the
per-interface tables were written, and the hand-off views of all three were
built and checked, the grade's abstract and pin order compared with the
base's.

Run 19: the kit's extra DRC rules on the grade
----------------------------------------------

``signoff run signoff/scan_integrator_160.toml -D decks=extra --only drc -j 4``
with its own ``--out``, on a copy of the grade's DEF and GDS taken at commit
``366de7e``, side by side with runs 17 and 18. The DEF is byte for byte the
one that runs 17, 18 and 20 built (SHA-256 ``04ac7297...``), so the result
holds for the released grade.

::

  PASS  drc          3 of 3 items passed, 6804 s
        deck: ran 862 KLayout rules
        note: density was not checked

862 rules, 0 markers, 113 minutes, most of it in one latch-up part on one
core. Nothing in the flow needed a change.

The same rules were started on the base and ECO revisions of run 18 (whose
DEFs equal run 20's), with ``-j 2`` each, beside the release run. With two
jobs the deck ran its extra rules as one part, which had not ended after
1 hour 52 minutes, and both runs were stopped unfinished. They gave no result,
so the extra rules last ran on the 137.5 MHz layouts of release 1.1.

Run 20: release run
-------------------

``make signoff SIGNOFF_RELEASE=--release`` at commit ``06df310`` from a clean
checkout with an empty build folder, 60 minutes of wall time on 15 cores:

::

  SIGNOFF PASS scan_integrator-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scan_integrator-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator_160: 31 passed; not applicable: rebuilt, levels, faults
  signoff: PASS with GRADE=137 160

The ``record`` check held every figure to run 18's, and every figure of the
three reports equals run 18's. The three final DEFs are byte for byte those of
run 18. Every own check and bad-input check passed for the three layouts, the
interface tables were written (``runs/figures-*.rst`` are this run's), the
hand-off views of all three were built and checked, and the grade's LEF
abstract and pin order equal the base's.

After the release commit, commit ``6acc510`` mended one make target that only
CI uses: the equivalence check of the placed netlist named the layout results
folder before it was defined, and looked for ``/3_place.v``. No build of the
release reads it.
