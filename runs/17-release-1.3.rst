Release 1.3: spare cells, density, the extra rule decks and the beat-gate proof
===============================================================================

Runs 21 to 26. Release 1.3 gives each of the three layouts (137.5 MHz base,
its ECO revision and the 160 MHz grade) spare cells for metal-only changes,
fills its rows with the widest filler cells first, and runs the kit's extra
DRC rules on all three. The RTL, pins, pin order, outline and port cycles are
those of release 1.2.

What changed in the layout
--------------------------

``flow/spares.tcl`` places 89 groups of 979 spare cells (10,859 um2) right
after the rows are cut, before global placement, and fixes them (Scan
integrator specification, Spare cells). The spare registers are scan flops
on the clock roots, so the tree builder gives them leaves and the stitcher
puts them in the chains: chains 0 to 5 grew from 550 or 551 to 558 or 559
flops and one clk_cfg chain from 493 to 494.

The first layout with spares was filled with the 1- and 2-site fillers, as
before. Its density report gave Activ 31.0% of the die against the kit's
global 35% (AFil.g), with 28.6% in the rows, where no fill can reach, so that
fill around the block could bring it to only 32.8%. The 8- and 4-site
fillers carry more Activ and GatPoly, and the rows now take the widest
first (commit ``6a3b9e8``):

.. list-table::
   :header-rows: 1

   * - Base, die or rows
     - 1- and 2-site fillers
     - Widest first
   * - Activ over the die
     - 30.99%
     - 34.02%
   * - Activ in the rows
     - 28.6%
     - 33.2%
   * - GatPoly over the die
     - 19.34%
     - 24.57%
   * - GatPoly in the rows
     - 20.8%
     - 28.7%
   * - Filler instances
     - 294,574
     - 88,808

The kit's own density deck, run once on the first layout, gave the same 13
unmet rules as ``scripts/report/density.py`` and read Activ 0.02 points
higher (325 s against 136 s).

Run 21: first sign-off of the layouts with spares
-------------------------------------------------

A whole sign-off of the base at commit ``53a2a9a`` (the first spare layout),
and then ``make signoff SIGNOFF_FLAGS=--record`` at commit ``6a3b9e8`` from a
clean checkout with an empty build folder. The spares passed every check
that reads them: placement, LVS with the spare outputs and diode pins open,
equivalence and the RTL match with the spare registers in the chains, the
clock checks with them on the tree, gate-level simulation, and the main DRC
rules. Three slew misses failed the electrical check:

::

  53a2a9a base:  fail slew/func/slow_1p08V_125C: 2 pins over; worst _20997_/B 1.285 ns (at most 1.2), rebuffer10674/X 1.266 ns
  6a3b9e8 ECO:   fail slew/func/slow_1p08V_125C: 1 pins over; worst _22064_/B 0.9041 ns (at most 0.9)
  6a3b9e8 grade: fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer6485/A 0.9721 ns (at most 0.9), load_slew14323/X 0.9647 ns

On the base, ``rebuffer10674``, a buf_1 that timing repair had put in the
south channel, drove an AND gate 340 um north in the north channel. The
west macro block stands between the channels, and the incremental routes
after the repair took the net round it through the spine. The stage's slew
repair had come before those routes. The fix (commit ``53a2a9a`` itself,
``flow/global_route.tcl``) repairs slew once more on the final global route,
which found 11 misses and left none.

On the ECO revision, the transition repair split a ``cell_dwell[3]`` net at
the west edge and put ``load_slew13845`` at (10, 809) um, in the north
channel, driving ``_22064_`` at (29, 442) um in the south channel. The
detailed router took 2.3 mm for the net round the west block. The ECO's
estimate before the route did not see it, and neither did a second repair on
the global route of the changes (0.914 ns at sign-off with that round alone).
The ECO now also extracts its routed wires with the kit's layer resistances
and nominal rules, repairs slew 20% under the limit on them, and routes the
10 changed nets again (commit ``b942d75``). On the extraction the net read
0.84 ns nominal, and the repair took it out.

On the grade, a buf_1 at (1526, 767) um drove an inv_4 817 um west along the
north channel. Repaired 10% under the grade's 0.9 ns limit by the flow's
estimate, it read 0.972 ns at sign-off, whose slow corner has 12% more
capacitance. The grade now repairs 20% under its limit (``flow/config_160.mk``).

The base of run 21 also moved the record's wire length from 2.094 to 2.191 mm
(4.6%), more than the record check's 2%. The spare ties, the scan chains
through 53 more flops, the longer ``scan_en`` and clock trees and the
buffers that avoid the detours account for it, so a new record was taken
(run 24).

Run 22: metal-only trial
------------------------

``make spare-trial`` on the routed base of commit ``6a3b9e8`` (the base DEF
of runs 24 and 26), then
``signoff run signoff/scan_integrator.toml -D variant=spare_trial`` once with
``--record`` and once without, 22 minutes each with four jobs beside other
runs. ``spare_trial/trial.tcl`` chose, near a spare group, a data net whose
driver lies far from the loads near the group and which has setup slack to
give:

.. list-table::
   :header-rows: 1

   * - Spare
     - Net
     - Change
   * - ``spare_t0704_buf4`` (spine)
     - ``net7487``: a buf_2 at (1343, 960) um driving five AND-OR gates and a buffer, two
       of them 530 um away in the spine; setup slack 9.85 ns
     - The buffer's input from its tie to the net, the two near loads to
       its output
   * - ``spare_t0703_inva`` and ``invb`` (spine)
     - ``net6441``: a buf_4 at (2066, 469) um at the east edge driving four
       AND-OR gates about 940 um west; setup slack 5.41 ns
     - The pair's input from its tie to the net, three loads behind the pair

