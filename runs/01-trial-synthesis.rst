Trial synthesis and the hypothesis count
========================================

The RTL of commit ``e59a365`` was synthesized at the slow corner for
``HYPOTHESES`` of 12, 16 and 20, each the full-size design with its 12 SRAMs
(``make synth synth-trials``).

.. list-table::
   :header-rows: 1

   * - H
     - All cells
     - Without buffers and ties
     - Registers
     - Cell area (um2)
   * - 12
     - 22,985
     - 22,170
     - 3,877
     - 366,920
   * - 16
     - 24,455
     - 23,538
     - 4,288
     - 397,202
   * - 20
     - 26,249
     - 25,218
     - 4,711
     - 431,725

Scan, the clock trees and repair add 15 to 25% on this kit, which puts H = 16
at 28,000 to 30,600 placed cells and H = 20 at 30,200 to 32,800. The schedule
check (``tests/schedule/check_schedule.py``) finds no set of 20 evenly spaced
rounded shifts that spans more than 11.5 range cells per scan, so H = 20
cannot cover the velocity range and is ruled out. H = 12 reaches only about
30 kn with evenly spaced velocities. H = 16 is therefore kept. The routed
design of run 03 holds 30,906 cells, which confirms the estimate.

The worst synthesized paths, with ideal clocks and wires by fan-out, were the
16 by 8 products (about 30 gate levels) and the west inputs into
``hist_ready`` (20 to 26 levels after the 2.9 ns input budget). The second
was removed from the inputs in commit ``0b88754``: both outcomes of the next
beat are judged from registers, and the inputs only select.
