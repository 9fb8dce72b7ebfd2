Run handoff_03: the slow model's optimism at p07_cpl_ready
==========================================================

Runs handoff_02 and signoff_04 listed one port-timing miss of the hand-off
views: the slow Liberty model asked 5.45 ps less input setup at
``p07_cpl_ready`` than flat timing of the routed layout (model 7.870 ps,
layout 13.321 ps, tolerance 5 ps). This run found the cause on the release
1.0 layout, rebuilt from a clean checkout with ``make handoff``, which
repeated signoff_04's figures exactly.

Path and arc
------------

The worst flat setup path falls at the port and ends at
``g_port[7].u_cpl_queue.credit_owed[1]``:

.. code-block:: text

   Point                          Cell                 Edge          Arrival ps
   p07_cpl_ready                                       fall            0.000
   input887/Y                     BUFx3_ASAP7_75t_SL   fall           28.878
   rebuffer15449/Y                BUFx6f_ASAP7_75t_SL  fall           57.364
   _095882_ A1 to Y               AO21x1_ASAP7_75t_SL  fall           92.105
   _096420_ CI to SN              FAx1_ASAP7_75t_SL    fall to rise  151.482
   _096422_ CI to CON             FAx1_ASAP7_75t_L     rise to fall  188.043
   _096422_ CON to SN             FAx1_ASAP7_75t_L     fall to rise  210.824
   _096424_ A to Y                AND2x2_ASAP7_75t_R   rise          248.810
   credit_owed[1]/D               SDFHx1_ASAP7_75t_R   rise          248.831
   capture clock 266.957, setup 31.446: figure 13.321 ps

The arc from ``CON`` to ``SN`` inside the full adder (22.8 ps with the 5%
derate) is one of the cell's output-to-output arcs. The model writer of the
place-and-route tool does not follow these arcs when it traces setup paths,
conditional or not. Its table entry at zero slew (the point that the check
reads) equals the next worst flat path, to ``credit_owed[2]``: 7.865 ps
flat, 7.870 ps in the model.

Evidence:

- Flat timing with the ``CON`` to ``SN`` arcs of every ``FAx1`` disabled
  moves each optimistic port onto its model figure, and then no setup figure
  of either model is more than 0.005 ps optimistic. The same arcs explain
  the fast model's smaller optimism at the west ``cpl_ready`` ports (up to
  2.2 ps at ``p02_cpl_ready``).
- A slow model written with those arcs disabled has every setup table equal
  to the released one.
- A small netlist of one ``FAx1`` into a flop gives 57.6 ps of setup in the
  written model where flat timing gives 104.8 and 117.1 ps.

Ruled out: the port's edge (the model keeps rise and fall apart, and each
equals flat timing without the arc), the driving cell and input slew (both
sides use 0 ps), the clock latency and the register's setup lookup (equal to
0.005 ps on the ``credit_owed[2]`` path), the OCV derates (the writer keeps
them) and slew merging.

No change to the project's view scripts makes the writer follow the arc,
and the open timer's writer, which does, drops the derates and writes
single-value checks. The listed miss therefore keeps its 6 ps bound, with
the cause as its reason (``flow/handoff_timing_misses.txt``).

A further weakness
------------------

The port-timing check drives every port with no slew. With a slow edge at
the port, flat timing lengthens the port wire's delay and the models' setup
tables do not. With 80 ps on every input, 49 ports at the slow corner and 50
at the fast one are more than 5 ps optimistic (up to 7.6 ps at
``p10_ack_data[0]``), and ``p07_cpl_ready`` reaches 7.1 ps. This was
measured with flat timing in the place-and-route tool; which wire model a
top's timing applies was not checked, and the project's check does not yet
cover a driven port. Hold is not affected (within 0.06 ps).
