Mackenzie-BIR interface
=======================

Mackenzie-BIR is one back-invalidate relay slice of the CXL memory-sharing
switch. It tracks which of sixteen hosts may cache each line of its address
slice. When a host asks to write a line, the slice invalidates every other host
that may hold it and then answers the writer. This note gives what a host, the
switch integrator and a testbench see at the ports and registers. The
micro-architecture is in the plan.

Every signal is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready channel happens at a rising edge where both ``valid`` and
``ready`` are high. All outputs come straight from registers, except
``pNN_snp_valid``, whose register is gated by the ``ACK_FLUSH`` pulse (see
Timeouts).

Ports
-----

Host port numbers ``NN`` run from 00 to 15. Each host port has four channels.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Meaning
   * - ``pNN_req_valid``, ``pNN_req_data``
     - in
     - 1, 64
     - request from host NN
   * - ``pNN_req_ready``
     - out
     - 1
     - the slice takes a request at this edge
   * - ``pNN_snp_valid``, ``pNN_snp_data``
     - out
     - 1, 64
     - invalidation snoop to host NN
   * - ``pNN_snp_ready``
     - in
     - 1
     - host NN takes the snoop
   * - ``pNN_ack_valid``, ``pNN_ack_data``
     - in
     - 1, 16
     - snoop acknowledgment from host NN
   * - ``pNN_ack_credit``
     - out
     - 1
     - one acknowledgment credit returned to host NN
   * - ``pNN_cpl_valid``, ``pNN_cpl_data``
     - out
     - 1, 16
     - completion of one of host NN's requests
   * - ``pNN_cpl_ready``
     - in
     - 1
     - host NN takes the completion
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 52
     - AHB-Lite slave
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - AHB-Lite slave
   * - ``tick``
     - in
     - 1
     - timeout tick, a one-cycle pulse
   * - ``clk``, ``rst_n``
     - in
     - 2
     - clock, synchronous active-low reset
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 17
     - scan shift enable and chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - chain outputs, low until the chains are stitched

``scan_en`` must be low in functional operation.

Messages
--------

.. list-table::
   :header-rows: 1

   * - Message
     - Field
     - Bits
   * - Request
     - line address (52-bit physical address, 64-byte lines)
     - [45:0]
   * -
     - opcode
     - [49:46]
   * -
     - requester (must equal the port number)
     - [53:50]
   * -
     - transaction tag
     - [63:54]
   * - Snoop
     - line address
     - [45:0]
   * -
     - tracker number (bank [51:49], entry [48:46])
     - [51:46]
   * -
     - tracker generation
     - [53:52]
   * -
     - snoop opcode, always 1 (invalidate)
     - [57:54]
   * -
     - zero
     - [63:58]
   * - Acknowledgment
     - tracker number, copied from the snoop
     - [5:0]
   * -
     - generation, copied from the snoop
     - [7:6]
   * -
     - ignored
     - [15:8]
   * - Completion
     - transaction tag of the request
     - [9:0]
   * -
     - status
     - [13:10]
   * -
     - zero
     - [15:14]

.. list-table:: Request opcodes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``RD_SHARED``
     - the requester is about to cache the line for reading
   * - 2
     - ``WR_OWN``
     - the requester will write the line and cache it; every other host
       that may hold it must be invalidated first
   * - 3
     - ``EVICT``
     - the requester has dropped its copy
   * - others
     - illegal
     - completes with status ``ERROR``; the table is not touched

A request whose requester field differs from the port number also completes
with ``ERROR``, on the port where it arrived.

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning for the requester
   * - 0
     - ``DONE``
     - done. After ``RD_SHARED`` the requester may cache the line. After
       ``WR_OWN`` every other host that was recorded, or that the region's
       mode requires, has acknowledged its invalidation, and the requester may
       write and cache the line. After ``EVICT`` the requester is no longer
       recorded.
   * - 1
     - ``NOT_TRACKED``
     - the line could not be entered in the table. The requester must not
       cache the line and has no permission to write it; it may request again.
   * - 2
     - ``TIMEOUT``
     - as ``DONE``, but at least one invalidated host did not acknowledge
       within the region's timeout. An acknowledgment that arrives between
       the timeout and the completion removes its host. The hosts still
       unacknowledged when the completion is issued (possibly none) stay
       recorded as sharers and are logged. Software must treat those hosts as
       faulty.
   * - 3
     - ``ERROR``
     - illegal opcode or requester field; nothing was done

