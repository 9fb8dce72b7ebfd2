CI run with the new power grid and tree limit
=============================================

A clean clone of commit 4665871 ran ``.ci/run`` with an empty environment
but for the path and the tool locations, at the default 8 threads, while a
full sign-off run used four more cores. All 30 steps passed in 28 minutes
22 seconds of wall time. The routed layout is the same, byte for byte
(``6_final.def``), as the one of the sign-off run signoff_02 and of run
grid_02, so the flow repeats exactly from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench)
     - 57 s
   * - mutants (coverage and mutants)
     - 395 s
   * - synth, equivalence, floorplan, place, picture
     - 210 s
   * - early sign-off on the placed layout
     - 525 s
   * - scan, cts, global-route, route
     - 187 s
   * - equivalence-route
     - 45 s
   * - scan-shift, reset-x and their bad twins
     - 96 s
   * - check-vt, port-skew, bank-slack and their bad twins
     - 47 s
   * - handoff, handoff-bad, handoff-timing-bad
     - 127 s

New since run ci_02: the port-register skew check itself (it passes, at
21.5 ps slow and 19.5 ps fast) and the hand-off timing twin.

Sign-off figures from the function and mutant steps:

.. code-block:: text

   figures: bench_lookup_latency=8 bench_table_access_rate=0.893 bench_multicast_rate=1
   lines 99.067 % (at least 90), branches 96.864 % (at least 90)
   all 96.667 % (at least 85), 29 of 30 caught
   control 95 % (at least 70), 19 of 20 caught

The survivors were mutants 23 (bank 2 trackers, ``write_set_next``) and
106 (bank 3 trackers, ``launch_hit``). Mutant 94, which survived run
signoff_01, is caught by the payload RAM's write count.
