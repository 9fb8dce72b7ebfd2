Detailed routing and the finished layout
========================================

The cts_05 floorplan (no port regions, SLVT cells in repair) was taken
through detailed routing, filler cells, the final report and the GDS merge
(``make route``). Three rounds of fixes were needed, each found in the
router's DRC report, the parasitic extraction or the power grid check.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Found
     - Cause
     - Fix
   * - route_03a
     - 254 router DRC markers: 238 width-table and minimum-area faults at
       the south pins, 16 spacing faults and shorts on M4 where the two
       ways of a column meet; extraction stopped on four touching nets
     - South pins drawn upright, 0.072 um wide, a width that the M4 and M6
       width tables do not allow; the lower way's top pin reachable only by
       a wire touching the upper way, which abutted it
     - Ways of a column 0.576 um apart (12 M4 and 9 M6 tracks, pins stay on
       track); south pins 0.12 and 0.16 um wide
   * - route_03b
     - 180 markers, all at the south pins (right-way and minimum-area rules)
     - An upright pin on a horizontal layer gets wrong-way patches
     - South pins lie along their layer, 0.2 um long, at least width
   * - route_03c
     - 116 vias outside the die at the south pins, 2 spacing faults at the
       east edge on a constant net
     - Pins of least depth put the via enclosures past the die edge
     - South pins as deep as the layers' second width (0.12 um on M4,
       0.16 um on M6)
   * - route_03d
     - No router DRC marker. One tie cell drove 177 constant outputs across
       the whole die. A sign-off run of this layout found VDD in two pieces
       (the RAMs' VDD pins and the rails east of the ownership RAM cut off)
       and 32 scan enable pins over the slew limit at the slow corner.
     - The M8 straps' offset put each strap over the other net's via
       stacks, so pdngen cut them into floating pieces and removed them,
       and no VDD rail crosses the central band past the ownership RAM;
       placement's scan enable tree was not repaired after routing
     - A tie cell for each constant output in synthesis; M8 straps centred
       on their own rails (offset 0.54 um); the scan enable tree repaired
       again after global routing with a 20% slew margin

Result (route_03e)
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after routing (fill, decap and taps aside)
     - 100,557, of them 3,206 SLVT (3.2%)
   * - Global route
     - 552 tracks over the adjusted capacity, all on M6 over the ownership
       RAM and all on free tracks
   * - Router DRC markers
     - 0
   * - Setup WNS, slow corner, flow's extraction
     - +28.8 ps, TNS 0
   * - Hold WNS, fast corner, flow's extraction
     - +9.4 ps
   * - Synthesized and routed netlists against the RTL
     - equivalent (routed with scan_en held low, scan outputs left out)

The whole flow from synthesis to GDS takes about 13 minutes on 8 threads;
detailed routing itself about 40 seconds. A sign-off trial of this layout
found two more faults, mended in run route_05, whose full sign-off run is
recorded in ``runs/signoff_01.rst``.

Open
----

- The ownership RAM stands across most of the central band, so the band's
  east-west wires in its west half cross it on M6 alone, which is where the
  global route exceeds its 25% reserve. Moving both central RAMs out of the
  band (for example into the north row's centre gap) would free the band
  and was not tried.
- The completion path still lies at the east edge (run route_02).
