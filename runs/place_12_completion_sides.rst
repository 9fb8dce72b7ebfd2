Runs place_12 to place_14: completion queues by side
=====================================================

In release 1.1 the completion path and its sixteen port queues formed one
cluster that the placer put on one side, so half of the ports reached their
queues across the die. The target of release 1.2 is every port's queue in
its port's half of the core, which the floorplan check now tests
(``completion_queues``, with a bad twin that moves a register of port 00's
queue east). The ports' pins stand in ascending order down each edge, port
00 at the top of the west edge and 07 at its foot.

Placement regions
-----------------

The placer keeps every cell that is not in a region out of it, so two
regions over the halves of the core stopped it at once (``GPL-0303``, no
free rows left for the other cells). Narrow regions were used instead: a
strip 6 um wide along each of the west and east edges, holding the
registers of that side's queues and of the side's arbiters, push registers
and credit counters (904 a side). The script created them with
``odb::dbRegion_create``, ``dbBox_create`` and ``dbGroup_create`` before
global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - place_12
     - place_13
     - place_14
   * - RTL
     - release 1.1
     - completion path split by side
     - completion path split by side
   * - Regions
     - edge strips
     - none
     - edge strips
   * - Queue cells outside their half
     - 0 of 1,456
     - 726 of 1,456 (ports 00 to 07)
     - not checked (stopped)
   * - Standard cells after routing
     - 94,028 (91,474 in 1.1)
     - 92,150
     - stopped in global route
   * - Setup, hold
     - +6.5, +6.1 ps
     - +21.2, +4.8 ps
     - +18.6, +10.0 ps at the tree stage
   * - Port-register skew, slow / fast
     - 37.5 / 25.9 ps (limit 30)
     - see run signoff_06
     - not run

place_12 kept every queue in its half, but the side parts' logic stayed in
the cluster between the strips. It cost 2,554 cells, the worst setup path
became ``p14_cpl_ready`` to its queue (+6.5 ps, with hold buffers on the
input path), and the port registers' clock spread grew to 37.5 ps at the
slow corner, over the 30 ps bound. place_13 split the completion path into
a central part and a part for each side, which is proved cycle for cycle
equal to release 1.1 (``make rtl-equivalence``). Without regions the
placer moved the whole cluster east, the queues of ports 00 to 07 with it.
place_14 added the strips to the split RTL. Global routing then overflowed
by 934 tracks at the east strip (109% of what detailed routing can fill at
163 x 134 um), and the run stopped there.

Cause
-----

Each side part takes every bank's completion FIFO head and returns its pop
in the same cycle, the central queue's head goes to both sides and both
sides' credits come back to it, and all queues share ``CPL_LIMIT`` and the
tick. These broadcast nets bind the side parts into one cluster, wherever
their queues are held. A register on the bank heads towards each side
would cut the binding, but it adds a cycle to every bank completion, and
each bank must then show its next FIFO entry to keep one pop a cycle, a
change in the bank. That was not made in this release.

The release keeps the split RTL without regions (place_13). The floorplan
check reports ``completion_queues`` as a listed miss (the flow's floorplan
misses file), and the worst completion-port setup path is given in run
signoff_06.

Not checked: hold and port skew on place_14, and seeds other than the
flow's own.