Sharer table
------------

The slice keeps, for each tracked line, the set of hosts that may cache it
(its sharers) and whether the line is owned, that is, whether its last
``WR_OWN`` requester may hold it modified. A line that the table does not hold
has no sharers. Lines fall into regions of 2^38 lines (region = line address
[45:38]).

Outcome of each request, once the line is not busy:

.. list-table::
   :header-rows: 1

   * - Request
     - Line state
     - Snoops sent to
     - Table afterwards
     - Status
   * - ``RD_SHARED`` from host R
     - not owned, or owned with R as the only sharer
     - nobody
     - R added to the sharers
     - ``DONE``
   * - ``RD_SHARED`` from host R
     - owned, with sharers other than R
     - the sharers other than R
     - sharers are R and any host that did not acknowledge; not owned
     - ``DONE`` or ``TIMEOUT``
   * - ``RD_SHARED`` from host R
     - not in the table
     - nobody (an eviction may be needed first, see below)
     - line entered with R as its only sharer
     - ``DONE``, or ``NOT_TRACKED`` when no way can be freed
   * - ``WR_OWN`` from host R
     - sharers other than R
     - the sharers other than R
     - sharers are R and any host that did not acknowledge; owned
     - ``DONE`` or ``TIMEOUT``
   * - ``WR_OWN`` from host R
     - no sharer other than R, or not in the table
     - nobody
     - R the only sharer; owned
     - ``DONE``, or ``NOT_TRACKED`` when no way can be freed
   * - ``EVICT`` from host R
     - any
     - nobody
     - R removed from the sharers, the owned state unchanged; a line left
       with no sharer is removed
     - ``DONE``

Two cases widen the snoops of a ``WR_OWN``, hit or miss:

- In a region in broadcast mode, whose hosts do not report their reads, the
  region's whole snoop group less the requester is snooped as well as the
  recorded sharers.
- While the line's set holds a poisoned way (an uncorrectable memory error,
  see Errors), the region's whole snoop group less the requester is snooped,
  because the line that the bad way held is unknown.

In a region in broadcast mode the same widening applies to every other
snoop that the bank sends for a line of that region. The owner's snoop of a
``RD_SHARED`` also goes to the whole group less the requester, and the
snoops of an eviction go to the whole group less the host whose request
needs the way. The extra snoops cost only invalidations of unreported
copies, never a lost one.

The ownership table's snoop group never removes a recorded sharer from the
snoops.

A table set holds four lines. A new line takes the lowest-numbered invalid
way of its set. When the set is full, the slice chooses a victim: the way
that is neither busy nor poisoned with the fewest sharers, the
lowest-numbered on a tie. If the
victim has sharers, they are invalidated first (their snoops carry no
requester and produce no completion), and the new request waits. If all those
hosts acknowledge, the way is freed and the request proceeds. The freed way
is not held for the request. Another miss of the set may take it first, and
the request then chooses a victim again. If the eviction
times out, the victim stays with its unacknowledged hosts as sharers, the
timeout is logged, and the waiting request completes ``NOT_TRACKED`` without
trying another eviction. A request whose set has four busy or poisoned ways
waits while one of them is busy. When all four are poisoned no way can be
freed, and the request completes ``NOT_TRACKED`` at once.

Channel rules
-------------

Request channel
  ``pNN_req_ready`` is registered. It is low during reset and initialization.
  One request a cycle can be taken on every port.

Snoop channel
  The host must take snoops and return acknowledgments without waiting for any
  of its own requests or completions. A host may hold ``pNN_snp_ready`` low for
  a while; only the trackers that need that host wait, and they time out.

Acknowledgment channel
  Credit based. After initialization the slice raises ``pNN_ack_credit`` for
  four cycles, one credit each, and afterwards for one cycle for each
  acknowledgment it takes. A host sends one acknowledgment per credit, exactly
  one for each snoop it receives, in any order, and none for a snoop taken
  before an ``ACK_FLUSH`` write of its bit (see Timeouts). The slice takes an
  acknowledgment in the cycle after it arrives. An acknowledgment whose tracker
  is idle, whose generation differs, or whose host is not awaited is dropped
  and counted as stray.

