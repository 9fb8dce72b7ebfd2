Run signoff_02: full sign-off with the new power grid
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
6a06c42 (flow at 8 threads, sign-off at ``-j 4``). The layout is the same,
byte for byte, as that of runs grid_02 and ci_03. The project's own checks
all passed, and so did their bad-input twins.

Verdict
-------

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 8788 s
   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_lookup_latency=8 bench_table_access_rate=0.893 bench_multicast_rate=1 synth_cells=77496 die_area_um2=40856 core_area_um2=39118 cell_area_um2=16008 wire_length_um=8.361e+05 power_mw=121.55 period_ns=0.952 setup_slack_ns=0.0281 hold_slack_ns=0.007788 timed_endpoints=91572 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN mackenzie_bir (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only open item is the goal ``bench_table_access_rate`` (0.893 against
0.98, review finding R6), which is on the pending list. The lock check was
not applicable because the clone stood outside the project's folder tree;
``make function`` in the working copy passed it.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, functional, SS
     - +28.1 ps
     - ``p05_req_data[49]`` to ``g_port[5].u_ingress.first_entry[60]``
   * - hold, functional, FF
     - +7.8 ps
     - ``ahb_hwdata[21]`` to ``u_owner.staging[21]``
   * - hold, functional, SS
     - +15.3 ps
     - ``ahb_hwdata[21]`` to ``u_owner.staging[21]``
   * - setup, shift, SS
     - +6.43 ns
     - ``ahb_haddr[6]`` to ``u_owner.ahb_hrdata[14]``

The flow's own figures were +28.6 ps setup and +6.2 ps hold, 0.5 ps above
and 1.6 ps below sign-off's. Sign-off's port-register spread is 10.0 ps
(SS), 11.4 ps (TT) and 11.9 ps (FF) from the mean, within 47.6 ps; the
project's check gives 21.5 ps slow and 19.5 ps fast min to max.

Static IR drop
--------------

.. code-block:: text

   VDD  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.88 %
   VSS  Worstcase IR drop: 1.25e-02 V   Percentage drop  : 1.78 %

Power at the workload is 121.55 mW, with the RAM power of the
specification added; both figures are estimates, since the RAM views are
typical only.

Per-bank slack (slow corner, extracted)
---------------------------------------

.. code-block:: text

   0     crossbar to bank  78.0    g_bank[0].u_bank.east_fifo_head_q[59]$_DFFE_PP_/D
   0     bank to egress    89.3    u_egress.multicast_requester[2]$_DFFE_PP_/D
   1     crossbar to bank  61.2    g_bank[1].u_bank.west_fifo_head_q[43]$_DFFE_PP_/D
   1     bank to egress    107.6   u_egress.multicast_requester[2]$_DFFE_PP_/D
   2     crossbar to bank  52.7    g_bank[2].u_bank.east_fifo_head_q[21]$_DFFE_PP_/D
   2     bank to egress    123.4   u_egress.multicast_requester[2]$_DFFE_PP_/D
   3     crossbar to bank  98.6    g_bank[3].u_bank.west_fifo_head_q[27]$_DFFE_PP_/D
   3     bank to egress    108.7             0                  u_egress.multicast_requester[2]$_DFFE_PP_/D

Hold at the fast corner was not part of this report; sign-off's hold check
passed at +7.8 ps.

Other results
-------------

- Lookup latency: 8 cycles (goal ``bench_lookup_latency``); gatesim passed
  every run on the synthesized and the routed netlist (24 items).
- Mutants: 29 of 30 and 19 of 20 caught; survivors 23 and 106 remain.
- DRC: the default draw of 88 of 437 windows passed. Two further draws
  (``--seed 2`` and ``--seed 3``, each its own run) also passed, with
  63,229 and 62,994 markers in rules that stock blocks break too and that
  are not judged.
- The equivalence of the routed netlist rests on random simulation for
  2,000 of 63,997 compare points (the way RAMs' write data).
