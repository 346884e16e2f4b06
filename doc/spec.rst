Scan integrator specification
=============================

The scan integrator is the scan-to-scan integration stage of the
moving-target detector in a solid-state marine surveillance radar. For every
range-Doppler cell of the current scan it reads the same Doppler bin in the
three previous scans along each of H velocity hypotheses, adds the decayed
samples to the current power, and passes the largest track sum and its
hypothesis on to the CFAR and plot extractor. The block, ``scan_integrator``,
is hardened flat in IHP SG13G2 for 137.5 MHz. It holds twelve two-port SRAMs
(RM_IHPSG13_2P_256x16_c2_bm_bist) and about 31,000 placed cells.

The ports, registers and the behaviour that the testbench checks are
specified in Scan integrator interface. Where this page and the interface
differ, the interface holds.

Sizes and rates
---------------

The sizing parameter is ``HYPOTHESES`` (H). Four lanes each serve one
hypothesis at all three ages in a read cycle, so a cell takes P = H/4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Range cells per dwell
     - 1,024
   * - Doppler bins
     - 16
   * - Dwells per scan
     - 2,048
   * - Past scans (ages)
     - 3
   * - Hypotheses H
     - 16 planned, 12 to 20 accepted after trial synthesis
   * - Largest shift
     - 24 range cells either way
   * - Window per age
     - 64 range cells by 16 Doppler bins, held as 16 rows of four cells
   * - SRAMs
     - 12 of RM_IHPSG13_2P_256x16_c2_bm_bist, 419.95 by 136.97 um
   * - Latency
     - 9 + P clk_core cycles

Throughput
~~~~~~~~~~

A scan has 2,048 dwells of 1,024 range cells by 16 Doppler bins, which is
33,554,432 cells. At 48 rpm a scan lasts 1.25 s, so the block must take
26.8 M cells/s, which the requirements round to 27 M cells/s.

.. list-table::
   :header-rows: 1

   * - H
     - P
     - Cell rate at 137.5 MHz
     - Margin over 26.8 M cells/s
   * - 12
     - 3
     - 45.8 M cells/s
     - 71%
   * - 16
     - 4
     - 34.4 M cells/s
     - 28%
   * - 20
     - 5
     - 27.5 M cells/s
     - 2.4%

The largest shift of 24 range cells covers 40 kn over three scans. In
3.75 s a target at 40 kn moves 77 m, which is 24 cells of 3.2 m. A velocity of
8 cells per scan is therefore 40 kn for range cells of 3.2 m.

Latency
~~~~~~~

The latency counts clk_core edges from the west input register to the east
output register. It is 9 + P: 12 cycles at H = 12, 13 at H = 16 and 14 at
H = 20, within the 15 cycles that the requirements allow. If placed timing
asks for it, one stage can be added in the multiply or in the lane sum, which
gives 10 + P. At H = 20 only one such stage fits. Any added stage changes the
latency table of Scan integrator interface.

Track sum width
~~~~~~~~~~~~~~~

A decay is an 8-bit fraction of 256, so its largest value is 255/256. A
product keeps bits 23 to 8, and its largest value is
floor(65,535 x 255 / 256) = 65,279. The largest track sum is therefore
65,535 + 3 x 65,279 = 261,372, which is below 2^20 (1,048,576), and the
20-bit sum never saturates. It is even below 2^18, so the two top bits of the
sum are always zero.

History window
~~~~~~~~~~~~~~

The reads of a cell at range r lie within ranges r - 24 to r + 24. Because
24 is a multiple of four, these always lie in the 13 rows from (r - 24) div 4 to (r + 24) div 4.
The window holds 16 rows, so 3 rows are spare. Cells use up one row (four
ranges by 16 Doppler bins) in 64 x P cycles, which gives the history
controller 768 cycles of slack at H = 16 and 576 at H = 12.

A row of history is 48 beats, 16 for each age. An age-2 beat takes two write
cycles, so a row takes 64 write cycles. On average the history stream is
busy for 64 of every 256 cycles at H = 16, and for 64 of every 192 at
H = 12.

Hypothesis count
----------------

H is 16 as planned. The requirements accept 12 to 20 after trial synthesis,
and H must be a multiple of four because the lanes serve four hypotheses a
cycle. The count is chosen by the rule below.

* H = 20 is not a candidate. No evenly spaced set of 20 velocities that
  spans 15 cells per scan or more passes the enable check (see Read
  schedule), so 20 hypotheses would cover a narrower range of velocities than
  16.
* H = 16 is used when its trial synthesis fits the outline at 52%
  utilization and its placed design meets setup at the slow corner.
* Otherwise H = 12 is used. Its evenly spaced sets span at most about 12
  cells per scan (the set -6 to 5 reaches 30 kn). To reach 40 kn at H = 12
  you must program a set with gaps, for example the velocities -8 to -5,
  -1 to 2 and 5 to 8, which passes because each group of four consecutive
  velocities is distinct modulo 4.

The trial syntheses of commit ``e59a365`` gave 22,985 cells (366,920 um2 of
standard cells) at H = 12, 24,455 cells (397,202 um2) at H = 16 and 26,249
cells (431,725 um2) at H = 20, each with the 12 SRAMs. H = 16 met setup at
the slow corner after placement with +1.20 ns, so H = 16 is kept. Its routed
design holds about 30,900 cells, against the estimate of 31,000. The
figures are in the run record Trial synthesis and the hypothesis count.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates and reset
synchronizers are reached only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``cell_ingress``
     - clk_core
     - West input register, spacing check that drops and counts a cell
       arriving less than P cycles after the last accepted one, and the tags of
       cells in flight
   * - ``history_writer``
     - clk_core
     - Takes history beats in the expected order, drives ``hist_ready``,
       writes each beat into the banks of its age and keeps the row status
   * - ``window_buffers``
     - clk_core
     - Twelve ``sram_2p_256x16`` wrappers, written on port A and read on
       port B
   * - ``read_scheduler``
     - clk_core
     - The 12 shifted addresses of each read cycle, bank routing, the range
       and missing-history masks, and the schedule check at enable
   * - ``alignment_crossbar``
     - clk_core
     - Routes the 12 bank outputs to the 12 decay slots
   * - ``decay_integrate``
     - clk_core
     - Twelve 16 by 8 bit products, four lane sums and the store of H track
       sums
   * - ``track_select``
     - clk_core
     - Compare tree over the H track sums, with the lowest hypothesis winning
       a tie, and the east output register
   * - ``config_registers``
     - clk_cfg
     - AXI4-Lite slave and register file
   * - ``core_control``
     - clk_core
     - Active copy of the configuration, enable sequence, flags and counters

Pipeline
--------

Edges are counted on clk_core from the west input register. Read group c runs
c cycles behind group 0, and the table gives group 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Stage
   * - 0
     - West input register
   * - 1
     - Shifted ranges, banks and masks
   * - 2
     - Bank address register beside each SRAM
   * - 3
     - SRAM read
   * - 4
     - Read-data register at the SRAM's pin edge
   * - 5
     - Crossbar register
   * - 6
     - Decay products
   * - 7
     - Lane sums into the track store, group P - 1 at 6 + P
   * - 7 + P
     - Compare stage 1, H sums to four
   * - 8 + P
     - Compare stage 2, four sums to one
   * - 9 + P
     - East output register

The next cell writes its group 0 into the track store on the edge at which
compare stage 1 reads the previous cell, so one store of H sums is enough.

Memories and address map
------------------------

Each age has four banks, one SRAM each, holding 256 words of 16 bits. A bank
word holds one sample, and the four banks of an age hold the 64 ranges by
16 Doppler bins of the window. For a sample of range x and Doppler bin d, the
bank and word address are:

.. list-table::
   :header-rows: 1

   * - Age
     - Bank
     - Address bits 7:0
   * - 1 and 3
     - x mod 4
     - ``{(x div 4) mod 16, d}``
   * - 2
     - (x div 2) mod 4
     - ``{(x div 8) mod 8, x mod 2, d}``

Row q of the window is held in slot q mod 16. An age-1 or age-3 beat (ranges
4q to 4q + 3) writes one sample into each of the four banks in one cycle. An
age-2 beat covers the range pairs 4q, 4q + 1 and 4q + 2, 4q + 3, which fall
into two banks with two samples each, so it takes two write cycles.

Port A of every SRAM writes and port B reads. The SRAM pins are tied as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Connection
   * - ``A_MEN``, ``A_WEN``
     - Write enable of the history writer
   * - ``A_ADDR``, ``A_DIN``
     - Write address and sample
   * - ``B_MEN``, ``B_REN``
     - Read request from the bank address register
   * - ``B_ADDR``
     - Bank address register
   * - ``A_REN``, ``B_WEN``, ``B_DIN``
     - Tied low
   * - ``A_BM``, ``B_BM``
     - Tied to all ones
   * - ``A_DLY``, ``B_DLY``
     - Tied high
   * - ``*_BIST_*``
     - Tied low, so the BIST multiplexers select the functional pins

