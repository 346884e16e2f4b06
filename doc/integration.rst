Scan integrator integration notes
=================================

The scan integrator is a hard block of 2,174.88 by 1,099.98 um (core
2,154.72 by 1,077.30 um). It abuts the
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

``clk_core`` runs at 137.5 MHz in function mode, and at 160 MHz in the
160 MHz grade (see 160 MHz grade). ``clk_cfg`` must be the same
clock source divided by two, so that every clk_cfg rising edge falls on a
clk_core rising edge. Deliver it as that divided clock, never resynchronized
or regenerated from another source, because the block times paths between the
two clocks as synchronous paths. The block balances its two trees to each
other. Any offset between the edges at the two clock pins comes out of the
0.22 ns setup and 0.04 ns hold uncertainty of the paths between the domains.

In scan shift both clocks come from the tester at 25 MHz.

The Liberty views carry the clock latency of each tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, which you can
balance your tree against. The table gives their rising-edge values in ns,
from the smallest to the largest input transition of the tables, as the
views of run 41 carry them (the figures come from ``make check-handoff``,
which prints them, in run 41). The earliest clk_core sinks are the SRAM clock pins,
which the block clocks about 0.38 ns ahead of its registers, so the minimum
clk_core latency lies below the maximum by that much.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Revision
     - Corner
     - clk_core min
     - clk_core max
     - clk_cfg min
     - clk_cfg max
   * - base
     - slow
     - 0.731 to 1.045
     - 1.311 to 1.617
     - 1.248 to 1.571
     - 1.310 to 1.633
   * - base
     - typical
     - 0.471 to 0.707
     - 0.869 to 1.099
     - 0.767 to 1.002
     - 0.821 to 1.056
   * - base
     - fast
     - 0.322 to 0.490
     - 0.614 to 0.779
     - 0.492 to 0.659
     - 0.537 to 0.705
   * - ECO
     - slow
     - 0.730 to 0.987
     - 1.305 to 1.556
     - 1.247 to 1.518
     - 1.310 to 1.582
   * - ECO
     - typical
     - 0.470 to 0.665
     - 0.866 to 1.056
     - 0.767 to 0.965
     - 0.821 to 1.020
   * - ECO
     - fast
     - 0.321 to 0.461
     - 0.612 to 0.749
     - 0.491 to 0.634
     - 0.537 to 0.679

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
     - Poll ``STATUS.ACTIVE``. The core takes cells from the clk_core edge
       e + 8P + 6 (38 at H = 16) after the clk_cfg edge e of the write
       (Scan integrator interface, Enable and configuration copy), and the
       status copy lags by at most 10 clk_cfg cycles (Status, flag and
       counter copy), so ``ACTIVE`` reads 1 within 30 clk_cfg cycles. Cells
       before that edge are ignored.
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
both to 1 and clock both clocks at 25 MHz. Change ``test_mode`` only while
both ``rst_core_n`` and ``rst_cfg_n`` are low: it chooses between each reset
pin and its synchronizer in plain gates, which can pulse the reset low when
it changes with both sides high (Scan integrator interface, Resets). The
eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, and no chain
mixes the two clocks. With ``scan_en`` high every clock gate is open, and
with ``test_mode`` high the reset pins reach every register directly,
without the synchronizers. The chains are stitched in the layout, so their
order and lengths come with the hand-off netlist. Every port in shift has a
10 ns budget of the 40 ns period.

Chains 0 to 5 are clocked by clk_core. Their first register samples
``scan_in`` and their last register drives ``scan_out`` only while
``scan_en`` is high, so the block's constraints give those paths two
clk_core cycles in function mode, which lets their 7.3 ns budget fit the
7.27 ns clock. The Liberty views can't carry such an exception, and their
arcs on ``scan_in[5:0]`` and ``scan_out[5:0]`` are one-cycle arcs. Add the
exceptions in your constraints, with your instance name in place of
``u_scan_integrator``:

.. code-block:: tcl

   set chain_ends [get_pins {u_scan_integrator/scan_in[0] u_scan_integrator/scan_in[1]
     u_scan_integrator/scan_in[2] u_scan_integrator/scan_in[3] u_scan_integrator/scan_in[4]
     u_scan_integrator/scan_in[5] u_scan_integrator/scan_out[0] u_scan_integrator/scan_out[1]
     u_scan_integrator/scan_out[2] u_scan_integrator/scan_out[3] u_scan_integrator/scan_out[4]
     u_scan_integrator/scan_out[5]}]
   # Chain ends of clk_core are sampled only while scan_en is high
   set_multicycle_path -setup 2 -through $chain_ends
   set_multicycle_path -hold 1 -through $chain_ends

Apply them in function mode only. In scan shift every chain end is a
one-cycle path of the 40 ns clock.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south
across the whole block. Connect your grid to them from TopMetal2. The block
draws nothing on TopMetal2, so that layer is yours over the block, and the
kit's TopMetal2 spacing rules, TM2.bR among them, apply to your straps there.

The specification allows 2% of static IR drop per rail. The block's own drop,
measured from its TopMetal1 pins with ideal supplies on them, is 0.12%
(1.4 mV) at 45.1 mW in the workload of its testbench, in the sign-off of
run 41. Drops add through a hierarchy, so the
drop of your grid down to the block's pins must stay within 1.88% of the
supply, less any margin that you keep. The power figures of these notes
carry the modelling limits of the next section.

