Compact floorplan: arrangements judged at placement and global route
====================================================================

Runs 32a to 32d, 33 to 36. The compact derivative (Scan integrator specification,
Compact derivative) puts the twelve SRAMs in three abutted columns of four,
which leaves 590 um of the core's width for logic. These runs decide where
that logic goes. Every run builds the base-metal netlist at commit
``0ebba76`` (32a) or with the same macro script at the width given, each in
a flow folder and stamp folder of its own, with the flow's six threads:

.. code-block:: sh

   make GRADE=compact COMPACT_EAST_COLUMN_UM=$W FLOW_WORK=$PWD/build/fp/r_$W STAMP_DIR=$PWD/build/fp/st_$W \
     flow-congestion flow-timing flow-image
   make GRADE=compact COMPACT_EAST_COLUMN_UM=$W FLOW_WORK=$PWD/build/fp/r_$W STAMP_DIR=$PWD/build/fp/st_$W \
     flow-global-route

``COMPACT_EAST_COLUMN_UM`` on the command line overrides
``compact/flow/config.mk`` and reaches the flow's own make. ``flow-congestion``
is a trial global route of the detailed placement (before the clock tree),
``flow-timing`` the placed timing at the slow corner in function mode with
ideal clocks, and ``flow-global-route`` the flow's global route after the tree
and its repairs. Each placement took about a minute and each flow to global
route about two. The flow is deterministic here: 32a, run twice, gave the
same overflow and slack to the last digit.

Figures
-------

Overflow is the global router's count of tracks over the adjusted capacity
at its last iteration (all with free tracks in the physical layer), and the
share of the die above 100% its own figure. Setup slack at placement is with
ideal clocks; at global route, with the built tree and estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 12 14 18

   * - Run, arrangement
     - West logic column (um)
     - East logic column (um)
     - Placement: overflow (tracks), die above 100%
     - Placement: setup (ns)
     - Global route: overflow (tracks)
     - Global route: setup / fast hold (ns)
   * - 32a, SRAMs flush east
     - 590
     - 0 (10 um margin)
     - 851, 0.1%
     - +1.008
     - 556
     - -0.705 / +0.101
   * - 32b, east passage
     - 540
     - 50
     - 3,675, 0.8%
     - +1.006
     - 2,572
     - -0.043 / +0.100
   * - 32c, two logic columns
     - 330
     - 260
     - 14, 0.1%
     - +0.831
     - 14
     - +0.864 / +0.101
   * - 32d, two logic columns (kept)
     - 410
     - 180
     - 17, 0.0%
     - +1.037
     - 19 (run 33)
     - +0.912 / +0.100 (run 33)
   * - Base, release 1.4 layout
     - 475 (spine)
     -
     - 18, 0.0%
     -
     - 3
     - +0.702 / +0.103

32a: one logic column
---------------------

The first arrangement put all of the free width in one column on the west,
where the ``cell_*`` and ``hist_*`` pins are, with the SRAM columns flush
with the east edge of the core. By the channel model of the specification
this is the roomiest choice: its logic column takes the 216 nets that join
the base's channels at 0.13 of its vertical capacity.

The placement did not use it that way. The placer drew the back end east
towards the ``res_*`` pins: of the crossbar's 12,683 um2 none stayed in the
logic column, and 37,928 um2 of the decay slots' 39,959 um2 sat in the
channels, 30,767 um2 of it more than 600 um east of the logic column. Logic there that
combines banks of both channels then joined them along the 10 um margin at
the east edge, the only vertical way besides the logic column, 1,260 um
away. Of the 851 overflowing tracks of the trial route, 692 were vertical and
482 of those lay in that margin between y 400 and 700 um. The nets that
crossed there were chains of repair buffers from the read data registers of
one channel to the crossbar and decay logic in the other (216 nets with pins
in both channels and none in the logic column). At global route the detours
cost 0.705 ns of setup.

The channel model counts nets against the cuts that they must cross, but it
can't say where the placer puts the logic that joins them. That is why the
width of each logic column was judged here, at placement and global route.

32b: a passage at the east edge
-------------------------------

Moving the SRAM block 50 um west of the east edge gave those joins a way
across. The placer put still more of the back end at the east, and the
passage overflowed by 3,675 tracks, 3,618 of them vertical at x 1,800 to
1,860 um, with its tightest gcells at 144%. A passage is no answer: the back
end wants the east edge, so it needs room there for its cells and for the
joins of both channels.

32c and 32d: two logic columns
------------------------------

