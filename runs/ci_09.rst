Run ci_09: CI on a clean clone with the log mutants
===================================================

``.ci/run`` ran on a clean clone of commit ee07a6b with an empty
environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, with nothing else running on the machine. Every step
passed:

.. code-block:: text

   PASS eco-log-mutants (27 s)
   PASS eco-log-mutants-bad (4 s)
   ci: 40 passed, 0 failed

The whole run took 1,636 s (early sign-off 413 s, mutants 369 s, latency
on the RTL 130 s, the equivalence bad input 128 s, routing 92 s). The flow
built release 1.2's layout, the same DEF as runs signoff_07 and signoff_09
(md5 3717c288e2bb88982e6ed51e244f40c7). Against run ci_08 it adds the two
steps of the log mutants (run mutants_03) on release 1.3's patched
sources; the ECO's synthesis, layout and own checks stay with ``make
signoff``.

Later commits change documents and run records only.