Power figure: modelling limits
------------------------------

The block's power figure is 45.1 mW at 137.5 MHz and 53.3 mW for the
160 MHz grade (run 41). It is the sum of the sign-off's per-instance power
report, at the typical corner (1.20 V, 25 C) and
with the activity of the testbench workload. The report prices every cell
from its Liberty internal-power groups. Where a pin has several groups with
``when`` conditions, each group is weighted by the probability of its
condition, computed from the annotated duty of each pin on its own. Two
consequences of that weighting were confirmed for the base layout and then
recomputed for the 160 MHz grade, on the reports of release 1.4's release
run (run 31), whose figures were 45.5 mW and 52.8 mW. They pull the figure in opposite
directions by similar amounts.

For the base layout, the following were read: the per-instance report
(``power/instances.tsv``) and the script that wrote it, the activity
annotation (``activity/activity.tcl``), the cell Liberty that the run read,
the run's copy of the SRAM Liberty (``power/macro0.lib``), the routed netlist
and the clock-pin slews of the typical-corner timing facts
(``timing/func/typ_1p20V_25C/sta.tsv``). The cell Liberty is the typical
1.20 V, 25 C file in the flow platform, revision 0.1.3. The kit's own
revision 0.1.4 has the same internal-power groups on the flip-flop's clock
pin. The run's SRAM Liberty differs from the kit's typical file only in two
``timing_type`` lines. Liberty internal energies are in pJ per transition.
The report averages the rise and fall energies of a group and multiplies
them by the pin's transition density.

Register clock pins
~~~~~~~~~~~~~~~~~~~

Every register is a scan flip-flop (``sg13g2_sdfrbpq_1`` or ``_2``, 4,341 in
all). Its CLK pin carries seven internal-power groups with a ``when``
condition and one default group without. For a register that holds its
data, the weights of the seven conditions add up to one. The default group is meant for the states that no condition
covers, but the report adds it at full weight on top of the others. A
register whose data never moves is therefore charged for two clock pins.

In the workload, ``u_core_control.clear_done[0]`` never toggles D, Q, SCD or
SCE. RESET_B is high for 0.997035 of the time (``activity.tcl`` lines
91113-91118). The clock toggles at 275.103 M transitions/s, and the slews at
the pin are 77.365 ps rising and 62.460 ps falling (``sta.tsv`` line 32802).
With these numbers the groups of ``sg13g2_sdfrbpq_1`` in
``sg13g2_stdcell_typ_1p20V_25C.lib`` (cell at line 30304, CLK at line 30698)
give:

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 14 20

   * - CLK group (Liberty lines)
     - Energy, mean of rise and fall
     - Weight
     - Power
     - Note
   * - ``(!D * RESET_B * !SCE * !Q)`` (30811-30825)
     - 10.520 fJ
     - 0.997035
     - 2.8855 uW
     - the register's state
   * - ``(!RESET_B * !Q)`` (30796-30810)
     - 10.008 fJ
     - 0.002965
     - 0.0082 uW
     - in reset
   * - default, no ``when`` (30826-30839)
     - 10.699 fJ
     - 1
     - 2.9433 uW
     - no uncovered state occurs
   * - Sum
     -
     -
     - 5.8369 uW
     -

The report charges this instance 5.836945 uW of internal power
(``instances.tsv`` line 115963), which equals the sum to seven digits. The
conditional groups alone give 2.894 uW. The match is not a coincidence of
this one register. Each of the 683 registers whose D, Q, SCD and SCE never
toggle is charged exactly the same sum. Over all 4,341 registers the clock
pins are charged 11.75 mW. With the default group weighted only by the
probability of the states that no condition covers, they come to 6.98 mW.
D, SCD and SCE of the same flip-flops also pair a default group with
conditional ones. They were not repriced because the run's reports hold no
slews for those pins.

SRAM enables
~~~~~~~~~~~~

Every SRAM reads through port B and writes through port A. B_MEN and B_REN
are on one net, and so are A_MEN and A_WEN. B_WEN and A_REN are held low. In
one macro of each layout, B_REN is taken from a hold buffer on the B_MEN net
(``hold13644`` for ``g_age[1].g_bank[0]`` in the base layout), which leaves
it the same signal. The SRAM Liberty prices each clock edge by the state of
the enables (``macro0.lib``):

.. list-table::
   :header-rows: 1
   :widths: 38 16 16

   * - Condition (Liberty lines)
     - Rise energy
     - Fall energy
   * - ``B_MEN & !B_WEN & B_REN``, read (2030-2038)
     - 14.1920 pJ
     - 0
   * - ``!B_MEN & !B_WEN & B_REN`` (2039-2047)
     - 0.2984 pJ
     - 0
   * - ``A_MEN & A_WEN & !A_REN``, write (651-659)
     - 18.4562 pJ
     - 0
   * - ``!A_MEN & A_WEN & !A_REN`` (642-650)
     - 0.4920 pJ
     - 0

The report weights each condition by the product of the pins' duties, as if
the two enables were independent. For ``g_age[0].g_bank[0]``, B_MEN and
B_REN both have a duty of 0.801212 (``activity.tcl`` lines 107612-107613),
and A_MEN and A_WEN both have 0.069579 (lines 107506 and 107508):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Condition
     - Weight in the report
     - Weight for one net
   * - read
     - 0.641941
     - 0.801212
   * - ``!B_MEN & B_REN``
     - 0.159271
     - 0
   * - write
     - 0.004841
     - 0.069579
   * - ``!A_MEN & A_WEN``
     - 0.064738
     - 0

