Run ci_07: CI on a clean clone of release 1.2's final flow
==========================================================

``.ci/run`` ran on a clean clone of commit 36c2aff with an empty
environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, beside the sign-off run of run signoff_07. Every step
passed:

.. code-block:: text

   ci: 38 passed, 0 failed

The steps took 1,567 s together and the whole run 26 minutes of wall time
(early sign-off 370 s, mutants 348 s, latency on the RTL 141 s, the
equivalence bad input 120 s, routing 95 s). The flow built the layout of
run cells_03, the same DEF as run signoff_07 (91,558 cells, setup +30.0 ps
and hold +7.0 ps in the flow's summary). The floorplan check passed with
its listed miss (the completion queues' half), the port-register check
with 24.3 and 22.4 ps, and ``make handoff`` with the misses measured on
these views.

Later commits change documents and run records only. Not in CI: ``make
rtl-equivalence`` (about 5 minutes each way) and the mutant proofs.
