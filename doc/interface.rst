Scan integrator interface
=========================

The scan integrator takes one range-Doppler cell of the current scan every
P clk_core cycles on its west edge, adds the decayed power of the same Doppler
bin in the three previous scans along each of H velocity hypotheses, and gives
the largest track sum and its hypothesis on its east edge a fixed number of
cycles later. H is the parameter ``HYPOTHESES`` (12, 16 or 20) and P is H/4.
This page gives everything that you can see at the ports and registers, so
that you can drive the block and check its results.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. A transfer on
a valid/ready pair takes place at an edge where both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 
     - Core clock, 137.5 MHz in function mode
   * - ``clk_cfg``
     - in
     - 
     - Register clock at half the clk_core frequency, divided from the
       source of clk_core, rising edges aligned with every other clk_core
       rising edge
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on clk_core
   * - ``rst_cfg_n``
     - in
     - async
     - Register reset, active low, asserted asynchronously, released through
       a two-stage synchronizer on clk_cfg
   * - ``cell_valid``
     - in
     - clk_core
     - A current-scan cell is present
   * - ``cell_power[15:0]``
     - in
     - clk_core
     - Cell power, unsigned
   * - ``cell_range[9:0]``
     - in
     - clk_core
     - Range cell, 0 to 1023
   * - ``cell_doppler[3:0]``
     - in
     - clk_core
     - Doppler bin
   * - ``cell_dwell[10:0]``
     - in
     - clk_core
     - Dwell within the scan, 0 to 2047
   * - ``hist_valid``
     - in
     - clk_core
     - A history beat is present
   * - ``hist_ready``
     - out
     - clk_core
     - The block accepts a beat at the next edge; driven from a register
   * - ``hist_data[63:0]``
     - in
     - clk_core
     - Four unsigned 16-bit samples, range 4q in bits 15:0 up to range
       4q+3 in bits 63:48
   * - ``hist_dwell[10:0]``
     - in
     - clk_core
     - Dwell of the beat
   * - ``hist_row[7:0]``
     - in
     - clk_core
     - Row q, the range cells 4q to 4q+3
   * - ``hist_doppler[3:0]``
     - in
     - clk_core
     - Doppler bin of the beat
   * - ``hist_age[1:0]``
     - in
     - clk_core
     - Age in scans, 1 to 3
   * - ``res_valid``
     - out
     - clk_core
     - A result is present for one cycle
   * - ``res_data[31:0]``
     - out
     - clk_core
     - Result word, see below
   * - ``res_range[9:0]``, ``res_doppler[3:0]``, ``res_dwell[10:0]``
     - out
     - clk_core
     - Tags of the cell that gave the result
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals
   * - ``cfg_irq``
     - out
     - clk_cfg
     - Interrupt, high while any enabled sticky flag is set
   * - ``test_mode``
     - in
     - static
     - Bypasses the reset synchronizers; 0 in function mode. Change it only
       while both resets are low (see Resets)
   * - ``scan_en``
     - in
     - static
     - Scan shift enable and clock-gate test enable; 0 in function mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - Eight scan chains. ``scan_out`` is low until the chains are stitched
       in the layout