With the report's weights, these groups and the small pin groups reproduce
the macro's internal power in the report (1.2824 mW, ``instances.tsv`` line
118985). The same holds for all twelve macros. With the weights for one net,
the macro comes to 1.7467 mW. Reads are underpriced by a fifth and writes by
a factor of about 14.

Effect on the figure
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Run 31
     - 137.5 MHz
     - 160 MHz
   * - Release figure, sum of the per-instance report
     - 45.50 mW
     - 52.78 mW
   * - Register clock pins, as charged
     - 11.75 mW
     - 13.65 mW
   * - Register clock pins, default group for uncovered states only
     - 6.98 mW
     - 8.11 mW
   * - Twelve SRAMs, internal, as charged
     - 14.62 mW
     - 17.01 mW
   * - Twelve SRAMs, internal, enables as one signal
     - 20.47 mW
     - 23.81 mW

The repriced rows were recomputed by hand from the Liberty tables, the run's
activity annotation and its clock-pin slews. Each layout's charged rows were
reproduced exactly first. No corrected total is given, because the
flip-flops' D, SCD and SCE pins have not been repriced.

Treat 45.1 mW and 53.3 mW as typical-corner estimates for the testbench
workload only. They are not bounds. The two errors nearly cancel in this
workload, but the SRAM term grows with the read and write duty and the
register term grows with the number of clocked registers, so the balance
will be different in your traffic. A power target, or a supply or thermal
budget that must hold, needs a figure that prices both correctly. That means
the SRAM enables treated as one signal, and each register's default group
charged only for the states that its conditions leave out.

Spare cells and metal-only changes
----------------------------------

Every layout carries 979 spare cells in 89 groups, so that a change of
function found after tapeout can be made in the metal and via layers alone
(Scan integrator specification, Spare cells). The groups are the same in the
base, the ECO revision and the 160 MHz grade. Each hand-off folder holds
``scan_integrator.spare_cells.rst``, which lists every group with its role,
the lower left corner of its strip and its cells, and then the cells by kind.
In the netlist and the DEF a spare is named ``spare_<group>_<kind>``:

- tile groups ``tCCRR``, one in every 150 x 150 um tile of the channels and
  the spine, column CC and row RR counted from the core's lower left corner;
- bank groups ``a<age>b<bank>``, beside each SRAM's read-data and address
  registers;
- port groups ``pcell``, ``phist``, ``pres``, ``pcfg`` and ``pscan`` by those
  pins.

To use a spare, take the nearest group that holds the kind you need. Cut the
input from the group's tie net (``spare_<group>_low`` or ``_high``) and
connect it, and connect the output, which is open. The layout flow marks the
spare gates, the ties and the tie nets dont_touch, so lift that for the cell
and net you change. A spare register keeps its clock and its scan
connections. Connect its data input and output, and its reset pin, which is
tied high, to the reset of the domain. Its clock comes from the ungated root
of ``clk_core`` (``clk_cfg`` in group ``pcfg``), so a register that needs an
enable takes the group's mux as a hold loop. Route the changed nets
incrementally. If a rerouted net breaks the antenna rule, connect one of the
group's two diodes, whose pins are open, and route that net again.

The spares are tried on the routed base before any change needs them
(``make spare-trial spare-trial-signoff``). On the base of run 41 (run 43)
the trial script wired the buffer of group t0704 into ``net7190`` and took
one of its loads behind it, and wired the inverter pair of group t0703 into
``net10749`` and took one of its loads behind the pair. Seven nets were
routed again, no net broke the antenna rule, so no diode was needed, and
every cell of the base kept its master, place and orientation. The trial's
sign-off (``signoff/spare_trial.toml``) held the cells, their places and the
fill, the logic, the clock tree, the pins, the pin order, the outline and the
layers TopVia1 to TopMetal2 to the base, and passed (setup +0.594 ns, hold
+0.032 ns).

Metal-only revisions
--------------------

Release 1.4 adds a change of function made in the metal and via layers
alone, on each layout that a chip can take: ``CONTROL.FULL_ONLY`` (Scan
integrator interface, Result filter of the metal-only revisions; Scan
integrator specification, Metal-only revisions). A chip built from the base
masks takes ``scan_integrator-base-metal``, one built from the ECO
revision's masks ``scan_integrator-eco-metal``, and one with the 160 MHz
grade ``scan_integrator_160-metal``. Each keeps its start's cells, places,
fill, clock tree, pins, pin order, outline, power grid and top metal layers,
so its LEF abstract and pin order equal its start's, and only Metal1 to
Metal5 and their vias differ. With ``FULL_ONLY`` at 0, which it is from
reset until a write sets it, the revision behaves as its start at every port.

What changed, in each revision:

- ``CONTROL`` bit 1 is now a read-write bit, reset by ``rst_cfg_n``, written
  at the edge that writes ``ENABLE``.
- While it is 1, ``res_valid`` stays low for a result whose word carries a
  ``MISSING`` bit, from the third clk_core edge after the edge of the
  write's response; a fall of ``rst_cfg_n`` clears the bit, and results from
  the third clk_core edge after the fall are judged by 0. ``res_data`` and the tags still
  take that cell's word and tags. The east neighbor that uses the bit must
  therefore qualify the word with ``res_valid`` alone, as the interface
  already says.