Seven nets were routed again (the two nets, three new ones and the two tie
nets), with no antenna violation, so no spare diode was needed and the
script's diode step did not run. The script found every cell of the base
with its master, place and orientation. The sign-off:

::

  PASS  frozen       10 of 10 items passed
        base_layers, logic, clock_tree, pins, pin_order, outline, layer/TopVia1,
        layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
  PASS  antenna      1 of 1 items passed
  SIGNOFF PASS scan_integrator-spare_trial: 31 passed; not applicable: rebuilt, levels, faults

Setup slack was +0.594 ns against the base's +0.595 ns, and hold +0.088 ns
as in the base. The frozen
layers are the power grid's top layers. Metal1 to Metal5 and their vias may
change, and a first configuration that listed them as frozen failed on the
new wires, as it should.

Run 23: beat-gate proof
-----------------------

``make proof-beat-gate`` and ``proof-beat-gate-bad`` (sby with yices, three
jobs). The miter holds the current history writer and the one of release
1.1, made by ``tests/cases/beat_gate_on_write.patch``, on the same free inputs
from a common reset, with the kit's latch clock gate modelled as it switches
and ``scan_en`` low. By k-induction at depth 8 (it holds at depth 1 too) the
invariant holds at every step: a write implies a transfer in each copy,
every other register of the two copies is equal, and the beat registers are
equal whenever they are read. Under it all seven outputs are equal. Both
tasks passed in 33 s. With the gate opened on ``take && matches_expected``
(``tests/cases/beat_gate_mutated.patch``) both failed at step 4 with a
trace. Without the invariant, abc pdr on the outputs had no answer after 19
minutes and a BMC of the outputs ran out of 1800 s before step 16; those
attempts are not part of the check. Shift mode is not covered: there the
scan multiplexer, not the gate, decides what the beat registers take, and
the RTL has no scan.

Run 24: record run
------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``b942d75`` from a clean
checkout with an empty build folder:

::

  SIGNOFF PASS scan_integrator-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS scan_integrator_160: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff: PASS with GRADE=137 160

Every own check and bad-input check passed, among them the spare-cell check
and its two bad inputs, the hand-off views of all three layouts were built
with their spare-cell tables and checked, and the density reports were
written, in 64 minutes of wall time beside runs 22 and 25. The figures
against release 1.2 (run 20), and what moved them, are in the release notes
(Release 1.3). In short, every layout holds the 979 spares and 10,859 um2
more, setup slack rose in the base and the ECO revision (+0.595 and
+0.631 ns) and fell in the grade (+0.318 ns on the west input
``hist_dwell[8]``; an earlier version of this record named the ECO revision's
``hist_doppler[3]`` here), and hold stays positive in every mode and corner
(+0.088, +0.067 and +0.051 ns). The spare-cell check passed on all three
layouts (2.06%, 2.05% and 2.01% of the standard cells), and the scan shift
simulation flushed the eight chains with the spare registers in them.

The base and ECO DEFs equal those that runs 21 (``6a3b9e8``) and 25 read,
byte for byte, and the grade's equals run 25's.
Run 25: the kit's extra DRC rules on the three layouts
------------------------------------------------------

``signoff run ... -D decks=extra --only drc -j 4``, each layout with its own
``--out``, on copies of the final DEF and GDS, side by side with runs 21, 22
and 24. Each DEF is byte for byte the one that runs 24 and 26 built.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF (SHA-256)
     - Rules
     - Markers
     - Time
   * - Base
     - ``118c4ecd...``
     - 862
     - 0
     - 21 min
   * - ECO revision
     - ``560af5f9...``
     - 862
     - 0
     - 18 min
   * - 160 MHz grade
     - ``c0ac5071...``
     - 862
     - 0
     - 18 min

::

  PASS  drc          3 of 3 items passed, 1279 s
        deck: ran 862 KLayout rules
        note: density was not checked

Release 1.2's grade took 113 minutes for the same rules, most of it in one
latch-up part on one core, and its 137.5 MHz layouts never finished. The
first base with spares held 294,574 filler instances of one and two sites,
and the base now holds 88,808, most of them 8 sites wide. ``make -j 3 drc-extra`` repeats the
three runs.

Run 26: release run
-------------------

``make signoff SIGNOFF_RELEASE=--release`` at commit ``63ca68e`` from a clean
checkout with an empty build folder, 62 minutes of wall time on 15 cores,
beside the CI run of the same commit:

::

  SIGNOFF PASS scan_integrator-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scan_integrator-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scan_integrator_160: 31 passed; not applicable: rebuilt, levels, faults
  signoff: PASS with GRADE=137 160

The ``record`` check held every figure to run 24's, and the figures of the
three reports equal run 24's. The three final DEFs are byte for byte those
of run 24 and of run 25's DRC; the GDS files differ from run 25's copies only
in the dates of their library and cell headers. Every own check and bad-input
check passed for the three layouts, the interface tables equal run 24's but
for the commit in their first line, the hand-off views of all three were
built and checked, each with its spare-cell table, the grade's abstract and
pin order equal the base's, and the density reports equal run 24's. The
start of the base's table:

::

  The layout 6_final.def holds 89 spare groups (72 tile, 12 bank and 5 port groups) with 979 cells
  and 10859.2 um2.
  Group  Role  Location (um)     Cells  Kinds
  a1b0   bank  200.16, 778.68    11     tielo 1, flop 1, mux2 1, buf4 1, inva 1, invb 1, nand2 1, ...

``make ci`` through ``.ci/run`` in a fresh clone of ``63ca68e`` with an empty
HOME, beside this run: 22 passed, 0 failed, 22 minutes (the spare-cell checks
of both grades and the beat-gate proof are the new steps).
