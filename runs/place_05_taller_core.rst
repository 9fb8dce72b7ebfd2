Placement on the taller core
============================

Global route of the clock-tree database (run route_01) stopped in pin access
on two floorplan faults: the ownership RAM, turned by 90 degrees to fit the
23 um central band, had its M4 pins facing down (79 pins without access),
and the south pins were 0.024 and 0.032 um wide, too narrow for a via from
the layer above (116 pins). A trial build with a taller core and wider south
pins had clean pin access (run trial_01).

Changes
-------

- Core height 1.24 times the width (``CORE_WIDTH_OVER_HEIGHT`` = 0.81),
  within the specification's 1.0 to 1.25. The west and east edges, which
  carry 1,344 pins each, grow from 199 to 220 um, and the central band holds
  both RAMs standing.
- The floorplan script no longer turns the central RAMs; it stops with an
  error if the band is too low for them.
- South pins 0.072 um wide on M4 and M6.
- The RTL now includes the all-poisoned-set fix (synthesis 77,514 cells).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_04
     - place_05
   * - Core (um)
     - 196.99 x 198.72
     - 177.55 x 220.32
   * - Utilization at the floorplan
     - 0.663
     - 0.655
   * - Cells after placement
     - 87,745
     - 88,349
   * - WNS, slow corner (ps)
     - -8.1
     - -3.7
   * - TNS (ps)
     - -18.0
     - -11.8
   * - Hold, fast corner, ideal clocks (ps)
     - -5.9
     - -6.1

.. code-block:: text

   g_bank[3].u_bank.u_replay.depend_q[3][2]   -3.67
   g_bank[0].u_bank.cand_addr_q[25]           -2.36
   g_bank[2].u_bank.cand_addr_q[1]            -2.19

The failing endpoints are the S5 victim choice into the candidate address and
the replay dependence, inside the banks; no long wire is on them. The
floorplan check passes. The clock tree and global route have not been run on
this floorplan yet; the trial's global route overflowed by 11,569 tracks on
M2, M4 and M6, mostly within 20 um of the west and east edges.