- Counters, flags and the interrupt are unchanged.

Spares used. The same change list maps onto the nearest spares of each
layout. The plans of the base and the ECO revision are the same line for
line, so both take the same 16 spares in 10 groups, and the grade takes 16
in 12:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Part
     - Base and ECO revision
     - 160 MHz grade
   * - ``FULL_ONLY`` register and read mux
     - ``pcfg`` flop and mux2
     - ``pcfg`` flop, ``pscan`` mux2
   * - Hold mux and read decode (NAND2)
     - t0506 mux2 and nand2
     - ``pcfg`` mux2, t0606 nand2
   * - Synchronizer registers
     - t0502 flop, t0601 flop
     - t0601 flop, t0502 flop
   * - Drop term (NOR2, inverter, OR-AND-invert)
     - t0501
     - t0501
   * - ``res_valid`` mux
     - ``pres`` mux2
     - ``pres`` mux2
   * - Repeaters, ``pcfg`` to the synchronizer
     - t0506 and t0504 buf4
     - t0605 and t0603 buf4
   * - Repeaters, drop term to ``pres``
     - inverter pair of t0701, t1001 and t1201 buf4
     - inverter pair of t0701, t1001 and t1201 buf4
   * - Spare diodes
     - none: no changed net broke the antenna rule
     - none

What is left, by region (the hand-off's spare-cell table marks the spares
used and gives what is left by kind in each region; a region is the west or
east third of the die, or the north, middle or south third of its middle
third):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Region
     - Groups
     - Cells
     - Left, base and ECO revision
     - Left, 160 MHz grade
   * - West
     - 28
     - 308
     - 308
     - 308
   * - North
     - 12
     - 132
     - 127
     - 127
   * - Spine
     - 13
     - 143
     - 141
     - 141
   * - South
     - 9
     - 99
     - 93
     - 93
   * - East
     - 27
     - 297
     - 294
     - 294

Of the kinds, 50 of the 53 spare registers and 50 of the 53 muxes are left
in each layout, 49 of the 53 drive-4 buffers,
every AND-OR-invert and XOR gate and every diode. A further change near the
register block finds ``pcfg`` without its register and mux; the next
register groups north are t0506 and t0306.

How a revision is built, from its start's routed database:

.. code-block:: sh

   make metal METAL_REVISION=base        # or eco; GRADE=160 for the grade
   make metal-release METAL_REVISION=base

``make metal`` plans the change on the start (``build/metal/<revision>/plan.txt``,
with the decodes found and the spares taken in ``plan.rpt``) and applies it;
``make metal-release`` adds the sign-off, the own checks, the hand-off views
and the comparison of abstract and pin order with the start's.

Layer density
-------------

The block draws no fill. Your fill step fills it, as it fills TopMetal2,
which is yours. The kit's density deck (``density.drc``) judges a whole chip,
so it is not part of the block's sign-off: it would fail on TopMetal2 alone,
which the block leaves empty, and on every metal layer before fill. The
figures below (run 41, the die percentage of each layout) were measured on
each layout's GDS by
``scripts/report/density.py`` against that deck's rules (``make
density-report``), over the die and in its 800 um windows at a 400 um step,
which start at the block's lower left corner. The fill estimate counts the
area clear of the layer's own shapes, of the rows and of the SRAMs, covered
at the kit fill pattern's share.

.. list-table::
   :header-rows: 1
   :widths: 12 16 11 11 11 12 27

   * - Layer
     - Rule, minimum
     - Base
     - ECO
     - Grade
     - Worst window (base)
     - What your fill must add
   * - Activ
     - AFil.g 35%, AFil.g2 25%
     - 34.03%
     - 34.03%
     - 34.07%
     - 33.59%
     - 1.0 point over the die, which fill around the block reaches
       (about 35.9%). Every window is met.
   * - GatPoly
     - GFil.g 15%
     - 24.55%
     - 24.54%
     - 24.48%
     -
     - Nothing
   * - Metal1
     - M1.j 35%, M1Fil.h 25%
     - 25.38%
     - 25.40%
     - 25.47%
     - 24.04%
     - 9.6 points, one window of ten under 25%
   * - Metal2
     - M2.j 35%, M2Fil.h 25%
     - 15.35%
     - 15.36%
     - 15.39%
     - 13.05%
     - 19.7 points, every window
   * - Metal3
     - M3.j 35%, M3Fil.h 25%
     - 18.85%
     - 18.86%
     - 19.09%
     - 17.26%
     - 16.2 points, 7 windows
   * - Metal4
     - M4.j 35%, M4Fil.h 25%
     - 16.34%
     - 16.31%
     - 16.27%
     - 14.65%
     - 18.7 points, every window
   * - Metal5
     - M5.j 35%, M5Fil.h 25%
     - 9.61%
     - 9.50%
     - 9.66%
     - 8.30%
     - 25.4 points, every window
   * - TopMetal1
     - TM1.c 25%
     - 8.22%
     - 8.22%
     - 8.22%
     -
     - 16.8 points
   * - TopMetal2
     - TM2.c 25%
     - 0%
     - 0%
     - 0%
     -
     - 25 points, all of it yours