A read that is masked, because its range lies outside 0 to 1023 or its age is
not in use or missing, does not enable port B. Its address can equal the word
that port A writes in the same cycle, and the macro has no conflict handling.
The SRAM wrapper asserts in simulation that a write and a read never meet on
one word.

A beat is written at the edge after it is accepted. A beat that starts the
writer at a new row (Scan integrator interface, History stream rules 1 and
4) is written one edge later. Its row comes from its own tags, so the ready
limit has not judged its slot, and the cell accepted P cycles before the cell
that opened the start can still read that slot in its last read group at the
edge after the start is accepted. ``hist_ready`` is low in the cycle after a
new start, so the write port is free for it and the beat registers hold it.

Read schedule
-------------

In read cycle c of a cell at range r, lane j (0 to 3) serves hypothesis
h = 4c + j at all three ages. The read for hypothesis h and age a targets
range x = r - shift(h, a), so the 12 reads of a cycle go to 12 decay slots,
one for each lane and age. Each bank can give one word a cycle, so no two
lanes may need different words of one bank in the same cycle. Two lanes with
equal shifts at an age share one read.

Bank schedule
~~~~~~~~~~~~~

A hypothesis moves v range cells per scan, and its shifts are v, 2v and 3v
at ages 1, 2 and 3. Any four integer velocities that are distinct modulo 4
read four different banks at every age and every range.

* At age 1 the bank is (r - v) mod 4, which differs for velocities that
  differ modulo 4.
* At age 3 the bank is (r - 3v) mod 4. Multiplying by 3 permutes the
  residues modulo 4 (3 x 3 = 9, which is 1 modulo 4), so the banks differ.
* At age 2, write r = 2u + e with e equal to 0 or 1. Then
  r - 2v = 2(u - v) + e, and the bank ((r - 2v) div 2) mod 4 is
  (u - v) mod 4, which differs for velocities that differ modulo 4.

Age 2 is interleaved on range pairs because all of its shifts are even.
With x mod 4 as the bank at age 2 as well, the age-2 reads of a cell could
reach only the banks r mod 4 and (r + 2) mod 4, and no grouping of more than
eight velocities would fit into four read cycles.

Residues are taken from the low bits of the two's-complement value, which is
the floor modulo. The shifts -3 and 1 are equal modulo 4, but a signed
remainder gives -3 and 1 and would accept the pair.

Enable check
~~~~~~~~~~~~

When the enable rises, the block runs the check given in Scan integrator
interface, Read schedule and enable check. It visits every group at every
range modulo 8, one group and range a cycle, which takes 8P cycles (32 at
H = 16). With the enable synchronizer and the state steps around the check,
the core takes cells from e + 8P + 6 after the enable write at clk_cfg edge
e (Scan integrator interface, Enable and configuration copy). Range modulo 8
covers every case, because the bank at age 2 depends on x mod 8 and at ages 1 and 3 on
x mod 4. Software numbers the hypotheses so that each group of four passes.

Set for H = 16
~~~~~~~~~~~~~~

The integer velocities -8 to 7, numbered in order, make four groups of four
consecutive integers, each distinct modulo 4. The banks are given for a range
that is a multiple of 8. At any other range they are rotated alike within the
group, so they stay distinct.

.. list-table::
   :header-rows: 1

   * - h
     - Group
     - Velocity
     - Shift age 1
     - Shift age 2
     - Shift age 3
     - Bank age 1
     - Bank age 2
     - Bank age 3
   * - 0
     - 0
     - -8
     - -8
     - -16
     - -24
     - 0
     - 0
     - 0
   * - 1
     - 0
     - -7
     - -7
     - -14
     - -21
     - 3
     - 3
     - 1
   * - 2
     - 0
     - -6
     - -6
     - -12
     - -18
     - 2
     - 2
     - 2
   * - 3
     - 0
     - -5
     - -5
     - -10
     - -15
     - 1
     - 1
     - 3
   * - 4
     - 1
     - -4
     - -4
     - -8
     - -12
     - 0
     - 0
     - 0
   * - 5
     - 1
     - -3
     - -3
     - -6
     - -9
     - 3
     - 3
     - 1
   * - 6
     - 1
     - -2
     - -2
     - -4
     - -6
     - 2
     - 2
     - 2
   * - 7
     - 1
     - -1
     - -1
     - -2
     - -3
     - 1
     - 1
     - 3
   * - 8
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 9
     - 2
     - 1
     - 1
     - 2
     - 3
     - 3
     - 3
     - 1
   * - 10
     - 2
     - 2
     - 2
     - 4
     - 6
     - 2
     - 2
     - 2
   * - 11
     - 2
     - 3
     - 3
     - 6
     - 9
     - 1
     - 1
     - 3
   * - 12
     - 3
     - 4
     - 4
     - 8
     - 12
     - 0
     - 0
     - 0
   * - 13
     - 3
     - 5
     - 5
     - 10
     - 15
     - 3
     - 3
     - 1
   * - 14
     - 3
     - 6
     - 6
     - 12
     - 18
     - 2
     - 2
     - 2
   * - 15
     - 3
     - 7
     - 7
     - 14
     - 21
     - 1
     - 1
     - 3

Set for H = 12
~~~~~~~~~~~~~~

The integer velocities -6 to 5, numbered in order, form the groups -6 to -3,
-2 to 1 and 2 to 5. The shifts are v, 2v and 3v, within 18 cells at every
age.

H = 20
~~~~~~

There are only 17 integer velocities from -8 to 8, so a set of 20 has to use
fractional velocities with rounded shifts. The set searched is
v(h) = v0 + h s for h = 0 to 19, with every velocity within -8 to 8 and
shift(h, a) = round(v(h) a), halves rounded up, so that every shift lies
within 24. The search covers every shift table that such a set can give and
tries every grouping of its 20 hypotheses into five groups of four.

Among the sets whose 20 hypotheses have distinct shifts, only those with a
step of about 0.6 or less pass. The widest passing set spans 11.5 cells per
scan, a spread of about 57 kn against 75 kn for the H = 16 set, and no set
that spans 15 cells per scan passes. H = 20 is therefore ruled out.

Schedule check results
~~~~~~~~~~~~~~~~~~~~~~

``tests/schedule/check_schedule.py`` implements the enable check as Scan
integrator interface states it and proves the planned sets cycle by cycle. It
runs in about a minute on one core.

.. code-block:: console

   $ python3 tests/schedule/check_schedule.py
   $ python3 tests/schedule/check_schedule.py --table FILE --ages 3

With ``--table`` it checks one shift table (lines of hypothesis and the
three shifts), prints each conflict and exits with 1 when the block would
refuse the set. The run gave these results.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - Window address map
     - Every 64 consecutive ranges by 16 bins fall on distinct words at
       every age. An age-2 row needs two write cycles, the others one.
   * - Integer groups
     - All 320 groups of four velocities from -8 to 8 that are distinct
       modulo 4 pass. All 28 pairs that are equal modulo 4 are refused.
   * - H = 16, velocities -8 to 7
     - Passes the enable check. Over ranges 0 to 1023, 48,768 reads, and no
       bank gives two words in a cycle.
   * - H = 12, velocities -6 to 5
     - Passes the enable check. Over ranges 0 to 1023, 36,648 reads, and no
       bank gives two words in a cycle.
   * - Shift range
     - Velocities -9 to 6 raise ``SHIFT_RANGE`` for the age-3 shift of -27
       only, and pass when age 3 is not in use.
   * - Known-bad set (``tests/cases/schedule_conflict.txt``)
     - Refused with exit status 1. Velocities -8 to 7 with hypotheses 3 and 4
       exchanged put -8 and -4 into group 0 and -5 and -1 into group 1.
   * - H = 12, evenly spaced
     - 100,556 tables with 12 distinct hypotheses, 2,932 pass. The widest
       spans 12.2 cells per scan, none spans 15.
   * - H = 20, evenly spaced
     - 213,942 tables with 20 distinct hypotheses, 3,952 pass. The widest
       spans 11.5 cells per scan, none spans 15.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Source
   * - ``clk_core``
     - 7.27 ns (137.5 MHz)
     - 40 ns
     - The chip's clock source
   * - ``clk_cfg``
     - 14.54 ns (68.75 MHz)
     - 40 ns
     - The same source divided by two, rising edges aligned with every other
       clk_core rising edge

The two clocks are synchronous, so paths between them are timed as ordinary
paths, and the tree balances clk_cfg to clk_core. Setup uncertainty is
0.22 ns and hold uncertainty 0.04 ns in both modes (0.06 ns in the ECO
revision). Cell and net delays carry a 5% derate.

Each reset is asserted asynchronously and released through a two-flop
synchronizer wrapper in its own domain. ``test_mode`` bypasses the
synchronizers, so that the tester controls every register reset in scan
shift. Either domain can be reset alone, and its reset edge is not timed in
the other domain, so every signal between the domains is protected.

