Run ci_10: CI on a clean clone of release 1.4
=============================================

``.ci/run`` ran on a clean clone of commit dfd8a5d (release 1.4) with an
empty environment (``PATH`` of the system only, ``HOME`` empty) and
``THREADS=4``, beside the sign-off run of run signoff_10 (its clone
apart) and with the CI processes first in line for the out-of-memory
killer. Every step passed:

.. code-block:: text

   PASS macro-slack (11 s)
   PASS macro-slack-bad (4 s)
   PASS handoff (74 s)
   PASS handoff-bad (21 s)
   PASS handoff-timing-bad (13 s)
   PASS hand-mutants (54 s)
   PASS hand-mutants-bad (6 s)
   ci: 42 passed, 0 failed

The whole run took 1,989 s (mutants 469 s, early sign-off 434 s, latency
on the RTL 176 s, the equivalence bad input 149 s, routing 115 s), longer
than run ci_09's 1,636 s with the sign-off run beside it. The flow built
release 1.4's layout, the same DEF as runs trackers_01 and signoff_10
(md5 cc0322b37112d8e5cdb5ab7cce0a70f2). Against run ci_09 it adds the worst slack into the RAM
models (``macro-slack`` and its twin) and runs the hand-written mutants of
the log, tracker, snoop-flush and completion-credit logic (27) in place
of the sixteen log mutants; ``check-route`` now counts slew and
capacitance violations, and its twin runs two bad summaries.
