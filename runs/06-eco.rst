ECO revision
============

The ECO of the reliability review (hold uncertainty 60 ps, transition limit
0.9 ns, hold buffers within 8% of cell area) runs as ``make eco`` on the
routed base database of commit ``78a4f9a``; ``make signoff`` at commit
``a2ea197`` ran it and signed off both revisions.

Before the ECO, the base timed with the ECO constraints (``eco/func.sdc``,
``eco/shift.sdc``, the base files untouched) and the base sign-off
parasitics showed::

    ECO before, slow: setup 0.832 ns, hold 0.161 ns, hold TNS 0.000 ns
    ECO before, fast: setup 2.862 ns, hold 0.047 ns, hold TNS 0.000 ns
    ECO before: 19 slew, 0 capacitance and 0 fanout violations

Hold met 60 ps already, so the repair was aimed at the 19 nets over 0.9 ns
and a 30 ps hold margin beyond the uncertainty, because the new wires are
only estimated until sign-off extracts them. Registers and clock-net drivers
were set untouchable and every unchanged cell was locked during legalization::

    ECO repaired, fast: setup 2.862 ns, hold 0.077 ns, hold TNS 0.000 ns
    ECO repaired: 0 slew, 0 capacitance and 0 fanout violations
    ECO: 46 cells added, 19 resized, 1 of 31913 moved (0.00%)

Detailed routing of the 124 touched nets was clean after two iterations,
and the antenna check found nothing. Sign-off of the ECO revision
(``-D variant=eco``) then gave::

    PASS  frozen       ... logic, clock tree, pins, pin order and outline as in the base
    SIGNOFF PASS scan_integrator-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - ECO
   * - Hold uncertainty, transition limit
     - 40 ps, 1.2 ns
     - 60 ps, 0.9 ns
   * - Worst hold slack, both modes and corners (ns)
     - +0.058
     - +0.055
   * - Setup slack, slow, func (ns)
     - +0.829
     - +0.917
   * - Hold buffers, share of cell area (own check)
     - 1.80%
     - 1.84% (limit 8%)
   * - Cells added, resized, moved
     - 
     - 46, 19, 1 (limit 2% moved)
   * - Placed cells
     - 31,901
     - 31,947

In the runs of ``make signoff`` at commits ``a2ea197`` and ``35b355d``, the
step that makes the ECO's hand-off views pointed the flow's result folder at
the ECO results, and the ECO rule then took the ECO result as its base: after
the ECO sign-off, the ECO ran a second time on its own output, and the ECO
database and views left on disk came from that second pass. The sign-off of
the ECO revision had already run on the first pass. The views now read their
own variable, and ``make eco-signoff`` with the views was run again at commit
``ccdf2f4`` on an ECO made from the base.