* A one-bit control (the enable, clear requests, interrupt sources) passes a
  two-flop synchronizer in the receiving domain.
* A multi-bit value (the configuration copy, flags and counters) is sampled
  only while a synchronized qualifier says that it is stable.
* A reset of the source domain drops the qualifier at once and clears the
  data registers four cycles later, after the receiving synchronizer has
  seen the drop.

Each reset must be held for at least 16 clk_core cycles (8 clk_cfg cycles),
so that the four-cycle delayed clear and the synchronizers on both sides
complete inside it. What each reset does is given in Scan integrator
interface, Resets.

Modes
~~~~~

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift``
both are 1 and the tester clocks both clocks at 25 MHz. Every flop is a scan
flop (sg13g2_sdfrbpq_1) on one of eight chains, and no chain mixes the two
clocks. The layout flow swaps the scan flops in and stitches the chains, so
``scan_out`` is tied low in the RTL.

Clock gates are sg13g2_slgcp_1 cells behind a wrapper. Their test enable is
driven by ``scan_en``, so every gate is open during shift. They gate the
track-store groups, the history write path, the configuration registers and
the core's configuration copy.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as wide as it is high, with the long side
east-west, sized for 52% utilization counted as standard cells plus macros
over the core.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - SRAMs, 12 x 419.95 x 136.97 um
     - 690,247 um2
   * - Standard cells after scan, tree and repair, routed at RTL freeze
     - 514,000 um2
   * - Core at 52%, (690,247 + 514,000) / 0.52
     - 2,315,860 um2
   * - Core, 285 rows of 3.78 um by 4,489 sites of 0.48 um
     - 2,154.72 by 1,077.30 um
   * - Die, with 10.08 um at the sides and 11.34 um at top and bottom
     - 2,174.88 by 1,099.98 um

The first outline took an estimate of 450,000 um2 of cells, which gave a core
of 2,094.24 by 1,047.06 um. The routed design of the frozen RTL held
514,000 um2 (run record Clock trees, routing and GDS), 54.9% of that core,
so the outline was sized again from that area at RTL freeze. The routed
design measures 52.3%. The outline is fixed for both revisions.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Banks 0 and 1 of every age form the west macro block, flush with the west
edge of the core. Banks 2 and 3 form the east block, flush with the east
edge. Between them, a spine of 2,154.72 - 4 x 419.95 = 475 um holds the read
scheduler, crossbar, decay slots, lane sums and compare tree. No bank lies
more than 840 um from the spine.

The SRAM pins all sit on one long edge, so the rows are turned to face two
channels. Age 3 stands on the south edge with its pins facing north. Ages 2
and 1 stand back to back above it, age 2 with its pins facing south and age 1
with its pins facing north. The 666 um left by the three macro rows, less one
row of 3.78 um between the back-to-back rows, is split between the south
channel (332 um, the pins of ages 2 and 3) and the north channel (331 um,
the pins of age 1, with the configuration registers under
the north pins). The read-data and bank address registers sit in the
channel within 30 um of their SRAM pins, and the halos are 10 um beside the
spine and 5 um along the pin edges.

.. code-block:: text

    north: cfg_, clocks, resets, test (over the spine)
   +---------------------------------------------------------------+
   |  north channel: age 1 pins, configuration registers           |
   |  [a1 b0][a1 b1]  MX                        MX  [a1 b2][a1 b3] |
   W  [a2 b0][a2 b1]  R0          spine         R0  [a2 b2][a2 b3] E
   |  south channel: age 2 and age 3 pins                          |
   |  [a3 b0][a3 b1]  MX                        MX  [a3 b2][a3 b3] |
   +---------------------------------------------------------------+
    south: no pins

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 16 34

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - ``cell_*`` (42 pins)
     - Metal3
     - Height of the north channel, 71 um at 1.68 um pitch
   * - West
     - ``hist_*`` (91 pins)
     - Metal3
     - Height of the south channel, 153 um
   * - East
     - ``res_*`` (58 pins)
     - Metal3
     - Height of the south channel, 97 um
   * - North
     - ``cfg_*`` (107 pins), ``clk_cfg``, ``clk_core``, resets and test
       (22 pins)
     - Metal2
     - Over the spine at 1.92 um pitch, configuration west of the clocks,
       resets and test east of them
   * - South
     - None
     -
     -

The east output register sits at the east edge.

Layers
~~~~~~

Signals route on Metal2 to Metal5, and Metal1 is used inside the cells and for
the rails. The power grid uses Metal1 rails along the rows, TopMetal1 straps
running north-south that are the block's supply pins, and Metal5 straps over
the SRAMs that join the macros' Metal4 supply pins to TopMetal1. Metal5 is not
strapped across the rows, because such straps would cut rails off from the
via stacks of their own net. Nothing is drawn on TopMetal2, which belongs to
the level above. The kit's TM2.bR spacing rule for wide TopMetal2 lines
therefore has nothing to apply to in this block.

The static IR drop on VDD and on VSS must stay within 2% at the workload's
power.

Spare cells
~~~~~~~~~~~

Every layout carries spare cells, so that a later change of function can be
made in the metal and via layers alone, with the same cells in the same
places. The floorplan places them right after the rows are cut around the
macros, before global placement, and fixes them (flow/spares.tcl). They are
named ``spare_<group>_<kind>``, their tie nets ``spare_<group>_high`` and
``spare_<group>_low``.

The cells stand in groups, each a strip of abutting cells in one row:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Count
     - Place
   * - Tile, ``tCCRR``
     - 72
     - One in every tile of 150 x 150 um, counted from the core's lower left
       corner, of which a quarter or more lies outside the macros and their
       halos: the two channels and the spine. The group sits at the middle of
       the tile's free part. Logic and register groups alternate, so the
       neighbours of a tile hold the other kind.
   * - Bank, ``a<age>b<bank>``
     - 12
     - Beside each SRAM's read-data and address registers, one row past the
       four rows that those registers take at the pin edge.
   * - Port, ``p<prefix>``
     - 5
     - By the ``cell_``, ``hist_``, ``res_``, ``cfg_`` and ``scan_`` pins,
       40 um inside the core.

The mix follows the cells that synthesis uses most. The netlist holds
4,288 registers with asynchronous reset, 4,132 two-pair AND-OR-invert gates,
3,394 inverters, 2,129 NAND2, 1,884 OR-AND-invert gates, 1,315 NOR2 and 1,608
XOR and XNOR gates, and the spare mux and drive-4 buffer serve an enable
around a gated register and a long net.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Kind
     - Cell
     - Logic group
     - Register group
     - Use
   * - ``inva``, ``invb``
     - sg13g2_inv_1
     - 2
     - 2
     - Inversion, or a pair as a delay
   * - ``nand2``
     - sg13g2_nand2_1
     - 1
     - 1
     - Gating, and any function with the inverters
   * - ``nor2``
     - sg13g2_nor2_1
     - 1
     - 1
     -
   * - ``aoi22``
     - sg13g2_a22oi_1
     - 1
     -
     - Two-input selection without a mux
   * - ``oai21``
     - sg13g2_o21ai_1
     - 1
     -
     -
   * - ``xor2``
     - sg13g2_xor2_1
     - 1
     -
     - Compares and parity
   * - ``mux2``
     - sg13g2_mux2_1
     -
     - 1
     - Selection, and the hold loop of a register that needs an enable
   * - ``buf4``
     - sg13g2_buf_4
     -
     - 1
     - A long or heavily loaded net
   * - ``flop``
     - sg13g2_sdfrbpq_1
     -
     - 1
     - A register with asynchronous reset
   * - ``diodea``, ``diodeb``
     - sg13g2_antennanp
     - 2
     - 2
     - Antenna repair of a rerouted net
   * - ``tiehi``, ``tielo``
     - sg13g2_tiehi, sg13g2_tielo
     - 1 each
     - 1 each
     - The group's ties

A metal-only change can't add the diodes that antenna repair inserts, so each
group carries two. Their pins stay open until a net needs them.

Every input is tied to its own group's tie cell, one per polarity, so that
freeing an input cuts one wire. Each tie drives at most eight inputs, the
library's fanout limit, which is why the register groups carry no AND-OR,
OR-AND or XOR gate. Inputs are tied low, except the NAND2, the AND-OR gate,
the OR-AND gate's B1 and the mux select, which are tied high to keep each tie
within the limit, and the register's reset, which is tied high because a
register held in reset would cut its scan chain. Gate outputs are left
unconnected.

A spare register is a scan flop whose clock pin is on the root net of its
clock (``clk_cfg`` in the ``pcfg`` group, ``clk_core`` elsewhere), so the
tree builder gives it a leaf like any other register, and whose scan input
and output are stitched into a chain with the rest. A change that uses it
connects its data input, output and reset and leaves the clock and the chain
as they are, so it needs no new clock-tree cell and full scan is kept with
the chain lengths unchanged. The register is clocked without a gate, so a
register of a gated clock domain is made from it with the group's mux as a
hold loop. The 53 spare registers add 8 or 9 flops to each clk_core chain
and one to a clk_cfg chain, which the scan shift simulation flushes with the
rest.