Completion channel
  Every request receives exactly one completion, on the port where it
  arrived. The order of completions is free, also for one port's requests to
  one line; the host matches them by tag, and must keep its outstanding tags
  distinct. The table applies one port's requests to one line in the order in
  which they arrived. A host should keep ``pNN_cpl_ready`` high. If a
  completion waits unaccepted for ``CPL_LIMIT`` ticks, the port is marked
  stalled: its queued completions are discarded and counted, and so is every
  further completion for it, until the host raises ``pNN_cpl_ready`` again.
  This keeps the other fifteen ports running.

What a host must do
-------------------

- Send a request's requester field equal to its port number.
- Take every snoop and acknowledge it, with the tracker number and
  generation copied, without waiting on its own traffic. After an
  ``ACK_FLUSH`` write of its bit, the host must not acknowledge a snoop that
  it took before the write, the edge that ends the write's data phase
  included.
- Allow ``pNN_snp_valid`` to fall without ``pNN_snp_ready`` in the cycle
  after the data phase of an ``ACK_FLUSH`` write of its bit, which withdraws
  a presented snoop. Reset aside, a snoop is withdrawn at no other time.
- Write back and drop a modified copy of a line before sending
  ``RD_SHARED`` for it.
- A host that receives a snoop for a line while one of its own requests for
  that line (``RD_SHARED`` or ``WR_OWN``) is outstanding must treat that
  request's completion, whatever its status, as ``NOT_TRACKED``: it must not
  cache or write the line on it, and may request again. The snoop and the
  completion travel on different channels, and a later writer's snoop can
  overtake an earlier grant.
- Treat the completion of its own ``RD_SHARED`` or ``WR_OWN`` as
  ``NOT_TRACKED`` if it sent an ``EVICT`` for that line while the request
  was outstanding. The slice applies both in order, so the line may have
  left the table before the grant arrives.
- Drop its copy when snooped, and never cache a line without a completion
  that allows it.
- In a region in broadcast mode the host may cache lines without sending
  ``RD_SHARED``; it must still acknowledge snoops. Such a copy is
  invalidated only if it exists when the writer's snoops are launched. A
  copy taken after its host has acknowledged is ordered by software, since
  the slice cannot see it.
- Keep ``pNN_cpl_ready`` high.

Timeouts
--------

Timeouts count ``tick`` pulses. A tracker's count starts when it is allocated,
from ``LAUNCH_LIMIT``, and is reloaded from the region's timeout when its
snoops are launched. A tracker whose count reaches zero before all
acknowledgments have arrived completes with ``TIMEOUT``; one that could not
launch at all passes the egress once without snoops and completes the same
way. A tracker that timed out with acknowledgments outstanding is not used
again until each of them has arrived or software has written those hosts to
``ACK_FLUSH``. A late acknowledgment therefore never completes a later
invalidation.

The ``ACK_FLUSH`` write also discards every snoop queued in the slice for a
written host that the host has not yet taken, so a snoop issued before the
flush never reaches the host afterwards and its answer cannot complete a
later use of its tracker. Snoops that the slice sends after the write belong
to invalidations that still await the host and are delivered.

