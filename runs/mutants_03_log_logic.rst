Run mutants_03: hand-written mutants of release 1.3's log logic
===============================================================

The sign-off mutant draw of the ECO configuration (run signoff_08e) put
none of its mutants in the log logic that release 1.3 changes. Sixteen
mutants of that logic were therefore written by hand
(``tests/eco_log_mutants.txt``), each a ``sed`` expression on the patched
register unit. ``make eco-log-mutants`` (``tests/eco_log_mutants.sh``)
copies the patched sources (``build/eco/src``) once for each, and runs the
patched testbench's errors and logs tests in one run, as the ECO
configuration's bench does (seed 1, period 0.952 ns), with the simulator
named in ``tools/``. The unmutated copy must pass; every mutant must apply
and end in the bench's ``BENCH FAIL``; a survivor, a mutation that changes
nothing or a run without the bench's verdict fails the check. The bad
twin (``make eco-log-mutants-bad``) runs a mutant that changes only a
comment, which survives, and the check fails as it must.

Run on commit fda2ae3 (28 s, 16 of 16 killed):

.. code-block:: text

   PASS unmutated sources: BENCH PASS
   KILLED timeout_keeps_last            TIMEOUT_LOG keeps the first of timeouts in bank 0, then bank 3
   KILLED ecc_keeps_last                ECC_LOG after a check bit error
   KILLED timeout_keep_on_wrong_bit     TIMEOUT_LOG keeps the first of timeouts in bank 0, then bank 3
   KILLED ecc_keep_on_wrong_bit         ECC_LOG after a check bit error
   KILLED timeout_clear_drops_event     timeout sweep in bank 3, clearing write at offset 43: count 1, log 0
   KILLED ecc_clear_drops_event         corrected error sweep in bank 2, clearing write at offset 16
   KILLED timeout_clear_keeps_old       TIMEOUT_LOG read right after the clearing write
   KILLED ecc_clear_keeps_old           ECC_LOG read right after the clearing write
   KILLED timeout_never_cleared         TIMEOUT_LOG read right after the clearing write
   KILLED ecc_never_cleared             ECC_LOG read right after the clearing write
   KILLED timeout_cleared_by_ecc_write  TIMEOUT_LOG read right after the clearing write
   KILLED ecc_cleared_by_timeout_write  ECC_LOG read right after the clearing write
   KILLED timeout_cleared_by_read       TIMEOUT_LOG after a silent host
   KILLED ecc_cleared_by_read           ECC_LOG after a data bit error
   KILLED timeout_cleared_in_data_phase TIMEOUT_LOG read right after the clearing write
   KILLED ecc_cleared_in_data_phase     ECC_LOG read right after the clearing write
   log mutants: 16 of 16 killed

(The lines are shortened; the check prints the bench's first error.)

What this does and does not show
--------------------------------

- Each mutant ran the errors and logs tests together, so a kill is not
  attributed to one test: ``ecc_keeps_last`` and ``ecc_keep_on_wrong_bit``
  already fail in the errors test, whose ECC_LOG expectations release 1.3
  changed.
- The list covers the keep condition, the clearing write's value, its
  address decode, its phase and its register; it does not mutate the
  highest-bank pick or the log words, which release 1.2's logic computes
  and the ECO leaves as they were.
- The mutants are of the RTL only; the ECO's routed netlist is held to the
  patched RTL by the equivalence check of ``make eco-checks``.
- The check is not part of release 1.3's sign-off commit (b97b8aa): it was
  added after it, and runs in ``make eco-checks`` and in CI.
