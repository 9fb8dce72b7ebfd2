Hand-off views and their port timing
====================================

``make handoff`` ran on the routed layout in the working build folder
(``build/flow/6_final.def``, with the SPEF that the project's extraction
had made from it in ``build/checks``), followed by ``make handoff-bad``,
``make handoff-timing-bad``, ``make port-skew``, ``make check-vt`` and
``make scan-shift`` on its routed netlist, all with two threads. This is a
development layout, not the route_05 layout of run signoff_01: it has
100,472 standard cells with 9.2% SLVT (``make check-vt``), against 101,864
and 11.3%. The flow's layout stages were not run. The whole hand-off took
2 minutes 20 seconds.

Views
-----

The abstract as the writer leaves it blocks every layer in use over the
whole outline, M9 and the six Vt implant layers included, so the M9 supply
pins sat under an obstruction of their own layer. The obstructions are now
the outline on M1 to M8 alone. M8 stays blocked because it carries the
block's own straps. The SDC is now written for both modes, each in a
session of its own with the extracted parasitics, so that the register that
stands for the mean clock arrival is the one that the sign-off run reads.
Before, only the functional SDC was written, from placement-estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - Before (commit 6338d6e)
     - After
   * - Abstract obstructions
     - M1 to M9 and the Vt implants, over the outline
     - M1 to M8, over the outline
   * - SDC
     - functional mode only, placement-estimated parasitics
     - ``func`` and ``shift``, extracted parasitics
   * - Checks
     - pin names of LEF, Liberty, SPEF and pin order against the netlist
     - the same, both SDCs, the GDS against the abstract and the pin order,
       and port timing of each Liberty in a top against flat timing

Port timing check
-----------------

Each corner's Liberty and the abstract are read into a top that passes
every port through one instance of the block, placed FIRM with 10.8 um of
margin. The top session also checks the abstract (signal pins on M4 and M6
only, ``VDD`` and ``VSS`` on M9, the outline blocked on M1 to M8 and open on
M9) and that every row of the pin order sits on its pin. Every port is then
timed against the clock port's own edge with zero port delays and no clock
uncertainty, in the top and in flat timing of the routed block with the
SPEF and the SDC that the Liberty was written from. Each port gives four
figures: setup and hold for inputs, the late and early clock-to-output for
outputs.

Two settings of the top were found by the first comparisons. Under an ideal
clock the timer takes the model's own clock tree off every arc, which put
the model 250 to 350 ps away from flat timing, so the top propagates its
clock. Without derates the model's clock-to-output came out 5% short (32.7
ps at ``scan_out[11]``, slow corner) and its early clock-to-output 5% long,
while setup and hold agreed: the Liberty's delay arcs carry no on-chip
variation, and its check arcs carry the block's own. The top therefore
applies the block's 5% cell derates, which reach delay arcs and not checks.

A fast model written from the SDC with its ``set_driving_cell`` lines left
in was the same file as the one written without them, apart from its first
line. The writer of this place-and-route tool leaves the port drivers out
either way. The views are still written from the SDC without them.

Tolerance
---------

