Runs
====

Each row is one run of the flow or of the sign-off command on the full-size
design at HYPOTHESES = 16. Slack is at the slow corner in mode func unless
marked. Flow figures come from the router's own reports; sign-off figures
from the sign-off command's report. A record of each run that decided
something is listed under the table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 8 12 10 8 14

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Global-route overflow
     - DRC markers
     - Cell area (um2)
   * - 01 trial synthesis
     - ``e59a365``
     - synthesis
     - -0.77 (ideal, before repair)
     - 
     - 
     - 
     - 
     - 397,202
   * - 02 first placement
     - ``0b88754``
     - detailed placement
     - +1.204 (ideal clocks)
     - 0
     - 
     - 18 tracks (trial route)
     - 
     - about 524,000
   * - 03 clock trees and routing
     - ``3a2a9e0``
     - GDS
     - +1.066 (fast +2.878)
     - 0
     - +0.188 (fast +0.056)
     - 1 edge, 1 track
     - 0 (router)
     - 513,942
   * - 04 first sign-off
     - ``3a2a9e0``
     - sign-off, no bench
     - hold -7.12 on scan_in[7]
     - 
     - -7.12
     - 
     - 2,092 M2.b, 14 NW.b1
     - 513,942
   * - 05 whole sign-off, first outline
     - ``24c20ca``
     - sign-off, all groups
     - +0.913
     - 0
     - +0.011
     - 1 edge, 1 track
     - 0
     - 513,410
   * - 06 whole sign-off at RTL freeze
     - ``78a4f9a``
     - sign-off, all groups
     - +0.829 (fast +2.861)
     - 0
     - +0.181 (fast +0.067; shift fast +0.058)
     - 1 edge, 1 track
     - 0
     - 522,770

   * - 07 ECO and both sign-offs
     - ``a2ea197``
     - ECO routed, sign-off of both revisions
     - +0.917 (ECO), +0.829 (base)
     - 0
     - +0.055 (ECO, 60 ps), +0.058 (base)
     - 
     - 0
     - 523,175 (ECO)

Records:

* 01-trial-synthesis.rst: Trial synthesis and the hypothesis count
* 02-first-placement.rst: First placement
* 03-clock-tree-and-route.rst: Clock trees, routing and GDS
* 04-first-signoff.rst: First sign-off of the routed layout
* 05-whole-signoff.rst: Whole sign-off runs
* 06-eco.rst: ECO revision