Every maximum is met, and no metal plate is wide enough for the slit rules.
By the estimate your fill can bring every metal window to 34% or more. Activ
and GatPoly inside the rows and the SRAMs are the block's alone, since fill
can't reach them: in the base the rows hold 33.2% Activ and 28.7% GatPoly,
and the SRAMs 41.6% and 19.4%, and the ECO revision and the grade are within
0.2 points of that. The rows are filled with the widest filler
cells first, which carry the most Activ and GatPoly of the kit's fillers.
With only the 1- and 2-site fillers the base held 31.0% Activ over the die
(28.6% in the rows), out of reach of the 35% that AFil.g asks of the chip.

Hand-off
--------

Two revisions of the 137.5 MHz block are delivered, and the 160 MHz grade
beside them (see 160 MHz grade). The base revision is built for the targets
of the requirements, and the ECO revision also for the tighter hold and
transition figures of the reliability review. Both have the same outline,
pins, macros and clock tree, so you can exchange them without changing the
chip floorplan.

``make handoff`` writes the base revision's views to ``build/handoff/base/``
from the routed database, and ``make handoff HANDOFF_REVISION=eco`` writes
the ECO revision's to ``build/handoff/eco/``. ``make check-handoff`` (with
the same variable) checks them. ``make signoff`` builds and checks both.
Each folder holds the same files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``scan_integrator.gds``
     - The layout with the standard cells and SRAMs merged in
   * - ``scan_integrator.lef``
     - Abstract with the outline, the pins with their antenna data, the
       obstructions, and the VDD and VSS straps on TopMetal1
   * - ``scan_integrator.v``
     - Netlist with the stitched scan chains
   * - ``scan_integrator_slow_1p08V_125C.spef``,
       ``scan_integrator_typ_1p20V_25C.spef``,
       ``scan_integrator_fast_1p32V_m40C.spef``
     - Parasitics of each corner
   * - ``scan_integrator_slow_1p08V_125C.lib``,
       ``scan_integrator_typ_1p20V_25C.lib``,
       ``scan_integrator_fast_1p32V_m40C.lib``
     - Timing model of each corner, written in a session with only that
       corner and its SPEF loaded, from the revision's function-mode
       constraints without the drivers of the inputs
   * - ``scan_integrator.func.sdc``, ``scan_integrator.shift.sdc``
     - The block's constraints for each mode, standing alone
   * - ``scan_integrator.pin_order.txt``
     - Every pin with its edge, layer and position
   * - ``scan_integrator.spare_cells.rst``
     - Every spare-cell group with its role, location and cells, and the
       spare cells by kind

The SPEF files come from one extraction of the routed wires with the kit's
pattern rules, which are nominal, and the kit's layer resistances. The typical
file is that extraction. The slow file has its capacitance scaled by 1.12 for
maximum RC and the fast file by 0.88 for minimum RC, which are the factors
the sign-off applies to the same rules.

The kit's rule files derived from magic's tables (``ihp-sg13g2.min``, ``nom``
and ``max.magic.rules``) are rule files for the same extractor, in the same
format and read the same way as the pattern rules: each row gives, per
nanometre of parallel run, the coupling to one neighbour and the ground
capacitance of one side. On the routed base of release 1.0 they give 710, 799
and 890 pF against the pattern rules' 309 pF (2.3 to 2.9 times), and the
whole excess is coupling. Their coupling column is 2.02 times the sidewall
term of magic's own technology file, 0.44 fF/um to each neighbour at the
0.22 um gap of adjacent Metal3 tracks, where the pattern rules give 0.11 and a
two-dimensional field solution of the stack in the SG13G2 Process
Specification (Rev. 1.2, sections 1.1 and 2.16) gives 0.12 fF/um. Two routed
Metal2 and Metal3 nets of 365 and 415 um, worked from their neighbours in
the DEF, come to 42 to 45 and 51 to 53 fF; the pattern rules give 49 and
57 fF and the nominal magic file 118 and 135 fF. The pattern rules therefore
do not understate the wire capacitance, and the sign-off's parasitics stand.
As a bound, with every capacitance of the slow SPEF 22% higher (solid Metal2
and Metal4 planes round the worse net) the slow-corner setup slack in
function mode falls from +0.637 to +0.272 ns with the kit's Liberty. Hold,
the fast corner and scan shift were not run at scaled capacitance. The
working is in ``runs/10-extraction-capacitance.rst``.
The netlist leaves out the 27 antenna diodes, which the SPEF files still
name, so a timer warns about them when it reads the SPEF.

The constraint files are made from the repository's ``constraints/`` (and
``eco/`` for the ECO revision) for the routed database. The port budgets
count from one register clock pin, the one nearest the registers' mean clock
arrival, which each file names. Read with only the hand-off netlist, the
kit's Liberty and the SPEF of a corner, each file gives the same worst slack
as the repository's constraints, to within 2 ps, which ``make check-handoff``
checks at the slow and fast corners. In shift mode one endpoint has no hold
check on purpose. It is the first stage of the synchronizer that samples the
raw ``rst_cfg_n`` through the ``test_mode`` bypass, and the raw reset has no
clock.

The sign-off and the Liberty views use the standard-cell Liberty that comes
with the layout flow's platform (revision 0.1.3). The kit's own copy
(revision 0.1.4) is slower, and ``make check-handoff`` reads that copy. In
the hand-off check of run 41, with the kit's copy and the
hand-off SPEF, the worst slack of the base revision was +0.351 ns setup at
the slow corner and +0.013 ns hold at the fast corner in function mode, and
+0.004 ns hold at the fast corner in scan shift. The ECO revision gave
+0.194, +0.058 and +0.041 ns. Release 1.2 gave +0.322 ns setup and +0.036 ns
hold at worst, release 1.1 +0.502 ns and +0.012 ns, and release 1.0
+0.637 ns and +0.029 ns. If your top level is timed with the kit's
copy, expect the block's own paths to show slack of that order.