The 979 spare cells take 10,859 um2, about 2.1% of the standard-cell area.
They count in the placed cells and the utilization, and the utilization
check reports the core both with and without them. The outline keeps its
figure at RTL freeze, 52% without spares.

SRAM timing
-----------

Read-data path
~~~~~~~~~~~~~~

The path from the SRAM's ``B_DOUT`` pins to the read-data register is the
tightest in the block. Its budget at the slow corner (1.08 V, 125 C) is
below. The clock-to-output figure is the Liberty table's, so the margin is an
estimate until it is timed with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 7.27
   * - Setup uncertainty
     - -0.22
   * - Setup of the read-data register (sg13g2_sdfrbpq_1)
     - -0.30
   * - SRAM clock to ``B_DOUT`` (5.1 to 5.4, largest 5.39 x 1.05 derate)
     - -5.66
   * - Left for the wire and the clock difference
     - 1.09
   * - SRAM clock 0.35 ns early
     - +0.35
   * - Left with the planned offset
     - 1.44

No logic goes between a ``B_DOUT`` pin and its register, and each register
sits within 30 um of its pin, so the wire takes a few tens of picoseconds.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins (``A_CLK`` and ``B_CLK`` of the twelve macros) arrive
0.35 ns before the mean clock arrival at the flops, within 0.1 ns, at the
slow corner. The offset helps the read-data path above and the SRAM input
hold, and is bounded by the skew target.

The SRAM's hold requirement on address and data is 0.75 to 0.85 ns at the
slow corner, for a clock slew of about 0.1 ns and a data slew of about 0.1 ns.
It grows with the clock slew, to about 0.9 ns at 0.2 ns and 1.1 ns or more at
0.5 ns. There are 36 timed input pins a macro (``A_MEN`` and ``A_WEN`` on one
net, ``A_ADDR``, ``A_DIN``, ``B_MEN`` and ``B_REN`` on one net, ``B_ADDR``),
432 in all, each launched by a clk_core flop.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Hold on an SRAM input, ns
     - Slow corner
     - Fast corner
   * - SRAM hold, address and data
     - 0.75 to 0.85
     - 0.30 to 0.40
   * - Hold uncertainty
     - 0.04
     - 0.04
   * - Clock offset
     - -0.35
     - about -0.16
   * - Delay needed after the flop's clock
     - 0.44 to 0.54
     - 0.18 to 0.28
   * - Flop clock to Q, 10 to 25 fF
     - 0.35 to 0.45
     - 0.15 to 0.19
   * - Left for hold repair
     - up to 0.19
     - up to 0.13

Without the offset each of the 432 pins would need about 0.5 ns of delay
cells at the slow corner. With it, a small delay cell or a weaker driver on
the worst pins is enough. The offset at the fast corner scales with the
buffer delays of the tree, which are about 0.45 times those at the slow
corner.

The offset costs the paths into the SRAMs 0.35 ns of setup slack, which they
can spare. The read address and enable registers sit beside the macro, the
write path has most of a cycle, and the SRAM's setup on address and data is
negative at the slow corner. The read
data changes no sooner than 1.8 ns after the SRAM clock at the fast corner,
so the read-data registers see no hold risk from it.

The 0.6 ns skew target applies to the registers of each clock, so the
planned offset of the SRAM clock pins is measured and reported beside the
skew, not within it. The own check ``check-clock-tree`` gives both, with the
spread among the SRAM clock pins.

Clock tree
----------

Both clock pins sit on the north edge over the spine. Each tree has a trunk
down the spine and branches along the two channels, with the SRAM clock pins
on leaves of their own that are tuned for the offset above.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Value
   * - Insertion delay
     - 3.0 ns or less
   * - Skew
     - 0.6 ns or less
   * - Transition on the tree, slow corner
     - 0.9 ns or less
   * - Transition at the SRAM clock pins, slow corner
     - 0.5 ns or less
   * - SRAM clock offset
     - 0.35 ns early, within 0.1 ns

The SRAM's Liberty allows 0.595 ns at the slow corner and 0.38 ns at the
fast corner on its clock and on every input pin, and its clock-to-output table
ends there. The leaves are built to 0.5 ns to stay inside those tables, and
as sharp as the tree allows, since the hold requirement grows with the clock
slew. The tree is built to 0.9 ns in the base revision because it is frozen
for the ECO revision, which tightens the transition limit to 0.9 ns.

The registers behind the ports sit within the sign-off's port skew of the
mean arrival, because the port budgets count from that mean. clk_cfg is
balanced to clk_core, since the two domains trade data every cycle.

Revisions
---------

The base revision tapes out with the targets of the requirements. The ECO
revision answers a reliability review for a 15-year shipboard service life.
Its approval is pending, so both revisions are delivered.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Target
     - Base
     - ECO revision
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Maximum transition, core nets
     - 1.2 ns
     - 0.9 ns
   * - Hold buffers, share of cell area
     - 6%
     - 8%
   * - West input and east output delay
     - 2.9 ns and 3.3 ns
     - same
   * - AXI4-Lite input and output delay on clk_cfg
     - 7.3 ns
     - same
   * - Clock skew and insertion delay
     - 0.6 ns and 3.0 ns
     - frozen
   * - Static IR drop per rail
     - 2%
     - 2%
   * - Utilization
     - 52% at RTL freeze
     - outline unchanged

The ECO is a script on the routed base database. It adds or resizes cells,
moves at most 2% of the instances and adds no flops. The RTL, clock tree,
macros, outline and pins stay frozen. The ECO revision is accepted when it
has no hold or transition violation under the new figures at the slow and
fast corners, keeps a setup WNS of zero or better at the slow corner, and
keeps hold buffers within 8% of the cell area.

The ECO repairs in three rounds: on the base's sign-off parasitics, again on
the global route of its changes, and once more on the extraction of its
routed wires, aiming 20% under the limit there for the slow corner's larger
capacitance. A net between the two channels on the west side can't cross the
west macro block and is routed round it through the spine, which only the
routed wires show.

A later change of function is made as a metal-only ECO through the spare
cells (Spare cells). ``spare_trial/trial.tcl`` shows the method on the routed
base: it wires a spare buffer and a spare inverter pair into two long nets,
routes the changed nets again and checks that no cell was added, moved or
resized. Its sign-off configuration (``signoff/spare_trial.toml``) freezes the
base layers, the logic, the clock tree, the pins, the pin order, the outline
and the top metal layers against the base. It is a trial, not a revision.

Both revisions are signed off under the level name ``scan_integrator``, as
the variants ``base`` and ``eco`` of one configuration with the same limits.
The testbench prints ``FIGURE mcells_per_s`` from its sustained workload and
``FIGURE latency_cycles`` from every run.

Metal-only revisions
--------------------

The first change of function after the base layers are fixed adds
``CONTROL.FULL_ONLY`` (Scan integrator interface, Result filter of the
metal-only revisions): a result whose word carries a ``MISSING`` bit is not
passed east while the bit is set, since its track sum integrates fewer scans
than the configuration gives and the CFAR's statistics would differ. It goes
on every layout that a chip can take, each as a revision of its own that
changes the metal and via layers alone:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Revision
     - Start
     - Targets
   * - ``scan_integrator-base-metal``
     - routed base
     - the base's: 40 ps hold, 1.2 ns transition
   * - ``scan_integrator-eco-metal``
     - routed ECO revision
     - the ECO revision's: 60 ps hold, 0.9 ns transition
   * - ``scan_integrator_160-metal``
     - routed 160 MHz grade
     - the grade's at 160 MHz

The three released layouts stay as released, and so do the frozen design's
RTL, bench and scripts. The change to the RTL, the model and the bench are
patches in ``eco/full_only``, which make applies to copies in
``build/full_only``; ``design_metal.json`` and ``design_160_metal.json``
name the copies.

The RTL change is three parts. The configuration registers hold the bit in a
clk_cfg register with reset, written on the byte-0 write of ``CONTROL`` as
``ENABLE`` is, and return it in bit 1 of the ``CONTROL`` read. The track
select takes it through a two-stage synchronizer in clk_core, reset by the
core reset, and loads ``res_valid`` with ``output_valid`` and not (the
synchronized bit and any of ``output_missing``). The top level joins them.

