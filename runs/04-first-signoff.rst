First sign-off of the routed layout
===================================

The routed layout of commit ``3a2a9e0`` was run through the logic, timing,
layout and deck groups of the sign-off command
(``--only logic,timing,layout,decks``); the testbench was not ready, so the
function group was left out.

Passed: size, structure, crossings, placement, equiv, grid, macros, antenna,
parasitics, electrical, corners, routing, rtl (180 of 15,125 compare points,
all in the products, rest on random cycles), constrained, clocks, sdc and lvs.

Failed:

* ``slack``: ``hold/func/slow_1p08V_125C: -7.12 ns, scan_in[7] to
  u_config_registers.write_data[19]/SCD``, the same at the other corners. The
  clk_cfg chains' ports were timed on clk_core under the two-cycle exception
  meant for the clk_core chains. Chains 6 and 7 now take clk_cfg budgets with
  no exception (commit ``d96226b``); ``--only slack,exceptions,clocks,
  electrical`` on the next layout passed all four, hold included.
* ``exceptions``: one multicycle was reported without a reason; it no longer
  appears with the rewritten exceptions.
* ``power`` and ``ir``: the workload run of the first testbench checked
  ``scan_out`` against zero, which the stitched netlist does not give. The
  bench no longer looks at the scan ports.
* ``drc``: 2,092 ``M2.b`` and 14 ``NW.b1`` markers on the seam where the age-1
  and age-2 SRAMs abutted. With one row between the back-to-back rows
  (commit ``4b44e77``) the next GDS passed ``drc`` (main rules; the extra rules
  are left out as at a release of over 10,000 cells).