160 MHz grade
-------------

The 160 MHz grade is a faster speed grade of the same block, built from the
same RTL. It drops into the place of the 137.5 MHz block: the outline, the
pins, their order, the twelve SRAMs, the port budgets and every port cycle
are the same, so the chip floorplan and the neighbours' timing stay as they
are. Only the clocks change. ``clk_core`` runs at 160 MHz (6.25 ns) and
``clk_cfg`` at 80 MHz, divided by two from the same source with its edges on
clk_core edges, and scan shift stays at 25 MHz. The grade takes the hold
uncertainty (60 ps) and transition limit (0.9 ns) of the ECO revision. Its
netlist is synthesized for 6.25 ns and laid out on the block's floorplan, so
its netlist, parasitics and timing views are its own: take every view of the
grade from its own folder.

``make handoff GRADE=160`` writes the grade's views to
``build/handoff_160/base/`` with the same file names as the block's, and
``make check-handoff GRADE=160`` checks them as it checks the block's.
``make signoff`` builds and checks the grade after the block.

The following is shown to be the same as the 137.5 MHz base built from the
same commit:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - How it is shown
   * - Outline, pins and pin order
     - The grade's sign-off holds the pins, their order and the outline to the
       base DEF (``[frozen]`` in ``signoff/scan_integrator_160.toml``), and
       ``make compare-grade-views GRADE=160`` finds the pin-order files equal
   * - LEF abstract
     - ``scripts/compare_lef.py`` finds the size, every pin's direction, use
       and shapes, and the obstructions equal. Only the antenna data of the
       pins differs, since it follows the wiring inside.
   * - Macros
     - The sign-off goal on the area of the twelve SRAMs
   * - Port cycles, latency and throughput
     - The testbench of release 1.1, unchanged, passes on the grade's RTL and
       netlists at 6.25 ns: 13 cycles for every cell, 39.99 M cells/s in the
       workload run

The clock latency that the grade's Liberty views carry, in ns, as
``make check-handoff GRADE=160`` prints it (run 41):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - clk_core min
     - clk_core max
     - clk_cfg min
     - clk_cfg max
   * - slow
     - 0.623 to 0.885
     - 1.141 to 1.404
     - 1.075 to 1.348
     - 1.131 to 1.404
   * - typical
     - 0.405 to 0.600
     - 0.758 to 0.954
     - 0.660 to 0.865
     - 0.705 to 0.909
   * - fast
     - 0.285 to 0.425
     - 0.535 to 0.677
     - 0.422 to 0.575
     - 0.461 to 0.613

The grade's static drop is 0.08% (1.0 mV) at 53.3 mW in the workload of its
testbench, so your grid keeps 1.92% of the supply. With the kit's standard-cell
Liberty (revision 0.1.4), as the hand-off check of run 41 reads it, the
grade's worst slack is -0.020 ns setup at the slow corner in function mode
and +0.038 ns hold at the fast corner in scan shift (+0.063 ns in function
mode). The top-level multicycle exception for the clk_core scan chain ends
(Scan) holds for the grade too: its 7.3 ns test-port budget fits two 6.25 ns
cycles.

The repository's README gives the sign-off status and the measured figures
of each revision and of the 160 MHz grade, and the release notes the figures of
releases 1.0 to 1.3.

Compact derivative
------------------

``scan_integrator_compact`` is the block for the next chip's slot: the
137.5 MHz block with ``CONTROL.FULL_ONLY`` (Metal-only revisions) in an
outline of 1,870.08 by 1,099.98 um, 304.80 um narrower than the base and as
high. It has the same ports, twelve SRAMs, 13 cycles of latency, port budgets
and port cycles; with ``FULL_ONLY`` at 0 every port cycle is that of release
1.1. Its netlist is the base-metal revision's, laid out on a floorplan of its
own (Scan integrator specification, Compact derivative), and it is held to
the ECO revision's bars: 60 ps of hold uncertainty and 0.9 ns of transition.
Take every view of the compact from its own folder: ``make handoff
GRADE=compact`` writes them to ``build/handoff_compact/base/`` with the block's
file names, and ``make check-handoff GRADE=compact`` checks them.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline. The west and east neighbors move with the block's edges and
  abut it as before.
* The north pins. They keep their layer (Metal2), order and pitch, but sit
  over the compact's west logic column instead of the middle of the die: the
  register interface, the clocks and then the resets and test ports, from
  x 82.56 to 337.92 um, with ``clk_cfg`` and ``clk_core`` at 291.84 and
  299.52 um (the base: 875.52 to 1,130.88 um). Take their positions from the
  compact's LEF or pin-order file.
* The supply straps. TopMetal1 carries 24 VDD and 25 VSS straps of 3.2 um at a
  pitch of 75.6 um, from x 20.0 um, against 28 and 29 in the base.