The AXI4-Lite signals are ``cfg_awvalid``, ``cfg_awready``,
``cfg_awaddr[11:0]``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``,
``cfg_wstrb[3:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``,
``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``, ``cfg_rvalid``,
``cfg_rready``, ``cfg_rdata[31:0]`` and ``cfg_rresp[1:0]``.

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``SUM``
     - Largest track sum, unsigned
   * - 24:20
     - ``HYPOTHESIS``
     - Hypothesis that gave ``SUM``; the lowest one on a tie
   * - 27:25
     - ``MISSING``
     - One bit per age (bit 25 for age 1): that age was left out of every
       track sum of this cell for missing history
   * - 31:28
     - 
     - Zero

Integration
-----------

For a cell with power c at range r, Doppler bin d and dwell n, the block forms
one track sum for each hypothesis h from 0 to H-1:

``sum(h) = c + product(h, 1) + product(h, 2) + product(h, 3)``

``product(h, a) = (sample(a, r - shift(h, a)) * decay(h, a)) >> 8``

where ``sample(a, x)`` is the history sample of age a, range x, Doppler bin d
and dwell n. Each product keeps bits 23 to 8 of the 24-bit product, so the
fraction is truncated before the sum. A product is zero when:

* age a is not in use (``CONTROL.AGES`` below a),
* range r - shift(h, a) lies outside 0 to 1023, or
* age a is missing for this cell (see History window).

The result carries the largest sum. Where two or more sums are equal, the
lowest hypothesis wins. The largest possible sum is 261,372, so the 20-bit
field never saturates.

Timing of cells and results
---------------------------

A cell is sampled at the edge where ``cell_valid`` is high. Cells arrive in
order of dwell, range and Doppler bin. The block accepts a cell when it is
active (``STATUS.ACTIVE``) and at least P cycles have passed since the last
accepted cell. A cell that comes sooner is dropped, sets ``FLAGS.OVERRUN``
and is counted in ``OVERRUN_COUNT``, and the spacing still counts from the
last accepted cell, also across a disable and a new enable. A cell that
arrives while the block is inactive is ignored and is not counted. A cell out of order, or a range that never
arrives, is processed like any other cell, with the history that the window
holds at that time. No check is made on the order of cells.

The result of a cell accepted at edge n is driven right after edge n + L,
with ``res_valid`` high for exactly one cycle. L does not depend on data,
gaps or flags.

.. list-table::
   :header-rows: 1

   * - H
     - P
     - Latency L (clk_core cycles)
     - Cell rate at 137.5 MHz
   * - 12
     - 3
     - 12
     - 45.8 M cells/s
   * - 16
     - 4
     - 13
     - 34.4 M cells/s
   * - 20
     - 5
     - 14
     - 27.5 M cells/s (no shift set passes the enable check, see the
       specification)

History stream
--------------

The history controller sends, for each row of the current dwell, first the
16 Doppler bins of age 1, then those of age 2, then age 3, each bin as one
beat, and then the next row. After row 255 comes row 0 of the next dwell, and
after dwell 2047 comes dwell 0. Ages above ``CONTROL.AGES`` are not sent, so a
row has 16 x AGES beats. With ``AGES`` at 0, ``hist_ready`` stays low.

The history writer keeps the tags of the beat that it expects next.

1. After the block becomes active it accepts, as the first beat, any beat of
   age 1 and Doppler bin 0. Beats before that are dropped.
2. A beat whose dwell, row, age and Doppler tags equal the expected ones is
   written, and the expectation moves to the next beat in the order above.
3. Any other beat is dropped. If it belongs to the expected row or to the
   row after it, the writer then expects age 1, Doppler bin 0 of the row
   after the dropped beat's row, and the rows that were being written stay
   incomplete. A dropped beat of any other row leaves the expectation as it
   is, because a step back or a jump ahead could overwrite a slot that a cell
   is reading.
4. When a cell is accepted at edge n whose first row lies after W (the
   window is then cleared, see History window), the writer also takes any
   beat of age 1 and Doppler bin 0 that is accepted at edge n + 1 or later as
   the start of a new row, besides the expected beat, until the next beat is
   written. A beat at edge n + 1 is the first that can start the new row, so
   a history controller that sees the cell at edge n and resumes at the
   cell's first row at once loses no row. A beat at edge n or earlier is
   judged by rules 2 and 3 alone. The expected beat is written by rule 2
   while a start is open, and ``hist_ready`` then follows it as any beat
   written by rule 2. This lets a history controller that stopped and
   resumed at the cells' position start again at once.

Every dropped beat sets ``FLAGS.BEAT_ORDER`` and is counted in
``BEAT_DROP_COUNT``. One lost beat therefore costs its own row, and the next
row is written normally. Where the lost beat was the last one of its row,
the first beat of the next row is dropped as well, and that row is lost too.
A history controller that skips rows or restarts elsewhere is taken up again
once the cells pass the expected row (rule 4).

An age-1 or age-3 beat takes one write cycle. An age-2 beat takes two, and
``hist_ready`` is low in the cycle after an age-2 beat is written. It is
also low in the cycle after a dropped beat and after a beat that starts the
writer at a new position (rules 1 and 4), because the row that such a beat
leaves expected is known only from its tags. A beat counts as written, for every rule below, from the
edge at which it is accepted.

History window
--------------

A row position is ``dwell * 256 + row``, taken modulo 2^19, and the
distance from position a to position b is the signed 19-bit difference
b - a. For each age the window keeps the last 16 row positions, and a row is
held in slot ``row mod 16``. Writing the first beat of a row clears that
slot.

Let W be the row position of the next beat that the writer expects. Before
the first beat after activation there is no W, and no row is complete. A row at
position p is complete for age a when its slot holds position p, all 16
beats of age a of that row have been written since the block became active,
and W - p lies between 0 and 16. At 16 the slot still holds row p, because
the first beat of row p + 16 has not been written; once it is, the slot no
longer holds p. The window is cleared (every row
incomplete) when the block becomes active, and when a cell is accepted whose
first row, defined below, lies after W. The second rule keeps rows of an
earlier scan from being taken as current after the history stream has
stopped for a long time. For a cell accepted at edge n the comparison uses W
as it stands after edge n, and the clear takes effect at edge n + 1; an age
whose last beat is written at that same edge stays incomplete. An age whose
last beat is written after the clear is complete again, since its earlier
beats still hold their data. A beat that starts a new row at edge n + 1
(History stream, rule 4) takes its slot for the new row in the cleared
window, as at any later edge.

A cell at range r and dwell n needs, at each age, the rows from
``lo = max(0, (r - 24) div 4)`` to ``hi = min(255, (r + 24) div 4)`` of dwell
n. Its first row is at position ``n * 256 + lo``. The block decides once per
cell and age, on the window as it stands after the edge that follows the
cell's acceptance, whether every needed row is complete. If one is not, that
age is missing: its product is zero for every hypothesis of the cell, its bit
in ``MISSING`` is set, ``FLAGS.MISSING_HISTORY`` is set, and the cell is
counted once in ``MISSING_COUNT``. A row that completes later does not change
the decision, so all hypotheses of a cell are compared on the same history.
The missing rule applies only to ages in use.

``hist_ready`` is low when the row of the next expected beat would overwrite
a row that an accepted cell may still read. With p the first row of the last
accepted cell, and also of the cell accepted before it (at edge m) for the
values driven after edges up to m + P + 1, while its reads are still to
come, ``hist_ready`` is low while W - p lies between 16 and 31. W here is the
row of the beat expected after the current edge. It is not held low when the history is behind the cells (W - p
negative) or far ahead (32 or more), because no cell then reads a row that
the writer can reach. Before the first cell after activation, the row of the
first beat written takes the place of p, so the writer can fill 16 rows
before cells start.

A cell accepted at edge n is counted in ``hist_ready`` from the value driven
after edge n + 1. A beat accepted at edge n + 1 can therefore still start a
row, and the completeness decision for the cell takes that beat into account.

With history at this limit, the window holds 16 rows, of which a cell needs
13, so the history controller has 3 rows (768 clk_core cycles at H = 16) of
slack.

Read schedule and enable check
------------------------------

A cell is processed in P read cycles. In read cycle c, lane j (0 to 3) serves
hypothesis h = 4c + j for all three ages. The read for hypothesis h and age a
targets range x = r - shift(h, a) in a bank and address given by:

.. list-table::
   :header-rows: 1

   * - Age
     - Bank
     - Address
   * - 1 and 3
     - x mod 4
     - ``{(x div 4) mod 16, d}``
   * - 2
     - (x div 2) mod 4
     - ``{(x div 8) mod 8, x mod 2, d}``

Two lanes with the same shift at an age share one read. When the block is
enabled it checks every group of four hypotheses, every age in use and every
range modulo 8: two lanes of a group with different shifts must never reach
the same bank. It also checks that every shift of an age in use lies within
-24 to +24. A configuration that fails either check is refused: the block
stays inactive and sets ``FLAGS.SCHEDULE_CONFLICT`` or ``FLAGS.SHIFT_RANGE``.
Where both checks fail, both flags are set. Software clears
``CONTROL.ENABLE``, corrects the shifts and enables again.

Any four hypotheses whose velocities (shift at age 1, with age 2 and 3 shifts
of two and three times that) differ modulo 4 pass the check. The integer
velocities -8 to 7, numbered in order, pass at H = 16.

Registers
---------

Addresses are byte addresses on ``cfg_awaddr`` and ``cfg_araddr``. Bits 1:0
must be zero. An access with either bit set, or a write to a shift or decay
register while ``CONTROL.ENABLE`` is 1, has no effect and is answered with
SLVERR (2'b10), and a read of it returns zero. Every other access is answered with OKAY. Unmapped addresses
read as zero and ignore writes. ``cfg_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``CONTROL``
     - RW
     - Bit 0 ``ENABLE`` (reset 0). Bit 1 ``FULL_ONLY`` (reset 0), in the
       metal-only revisions alone; see Result filter of the metal-only
       revisions. Bits 5:4 ``AGES``, ages in use, 0 to 3 (reset 3). Bit 8
       ``CLEAR_COUNTERS``, write 1 to clear every counter, reads 0.
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0 ``ACTIVE``: the core has accepted the configuration and takes
       cells and beats. Bit 1 ``SYNCED``: the history writer has written a
       beat since the last activation (it keeps its value while inactive).
   * - 0x008
     - ``FLAGS``
     - W1C
     - Sticky flags. Bit 0 ``OVERRUN``, bit 1 ``MISSING_HISTORY``, bit 2
       ``BEAT_ORDER``, bit 3 ``SCHEDULE_CONFLICT``, bit 4 ``SHIFT_RANGE``.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - One enable per flag, same bits as ``FLAGS``, reset 0
   * - 0x010
     - ``HYPOTHESES``
     - RO
     - H
   * - 0x014
     - ``CELL_COUNT``
     - RO
     - Accepted cells, 32 bits, wraps
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO
     - Cells dropped for spacing, 16 bits, holds at 65,535
   * - 0x01C
     - ``BEAT_DROP_COUNT``
     - RO
     - Dropped history beats, 16 bits, holds at 65,535
   * - 0x020
     - ``MISSING_COUNT``
     - RO
     - Cells with at least one missing age, 16 bits, holds at 65,535
   * - 0x100 + 4h
     - ``SHIFT[h]``
     - RW
     - Signed range shifts of hypothesis h: bits 7:0 age 1, 15:8 age 2,
       23:16 age 3. Reset 0.
   * - 0x200 + 4h
     - ``DECAY[h]``
     - RW
     - Unsigned decays, fractions of 256: bits 7:0 age 1, 15:8 age 2,
       23:16 age 3. Reset 0.

Bits not listed read as zero. ``SHIFT`` and ``DECAY`` exist for h from 0 to
H-1; higher addresses in their ranges are unmapped, so a write there is
ignored with OKAY even while enabled.

Enable and configuration copy
-----------------------------

When ``CONTROL.ENABLE`` rises, the core copies ``AGES`` and every shift and
decay, runs the checks, and becomes active if they pass. From then on it
takes cells and beats with the copied configuration. Shift and decay writes
are refused while ``ENABLE`` is 1, so the copy is never taken while they
change. A write of ``AGES`` while enabled is stored and takes effect at the
next enable. When ``ENABLE`` falls, the core stops accepting cells and
beats. Cells already accepted still give their results at the fixed
latency, with the configuration under which they were accepted.

A cell has no ready signal, so the edges at which the core starts and stops
taking cells are fixed. Number the clk_core edges, so that each clk_cfg edge
is also a clk_core edge. A write of ``CONTROL`` takes effect at the clk_cfg
edge e after which ``cfg_bvalid`` is high for it. The core is active at edge
k when a cell at edge k that keeps the spacing is accepted. ``hist_ready``
is low at every edge at which the core is not active, and high at every edge
at which it is, except where the History stream and History window rules
hold it low, and always with ``AGES`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Edges at which the core is active
   * - ``ENABLE`` written from 0 to 1 at edge e, checks pass
     - From e + 8P + 6 on: e + 30, e + 38 and e + 46 for H = 12, 16 and 20.
       A cell before that edge is ignored.
   * - ``ENABLE`` written from 0 to 1 at edge e, a check fails
     - None. The check sets its flags within 64 clk_core cycles of edge e.
       If ``ENABLE`` falls, or either reset comes, before the check ends,
       its flags may or may not be set.
   * - ``ENABLE`` written from 1 to 0 at edge e
     - Up to e + 3. A cell at e + 4 or later is ignored.
   * - ``rst_cfg_n`` falls, first seen low at clk_core edge a
     - Up to a + 2. A cell at a + 3 or later is ignored.
   * - ``rst_core_n`` low at edge a
     - None from edge a on, while the reset lasts.
   * - ``rst_core_n`` rises, first seen high at edge b, with ``ENABLE`` at 1
     - From b + 8P + 7 on, if the checks pass. The core leaves reset at
       edge b + 2 (see Resets) and copies the configuration from there.

Edges a and b are the first clk_core edges at which the pin is seen low or
high. The window is cleared and ``STATUS.SYNCED`` falls at the edge before
the first active edge (e + 8P + 5 or b + 8P + 6). Where ``ENABLE`` is written
to 1 at e while the core is in reset or leaving it, the later of e + 8P + 6
and b + 8P + 7 holds. With ``test_mode`` at 1 the synchronizers are bypassed,
and a domain leaves reset at edge b itself. Where
``rst_cfg_n`` falls within the setup time of that edge, the falling enable
may pass the synchronizer one edge later, and the core then stops one edge
later. The rows combine: after a rise of ``ENABLE`` at edge e1 and a fall at
edge e2, the core is active from e1 + 8P + 6 up to e2 + 3, and at no edge
where e2 + 3 comes first. The window and ``STATUS.SYNCED`` are then left as
they are.

Status, flag and counter copy
-----------------------------

The sticky flags and counters live in the core. The register block keeps a
copy of them and of ``STATUS``, and a read of ``STATUS``, ``FLAGS`` or a
counter returns that copy. The copy is refreshed as a whole once every
16 clk_core cycles (8 clk_cfg cycles). All flags, counters and ``STATUS``
bits of one refresh come from the state of the core after one and the same
clk_core edge, so registers that you read between two refreshes agree with
each other exactly. ``cfg_irq`` follows the copied flags and
``IRQ_ENABLE``, one clk_cfg cycle behind them.

Number the clk_core edges, so that each clk_cfg edge is also a clk_core
edge. A refresh at clk_cfg edge u shows the state after edge u - 6. A read
whose address is taken at clk_cfg edge r returns the last refresh at or
before r, so it shows the state after edge s = r - 6 - 2k, for one k from 0
to 7. The state is therefore 6 to 20 clk_core cycles (3 to 10 clk_cfg
cycles) older than the read address. k depends on the phase of the
refreshes, which you can't see at the ports. The phase stays fixed until
either domain is reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register or bit
     - Contents of the state after edge s
   * - ``CELL_COUNT``
     - Cells accepted at edge s - 1 or earlier
   * - ``OVERRUN_COUNT``, ``FLAGS.OVERRUN``
     - Cells dropped for spacing at edge s - 1 or earlier
   * - ``BEAT_DROP_COUNT``, ``FLAGS.BEAT_ORDER``
     - Beats dropped at edge s - 1 or earlier
   * - ``MISSING_COUNT``, ``FLAGS.MISSING_HISTORY``
     - Cells with missing history that were accepted at edge s - 3 or
       earlier
   * - ``STATUS.SYNCED``
     - Beats written at edge s or earlier
   * - ``STATUS.ACTIVE``
     - 1 if the core accepts a cell at edge s + 1 that keeps the spacing

A cell accepted at edge n, for example, is counted in every read of
``CELL_COUNT`` whose address is taken at edge n + 21 or later, and in none
whose address is taken before edge n + 7. ``SCHEDULE_CONFLICT`` and
``SHIFT_RANGE`` are set by the enable check, within the time given in
Enable and configuration copy. The testbench holds every read of these
registers to this timing, with one refresh phase for all of them, except
for reads close to a reset or to a clear that has not yet reached the core.

A write of 1 to a ``FLAGS`` bit clears that bit of the copy at once, and a
write of ``CLEAR_COUNTERS`` clears the copied counters at once. Copies taken
in the core before the clear reached it are then ignored for those bits, so
a cleared flag or counter never reappears from an old copy. A count event in
the cycle in which the clear reaches the core is counted after the clear.
Once the clear has reached the core (see Requests that meet), the cleared
bits follow the timing above again.

Copy handshake
~~~~~~~~~~~~~~

The copy crosses between the domains as one 93-bit word, the snapshot, under
a request from the register block and an acknowledge from the core. Each of
the two passes a two-stage synchronizer in the receiving domain. The table
gives one round in steady operation, in clk_core edges from the clk_cfg edge
c at which the request rises.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - c
     - The register block raises the request.
   * - c + 3
     - The core loads the snapshot with its state after edge c + 2 and
       raises the acknowledge.
   * - c + 8
     - The register block copies the snapshot (the refresh) and drops the
       request.
   * - c + 11
     - The core drops the acknowledge.
   * - c + 16
     - The register block raises the request for the next round.

The snapshot changes only at the clk_core edge at which the acknowledge
rises. The register block copies it at the third clk_cfg edge after that
rise and at no other edge. The snapshot must therefore hold from the edge at
which the acknowledge rises through the copy edge, which comes 5 clk_core
cycles later (5 or 6 in the first round after a core reset). The acknowledge
stays high until the core has seen the request fall, and the request rises
again only after the register block has seen the acknowledge fall, so no new
snapshot is loaded before the copy is taken. A core reset clears the
acknowledge at once and leaves the snapshot as it is. A copy that the
register block still takes after that holds the last snapshot from before
the reset.

During a core reset the core answers no request, so reads show the state
from before the reset. The first refresh after it comes 7 or 8 clk_core
cycles after the edge at which the core leaves reset, and shows the cleared
core. That refresh can be one clk_core cycle older than in steady operation
(r - s from 7 to 21). Later refreshes keep the steady timing, at a phase
that may differ from the one before the reset. During a register reset the
copy reads zero. The first refresh after it comes at the sixth clk_cfg edge
(the fourth with ``test_mode`` at 1) after the first clk_cfg edge at which
``rst_cfg_n`` is seen high, with the steady timing from then on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI write and read of one register in the same edge
     - A read whose address is taken at the write's last handshake edge or
       earlier returns the value from before the write. One taken at the
       edge of the write or later returns the new value.
   * - AW and W on different edges
     - Either may come first. The write takes place at the clk_cfg edge after
       the later of the two, the edge after which ``cfg_bvalid`` is high for
       it. One write and one read are handled at a time.
   * - Software clears a flag in the cycle that the core sets it
     - The clear reaches the core a few cycles after the write. An event
       has the edge at which it enters the state in the table of Status,
       flag and counter copy, which is n + 1 for a cell accepted, a cell
       dropped for spacing or a beat dropped at edge n, and n + 3 for a
       cell with missing history accepted at n. An event up to the write's
       edge is cleared, an event 48 or more clk_core cycles after the write
       response is taken sets the flag again, and in between the order is
       free. Clears of one bit pass one request and acknowledge handshake at
       a time, so a clear written while the one before it is still on its
       way can take about 32 cycles to reach the core. The same holds for ``CLEAR_COUNTERS``.
       A clear still on its way when ``rst_cfg_n`` falls may be taken or
       lost. One on its way during a core reset reaches the core after the
       reset, within 64 clk_core cycles of the edge at which the core
       leaves reset.
   * - Shift or decay write while ``ENABLE`` is 1
     - No effect, SLVERR
   * - History write and a cell read of one row slot
     - Never at one address in one cycle: a row is read only while complete,
       and ``hist_ready`` keeps the writer off every row that an accepted cell
       may still read. The SRAM wrapper asserts this in simulation.
   * - Two lanes of a read cycle on one bank
     - One read when their shifts are equal; otherwise the configuration
       was refused at enable
   * - A cell sooner than P cycles after the last accepted cell
     - Dropped and counted, ``FLAGS.OVERRUN``
   * - A missing, misordered or repeated cell
     - Processed as any other cell; no flag
   * - A history beat that is not the expected one
     - Dropped and counted, ``FLAGS.BEAT_ORDER``; the writer resynchronizes
       at the next row
   * - History that stops, or falls far behind
     - Cells go on with missing history for each age whose rows are not
       complete. Once the cells have passed the expected row, the history
       is taken up again at the first beat of age 1 and Doppler bin 0 that
       it sends (History stream, rule 4)
   * - A beat of age 1 and Doppler bin 0 at the edge after a cell whose
       first row lies after W
     - Written as the start of a new row, in the cleared window (History
       stream, rule 4)
   * - A cell near a write of ``CONTROL.ENABLE``, a fall of ``rst_cfg_n`` or
       the end of a core reset
     - Accepted or ignored by the edges in Enable and configuration copy

Resets
------

Each reset is asserted asynchronously and is released two edges of its own
clock after the pin rises. Hold each reset low for at least 16 clk_core
cycles, which is 8 clk_cfg cycles, alone or together. Both clocks run during
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Own domain
     - Other domain
   * - ``rst_core_n``
     - The core becomes inactive. The pipeline, window, history writer,
       flags and counters clear. ``hist_ready`` and ``res_valid`` are low,
       and cells are ignored, while the reset is asserted and until the core
       is active again.
     - The registers keep their values. The copy of ``STATUS``, flags and
       counters shows the cleared core after the next refresh. If
       ``CONTROL.ENABLE`` is still 1, the core copies the configuration of
       the last rise of ``ENABLE`` and becomes active again after the reset
       ends. An ``AGES`` written since then takes effect at the next rise.
   * - ``rst_cfg_n``
     - Every register returns to its reset value, and the AXI ready and
       valid outputs and ``cfg_irq`` are low, while the reset is asserted.
       ``AGES``, shift and decay registers clear 4 clk_cfg cycles after
       assertion, after the core has stopped using the enable as a
       qualifier.
     - ``ENABLE`` falls, so the core stops accepting cells and beats as
       above. Its flags and counters keep counting and reappear in the
       register copy after the reset ends.

No port accepts a transfer while the logic behind it is in reset. A request
that the master holds through a register reset is taken at the third clk_cfg
edge (the first with ``test_mode`` at 1) after the first clk_cfg edge at which
``rst_cfg_n`` is seen high.

``test_mode`` chooses, for each domain, between its reset pin and its
synchronizer's output, and the choice is built of plain gates. With both at
1, a change of ``test_mode`` can give a short low pulse on the reset of every
register. Change ``test_mode`` only while both ``rst_core_n`` and
``rst_cfg_n`` are low, which clears both synchronizers, so that both sides of
each choice are 0. Within function mode and within scan shift it stays at 0
and 1.

Every one-bit signal between the domains passes a two-stage synchronizer in
the receiving domain. Multi-bit values (the configuration, flags and
counters) are sampled only while a synchronized qualifier says that they are
stable. A reset drops the qualifier first, and the data that it qualifies is
cleared only after the receiving synchronizer must have seen the drop, so an
asynchronous reset edge never reaches a capturing register while it samples.

Result filter of the metal-only revisions
-----------------------------------------

The metal-only revisions (``scan_integrator-base-metal``,
``scan_integrator-eco-metal`` and ``scan_integrator_160-metal``) add
``CONTROL`` bit 1, ``FULL_ONLY``. The released layouts and the frozen RTL
have no such bit: there it reads 0 and a write of it has no effect.

``FULL_ONLY`` is read-write and reset to 0 by ``rst_cfg_n``, like the rest of
``CONTROL``. A write of ``CONTROL`` with ``cfg_wstrb[0]`` set stores it at
the same clk_cfg edge as ``ENABLE``, whatever ``ENABLE`` is, and a read of
``CONTROL`` returns it.

While ``FULL_ONLY`` is 1, a cell whose result word would carry any
``MISSING`` bit gives no result: ``res_valid`` stays low in the cycle in which
the result would have been driven. Every other cell gives its result at the
fixed latency. In the cycle of a dropped result, ``res_data``, ``res_range``,
``res_doppler`` and ``res_dwell`` take the dropped cell's word and tags, as
they would have with the result, and hold them until the next result; the
east neighbor ignores them, since ``res_valid`` is low. Cells are accepted,
and flags and counters count, as with ``FULL_ONLY`` at 0: the cell counts in
``CELL_COUNT`` and, with its missing ages, in ``MISSING_COUNT`` and
``MISSING_HISTORY``.

The bit reaches clk_core through a two-stage synchronizer, reset by
``rst_core_n``. Number the clk_core edges as in Enable and configuration
copy, and call a result driven at edge k when ``res_valid`` would be high
after edge k.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Results judged by the new value
   * - ``FULL_ONLY`` written at edge e, the clk_cfg edge after which
       ``cfg_bvalid`` is high for the write
     - Those driven at e + 3 and later. Those driven at e + 2 and earlier
       are judged by the old value.
   * - ``rst_cfg_n`` falls, and r is the first clk_core edge after the fall
     - ``FULL_ONLY`` is 0 at once. Results driven at r + 2 and later are
       judged by 0, those driven at r + 1 and earlier by the old value. A
       fall within a register's setup and hold window of edge r may count
       edge r + 1 as the first, one edge later.
   * - ``rst_core_n`` is asserted
     - The synchronizer clears, and no result is driven until the core is
       active again. ``FULL_ONLY`` reaches the synchronizer's output two
       edges after the core reset is released, long before the first
       result.

With ``FULL_ONLY`` at 0, as it is from reset until a write sets it, the
metal-only revisions behave as release 1.3 at every port in every cycle.


Deeper-memory derivative
------------------------

``scan_integrator_w128`` keeps every port, clock, mode, register, flag,
counter and port cycle of the 137.5 MHz block with ``CONTROL.FULL_ONLY``
(Result filter of the metal-only revisions), and doubles the window to 128
range cells per age so that shifts of up to 56 range cells are accepted.
Every rule of History stream, History window and Read schedule and enable
check holds with the values of this table in place of the block's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Rule
     - Block and its revisions
     - ``scan_integrator_w128``
   * - Row positions that the window keeps for each age, and the slot of
       row p
     - 16, slot ``p mod 16``
     - 32, slot ``p mod 32``
   * - A row p is complete for an age while W - p lies between 0 and
     - 16
     - 32
   * - Rows that a cell at range r needs: ``lo`` to ``hi``
     - ``max(0, (r - 24) div 4)`` to ``min(255, (r + 24) div 4)``, at most 13
     - ``max(0, (r - 56) div 4)`` to ``min(255, (r + 56) div 4)``, at most 29
   * - ``hist_ready`` is low while W - p lies between
     - 16 and 31
     - 32 and 63
   * - Rows that the writer can fill before the first cell
     - 16
     - 32
   * - Shifts accepted at enable, for every age in use
     - -24 to +24
     - -56 to +56
   * - Bank word of range x and Doppler bin d, ages 1 and 3
     - ``{(x div 4) mod 16, d}``, 8 bits
     - ``{(x div 4) mod 32, d}``, 9 bits
   * - Bank word, age 2
     - ``{(x div 8) mod 8, x mod 2, d}``, 8 bits
     - ``{(x div 8) mod 16, x mod 2, d}``, 9 bits
   * - ``SHIFT_LIMIT.EXTRA``
     - 0 (address 0x024 is unmapped and reads zero)
     - 32

The banks are chosen as in the block (x mod 4 at ages 1 and 3, (x div 2)
mod 4 at age 2), so the enable check and its timing are unchanged except for
the range limit. Two unequal shifts of an age never share a bank word, since
they differ by at most 112 range cells against a window of 128.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x024
     - ``SHIFT_LIMIT``
     - RO
     - Bits 7:0 ``EXTRA``: the largest shift that the enable check accepts,
       less 24. The largest shift is 24 + ``EXTRA``. Other bits read zero,
       and a write has no effect and is answered with OKAY.

Every released layout leaves 0x024 unmapped, so software reads 0 there and
takes 24 as the largest shift, which is what those layouts check.

History lead
~~~~~~~~~~~~

A cell needs rows up to ``(r + 56) div 4``, 14 rows past its own row
``r div 4``, so the history controller must lead the cells by 14 rows
instead of 6, at the start of every dwell too. A cell whose last needed row
is not yet complete when it is decided reads that age as missing. With the
writer up to 31 rows past a cell's first row and 29 rows needed, 3 rows of
slack remain, 768 clk_core cycles at H = 16, as in the block.
