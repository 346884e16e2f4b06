Scan integrator integration notes
=================================

The scan integrator is a hard block of 2,114.40 by 1,069.74 um. It abuts the
Doppler processor and the scan-history controller on its west side and the
CFAR and plot extractor on its east side, and the configuration fabric
reaches it from the north over AXI4-Lite. The behaviour at its ports and
registers is specified in Scan integrator interface, and its floorplan and
clocking in Scan integrator specification.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's registers.
For an input it is the delay from that clock edge to the data at the pin, and
for an output the time that the receiver needs after the pin. The drivers and
loads are those the block was timed with.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 10 14 38

   * - Ports
     - Edge
     - Layer
     - Clock
     - Budget
     - Driver or load
   * - ``cell_*``
     - West
     - Metal3
     - clk_core
     - 2.9 ns in
     - sg13g2_buf_2
   * - ``hist_*`` inputs
     - West
     - Metal3
     - clk_core
     - 2.9 ns in
     - sg13g2_buf_2
   * - ``hist_ready``
     - West
     - Metal3
     - clk_core
     - 3.3 ns out
     - 10 fF
   * - ``res_*``
     - East
     - Metal3
     - clk_core
     - 3.3 ns out
     - 10 fF
   * - ``cfg_*`` inputs
     - North
     - Metal2
     - clk_cfg
     - 7.3 ns in
     - sg13g2_buf_4
   * - ``cfg_*`` outputs, ``cfg_irq``
     - North
     - Metal2
     - clk_cfg
     - 7.3 ns out
     - 30 fF
   * - ``clk_core``, ``clk_cfg``
     - North
     - Metal2
     -
     -
     - sg13g2_buf_8
   * - ``rst_core_n``, ``rst_cfg_n``
     - North
     - Metal2
     - none
     - asynchronous
     - sg13g2_buf_8
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - North
     - Metal2
     - clk_core
     - 7.3 ns in func, 10 ns in shift
     - sg13g2_buf_8, 30 fF

The west pins enter at the heights of the block's two channels, ``cell_*`` at
the north channel and ``hist_*`` at the south channel. ``res_*`` leaves the
east edge at the height of the north channel. The north pins sit over the
middle of the block, with the clocks in the center. The south edge has no
pins. The pin order that comes with the hand-off gives every pin's position.

Because the budgets count from the registers and not from the clock pins, the
block's clock insertion delay (3.0 ns or less, given in its Liberty abstract)
must be matched by your tree to the neighbouring registers. Every ``cfg_``
input goes only to clk_cfg registers and every ``cfg_`` output comes from
one, so the AXI paths never cross into clk_core inside the block.

Clocks
------

``clk_core`` runs at 137.5 MHz in function mode. ``clk_cfg`` must be the same
clock source divided by two, so that every clk_cfg rising edge falls on a
clk_core rising edge. Deliver it as that divided clock, never resynchronized
or regenerated from another source, because the block times paths between the
two clocks as synchronous paths. The block balances its two trees to each
other. Any offset between the edges at the two clock pins comes out of the
0.22 ns setup and 0.04 ns hold uncertainty of the paths between the domains.

In scan shift both clocks come from the tester at 25 MHz.

Resets
------

Both resets are active low and asserted asynchronously. Each is released two
edges of its own clock after the pin rises. Hold a reset low for at least
16 clk_core cycles (8 clk_cfg cycles), alone or together, with both clocks
running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - Power-up
     - Start both clocks, hold both resets low for 16 clk_core cycles or
       more, then release them in either order.
   * - First AXI access
     - After the two clk_cfg edges that release the register reset. Until
       then the AXI ready and valid outputs are low.
   * - Core reset alone
     - Allowed at any time. ``hist_ready`` and ``res_valid`` stay low and
       cells are ignored until the core is active again, which it becomes by
       itself if ``CONTROL.ENABLE`` is still 1.
   * - Register reset alone
     - Allowed at any time. ``ENABLE`` falls, so the core stops taking cells
       and beats, and you must program the block again.

