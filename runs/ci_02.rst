CI run through detailed routing
===============================

A clean clone of commit b7c06f1 ran ``.ci/run`` with an empty environment
but for the path, at the default 8 threads. All 28 steps passed in 21.5
minutes of step time. The routed layout came out the same as the one built
in the working folder (run route_05): the final summaries agree line for
line, so the flow repeats exactly across thread counts of 4, 6 and 8.

An earlier clean clone (commit 69e990c) failed two steps, ``scan-shift``
and its bad-input twin: the scan chain trace stopped at a clock inverter
(``CKINVDCx20``) that repair had put on a scan path, and took it for the
end of the chain. The trace now follows clock inverters; the netlist was
sound.

Sign-off command lines
----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 37 s
   figures: bench_lookup_latency=8 bench_table_access_rate=1 bench_multicast_rate=1
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 317 s
   PASS  placement    2 of 2 items passed, 22 s      (early, placed DEF)
   PASS  exceptions   3 of 3 items passed, 457 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  sdc          20 of 20 items passed, 460 s

Routed layout (``build/flow/6_final.summary``)
----------------------------------------------

.. code-block:: text

   cells 101864
   slvt_cells 11495
   wns_ps 17.2
   hold_ps 6.8
   route_drc 0

Step times
----------

.. list-table::
   :header-rows: 1

   * - Steps
     - Seconds
   * - function, mutants (with coverage)
     - 38, 319
   * - synth, equivalence, floorplan, place, picture
     - 24, 34, 27, 69, 7
   * - early, check-floorplan and its bad twin
     - 462, 2, 2
   * - scan, cts, global-route, route
     - 4, 58, 25, 51
   * - check-route and its bad twin, equivalence-route
     - 1, 0, 29
   * - scan-shift, reset-x and their bad twins
     - 16, 24, 8, 16
   * - check-vt, port-skew-bad, bank-slack and bad twins
     - 1, 3, 4, 9, 5
   * - handoff and its bad twin
     - 38, 14

Both netlists were proved equivalent to the RTL (the routed one with
``scan_en`` held low).
