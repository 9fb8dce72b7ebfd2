CI run of the release commit
============================

A clean clone of commit 661fe56 ran ``.ci/run`` with an empty environment
but for the path (``env -i``, ``HOME`` an empty folder), at the default 8
threads and at a lower priority, while the full sign-off run signoff_04
used seven more cores. All 33 steps passed in 18 minutes 24 seconds of
wall time. The routed layout is the same, byte for byte (``6_final.def``),
as the one of run signoff_04 (and of run route_07c), so the flow repeats
exactly from a clean checkout.

.. code-block:: text

   PASS function (28 s)
   PASS mutants (231 s)
   PASS synth (12 s)
   PASS equivalence (17 s)
   PASS floorplan (18 s)
   PASS place (37 s)
   PASS picture (3 s)
   PASS early (255 s)
   PASS check-floorplan (1 s)
   PASS check-floorplan-bad (2 s)
   PASS scan (3 s)
   PASS cts (62 s)
   PASS global-route (30 s)
   PASS route (67 s)
   PASS check-route (0 s)
   PASS check-route-bad (1 s)
   PASS equivalence-route (26 s)
   PASS scan-shift (14 s)
   PASS scan-shift-bad (19 s)
   PASS reset-x (6 s)
   PASS reset-x-bad (11 s)
   PASS latency-rtl (133 s)
   PASS latency-gates (6 s)
   PASS latency-gates-bad (12 s)
   PASS check-vt (1 s)
   PASS check-vt-bad (1 s)
   PASS port-skew (12 s)
   PASS port-skew-bad (4 s)
   PASS bank-slack (6 s)
   PASS bank-slack-bad (3 s)
   PASS handoff (49 s)
   PASS handoff-bad (19 s)
   PASS handoff-timing-bad (10 s)
   ci: 33 passed, 0 failed

New since run ci_03: the latency runs on the RTL and the routed netlist
with their bad twin, the scan-enable split after global route and the hold
repair on the routed layout inside the ``route`` step, and the port-timing
check that judges each difference by its side.

The flow's summary of the routed layout:

.. code-block:: text

   cells 105039
   slvt_cells 6904
   wns_ps 24.8
   tns_ps 0.0
   hold_ps 14.5
   hold_tns_ps 0.0
   route_drc 0

Sign-off figures from the function step:

.. code-block:: text

   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
