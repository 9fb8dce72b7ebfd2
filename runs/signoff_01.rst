First full sign-off run
=======================

The routed layout of run route_05 (flow of commit 69e990c, the same layout
that CI rebuilds) went through the whole sign-off run in both modes,
``signoff run`` with ``--record`` and four jobs, in about 90 minutes. The
configuration was that of commit 69e990c, with supplies fed over all M9
straps; the bump feed points were then given and the power and IR checks
run again (``--only power,ir``). ``runs/signoff.csv`` is the record that the
whole run wrote; it holds no IR figure.

Layout
------

Against route_03, two faults of the first sign-off trial were mended: a
port (``p00_cpl_ready``) whose buffer repair had removed, and 57 scan
enable pins over the slew limit behind small buffers and inverters that
repair had put into the scan enable tree. Placement repair now keeps every
port buffer, and the scan enable tree's buffers and inverters get a drive
of at least 4 before its repair after global routing.

Verdict lines
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 90 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  crossings    2 of 2 items passed, 779 s
   PASS  bench        15 of 15 items passed, 1155 s
   PASS  parasitics   3 of 3 items passed, 1601 s
   PASS  electrical   13 of 13 items passed, 1601 s
   PASS  slack        36 of 36 items passed, 1607 s
   PASS  corners      11 of 11 items passed, 1607 s
   PASS  coverage     3 of 3 items passed, 1680 s
   PASS  macros       15 of 15 items passed, 1944 s
   PASS  power        3 of 3 items passed, 2041 s
   FAIL  ir           2 of 3 items passed, 2385 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:ir: remove the row
           note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
   FAIL  rtl          7 of 8 items passed, 3066 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:rtl: remove the row
           note: not a full proof: 2000 of 63997 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 3469 s
   FAIL  gatesim      24 of 25 items passed, 3656 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:gatesim: remove the row
   FAIL  drc          3 of 4 items passed, 4719 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:drc: remove the row
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 53137 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5091 s
   PASS  exceptions   3 of 3 items passed, 6428 s
   FAIL  clocks       10 of 11 items passed, 6430 s
           fail pending/*: nothing fails under the pending row mackenzie_bir:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 6430 s
   FAIL  sdc          18 of 20 items passed, 6434 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.35] ns against the mean clock arrival at SS)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.35] ns against the mean clock arrival at SS)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lookup_latency=8 bench_table_access_rate=1 bench_multicast_rate=1 synth_cells=77496 die_area_um2=40856 core_area_um2=39118 cell_area_um2=16072 wire_length_um=8.3799e+05 power_mw=119.68 period_ns=0.952 setup_slack_ns=0.022217 hold_slack_ns=0.007061 timed_endpoints=91572 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL mackenzie_bir (not signed off): 22 passed; failed: gatesim, rtl, ir, drc, clocks, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``FAIL`` lines of ``ir``, ``rtl``, ``gatesim``, ``drc`` and ``clocks``
are the pending list's: rows written before the run for checks that then
passed. Those rows are gone from ``signoff/pending``. The ``ir`` row is
back, for the drop from the feed points below.

The ``sdc`` check found the scan ports without a functional-mode budget in
the specification's limits, which give budgets to the host ports, AHB-Lite,
``tick`` and ``rst_n`` in that mode and to every port in shift mode only.
The SDC times ``scan_in`` and ``scan_out`` in functional mode with the 350 ps
of the AHB-Lite ports beside them. The early sign-off in CI passed ``sdc``
because the scan ports are not stitched before that stage. The item is
pending; a ``[[timing.port]]`` entry for them in the project's configuration,
or a budget in the limits, is not yet written or run.

Static drop from the bump feed points
-------------------------------------

.. code-block:: text

   PASS  power        3 of 3 items passed, 1070 s
   OPEN  ir           0 of 2 items passed, 1319 s
           fail drop/VDD: 9.8031 % (at most 3), 68.6 mV at g_bank[1].u_bank.g_way[2].u_way.u_macro (141.032, 201.648)
           fail drop/VSS: 11.441 % (at most 3), 80.1 mV at g_bank[2].u_bank.g_way[1].u_way.u_macro (40.856, 22.944)
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
   figures: power_mw=119.68

The feed points are 20 bumps of each rail at a 45 um pitch (plan, Power
grid). The worst drops sit at sharer-table ways in the north-east and
south-west banks. The placed-layout estimate had given 9.3% and 9.4% for
this grid; with M8 straps drawn by script it gave 2.0% and 1.6%, but that
grid's routed layout (run route_04) broke the V8 cut rules at 2,314 places,
so it is not in the flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow corner
     - +22.2 ps
   * - Hold slack, fast corner
     - +7.1 ps
   * - Setup slack, shift mode (10 ns), slow corner
     - +6.45 ns
   * - Power at the workload, typical corner
     - 119.7 mW, macros' added power included
   * - Static drop from the bump feed points
     - 9.80% VDD, 11.44% VSS (limit 3%)
   * - Mutants
     - 29 of 30 and 18 of 20 caught; survivors 23, 94 and 106, which the
       testbench's author reasons to be equivalent (not proved)

Not judged or not run
---------------------

- DRC ran on 88 of 437 windows, as the command draws them; 53,137 markers
  lie in rules that stock ASAP7 blocks break too and are not judged.
- The RAMs are black boxes with typical timing views only; paths through
  them are estimates.
- The equivalence of the routed netlist to the RTL rests on random
  simulation for 2,000 of 63,997 compare points (the way RAMs' write data).