The change list, ``eco/full_only/change_list.txt``, writes the change once for
the three layouts, by registers and pins that keep their names through
synthesis:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Spares and nets
   * - Write decode
     - The byte-0 write of ``CONTROL`` (write address and data held, no
       response pending, address 0, strobe 0). Found by function in every
       layout: one net equals it.
   * - Read decode
     - A read of address 0 being committed. No single net equals it; two nets
       of the read multiplexer give it with one spare NAND2, whose output is
       its complement, so the read mux takes its inputs swapped.
   * - ``FULL_ONLY`` register
     - The spare register of group ``pcfg`` (clk_cfg), on the reset of the
       read data register beside it, with a spare mux as its hold loop.
   * - Read data, bit 1
     - A spare mux before the D input of ``cfg_rdata[1]``.
   * - Synchronizer
     - Two spare clk_core registers beside the result word's registers, on
       their reset. The wire from ``pcfg`` is repeated with spare buffers.
   * - Drop term
     - A NOR2, an inverter and an OR-AND-invert gate from the nets at the D
       inputs of ``res_data[27:25]`` and the synchronized bit; a spare mux
       of group ``pres`` before the D input of ``res_valid`` at the east edge,
       which keeps its tie at 0. The wire from the spine to ``pres`` is
       repeated with spare buffers or inverter pairs.

A decode is found by evaluating every net whose cone reads only the decode's
registers (and at most four more that the nets nearest it read) over all
their values: that is a proof of the net's function at its cut point, and
the equivalence checks of each revision hold the whole netlist to the patched
RTL. The list gives its budget by group: ``pcfg`` a register and a mux,
``pres`` a mux, and other groups at most two registers, a mux, a NAND2, a
NOR2, seven inverters, an OR-AND-invert gate and four buffers. The three
layouts take 16 spares each.

The mapping is two steps. ``eco/metal/plan.py`` reads the list and the
start's DEF, finds the decodes, places each gate of the list at the middle of
the cells it joins, takes the nearest free spare of its kind (a register of
the right clock) in a group whose budget still allows one, repeats each
listed wire about every 350 um with the nearest spare buffer or inverter
pair, and writes the plan. A new input that would load a net of the start
past the Liberty's fanout limit of 8 goes on the nearest net of the same
buffer tree with room, which for a register's reset is the same reset. It
stops, before any routing, when a kind runs out, a group is asked for more
than its budget, or a buffer tree has no room. ``eco/metal/apply.tcl`` cuts the spares' inputs from their ties, puts
the register resets on their domain's reset, makes the connections, routes
the changed nets again on Metal1 to Metal5, holds them to the start's
transition limit with the flow's margin, repairs antennas with the groups'
spare diodes, and checks that every cell keeps its master, place and
orientation.

Each revision has its own top-level sign-off configuration, which includes
the locked limits of its level and ``signoff/metal_revision.toml``, names its
design description, the patched RTL synthesized at its grade as
``files.synth``, its start's constraints and its start's DEF as the
``[frozen]`` start. ``[frozen]`` keeps the base layers, the clock tree, the
pins, the pin order and the outline, and the layers TopVia1 to TopMetal2;
``logic`` is not kept, since the function changes.

Verification of the change:

- The patched bench adds a ``FULL_ONLY`` case to the run ``+test=reset_cfg
  +seed=7``, after its register-reset cases; every run and check of the
  locked bench stays, and the bench still holds twelve runs. The model drops
  the results that the interface's table names and checks every result of
  every run, and in a dropped cycle the word and tags that ``res_data`` and
  the tags must carry. The case reads ``CONTROL`` back after writes with and
  without byte 0 and after an ``IRQ_ENABLE`` write; stops the history inside
  the last age so that cells come with no age, the last age or every age
  missing; sets and clears the bit with ``ENABLE`` at 1 so that a result with
  missing ages is driven at e + 2, e + 3 and e + 4; drops ``rst_cfg_n`` at
  each edge from e - 2 to e + 4 of a write that sets the bit, and with the
  bit settled at 1 on both clk_cfg phases, with results at r to r + 3; gives
  a core reset during traffic with the bit at 1; and with ``AGES`` at 1 and
  2 gives ``MISSING`` 001, 010 and 011 alone. Its register resets fall 0.3 of
  a clk_core period after an edge, so the window in which edge r + 1 counts
  as the first is not reached. The case fails on an RTL whose drop term
  leaves out age 3 (``make full-only-bench-bad``).
- ``make proof-full-only`` proves, by induction, that the two changed modules
  equal the released ones at their outputs while no write sets bit 1
  (formal/full_only).
- The sign-off of each revision runs the patched bench on the RTL and on the
  synthesized and final netlists, coverage and mutants on the patched RTL,
  and equivalence and RTL match against the patched RTL.
- The spare-cell check reads the list and the plan, and holds the used
  spares to their new connections and the rest to their ties.

160 MHz grade
-------------

The 160 MHz grade is a faster speed grade of the same block. It is pin- and
cycle-compatible with the 137.5 MHz block, so it drops into the same place on
the chip: the same ports, pin order and outline, the same twelve SRAMs, 16
hypotheses, one cell every four cycles and 13 cycles of latency. It is built
from the same RTL with its own constraints (``constraints/grade_160``),
layout settings (``flow/config_160.mk``) and sign-off configuration
(``signoff/scan_integrator_160.toml``), and takes the hold uncertainty,
transition limit and hold-buffer share of the ECO revision from the start.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Target
     - 160 MHz grade
   * - clk_core, clk_cfg and scan shift periods
     - 6.25 ns, 12.5 ns and 40 ns, slow corner (1.08 V, 125 C)
   * - Setup and hold uncertainty
     - 0.22 ns and 60 ps in both modes
   * - Maximum transition, core nets
     - 0.9 ns, SRAM clock and input pins within their Liberty
   * - Hold buffers, share of cell area
     - 8%
   * - Clock skew and insertion delay
     - 0.6 ns and 3.0 ns
   * - West input, west and east output, AXI4-Lite delays
     - 2.9 ns, 3.3 ns and 7.3 ns, as the block's
   * - Static IR drop per rail
     - 2%
   * - Outline, pins and macros
     - 2,174.88 x 1,099.98 um, the block's pins and pin order, twelve 256x16
       two-port SRAMs
   * - Behavior
     - every port cycle as the 137.5 MHz block, latency 13 cycles
   * - Throughput
     - 40 M cells/s

The port budgets are the block's because they are set by the distance to the
neighbors, not by the clock, so the west inputs keep 3.35 ns of a cycle
instead of 4.37 ns. The testbench's workload run counts one cycle more than
its 1,536 cells take, so it measures 39.99 M cells/s at 6.25 ns, and the
goal is 39.9.

Three changes to the RTL, made for the grade and kept for both grades, take
the west inputs and the history decision off the longest paths without moving
a register or a port cycle:

* The read scheduler routes the addresses of the usable lanes to the banks
  first and masks the ages that the cell misses last. The missing-history
  decision, which comes late in the cycle of the first read group, then gates
  twelve requests instead of every lane's select.
* The history writer works out the beat after the expected one from its
  registers, so the west inputs only select between ready values. A dropped
  beat of the expected row or the next one is recognized by two equality
  compares instead of a subtraction.
* The clock gate of the beat registers opens on every transfer, and the
  registers load only a written beat. The port compare that decides a write
  then goes to register data inputs instead of the gate's enable, whose
  clock arrives about 0.9 ns before the registers'.

Compact derivative
------------------

``scan_integrator_compact`` is the 137.5 MHz block, with ``CONTROL.FULL_ONLY``
(Metal-only revisions), laid out again for the next chip's slot of 1,870.08 by
1,099.98 um, 304.80 um narrower than the base. The neighbors move with the
block's edges and abut it on the west and east at the same heights as before,
so the west and east pins, the port budgets and the port cycles stay those of
the block. Its netlist is the base-metal revision's: the released RTL with the
``FULL_ONLY`` patch, synthesized once at 137.5 MHz. It is held from the start
to the ECO revision's bars: 60 ps of hold uncertainty and 0.9 ns of maximum
transition (``constraints/compact``), hold buffers within 8% of the cell area.
Its layout settings are files of its own in ``compact/flow``, which include
the block's settings and override the outline, the macro placement and the
pins, so that no file that a released layout reads changes.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Die
     - 1,870.08 by 1,099.98 um
   * - Core, 3,854 sites of 0.48 um by 285 rows of 3.78 um, with the base's
       margins of 10.08 um at the sides and 11.34 um at top and bottom
     - 1,849.92 by 1,077.30 um, 1,992,919 um2
   * - SRAMs, 12 x 419.95 x 136.97 um
     - 690,247 um2
   * - Standard cells with the spares, the base's sign-off run
     - 528,170 um2
   * - Utilization, cells and SRAMs over the core
     - 61.1%, against 52.5% in the base

The same cells fill about 40% of the core outside the SRAMs and their halos,
against about 34% in the base. The routed compact of run 34, with its own
repair and tree buffers, fills 62.2% of the core with the spare cells and
61.6% without them (``check-utilization``).

Arrangement
~~~~~~~~~~~

