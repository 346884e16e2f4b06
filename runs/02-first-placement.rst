First placement
===============

The netlist of commit ``0b88754`` went through floorplan, macro and pin
placement, power grid, scan swap, global placement, repair and detailed
placement (``make flow-place``, 6 threads).

The first pin plan put the results (``res_*``) on the east edge at the north
channel. The trial global route (``make flow-congestion``) showed their wires
crowding the 10 um strip between the east macros and the die edge, because the
compare tree and the east output register sit south of the spine's centre.
Moving ``res_*`` to the south channel height took the trial overflow from 543
to 144 tracks, and to 18 on the current netlist.

Repair had buffered the SRAM read-data and address nets while their registers
were still far from the macros. Those buffers are now removed once the
registers are placed at their pins, which took the worst read-data path from
+0.72 to +1.38 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner, func, ideal clocks
     - +1.204 ns (target no worse than -0.36 ns)
   * - Total negative slack
     - 0
   * - SRAM registers from their pins
     - 17.1 um at most (limit 30 um)
   * - Utilization, cells and macros over the core
     - 54.5%

Not run at this stage: the clock trees, hold, and sign-off.
