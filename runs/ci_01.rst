CI run on a clean checkout
==========================

A clean clone of commit 1b6acbe ran .ci/run with CI set and an empty home
folder, at 8 threads. Every step passed in about 20 minutes. The lines below
are the sign-off command's own verdict lines.

Function checks and mutants
---------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 48 s
   figures: bench_lookup_latency=8 bench_table_access_rate=1 bench_multicast_rate=1
   SIGNOFF PARTIAL mackenzie_bir (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros
   PASS  coverage     3 of 3 items passed, 62 s
   OPEN  mutants      0 of 2 items passed, 451 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/mutants/mutants/mutants.csv [open: 24 of 30 mutants ca
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent); see build/signoff/mutants/mutants/mutants.csv [open: 24 of 30 mutants ca
   SIGNOFF PARTIAL mackenzie_bir (not signed off): 1 passed; open: mutants; not run: lock, design, bench, gatesim, size, equiv, rtl, structure, crossings, frozen, 

Early sign-off on the placed DEF (place_05)
-------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 24 s
   PASS  exceptions   3 of 3 items passed, 460 s
   PASS  constrained  19 of 19 items passed, 461 s
   PASS  sdc          20 of 20 items passed, 463 s
   SIGNOFF PARTIAL mackenzie_bir (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, ma

Step times
----------

.. code-block:: text

   PASS function (49 s)
   PASS mutants (452 s)
   PASS synth (27 s)
   PASS equivalence (35 s)
   PASS floorplan (27 s)
   PASS place (75 s)
   PASS picture (8 s)
   PASS early (465 s)
   PASS check-floorplan (2 s)
   PASS check-floorplan-bad (2 s)
   ci: 10 passed, 0 failed
