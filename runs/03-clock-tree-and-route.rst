Clock trees, routing and GDS
============================

The flow was carried from placement to GDS on the netlist of commit
``3a2a9e0`` (``make flow-final``, 6 threads, about 1.5 minutes).

Scan chains are stitched by location after the first global placement: six
clk_core chains of 550 or 551 flops and two clk_cfg chains of 493 and 494.

The first early SRAM clock branch put each SRAM's clock driver beside the
SRAM, so up to 400 um of wire hung on trunk nets of the tree. Register skew
rose from 0.078 to 0.216 ns and the SRAM offset spread from 0.127 to 0.438 ns.
Putting the driver at the tap net's nearest pin, so that the tree gains only
one input pin, brought the skew back to 0.093 ns and the offset to 0.212 to
0.402 ns. A choice of driver size for each SRAM then gave 0.28 to 0.37 ns.

clk_cfg came out of the tree 0.28 to 0.38 ns earlier than clk_core. One
buf_2 at its root overshot by 0.37 ns, so each step now tries four sizes and
keeps the best, which left 0.024 ns.

Global route with the Metal2 adjustment at 0.65 left 19 edges over the reduced
capacity, all where the channels meet the spine, in the column of a
TopMetal1 strap. A Metal2 adjustment of 0.5 left 2 (1 after antenna repair),
each by one track with free real tracks. Moving the strap (15 edges) or
widening the spine-side halo (14) did worse and was not kept.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - After the tree
     - Global route
     - Final
   * - Setup WNS slow / fast (ns)
     - +1.191 / +2.827
     - +1.018 / +2.780
     - +1.066 / +2.878
   * - Hold WNS slow / fast (ns)
     - +0.260 / +0.100
     - +0.241 / +0.101
     - +0.188 / +0.056
   * - Skew with SRAM clock pins, slow (ns)
     - 0.446
     - 0.513
     - 0.505
   * - Insertion delay, slow (ns)
     - 1.151
     - 1.160
     - 1.107
   * - Hold buffers
     - 137
     - 161
     - 161 (0.43% of cell area)
   * - Cells without fill
     - 30,677
     - 30,871
     - 30,906

Detailed route ended with no violation from its fifth pass on. Antenna repair
fixed 110 nets with 82 jumpers and 36 diodes.
