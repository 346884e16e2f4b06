160 MHz grade: first timing, the RTL changes and the flow fixes
================================================================

Runs 15 and 16. Run 15 times the routed base of release 1.1 at the grade's
clocks with the grade's constraints, with no new layout. Run 16 is the first
layout of the grade after the RTL changes, with the whole sign-off of the
grade, and the sign-off of the 137.5 MHz base on the same RTL, which failed
and led to two flow fixes.

First timing of the release 1.1 layout (run 15)
-----------------------------------------------

``make grade-baseline`` runs the sign-off command's timing group on a
137.5 MHz base layout with ``signoff/scan_integrator_160.toml``, and
``scripts/report/failing_endpoints.tcl`` sorts the failing setup endpoints at
the slow corner in function mode into path classes. The layout was the base
DEF of run 14 (release 1.1, commit ``6391d10``), built into this build folder
from the same RTL, with the grade's constraints from commit ``e376fea``.

::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.18445 ns (at least 0),
        u_cell_ingress.decision_first_position[0]$_DFFE_PP_/Q to
        u_window_buffers.g_age[0].g_bank[2].u_sram.read_address_register[7]$_SDFF_PP0_/D;
        35 of 8977 endpoints miss, by 1.98 ns in all
  FAIL  electrical  slew/func/slow_1p08V_125C: 23 pins over; worst _20910_/B 1.075 ns (at most 0.9)
  figures: period_ns=6.25 setup_slack_ns=-0.18445 hold_slack_ns=0.015851

The plan's estimates against what was measured:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Path class
     - Estimate (ns)
     - Measured (ns)
     - Failing endpoints
     - After run 16 (ns)
   * - ``decision_first_position`` through the missing-history decision to
       the SRAM read-address registers
     - about -0.19
     - -0.184
     - 20
     - +0.378
   * - West inputs to the beat clock gate's enable
     - about -0.07
     - -0.072
     - 1
     - +1.740
   * - West inputs to the history writer's registers (expected position,
       slot tags, completed ages), not in the plan
     - 
     - -0.043
     - 14
     - +0.426
   * - SRAM read data to the read-data registers
     - about +0.7
     - +0.542
     - 0
     - +0.539

The first class starts at the cell's first position, not at the address
arithmetic. The path runs through the history writer's decision of missing
ages (a 19-bit distance, the slot tags and the completed ages) into the read
scheduler, where the decision masked each lane before the lanes were routed
to the banks, and then through the routing priority to the bank address
register: 35 cells from 1.816 ns to 6.46 ns. The shifted ranges themselves are
registered a cycle earlier. The second and third classes share one cause. The
write decision compares the 19-bit position, age and bin of the west inputs
with the expected beat, and the next expectation was then computed from the
result with 19-bit additions, and a subtraction for a dropped beat. The beat
clock gate sits near the root of clk_core, so its enable had 0.9 ns less than
a register's data input. The transition misses are the base revision's
1.2 ns limit, which the grade's 0.9 ns replaces, and hold is the base's
40 ps repair against the grade's 60 ps.

The RTL changes (commit ``ada1fb8``)
------------------------------------

* ``read_scheduler.sv`` routes the usable lanes to the banks first and masks
  the missing ages last, one gate on each of the twelve requests and
  addresses.
* ``history_writer.sv`` forms the beat after the expected one, the next row
  and the rows one and two on from registers alone, and finds a near dropped
  beat with two equality compares, so the west inputs only select.
* The beat clock gate opens on every transfer (``take``), and the beat
  registers load only a written beat. Since a write implies a transfer, each
  register takes the same value at every edge as before.

No register and no port cycle moved. The equivalence checker proves the RTL
with the first two changes equal to the release 1.1 netlist (EQUIVALENT,
mode replace, 12 SRAMs compared at their pins). ``make
equivalence-release-1-1`` repeats that proof: it synthesizes release 1.1
from its commit and opens the beat gate on a write again in a copy of this
RTL with ``tests/cases/beat_gate_on_write.patch`` (EQUIVALENT in 13 s). With the third it gives no
answer (exit 2 in mode replace, also with the clock gates read as enables,
and in mode reset with both resets named, where it ran out of its search
budget after 2,275 s): it pairs the 74 beat registers by
their gated clock, whose enable changed, and reports "runs made paired
registers differ, but no port showed it". What shows the behavior unchanged
is the next-state argument above, the locked testbench on both simulators
at both clocks, the window run across 38 seed pairs, the gate-level runs and
the sign-off's proof of each final netlist against this RTL.

