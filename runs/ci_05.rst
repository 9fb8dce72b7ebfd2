CI run of release 1.1
=====================

A clean clone of commit ce10eeb (release commit f5aa375 with documents, run
records and the equivalence check's new bad input) ran ``.ci/run`` with an
empty environment but for the path (``env -i``, ``HOME`` empty), at 4
threads and at a lower priority, beside the release run signoff_05r. All 36
steps passed in 1,423 s (23.7 minutes) of wall time. The routed layout is
the same, byte for byte (``6_final.def``), as that of run signoff_05, so the
flow repeats exactly from a clean checkout.

.. code-block:: text

   PASS function (37 s)
   PASS mutants (359 s)
   PASS synth (11 s)
   PASS equivalence (21 s)
   PASS equivalence-bad (104 s)
   PASS floorplan (20 s)
   PASS place (50 s)
   PASS picture (4 s)
   PASS early (329 s)
   PASS check-floorplan (1 s)
   PASS check-floorplan-bad (2 s)
   PASS scan (3 s)
   PASS cts (68 s)
   PASS global-route (27 s)
   PASS route (64 s)
   PASS check-route (0 s)
   PASS check-route-bad (0 s)
   PASS equivalence-route (30 s)
   PASS scan-shift (11 s)
   PASS scan-shift-bad (15 s)
   PASS reset-x (4 s)
   PASS reset-x-bad (11 s)
   PASS latency-rtl (124 s)
   PASS latency-gates (7 s)
   PASS latency-gates-bad (10 s)
   PASS power-breakdown (2 s)
   PASS power-breakdown-bad (0 s)
   PASS check-vt (2 s)
   PASS check-vt-bad (2 s)
   PASS port-skew (14 s)
   PASS port-skew-bad (4 s)
   PASS bank-slack (8 s)
   PASS bank-slack-bad (3 s)
   PASS handoff (51 s)
   PASS handoff-bad (13 s)
   PASS handoff-timing-bad (9 s)
   ci: 36 passed, 0 failed

New since run ci_04: the equivalence check's bad input (the tie cell of
``ahb_hresp`` turned high), and the power breakdown with its bad-table
twin. An earlier CI run of commit 6c64ab0 (the candidate with the placement
setting of run place_11) failed ``port-skew`` (35.8 ps at the slow corner)
and passed every other step it reached before it was stopped at the
hand-off views; that setting was taken back.
