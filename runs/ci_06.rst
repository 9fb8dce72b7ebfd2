Run ci_06: CI on a clean clone of release 1.2's flow
====================================================

``.ci/run`` ran on a clean clone of commit 8c98bfb with an empty
environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, beside the sign-off run of run signoff_06. Every step
passed:

.. code-block:: text

   ci: 38 passed, 0 failed

The steps took 1,669 s together (mutants 430 s, early sign-off 371 s,
latency on the RTL 149 s, the equivalence bad input 123 s). The flow
built the same layout as run signoff_06 (92,150 cells, setup +21.2 ps and
hold +4.8 ps in the flow's summary). The floorplan check passed with its
listed miss (the completion queues' half), and ``make handoff`` passed
with the misses measured on the release 1.2 views.

An earlier CI run on the clone of commit c789501 stopped at the layout
checks when the machine's disk filled up (build folders of earlier runs),
after 32 steps had passed; it was run again here. Later commits change
documents and run records only. Not in CI: ``make rtl-equivalence`` (about
5 minutes each way) and the mutant proofs, which were run by hand (runs
signoff_06 and place_12).
