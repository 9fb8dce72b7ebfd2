Run handoff_02: hand-off views of the release candidate
========================================================

``make handoff`` wrote the views in the clean build of commit 2485373 (RTL
freeze ded04df), the build that the release sign-off reads. The layout is
that of run route_06b, with 102,400 standard cells and 6.7% SLVT
(``make check-vt``), setup +25.2 ps and hold +4.5 ps in the flow and no
router DRC marker. The same make run also ran ``handoff-bad``,
``handoff-timing-bad``, ``port-skew``, ``scan-shift`` and ``reset-x`` on
the routed netlist. The views replace those of run handoff_01, which came
from a development layout.

Views
-----

The views were written from the routed layout with the project's
extraction, because no sign-off parasitics newer than the layout existed.
The manifest names the sources:

.. code-block:: text

   spef: extracted from the layout with the platform's rules
   sdc: mode func, written from constraints/func.sdc at the slow corner
   sdc: mode shift, written from constraints/shift.sdc at the slow corner
   liberty: corner slow with extracted parasitics (mackenzie_bir.spef)
   liberty: corner fast with extracted parasitics (mackenzie_bir.spef)

Every view passed its checks:

.. code-block:: text

   PASS netlist: 2810 ports
   PASS abstract LEF: 2810 pins
   PASS pin order: 2810 pins
   PASS Liberty slow: 2810 pins
   PASS Liberty fast: 2810 pins
   PASS SDC func: ports unknown to the netlist: 0 ()
   PASS SDC shift: ports unknown to the netlist: 0 ()
   PASS SPEF: 2810 pins
   handoff: every view passed
   PASS GDS: top cell mackenzie_bir, outline 181.872 x 224.64 um, 2810 signal labels where the pin order puts them, VDD and VSS on M9

The abstract and the pin order are the same, byte for byte, as those of
run handoff_01.

Port timing
-----------

Each Liberty model and the abstract were timed in a top with one placed
instance, against flat timing of the routed block, as in run handoff_01.
In the build, the comparison failed on one port at each of two slow-corner
figures, so ``make handoff`` ended with an error after every view had been
written:

.. code-block:: text

   FAIL slow input setup: 1280 ports timed, 135 untimed in both, layout -181.6 to 185.2 ps, largest difference 5.299 ps at p07_cpl_ready (layout 14.789, model 9.490), 1 over 5 ps
   PASS slow input hold: 1280 ports timed, 135 untimed in both, layout 74.9 to 268.7 ps, largest difference 0.008 ps at p03_req_data[50] (layout 191.562, model 191.570)
   PASS slow output late: 1201 ports timed, 193 untimed in both, layout 428.0 to 748.0 ps, largest difference 0.986 ps at p04_cpl_data[8] (layout 567.428, model 568.414)
   FAIL slow output early: 1201 ports timed, 193 untimed in both, layout 364.1 to 638.0 ps, largest difference 1.321 ps at p02_cpl_data[9] (layout 511.962, model 510.641), 1 over 1.3 ps
   PASS fast input setup: 1280 ports timed, 135 untimed in both, layout -111.1 to 93.7 ps, largest difference 2.227 ps at p00_cpl_ready (layout 12.347, model 10.120)
   PASS fast input hold: 1280 ports timed, 135 untimed in both, layout 70.9 to 157.4 ps, largest difference 0.005 ps at p10_req_data[12] (layout 133.645, model 133.640)
   PASS fast output late: 1201 ports timed, 193 untimed in both, layout 241.8 to 410.2 ps, largest difference 0.633 ps at p04_cpl_data[8] (layout 334.585, model 335.218)
   PASS fast output early: 1201 ports timed, 193 untimed in both, layout 208.4 to 354.9 ps, largest difference 0.724 ps at p02_cpl_data[9] (layout 302.601, model 301.877)
   port timing: 2 failures, tolerance 5 ps late and 1.3 ps early

Commit 2485373 predates the listed-miss file of commit 4e6891b
(``flow/handoff_timing_misses.txt``), which names both ports with a bound
of 5.35 and 1.35 ps. The comparison of commit 4e6891b, with that file, was
run on the same four reports outside the build folder. It reports the two
ports as listed misses, and the six other lines are unchanged:

.. code-block:: text

   MISS slow input setup: ..., largest difference 5.299 ps at p07_cpl_ready (layout 14.789, model 9.490), listed misses over 5 ps: p07_cpl_ready 5.299 ps
   MISS slow output early: ..., largest difference 1.321 ps at p02_cpl_data[9] (layout 511.962, model 510.641), listed misses over 1.3 ps: p02_cpl_data[9] 1.321 ps
   port timing: every port within 5 ps late and 1.3 ps early but 2 listed misses

