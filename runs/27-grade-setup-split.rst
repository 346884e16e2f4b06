Setup loss of the 160 MHz grade: spare cells, slew margin and the last slew repair
==================================================================================

Run 27. The 160 MHz grade lost 0.082 ns of worst setup slack from release
1.2 to release 1.3 (+0.400 to +0.318 ns, slow corner, function mode). Two
changes were named for it, the 89 spare groups and the grade's slew margin,
which ``flow/config_160.mk`` raised from 10% to 20%. The run builds the grade
at commit ``abff678`` (``abff6782f19642813831d098b9f303ec3bed5e7b``, release
1.3 with its records) once as released and once with the margin at 10%, and
judges both at global route, at the end of the flow and with the sign-off's
slack and electrical checks. One pair of layouts turned out too noisy to
split a change of this size, so 30 more layouts at neighbouring margins,
with and without the spares and with and without the last global-route slew
repair, give the spread of the flow and the share of each change.

Runs
----

Each layout has its own flow folder and stamp folder in a clone of the
commit. The reference and the margin-10 layout:

.. code-block:: sh

   make GRADE=160 flow-final
   make GRADE=160 FLOW_WORK=$PWD/build/orfs_160_m10 STAMP_DIR=$PWD/build/stamps_160_m10 \
     SLEW_MARGIN=10 flow-final
   signoff run signoff/scan_integrator_160.toml --only slack,electrical -j 4 \
     --out build/signoff/split_m10 -D layout=build/orfs_160_m10/results/ihp-sg13g2/scan_integrator/base

``SLEW_MARGIN`` on the command line overrides the assignment in
``flow/config_160.mk`` and reaches the flow's own make, so no file was
changed. Every design repair of the margin-10 layout logs the new margin:

::

  3_4_place_resized, 4_1_cts:  repair_design -verbose -cap_margin 10 -slew_margin 10 -match_cell_footprint
  5_1_grt (twice):             repair_design -verbose -cap_margin 10 -slew_margin 10

The reference's synthesis stamp was copied into each new stamp folder with
its date kept (``cp -p``), so that no variant synthesized
``build/synth_160`` again under a running flow. The netlist is the same in
every layout. The sign-off ran without the grade's start DEF and did not ask
for it. Each flow took 62 to 105 s with 6 threads and each sign-off 59 to
79 s with 4 jobs.

The reference reproduces release 1.3. Its final DEF is byte for byte that of
runs 24 to 26 (SHA-256 ``c0ac5071...``), and its sign-off gives the release
figures:

::

  PASS  electrical   19 of 19 items passed, 64 s
  PASS  slack        39 of 39 items passed, 64 s
  figures: period_ns=6.25 setup_slack_ns=0.31761 hold_slack_ns=0.05121

Reference and margin 10
-----------------------

Both layouts share the global placement (``3_3_place_gp.def`` is equal) and
part from the first design repair after it. Global route and final figures
come from the flow's stage reports, which time the layout constraints. There
``test_mode`` is a data input with an input delay, and its reset bypass is
timed as a recovery path that the sign-off's function mode does not have.
The rows without those paths come from a timing session of the saved
database, which at global route reads the saved route guides and comes
within 5 ps of the stage report. Sign-off rows are the sign-off's own timing
session of each layout (extracted parasitics, 5% derates).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup slack, slow (ns)
     - Reference (20%)
     - Margin 10%
   * - Global route, stage report
     - +0.458
     - +0.322 (``test_mode`` recovery)
   * - Global route, without the ``test_mode`` and reset paths
     - +0.454, SRAM read data (age 0, bank 1)
     - +0.408, ``hist_age[0]`` to ``first_position[1]``
   * - Final, stage report
     - +0.379
     - +0.223 (``test_mode`` recovery)
   * - Final, without the ``test_mode`` and reset paths
     - +0.380, ``hist_dwell[1]`` to ``expected_position[11]``
     - +0.351, ``hist_valid`` to ``first_position[1]``
   * - Sign-off, worst
     - +0.318, ``hist_dwell[8]`` to ``beat_data[7]``
     - +0.305, ``decision_first_position[4]`` to the read address of
       age 0, bank 0
   * - Sign-off, west inputs (``hist_*``)
     - +0.318
     - +0.435
   * - Sign-off, register to register
     - +0.478
     - +0.305
   * - Sign-off, ``hist_doppler`` to ``slot_tag``, worst
     - +0.426 (``hist_doppler[2]`` to ``slot_tag[11]``)
     - +0.557
   * - Sign-off, ``hist_doppler[3]`` to ``slot_tag[118]``
     - +0.627
     - +0.829
   * - Sign-off hold, worst
     - +0.051
     - +0.063
   * - Sign-off electrical
     - pass
     - fail, 2 pins over 0.9 ns
   * - Cells, area (um2)
     - 33,170, 540,597
     - 33,182, 538,472

With the margin at 10% the worst slack falls by 0.013 ns at sign-off, 0.046
ns at global route and 0.028 ns at the end of the flow. Taken alone, this
pair gives the margin none of the loss (-0.013 ns) and leaves all of it, and
0.013 ns more, to the other changes. The margin-10 layout fails the slew
check on the two pins of run 21 at the same values (``rebuffer6485/A``
0.9721 ns, ``load_slew14323/X`` 0.9647 ns), so the 20% margin still does the
work it was set for.

