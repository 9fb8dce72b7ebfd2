Run ci_11: CI on a clean clone of release 1.5
=============================================

``.ci/run`` ran on a clean clone of commit 6f26de1 (release 1.5) with an
empty environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, beside the sign-off run of run signoff_11 (its clone
apart) and with the CI processes first in line for the out-of-memory
killer. Every step passed:

.. code-block:: text

   PASS latency-gates-bad (11 s)
   PASS handoff (64 s)
   PASS handoff-bad (16 s)
   PASS handoff-timing-bad (16 s)
   PASS hand-mutants (60 s)
   PASS hand-mutants-bad (5 s)
   ci: 42 passed, 0 failed

The whole run took 1,668 s (mutants 390 s, early sign-off 357 s, latency
on the RTL 122 s, the equivalence bad input 125 s, routing 89 s). The flow
built release 1.5's layout, the same DEF as runs flush_01 and signoff_11
(md5 49b84ccd48487b3ed8f53519eea8dcb9). Against run ci_10 the testbench
holds the ``flush_window`` test and its bus monitor (patch
``tb_patch/flush_window.patch``), the hand-written mutants number 32 with
the five of the snoop withholding, and the latency check's bad twin uses
the patched testbench's copy of the netlist script
(``tb_patch/late_snoop.patch``).