The base's macro rows, two SRAMs side by side on each side, would leave a
spine of 170 um, and every net that joins the two channels would cross it.
The SRAMs therefore stand in three abutted columns of four, one column for
each age, between a west logic column of 410 um and an east logic column of
180 um. Rows hold banks: bank 0 on the south edge of the core with its pins
up, banks 1 and 2 back to back in the middle with their pins down and up and
one row of 3.78 um between them, as in the base, and bank 3 on the north edge
with its pins down.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 24 12 12 12

   * - Row
     - y (um)
     - Orientation
     - Pins face
     - Age 1, x (um)
     - Age 2, x (um)
     - Age 3, x (um)
   * - Bank 3
     - 951.67
     - R0
     - north channel
     - 420.15
     - 840.10
     - 1,260.05
   * - Bank 2
     - 552.77
     - MX
     - north channel
     - 420.15
     - 840.10
     - 1,260.05
   * - Bank 1
     - 412.02
     - R0
     - south channel
     - 420.15
     - 840.10
     - 1,260.05
   * - Bank 0
     - 11.34
     - MX
     - south channel
     - 420.15
     - 840.10
     - 1,260.05

The south channel runs from y 148.31 to 412.02 um (263.71 um) and the north
channel from 689.74 to 951.67 um (261.93 um). The west logic column spans x
10.08 to 420.15 um and the east one x 1,680.00 to 1,860.00 um. The halos are
the base's, 10 um in x and 5 um in y. Only R0 and MX are used, the two
orientations for which the block's SRAM register and spare scripts place the
registers and the spare strip on the pin side; the compact's macro script
stops on any other.

.. code-block:: text

       north: cfg_, clocks, resets, test (over the west logic column)
      +-----------+---------------------------------------+----------+
      |           |  [a1 b3]  [a2 b3]  [a3 b3]  R0        |          |
   cell_  west    |  north channel: banks 2 and 3         |   east   |
      |   logic   |  [a1 b2]  [a2 b2]  [a3 b2]  MX        |   logic  |
      |   column  |  [a1 b1]  [a2 b1]  [a3 b1]  R0        |   column |
   hist_  410 um  |  south channel: banks 0 and 1         |   180 um res_
      |           |  [a1 b0]  [a2 b0]  [a3 b0]  MX        |          |
      +-----------+---------------------------------------+----------+
       south: no pins

The arrangement follows the data flow from west to east, as the base's does.
The ``cell_*`` and ``hist_*`` pins enter the front end in the west logic
column: cell ingress, the read scheduler, the history writer, core control
and the configuration registers under the north pins. The front end drives
the write port of every bank and the read address and enables of port B, so
these nets leave the west column into the west mouth of each channel. Each
bank's read data (16 bits) enters its read data register beside the pins and
runs east to the back end, the crossbar, decay slots, lane sums and compare
tree, whose results leave on ``res_*`` at the east edge. Nothing crosses an
SRAM vertically, so the two channels meet only in the two logic columns, and
logic that combines banks of both channels, the crossbar and the decay slots
above all, must sit at a column or carry its nets through one. No SRAM row
reaches the west or the east edge, so every pin band faces a logic column.

Why not one logic column: with all of the 590 um west of the SRAMs and the
columns flush with the east edge, the placer drew the back end east towards
the ``res_*`` pins into the far ends of both channels, and joined them along
the 10 um margin at the east edge, where the trial global route of the
placement overflowed by 692 vertical tracks (run record Compact floorplan).
The east logic column gives those joins a way across.

Channel capacity
~~~~~~~~~~~~~~~~

Capacity is counted per direction from the routing layers of that direction
at the flow's global routing adjustments (``flow/routing_layers.tcl``). A
horizontal track counts 0.50 on Metal3 and 0.85 on Metal5 at 0.42 um pitch,
3.21 tracks per um; a vertical track counts 0.50 on Metal2 and 0.85 on
Metal4 at 0.48 um pitch, 2.81 tracks per um. Over an SRAM only Metal5 is
free, less the Metal5 supply straps (about 57 of the 327 tracks over an SRAM
row), and no vertical track crosses one. Demand is counted in nets from the
base's routed DEF (SHA-256 ``118c4ecd``): each SRAM has 52 signal nets, 26 of
port A, 10 of read address and enables and 16 of read data, and the base has
216 nets with a pin in each of its two channels. A channel mouth is a
vertical cut where a channel opens into a logic column; a logic column cut is
a horizontal cut across the column between the channels.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 11 11

   * - Cut
     - Capacity (tracks)
     - Metal5 over SRAMs
     - Demand (nets)
     - Ratio
     - Ratio with Metal5
   * - South channel, west mouth
     - 846
     - 461
     - 217 + 91 ``hist_*``
     - 0.36
     - 0.24
   * - South channel, east mouth
     - 846
     - 461
     - 96 + 58 ``res_*``
     - 0.18
     - 0.12
   * - North channel, west mouth
     - 841
     - 457
     - 216 + 42 ``cell_*``
     - 0.31
     - 0.20
   * - North channel, east mouth
     - 841
     - 457
     - 96
     - 0.11
     - 0.07
   * - West logic column
     - 1,154
     -
     - 216
     - 0.19
     -
   * - East logic column
     - 506
     -
     - 216
     - 0.43
     -
   * - Base spine between its channels
     - 1,336
     -
     - 216
     - 0.16
     -

The model counts nets, not wires: the wiring of the cells that sit inside a
channel or a column is what the layer adjustments keep room for. In the base,
routed wires cross the mouths with 2.30 nets for every modelled net and the
spine with 2.25. Scaled by these, the tightest cut is the east logic column,
about 0.96 were every join of the channels to cross it, against 0.42 for the
west column; the tightest mouth is the south channel's west mouth, at 0.54.
The east column is therefore held to the joins of the back end, and its
width was chosen at placement and global route (run record Compact
floorplan). The full table, with every mouth of the base, is Compact channel
capacity, which ``scripts/report/compact_channels.py`` generates from the two
DEFs.

Pins
~~~~

Every west and east pin keeps the layer (Metal3), the size and the height that
it has in the base's routed DEF, and an east pin keeps its distance from the
east edge: ``cell_*`` at 892 to 961 um, ``hist_*`` at 239 to 390 um and
``res_*`` at 267 to 363 um from the bottom edge. They are placed from a table
that ``compact/edge_pins.py`` writes from the released base DEF, whose SHA-256
it records, not by a channel rule. The north pins keep their layer (Metal2),
order and pitches by the base's rule: the register interface, the two clocks,
then the resets and test ports, over the logic column that holds the register
interface. In the base that is the spine, with the clocks at its centre, which
is the core's. Here it is the west logic column; with the clocks at its
centre the register interface's 107 pins would run off the die's west corner,
so the whole row is centred on the column instead: from x 82.56 to 337.92 um,
with ``clk_cfg`` and ``clk_core`` at 291.84 and 299.52 um. The compact's pin
order equals the base's, and the floorplan check holds the west and east
shapes to the base's DEF.

Power grid
~~~~~~~~~~

The grid is the block's (``flow/pdn.tcl``): Metal1 rails on every row,
TopMetal1 straps of 3.2 um at a pitch of 75.6 um up the die, which are the
block's supply pins, and Metal5 straps of 2 um across each SRAM's Metal4
supply pins, a VDD and VSS pair every 30 um, joined to TopMetal1. The
narrower die has 24 VDD and 25 VSS straps on TopMetal1 instead of 28 and 29. TopMetal2
stays free.

Clock tree
~~~~~~~~~~

The clock pins sit over the west logic column, so the tree's root is at the
front end and its leaves reach across the channels to the east column, about
1,700 um. The tree is the block's: leaves of at most eight sinks, and the
SRAM clock pins hung on an earlier point of the tree, aimed at 0.35 ns ahead
of the ``clk_core`` registers (SRAM timing). In the flow's tree of run 34 the
SRAM clock pins came 0.222 to 0.378 ns early at the slow corner, with
0.113 ns of register skew and at most 1.342 ns of insertion delay, within the
0.6 ns and 3.0 ns limits. The own check's figures on the routed layout are in
the README and the run record Compact floorplan.

Spare groups
~~~~~~~~~~~~

The spare groups are the block's (``flow/spares.tcl``): one in every 150 um
tile of the core that is a quarter or more free of macros and halos, which
here means every tile of the two logic columns and the two channels,
alternating logic and register groups; one beside each bank's read registers;
and one by each port group. The compact has 92 groups and 1,012 spare cells
(11,177 um2), against 89 groups and 979 cells in the base: the base's wide
macro blocks leave more tiles less than a quarter free.

Deeper-memory derivative
------------------------

``scan_integrator_w128`` serves a short-pulse mode with range cells of 1.5 m.
A target at 40 kn moves 20.6 m/s, 77 m or 51 range cells of 1.5 m in the
three scans of 1.25 s that the integrator spans at 48 rpm, beyond the block's
largest shift of 24, which covers 40 kn only for range cells of 3.2 m or more.
The derivative doubles the window to 128 range cells per age with the kit's
deeper two-port SRAM, ``RM_IHPSG13_2P_512x16_c2_bm_bist`` (512 words of 16
bits, 402.61 by 219.77 um, every signal pin on one long edge), and accepts
shifts of up to 56 range cells either way. That covers 40 kn for range cells
of 1.375 m or more, and 93 kn at 3.2 m. Sets of sixteen integer velocities
within 17 range cells a scan (51 in three scans), four of each residue
modulo 4, pass the enable check.

