Mackenzie-BIR protocol models
=============================

We check the invalidation protocol and the bank pipeline with two small
Murphi models. ``model/protocol.m`` holds the
messages between hosts and the slice, and ``model/pipeline.m`` holds one bank
cycle by cycle. Both are checked with rumur (Debian package ``rumur``), whose C
output is compiled with ``-O2 -mcx16`` and run with four threads.

.. code-block:: sh

   apt-get install -y rumur
   make model            # both models, each must end in "No error found"
   make model-mutants    # the broken variants below, each must fail

The results go to ``build/model``. A run fails when rumur or the compiler is
missing, when the verifier reports an error and when it runs past 300 s.
Neither target is part of CI.

Results
-------

Measured on the 15-core development machine with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - protocol
     - 5,978,527
     - 25,316,161
     - 81 s
     - no error
   * - pipeline
     - 16,922,712
     - 47,017,920
     - 92 s
     - no error

The protocol model's states split over its three start modes: normal mode
201,095, broadcast mode 713,663, and normal mode with one fault event
5,063,769.

Protocol model
--------------

The model has two hosts, two lines that fall into one set of one way (so the
second line evicts the first), two trackers and a two-entry replay buffer.
Each host has one request slot for ``RD_SHARED`` or ``WR_OWN`` and one for
``EVICT``, so a host can have an ``EVICT`` outstanding beside its own read or
write to the same line.

Channels follow the interface note. Each host's requests reach the slice in
order, which still holds with the ingress that lets a younger request pass to
another bank, because the model's lines fall into one set and so into one
bank. Its snoops arrive in order, and its acknowledgments and completions
arrive in any order and with any delay, independently of the snoops. A host
that holds a completion back stands for a host that keeps ``cpl_ready`` low.
The slice takes a request only with a replay entry free. A request that finds
its line busy, no free tracker or no usable way waits in the replay buffer,
and a request to a line that already waits there joins the queue behind it.
A tracker launches only when every final target has a snoop queue entry.

The hosts follow the rules of the interface note (What a host must do). A
snoop drops the host's copy (a modified copy is written back) and marks any
of its outstanding ``RD_SHARED`` or ``WR_OWN`` to that line, whose completion
then grants nothing. In broadcast mode a host may take a copy at any time
without a request.

Faults are a tracker timeout (before or after launch) and an uncorrectable
error that poisons the way, followed later by ``POISON_CLEAR``. A run with
faults allows one fault event, in normal mode only.

Data is tracked as a version per line. The model keeps, for every copy, whether
a newer write has happened since it was taken, and for memory whether a host
holds the line modified. The checks are:

- single writer: while a host holds a line modified, no other host holds it;
- no stale copy: no host holds a copy older than the line's newest write;
- a ``WR_OWN`` that needs no snoop finds no other copy of its line, and a
  ``WR_OWN`` tracker that ends without a timeout leaves none of the copies
  that existed at its launch;
- a busy way has exactly one live tracker, and a live tracker holds a busy way;
- every acknowledgment finds its host awaited (no stray acknowledgment);
- every request completes (rumur ``liveness``, from every state a state with
  no request outstanding can be reached), and no state is without progress.

After a timeout the two data checks are off for that line until no host holds
or awaits a copy of it, because the interface note makes the unacknowledged
hosts faulty. The grant's status and the table afterwards are still checked
through the other rules. Copies taken without a request in broadcast mode are
held only to the third check (see Findings).

What the protocol model leaves out:

- a third host, so no case with two sharers besides the requester, and no
  partial acknowledgment of one multicast;
- a set of more than one way, so neither the victim choice among ways nor a
  ``WR_OWN`` in a set that holds a poisoned way beside usable ones;
- faults in broadcast mode, more than one fault per run, and liveness in runs
  with faults (the deadlock check still runs there). Each of these took past
  the five-minute limit;
- ownership changes through AHB-Lite, ``ACK_FLUSH``, the completion discard
  after ``CPL_LIMIT``, and stalled snoop queues;
- ``RD_SHARED`` in broadcast mode (hosts there take copies without asking);
- the group snoops of an eviction in a broadcast region. The model snoops
  only the recorded sharers on an eviction, and a later ``WR_OWN`` in a
  broadcast region snoops the group anyway;