What stays, and how it is shown
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - How it is shown
   * - West and east pins
     - Placed from the base's routed DEF. ``make check-floorplan-compact``
       finds every one with the base's layer, shape and height, and an east
       pin at the base's distance from the east edge, in the routed compact
       against the routed base DEF of run 41 (SHA-256 ``2da2f1b7``);
       ``scripts/compare_derivative_views.py`` finds the same in the LEF
       abstract (``make compare-compact-views GRADE=compact``)
   * - Pin order
     - The compact's sign-off holds every pin's edge and order to the base
       DEF (``[frozen]`` ``pin_order`` in
       ``signoff/scan_integrator_compact.toml``), and the pin-order files
       agree in edge, order, layer and direction, and in position on the west
       and east edges
   * - Port budgets and cycles
     - The locked limits of the compact hold the block's port budgets; the
       patched bench passes on the RTL, the synthesized and the final netlist
       with 13 cycles for every cell and 34.38 M cells/s
   * - Macros
     - The sign-off goal on the area of the twelve SRAMs

The clock latency that the compact's Liberty views carry, in ns, as ``make
check-handoff GRADE=compact`` prints it (run 41):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - clk_core min
     - clk_core max
     - clk_cfg min
     - clk_cfg max
   * - slow
     - 0.752 to 0.985
     - 1.349 to 1.583
     - 1.275 to 1.549
     - 1.349 to 1.622
   * - typical
     - 0.523 to 0.699
     - 0.878 to 1.054
     - 0.790 to 0.996
     - 0.849 to 1.055
   * - fast
     - 0.355 to 0.485
     - 0.619 to 0.746
     - 0.510 to 0.665
     - 0.564 to 0.719

The clock pins sit over the west logic column, so the tree runs about 1.6 mm
to its farthest registers; insertion is 1.339 ns at most in function mode at
the slow corner (base 1.268 ns), with 0.243 ns of clk_core register skew.
With the kit's standard-cell Liberty (revision 0.1.4), as the hand-off check
reads it, the compact's worst slack is +0.408 ns setup at the slow corner in
function mode and +0.041 ns hold at the fast corner in scan shift (+0.062 ns
in function mode), against +0.548 and +0.070 ns with the platform's copy
that the sign-off reads (run 41).

Power and drop
~~~~~~~~~~~~~~

The compact's power figure is 46.3 mW at 137.5 MHz in the workload of its
testbench at the typical corner (run 41), against 45.1 mW for the base: its
longer wires take more repair and hold buffers, about 6,500 um2 of cells
more (536,357 um2 and 32,915 placed cells against 529,848 um2 and 32,290). The figure carries the modelling limits of Power figure: modelling
limits, which apply to it as to the base: a register's clock pin is charged
twice when its data holds, and the SRAM enables are priced as independent
signals. No corrected figure is given. The static drop from the TopMetal1
pins with ideal supplies is 0.06% (0.78 mV on VDD, 0.76 mV on VSS), so your
grid keeps 1.93% of the supply.

Density
~~~~~~~

The compact, measured as the other layouts are (``make density-report``,
run 41), draws Activ on 35.01% of its die, above the kit's global 35%,
where the base draws 34.03%: its rows and SRAMs cover more of a smaller die.
Every 800 um Activ window is met (34.80% at worst), and GatPoly is at
22.72%. The metals stay under their minimums before your fill, as on the
other layouts: Metal1 27.73%, Metal2 17.95%, Metal3 22.07%, Metal4 19.71%,
Metal5 11.39% and TopMetal1 8.22% of the die, with 8, 4, 7 and 8 of the 8
windows under 25% on Metal2 to Metal5; by the estimate of the report, fill
can lift each layer and each window over its minimum. The full table is
``build/density/compact/density.rst``.

Runs
~~~~

* Run 41: the current layout, laid out again after the start-write fix of
  the history writer (run record Start write of the history writer). From
  commit ``cad7e50`` it ran the sign-off with ``--record``, the own
  checks, the per-interface figures (``runs/figures-compact.rst``), the
  hand-off views and their checks, and the density report. The kit's extra
  DRC rules ran on the same layout: 862 rules, 0 markers. Run 42 repeated
  the sign-off from a clean checkout of ``99107be`` with the release bars and
  rebuilt the same DEF.
* Runs 32 to 35 chose the floorplan and signed off its first layout (run
  record Compact floorplan).

Deeper-memory derivative
------------------------

``scan_integrator_w128`` is the 137.5 MHz block with ``CONTROL.FULL_ONLY``
and a window of 128 range cells per age, for shifts of up to 56 range cells
either way (Scan integrator specification, Deeper-memory derivative). It has
the block's ports, clocks, modes, port budgets, 16 hypotheses, one cell every
four cycles and 13 cycles of latency, and twelve 512x16 SRAMs in place of the
256x16. It is held to the ECO revision's bars: 60 ps of hold uncertainty and
0.9 ns of transition. Take every view of it from its own folder: ``make
handoff GRADE=w128`` writes them to ``build/handoff_w128/base/`` with the
block's file names, and ``make check-handoff GRADE=w128`` checks them.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline: 2,515.20 by 1,270.08 um (3,194,505 um2), against 2,174.88 by
  1,099.98 um for the block. The SRAMs stand in the block's rows by age with
  a spine of 884.60 um between them.
* The west and east pins keep their layer (Metal3), order and pitch (1.68 um)
  and sit at the channel heights of the new outline by the block's rule:
  ``cell_*`` from y 1,080.24 to 1,149.12 um and ``hist_*`` from 300.72 to
  451.92 um on the west edge, ``res_*`` from 329.28 to 425.04 um on the east
  edge. Your west and east neighbors abut at these heights.
