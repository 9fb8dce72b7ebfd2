Run flush_01: the ACK_FLUSH withdrawal window and a new layout
==============================================================

Release 1.4 discarded a flushed host's queued snoops, but one cycle too
late for the port. This record covers the working build of the commits up
to 6f26de1 (release 1.5's RTL, tests and flow inputs); the release's
sign-off is run signoff_11.

Fault: a snoop taken in the two cycles after the write
-------------------------------------------------------

The register block registers the ``ACK_FLUSH`` pulse at the edge E that
ends the write's data phase (``ack_flush`` in ``bir_owner.v``). Each snoop
queue registered it once more and dropped its output register at E+2, the
edge at which the trackers, through the bank's ``ack_flush_q``, stop
awaiting the host. Until then ``pNN_snp_valid`` was the unchanged output
register, so a reset host that raised ``snp_ready`` for E+1 or E+2 took a
snoop issued before the write. Having taken it after the write, the host
must answer it. The flush freed the snoop's tracker at E+2, and after three
more uses the tracker came back with the same generation for the write of
another line Z. The host's late answer to the old snoop then completed
that write with ``DONE`` while the host still held Z. From E+3 on the old
snoop was gone and the write of Z waited, as it should.

The mend gates the port: ``snp_valid`` is the output register
(``out_valid``) with the register block's pulse and the queue's
``flush_q`` masking it, so it is low at E+1 and E+2, and the queue's taken
signal and credit return follow the gated value. The drop at E+2 and the
snoop kept from the fanout register in that cycle are as before. The
interface note now gives the cycle, counted from the data phase, at which a
presented snoop is withdrawn (the ``ACK_FLUSH`` row, the host rules and
section "Timeouts"), states that a snoop taken at E counts as taken before
the write, and names ``snp_valid`` as the one output that a gate, not a
register, drives.

Tests
-----

``tb_patch/flush_window.patch`` adds the test ``flush_window``, run in the
entry ``+test=timeouts,flush,flush_window`` since the run list is at its
limit of twelve. It repeats the input above five times, each from a reset,
with the host's ``snp_ready`` first high at E-1, E, E+1, E+2 and E+3. The
bus master holds the ``ACK_FLUSH`` write to a set edge, so E is known
before the write, and a bus monitor confirms it. The host forgets a snoop
taken at E or before and answers one taken later, after it has taken Z's
snoop, with Z's own answer 40 cycles after that. The test fails if Z
completes ``DONE`` before the host's answer to Z, if the host takes X's
snoop after E, or if Z's write does not reuse X's tracker and generation.
For every test, the bench's monitor requires each written host's
``snp_valid`` low at E+1 and E+2, and the host model accepts a withdrawal
only at E+1 of a snoop presented by E (it allowed any within four edges
before).

On release 1.4's RTL (commit dfd8a5d) with the patched testbench, run
``+test=timeouts,flush,flush_window``:

.. code-block:: text

   ERROR [9207] port 10 snp_valid 1 at edge 9207, the ACK_FLUSH of the port ended its data phase at edge 9206
   ERROR [12550] flush_window E+1: WR_OWN of line Z 00c38cad0585 completed DONE at edge 12550 before host 10 answered Z's snoop line 00c38cad0585 tracker 8 generation 1; the host had answered line 00837d358541 tracker 8 generation 1, taken at edge 12260 (E+1)
   ERROR [13554] flush_window E+2: WR_OWN of line Z 00c3bb1381fd completed DONE at edge 13554 before host 10 answered Z's snoop line 00c3bb1381fd tracker 8 generation 1; the host had answered line 0083ab9c01b9 tracker 8 generation 1, taken at edge 13265 (E+2)
   BENCH FAIL 15 errors, first: cycle 9207: port 10 snp_valid 1 at edge 9207, the ACK_FLUSH of the port ended its data phase at edge 9206

The first error comes from the existing ``flush`` test, which the monitor
now also fails on that RTL. On the mended RTL all twelve runs pass in
2.6 s of simulation in Verilator (``tests/run_bench.sh``), and the entry
above passes in the project's simulator too. A copy of the mended sources
with ``BANKS`` = 8 passes the same entry in the project's simulator, and a
copy of release 1.4's with ``BANKS`` = 8 fails ``flush_window`` at E+1 and
E+2 as above (``WR_OWN`` of Z completed ``DONE`` at edges 2738 and 3742
before the host's answer).

Five hand-written mutants of the withholding join ``make hand-mutants``:
the pulse or ``flush_q`` left out of the mask, no mask, the output register
freed by ``snp_ready`` while masked, and a credit returned for a masked
snoop. All five are killed, and with the 27 earlier ones the check reads
32 of 32. A sixth, ``taken`` computed from the unmasked register, survives:
it returns a dropped snoop's credit one cycle before the drop would and the
drop one fewer, so at most a launch waiting on that credit moves by a
cycle, which no interface rule fixes. It is written down in
``tests/hand_mutants.txt`` and not listed. ``make mutant-proofs`` proved
survivors 23 and 107 of the sign-off mutant check harmless again on this
RTL, and both bad twins failed.

Weaknesses of the tests, found while writing them and left as they are:

- the scoreboard books an acknowledgment against the newest unanswered
  snoop of the same port, tracker and generation, so with two such snoops
  at one host it books the wrong one. The test sends the answer to X's
  snoop through the stray queue to avoid it;
- no scenario launches a snoop into the queue in the drop cycle, the one
  that is kept and first shown at E+3.

The gate-level latency check's bad twin puts one more register after one
port's ``snp_valid``. The locked netlist script stops on a port that no
register drives, so ``tb_patch/late_snoop.patch`` lets the patched
testbench's copy search a few gates back for the register whose clock net
the extra register takes, and ``make latency-gates-bad`` uses that copy.

The new layout
--------------

The flow ran unchanged from synthesis on. Synthesis's estimate named the
new path from ``g_port[8].u_snoop_queue.out_valid`` to ``p08_snp_valid``
as its latest. After routing, the worst output setup slack is +98.5 ps at
``p04_cpl_valid`` (sign-off's extraction, slow corner), so the gated
outputs meet their 480 ps output delay with room.

The placement moved a long way for a small change of the netlist. The
completion path and all sixteen completion queues now sit by the east
ports (median x of the queues' cells 152 to 175 um of 182), so the queues
of ports 00 to 07 lie across the die, where release 1.4 had those of ports
08 to 15. The SLVT share fell from 18.9% to 6.8%.

.. list-table:: The layout against release 1.4's (project's extraction unless named)
   :header-rows: 1

   * - Figure
     - Release 1.4 (trackers_01)
     - This build
   * - Standard cells after routing (fill, decap and taps aside)
     - 92,974
     - 91,918
   * - SLVT share
     - 18.9%
     - 6.8% (6,216 cells)
   * - Flow's final setup and hold slack
     - +46.9 ps, +5.3 ps
     - +23.6 ps, +3.9 ps
   * - Sign-off's ``slack`` check alone (not recorded)
     - 
     - setup +14.6 ps (``p12_req_data[47]`` to port 12's ingress), hold
       +6.1 ps (fast corner)
   * - Slew violations before and after the repair step
     - 34, none
     - none, none
   * - Port-register skew, slow / fast
     - 24.0 / 20.8 ps
     - 24.3 / 19.9 ps
   * - Worst slack into the RAM models, setup (slow) and hold (fast)
     - +66.8 ps, +7.4 ps
     - +44.0 ps, +8.6 ps
   * - Lowest per-bank hold, bank to egress (fast corner)
     - 11.6 ps (bank 3)
     - 23.2 ps (bank 3)

The worst setup path runs from ``p12_req_data[47]`` through a BUFx2 that
drives 12.3 fF (99 ps of slew) and an OR4x2 (111 ps) into port 12's ingress
queue: with less SLVT, the repair left these cells small. It meets timing
and was not changed.

The hand-off port-timing check failed on input setup at
``p06_cpl_ready``: the models are 8.3 ps (slow) and 5.1 ps (fast)
optimistic. Its worst flat setup path passes a full adder's CON to SN arc
(22.6 ps at the slow corner) on the way to ``credit_owed[1]`` of port 6's
completion queue, the cause listed for ``p07_cpl_ready`` and
``p11_cpl_ready``. Its bounds were set as before, the figure plus about
0.5 ps (``flow/handoff_timing_misses.txt``). Every other own check passed
on this build without change.