Counted from the write's data phase as cycle 0, ``pNN_snp_valid`` of a
written host is low in cycles 1 and 2. A snoop presented in cycle 0 can
therefore be taken only at the edge that ends the data phase, which counts
as before the write, and is withdrawn afterwards. From cycle 3 on the host
is presented only snoops sent after the write, and must acknowledge each
one it takes.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every access is taken as a
32-bit access to the word at ``ahb_haddr[11:2]``; ``ahb_hsize`` is not
checked. ``ahb_hresp`` is always OKAY. Reads of unused addresses return zero
and writes to them are ignored. Register accesses have no wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``STATUS``
     - RO
     - [0] initialization done, [1] ownership commit pending, [31:16] 0xB1A0
     - 0xB1A00000
   * - 0x004
     - ``LAUNCH_LIMIT``
     - RW
     - [15:0] ticks from tracker allocation to a timeout before launch.
       0 acts as 1.
     - 0x0100
   * - 0x008
     - ``CPL_LIMIT``
     - RW
     - [15:0] ticks that a completion may wait unaccepted before its port is
       marked stalled
     - 0x0100
   * - 0x00C
     - ``ACK_FLUSH``
     - WO
     - [15:0] hosts whose awaited acknowledgments are all cleared, in every
       tracker (write after resetting those hosts). A tracker that still
       runs and is left awaiting no host completes ``DONE``. The write also
       discards the snoops queued for those hosts that the host has not
       taken and returns their credits to the egress. ``pNN_snp_valid``
       is low in the two cycles after the data phase, which withdraws a
       presented snoop from the first cycle after it; a snoop taken at the
       edge that ends the data phase counts as taken before the write.
     - 0
   * - 0x010
     - ``TIMEOUT_COUNT``
     - RO, a write clears, with ``TIMEOUT_LOG``
     - [15:0] tracker timeouts, saturating
     - 0
   * - 0x014
     - ``TIMEOUT_LOG``
     - RO
     - first timeout since the log was cleared: [15:0] hosts that did not
       acknowledge (for a tracker that never launched, its recorded
       targets), [21:16] tracker number, [22] eviction tracker, [31] valid
     - 0
   * - 0x018
     - ``ECC_COUNT``
     - RO, a write clears, with ``ECC_LOG``
     - [15:0] corrected errors, [31:16] uncorrectable errors, each saturating
     - 0
   * - 0x01C
     - ``ECC_LOG``
     - RO
     - first error since the log was cleared: [7:0] set, [9:8] way, [12:10]
       bank, [13] uncorrectable, [31] valid
     - 0
   * - 0x020
     - ``STRAY_COUNT``
     - RO, a write clears
     - [15:0] stray acknowledgments, saturating, [19:16] port of the last one
     - 0
   * - 0x024
     - ``DROP_COUNT``
     - RO, a write clears
     - [15:0] discarded completions, saturating, [19:16] port of the last one
     - 0
   * - 0x028
     - ``POISON_CLEAR``
     - WO
     - [7:0] set, [9:8] way, [12:10] bank: that way is written invalid. The
       write goes to a one-entry holding register; a further access to this
       register gets wait states while a clear is still held. The way is
       free again within 200 cycles, also while the bank is fully loaded.
     - 
   * - 0x800 + 8 r
     - ``OWNER[r].GROUP``
     - RW
     - [15:0] snoop group of region r, [31:16] acknowledgment timeout in
       ticks (0 acts as 1)
     - 0x0100FFFF
   * - 0x804 + 8 r
     - ``OWNER[r].MODE``
     - RW
     - [0] broadcast mode; a write commits the entry
     - 0

Logs
----

``TIMEOUT_LOG`` and ``ECC_LOG`` each hold the first event since they were
last cleared, with bit 31 set. While bit 31 is set, further events are still
counted but leave the log as it is. Of several events in one cycle, the one
of the highest-numbered bank is logged. We keep the first event because the
later ones are often its consequences (a host that misses one
acknowledgment tends to miss the next, and one bad way is read again by the
requests that follow), and a log of the last event would overwrite the
cause.

A write to ``TIMEOUT_COUNT`` clears ``TIMEOUT_LOG`` as well as the count, and
a write to ``ECC_COUNT`` clears ``ECC_LOG``. The written data does not
matter, and a write to a log itself changes nothing. An event is in the log
after a clearing write exactly when it is in the new count: an event that
arrives with the write is counted and logged, and one that arrives before it
is neither. A read of the log right after the clearing write reads zero,
or the event that arrived with the write. Reset clears both logs.

Events reach the registers in an order that the ports do not fix in every
case. Errors found in several ways by one lookup are counted one way a
cycle, lowest way first, so the log holds the lowest of those ways.
Timeouts of two banks on the same tick can be counted in different cycles,
in either order, so either can be the one logged.

Note that an uncorrectable error that arrives while ``ECC_LOG`` holds a
corrected error is counted but not logged, so its way cannot be located from
the registers. Software that finds a corrected error in the log should clear
the log (write ``ECC_COUNT``) once it has read it, so that the next error is
logged. A rise of the uncorrectable count with no uncorrectable error in the
log means a poisoned way whose location is lost, which only a reset frees.

Ownership table
---------------

