Run handoff_04: port timing of the views with driven inputs
===========================================================

The port-timing check of the hand-off views compared each corner's Liberty
model with flat timing of the routed block with every port driven at zero
slew. The functional constraints drive every input, ``clk`` among them,
with ``BUFx4_ASAP7_75t_R``. The check now drives the inputs as those
constraints do, in flat timing and in the top that holds the model. The
layout is release 1.1's, built in a clean build folder from commit 634c3b4
(91,474 cells, 7,715 SLVT, setup +23.2 ps and hold +6.9 ps in the flow, no
router DRC marker), with the project's own extraction. ``make handoff``,
``make handoff-bad`` and ``make handoff-timing-bad`` ran with four threads.

Change
------

- ``flow/handoff_timing.tcl`` takes the ``set_driving_cell`` and
  ``set_input_transition`` lines of the functional SDC (``DRIVE_SDC``) and
  applies them on both sides. The top reads the corner's cell libraries for
  the driving cell. Each report names its drive in its first line.
- ``flow/handoff_compare.tcl`` fails a pair of reports whose drives differ,
  or a report that names none. A line of the misses file may name a port
  group with ``*``, and a listed miss is reported as a count and its worst
  port.
- The model SDC leaves out ``set_input_transition`` as well as
  ``set_driving_cell``, so the views leave every port driver to the
  integrator.
- ``handoff-timing-bad`` also compares a model report whose drive was
  changed to none, and must see it fail.

Cause of the new misses
-----------------------

Each model input carries its port net, wire included, as one pin
capacitance. The driver in the top sees that lumped load, where flat timing
sees the net's resistance, and the model's tables add the port wire's delay
from the pin once more. At the slow corner:

.. code-block:: text

   flat   p02_ack_data[7] (in)   22.979 fF  slew  81.398  delay 21.530  fall
          rebuffer3714/A                     slew 117.992  delay 27.698
   model  p02_ack_data[7] (in)   22.979 fF  slew  68.969  delay 35.408  fall
   flat   clk (in)                9.879 fF  slew  50.122  delay 15.090
   model  clk (in)                9.879 fF  slew  44.924  delay 19.234

The clock arrives about 4 ps late in the top, which makes every early
clock-to-output optimistic. Data at a port with a long port net arrives
late, which makes its hold figure optimistic and its setup figure
pessimistic. The hold optimism follows the pin capacitance (correlation
0.95 slow, 0.97 fast). No port below 9 fF is over the tolerance, and every
port above 15 fF is. Of the 150 slow ports, 111 are host request data and
33 acknowledge data. The cause
lies in the Liberty form, which holds no net, so the misses are listed in
``flow/handoff_timing_misses.txt`` by port group with their bounds, and
the fix would be buffers at those pins.

Each part was measured alone. With the data inputs driven and ``clk``
not, 273 slow and 227 fast hold figures were over 1.3 ps (worst 14.38 and
8.16 ps). With only ``clk`` driven, every early clock-to-output was over
1.3 ps (3.81 and 3.31 ps) and one slow setup figure over 5 ps
(``p08_cpl_ready``, 5.47 ps).

Results
-------

Ports over the tolerance (5 ps late, 1.3 ps early) and the largest
optimism, before (zero slew, the previous check) and after (the SDC's
drive):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Input setup
     - 0, 1.67 ps
     - 0, 4.13 ps (``p12_snp_ready``)
     - 0, 0.59 ps
     - 0, 3.41 ps (``p11_cpl_ready``)
   * - Input hold
     - 0, 0.005 ps
     - 150, 12.07 ps (``p02_ack_data[7]``)
     - 0, 0.005 ps
     - 111, 5.80 ps (``p04_ack_data[4]``)
   * - Late clock-to-output
     - 0, 0.84 ps
     - 0, none optimistic
     - 0, 1.00 ps
     - 0, none optimistic
   * - Early clock-to-output
     - 0, 0.11 ps
     - 1201, 3.81 ps (``p00_snp_data[20]``)
     - 0, 0.39 ps
     - 1201, 3.31 ps (``p13_cpl_valid``)

The zero-slew figures match those that the integration note gives from
run signoff_05 (1.67, 1.00 and 0.39 ps of optimism, 1.30 ps of
pessimism). Every port over the
tolerance is now a listed miss, so ``make handoff`` passes:

.. code-block:: text

   MISS slow input hold: 1280 ports timed, 135 untimed in both, ..., listed misses over 1.3 ps: 150, the largest 12.067 ps at p02_ack_data[7]
   MISS slow output early: 1201 ports timed, 193 untimed in both, ..., listed misses over 1.3 ps: 1201, the largest 3.810 ps at p00_snp_data[20]
   MISS fast input hold: 1280 ports timed, 135 untimed in both, ..., listed misses over 1.3 ps: 111, the largest 5.804 ps at p04_ack_data[4]
   MISS fast output early: 1201 ports timed, 193 untimed in both, ..., listed misses over 1.3 ps: 1201, the largest 3.305 ps at p13_cpl_valid
   port timing: every port within 5 ps late and 1.3 ps early of optimism, 30 and 8 ps of pessimism, but 2663 listed misses

The largest pessimism is 8.65 ps (slow setup at ``p02_ack_data[7]``),
within the 30 ps allowed. The bad inputs failed as they must:

.. code-block:: text

   FAIL abstract LEF: 2809 pins, missing 1 (p00_req_valid)
   FAIL GDS: p00_req_valid: label [('M4', 0.2, 222.39600000000002)], pin order M4 0.200 222.348
   FAIL fast output late: ..., largest difference 80.215 ps at p13_cpl_data[10] (layout 388.673, model 468.888), ...
   FAIL .../bad/port_timing/model_slow.txt: missing or empty
   FAIL fast: the ports are driven by 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]' in flat timing and by 'none' in the top

One corner a session
--------------------

Each model is written in a session that reads one corner's libraries. The
fast session read the 15 FF cell libraries and the three typical RAM
models, and the slow one no FF library. For comparison, a fast model was
written in one session with both corners loaded and the fast corner named
to the writer. Its clock-to-output equalled the released one
(``scan_out[11]`` late 368.647 ps and early 322.249 ps in both, against
686.157 and 591.542 ps in the slow model), so the script was left as it
was. A fast model written with the driving cells in its SDC was the same
file as the released one apart from its first line, as in run handoff_01,
so no port driver reached the arcs with this writer.

Setup tables and slew
---------------------

With an ideal edge at the inputs instead of the driving cell, hold agreed
within 0.1 ps at 40 ps, but setup was up to 3.97 ps optimistic at 40 ps
and 7.92 ps at 80 ps (``p04_ack_data[5]``, 50 ports over 5 ps), with the
same figure at both corners. From 0 to 80 ps that port's setup table rises
by 14.95 ps, and flat timing by 22.87 ps, because flat timing lengthens
the port wire's delay with the edge. At the driving cell's edge the lumped
load covers this on the pessimistic side, so no port is over the
tolerance, but a top that drives these pins with a slower edge and a
shorter delay than the top computes would see it.

Not checked
-----------

- The bounds of the listed misses hold for this layout and this driving
  cell only. A stronger or weaker driver at the top moves them.
- The listed setup miss at ``p07_cpl_ready`` (release 1.0 layout) is within
  the tolerance here (3.77 ps at the slow corner) and stays in the file.
- The fix, buffers at the long port nets' pins, was not tried, since it
  changes the layout of release 1.1.
- The SPEF is the project's extraction, one for both corners, as in run
  handoff_02. No sign-off run of this build was made.
- Shift mode has no model and was not timed.
