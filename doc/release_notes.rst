Scan integrator release 1.0
===========================

Release 1.0 of the scan integrator is commit ``0fb54e2`` of the
repository. It holds the two revisions of the block, each signed off at its
own targets, and the hand-off views of both. The base revision meets the
targets of the requirements. The ECO revision is a script on the routed base
database that also meets the ECO column (60 ps of hold uncertainty, a 0.9 ns
transition limit), with the same outline, pins, macros and clock tree, so you
can exchange the two without changing the chip floorplan.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, testbench and reference model
     - ``rtl/``, ``tb/``, ``design.json``
   * - Constraints, modes ``func`` and ``shift``
     - ``constraints/`` (base), ``eco/`` (ECO revision)
   * - Layout flow and ECO script
     - ``flow/``, ``eco/eco.tcl``
   * - Sign-off configuration and limits
     - ``signoff/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records and per-interface figures
     - ``runs/``

The repository holds no netlist, database, GDS or parasitics. You build them,
and the hand-off views, from a clean checkout:

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

This runs the flow to GDS, the sign-off command on the base revision with
the release bars, the project's own checks, the ECO and its sign-off, the
per-interface figures of both revisions, and the hand-off views of both
revisions with their checks. The release run took 42 minutes of wall
time on 15 cores. The views land in ``build/handoff/base/`` and
``build/handoff/eco/``. Each folder holds the GDS, the LEF abstract, the
netlist, Liberty and SPEF for the slow, typical and fast corners, the
constraints of each mode, and the pin order, as listed in the integration
notes (Scan integrator integration notes, Hand-off).

Release run
-----------

The release figures come from run 09 (``runs/index.rst``), a ``make signoff``
with ``SIGNOFF_RELEASE=--release`` at commit ``0fb54e2`` from a clean
checkout with an empty build folder. The release bars compare the figures
with the record of run 08 in ``runs/signoff.csv``, made at commit
``9144f43`` with ``SIGNOFF_FLAGS=--record``. Run 08 wrote the same figures
that the record already held, so the file did not change. These notes, the
README's figures and the record of run 09 were committed after the run, and
change only documents.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Worst setup slack, slow, func (ns)
     - +0.829
     - +0.917
   * - Worst hold slack, both modes and all corners (ns)
     - +0.058
     - +0.055
   * - Hold uncertainty, transition limit
     - 40 ps, 1.2 ns
     - 60 ps, 0.9 ns
   * - Placed cells
     - 31,901
     - 31,947
   * - Cell area (um2), utilization
     - 522,770, 52.3%
     - 523,175
   * - Die (um)
     - 2,174.88 x 1,099.98
     - the same
   * - Register clock skew, clk_core and clk_cfg (ns)
     - 0.214, 0.052
     - 0.213, 0.052
   * - Static IR drop
     - 0.06%
     - 0.06%
   * - Hold buffers, share of cell area
     - 1.80%
     - 1.84%
   * - Mutants caught
     - 29 of 30, 20 of 20 in control
     - the same RTL
   * - DRC markers (main rules), LVS
     - 0, clean
     - 0, clean

The interface slack of each revision at each mode and corner is in
``runs/figures-base.rst`` and ``runs/figures-eco.rst``, made by the release
run.

Checks not run
--------------

* The kit's extra DRC rules and its density rules were not run. The sign-off
  command leaves the extra rules out of a release of over 10,000 cells, where
  they take over half an hour on one core, and does not check density. The
  main rule deck ran clean.
* The SRAMs are black boxes in DRC and LVS, as the kit delivers them.

Open
----

* One mutant survives within the bar: the output stage of the core's
  ``CLEAR_COUNTERS`` synchronizer without its reset, which no port can see
  within a reset of the stated length (Scan integrator design review, S6).
* The snapshot handshake assertion runs on every RTL run of the bench except
  the window run, which the simulator of that check fails at seed 1, because
  its random traffic reaches a case that the interface leaves open.
* The four-state reset check runs one sequence, both resets together from X
  in function mode, with the cells in zero delay.
* The Liberty views can't carry the two-cycle exceptions of the clk_core scan
  chain ends. The integration notes give the top-level constraint that
  restores them.
* The slow and fast SPEF files are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88, since the kit has no usable minimum or
  maximum pattern rules.
* The sign-off and the Liberty views use the platform's copy of the
  standard-cell Liberty (revision 0.1.3). Timed with the kit's copy (0.1.4),
  as the hand-off check reads it, the block keeps positive slack with less
  margin (Scan integrator integration notes, Hand-off).
