Run place_11: where the placement repair buffers come from
==========================================================

Release 1.0 ended routing with 105,039 standard cells, 8,553 of them named
``rebuffer*`` (0.99 mW at sign-off). This run traced them, tried placement
settings on release 1.0's netlist, and looked at the registers that the
layout picture shows far from their units. Each trial went through
placement, clock tree and global route; the chosen one was routed.

Cause
-----

Counts of ``rebuffer*`` cells by stage of release 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - What happened
   * - floorplan
     - 296
     - left from the floorplan stage's repair
   * - global placement
     - 9,593
     - two repair passes of the timing-driven placer, both kept
   * - placement repair (``flow/place_repair.tcl``)
     - 8,815
     - 2,286 removed, 1,306 added
   * - tree stage
     - 8,648
     - small changes
   * - global route
     - 8,553
     - small changes

The timing-driven placer repairs the netlist twice on its way and, with
``GPL_KEEP_OVERFLOW`` unset, keeps both passes; the first buffers a
placement that is still rough. Half of the cells after placement are driven
by another one, so most sit in chains and trees, on 3,926 nets. The largest
trees are ``scan_en`` (850 cells, 22,928 loads), the reset (206) and the
broadcast words of the egress and the ownership table's region bits (12 to
15 each). 7,693 cells sit in trees whose root keeps more than 50 ps of setup
at placement, but that does not make them removable: taking out every such
tree and repairing slew and load again left the placement at -107 ps, and
recovery took 18,131 threshold-voltage swaps for a net saving of 736 cells.

Fix and trials
--------------

.. list-table:: Trials on release 1.0's netlist, at global route
   :header-rows: 1

   * - Setting
     - Cells
     - Slack (ps)
     - Overflow (tracks)
   * - release 1.0
     - 102,844
     - 23.3
     - 313
   * - no placer repair kept
     - 103,756
     - 
     - 526
   * - placer repairs below 20% overflow kept
     - 101,060
     - 26.4
     - 278
   * - that, and no setup repair at placement
     - 100,816
     - 29.6
     - 296
   * - that, with ``-repair_tns 0`` at placement
     - 101,966
     - 26.4
     - 334
   * - repair gives spare slack back as smaller cells, alone
     - 103,626
     - 29.0
     - 371
   * - below 20% kept, and spare slack given back (place_11)
     - 100,858
     - 29.4
     - 312

Without the placer's repair, the placement repair met 4,714 failing
endpoints instead of 95 and swapped 27,882 cells to a lower threshold
voltage. Without setup repair at placement, a second placement seed missed
setup by 72.7 ps at the tree stage, so that repair stays. The chosen
setting (``GPL_KEEP_OVERFLOW`` = 0.2 and the repair setting in
``tools/place_scan_enable.tcl``) was routed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - place_11
   * - Standard cells
     - 105,039
     - 103,004
   * - ``rebuffer*`` cells
     - 8,553
     - 6,533
   * - Setup, slow corner (flow)
     - +24.8 ps
     - +36.4 ps
   * - Hold, fast corner (flow)
     - +14.5 ps
     - +14.9 ps
   * - SLVT share
     - 6.6%
     - 9.7%
   * - Power (sign-off power run)
     - 121.10 mW
     - 121.33 mW

Power did not fall: the repair cells drew 0.19 mW less, while that
placement's tree had 168 more buffers and its resized logic drew 0.28 mW
more. The tree's buffer count varied from 3,264 to 3,608 over these
placements, which we read as placement noise.

Registers far from their units
------------------------------

The completion queues of the west ports (00 to 07), not the east ones, sit
on the east side beside the completion path (``u_cpl_path``), so their
``cpl_data`` outputs and ``cpl_ready`` inputs cross the die. The completion
path and all sixteen queues act as one cluster, and the placer puts it on
one side: without timing weights, with four times the weights, and with the
port buffers added after placement, they land in the same places, and a
fence around the west queues alone moved the whole cluster west. Fences
around every queue at its own edge kept them there, but moved the
completion path into the central band and cost 1,500 to 1,900 cells, 3 to
5% more wire and 840 to 2,490 tracks of global-route overflow; the placer
treats every region as a fence, so no softer guide was available. Only on
a second placement seed, where ``p03_cpl_ready`` to port 3's queue missed
setup by 63.8 ps at the tree stage, did the fences pay in timing. We left
the floorplan as it is. A fix belongs in the RTL (the completion path's
per-port stages split by side), outside this release.

The ownership table's 256 broadcast flags and the banks' mode multiplexers
form one tight cluster whose place follows free room (north edge in release
1.0, elsewhere in other trials). The mode lookup keeps at least 93 ps, and
the cluster costs about 156 repair cells (96 in place_11). Nothing was
changed for it.

Not run here: the full sign-off and the project's own checks on this
layout (release 1.1 runs them, run signoff_05); only two placement seeds
were compared.

Outcome
-------

The setting went into the release candidate with the RAM gates, the wider
clock gates and the hold changes (run route_09: 90,064 cells against 91,474
without it, run route_08). In that placement the west port registers'
clock arrivals spread over 35.8 ps at the slow corner (``make port-skew``,
extracted), over the 30 ps bound, against 27.1 ps in route_08; a tighter
skew limit for the tree (10 ps) gave a worse tree stage (25.9 ps). The
setting was taken back for release 1.1, which meets the cell target
without it.
