Survivors 23, 94 and 106 of the mutant check
============================================

The full sign-off run signoff_01 left three survivors, each written off as
equivalent without a proof. Survivor 94 was not equivalent: it keeps the
payload RAM's write enable high after reset, which rewrites the last launched
payload every cycle. Only the RAM's pins show it, so no port check saw it. The
testbench now counts payload RAM writes in its model of the RAM and ends every
run with 32 quiet cycles in which none may come. Every one of the twelve runs
catches it (``32 payload RAM writes in 32 quiet cycles``).

Survivors 23 and 106 change no output. The equivalence checker, given each
mutated RTL (``tests/mutants/mutant_23.patch``, ``mutant_106.patch``, now
``mutant_107.patch`` under the sign-off's later numbering)
synthesized against the original RTL from reset, found no answer for either,
so the property checker (SymbiYosys and ABC's PDR) stands in for those two
proofs.

- Survivor 106 drops ``state_q[entry] == EGRESS`` from ``launch_hit`` of
  bank 3. The term is redundant while a launch result always names a tracker
  in state EGRESS. That assertion was added to a copy of the RTL
  (``invariant_106.patch``, now ``invariant_107.patch``, every bank) and proved on the whole slice, with
  every register starting at zero, ``rst_n`` and all inputs free and the
  macros' read data free. In every reachable state of the original the
  mutated term then equals the original one, so the mutant moves through the
  same states.
- Survivor 23 inverts a set bit of the second clear-busy buffer entry in
  ``write_set_next`` of bank 2. That entry is chosen only in a cycle with a
  clear-busy write and two entries held, when no lookup can be in S4, so the
  wrong ``clear_same_set_q`` reaches S5 only with S5 empty. It then changes
  data registers (update, allocation and candidate fields) whose valid bits
  are low. The proof is a miter of bank 2 with and without the mutant, in
  which the 2,250 register bits outside those fields are shared and each must
  take the same next value in both copies, and the 198 bits of the fields
  stay apart (``slice_23.txt``). PDR proved it. The candidate fields are
  compared only with ``cand_valid`` high (``bank_view.v``), as the egress
  reads them.

Each proof has a bad twin that must fail: the invariant on a copy whose
egress names the wrong tracker (``broken_launch.patch``), and the miter on a
copy that never forwards a clear-busy write (``broken_forward.patch``).
``make mutant-equivalence``, ``mutant-proofs`` and ``mutant-proofs-bad`` repeat
them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - signoff_01
     - Now
   * - 23, bank 2 ``write_set_next``
     - survived, not proved
     - proved equivalent (miter with shared registers, PDR, 48 s); the
       equivalence checker gives no answer (its verdict lines are kept with
       the tool notes, ``tools/logs/mutant_equivalence.txt``)
   * - 94, egress ``payload_we``
     - survived
     - caught by all twelve runs (first: ``test=latency``)
   * - 106, bank 3 ``launch_hit``
     - survived, not proved
     - proved equivalent (invariant, PDR, 1,085 s); the equivalence checker
       gives no answer

.. code-block:: text

   invariant 106:       engine_0 (abc pdr) returned PASS     (19 min 19 s)
   miter 23:            Verification of invariant with 419 clauses was successful.
                        Property proved.  Time = 47.84 sec
   bad twin of 23:      Output 0 of miter "shared" was asserted in frame 3.

The mutant check itself cannot run on all twelve runs while run
``test=workload`` fails on the table access rate (design review, finding R6),
because every run must pass with no mutant on; coverage stops for the same
reason. With the workload run left out of a local copy of the configuration,
the other eleven runs give:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 60 s    lines 99.067 %, branches 96.864 %
   PASS  mutants      2 of 2 items passed, 555 s   28 of 30, 18 of 20
         survivors 14, 23, 90, 106

Survivors 14 and 90 (the east arbiter's mask of bank 2, bank 1's west and
east turn) were caught by the workload run in signoff_01, and that run still
catches them through its one-bank fairness checks, besides its table access
rate miss. The sign-off's own proof step still counts 23 and 106 as
survivors.

Unchecked
---------

- The bad twin of the invariant proof had found no counterexample after
  150 minutes of PDR (frame 263). A counterexample needs a reset and the
  256-cycle initialization before the first request, so PDR's frames were
  still short of it. That the invariant is not vacuous is therefore shown
  only by the testbench, whose runs launch thousands of multicasts, and
  ``make mutant-proofs-bad`` does not pass yet.
- The miter for survivor 23 covers bank 2 alone. That the egress reads a
  bank's candidate fields only with ``cand_valid`` high is read from the
  RTL, not proved.