Splitting the free width gives the front end a west column and the back end
an east column, each with the joins of the channels at its own end, as the
data flow runs from the west pins through the SRAMs to the east pins.
Overflow at placement fell to 14 and 17 tracks, the base's level (18). With
an east column of 260 um the worst placed path was the decay multiply
(+0.831 ns); with 180 um, where the west column keeps 410 um for the front
end, the multiply gained 0.2 ns and the worst path became a west input to the
history writer (+1.037 ns). At global route 32c ended with 14 tracks over
and +0.864 ns, 32d with 19 and +0.912 ns, both with every overflowing edge
holding free tracks. 32d is kept: the east column holds the back end's
joins, which the channel model puts at 0.43 of its capacity were every join
of the channels to cross it (0.96 scaled by the base's routed wires per net);
in 32d the trial route's tightest gcells lie at the west column's mouth of
the south channel (99%), not in the east column.

Where the units sit in 32d, routed (``scripts/report/unit_regions.tcl`` on
run 34's ``6_final.def``, standard-cell area in um2; "unnamed" holds the
flattened logic and the repair and tree buffers, whose names carry no unit):

::

  unit                       west      south      north       east      total
  spares                     2996       2740       3669       1773      11177
  u_cell_ingress             7406      14591          0          0      21998
  u_config_registers        33051          0      30622          0      63673
  u_core_control            32173         64      30669          0      62905
  u_crossbar                    0       8319       3828        593      12741
  u_decay_integrate          1306      19251       3910      15459      39926
  u_history_writer          26479        254          0          0      26733
  u_read_scheduler           3035       4612      10366          0      18013
  u_track_select                0       2199          0       9763      11962
  u_window_buffers            279      15646      15785         22      31732
  unnamed                   83034      77459      63172      24329     247994

The configuration registers and core control fill the west column and the
west end of the north channel, under the north pins; the history writer and
cell ingress the west column and the south channel beside the ``hist_*``
pins; track select and two fifths of the decay slots the east column.

Run 33: the first full layout
-----------------------------

``make GRADE=compact flow-final`` at ``0ebba76`` (run 33) built 32d to GDS in
about four minutes. Global route ended with 19 tracks over the adjusted
capacity on 19 gcell edges, all with free tracks, and its tightest gcells at
the same mouth (100%), with setup +0.912 ns and fast hold +0.100 ns. Detailed
routing ended with 0 violations, and the flow's final report gave +0.840 ns
setup and +0.086 ns hold at the fast corner. The clock tree put the SRAM
clock pins 0.282 to 0.375 ns ahead of the ``clk_core`` registers at the slow
corner, with 0.168 ns of register skew and 1.357 ns of insertion delay at
most.

The first sign-off of that layout (``signoff run
signoff/scan_integrator_compact.toml -j 8``) passed every check but
``record``, which fails until ``runs/signoff.csv`` holds the level's figures:
setup +0.694 ns, hold +0.069 ns, 536,970 um2 of cells, 46.6 mW.

Run 34: north pins, and the record
-----------------------------------

In run 33 the north pins followed the base's rule to the letter, with the
clocks at the centre of the logic column as the base has them at the centre
of its spine. The 107 pins of the register interface then ran off the die's
west corner, and the pin placer pushed the first four together at 0.48 to
3.84 um. Run 34 (commit ``438be89``) centres the whole row on the column at
the base's pitches: from 82.56 to 337.92 um, clocks at 291.84 and
299.52 um. The layout was built again to GDS in 96 s: global route ended with
22 tracks over on 22 edges, all with free tracks, at +0.759 ns; detailed
routing with 0 violations; the flow's final report with +0.933 ns setup and
+0.096 ns fast hold. The tree put the SRAM clock pins 0.222 to 0.378 ns ahead
of the registers at the slow corner, with 0.113 ns of skew and 1.342 ns of
insertion at most.

``make GRADE=compact signoff-compact SIGNOFF_FLAGS=--record`` then ran the
sign-off with ``--record``, which wrote the compact's rows of
``runs/signoff.csv``, the own checks and their bad inputs, the RTL-level own
checks on the ``FULL_ONLY`` RTL, the floorplan and pin check against the
released base DEF, the per-interface figures (``runs/figures-compact.rst``),
the hand-off views with their checks, the comparison of the views with the
base's, and the density report. Run 35 ran the kit's extra DRC rules on the
same layout: 862 rules, 0 markers, in 841 s with four jobs. Their figures
are in the README and the release notes.

Run 36: the release
-------------------

``make signoff SIGNOFF_RELEASE=--release`` at commit ``352f25b``, from a clean
checkout with an empty build folder, built and signed off the seven layouts in
9,890 s: ``SIGNOFF PASS`` for each, every own check and bad-input check
passing, and the six released DEFs equal to release 1.4's SHA-256. The
compact's DEF is run 34's byte for byte (SHA-256 ``869e022a...``), and its
figures are run 34's:

::

  SIGNOFF PASS scan_integrator_compact: 31 passed; not applicable: rebuilt, levels, faults
  figures: setup_slack_ns=0.87356 hold_slack_ns=0.091054 power_mw=46.047 cell_area_um2=5.4911e+05
  compare-released-defs: PASS, the six DEFs equal release 1.4's
  signoff: PASS with GRADE=137 160 compact