First layout of the grade (run 16)
----------------------------------

The grade was synthesized at 6.25 ns (24,827 cells against 24,744 at
7.27 ns) and laid out with the block's floorplan, grid and flow settings
unchanged. The flow's final report gave +0.430 ns of setup at slow and
+0.061 ns of hold at fast; the router left no violation. The whole sign-off of
the grade passed every check but ``record``, which needs the grade's first
row in ``runs/signoff.csv``:

::

  PASS  slack        39 of 39 items passed
  PASS  frozen       3 of 3 items passed
  PASS  goals        10 of 10 items passed
  ERROR record       runs/signoff.csv has no row for scan_integrator_160
  figures: bench_mcells_per_s=39.99 bench_latency_cycles=13 setup_slack_ns=0.34475
           hold_slack_ns=0.035243 power_mw=51.725 die_area_um2=2.3923e+06

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15 (release 1.1 layout)
     - Run 16
   * - Setup WNS, slow, func (ns)
     - -0.184
     - +0.345
   * - Setup TNS (ns)
     - -1.98
     - 0
   * - Hold WNS, fast (ns)
     - +0.016
     - +0.035
   * - Pins over 0.9 ns transition
     - 23
     - 0
   * - Placed cells
     - 
     - 31,921
   * - Cell area (um2)
     - 
     - 522,934
   * - Power at 160 MHz (mW)
     - 
     - 51.7
   * - Static IR drop
     - 
     - 0.07%

Since the first layout met every target, no floorplan, clock-advance or
repair setting was changed for the grade, and the second and third attempts
that the plan allows were not needed.

In run 16 the grade's configuration still named the 137.5 MHz netlist as the
synthesized one (``files.synth``). Both netlists come from the same RTL, so the
equivalence checks passed, but the size figure was the wrong netlist's. The
configuration names ``build/synth_160`` since commit ``2eb7080``.

The 137.5 MHz base on the new RTL (run 16)
------------------------------------------

The base revision, laid out again from the new netlist with the same flow,
failed sign-off on two items of the electrical check:

::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst
             u_core_control.u_copy_gate.u_cell/GATE 1.237 ns (at most 1.2)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: cell_dwell[4]
  figures: setup_slack_ns=1.0276 hold_slack_ns=0.06214

The port buffer of ``cell_dwell[4]`` was inserted after global placement and
taken out again by timing repair, which removes buffers where a path gains.
The enable of the configuration copy gate runs from a ``nor3_1`` beside the
core control to the gate, which the tree builder had moved 385 um away to its
branch: after routing the flow saw 1.185 ns, under the limit but over the
10% aim, and sign-off, with 1.12 times the capacitance, 1.237 ns. A first
change, the slew and capacitance margins alone, moved it to 1.31 ns, since no
repair ran between the tree and global routing.

Fixes in commit ``2eb7080``: ``flow/port_buffers.tcl`` runs after global
placement, puts a lost port buffer back (here on ``cell_dwell[4]`` and
``cell_dwell[5]`` of the grade) and keeps all 309 port buffers from repair;
``flow/cts_finish.tcl`` repairs slew before timing once the tree is built (10
nets on the base); and repair aims 10% under the slew and capacitance
limits. The timing group of sign-off then passed on both layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - 137.5 MHz base, RTL change only
     - +1.028
     - +0.062
     - 3 slew, 1 port buffer
   * - 137.5 MHz base, flow fixes
     - +0.882
     - +0.051
     - clean
   * - 160 MHz grade, run 16
     - +0.345
     - +0.035
     - clean
   * - 160 MHz grade, flow fixes
     - +0.400
     - +0.080
     - clean
