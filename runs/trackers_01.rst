Run trackers_01: two tracker faults, the RAM check derates and a new layout
===========================================================================

Release 1.3 had two faults that show at the ports, and one constraint that
did not do what its comment said. All three touch the RTL or the SDC, so
release 1.4 brings them, with release 1.3's log change, into a new layout
run from synthesis on. This record covers the working build of the
commits up to dfd8a5d; the release's sign-off is run signoff_10.

Fault 1: a request woken by an earlier use of its tracker
---------------------------------------------------------

A tracker went from ``COMPLETING`` to free as soon as its clear-busy
payload entered the bank's two-entry clear-busy buffer, before that write
reached the table. The replay buffer's wakeup names the awaited eviction
by tracker number alone, so a request that took the same tracker in that
gap was woken by the earlier use's write and looked up again while its own
eviction still ran. It then chose a second victim: in the input that
showed it, line C evicted both L3 and the line B that host 7 had just been
granted.

The mend keeps a tracker out of the bank's ``free`` vector until its
buffered clear-busy write has been issued to the table (``writing_q`` in
``bir_bank_trackers.v``). Every tracker end passes through that buffer, so
no other place signals an end by a tracker number that can already be in
use again. Acknowledgments carry the generation, which fault 2 concerns.

Fault 2: a stale snoop answered after ``ACK_FLUSH``
---------------------------------------------------

``ACK_FLUSH`` cleared the trackers' pending bits and so freed a withheld
tracker, but the snoops of that tracker's earlier uses stayed in the
flushed host's snoop queue. After four more uses the 2-bit generation came
round to them, and the host's answer to an old snoop completed a later
write with ``DONE``. Each snoop queue now registers its host's bit of the
register block's ``ack_flush`` pulse and, one cycle later (the cycle in
which the trackers clear the bits), drops its four-entry buffer and its
output register, keeps a snoop that arrives from the fanout register in
that cycle (its tracker still awaits the host), and returns the dropped
entries' credits as one count (``snp_credit`` is three bits a port). The
interface note states the rule in the ``ACK_FLUSH`` row and in section
"Timeouts".

Fault 3: the RAM models' checks carried no derate
-------------------------------------------------

Both SDC files set the 10% derate of the three typical-only RAM models
with ``-cell_delay`` alone, which leaves their setup and hold checks at a
factor of 1.0. Check derates of 1.10, early and late, now enlarge both
checks. The timer applies them: the worst hold path into a sharer-table
way reads

.. code-block:: text

    55.0  302.0   library hold time        (50 ps in the typical Liberty)
   -55.0 1089.3   library setup time

``make macro-slack`` (new, with a bad twin that asks for 1 ns and must
fail) reports the worst slack into the models' data, address and enable
pins at each corner, project's extraction, functional mode:

.. list-table::
   :header-rows: 1

   * - Model
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``fakeram_256x64`` (16)
     - +66.8 ps
     - +71.7 ps
     - +420.1 ps
     - +7.4 ps (``g_bank[3].u_bank.g_way[1]``, ``addr_in[5]``)
   * - ``fakeram7_256x34``
     - +89.1 ps
     - +114.3 ps
     - +426.4 ps
     - +22.4 ps
   * - ``fakeregfile_64x64``
     - +115.8 ps
     - +111.1 ps
     - +463.9 ps
     - +17.3 ps

Sign-off times both modes at every corner with the same derates; its
slack check passed (run signoff_10 gives its figures).

Tests
-----

Two tests join the testbench patch (``tb_patch/trackers.patch``), each in
an existing run entry, since the bench is at its limit of twelve runs:

- ``victims`` (``+test=eviction,victims``) repeats the input of fault 1
  with C's request swept from 12 to 22 cycles after host 4's, with prompt
  and with 400-cycle late answers from host 7. It checks one victim per new
  line, B kept unless it is C's only victim, every status, the set's
  contents and ``TIMEOUT_COUNT`` against the ``TIMEOUT`` and
  ``NOT_TRACKED`` completions, and fails if the sweep never reaches the
  gap;
- ``flush`` (``+test=timeouts,flush``) repeats the input of fault 2: no
  stale snoop reaches the host after the flush, Z's write completes only
  after the host's answer to Z's snoop (or with ``TIMEOUT``), and five
  snoops reach the host back to back afterwards. The host model accepts a
  withdrawn snoop only after an ``ACK_FLUSH`` of its port.

On release 1.3's RTL with the patched testbench:

.. code-block:: text

   ERROR [10572] two misses in set 63, C 15 cycles after host 4: 3 evictions (L1 L3 B) for the two new lines, expected one each
   ERROR [14479] ... host 7 slow: TIMEOUT_COUNT against TIMEOUT and NOT_TRACKED completions reads 1, expected 0
   ERROR [8876] host 10 is still presented line 0042e6686c51 tracker 8 generation 1 10 cycles after ACK_FLUSH
   ERROR [9164] WR_OWN of line 0042f5dfed91 by port 12 completed DONE while port 10 still caches it
   ERROR [9215] WR_OWN of line Z 0042f5dfed91 completed DONE at 9164 before host 10 answered its snoop

On the mended RTL all twelve runs pass, in 4.6 s of simulation in
Verilator with the tests below (``tests/run_bench.sh``).