* The north pins keep their layer (Metal2), order and pitch (1.92 um) over
  the spine: the register interface from x 1,046.40 to 1,249.92 um, then
  ``clk_cfg`` and ``clk_core`` at 1,251.84 and 1,259.52 um, then the resets
  and test ports to 1,301.76 um.
* The supply pins are 33 VDD and 33 VSS straps on TopMetal1, as in the block's
  grid. Nothing is drawn on TopMetal2.
* The history controller must lead the cells by 14 rows instead of 6, at the
  start of every dwell too. A cell at range r needs rows ``(r - 56) div 4`` to
  ``(r + 56) div 4`` of its dwell, and an age whose rows are not all
  complete when the cell is decided reads as missing.
* Software tells the parts apart by ``SHIFT_LIMIT`` at 0x024: bits 7:0 read
  32 on the derivative, so the largest shift is 24 + 32 = 56. Every released
  layout reads 0 there, a largest shift of 24. Shifts outside -56 to +56 are
  refused at enable with ``FLAGS.SHIFT_RANGE``.

Clocks and timing
~~~~~~~~~~~~~~~~~

The SRAM clock pins come 0.33 to 0.50 ns ahead of the mean of the clk_core
registers at the slow corner (0.379 ns on average, planned 0.35 +/- 0.1 ns)
and 0.13 to 0.22 ns at the fast corner, with 0.140 ns of slew at most, since
the 512x16's read data needs the fast clock edge (SRAM timing of the
derivative). The clk_core registers spread by 0.198 ns and the insertion is
1.287 ns at most in function mode at the slow corner. The clock latency that
the Liberty views carry, in ns, as ``make check-handoff GRADE=w128`` prints
it (run 41):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - clk_core min
     - clk_core max
     - clk_cfg min
     - clk_cfg max
   * - slow
     - 0.660 to 0.918
     - 1.302 to 1.558
     - 1.330 to 1.604
     - 1.373 to 1.647
   * - typical
     - 0.430 to 0.621
     - 0.831 to 1.018
     - 0.822 to 1.026
     - 0.852 to 1.056
   * - fast
     - 0.302 to 0.439
     - 0.570 to 0.706
     - 0.534 to 0.682
     - 0.562 to 0.709

With the platform's standard-cell Liberty that the sign-off reads, the
derivative's worst slack is +0.049 ns setup at the slow corner and
+0.061 ns hold at the fast corner. With the kit's standard-cell Liberty
(revision 0.1.4), as the hand-off check reads it, the worst setup slack at the
slow corner in function mode is -0.251 ns, on the missing-history decision
into an SRAM read-address register, and the worst hold +0.041 ns at the fast
corner in function mode and in scan shift (run 41). If your top level is timed
with the kit's copy, that path of the block shows as a setup miss of about
0.25 ns. The block's other layouts keep positive slack with the kit's copy,
except the 160 MHz grade in setup (see 160 MHz grade).
Repairing the flow to 0.4 ns beyond the uncertainty instead of 0.2 ns did not
move it (run record Deeper-memory floorplan, run 37d): the path is set by
its logic, the 32-slot completeness test.

Power and drop
~~~~~~~~~~~~~~

The derivative's power figure is 47.2 mW at 137.5 MHz in the workload of its
testbench at the typical corner (run 41), against 45.1 mW for the base: its
larger SRAMs and 49,000 um2 more standard cells (578,427 um2 and 36,068
placed cells, against 529,848 um2 and 32,290) take the difference. The
figure carries the modelling limits of Power figure: modelling limits, which
apply to it as to the base: a register's clock pin is charged twice when its
data holds, and the SRAM enables are priced as independent signals. No
corrected figure is given. The static drop from the TopMetal1 pins with ideal
supplies is 0.07% (0.78 mV on VDD, 0.70 mV on VSS), so your grid keeps 1.93%
of the supply.

Density
~~~~~~~

Measured as the other layouts are (``make density-report``, run 41), the
derivative draws Activ on 33.70% of its die, below the kit's global 35% as
the base's 34.03% is. Its larger SRAMs draw 39.93% in their area and the
rows 32.62%. Every 800 um Activ window is met (32.86% at worst), and GatPoly
is at 24.79%. The metals stay under their minimums before your fill, as on
the other layouts: Metal1 25.15%, Metal2 16.12%, Metal3 20.31%, Metal4
18.46%, Metal5 8.73% and TopMetal1 8.25% of the die, with 1, 17, 10, 11 and
18 of the 18 windows under 25% on Metal1 to Metal5. By the estimate of the
report, fill can lift each layer and each window over its minimum. The full
table is ``build/density/w128/density.rst``.

Runs
~~~~

* Run 41: the current layout, laid out again after the start-write fix of
  the history writer (run record Start write of the history writer). From
  commit ``7482d48`` it ran the sign-off with ``--record``, the own checks,
  the floorplan and pin check, the per-interface figures
  (``runs/figures-w128.rst``), the hand-off views and their checks, and the
  density report. The SRAM paths (``make sram-paths``) were measured on the
  same layout, and the kit's extra DRC rules ran on it: 862 rules,
  0 markers. Run 42 repeated the sign-off from a clean checkout of
  ``99107be`` with the release bars and rebuilt the same DEF.
* Runs 37a to 37d and 38a chose the floorplan (run record Deeper-memory
  floorplan), and runs 39 and 40 signed off its first layout.
