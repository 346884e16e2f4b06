Release 1.1: the open history case, synthesis warnings and the extra DRC rules
==============================================================================

Runs 11 to 14. Run 11 is the kit's extra DRC rules on both revisions of
release 1.0, run 12 the whole sign-off with ``--record`` at commit
``3f26ae4``, run 13 the extra DRC rules on both revisions of that layout,
and run 14 the release run at commit ``6391d10``. Run 10, the extraction
check, has its own record (``10-extraction-capacitance.rst``).

What changed and why
--------------------

The window run of the bench failed on the four-state simulator at four bench
seeds of ten with "traffic leaves the outcome open: first beat of a row
right after the cell that cleared the window". The interface did not say
whether the age-1, Doppler-bin-0 beat accepted at the edge after a clearing
cell starts a new row. The RTL of release 1.0 dropped it: ``open_start``
was set by the clearing cell at edge n + 1 and acted from edge n + 2. A
history controller that sees the cell at edge n and resumes at the cell's
first row at once presents that row's first beat at edge n + 1, so the row
was lost, and with it the history of every cell with that first row (the
448 cells of ranges 0 to 27 at the start of a dwell). The start now opens at
edge n + 1 (``opens_start`` in ``rtl/history_writer.sv``, commit
``4a3d120``), which the interface states (History stream rule 4; design
review S7). The synthesis estimate went from 0.07 to 0.16 ns of slack, and
the netlist from 24,692 to 24,744 cells.

The model's second open case, a cell while the core starts or stops, came
from the interface's "within 64" and "within 4" cycles. The RTL's edges were
measured on the four-state simulator with a probe of the enable register and
the core's ``active`` flag, at H = 12, 16 and 20: active from e + 8P + 6
after an enable write at clk_cfg edge e (e + 30, e + 38, e + 46), up to
e + 3 after a disable, up to a + 2 after ``rst_cfg_n`` is first seen low at
a, and from b + 8P + 7 after ``rst_core_n`` is first seen high at b. The
interface now gives these edges, and the model predicts them. The model had
taken e two edges early (at the AW and W handshakes instead of the edge
after which ``cfg_bvalid`` is high).

The synthesis log's SV-222 warnings came from ``reaches_window``, which read
five module variables. They are arguments now (commit ``95c5f66``). The
netlist synthesized from that RTL is byte for byte release 1.0's, and the
equivalence checker, given that RTL and the release 1.0 netlist, found no
difference and accepted its proof (exit 0, 7 s). The layout changed only
with the history-writer fix that followed.

Checks added
------------

* ``make check-window-seeds``: the window run at simulator seeds 1 to 10
  (bench seed 9) and bench seeds 1 to 10 (simulator seed 1) on both
  simulators, 38 runs, all pass. The release 1.0 history writer fails all 19
  runs on the four-state simulator (``check-window-seeds-bad``), first with
  ``hist_ready 0, expected 1``.
* ``make check-snapshot-handshake`` takes all twelve bench runs, the window
  run included: 19,906 rounds and 19,822 copies checked, no error.
* Synthesis fails on a warning that ``tools/README.rst`` does not list.
  ``check-synth-warnings-bad`` rejects the release 1.0 log (SV-222 five
  times) and a log with an unlisted MAP-008.
* ``make check-reset-choices`` names the choices before every reset, set and
  synchronizer first stage: the two ``test_mode`` bypasses, before 348
  clk_core resets and before 159 clk_cfg resets and the first stage of
  ``u_reset_sense``. It passes on the synthesized netlist and on both routed
  netlists of releases 1.0 and 1.1, and rejects a netlist with an AND gate
  added before one reset.
* The bench fails on a change of ``test_mode`` while either reset pin is
  high, and its reset_cfg run changes ``test_mode`` only while both are low.

Mutants of the two bench changes, on the four-state simulator: the history
writer without ``opens_start`` fails the window run at every seed; an extra
register stage on the enable synchronizer fails every run (the first cells
at e + 8P + 6 and b + 8P + 7 give no result, the cells at e + 4 and a + 3
give results that are not due).

Runs 11 and 13: the kit's extra DRC rules
-----------------------------------------

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells. ``signoff/decks_extra.toml`` turns them on for a ``drc`` run of
its own:

::

    signoff run signoff/scan_integrator.toml -D variant=base -D decks=extra --only drc -j 4 --out build/drc_extra/base
    signoff run signoff/scan_integrator.toml -D variant=eco -D decks=extra --only drc -j 4 --out build/drc_extra/eco