The table has one entry per region (r from 0 to 255). A write of
``OWNER[r].GROUP`` goes to a staging register. A write of ``OWNER[r].MODE``
copies the staged group and timeout, with the new mode, into a commit register
and starts a change of region r: new launches of invalidations to region r
stall, the slice waits until no launched tracker of region r still waits for
acknowledgments within its timeout, writes the entry and releases the region.
``STATUS[1]`` is high meanwhile. Software must write ``GROUP`` before ``MODE``
for each change.
Any access to the table window while a commit is pending, or before
initialization is done, is held with wait states. Reads of the table window
return the committed entry after two wait states.

A request that reaches the table decision after the commit sees the new
mode, and one that reaches it before sees the old mode. A tracker decided
before a change and launched after it launches with the new entry's group and
timeout, widened if the mode at its decision or the new mode is broadcast.
The order between a change and requests in flight is otherwise free.

Errors
------

Every table entry carries SEC-DED check bits. A single-bit error is corrected
in the read path, counted and logged, and the corrected entry is written
back. An uncorrectable error is counted and logged, and the way is written as
poisoned: it is never allocated again until software writes ``POISON_CLEAR``
for it. The hosts that shared the lost line are unknown, so software must
write ``POISON_CLEAR`` only after every host of the region's snoop group has
dropped that set's lines and has no grant for them outstanding. While a set holds a poisoned way, every ``WR_OWN`` to a line of that
set snoops the region's whole snoop group less the requester, hit or miss.

Reset and initialization
------------------------

``rst_n`` is sampled at the rising edge of ``clk`` and must stay low for at
least 4 cycles. The slice's internal reset follows ``rst_n`` through two
register stages. From the first edge after ``rst_n`` is sampled low, every
``ready``, ``valid`` and ``credit`` output and ``ahb_hreadyout`` is low, so no transfer is taken while the logic behind a port is in
reset. A reset discards all requests, trackers, queued snoops and completions,
registers and logs; the hosts must be reset with the slice.

After ``rst_n`` rises, the slice writes every sharer-table entry invalid and
every ownership entry to its reset value. This takes 256 cycles plus the two
reset stages. During it no request is taken, no acknowledgment credit is
granted, and table-window accesses get wait states; other register accesses
are served. ``STATUS[0]`` then rises, every ``pNN_req_ready`` rises and each
port receives its four acknowledgment credits. A request may be sent in the
first cycle in which ``pNN_req_ready`` is high.

There is one clock and one reset, so no reset of one domain alone exists.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One port's requests to one line
     - Applied to the table in arrival order. Their completions may return
       in any order.
   * - One port's requests to different lines
     - The order is free.
   * - Several ports' requests to one line
     - Applied one at a time. The order between ports is free. A request that
       finds the line busy waits in its bank's replay buffer and is applied
       once the earlier request's invalidations are done.
   * - Several lines of one set
     - Independent, but a set holds four lines; see the victim rule. A
       request waits while all four ways are busy or poisoned.
   * - No free tracker
     - The request waits in its bank's replay buffer until a tracker is free.
   * - Full replay buffer
     - The bank takes no new request from the crossbar; the ports'
       ``req_ready`` fall once their request queues fill.
   * - Full completion queue of one bank
     - The bank takes no new request until a slot is free.
   * - A host that stops taking snoops
     - Only trackers that need that host wait; they time out. Other traffic
       continues.
   * - A host that stops taking completions
     - After ``CPL_LIMIT`` ticks its completions are discarded and counted;
       other ports continue.
   * - Ownership change during traffic
     - See Ownership table. Launches to the changing region stall until none
       of its launched trackers still waits for acknowledgments within its
       timeout.
   * - AHB-Lite access during initialization
     - Register accesses are served. Table-window accesses wait until
       initialization ends.
   * - Acknowledgment after a timeout
     - Clears the awaited bit of the timed-out tracker, which is withheld until
       all such bits are clear; never counted against a later use.

Latency and throughput
----------------------

Without contention, a request taken at the end of cycle t shows
``snp_valid`` at its farthest sharer's port in cycle t+8. Each bank makes one
table access, lookup or update, per cycle while requests for it reach it, and
the egress launches one new multicast per cycle.

Note that a port's request queue holds two requests, and the younger one
may be taken ahead of the older, which never happens for two requests to one
line. A port whose two requests both wait holds back its further requests.
When every port spreads its requests over all banks at random, the least used
bank makes fewer than 0.98 accesses per cycle (see the plan's throughput
section).