The worst path changes class. Under the 20% margin the west inputs are worst
(``hist_dwell[8]`` to ``beat_data[7]``), and under 10% that path gains
0.44 ns and a register path into an SRAM read address, 0.17 ns worse than in
the reference, is worst. The ``hist_doppler[3]`` to ``slot_tag`` path named
in the release notes is not the grade's worst path: that name comes from
the ECO revision's table (``runs/figures-eco.rst``). The grade's worst path
in release 1.3 is ``hist_dwell[8]`` to ``beat_data[7]`` (``runs/figures-160.rst``),
and in release 1.2 it was ``hist_dwell[3]`` to ``expected_position[13]``.

Spread of the flow
------------------

The flow is deterministic, so the spread was measured by small changes of
the margin, which move the repairs and the placement that follows them. Five
margins around each setting (18 to 22 and 8 to 12), with and without the
spares (``POST_TAPCELL_TCL=`` on the command line), give four groups of five
layouts. Release 1.2's flow was built the same way from a clone of commit
``06df310``, and its 10% layout is byte for byte release 1.2's grade (DEF
``04ac7297...``, sign-off +0.3998 ns). Worst setup slack at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Flow, spares, margins
     - Worst setup slack per margin (ns)
     - Mean
     - Spread (sd)
   * - Release 1.3, spares, 18 to 22
     - +0.321, +0.246, **+0.318**, +0.521, +0.404
     - +0.362
     - 0.105
   * - Release 1.3, spares, 8 to 12
     - +0.271, +0.399, **+0.305**, +0.339, +0.396
     - +0.342
     - 0.056
   * - Release 1.3, no spares, 18 to 22
     - +0.284, +0.351, +0.369, +0.286, +0.284
     - +0.315
     - 0.042
   * - Release 1.3, no spares, 8 to 12
     - +0.430, +0.330, +0.184, +0.294, +0.362
     - +0.320
     - 0.091
   * - Release 1.2, no spares, 8 to 12
     - +0.444, +0.421, **+0.400**, +0.318, +0.451
     - +0.407
     - 0.054

A single layout scatters by about 0.08 ns (pooled sd 0.076 ns), as much as
the loss itself, so the difference of two single layouts carries about
0.11 ns of spread. Group means give the share of each change:

* Slew margin, 20% against 10%: +0.007 ± 0.034 ns, no loss.
* Spares, with against without, at the same margin: +0.034 ± 0.037 ns over
  ten pairs, no loss.

The last global-route slew repair
---------------------------------

The layouts of release 1.3 without spares at 10% and of release 1.2 are
byte for byte equal up to the clock tree (``4_cts.def``) and part at global
route, where ``flow/global_route.tcl`` now repairs slew once more on the
final route (design review, row T6). Fillers come later. That repair is a third
change between the releases. Six more layouts with the spares took release
1.2's global route script (``POST_GLOBAL_ROUTE_TCL`` pointed at a copy of
``flow/global_route.tcl`` of ``06df310``), each paired with a layout of the
same settings that repairs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spares, margin
     - Without the last repair (ns)
     - With it (ns)
   * - No, 8 / 9 / 10 / 11 / 12
     - +0.444 / +0.421 / +0.400 / +0.318 / +0.451
     - +0.430 / +0.330 / +0.184 / +0.294 / +0.362
   * - No, 20
     - +0.417
     - +0.369
   * - Yes, 10
     - +0.398
     - +0.305
   * - Yes, 18 / 19 / 20 / 21 / 22
     - +0.345 / +0.353 / +0.325 / +0.525 / +0.460
     - +0.321 / +0.246 / +0.318 / +0.521 / +0.404

All 12 pairs lose slack with the repair, by 0.004 to 0.215 ns and by
0.064 ± 0.017 ns on average. The repair adds buffers and sizes cells for
slew after the stage's last timing repair, and nothing repairs timing after
it. Without it, 4 of the 12 layouts failed the slew check (margin 8 and 20
of release 1.2, and margin 10 and 22 with spares), and with it 3 did.

What the figures show
---------------------

By the one run asked for, the margin takes none of the 0.082 ns (-0.013 ns),
and the spares and the other changes take all of it. That split is within
the scatter of single layouts (about 0.11 ns for a difference), so it does
not decide between the two causes. Over the groups, neither the margin nor
the spares costs setup slack that the spread can show, and the last
global-route slew repair costs 0.064 ns on average. Release 1.3's flow
averages +0.362 ± 0.047 ns at margins 18 to 22 against +0.407 ± 0.024 ns for
release 1.2's flow. About 0.045 ns of the 0.082 ns is therefore a shift of
the flow, which the repair's 0.064 ns covers within the spread, and the rest
is where the two released layouts fell in the spread.

The figures do not show the cause on any one path. The worst path changes
class between neighbouring margins, and a change of 1% in the margin moved
the worst slack by up to 0.2 ns. The margins around each setting are small
changes of a real setting, not seeds, and may carry a little of its own
effect. Only setup at the slow corner in function mode was compared; hold,
the fast corner and shift mode were read only from the sign-off figures of
the two main layouts. The three spare groups by the ``hist_`` pins
(``phist``, ``t0001``, ``t0002``) were not examined on their own.