``make hand-mutants`` runs hand-written mutants of the mends through the
test that must catch each, beside the sixteen of the log logic: the
tracker's free vector without the write flag, the flag never set, and for
the flush an ignored pulse, a kept output register, a kept buffer, no
credit or one credit returned, the wrong host's bit, and an egress that
adds one credit a cycle. The first versions of the tests left four of them
alive. The flush test then flushed four stale snoops instead of one, and
the victims test gained a sweep with neighbour writes that put another
clear-busy write ahead of the eviction's, which killed three. The fourth,
a flag cleared by any write that leaves the buffer, frees a tracker at most
one cycle early, in a cycle in which the bank neither decides nor issues a
lookup: an instrumented simulation of all twelve runs counted 173 such
cycles and no decision in them, and a property-checker run on the bank,
with the completion path's behaviour assumed and not proved, found the
flag equal wherever it is read. That run is not part of the project's
checks, and the mutant is not listed.

The sign-off mutant check of this build (a full ``signoff run`` of the
working build, not recorded) kept a new survivor beside the two known
ones: ``u_cpl_east.credit_ok[5]`` stuck at 1 in ``take_central``
(``bir_cpl_side.v``, port 13's push of the central completion queue's head
without a credit). No test filled a port's completion queue while a
tracker's completion for that port waited. The ``backlog`` test
(``+test=stalls,backlog``) does so on each of the 16 ports with a
``DONE`` and a ``TIMEOUT`` write, and fails on that mutant and on the
same mutant at port 00:

.. code-block:: text

   KILLED central_without_credit_port13: BENCH FAIL 1 errors, first: cycle 7484: watchdog: 63 requests outstanding and nothing completed for 5000 cycles
   KILLED central_without_credit_port00: BENCH FAIL 11 errors, first: cycle 15097: port 0 completion for tag 390 that is not outstanding (status 0)
   hand mutants: 27 of 27 killed

The known survivors, drawn as 24 and 108, are those that ``make
mutant-proofs`` names 23 and 107. Both proofs passed again on the mended
RTL, and both bad twins failed. ``make rtl-equivalence``, which proved the
completion path's split equal to release 1.1, fails on this RTL, whose
function differs from release 1.1's; it stays outside CI.

The new layout
--------------

The flow ran unchanged on the new RTL and SDC. Its first pass showed two
things that the sign-off run's electrical and hand-off checks then
confirmed:

- 34 inputs of INVx4 leaves of the scan-enable tree, all on one net that
  the timing repair had built, had 0.33 ns of slew at the slow corner
  against the SDC's 0.32 ns. Sign-off times the limits with ``scan_en``
  free; the flow's final summary held it at 0 by case analysis and so saw
  none. The hold ECO stage after detailed routing now runs
  ``repair_design`` with ``scan_en`` free to 5% under the limits (2 cells,
  34 violations to none), and the final summary and ``make check-route``
  count the violations the same way;
- the hand-off port-timing check failed on input hold at eight ports and
  six ports (slow and fast) whose long port nets moved, the listed cause
  of the models' lumped pin load. Their bounds were set as before, the
  largest figure plus about 0.5 ps (``flow/handoff_timing_misses.txt``).

The completion path's cluster now sits by the west ports, so the east
ports' completion queues lie across the die. After the tree the worst path
ran from port 8's completion queue to ``p08_cpl_data[1]`` (-84.9 ps before
that stage's repair, through SLVT buffers), and the SLVT share came out at
18.9% against release 1.3's 8.3%. A first pass on the RTL before the log
logic lost the nets kept for release 1.3's ECO (same function) gave 92,096
cells, 8.0% SLVT and +9.7 ps of setup: the placement moves that much with
a small change of the netlist.

.. list-table:: The layout against release 1.3's (project's extraction; sign-off figures in signoff_10)
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO, eco_01)
     - Release 1.4 (this build)
   * - Synthesized cells (sign-off's count)
     - 76,541
     - 77,166
   * - Standard cells after routing (fill, decap and taps aside)
     - 91,667
     - 92,974
   * - SLVT share
     - 8.3%
     - 18.9% (limit 25%)
   * - Hold cells (HB1 to HB4)
     - 1,977 in release 1.2
     - 2,141
   * - Setup, hold after routing
     - +30.0, +7.0 ps in release 1.2 (check-route)
     - +46.9, +5.3 ps
   * - Port-register skew, slow / fast
     - 24.3 / 22.1 ps
     - 24.0 / 20.8 ps
   * - Hold into the egress from bank 3, fast corner
     - 13.8 ps (release 1.2)
     - 11.6 ps, still the lowest per-bank figure
   * - Router DRC, slew and capacitance violations
     - 0
     - 0, 0, 0

Every own check passed on this build with its bad twin: check-route,
equivalence-route, scan-shift, reset-x (``req_ready`` 260 cycles after
``rst_n``), latency-rtl and latency-gates (8 cycles), check-vt, port-skew,
bank-slack, macro-slack, power-breakdown-bad, handoff with handoff-bad and
handoff-timing-bad.

Not done: the SLVT rise was not traced further than the tree stage's
worst path, and the completion cluster's side was left to the placer as in
earlier releases.