It is the 137.5 MHz block with ``CONTROL.FULL_ONLY`` (Metal-only revisions),
with the same ports, clocks, modes, 16 hypotheses, one cell every four
cycles and 13 cycles of latency, and it is held from the start to the ECO
revision's bars: 60 ps of hold uncertainty, 0.9 ns of maximum transition and
hold buffers within 8% of the cell area. It is a new all-layer block with
sources of its own, so that no file that a released layout reads changes.
Its RTL is the released RTL with the ``FULL_ONLY`` patch and then
``w128/rtl.patch`` applied to copies, with its own SRAM wrapper
(``w128/rtl/sram_2p_512x16.sv``). Its synthesis script, layout settings
(``w128/flow``), constraints (``constraints/w128``) and sign-off
configuration name the 512x16 and are its own. ``GRADE=w128`` builds it.

Changes to the function
~~~~~~~~~~~~~~~~~~~~~~~

The register map, AXI behaviour, beat order, static bank schedule, masks,
flags and counters stay as in the block. The window rules of Scan integrator
interface take the derivative's values from its section Deeper-memory
derivative.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Block
     - ``scan_integrator_w128``
   * - Window per age
     - 64 range cells, 16 rows of four
     - 128 range cells, 32 rows of four
   * - Largest shift, checked at enable
     - 24
     - 56
   * - Bank word, ages 1 and 3
     - ``{(x div 4) mod 16, d}``, 8 bits
     - ``{(x div 4) mod 32, d}``, 9 bits
   * - Bank word, age 2
     - ``{(x div 8) mod 8, x mod 2, d}``
     - ``{(x div 8) mod 16, x mod 2, d}``
   * - Rows that a cell at r reads
     - ``(r - 24) div 4`` to ``(r + 24) div 4``, at most 13
     - ``(r - 56) div 4`` to ``(r + 56) div 4``, at most 29
   * - Row slots per age in the history writer, tag bits
     - 16, position bits 18:4
     - 32, position bits 18:5
   * - Slot index, row span, beat row
     - 4 bits
     - 5 bits
   * - A cell's rows are complete when the next row to be written lies
     - 0 to 16 rows past each of them
     - 0 to 32 rows past each of them
   * - ``hist_ready`` is low while the next row lies more than
     - 15 rows past ``(rmin - 24) div 4``
     - 31 rows past ``(rmin - 56) div 4``
   * - ``SHIFT_LIMIT.EXTRA`` (0x024)
     - 0, unmapped
     - 32

A read's bank depends on its range modulo 8 alone, so the enable check
changes only in its range limit. The shift registers are 8 bits signed and
the target range 12 bits, which covers -56 to 1,079. Two unequal shifts of
an age differ by at most 112 range cells, less than the window of 128, so
they never meet on one word. The 19-bit window position wraps as before.

Window audit
~~~~~~~~~~~~

Every store, compare and slice that the history writer sizes by the window
doubles with it. A bound raised without its slices would read wrong: with
the completeness bound at 32 rows and the 4-bit row span kept, a cell at
range 400 that needs rows 86 to 114 has a span of 28, which reads as 12, so a
row left incomplete by a dropped beat 13 to 28 rows on would be read with
samples 32 rows old and no flag. The table gives every place in the released
RTL that holds 16 rows, 64 range cells, a shift of 24 or a width that follows
from them, and its value in the derivative or the reason it stays.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Changed: unit and signal
     - Block
     - Derivative
   * - ``cell_ingress``: ``range_low``, ``range_high``, ``first_row``
     - ``(r - 24) div 4``, ``(r + 24) div 4``, first row 0 below r = 24
     - 56 in place of 24; ``range_high`` stays 9 bits (at most 269)
   * - ``history_writer``: ``slot_tag``, ``slot_complete``
     - 16 slots, tags of position bits 18:4 (15 bits)
     - 32 slots, tags of bits 18:5 (14 bits)
   * - ``history_writer``: slot written and cleared, ``low_slot``
     - position bits 3:0
     - position bits 4:0
   * - ``history_writer``: ``reaches_window`` (``hist_ready``)
     - ``distance[18:4] == 1``, 16 to 31 rows
     - ``distance[18:5] == 1``, 32 to 63 rows
   * - ``history_writer``: ``window_holds``
     - both distances 16 or less
     - 32 or less
   * - ``history_writer``: ``row_span``
     - 4 bits, at most 12
     - 5 bits, at most 28
   * - ``history_writer``: ``low_tag``, ``wrapped_tag``
     - 15 bits
     - 14 bits
   * - ``history_writer``: ``slot_needed``, ``slot_current``, ``slot_ready``
     - 16 slots, 4-bit slot arithmetic
     - 32 slots, 5-bit arithmetic
   * - ``history_writer``: ``beat_row``
     - 4 bits
     - 5 bits
   * - ``history_writer``: write words
     - ``{beat_row, d}``; age 2 ``{beat_row[3:1], odd, d}``, 8 bits
     - ``{beat_row, d}``; age 2 ``{beat_row[4:1], odd, d}``, 9 bits
   * - ``read_scheduler``: read words
     - ``{target[5:2], d}``; age 2 ``{target[5:3], target[0], d}``
     - ``{target[6:2], d}``; age 2 ``{target[6:3], target[0], d}``
   * - ``read_scheduler``: ``step_range``
     - outside -24 to +24
     - outside -56 to +56
   * - ``read_scheduler``, ``window_buffers``, ``scan_integrator``: address buses, masked word
     - 8 bits
     - 9 bits
   * - SRAM wrapper
     - ``sram_2p_256x16``, 8-bit address register, BIST addresses 0
     - ``sram_2p_512x16``, 9 bits
   * - ``config_registers``: read decode
     - 0x024 unmapped
     - ``SHIFT_LIMIT`` reads 32

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kept: unit and signal
     - Reason
   * - ``hist_row`` and every 8-bit row number in ``cell_ingress``
     - A row within a dwell of 256 rows, not a window. The largest first row, 241, fits.
   * - 19-bit positions ``{dwell, row}`` and their wrap
     - 256 rows a dwell is a multiple of 32, so the slot is position bits 4:0 and the tag the rest.
   * - ``position_plus_one``, ``position_plus_two``, ``dropped_near``
     - Beat-order recovery on the expected row or the next, apart from the window.
   * - ``distance_cell``, ``cell_after_window``
     - The sign of a difference tells whether a cell lies after the writer, whatever the depth.
   * - ``odd_first`` and the age-2 bank ``{beat_row[0], half}``
     - The bank is (x div 2) mod 4; only the word gains a bit.
   * - ``last_row``, clamp at 255
     - The last row of a dwell.
   * - ``since_last``, ``previous_elapsed`` (4 bits)
     - Cell spacing in cycles, not rows.
   * - ``target`` (12 bits signed), ``slot_usable_1``
     - Covers -128 to 1,151, so every range from -56 to 1,079; the mask keeps ranges 0 to 1,023.
   * - Banks ``target[1:0]``, ``target[2:1]``; schedule check over range mod 8
     - A read's bank depends on its range modulo 8 alone.
   * - Shift registers and their copies (8 bits signed)
     - They hold -128 to 127.
   * - Flags, IRQ enables (5 bits)
     - ``SHIFT_RANGE`` is already bit 4.
   * - ``PERIOD``, latency, 16 hypotheses; crossbar ``slot_bank`` (2 bits)
     - Rate, latency and four banks an age stay.

``alignment_crossbar``, ``bit_synchronizer``, ``clock_gate``,
``core_control``, ``decay_integrate``, ``reset_synchronizer`` and
``track_select`` hold nothing sized by the window or the shift limit. The
largest shift appears three times in the derivative's RTL, in
``config_registers``, ``read_scheduler`` and ``cell_ingress``, and the three
must change together.

Largest-shift field
~~~~~~~~~~~~~~~~~~~

Software tells the parts apart by ``SHIFT_LIMIT`` at 0x024, whose bits 7:0
(``EXTRA``) give the largest shift less 24. The derivative reads 32. Every
released layout leaves 0x024 unmapped, and an unmapped address reads zero
with OKAY, so those layouts read 0, a largest shift of 24, which is what
they check. The field is a constant of the derivative's register file and
no register holds it.

History lead
~~~~~~~~~~~~

A cell needs rows up to ``(r + 56) div 4``, 14 rows past its own row, so
the history controller must lead the cells by 14 rows instead of 6, at the
start of every dwell too. The writer may run up to 31 rows past a cell's
first row, the cell needs 29, and the history controller keeps 3 rows, 768
clk_core cycles at H = 16, of slack, as in the block. At a dwell boundary the
oldest row that a cell at range 1,023 needs is row 241, so the next dwell's
row 16 can already be written. The integration notes give the lead to the
history controller.