- the tracker generation. Because a timed-out tracker is withheld until its
  late acknowledgments arrive, the model asserts instead that no
  acknowledgment is ever stray.

Pipeline model
--------------

The model is one bank with one set of two ways, three lines (so a third line
evicts), two ports (port 0 on the west side FIFO and port 1 on the east), two
trackers, a two-entry replay buffer and a two-entry completion FIFO. One rule
is one clock cycle. Between cycles the environment may put a request into an
empty side FIFO, let an active tracker collect its acknowledgments, and take
a completion from the FIFO. Four requests are offered, after which the bank
must drain, and then the workload starts again from the table as it stands.

In each cycle:

- S3 issues one access in the order of the plan: the update from S6, a
  clear-busy write of a tracker that has collected its acknowledgments, the
  oldest ready replay entry whose line has no older entry, and a new request
  from the side FIFOs taken west and east alternately. A lookup needs a
  completion slot, and a new lookup also a replay entry, that no lookup in S4
  to S6 has claimed.
- The SRAM read data of a lookup is the table after every write issued in
  earlier cycles. S5 overlays the write in S4 (issued one cycle after its
  lookup) and the write being issued in S3 in the same cycle. Because the S6
  update always wins S3 in the cycle after the decision, no older update is
  ever left unwritten.
- S5 decides as in the interface note's outcome table: hit, miss into the
  lowest invalid way, victim with no sharers overwritten, victim with sharers
  made busy under an eviction tracker, or wait with its reason (a tracker, any
  tracker, a way, or order behind a waiting request to the same line).
- S6 pushes the completion, or writes the replay entry. On insertion the entry
  checks its reason again against the tracker states and against a clear-busy
  write issued in this cycle. A clear-busy write wakes every entry that waits
  for its tracker, for any tracker, or for a way.

The checks are:

- O1: at every compare, each way as seen by S5 equals the table as decided so
  far, and between cycles the SRAM equals it once the S6 update is written.
  A lost busy bit or sharer shows as a difference here.
- L4: the replay buffer never overflows, and every waiting entry has an event
  coming that will wake it (its tracker, or any tracker, still active).
- O3: the completion FIFO never overflows.
- order: one port's requests to one line are decided in arrival order.
- deadlock: the workload restarts only once the bank has drained, so a
  request that can never complete leaves a state without progress, which
  rumur reports.

What the pipeline model leaves out:

- the owned state and ``RD_SHARED`` of an owned line, timeouts, ECC
  correction and poisoning, maintenance writes, and the egress and completion
  path, whose latency becomes the free choice of when a tracker finishes;
- four ways, eight trackers, a four-entry replay buffer and a four-entry
  completion FIFO. Two of each reach every hazard above with fewer states;
- rumur ``liveness``, which did not end within the limit on 17 million
  states. Progress is checked by the deadlock check and the L4 wakeup check.

Findings
--------

The checked models carry the fixes below. Each can be turned off by a switch
at the top of its model, and ``make model-mutants`` shows that it then fails.

F1. ``EVICT`` overtaking the host's own request (interface note incomplete).
   Host A holds L shared and sends ``WR_OWN`` L, then drops its copy and sends
   ``EVICT`` L before the ``WR_OWN`` completes. The slice applies them in
   order: A becomes the only sharer and owner, and then is removed, so the
   line leaves the table. A then takes its ``DONE`` and writes L, while host
   B's ``WR_OWN`` L finds no sharer and snoops nobody. Two hosts hold L
   modified. The same happens with ``RD_SHARED`` and a stale copy. Proposed
   host rule: a host that sends ``EVICT`` for a line while its own
   ``RD_SHARED`` or ``WR_OWN`` for that line is outstanding must treat that
   request's completion as ``NOT_TRACKED``, as for a snoop. Forbidding the
   ``EVICT`` until the completion is a subset of this and is covered too.

F2. A set with every way poisoned stops the bank (plan and interface note).
   The interface note lets a request whose set has four busy or poisoned ways
   wait. With all four poisoned no way will free until ``POISON_CLEAR``, so the
   replay buffer fills with such requests, the bank takes no further request
   from any port, and an ``EVICT`` that software needs before the clear (F3)
   can no longer enter. The model reached this with its one way poisoned
   (it held line L0, which host 1 caches), two reads of line L1 filling the
   replay buffer, and host 1's ``EVICT`` of L0 unable to enter. Proposed fix: a request whose set has
   every way poisoned completes ``NOT_TRACKED`` at once. It waits only while a
   way of its set is busy.