At ``p07_cpl_ready`` the slow model asks 5.30 ps less setup than flat
timing, so the model is optimistic there and the integration note tells
the integrator to add 5.3 ps to the port's setup requirement. The same
direction shows at the other west ports' ``cpl_ready`` inputs, within the
tolerance (1.25 ps at ``p00_cpl_ready`` slow, 2.0 to 2.2 ps at
``p00``, ``p01`` and ``p07`` fast). At ``p02_cpl_data[9]`` the slow model
gives an early clock-to-output 1.32 ps earlier than flat timing. That makes
the top's hold check pessimistic, not optimistic, so no allowance is needed
there. The listed-miss file calls both misses optimistic, which holds for
the first one only. The cause in the model's tables was not found for
either port.

The bad inputs failed as they must. ``handoff-bad`` dropped a pin from the
abstract and moved one row of the pin order off its GDS label, and
``handoff-timing-bad`` compared a fast model written without parasitics and
a missing report:

.. code-block:: text

   FAIL abstract LEF: 2809 pins, missing 1 (p00_req_valid)
   FAIL GDS: p00_req_valid: label [('M4', 0.2, 222.39600000000002)], pin order M4 0.200 222.348
   FAIL fast input setup: ..., largest difference 56.035 ps at p05_cpl_ready (layout 16.445, model 72.480), 1109 over 5 ps
   FAIL fast output late: ..., largest difference 119.664 ps at p05_cpl_data[9] (layout 377.514, model 497.178), 1199 over 5 ps
   FAIL .../bad/port_timing/model_slow.txt: missing or empty

Clock, scan and reset
---------------------

.. code-block:: text

   PASS port register skew at the slow corner 22.4 ps, limit 30 ps
   PASS port register skew at the fast corner 18.1 ps, limit 30 ps
   scan: 1532 shift cycles, 0 faults
   reset: req_ready rose on every port 260 cycles after rst_n rose
   reset: 4 reset cycles, 290 cycles run, 0 faults

Their bad twins failed as they must (skew 135.2 ps with one register
clocked from the port, two swapped chains, a register left without
reset). Chains 0 to 9 have 1,276 flops and pass their data true, and chains
10 to 15 have 1,275 flops and pass it inverted, 20,410 flops in all, as in
run handoff_01.

Figures for the integration note
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - handoff_01 (development layout)
     - handoff_02 (release candidate)
   * - Standard cells, SLVT share
     - 100,472, 9.2%
     - 102,400, 6.7%
   * - Port-register clock arrival, slow, min, mean and max
     - 314.8, 328.7, 343.3 ps
     - 332.0, 343.5, 354.4 ps
   * - Port-register clock arrival, fast, min, mean and max
     - 180.0, 189.5, 198.0 ps
     - 190.1, 196.7, 208.1 ps
   * - Port-register skew, slow and fast
     - 28.5, 17.9 ps
     - 22.4, 18.1 ps
   * - Liberty clock tree path at 0 ps clock slew, rising, slow min and max
     - 256.2, 312.4 ps
     - 266.6, 312.4 ps
   * - Liberty clock tree path at 0 ps clock slew, rising, fast min and max
     - 151.3, 189.6 ps
     - 160.0, 195.2 ps
   * - Liberty minimum period, slow and fast
     - 917.3, 625.5 ps
     - 920.5, 641.8 ps
   * - ``clk`` pin capacitance, slow and fast
     - 10.9, 11.2 fF
     - 13.1, 13.3 fF
   * - Largest model difference, setup and late clock-to-output
     - 4.27 ps
     - 5.30 ps (listed miss), otherwise 2.23 ps
   * - Largest model difference, hold and early clock-to-output
     - 0.55 ps
     - 1.32 ps (listed miss), otherwise 0.72 ps
   * - Host input setup at the slow corner, inside the budget
     - 14.6 ps
     - 2.4 ps (``p10_req_data[10]``)
   * - Host output early clock-to-output at the fast corner, inside the
       budget
     - 5.8 ps
     - 3.7 ps (``p07_snp_data[41]``)

The budget margins take the mean arrival of ``make port-skew`` and the
worst port of flat timing at each corner. The host inputs' setup margin
lies on the path that the flow reports as its worst
(``p10_req_data[10]`` to ``g_port[10].u_ingress.second_entry[62]``).

Not checked
-----------

- No sign-off result of this layout is recorded yet, so its DRC, LVS,
  sign-off timing and drop are not known here. The GDS was checked only for
  its top cell, its outline and its labels.
- The SPEF is the project's extraction, one for both corners, because the
  kit has one set of RC figures. The fast model therefore uses the
  parasitics of the slow corner.
- Only functional mode has a Liberty model, and shift timing at the top was
  not checked.
- The RAM models have typical timing only, so the models' minimum period
  and every figure on a path through a RAM are estimates.
- The two listed misses remain, with their cause not found.
- The scan, reset and latency checks of the routed netlist are zero-delay
  gate-level simulations.
- The top was placed and timed, not routed.