SRAM timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x16's clock to ``B_DOUT`` at the slow corner is 6.25 to 6.67 ns over
its Liberty table, 1.3 ns more than the 256x16's. Its setup, hold, pulse
width, pin capacitances and clock transition limit equal the 256x16's, and
its read data changes no sooner than 2.29 ns after its clock at the fast
corner, so the read-data registers keep 2 ns of hold margin. Over the table's
load of 1 to 10 fF, the delay is 6.41 to 6.44 ns at a clock slew of 0.19 ns
and 6.44 to 6.47 ns at 0.35 ns, and about 6.51 ns at 0.5 ns. The read-data
path therefore sets the slew at the SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Read-data path, slow corner
     - ns
   * - Clock period
     - 7.27
   * - Setup uncertainty
     - -0.22
   * - Setup of the read-data register
     - -0.30
   * - SRAM clock to ``B_DOUT`` at 0.2 ns of clock slew, 6.43 x 1.05 derate
     - -6.75
   * - Left before the SRAM clock advance
     - 0.00
   * - At 0.5 ns of clock slew, 6.51 x 1.05
     - -0.08

The SRAM clock pins are driven to 0.2 ns of slew at the slow corner
(``SRAM_CLOCK_SLEW`` in ``w128/flow/config.mk``), as the base's already come
(0.198 ns), and the advance of the SRAM clock carries the path. The
advance is bounded from both sides.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bound
     - Value
   * - Below: the read-data path, with the wire from ``B_DOUT`` to its
       register (within 30 um, a few tens of picoseconds), the spread of the
       register leaves around the mean (up to 0.1 ns in the base) and a
       margin of 0.1 ns for extraction
     - about 0.3 ns
   * - Above: every path into an SRAM loses the advance. The base's worst
       setup path runs from the read scheduler's ``group_valid_1`` through
       the odd-read select and 2.28 ns of rebuffered wire to ``A_DIN`` of an
       age-2 bank, at +0.595 ns with 0.394 ns of advance
     - about 0.9 ns in the base's floorplan, less the longer wire here
   * - Planned
     - 0.35 ns early at the slow corner, within 0.1 ns

With 0.25 ns, the low end of the tolerance, the read-data path keeps about
0.15 ns after the wire and leaf spread. The clock tree check holds the
derivative to 0.35 +/- 0.1 ns and the released layouts to theirs.

The write-data path is budgeted at the derivative's distances in the
section Floorplan of the derivative. Should it fall short at placement with
a built tree, the odd-read select is registered from the stage-0 targets,
one cycle earlier, which keeps every cycle of the pipeline. The latency stays
13 cycles and no stage is added. Should placed timing with a built tree miss
the read-data path, the cause is recorded before any change to the pipeline.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is sized at RTL freeze from the routed cells at 52% utilization,
as the base's was (``w128/flow/config.mk``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - SRAMs, 12 x 402.61 x 219.77 um
     - 1,061,779 um2
   * - Standard cells without fill and spares, as the base counts them
     - 557,852 um2, routed at RTL freeze (run 37a), against the plan's
       estimate of 537,000 um2
   * - Core at 52%, twice as wide as high, whole rows and sites
     - 2,495.04 by 1,247.40 um (5,198 sites by 330 rows), 3,112,313 um2
   * - Die, with the base's margins of 10.08 um at the sides and 11.34 um at
       top and bottom
     - 2,515.20 by 1,270.08 um, 3,194,505 um2

The first routed layout of the frozen RTL (run record Deeper-memory
floorplan, run 37a) was placed on the core of the plan's estimate and held
21,000 um2 more cells than it, about what the 32-slot tags and completeness
bits add once scan and repair have taken their share. The die stays within
the 3,200,000 um2 of the limits with room for about 2,800 um2 more cells at
52%. The long side runs east-west, and the pins stay on the
base's edges: the west neighbor's ``cell_*`` and ``hist_*``, the east
neighbor's ``res_*`` and the north row of the register interface, clocks,
resets and test ports.

Arrangement
^^^^^^^^^^^

The data flow is the block's. The ``cell_*`` and ``hist_*`` pins enter the
front end: cell ingress, the read scheduler, the history writer, core
control and the configuration registers. The front end drives the write port
of every bank (27 nets each with the 9-bit address) and the read address and
enables of port B (11 nets), and the back end takes each bank's 16 bits of
read data from its register beside the pins to the crossbar, decay slots,
lane sums and compare tree, whose results leave on ``res_*``. Each SRAM thus
has 54 signal nets, and all of them leave its one pin edge.

The arrangement is the base's: three rows by age, two SRAMs flush with each
side edge of the core in every row, and the spine between them, where the
front end and the back end sit under the north pins. Age 3 lies on the south
edge with its pins up, ages 2 and 1 back to back with their pins down and up
and one row between them, so that every pin edge faces one of two channels.
At the outline above this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Extent (um)
     - Size (um)
   * - South channel, facing ages 3 and 2
     - y 231.11 to 521.64
     - 290.53
   * - North channel, facing age 1
     - y 964.96 to 1,258.74
     - 293.78
   * - Spine
     - x 815.30 to 1,699.90
     - 884.60
   * - SRAM blocks, two abutted SRAMs each
     - x 10.08 to 815.30 and 1,699.90 to 2,505.12
     - 805.22 each

Capacity is counted per direction at the flow's global routing adjustments
(``flow/routing_layers.tcl``), as for the compact: 3.21 horizontal tracks per
um of channel height and 2.81 vertical tracks per um of spine width. A mouth
is the cut where a channel opens into the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Cut
     - Capacity (tracks)
     - Demand (nets)
     - Ratio
   * - South channel, west mouth
     - 933
     - 216 + 91 ``hist_*``
     - 0.33
   * - South channel, east mouth
     - 933
     - 216 + 58 ``res_*``
     - 0.29
   * - North channel, west mouth
     - 943
     - 108 + 42 ``cell_*``
     - 0.16
   * - North channel, east mouth
     - 943
     - 108
     - 0.11
   * - Spine between the channels
     - 2,486
     - about 216, as in the base
     - 0.09

The base's tightest mouth, the south channel's west mouth, models at 0.28
(299 nets against 1,065 tracks). The derivative's is 0.33, so its channels
carry about a fifth more per track than the base's, which routed with no
overflow, and the spine has room to spare.

Three columns of four SRAMs by age between two logic columns, the compact's
arrangement, were also weighed. Four SRAM rows of 219.77 um leave channels of
about 178 um at 2:1, each facing six SRAMs (324 nets), a modelled ratio of
0.57 at a mouth against 0.36 in the compact, whose global route was already
17 and 19 tracks over. A squarer outline would widen the channels but
lengthen the tree and the spine's reach to the far columns. The rows by age
keep the base's channel heights within 15% and halve the modelled load of a
mouth against that arrangement, so they are placed first and judged at
placement and global route by the congestion map and by the two paths of SRAM
timing of the derivative (run record Deeper-memory floorplan). Run 38a
placed the columns on the outline of RTL freeze: its global route was 4 tracks
over against 1, and its write-data and read-data paths 0.5 and 0.1 ns worse
than with the rows, which are kept.

The write-data path grows with the spine. The front end sits in the spine,
and the far write port, ``A_DIN`` of bank 0 near the core's west edge, lies
about 790 um west of the spine's edge against 828 um in the base, but the
spine is 885 um wide against 475 um, so the path from the spine's centre is
about 200 um longer than the base's. At the base's rebuffered wire delay of
about 2 ns per mm that would take about 0.4 ns of the base's +0.595 ns, and
the advance of 0.35 ns within 0.1 ns would keep the rest. The odd-read select
is registered from the stage-0 targets only if placement with a built tree
shows the path short. It did not: the routed layouts give the write-data
path +1.9 to +2.6 ns and the read-data path about +0.26 ns (run record
Deeper-memory floorplan), so the read data binds and the odd-read select
stays as in the block.

Pins
^^^^

The pins keep the base's order, layers and pitches, and the base's rule
(``flow/pins.tcl``, which the derivative reads unchanged): ``cell_*`` on the
west edge centred on the north channel, ``hist_*`` on the west edge and
``res_*`` on the east edge centred on the south channel, on Metal3 at
1.68 um, and the north row on Metal2 at 1.92 um over the spine, the register
interface, then the two clocks at the core's centre, then the resets and test
ports. The floorplan and pin check (``check-floorplan-w128``) holds the placed
and the routed layouts to this.

Clock tree, power grid and spares
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree, grid and spare groups are the block's, from the scripts of
``flow/``, which read the SRAM's name from the derivative's settings. The
SRAM clock pins are hung on the tree 0.35 ns ahead of the registers at
0.2 ns of slew (SRAM timing of the derivative). The grid's TopMetal1 straps
are the block's supply pins and TopMetal2 stays free. A spare group stands
in every 150 um tile of the channels and spine, one beside each bank's read
registers and one by each port group.
