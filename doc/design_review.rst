Mackenzie-BIR design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it. Findings O1 to O5 concern ordinary operation, L1 to L5 limits,
errors and mode changes, and B1 to B3 budgets. Findings R1 to R5 come from a
second reading of the plan and of the interface rules, M1 to M4 from the
protocol models and V1 from the testbench. T1 to T7 come from a separate
reading of the plan's throughput section and its model, against the
requirements only, and U1 to U8 from a further separate reading of the
changed ingress (the crossbar that sees both entries of each queue) before
its RTL was written. W1 to W12 come from a separate reading of the RAM clock
gates of release 1.1 (a clock gate in each RAM wrapper, enabled by the
macro's chip enable) before their RTL was written, with each case run on a
copy of the RTL or on the clock-tree stage of release 1.0. X1 to X15 come
from a separate reading of the intended changes of release 1.2 (the way
model, the way clock gates and the completion path split by side), which
ran alongside their RTL work: its cases on the ways were run on copies of
the RTL with both way models, and those on the completion path were worked
from the intended change and the release 1.1 RTL. Y1 to Y3 come from a
separate reading of the change of release 1.3 (logs that keep the first
event and are cleared with their count) before its RTL patch was settled:
its cases were worked through the register unit's AHB-Lite pipeline and run
on copies of release 1.2's RTL, and the log flops were traced in release
1.2's routed netlist. Every finding below held for the
plan or the interface note as first written; both now carry each fix, but
where a row says open. The last column names the testbench run, protocol model or flow
step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - A ``WR_OWN`` looks up line L; a ``RD_SHARED`` to L looks it up two
       cycles later, before the first update is written, sees L not busy and
       overwrites the busy entry. A request can also miss a clear-busy write
       and wait for a wakeup that has passed.
     - S5 forwards from every table write issued after its own lookup and
       from older updates not yet written. The clear-busy write wakes the
       replay buffer.
     - pipeline model; run ``hazards`` (two ports on one set at spacings 0
       to 4)
   * - O2
     - high
     - Masking the tracker's targets with the region's group dropped sharers
       outside the group, and broadcast mode snooped hosts that the tracker
       never waited for.
     - The group never removes a recorded sharer. Final targets and the
       region's timeout are written back to the tracker at S8, before any
       acknowledgment can arrive.
     - run ``broadcast`` (sharers inside and outside the group, both modes)
   * - O3
     - high
     - Two completions for one port in one cycle from two banks, and one more
       from the tracker path, with no place to hold them.
     - Four-entry completion FIFO per bank, slot reserved at S3; per-port
       arbiters; completion order is free.
     - run ``stalls`` (``cpl_ready`` throttled at random); the scoreboard
       checks one completion per request
   * - O4
     - medium
     - Without a write mask the clear-busy write needs the whole entry, but
       the tracker held no tag or requester.
     - The completion path reads the payload RAM and returns tag and
       requester to the bank for a full-entry write.
     - run ``timeouts`` (sharer vector after a timeout)
   * - O5
     - medium
     - An eviction tracker took the waiting request's payload, completed it,
       and the request later completed again.
     - Eviction trackers send no completion; the freed way wakes the waiting
       request.
     - run ``eviction``
   * - L1
     - high
     - The victim's only sharer never acknowledges; the same way is chosen
       again forever, and four such requests stop the bank.
     - After an eviction timeout the victim stays and the waiting request
       completes ``NOT_TRACKED`` without another eviction.
     - run ``eviction`` (silent host on the victim); protocol model
   * - L2
     - high
     - One host holds ``snp_ready`` low, the multicast register waits for its
       credit and every bank stops.
     - Timeout counted from allocation; the arbiter skips candidates whose
       targets lack credit and S7 bounces a multicast that fails the final
       check.
     - run ``errors`` (one host's ``snp_ready`` low, the others measured)
   * - L3
     - high
     - A double-bit error in a way with sharers is taken for a hit and
       overwritten; later writers snoop nobody.
     - The way is written poisoned and never allocated until cleared; while a
       set holds a poisoned way every ``WR_OWN`` in it snoops the whole group.
     - run ``errors`` (single and double error injection)
   * - L4
     - high
     - The replay buffer is checked at S3 but filled at S5, so requests are
       lost; a wakeup between S5 and insertion is missed.
     - A lookup is issued only with a replay slot and a completion slot
       reserved; each entry checks its wait condition again on insertion.
     - pipeline model; run ``hazards`` (many ports on one busy line)
   * - L5
     - high
     - A second region's staged word overwrites the first region's pending
       change.
     - The second word copies the entry into a commit register; table writes
       get wait states while a commit is pending.
     - run ``ownership`` (back-to-back commits during traffic)
   * - B1
     - high
     - Two snoop slots per port and two acknowledgment credits cap a common
       sharer at 0.5 multicasts per cycle.
     - Five snoop entries per port and four acknowledgment credits.
     - run ``workload`` (``multicast_rate``)
   * - B2
     - high
     - Broadcast mode widens the targets at S7 to a port whose snoop queue is
       full.
     - Credits are checked again at S7 on the final targets; a failing
       multicast is bounced back to its bank.
     - run ``broadcast`` (one full snoop queue)
   * - B3
     - medium
     - The channels between macro columns came out below the 14 um that rows
       need for taps.
     - 20 um channels, 14 um edge strips, 6 um blocked pin gap, core near
       248 by 236 um.
     - floorplan check in CI; ``signoff --early`` tap rule
   * - R1
     - high
     - A region in broadcast mode: host 4 caches line L without reporting it.
       Host 0's ``WR_OWN`` to L misses with no sharer and completes in the
       bank, since the mode was read only by the egress. Host 4 keeps a stale
       copy.
     - The 256 mode bits are kept in flops that every bank reads at S5; every
       ``WR_OWN`` in a broadcast region takes a tracker and launches, hit or
       miss.
     - run ``broadcast`` (miss with no recorded sharer)
   * - R2
     - high
     - Host A's ``WR_OWN`` completion waits in its queue; host B's ``WR_OWN``
       to the same line snoops A, which acknowledges, and B writes. A then
       takes its old completion and also writes.
     - Host rule: a snoop for a line with the host's own request outstanding
       makes that request's completion grant nothing; the host requests
       again.
     - protocol model; run ``hazards`` (delayed completion)
   * - R3
     - high
     - Host 3 holds ``cpl_ready`` low. Its queue fills, a tracker completion
       for host 3 waits in the shared path, and every bank's completion FIFO
       blocks behind it.
     - Per-port stall timer: after ``CPL_LIMIT`` ticks the port's completions
       are discarded and counted, so the shared paths never wait for long.
     - run ``stalls``
   * - R4
     - high
     - A tracker times out with host 9's acknowledgment outstanding and is
       reused through its four generations; host 9's late acknowledgment then
       matches the new use and clears its bit for another line.
     - A tracker that timed out with acknowledgments outstanding is withheld
       until they arrive or software flushes the host.
     - run ``timeouts`` (late acknowledgment after reuse)
   * - R5
     - medium
     - With eight banks the XOR fold scaled by multiply and shift takes the
       bank from address bits [25:23] and [41:39], so a buffer inside one
       512 MB block uses one bank.
     - The folded value's bit order is reversed before scaling, so address
       bits 10 to 12 choose the bank.
     - run ``hash`` (contiguous buffer)
   * - R6
     - medium
     - Every port sends requests to random banks. The crossbar sees only the
       head of each port's two-entry queue, so a bank idles while the ports'
       heads wait for other banks: the least used bank made 0.89 table
       accesses per cycle in a trial workload, against 0.98 required.
     - The crossbar sees both entries of each port's queue (U1 to U8), which
       raised the figure from 0.893 to 0.928. Still open: the plan's
       throughput section shows that none of the modelled arrangements of
       ingress and side FIFOs that fit the frozen core reaches 0.98 with
       random draws (T1 to T7). The interface note states the limit.
     - run ``workload``, whose first saturating window spreads every port
       over all banks at random; its figure is 0.928 for the least used bank
       (seeds 2 and 3 gave 0.914 and 0.925), judged by sign-off's goal;
       open
   * - M1
     - high
     - Protocol model: host A holds L, sends ``WR_OWN`` L, drops its copy and
       sends ``EVICT`` L. The slice applies both in order and L leaves the
       table; A then takes its grant and writes while B's ``WR_OWN`` snoops
       nobody.
     - Host rule: an ``EVICT`` sent while the host's own request for the line
       is outstanding makes that completion grant nothing.
     - protocol model
   * - M2
     - medium
     - Protocol model: all four ways of a set poisoned. Requests to the set
       wait for a way that never frees, fill the replay buffer and stop the
       bank, including the evictions that software needs before a clear.
     - A request whose set has four poisoned ways and no busy way completes
       ``NOT_TRACKED`` at once.
     - protocol model; listed in the test plan for run ``errors``
   * - M3
     - medium
     - Protocol model: A reads L, L's way is poisoned and cleared, and B's
       ``WR_OWN`` L misses and snoops nobody while A keeps its copy.
     - Software rule: clear a poisoned way only after the region's group has
       dropped that set's lines.
     - protocol model
   * - M4
     - low
     - Protocol model: in broadcast mode A acknowledges B's group snoop and
       takes a new unreported copy before B writes.
     - Stated as a limit: the slice invalidates the copies that exist when
       the snoops launch; later unreported copies are ordered by software.
     - protocol model (checks the stated property)
   * - V1
     - low
     - Testbench, broadcast region: a ``RD_SHARED`` of a line owned by host
       12 snooped hosts 1, 3, 9 and 12, where the outcome table named only
       the owner. The interface note widened only ``WR_OWN``.
     - The interface note now widens every snoop of a line in a broadcast
       region (the owner's snoop of a ``RD_SHARED`` and eviction snoops too),
       which costs only extra invalidations of unreported copies.
     - run ``broadcast`` (the owner's snoop of a ``RD_SHARED`` from inside
       and outside the group, and eviction snoops, widened by the victim's
       region and not the waiting request's)
   * - T1
     - high
     - Throughput section: the figure depends on what "spread over all
       banks" means. With independent random draws a bank gets about 790
       requests in a 1,500-cycle window, with a spread of 24, more than the
       0.02 margin. Traffic that visits every bank once in four requests of
       a port gives the present design about 0.99.
     - The plan states the traffic, its warm-up and window. The random-draw
       criterion measures buffering rather than the bank, and is listed as
       open with R6.
     - workload run (random draws); throughput model
   * - T2
     - high
     - The model's 400 cycles of load before each window flattered the large
       buffers: eight visible entries with eight-entry side FIFOs gave 0.988
       after 400 cycles and 0.967 after 12,000.
     - The model now loads for 10,000 cycles, and the table was recomputed.
       No arrangement reaches 0.98 in steady state.
     - throughput model
   * - T3
     - medium
     - The 3/(N+3) idle bound of the first text is a long-run figure for one
       bank with random service times, not the least of four banks in one
       window, and its match with the model was a coincidence.
     - The section now gives the arrival spread in one window and the
       model's causes of idle cycles instead.
     - throughput model
   * - T4
     - medium
     - The cause named first ("no buffered request for the bank") explains
       1% of the present design's idle cycles. 54% wait behind another
       bank's head and 45% are a request still in the crossbar stage.
     - The section names both causes, and the model counts them.
     - throughput model
   * - T5
     - medium
     - The model leaves out the scheduler's replay and completion slots,
       clear-busy writes and waits for a tracker. Limiting issue to four
       lookups in five cycles gave 0.888.
     - Stated in the section as left out. Each can only lower the figures.
     - not modelled; listed
   * - T6
     - medium
     - The costed arrangement was not the cheapest of its kind (ten visible
       entries with two-entry side FIFOs hold fewer requests for a higher
       figure), and two table rows were mislabelled.
     - Table corrected and extended. The cost now names the utilization
       that would follow, about 82% of the frozen core.
     - throughput model
   * - T7
     - low
     - A pass or fail on one window of one seed is a coin toss near the
       limit.
     - The workload run keeps its one window. The model's figures are over
       20 windows. A criterion over several windows is for the requirements
       to set.
     - listed
   * - U1
     - medium
     - The change was called free of cost, with one 2:1 mux per port and no
       timing budget. Each bank needs its own entry mux per port (64 muxes of
       64 bits), the second entries add 1,024 nets along the edge strips, and
       the request gains a gate level (20 to 35 ps at the slow corner) in a
       stage without a spare cycle.
     - The plan's throughput section states the muxes, the nets and the slack
       budget, with acceptance criteria after routing (crossbar-to-bank setup
       slack above 10 ps, global route within free tracks, the frozen
       outline).
     - per-bank slack report; run record of the change
   * - U2
     - medium
     - The new interface row "requests to one bank are applied in arrival
       order" is false: a request that waits in the replay buffer is passed by
       a later one of its port to another line of the same bank. Banks are not
       defined for a host either.
     - The row now reads "one port's requests to different lines: the order is
       free". No host rule depends on order across lines (R2, M1, M3 and the
       victim rule concern one line or one set).
     - run ``hazards`` (bypass cases)
   * - U3
     - medium
     - The plan's queue cases "a push lands in the first register when both
       are taken" and "a push fills the second when the second is taken
       alone" cannot happen, since ``req_ready`` is registered from the second
       register's next state. Building them would add a mux input on the
       block's worst input path.
     - The plan lists the four reachable cases. The first register keeps its
       two-way input, and the second entry's request is gated by the second
       register's full bit, since its data is not reset.
     - RTL; run ``hazards``
   * - U4
     - medium
     - A cheaper step was not weighed: swap the two entries inside the ingress
       when the head is refused and the other entry is for another bank,
       leaving the crossbar as it is. The model gives it 0.910 against 0.915,
       but the longest wait of a request grows from 64 to 238 cycles.
     - Weighed in the plan's throughput section. The crossbar that sees both
       entries keeps the 64-cycle longest wait and is kept.
     - throughput model
   * - U5
     - low
     - The plan does not weigh the gain (0.890 to 0.915 in the model, every
       window below 0.98) against reopening the freeze, and names no expected
       figure or acceptance criteria.
     - The plan states the expected figure and the criteria. The RTL freeze,
       Size and R6 texts are renewed when the RTL lands.
     - plan, RTL freeze
   * - U6
     - low
     - "The bound above" named a bound the section no longer stated, "no
       arrangement" meant "none modelled", and the figures depend on the
       window length (0.890 over 1,500 cycles, 0.910 over 6,000).
     - Reworded. The window length is given with the figures.
     - plan
   * - U7
     - low
     - The model's caveat that left-out effects "can only lower the figures"
       is not shown: the workload counts clear-busy writes as accesses, and
       the figures hardly move with the update share.
     - The section says only that these effects are not modelled.
     - plan
   * - U8
     - low
     - No test drives the new behaviour, and the models note still relies on a
       host's requests arriving in order.
     - Directed cases for a second entry that must pass a held head and one that
       must not (one line), and the models note explains why in-order arrival
       still holds there (its lines fall into one bank).
     - run ``hazards``; protocol model
   * - W1
     - high
     - The testbench's way model applies an error injection on its own clock
       edge, and the bench waits two cycles after each one. With the ways
       gated, an idle way sees no edge, so the next injection overwrites the
       request: run ``errors`` ends in ``BENCH FAIL`` (20 errors, bank 0 set
       230 with three ways left unpoisoned), and the bench, coverage, mutant
       and gate-level checks fail with it.
     - Release 1.1 kept the sharer-table ways on a free clock and gated
       only the ownership table RAM and the payload RAM. In release 1.2 the
       way model applies each injection when the testbench requests it, and
       the ways are gated (run ramgate_02, X13).
     - run ``errors``; make function
   * - W2
     - high
     - An ``ICGx1`` driving a RAM clock pin (25 fF, 32.5 fF with the wire)
       gives 330 to 420 ps of slew at the pin at the slow corner, against the
       cells' 320 ps and the macro's 227 ps limits, and repair may not resize
       a clock gate.
     - The RAM keeps its ``BUFx12`` as the pin's driver, with the gate ahead
       of it (``flow/cts.tcl``).
     - sign-off electrical and clocks
   * - W3
     - high
     - With the gate at the leaf's parent, the RAM clock arrives 171 ps later
       than in release 1.0, and the ownership table's read path goes from
       +52.4 to -137.3 ps.
     - As W2. The gate takes the clock one level above the leaf's parent, so
       its delay stands in for that level's and the pin is clocked near the
       leaf level.
     - clock-tree stage summary; sign-off slack
   * - W4
     - medium
     - The gate's enable is checked against the gate's clock pin, which is
       clocked earlier than the RAM pin, with a setup time of up to 98 ps
       against the RAM's 50 ps: the worst way fell from +143.9 to -27.9 ps at
       the leaf's parent, and the ownership table from +147.1 to +51.8 ps.
     - Setup repair runs after the gates are hung on the tree. The ways are
       not gated (W1). On the routed layout the gated RAMs' enables keep
       116, 98 and 453 ps of setup at the slow corner (owner, payload read,
       payload write).
     - run ramgate_01; sign-off slack (gating checks)
   * - W5
     - high
     - The scan shift check's netlist reader requires every clock gate's test
       enable to come from ``scan_en``, and a tie gives 19 faults, so
       ``make scan-shift`` fails.
     - The test enable is ``scan_en``, as on the inferred gates. The chip and
       write enables stay held off by ``scan_en``, so the RAMs remain idle in
       shift while their clock runs.
     - ``make scan-shift``, ``scan-shift-bad``
   * - W6
     - medium
     - With the test enable tied low, shift mode's case analysis stops the
       RAM clocks, and 98 flop inputs fed only by the RAMs go unconstrained.
     - As W5.
     - sign-off constrained (shift mode)
   * - W7
     - medium
     - The project's equivalence step builds its reference without the kit's
       flop library and stops on the unknown clock gate cell.
     - The reference also reads the flop library of the primary threshold
       voltage (``tools/``).
     - ``make equivalence``, ``equivalence-route``, ``equivalence-bad``
   * - W8
     - medium
     - The mutant proofs read the RTL with black boxes for the macros only,
       so they stop on the clock gate cell.
     - A black box for the clock gate cell beside the macros' (the gate only
       drives a macro clock pin).
     - ``make mutant-proofs``, ``mutant-proofs-bad``
   * - W9
     - medium
     - The project's own RTL simulations read the locked file list, which
       has no model of the clock gate cell, and stop.
     - The kit's flop model file is read where it lies, on each command
       line, ahead of the file list.
     - ``tests/run_bench.sh``, ``make latency-rtl``, the simulator's
       four-state run
   * - W10
     - medium
     - With the gate driving the pin, 1,266 RAM input pins fall below the
       10 ps hold margin at the fast corner (about 4,000 more hold buffers).
     - As W2 and W3: the pin stays clocked near the leaf level.
     - sign-off hold; hold buffer count
   * - W11
     - low
     - A tied test enable adds constant mutant sites that no run can catch.
     - As W5: no constant is added.
     - make mutants
   * - W12
     - low
     - The payload's two gates, reset, the table walks and glitches were
       worked through: both enables come from flops or are settled well
       before the edge (enable hold 127 ps or more), and the workload never
       reads and writes one payload address in one cycle. Idle read data now
       hold the last word instead of X.
     - None needed.
     - runs ``reset`` and ``workload``; sign-off gate-level runs
   * - X1
     - high
     - A register on the bank FIFO heads towards a side, with the pop still
       returned in the same cycle, grants a head twice and loses the next
       entry: the copy captures the head again at the edge that pops it.
       Clearing the copy on a grant leaves one pop every second cycle.
     - No register was added. A later stage must move entries into a small
       buffer per side against credits and pop on that handover.
     - open for a later release; runs ``stalls``, ``soak``, ``workload``
   * - X2
     - high
     - A register on the central word towards a side, while the centre still
       pops on ``credit_ok``, lets one credit be spent twice, and the port
       queue's two-bit count then wraps, losing or repeating completions.
     - No register was added: the central pop and ``take_central`` still
       read the same credit flop in the same cycle.
     - ``make rtl-equivalence``; runs ``stalls``, ``timeouts``
   * - X3
     - medium
     - The credit loop is exactly four cycles for four credits, so any added
       stage caps a port at 4/5 of a completion a cycle, and a central
       handover that waits for each accept halves the central drain.
     - No stage was added (X1, X2). The loop length is now given in the plan.
     - ``make rtl-equivalence``; run ``workload`` (multicast rate 1.000)
   * - X4
     - medium
     - Regions that hold port logic at the edges overflowed global routing
       or cost the bank paths slack in earlier runs, and the paths that stay
       central cross half the die in one cycle.
     - Tried as runs place_12 to place_14 with edge strips: skew over its
       bound and 2,554 cells, or 934 tracks of overflow. The release keeps
       no regions, and the queues' half is a listed miss.
     - ``make check-floorplan`` (listed miss); sign-off slack
   * - X5
     - low
     - Per-side copies of ``tick`` and ``CPL_LIMIT`` need the same depth on
       both sides, no enable and the owner's reset value, or the sides count
       differently and a four-state start reads a limit of 0.
     - No copies were made.
     - run ``stalls``; the simulator's four-state run
   * - X6
     - medium
     - The gate's clock pin is 80 to 85 ps ahead of the macro pin and its
       setup time is 79 ps against the RAM's 50 ps, so the enable keeps 92 to
       104 ps less than the chip enable. On release 1.1's placement that
       would leave about 15 ps before repair. W4's -27.9 ps was measured with
       the gate at the leaf's parent, not one level above.
     - The enable stays combinational. On the routed layout the worst way
       gate enable keeps +86.4 ps at the slow corner after repair.
     - sign-off slack (gating checks); run ramgate_02
   * - X7
     - medium
     - An exact enable one stage earlier needs the S5 compare's result a
       cycle early, and a looser one keeps the ways clocked under load.
     - Not needed (X6).
     - run ramgate_02
   * - X8
     - low
     - Idle ways now hold their last word instead of X. No consumer reads a
       way output without a lookup in the same access, checked against the
       bank's code.
     - None needed.
     - the twelve runs on the gated RTL; sign-off gate-level runs
   * - X9
     - low
     - Hold at the way pins with the gate ahead of the pin's buffer: at
       least 19.4 ps at the fast corner (15.2 ps in release 1.1), enable hold
       at least 155 ps.
     - None needed; the tree stage hangs all 19 gated RAM pins as W2 and W3.
     - sign-off hold
   * - X10
     - low
     - In shift ``scan_en`` opens the gate and holds the chip enable off, so
       the ways are clocked and idle, and every gate's test enable follows
       ``scan_en``.
     - None needed.
     - ``make scan-shift``, ``scan-shift-bad``; sign-off constrained
   * - X11
     - low
     - With 19 gated RAM clocks the equivalence checker may find no answer,
       which counts as a failure.
     - The proofs were run on the gated netlists.
     - ``make equivalence``, ``equivalence-route``, ``equivalence-bad``
   * - X12
     - low
     - The mutant draw may renumber the survivors, as 106 became 107 in
       release 1.1.
     - The sign-off mutant check is rerun on the release RTL and the
       survivors renamed where they moved.
     - sign-off mutants; ``make mutant-proofs``
   * - X13
     - low
     - The new way model meets its acceptance: the same 47 injections and
       counts on free clocks, ``errors`` fails with the released model on
       gated ways and passes with the new one, each request is applied once,
       951 ps earlier than before. Its 1 ps wait assumes clocks without
       delay, as in every bench and gate-level run of the project.
     - None needed for these runs. A netlist simulated with delays would
       need a longer wait.
     - the twelve runs with both models (run ramgate_02)
   * - X14
     - low
     - W1 and the plan's Power, Clocking and RTL freeze sections describe
       release 1.1's free way clocks.
     - Renewed with release 1.2.
     - plan
   * - X15
     - low
     - The reviewed way model was the working copy before its commit.
     - The committed model is the reviewed one (commit 3baa86e).
     - ``git show 3baa86e``
   * - Y1
     - high
     - A write of ``TIMEOUT_COUNT`` is followed at once by a read of
       ``TIMEOUT_LOG``. The unit forwards a write only to a read of the same
       register, so with the clear in the write's data phase the read takes
       the log from before the clear and returns the old entry while the
       log holds zero. ``ECC_COUNT`` and ``ECC_LOG`` behave alike.
     - The log is cleared in the write's address phase (Y2), so the read
       finds it cleared and no forward is added.
     - ECO testbench, ``logs`` test: back-to-back write of the count and
       read of the log, for both logs
   * - Y2
     - medium
     - The counts add the events a cycle late, the logs take them at once.
       With both cleared in the data phase, an event one cycle before the
       data phase is in the new count but not in the new log, so a count of
       up to four (one a bank) can stand beside an empty log.
     - The log is cleared in the address phase, a cycle ahead of its count.
       Register writes have no wait state, so the write always completes.
       An event is then in the new log exactly when it is in the new count,
       which the interface note states. The AHB-Lite inputs now reach the
       39 log flops, a path that the ECO's timing covers.
     - ECO testbench, ``logs`` test: the clearing write swept over a window
       of cycles around one timeout and one corrected error, count and log
       agreeing at every offset; ECO timing (run eco_01)
   * - Y3
     - medium
     - A corrected error is logged and not yet cleared, then an
       uncorrectable error arrives. It is counted but not logged, and no
       register gives its way, which stays poisoned until reset.
     - None in the design: the first-event rule is the specification's. The
       interface note (Logs) states the case and that software should clear
       the log once it has read a corrected error.
     - ECO testbench, ``logs`` test: corrected then uncorrectable error,
       the corrected one stays logged
