Run ci_08: CI on a clean clone of the release 1.3 flow
======================================================

``.ci/run`` ran on a clean clone of commit e007217 with an empty
environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, beside the sign-off runs of run signoff_08. Every step
passed:

.. code-block:: text

   ci: 38 passed, 0 failed

The whole run took 1,592 s (early sign-off 365 s, mutants 386 s, latency
on the RTL 125 s, the equivalence bad input 125 s, routing 84 s). The flow
built release 1.2's layout, the same DEF as runs signoff_07 and signoff_08.
CI runs release 1.2's testbench on the frozen RTL and leaves the ECO of
release 1.3 to ``make signoff``: the ECO's synthesis, difference, layout
stage, own checks and equivalence add about 10 minutes, which would take
CI past its 30 minutes.

A first CI run of commit b9b25b0 (the same steps) was stopped at
``bank-slack`` by the machine's out-of-memory killer, while two sign-off
runs and the project's own checks of a third build shared the machine; it
counts as failed, and the run above replaces it.

Later commits change documents and run records only.
