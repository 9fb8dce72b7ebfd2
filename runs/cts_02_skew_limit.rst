Run cts_02: clock tree skew limit for the port registers
========================================================

Route_05 met timing, but its port registers (the first register behind
each host-channel and AHB-Lite input, the last before each output) were
clocked 36.4 ps apart at the slow corner, against our own 30 ps target.
Port budgets count from the mean arrival at these registers, so their
spread widens every port's window.

Cause
-----

The registers were read by leaf, from the routed layout of route_05 with
extracted parasitics. The latest ones all hang on the buffer behind a clock
gate (``clkbuf_0_*``, four to seven flops each, clock gate and buffer in
series), the earliest ones on plain leaf buffers. The gated branches came
out 25 to 30 ps behind the plain leaves, most of them at the east edge.

::

   leaf buffer             sinks  latest (ps)  input arrival (ps)
   clkbuf_0__022652_           4        337.2               299.1
   clkbuf_0__022498_           4        332.2               297.2
   clkbuf_leaf_152_clk         3        302.6               254.2
   clkbuf_leaf_149_clk        12        303.7               251.4

Trials
------

Each trial rebuilt the tree alone from the placed layout of route_05 and was
judged with ``make port-skew`` on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Tree skew (tree stage)
     - Port skew slow / fast
     - Setup after repair
   * - ``-max_skew 30`` (route_05)
     - 31.1 ps
     - 35.1 / 30.4 ps
     - +0.4 ps
   * - ``-max_skew 20`` (also 15 and 10, same tree)
     - 24.3 ps
     - 26.4 / 23.1 ps
     - +2.3 ps
   * - ``-max_skew 15``, 16 sinks a cluster
     - 23.0 ps
     - 24.0 / 23.7 ps, 35 ps more insertion delay
     - +0.1 ps
   * - ``-max_skew 15``, tree built without the data paths
     - 27.7 ps
     - 31.3 / 32.3 ps
     - -5.0 ps
   * - clock-gate buffers of up to eight sinks removed
     - not rebuilt
     - 108.1 / 53.5 ps
     - not run

Removing the buffers behind the clock gates left ``ICGx1`` cells driving
their flops directly, and the far ones came late by up to 90 ps. The tree
builder's own repair on the routed layout of route_05 (``-max_skew 20``,
judged by skew) cut its skew figure from 57.3 to 43.9 ps, but it undid the
round because hold fell to -0.1 ps.

Result
------

The flow now builds the tree with ``-max_skew 20``. Routed from the same
placement (cts_02, detailed routing with the grid of route_05):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_05
     - cts_02
   * - Port-register skew, slow corner, extracted
     - 36.4 ps
     - 28.5 ps
   * - Port-register skew, fast corner, extracted
     - 21.6 ps
     - 17.9 ps
   * - Insertion delay, slow corner
     - 301 to 337 ps
     - 315 to 343 ps
   * - Flow's setup / hold slack
     - +17.2 / +6.8 ps
     - +33.7 / +8.5 ps
   * - Cells, SLVT cells
     - 101,864, 11,495
     - 100,472, 9,289
   * - Router DRC markers
     - 0
     - 0

::

   edge   registers      min     mean      max     skew
   west        1976    319.0    326.2    336.1     17.1
   east        1976    314.8    331.4    343.3     28.5
   south        140    318.7    326.3    332.2     13.5
   all         4092    314.8    328.7    343.3     28.5
   PASS port register skew at the slow corner 28.5 ps, limit 30 ps

The margin at the slow corner is 1.5 ps, and the gated branches at the east
edge are still the latest.

Sign-off's slack and electrical checks (``--only slack,electrical``, its
own extraction, both modes, SS, TT and FF) passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, functional, SS
     - +40.1 ps
     - ``p06_cpl_ready`` to ``g_port[6].u_cpl_queue.credit_owed[2]``
   * - hold, functional, FF
     - +6.8 ps
     - ``p05_ack_data[0]`` to ``g_port[5].u_ack.ack_out_data[0]``
   * - hold, functional, SS
     - +10.4 ps
     - ``ahb_hwdata[7]`` to ``u_owner.poison_set[7]``
   * - output setup, functional, SS
     - +134.7 ps
     - ``g_port[12].u_cpl_queue.cpl_valid`` to ``p12_cpl_valid``
   * - setup, shift, SS
     - +6.45 ns
     - ``ahb_haddr[7]`` to ``u_owner.ahb_hrdata[14]``

The flow's own figures (+33.7 ps setup, +8.5 ps hold) lie 6.4 ps below and
1.7 ps above sign-off's. The full sign-off run was not made on this layout;
the final layout with the new power grid is judged in its own run.
