Global route at four banks
==========================

Global route of cts_01 (``make -f flow/flow.mk global-route``) stopped in
pin access, before any routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_owner.u_table.u_macro/rd_out[0] (fakeram7_256x34).
   195 pins have none (fakeram7_256x34/addr_in[0] W: 1, ...)
   [WARNING DRT-0074] No access point for PIN/ahb_haddr[11].

Both causes are in the floorplan, so neither the clock tree nor the routing
settings can mend them.

Causes
------

- The ownership RAM lies turned by 90 degrees (orientation R90, because the
  central band of 23 um is too low for it standing). Its pins are small M4
  squares on one edge, which then face down. M4 runs horizontally, so the
  router can reach them neither along M4 (the RAM's own obstruction) nor by
  a via from M5. Moving the RAM by 24 nm to put the pins on M5 tracks did
  not help.
- The 116 south pins are M4 and M6 rectangles 0.024 um (M4) or 0.032 um
  (M6) wide. The router reaches them only by a via from the vertical layer
  above, and that via does not fit on so narrow a pin.

Trial
-----

A trial build (``build/route/trial``, from the same netlist) changed the
floorplan in two places, outside the committed scripts:

- the core aspect went from 1.0 to 1.24 (``CORE_WIDTH_OVER_HEIGHT = 0.81``,
  core 177.55 x 220.32 um), and the RAMs stand in the central band once it
  is as tall as a RAM and its halo (49 um band, 46 um needed);
- the south pins are 0.072 um wide on both layers.

Pin access was then clean (no pin without an access point), and placement
and the tree improved as well, because the taller edges spread the ports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Square core (place_04, cts_01)
     - Trial, aspect 1.24
   * - WNS after placement, ideal clock (ps)
     - -8.1
     - +11.4
   * - WNS after the tree (ps)
     - -8.1
     - +0.5
   * - TNS after the tree (ps)
     - -62.2
     - 0.0
   * - Hold after the tree, fast corner (ps)
     - +10.0
     - +9.5
   * - Global route
     - stopped in pin access
     - overflow, 11,569 tracks

Global route of the trial still overflows, on the horizontal layers only:

.. code-block:: text

   Layer   Resource   Demand   Usage    Max H / Max V / Total
   M2       641029    182632   28.49%     4 / 0 / 2775
   M4       742693    350924   47.25%     4 / 0 / 3874
   M6       683437    321558   47.05%     3 / 0 / 4909
   3% of the die asks for more than detailed routing can fill, up to 114% near (161.9, 110.6) um

Of the 3,795 congested gcells in the report, 3,159 lie within 20 um of
the west or east edge, over the full height, and 549 beside the
ownership RAM (x 60 to 80 um). The edge strips carry every port's buses
horizontally into the core on M4 and M6, next to the 1,344 pins of each
edge, and the port regions pack the port registers at 40% density right
there. Vertical layers stay under 1 of overflow.

Open
----

- The floorplan fixes above belong in the floorplan and pin scripts. They
  were tried only in the trial build and are not in the committed scripts.
- The edge overflow needs a floorplan answer too: wider or split port
  regions, so that the horizontal buses spread over more rows, or a port
  order that keeps each port's channels nearer the bank rows that use them.
  The global-route layer reserve (0.25 on every layer from the platform)
  was not changed.
- Detailed routing, antenna repair, fill and the GDS merge have not run, so
  there is no DRC count and no ``build/flow/6_final.def`` or
  ``6_final.gds`` yet.