F3. ``POISON_CLEAR`` forgets the lost line's sharers (interface note
   incomplete). Host A reads L, L's way takes an uncorrectable error and is
   poisoned, and software writes ``POISON_CLEAR``. The set no longer holds a
   poisoned way, so B's ``WR_OWN`` L misses and snoops nobody, and A keeps a
   stale copy. Proposed rule for software: write ``POISON_CLEAR`` for a way
   only after every host of the region's snoop group has dropped the lines of
   that set and has no grant for them outstanding. The model clears only then.

F4. Broadcast mode cannot keep copies taken without a request fresh
   (interface note should say so). Host B sends ``WR_OWN`` L in a broadcast
   region, host A is snooped as part of the group and acknowledges, and then
   A takes a new copy of L without a request before B's ``DONE`` arrives. B
   writes and A's copy is stale, and no slice rule can see it. The interface
   note should state that in broadcast mode the slice invalidates every copy
   that exists when the ``WR_OWN``'s snoops are launched, and that a copy
   taken without a request afterwards is ordered by software. The model
   checks exactly that weaker property.

The host rule for a snoop that overtakes a grant (What a host must do) and the
group snoop of a broadcast-mode ``WR_OWN`` were confirmed necessary: without
either the model fails (variants 1 and 3 below). The pipeline model found no
fault in the pipeline as the plan states it. The forwarding, the re-check on
insertion and the slot reservation counting S4 to S6 were each confirmed
necessary (variants 7 to 10).

Broken variants
---------------

With four threads the verifier may report either of two checks that a
counterexample breaks, whichever its threads reach first.

.. list-table::
   :header-rows: 1
   :widths: 4 26 18 52

   * - No.
     - Variant
     - Check that fails
     - Counterexample
   * - 1
     - protocol, ``HOST_RULE`` off
     - single writer, or copy survived a ``WR_OWN``
     - A's ``WR_OWN`` L misses and completes ``DONE``, but A holds the
       completion back. B's ``WR_OWN`` L snoops A, A acknowledges. A then
       takes its ``DONE`` and B its own: two writers.
   * - 2
     - protocol, ``EVICT_RULE`` off
     - single writer, or copy survived a ``WR_OWN``
     - F1.
   * - 3
     - protocol, ``GROUP_WIDENING`` off
     - copy survived a ``WR_OWN``
     - Broadcast region, A holds L without a request, B's ``WR_OWN`` L
       misses and completes without snooping A.
   * - 4
     - protocol, ``POISON_CLEAR_RULE`` off
     - single writer, or copy survived a ``WR_OWN``
     - F3.
   * - 5
     - protocol, ``POISONED_SET_FAILS`` off
     - deadlock
     - F2.
   * - 6
     - protocol, ``SILENT_COPIES_FRESH`` on
     - single writer, or copy survived a ``WR_OWN``
     - F4.
   * - 7
     - pipeline, ``FORWARD_SAME_CYCLE`` off
     - S5 sees a stale table entry
     - ``RD_SHARED`` L from port 1 looked up in cycle 1 and from port 0 in
       cycle 2. Port 1's new entry is written in cycle 4, the cycle of port
       0's compare, so port 0 finds L absent and enters it a second time.
   * - 8
     - pipeline, ``FORWARD_CLEAR`` off
     - S5 sees a stale table entry
     - ``WR_OWN`` L from port 1 hits a line shared by port 0 and writes it
       busy in cycle n. Port 0's ``RD_SHARED`` L is looked up in cycle n+1.
       The tracker's clear-busy write is issued in cycle n+2. Port 0
       compares in cycle n+3, sees L busy and waits for a tracker that is
       already free.
   * - 9
     - pipeline, ``RECHECK_ON_INSERT`` off
     - every waiting request has a wakeup coming (without that check: deadlock)
     - A ``RD_SHARED`` compares against a busy line in cycle k, and the
       line's clear-busy write is issued in cycle k+1, as the request is
       written into the replay buffer. The wakeup has passed and the entry
       waits forever.
   * - 10
     - pipeline, ``RESERVE_IN_FLIGHT`` off
     - completion FIFO overflow
     - Three ``RD_SHARED`` lookups that need no tracker are issued in
       consecutive cycles while the port takes no completion. Each saw a free
       slot in the two-entry completion FIFO when it was issued, and the
       third finds the FIFO full.