Both revisions ran side by side, each with ``-j 4`` in run 11 and ``-j 6``
in run 13. The sign-off splits the decks into parts and runs each in one
KLayout process. Times are each part's own, from its log, for the base
revision of run 11 (the ECO revision's are within 4%).

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Part
     - Rules
     - Time (s)
     - Markers
   * - front, back, wells
     - The main deck, as in every sign-off run: 41, 540 and 9 rule
       categories
     - 268, 196, 321
     - 0
   * - extra0
     - 179 front-end rules: Act, AFil, Gat, GFil, NW, PWB, NBL, NBLB, pSD,
       nSDB, Cnt, CntB, Sal, Rsil, Rppd, Rhi, TGO, MIM, npn, Pad, Seal, LBE
       and others
     - 4,500
     - 0
   * - extra1 to extra3
     - Latch-up LU.a, LU.d, LU.d1
     - 464, 391, 398
     - 0
   * - extra4
     - Latch-up LU.c, LU.c1
     - 6,679
     - 0
   * - extra5
     - 88 back-end rules: three for each metal and each metal-fill layer
       (M1 to M5, TM1, TM2), slits (Slt), vias V1 to V4. The sign-off notes
       that density was not checked
     - 207
     - 0

Run 11 (release 1.0, commit ``0fb54e2``, the GDS files of run 09's layout):
both revisions ``PASS drc``, "ran 862 KLayout rules" (590 in a sign-off run
without the extra rules), 0 markers, the GDS equal to the database. Wall
time 1 h 53 min (base) and 1 h 55 min (ECO), side by side, at most 3.6 GB
each. The latch-up part extra4 alone took 1 h 51 min on one core, the
front-end part extra0 1 h 15 min.

Run 13 (release 1.1, the GDS files of run 12 at commit ``3f26ae4``, equal in
content to run 14's): both revisions ``PASS drc``, "ran 862 KLayout rules",
0 markers, the GDS equal to the database. Wall time 1 h 56 min (base) and
2 h 14 min (ECO), started 9 minutes apart; the ECO's latch-up part took
2 h 12 min on one core, as it shared the machine with the release run. The
base revision's parts took 186 s (back), 282 s (front), 299 s (wells),
4,475 s (extra0), 454, 387 and 382 s (extra1 to extra3), 6,876 s (extra4)
and 217 s (extra5).

No marker came up, so nothing in the flow changed for these rules.

Run 12: the whole sign-off with the record
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``3f26ae4``, from a clean
checkout with an empty build folder, took 42.5 minutes on 15 cores and
ended with ``SIGNOFF PASS scan_integrator-base`` (29 checks) and ``SIGNOFF
PASS scan_integrator-eco`` (30 checks). Every own check and every bad-input
check passed, and the hand-off views of both revisions were built and
checked. It wrote the figures of both revisions to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - ECO
     - Release 1.0 base
   * - Setup slack, slow, func (ns)
     - +0.836
     - +0.842
     - +0.829
   * - Hold slack, worst of both modes and all corners (ns)
     - +0.036 (shift, fast)
     - +0.057
     - +0.058
   * - Placed cells
     - 31,191
     - 31,240
     - 31,901
   * - Hold buffers
     - 169 (0.41%)
     - 212 (0.47%)
     - 901 (1.80%)
   * - clk_core insertion, slow func (ns)
     - 1.365
     - 1.367
     - 1.454
   * - Register skew clk_core, clk_cfg (ns)
     - 0.221, 0.089
     - 0.224, 0.089
     - 0.214, 0.052

The worst setup path moved from the west inputs (+0.829 ns in release 1.0,
+0.948 ns now) to ``u_cell_ingress.decision_first_position`` into the
SRAM read-address registers (+0.836 ns). The hold buffers fell from 901 to
169. In release 1.0, 678 of them sat on the short paths from the clk_cfg
shift and decay registers to the core's clk_core copy of them; now 48 do.
The sign-off's mean clock arrival at the registers (slow, func) was 1.447 ns
for clk_core and 1.429 ns for clk_cfg in release 1.0, and is 1.309 and
1.348 ns now: clk_core now arrives 0.039 ns before clk_cfg instead of
0.018 ns after it. A clk_cfg launch that comes later against the clk_core
capture gives those short paths more hold slack, which fits the drop. The
arrivals at the copy registers themselves were not compared one by one. The
hold buffers on the other paths (the history beat data, the SRAM read
enables) are about as many as before.

With the kit's own cell Liberty (revision 0.1.4), as ``make check-handoff``
reads it, run 12 gave +0.502 ns setup and +0.012 ns hold at worst on the
base revision, and +0.524 and +0.033 ns on the ECO revision.

Run 14: release 1.1
-------------------

``make signoff SIGNOFF_RELEASE=--release`` at commit ``6391d10`` from a
clean checkout with an empty build folder took 42.8 minutes on 15 cores (run
13's DRC processes ran beside it). The commits between run 12 and run 14
change only documents, so the layout is run 12's, and every figure of the
sign-off reports and of ``runs/figures-*.rst`` came out equal (only the
RTL simulation time differs). The record check compares with run 12's
record.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 386 s
    PASS  slack        39 of 39 items passed, 418 s
    PASS  drc          3 of 3 items passed, 470 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 532 s
            note: survivor 9 (all): rtl/bit_synchronizer.sv:13: u_core_control.g_clear[5].u_clear_sync.data_out is never reset
    PASS  lvs          10 of 10 items passed, 576 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=5.1665e+05 power_mw=44.512 setup_slack_ns=0.83555 hold_slack_ns=0.035851 ...
    SIGNOFF PASS scan_integrator-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS
    own-checks-bad: PASS
    PASS  frozen       5 of 5 items passed, 123 s
    SIGNOFF PASS scan_integrator-eco: 31 passed; not applicable: rebuilt, levels, faults
    check-window-seeds: PASS, window run at simulator seeds 1 to 10 (bench seed 9) and bench seeds 1 to 10 (simulator seed 1), 38 runs
    check_handoff: PASS

The ECO script on this base added 49 cells, resized 32 and moved 7 of
31,203. The extra DRC rules of run 13 ran on the GDS files of run 12. Run 14's
DEF files are byte for byte run 12's, and KLayout's ``strmcmp`` finds its
GDS files equal to run 12's in content (exit 0; the files differ only in
their time stamps). The sign-off's own drc check of run 14 leaves the extra
rules out, as it does for any release of over 10,000 cells.
