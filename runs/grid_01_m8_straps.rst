M8 straps across the macros
===========================

Fed at the bump feed points, the routed layout of run route_05 dropped
9.80% on VDD and 11.44% on VSS (run signoff_01). Its drop map shows where:
the worst points are the ways of bank 1's east column and bank 3's (VDD,
58 to 69 mV) and of bank 0's and bank 2's west column (VSS, 49 to 80 mV).
Each of these columns lies under a bump column of the other net only. The
ways under a bump column of their net dropped 6 to 9 mV, and no cell more
than 38 mV.

The M9 straps over such a column had no east-west path to the fed straps
beside it. The M8 straps of the grid generator's second pass stopped at
every macro's halo and broke at the stacks of the first pass, so the
straps over a column of two ways reached the rest of their net only
through the rows at its ends, 42 to 84 um away.

Fix
---

The M8 straps are now drawn by the grid script after the generator's pass
(plan, Power grid): one 0.15 um strap in the middle of every gap between
two rails, VSS and VDD in turn, across the macros too, joined to every M9
strap of its net by a row of seven V8 cuts at 0.114 um. It keeps 0.04 um
from the stack pads on the rails, and breaks over the macros where a stack
pad on an M4 stripe comes within that spacing. The payload RAM, under one
VSS strap, also gets stacks of four cuts.

.. code-block:: text

   M8 straps VDD: 61996 um, 251 gaps crossed unbroken
   M8 straps VSS: 59476 um, 234 gaps crossed unbroken
   M8 straps: 105 gaps taken by the other net, 21800 via arrays onto M9

The M9 straps are unchanged, so ``flow/bump_sources.py`` writes the same
180 feed points of each net from the new floorplan DEF.

Drop estimate (grid_01)
-----------------------

Each grid was drawn on the placed layout of route_05 and the drop found
with OpenROAD's ``analyze_power_grid``, as the plan's Power grid section
describes, with the instance power of signoff_01's power run (107.4 of
119.7 mW fall on instances of the placed layout). On route_05's routed
layout the same estimate read 9.80% and 11.44%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst
   * - Second generator pass (before)
     - 9.65%
     - 11.31%
     - ways under no bump column of the net
   * - M8 in every gap, payload stacks like the other macros
     - 2.74%
     - 2.48%
     - payload RAM 19.2 and 17.3 mV, ways up to 7.3 mV
   * - M8 in every other gap, seven-cut payload stacks
     - 2.23%
     - 1.73%
     - payload RAM 15.6 and 12.1 mV, ways up to 9.6 mV
   * - M8 in every gap, seven-cut payload stacks
     - 1.73%
     - 1.62%
     - payload RAM 12.1 and 11.4 mV
   * - M8 in every gap, four-cut payload stacks (in use)
     - 1.85%
     - 1.75%
     - payload RAM 12.9 and 12.2 mV, ways up to 7.3 mV

Seven-cut payload stacks put 0.72 um wide pads on M7, which breaks the
deck's M7.W.2 (at most 640 nm across M7) at 55 places. With
``set_layer_rc`` for M8 and M9 as well, the grid in use read 1.26% and
1.34%: that setting replaces the two layers' resistance per square in the
analysis, so the estimate leaves it out.

Before routing, the kit's deck was run on the whole die for M4 to M9 and V4
to V8, on a GDS of the supply wiring of the grid in use: no marker outside
the rules that stock blocks break too.

Routed trial (grid_02)
----------------------

The flow of this branch ran from the RTL to GDS (``make route``, six
threads, six minutes). The estimate on its own placed layout read 1.85%
and 1.75%. The sign-off checks below ran on a copy of the configuration
whose files point at this build.

.. code-block:: text

   route_drc 0
   PASS  power        3 of 3 items passed, 862 s
   FAIL  ir           2 of 3 items passed, 1162 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:ir: remove the row
   pass  drop/VDD     1.8817 % (at most 3), 13.2 mV at u_payload.u_macro (107.14, 112.224)
   pass  drop/VSS     1.7781 % (at most 3), 12.4 mV at u_payload.u_macro (107.14, 112.224)
   PASS  drc          3 of 3 items passed, 2056 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 65054 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  routing      6 of 6 items passed, 766 s

.. list-table::
   :header-rows: 1

   * - Figure
     - route_05 (signoff_01)
     - grid_02
   * - Static drop, VDD
     - 9.80%, 68.6 mV (a way of bank 1)
     - 1.88%, 13.2 mV (payload RAM)
   * - Static drop, VSS
     - 11.44%, 80.1 mV (a way of bank 2)
     - 1.78%, 12.4 mV (payload RAM)
   * - Worst way, worst cell
     - 80.1 mV, 38.3 mV
     - 7.4 mV, 8.6 mV
   * - Power at the workload
     - 119.7 mW
     - 121.0 mW
   * - Router DRC markers
     - 0
     - 0
   * - Setup and hold slack at the flow's estimate
     - +17.2 ps, +6.8 ps
     - +28.6 ps, +6.2 ps
   * - Global route, tracks over the reserve
     - 575 (the same flow on the earlier grid)
     - 584

The ``ir`` check failed only on the pending row, which is now removed.
The stock markers rose from 53,137 to 65,054, most of them M8.S.6 and
M8.W.2 at the new straps.

Not checked
-----------

- The full sign-off run was not repeated on this layout. Only ``power``,
  ``ir``, ``drc``, ``grid``, ``routing`` and ``lvs`` ran on it.
- The deck ran on 88 of 437 windows; the grid layers were checked on the
  whole die before routing only.