A model error passes straight into the top's slack at that port. We let it
take at most a sixth of the clock uncertainty that the block's timing
carries for the check that the figure feeds: 5 ps of the 30 ps setup
uncertainty for setup and the late clock-to-output, and 1.3 ps of the 8 ps
hold uncertainty for hold and the early clock-to-output. Both lie far below
the faults that the check is there to find. A model written without the
parasitics missed by up to 96 ps (below), a missing derate by 17 to 33 ps,
and a fast model with the slow corner's clock-to-output, the fault of a
session with both corners loaded, would miss by 142 ps or more (the two
corners' flat figures of every output).
The figures that the model may legitimately miss by are a few tenths of a
picosecond from the interpolation of the output load (5 fF lies between the
tables' first two load points) and the rounding of values to 0.01 ps, and a
few picoseconds where flat timing carries the worst slew of a path that the
model characterizes on its own.

Results
-------

.. code-block:: text

   PASS slow input setup: 1280 ports timed, 135 untimed in both, layout -160.7 to 198.4 ps, largest difference 4.271 ps at p12_cpl_ready (layout 29.121, model 24.850)
   PASS slow input hold: 1280 ports timed, 135 untimed in both, layout 84.3 to 252.0 ps, largest difference 0.033 ps at p12_req_data[26] (layout 204.877, model 204.910)
   PASS slow output late: 1201 ports timed, 193 untimed in both, layout 407.0 to 700.1 ps, largest difference 0.867 ps at scan_out[6] (layout 642.755, model 643.622)
   PASS slow output early: 1201 ports timed, 193 untimed in both, layout 346.4 to 605.4 ps, largest difference 0.550 ps at p11_cpl_valid (layout 494.725, model 494.175)
   PASS fast input setup: 1280 ports timed, 135 untimed in both, layout -103.2 to 98.3 ps, largest difference 0.748 ps at p10_req_data[47] (layout -3.608, model -2.860)
   PASS fast input hold: 1280 ports timed, 135 untimed in both, layout 72.4 to 148.5 ps, largest difference 0.021 ps at p12_req_data[26] (layout 128.739, model 128.760)
   PASS fast output late: 1201 ports timed, 193 untimed in both, layout 236.1 to 380.2 ps, largest difference 0.365 ps at p09_cpl_data[1] (layout 350.041, model 350.406)
   PASS fast output early: 1201 ports timed, 193 untimed in both, layout 203.3 to 328.3 ps, largest difference 0.294 ps at p11_cpl_valid (layout 289.701, model 289.407)
   port timing: every port within 5 ps late and 1.3 ps early
   PASS GDS: top cell mackenzie_bir, outline 181.872 x 224.64 um, 2810 signal labels where the pin order puts them, VDD and VSS on M9

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, largest difference
     - Fast, largest difference
     - Tolerance
   * - Input setup
     - 4.27 ps (``p12_cpl_ready``)
     - 0.75 ps
     - 5 ps
   * - Input hold
     - 0.03 ps
     - 0.02 ps
     - 1.3 ps
   * - Late clock-to-output
     - 0.87 ps
     - 0.37 ps
     - 5 ps
   * - Early clock-to-output
     - 0.55 ps
     - 0.29 ps
     - 1.3 ps

The one large difference is the falling setup of ``p12_cpl_ready`` at the
slow corner, where the model gives 24.85 ps, the value of the rising edge,
and flat timing 29.12 ps through a chain of full adders with 65 ps slews.
The model is optimistic there by 4.3 ps, within the tolerance but close to
it. Three other slow-corner setup figures differ by 1.0 to 1.2 ps, and every
other figure agrees within 0.9 ps. The untimed ports are the same in both:
the unread inputs and ``scan_en`` (135), and the constant outputs (193).

The bad inputs failed as they must. ``handoff-timing-bad`` writes the fast
model without parasitics and compares it:

.. code-block:: text

   FAIL fast input setup: 1280 ports timed, 135 untimed in both, layout -103.2 to 98.3 ps, largest difference 45.467 ps at scan_in[4] (layout -75.977, model -30.510), 1238 over 5 ps
   FAIL fast output late: 1201 ports timed, 193 untimed in both, layout 236.1 to 380.2 ps, largest difference 95.684 ps at p11_cpl_data[10] (layout 293.805, model 389.489), 1200 over 5 ps
   FAIL .../bad/port_timing/model_slow.txt: missing or empty

``handoff-bad`` drops a pin from the abstract and moves one pin of the order
off its GDS label:

.. code-block:: text

   FAIL abstract LEF: 2809 pins, missing 1 (p00_req_valid)
   FAIL GDS: p00_req_valid: label [('M4', 0.2, 222.39600000000002)], pin order M4 0.200 222.348

Figures for the integration note
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Port-register clock arrival, min, mean and max (``make port-skew``)
     - 314.8, 328.7, 343.3 ps
     - 180.0, 189.5, 198.0 ps
   * - Port-register skew
     - 28.5 ps (passes 30)
     - 17.9 ps
   * - Liberty clock tree path at 0 ps clock slew, rising, min and max
     - 256.2, 312.4 ps
     - 151.3, 189.6 ps
   * - Liberty minimum period
     - 917.3 ps
     - 625.5 ps

The scan check on the routed netlist shifted all 16 chains: chains 0 to 9
have 1,276 flops and pass their data true, chains 10 to 15 have 1,275 flops
and pass it inverted, 20,410 flops in all.

Not checked
-----------

- The GDS was copied from the flow and checked only for its top cell, its
  outline and its labels. DRC and LVS of this layout were not run, and the
  last sign-off run (signoff_01) was of the route_05 layout.
- The SPEF is the one extracted here with the platform's rules, one for both
  corners. No sign-off run of this layout exists, so its parasitics are not
  in the hand-off.
- Only functional mode has a Liberty model. ``scan_en`` has no arc in it,
  and shift-mode timing at the top was not checked.
- The three RAM models have typical timing only, so every model figure on a
  path through a RAM is an estimate at both corners.
- The top was placed and timed, not routed, so the top's access to the pins
  was not tried.
