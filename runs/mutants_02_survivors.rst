Survivors 23 and 106: where they sit, a bad twin that fails, and the equivalence checker again
==============================================================================================

Mutants 23 and 106 survive every testbench run and change no output. Run
record mutants_01 proved both with the property checker, but left the bad
twin of the 106 proof without a failure and the proof of 23 limited to bank 2.
This run closes the first point, shows that bank 2 is the whole of mutant 23,
and asks the equivalence checker once more with a longer budget.

Where the mutants sit
---------------------

The sign-off's mutant check reads the RTL, flattens it and only then
inserts its mutants, each behind one bit of a select vector. In the mutated
netlist of the last full sign-off each of the two bits is read exactly once:

.. code-block:: text

   assign _17598_ = _24555_[59] ^ _17739_[23];          _24555_ = \g_bank[2].u_bank.u_trackers.buffer_q [1]
   assign _17691_ = _02455_ | _17739_[106];             in the logic of g_bank[3].u_bank.u_trackers.launch_hit

So mutant 23 changes one cell of bank 2 and mutant 106 one cell of bank 3.
The other banks carry the original logic even though they come from the same
module text. Our patches keep this with a ``BANK_ID`` guard
(``BANK_ID == 3'd2`` for 23, ``BANK_ID == 3'd3`` for 106). The miter of 23
therefore needs bank 2 alone. Banks 0, 1 and 3 are the same in both designs,
and the miter leaves every input of bank 2 free, which covers any value the
rest of the slice can drive. The invariant of 106 is asserted in all four
banks in any case.

Bad twin of the invariant
-------------------------

The broken copy of the 106 proof names the wrong tracker at the egress, as
before. It now also starts both table walks (bank and ownership table) at
their last set, so initialization ends one cycle after reset
(``short_init.patch``). The fault then shows within about a hundred cycles
instead of after the 256-cycle walk, and PDR finds it in about seven
minutes. The proof itself still runs on the unchanged RTL with the full walk.

The equivalence checker
-----------------------

``make mutant-equivalence`` (renamed since) now runs each survivor with one thread and a budget
of 4,200 s, up from 2,400 s. Both earlier verdicts said the search might
succeed with registers that no reset sets chosen after the reset, so the job
now asks for that. It still gives no answer for either mutant.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - mutants_01
     - mutants_02
   * - Invariant for 106 (PDR)
     - proved, 19 min 19 s
     - proved, 10 min 22 s
   * - Bad twin of the invariant
     - no counterexample after 150 min
     - fails at step 13 after 7 min 12 s (step 93 after 6 min 29 s in a first trial)
   * - Miter of bank 2 for 23 (PDR)
     - proved, 47.8 s
     - proved, 29.8 s
   * - Bad twin of the miter
     - fails in frame 3
     - fails in frame 3
   * - Equivalence checker, 106
     - no answer (1,752 s, 4 threads)
     - no answer (2,842 s, 1 thread)
   * - Equivalence checker, 23
     - no answer (1,409 s, 4 threads)
     - no answer (3,572 s, 1 thread)

.. code-block:: text

   make mutant-proofs        (11 min 51 s)
     engine_0 (abc pdr) returned PASS
     DONE (PASS, rc=0)
     shared 2250 registers, kept 198 of the gate copy
     Property proved.  Time =    29.80 sec

   make mutant-proofs-bad    (501 s)
     failed assertion ...g_bank_3__u_bank__u_trackers__assert_bir_bank_trackers_v_247... step 13
     DONE (FAIL, rc=2)
     Output 0 of miter "shared" was asserted in frame 3.  Time =     2.45 sec


The equivalence checker's own verdict lines (no answer, 2,882 s for 106 and
3,613 s for 23) are kept with the tool notes
(``tools/logs/mutant_equivalence.txt``). For 106 the checker names ``u_egress.launch_valid[3]`` as a suspect, which
is the register that the invariant ties to the tracker state, and 2,526
registers of the synthesized mutant have no partner. For 23 one compare point
is left that differs, and the checker finds no relation that would show it
harmless. The property checker's proofs stand in for both survivors.

Unchecked
---------

- That the egress reads a bank's candidate fields only with ``cand_valid``
  high is still read from the RTL, not proved. We tried a one-step miter of
  the egress with each field forced low while ``cand_valid`` is low. Its
  counterexample showed no compared output that differs, so the setup itself
  is in doubt, and the check was left out of the project.
- Every proof starts from all registers at zero, with reset free. Registers
  that no reset sets are not given other power-up values, and the
  equivalence checker's job makes the same choice.
- The sign-off's own proof step still counts 23 and 106 as survivors, since
  it knows nothing of these proofs.