No port accepts a transfer while the logic behind it is in reset.

Programming
-----------

Program the block only while it is disabled. Shift and decay writes while
``CONTROL.ENABLE`` is 1 have no effect and are answered with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Write ``CONTROL`` with ``ENABLE`` at 0, and read ``STATUS`` until
       ``ACTIVE`` is 0.
   * - 2
     - Read ``HYPOTHESES`` to learn H.
   * - 3
     - Write ``SHIFT[h]`` and ``DECAY[h]`` for h from 0 to H - 1. Number the
       hypotheses so that the integer velocities of every group of four
       consecutive hypotheses are distinct modulo 4 (the velocities -8 to 7
       in order at H = 16), with every shift within 24.
   * - 4
     - Write 0x1F to ``FLAGS`` to clear the sticky flags.
   * - 5
     - Write ``CONTROL`` with ``ENABLE`` at 1 and ``AGES`` at the number of
       past scans in use (3 normally).
   * - 6
     - Poll ``STATUS.ACTIVE``. The check and the configuration copy take up
       to 64 clk_core cycles and the status copy lags by up to 16 clk_cfg
       cycles, so ``ACTIVE`` reads 1 within 48 clk_cfg cycles.
   * - 7
     - If ``ACTIVE`` stays 0, read ``FLAGS``. ``SCHEDULE_CONFLICT`` or
       ``SHIFT_RANGE`` means that the set was refused. Go back to step 1,
       correct the shifts and enable again.

Start the current-scan cells once ``ACTIVE`` is 1, because cells that arrive
while the block is inactive are ignored. The history controller can start
as soon as ``hist_ready`` rises. To check a new shift table before you use
it, run ``tests/schedule/check_schedule.py --table FILE``, which applies the
block's enable check and exits with 1 when the block would refuse the table.

Scan
----

In function mode tie ``test_mode`` and ``scan_en`` to 0. For scan shift set
both to 1 and clock both clocks at 25 MHz. The eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``, and no chain mixes the two clocks. With
``scan_en`` high every clock gate is open, and with ``test_mode`` high the
reset pins reach every register directly, without the synchronizers. The
chains are stitched in the layout, so their order and lengths come with the
hand-off netlist. Every port in shift has a 10 ns budget of the 40 ns period.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south
across the whole block. Connect your grid to them from TopMetal2. The block
draws nothing on TopMetal2, so that layer is yours over the block, and the
kit's TopMetal2 spacing rules, TM2.bR among them, apply to your straps there.

The static IR drop of the block is held within 2% on VDD and on VSS,
measured from its TopMetal1 pins with ideal supplies on them. Drops add
through a hierarchy, so the 2% is split between the levels. The drop of
your grid down to the block's pins must stay within what the chip's limit
leaves after the block's measured drop.

Hand-off
--------

Two revisions are delivered. The base revision is built for the targets of
the requirements, and the ECO revision also for the tighter hold and
transition figures of the reliability review. Both have the same outline, pins, macros
and clock tree, so you can exchange them without changing the chip floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents, for each revision
   * - Routed database
     - The final OpenROAD database of the block
   * - GDS
     - The layout with the standard cells and SRAMs merged in
   * - LEF
     - Abstract with the outline, the pins and the blockages
   * - Liberty
     - Abstract timing at the slow, typical and fast corners, each written
       with only its own corner loaded
   * - Netlist and SPEF
     - Verilog netlist with the stitched chains, and its parasitics
   * - Constraints
     - SDC for mode func in one file; the repository's ``constraints/``
       (and ``eco/`` for the ECO revision) hold both modes
   * - Pin order
     - Every pin with its edge, layer and position

``make handoff`` writes these views under ``build/handoff/`` from the routed
database, and ``make signoff`` also writes the ECO revision's under
``build/handoff/eco/``. The repository's README gives the sign-off status and
the measured figures of each revision.