Testbench scenarios
-------------------

Each counterexample becomes a directed test on the RTL. The host models of
the testbench follow the host rules including F1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - From
     - Scenario and expected outcome
   * - 1
     - Port A sends ``WR_OWN`` L (untracked) and holds ``cpl_ready`` low.
       Port B then sends ``WR_OWN`` L. Expected: B's snoop reaches A while A's
       ``DONE`` is still queued, B completes ``DONE`` after A acknowledges, A's
       completion is delivered once ``cpl_ready`` rises, and the table ends
       with B as the only sharer, owned.
   * - 2 (F1)
     - Port A reads L, then sends ``WR_OWN`` L and ``EVICT`` L back to back.
       Expected: both complete ``DONE`` and L leaves the table. Port B's
       ``WR_OWN`` L then completes ``DONE`` with no snoop to A.
   * - 3
     - Broadcast-mode region, empty table. Port B sends ``WR_OWN`` L.
       Expected: every other host of the group is snooped, and B completes
       only after their acknowledgments.
   * - 4 (F3)
     - Port A reads L. A double-bit error is injected into L's way, and a
       lookup of the set poisons it. Port B's ``WR_OWN`` to a line of that set
       snoops the whole group less B. After ``POISON_CLEAR`` of that way, B's
       ``WR_OWN`` L snoops nobody, which is the behaviour that makes the
       software rule necessary.
   * - 5 (F2)
     - Double-bit errors poison all four ways of one set. ``RD_SHARED`` and
       ``WR_OWN`` to a fifth line of that set then complete ``NOT_TRACKED``,
       and requests to other sets of that bank keep completing.
   * - 7
     - Ports 00 and 15 send ``RD_SHARED`` to one untracked line of one bank in
       the same cycle, so the bank looks them up in consecutive cycles.
       Expected: one table entry with both as sharers. Repeat at lookup
       spacings 0 to 4 cycles and with ``WR_OWN`` as the first request.
   * - 8, 9
     - Port A's ``WR_OWN`` L invalidates one sharer, port C, whose testbench
       host acknowledges at once. Port C sends ``RD_SHARED`` L so that its
       lookup falls 0 to 6 cycles before and after the clear-busy write (sweep
       the acknowledgment delay). Expected: every ``RD_SHARED`` completes,
       snooping A, and the table ends with C as the only sharer, not owned.
   * - 10
     - Port A holds ``cpl_ready`` low, for fewer than ``CPL_LIMIT`` ticks,
       and sends back-to-back ``RD_SHARED`` to distinct lines of one bank
       until its ``req_ready`` falls. Expected: no completion is lost or
       repeated, and all arrive once ``cpl_ready`` rises.

Decisions made in the models
----------------------------

These were left open by the interface note and the plan and were fixed as
below to write the models. The specification should state them.

- ``EVICT`` waits for a busy line like the other opcodes, and a request that
  only waits behind an older request to its line is ready at once but issues
  only after that request has left the replay buffer.
- A ``WR_OWN`` that misses in a broadcast region enters the line busy with no
  sharer and takes a tracker for the group. Its completion leaves the
  requester and any host that did not acknowledge as sharers.
- A tracker that times out before launch leaves its recorded targets as
  sharers. Group members that were never snooped are not added.
- A ``RD_SHARED`` of an owned line whose only sharer is the requester leaves
  the line owned.
- A replayed lookup also needs a free completion slot. A new lookup needs a
  replay entry and a completion slot, counting every lookup in S4 to S6 and
  the decision in S6.
- S5 sees the tracker state as of the current cycle, including an
  allocation made by the request ahead of it and a tracker freed by this
  cycle's clear-busy write. The RTL allocates in S6, so S5 must count the S6
  allocation.
- S5 treats a request that S6 writes into the replay buffer in the same cycle
  as already waiting, so that a request to the same line one cycle behind
  joins the queue instead of overtaking it.
- A request waiting for a way is woken by any clear-busy write in its set.
