Port regions and global route
=============================

Global route of the place_05 floorplan (runs scan_02, cts_02, route_02)
overflowed as the trial before it had, by 11,080 tracks on M2, M4 and M6.
The congestion report put the overflow in two vertical columns, at x = 16
to 20 um and 162 to 166 um, which are the inner edges of the port regions.

Cause
-----

Cell density by 2 um column after the tree (cts_02), as a share of the
column's area:

.. list-table::
   :header-rows: 1

   * - x (um)
     - port registers
     - other cells
   * - 6 to 16
     - 0.39 to 0.64
     - 0.01
   * - 16 to 18
     - 0.76
     - 0.02
   * - 18 to 30
     - 0
     - 0.52 to 0.97
   * - 30 to 40 (bank rows, central band)
     - 0
     - 0.18

The regions held the port registers only, and the placer kept every other
cell out of them. Of the cells in the column beside the west regions, about
7,000 of 11,000 connect only to port registers, port pins or other unnamed
cells: the port logic, which flat synthesis leaves without a name. It was
packed into a 12 um column at up to 97%, and every port bus crossed it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Port placement
     - Placed WNS (ps)
     - WNS after the tree (ps)
     - TNS after the tree (ps)
     - Global-route overflow (tracks)
   * - cts_02
     - registers fenced, 40% density
     - -3.7
     - -6.0
     - -49.9
     - 11,080 (edge columns)
   * - cts_03
     - no regions
     - -41.6
     - -25.2
     - -1,296
     - 532 (beside the ownership RAM)
   * - cts_04
     - registers and logic fenced (logic found by connection), 40%
     - -51.8
     - -72.8
     - -20,037
     - 4,860 (beside the regions and the central RAMs)
   * - cts_05
     - no regions, 2 um more keep-out at the central RAMs' pin edges,
       SLVT cells allowed in repair, setup margin 10 ps
     - +31.0
     - +1.7
     - 0
     - 496 over the adjusted capacity, all on free tracks

- Without regions the placer put the whole completion path (``u_cpl_path``)
  and the west ports' completion queues near the east edge, and the input
  ``p00_cpl_ready`` then crossed the die to a clock gate (-25 ps). The bank
  paths (S5 victim choice, replay dependence) lost about 20 ps.
- Fencing the port logic took about 24 of the 30 um strips at 40% density,
  so the banks' overflow logic crowded the 6 um left beside the macros, and
  the bank paths lost 65 ps.
- cts_05 keeps the placer free and closes the bank paths with SLVT cells:
  11,218 of 97,551 cells (11.5%, limit 25%) after the tree. Global route
  then meets the adjusted capacity everywhere but on M6 over the ownership
  RAM (x 64 to 80 um, y 80 to 150 um), where the RAM blocks M2 to M4 across
  most of the central band's height. Every gcell there still has free
  tracks; the 25% reserve of the platform is what is exceeded.

Open
----

- The ownership RAM stands across most of the central band, so east-west
  wires in the band's west half cross it on M6 alone. Moving both central
  RAMs out of the band (for example into the north row's centre gap) would
  free the band, and was not tried.
- The completion path still lies at the east edge.
