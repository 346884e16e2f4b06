Runs
====

Each row is one run of the flow or of the sign-off command on the full-size
design at HYPOTHESES = 16. Slack is at the slow corner in mode func unless
marked. Flow figures come from the router's own reports; sign-off figures
from the sign-off command's report. A record of each run that decided
something is listed under the table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 8 12 10 8 14

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Global-route overflow
     - DRC markers
     - Cell area (um2)
   * - 01 trial synthesis
     - ``e59a365``
     - synthesis
     - -0.77 (ideal, before repair)
     - 
     - 
     - 
     - 
     - 397,202
   * - 02 first placement
     - ``0b88754``
     - detailed placement
     - +1.204 (ideal clocks)
     - 0
     - 
     - 18 tracks (trial route)
     - 
     - about 524,000
   * - 03 clock trees and routing
     - ``3a2a9e0``
     - GDS
     - +1.066 (fast +2.878)
     - 0
     - +0.188 (fast +0.056)
     - 1 edge, 1 track
     - 0 (router)
     - 513,942
   * - 04 first sign-off
     - ``3a2a9e0``
     - sign-off, no bench
     - hold -7.12 on scan_in[7]
     - 
     - -7.12
     - 
     - 2,092 M2.b, 14 NW.b1
     - 513,942
   * - 05 whole sign-off, first outline
     - ``24c20ca``
     - sign-off, all groups
     - +0.913
     - 0
     - +0.011
     - 1 edge, 1 track
     - 0
     - 513,410
   * - 06 whole sign-off at RTL freeze
     - ``78a4f9a``
     - sign-off, all groups
     - +0.829 (fast +2.861)
     - 0
     - +0.181 (fast +0.067; shift fast +0.058)
     - 1 edge, 1 track
     - 0
     - 522,770

   * - 07 ECO and both sign-offs
     - ``a2ea197``
     - ECO routed, sign-off of both revisions
     - +0.917 (ECO), +0.829 (base)
     - 0
     - +0.055 (ECO, 60 ps), +0.058 (base)
     - 
     - 0
     - 523,175 (ECO)
   * - 08 whole sign-off with the record, clean checkout
     - ``9144f43``
     - sign-off of both revisions, hand-off views
     - +0.829 (base), +0.917 (ECO)
     - 0
     - +0.058 (base), +0.055 (ECO, 60 ps)
     - 
     - 0
     - 522,770 (base), 523,175 (ECO)
   * - 09 release 1.0, clean checkout, release bars
     - ``0fb54e2``
     - sign-off of both revisions, hand-off views
     - +0.829 (base), +0.917 (ECO)
     - 0
     - +0.058 (base), +0.055 (ECO, 60 ps)
     - 
     - 0
     - 522,770 (base), 523,175 (ECO)
   * - 10 extraction check on the release 1.0 layout
     - ``0fb54e2``
     - extraction with the pattern and magic-derived rules, two nets by hand
     - +0.637 (kit Liberty), +0.272 at 1.22 x capacitance
     - 0
     - 
     - 
     - 
     - 
   * - 11 kit's extra DRC rules, release 1.0
     - ``0fb54e2``
     - drc with the extra rules, both revisions
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - 12 whole sign-off with the record, clean checkout
     - ``3f26ae4``
     - sign-off of both revisions, hand-off views
     - +0.836 (base), +0.842 (ECO)
     - 0
     - +0.036 (base), +0.057 (ECO, 60 ps)
     - 
     - 0
     - 516,647 (base), 517,059 (ECO)
   * - 13 kit's extra DRC rules, release 1.1
     - ``3f26ae4``
     - drc with the extra rules, both revisions
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - 14 release 1.1, clean checkout, release bars
     - ``6391d10``
     - sign-off of both revisions, hand-off views
     - +0.836 (base), +0.842 (ECO)
     - 0
     - +0.036 (base), +0.057 (ECO, 60 ps)
     - 
     - 0
     - 516,647 (base), 517,059 (ECO)
   * - 15 release 1.1 layout at the 160 MHz grade's clocks
     - ``e376fea``
     - sign-off timing group on run 14's base layout
     - -0.184 (35 endpoints)
     - -1.98
     - +0.016 (60 ps)
     - 
     - 
     - 
   * - 16 first layout of the 160 MHz grade, after the RTL changes
     - ``ada1fb8``
     - sign-off of the grade (all but record); base failed electrical
     - +0.345 (grade)
     - 0
     - +0.035 (grade)
     - 0 (router)
     - 0
     - 522,934 (grade)
   * - 17 whole sign-off with the record, clean checkout
     - ``366de7e``
     - sign-off of all three layouts; ECO failed electrical (1 pin)
     - +0.882 (base), +0.885 (ECO), +0.400 (grade)
     - 0
     - +0.051 (base), +0.070 (ECO), +0.080 (grade)
     - 
     - 0
     - 515,311 (base), 515,578 (ECO), 528,477 (grade)
   * - 18 whole sign-off with the record, clean checkout
     - ``15402b7``
     - sign-off of all three layouts, hand-off views
     - +0.582 (base), +0.620 (ECO), +0.400 (grade)
     - 0
     - +0.072 (base), +0.083 (ECO), +0.080 (grade)
     - 
     - 0
     - 518,659 (base), 518,800 (ECO), 528,477 (grade)
   * - 19 kit's extra DRC rules, 160 MHz grade
     - ``366de7e``
     - drc with the extra rules on the grade's GDS
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
   * - 20 release 1.2, clean checkout, release bars
     - ``06df310``
     - sign-off of all three layouts, hand-off views
     - +0.582 (base), +0.620 (ECO), +0.400 (grade)
     - 0
     - +0.072 (base), +0.083 (ECO), +0.080 (grade)
     - 
     - 0
     - 518,659 (base), 518,800 (ECO), 528,477 (grade)
   * - 21 first sign-offs with spare cells
     - ``53a2a9a``, ``6a3b9e8``
     - sign-off of the base, then of all three layouts with the record
     - +0.595 (base), ECO and grade failed slew
     - 0
     - +0.088 (base)
     - 
     - 0
     - 528,063 (base, ``53a2a9a``)
   * - 22 metal-only trial through spares on the base
     - ``6a3b9e8``
     - sign-off with base layers frozen
     - +0.594
     - 0
     - +0.088
     - 
     - 0
     - 528,170
   * - 23 beat-gate proof
     - ``8669985``
     - induction on a miter of the two history writers
     - 
     - 
     - 
     - 
     - 
     - 
   * - 24 whole sign-off with the record, clean checkout
     - ``b942d75``
     - sign-off of all three layouts, hand-off views, density
     - +0.595 (base), +0.631 (ECO), +0.318 (grade)
     - 0
     - +0.088 (base), +0.067 (ECO), +0.051 (grade)
     - 
     - 0
     - 528,170 (base), 529,003 (ECO), 540,597 (grade)
   * - 25 kit's extra DRC rules, all three layouts
     - ``6a3b9e8`` (base), ``b942d75``
     - drc with the extra rules on each GDS
     - 
     - 
     - 
     - 
     - 0 (862 rules each)
     - 
   * - 26 release 1.3, clean checkout, release bars
     - ``63ca68e``
     - sign-off of all three layouts, hand-off views, density
     - +0.595 (base), +0.631 (ECO), +0.318 (grade)
     - 0
     - +0.088 (base), +0.067 (ECO), +0.051 (grade)
     - 
     - 0
     - 528,170 (base), 529,003 (ECO), 540,597 (grade)
   * - 27 setup split of the 160 MHz grade
     - ``abff678`` (``06df310`` for release 1.2's flow)
     - flow to GDS, sign-off slack and electrical, 32 layouts
     - +0.318 (reference), +0.305 (margin 10)
     - 0
     - +0.051 (reference), +0.063 (margin 10)
     - 
     - 
     - 540,597 (reference), 538,472 (margin 10)
   * - 28 first sign-offs of the metal-only revisions
     - before ``44c61c5``
     - sign-off of three revisions
     - +0.595 (base metal), +0.631 (ECO metal), +0.318 (grade metal)
     - 0
     - +0.088, +0.067, +0.051
     - 
     - 0
     - 528,170, 529,003, 540,597
   * - 29 FULL_ONLY bench and proof
     - ``dfb19b9``
     - patched bench, function sign-off, proof
     - 
     - 
     - 
     - 
     - 
     - 
   * - 30 record of the metal-only revisions
     - ``dfb19b9``
     - sign-off of three revisions with the record, own checks
     - +0.595 (base metal), +0.631 (ECO metal), +0.318 (grade metal)
     - 0
     - +0.088, +0.067, +0.051
     - 
     - 0
     - 528,170, 529,003, 540,597
   * - 31 release 1.4, clean checkout, release bars
     - ``f1c44c6``
     - sign-off of all six layouts, hand-off views, density
     - +0.595, +0.631, +0.318 (released); the same for the revisions
     - 0
     - +0.088, +0.067, +0.051 (released); the same for the revisions
     - 
     - 0
     - 528,170, 529,003, 540,597; the same for the revisions
   * - 32a to 32d compact arrangements
     - ``0ebba76``
     - placement and global route of four arrangements
     - +1.008 / -0.705, +1.006 / -0.043, +0.831 / +0.864, +1.037 / +0.912 (placed / global route)
     - 
     - 
     - placement 851, 3,675, 14, 17; global route 556, 2,572, 14, 19
     - 
     - 
   * - 33 compact, first layout and sign-off
     - ``0ebba76``
     - GDS, sign-off without a record
     - +0.840 (flow), +0.694 (sign-off)
     - 0
     - +0.069
     - 19
     - 0
     - 536,972
   * - 34 compact, north pins centred, ``--record``
     - ``438be89``
     - GDS, sign-off with ``--record``, own checks, views, density
     - +0.933 (flow), +0.874 (sign-off)
     - 0
     - +0.091
     - 22
     - 0
     - 549,108
   * - 35 compact, the kit's extra DRC rules
     - ``438be89``
     - 862 rules on the layout of run 34
     - 
     - 
     - 
     - 
     - 0
     - 
   * - 36 release 1.5, clean checkout, release bars
     - ``352f25b``
     - sign-off of all seven layouts, hand-off views, density, released DEFs compared
     - +0.595, +0.631, +0.318, the same for the revisions; compact +0.874
     - 0
     - +0.088, +0.067, +0.051, the same for the revisions; compact +0.091
     - 
     - 0
     - 528,170, 529,003, 540,597, the same for the revisions; compact 549,108
   * - 37a w128, rows by age, plan's cell estimate
     - ``654e536``
     - GDS
     - +0.217 (global route), +0.180 (flow)
     - 0
     - +0.089 (flow)
     - 27
     - 0
     - 574,053
   * - 37b w128, outline at RTL freeze
     - ``58d0ea5``
     - GDS, sign-off slack and electrical
     - +0.140 (flow), -0.048 (sign-off)
     - 
     - +0.076 (sign-off)
     - 2
     - 0
     - 575,261
   * - 37c w128, setup margin 0.2 ns
     - ``3eec02a``
     - GDS, sign-off slack and electrical; the kit's extra DRC rules
     - +0.266 (flow), +0.125 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 1
     - 0
     - 576,155
   * - 37d w128, setup margin 0.4 ns
     - ``3eec02a``
     - GDS
     - +0.257 (flow)
     - 0
     - +0.079 (flow)
     - 
     - 
     - 576,342
   * - 38a w128, columns by age
     - ``3eec02a``
     - global route
     - +0.161 (global route)
     - 0
     - +0.101 (global route)
     - 4
     - 
     - 
   * - 39 w128, ``--record``
     - ``54492bd``
     - GDS, sign-off with ``--record``, own checks, views, density
     - +0.266 (flow), +0.125 (sign-off)
     - 0
     - +0.066
     - 1
     - 0
     - 576,155
   * - 40 release 1.6, clean checkout, release bars
     - ``65fd86a``
     - sign-off of all eight layouts in two lanes, hand-off views, density, released DEFs compared
     - +0.595, +0.631, +0.318, the same for the revisions; compact +0.874; w128 +0.125
     - 0
     - +0.088, +0.067, +0.051, the same for the revisions; compact +0.091; w128 +0.066
     - 
     - 0
     - 528,170, 529,003, 540,597, the same for the revisions; compact 549,108; w128 576,155
   * - 41 all eight layouts after the start-write fix, ``--record``
     - ``b204cb1`` to ``81c1e2d``
     - GDS of the four starts, ECO and metal-only stages, sign-off of all eight in lanes, own checks, views, density, extra DRC
     - +0.595, +0.577, +0.595, +0.577; grade +0.234, +0.233; compact +0.548; w128 +0.208 (flow), +0.049 (sign-off)
     - 0
     - +0.032, +0.072, +0.032, +0.072; grade +0.077, +0.077; compact +0.070; w128 +0.061
     - 
     - 0
     - 529,848, 531,093, the same for the revisions; grade 536,440; compact 536,357; w128 578,427
   * - 42 all eight layouts, clean checkout, release bars
     - ``99107be``
     - sign-off of all eight layouts in two lanes, own checks, hand-off views, density, DEFs compared with run 41's
     - as run 41
     - 0
     - as run 41
     - 
     - 0
     - as run 41
   * - 43 spare trial on the base of run 41, ``--record``
     - ``c087ee1``
     - two spare gates wired, 7 nets routed again, sign-off with the base layers frozen
     - +0.594
     - 0
     - +0.032
     - 
     - 0
     - 529,848

Records:

* 01-trial-synthesis.rst: Trial synthesis and the hypothesis count
* 02-first-placement.rst: First placement
* 03-clock-tree-and-route.rst: Clock trees, routing and GDS
* 04-first-signoff.rst: First sign-off of the routed layout
* 05-whole-signoff.rst: Whole sign-off runs
* 06-eco.rst: ECO revision
* 07-release.rst: Release 1.0 sign-off (runs 08 and 09)
* 10-extraction-capacitance.rst: Extraction capacitance check (run 10)
* 11-release-1.1.rst: Release 1.1: the open history case, synthesis warnings
  and the extra DRC rules (runs 11 to 14)
* 15-grade-160.rst: 160 MHz grade: first timing, the RTL changes and the flow
  fixes (runs 15 and 16)
* 16-release-1.2.rst: Release 1.2: the 160 MHz grade and the block on the new
  RTL (runs 17 to 20)
* 17-release-1.3.rst: Release 1.3: spare cells, density, the extra rule
  decks and the beat-gate proof (runs 21 to 26)
* 18-release-1.4.rst: Release 1.4: CONTROL.FULL_ONLY as three metal-only
  revisions (runs 28 to 31)
* 32-compact-floorplan.rst: Compact floorplan: arrangements judged at
  placement and global route, the first layout, the record and the release
  (runs 32 to 36)
* 37-w128-floorplan.rst: Deeper-memory floorplan: the outline at RTL
  freeze, the rows and the columns by age at global route, the setup margin
  and the record (runs 37 to 39)
* 41-start-write.rst: Start write of the history writer: every layout
  laid out and signed off again (run 41)
* 42-clean-checkout.rst: Clean-checkout sign-off of the start-write
  layouts, the spare trial and the guided equivalence (runs 42 and 43)
* 27-grade-setup-split.rst: Setup loss of the 160 MHz grade split between
  the spare cells, the slew margin and the last global-route slew repair
  (run 27)
* figures-base.rst, figures-eco.rst, figures-160.rst: slack of each interface
  and the worst paths of each layout, generated by ``make timing-figures`` in
  run 41, as are figures-compact.rst and figures-w128.rst, and written
  again with the same tables by run 42
