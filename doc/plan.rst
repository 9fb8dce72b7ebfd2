Mackenzie-BIR plan
==================

Mackenzie-BIR is one back-invalidate relay slice of the CXL memory-sharing
switch. It keeps a sharer table for the lines of its address slice and, when
a host asks to write a line that other hosts may cache, sends each of them an
invalidation and answers the writer once all have acknowledged or the wait
has timed out. The switch has four such slices, interleaved by address.

We build the slice flat in ASAP7 at 1.05 GHz (952 ps) at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation, hold also at the fast corner.
There is one clock, ``clk``, and one synchronous reset, ``rst_n``. The block
has 16 host ports, a crossbar from the ports to ``BANKS`` sharer-table banks
of four 256x64 SRAM ways, eight trackers per bank, a multicast egress with a
payload RAM, and an AHB-Lite ownership table. ``BANKS`` is 4, which gives 18
macros (see Size). What the ports and
registers do is given in the interface note; the unit boundaries and internal
encodings are in the units note.

Data flow
---------

A request enters at its port's ingress queue, where the bank hash is
computed. The crossbar side of its edge carries it to the bank's side FIFO.
The bank reads all four ways of the set, corrects them, compares the tags and
decides. Most requests end there with one table update and a completion from
the bank's completion FIFO. A write to a line with other sharers, a read of
an owned line and an eviction take a tracker. Each bank offers its oldest
tracker that waits to launch to the central egress, which picks one a cycle,
reads the region's ownership entry, forms the final targets and sends one
snoop message to each target's snoop queue. Acknowledgments enter at the
ports and are broadcast to all banks. When a tracker's last acknowledgment
arrives, or its count of ticks runs out, the central completion path reads
the tracker's payload, sends the completion to the requester and returns the
payload to the bank for its clear-busy write.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - S1 ingress
     - at the port's pins
     - two-entry request queue, bank hash and request check ahead of it,
       registered ``req_ready``
   * - S2 crossbar
     - edge to bank
     - per side and bank a round-robin over that side's eight ports, each
       offering its head or, when the head is for another bank, its second
       entry; grant from registered requests, per port a 2:1 entry mux
       selected by the registered bank match, 65-bit word mux, wire into the
       bank's two-entry side FIFO (credit based)
   * - S3 access
     - bank
     - scheduler, SRAM address, write data and enables
   * - S4 correct
     - bank
     - SRAM read data of four ways, SEC-DED correction, broadcast-mode lookup
   * - S5 compare
     - bank
     - tag compare, busy check, forwarding of in-flight writes, way choice,
       decision and new entry
   * - S6 launch
     - bank to centre
     - tracker allocation, the bank's oldest candidate to the egress arbiter,
       choice among the banks into the multicast register, ownership RAM address,
       update back to S3
   * - S7 fanout
     - centre
     - ownership data gives the final targets, snoop credits checked on them,
       payload write, fanout register per edge
   * - S8 output
     - at the port's pins
     - snoop queue with bypass into the output register; final targets and
       timeout written back to the tracker

A request taken at the end of cycle t shows ``snp_valid`` at its farthest
sharer in cycle t+8. The bound has no spare cycle, so every stage is a single
cycle without contention, the side FIFO and snoop queue are read or bypassed
in the cycle that fills them, and the bank offers a tracker allocated in S6 to
the egress in the same cycle.

Scheduler order in S3: the decision stage's update, a clear-busy write, a
replayed request, a new request (west and east alternately), a maintenance
write. A lookup is issued only when a replay slot and a completion slot are
free for it, counting the lookups already in S3 to S6.

Hazards:

- A set read while writes to it are in flight. S5 compares its set with every
  table write issued after its own lookup (updates, clear-busy, eviction and
  maintenance writes) and with older updates not yet written, and takes the
  newest entry of each way. There is no stall.
- A busy line. The request goes into the bank's four-entry replay buffer with
  what it waits for (a tracker, any tracker, or a way of its set). The
  condition is checked again when the entry is written, and the clear-busy
  write itself wakes the entry. A new request to a line that already waits in
  the buffer joins it, so that one port's requests to one line keep their
  order.
- No free tracker, or a set whose four ways are busy or poisoned. The request
  waits in the replay buffer.
- A full set. The victim is the lowest-numbered way among those with the
  fewest sharers that are neither busy nor poisoned. A victim with sharers
  stays in place, busy, while an eviction tracker invalidates them, and the
  request waits. An eviction tracker sends no completion.

Timeouts and trackers
---------------------

A tracker's tick counter is loaded at allocation from ``LAUNCH_LIMIT`` and
reloaded at launch from the region's timeout, so a tracker that cannot launch
still times out. A tracker that times out before launch passes the egress once
without snoops, so that its payload is written. A tracker that times out with
acknowledgments outstanding keeps its pending vector and is withheld from
allocation until late acknowledgments or an ``ACK_FLUSH`` write clear it. The
write also drops the snoops still queued for the flushed hosts, so none of
them can be answered after the flush. The 2-bit generation therefore never
wraps onto a snoop that is still awaited or still queued.

Broadcast mode
--------------

The ownership table lives in a single-port RAM that the egress reads once per
multicast. A ``WR_OWN`` in a broadcast-mode region must take a tracker even on
a miss with no recorded sharer, so the bank needs the region's mode at S5. The
256 mode bits are therefore also kept in flops in the owner unit, and each
bank looks up its S4 request's region there through a 256-to-1 multiplexer.
Flops and RAM are written together when an ownership change commits.

Completion path
---------------

Each port takes one completion a cycle. Completions come from the
banks' completion FIFOs (requests without a tracker) and from the central
tracker completion queue. Per-port arbiters take the central completion
first and the bank FIFO heads in round robin, and send one completion a
cycle to the port's four-entry queue at the edge, against credits. A port
whose host does not take completions for ``CPL_LIMIT`` ticks has its
completions discarded and counted, so one stopped host cannot block the
shared FIFOs and trackers.

The arbiters, push registers and credit counters are built in two side
parts, one for ports 00 to 07 and one for 08 to 15, apart from the central
part with the payload read and the central queue. Each side part can then be
held with its ports' queues in its half of the core. Every bank FIFO head
goes to both sides, and either side's grant pops it.

We put no register at the handover, so the completion path keeps the cycle
behaviour of release 1.1. A bank FIFO head still reaches a side part and
returns as its pop within one cycle, and the central queue's head and pop
cross half the die. Before the split the whole path stood at one edge, so the
banks on the far side already had a loop of that length. A register on the
bank heads would add a cycle to every bank completion, and each bank would
have to show its next entry as well to pop one a cycle.

The credit loop of a port is four cycles long (push, push register, queue
output taken, credit returned, credit flop), which matches its four
credits, so a port takes one completion a cycle. Any stage added to that
loop would hold a port to four completions in five cycles unless the queue
and its credits grew with it (design review X3).

Throughput under spread traffic
-------------------------------

A bank makes one table access a cycle while requests for it reach it. With
every port sending each request to a bank drawn at random, the testbench's
saturating window at ``BANKS`` = 4 measured 0.893 accesses per cycle at the
least used bank (workload run, seed 1) with the ingress of commit 7003c7d,
and 0.928 with the crossbar that sees both entries of each queue (commit
ded04df; seeds 2 and 3 gave 0.914 and 0.925), against the 0.98 that the
workload run requires. The cause is the supply of requests, not the bank.

Under saturating load every port's queue is full, so the slice holds a fixed
number of requests, and each one that a bank takes is replaced by a request
to a bank drawn at random. A bank idles in every cycle in which no buffered
request for it can be granted. In the present design that happens for two
reasons about equally often: the bank's requests wait behind heads for other
banks, or the only request for it is at a head and still in the crossbar
stage. With random draws the number of requests for one bank in a
1,500-cycle window also varies by about 24 around 790, which is 0.03
accesses per cycle and more than the margin to 0.98. The least of four
banks in one window is pulled lower still. Traffic that visits every bank
once in every four requests of a port (a line-address stride that rotates
the hash) gives the present design about 0.99.

``model/throughput.py`` is a cycle model of the ingress queues, the crossbar
credits, the side FIFOs and the bank's lookups and updates (nine requests in
ten take a second access, an update three cycles after the lookup). Each
arrangement ran 20 windows of 1,500 cycles after 10,000 cycles of load, so
that the larger buffers are in steady state. The model leaves out the
scheduler's replay and completion slots, clear-busy writes and waits for a
tracker, which are not modelled. The figures also depend on the window: over
6,000 cycles the present design reads about 0.91. It gives the present
design 0.890 on average with a lowest window of 0.830, and the RTL's one
window (0.893) lies in that spread.

.. list-table:: Least used bank, random draws, model run of commit ae2edcf
   :header-rows: 1

   * - Ingress arrangement
     - Requests held
     - Mean
     - Windows below 0.98
   * - Present: two-entry queue, head only, two-entry side FIFOs
     - 48
     - 0.890
     - 20 of 20
   * - Crossbar sees both entries of each queue
     - 48
     - 0.915
     - 20 of 20
   * - Both entries seen, four-entry side FIFOs
     - 64
     - 0.928
     - 20 of 20
   * - Two-entry queue per port and bank (one ``req_ready`` for all), four-entry side FIFOs
     - 160
     - 0.938
     - 20 of 20
   * - Head only, eight-entry side FIFOs
     - 96
     - 0.935
     - 20 of 20
   * - Four-entry queues, every entry seen, four-entry side FIFOs
     - 96
     - 0.958
     - 16 of 20
   * - Eight-entry queues, every entry seen, two-entry side FIFOs
     - 144
     - 0.960
     - 15 of 20
   * - Ten-entry queues, every entry seen, two-entry side FIFOs
     - 176
     - 0.964
     - 10 of 20
   * - Eight-entry queues, every entry seen, eight-entry side FIFOs
     - 192
     - 0.972
     - 11 of 20

Per-bank queues at the ingress help less than their size suggests, since a
port's single ``req_ready`` must fall as soon as any of its bank queues is
full, and ``req_ready`` is registered (the request inputs arrive 500 ps into
the cycle). None of the arrangements modelled reaches 0.98 in steady state,
because the slice holds too few requests for the least used bank to find one
in nearly every cycle. Ten-entry queues
already add about 8,300 flops with their enables and a 40-way choice per
bank and side in the crossbar stage, some 4,000 um2, which would take the
routed layout from 72% to about 82% of the frozen core, most of it in the
edge strips beside the ports.

We therefore take the step that removes most of the head-of-line wait at no
cost in flops: the crossbar sees both entries of each port's queue.

- A port offers its head to the head's bank, as before. It offers its second
  entry to the second entry's bank only when the second register is full and
  the head is for another bank, so one port's requests to one line keep
  their order.
- Each bank's arbiter on a side stays a round-robin over eight ports. A
  port's request to the bank is its head or its second entry, never both.
  Each bank has its own 2:1 entry mux per port, selected by the registered
  bank match of the head, ahead of the 8:1 word mux (64 muxes of 64 bits on
  the four banks and two sides, about 540 um2).
- Since ``req_ready`` is registered from the next state of the second
  register, a push comes only while the second register is empty. The
  queue's next state then has four cases: the head taken alone (the second
  entry moves up), the second taken alone (the second register empties),
  both taken by two banks (the queue empties), or neither. The first
  register keeps its two-way input (second entry or incoming request), and
  the head still always sits in it.

A request alone in its queue takes the same path as before, so the latency
bound is unchanged, and so is the longest wait of a head (the round-robin
passes every port within eight grants). The second entries add 1,024 nets
from the ports' queues to the crossbar registers along the edge strips. The
request side of the crossbar stage gains one gate level ahead of the
arbiter, some 20 to 35 ps at the slow corner against 52.7 ps of slack into
the side FIFOs (run signoff_02). We accept the change if, after routing, the
crossbar-to-bank setup slack stays above 10 ps at the slow corner, global
route stays within free tracks and the routed layout stays inside the
frozen outline.

The model gives this arrangement 0.915 on average over 1,500-cycle windows
(0.937 over 6,000 cycles), so the goal of 0.98 stays open under random draws
(R6), with the number of requests held as its cause. A design that swaps the
two entries inside the ingress when the head is refused (crossbar
unchanged) gives 0.910, but a request then waited up to 238 cycles in the
model against 64 today, so we keep the crossbar that sees both entries. When
every port sends to its own bank, as in the workload run's further phase,
each bank reaches 1.000.

Reported results
----------------

The results below come from release 1.2, commit 36c2aff (RTL freeze
7bc0e57), built from a clean checkout by ``make signoff`` in run
signoff_07. Its own checks gave the latency and the per-bank slack before
the sign-off run, and the power is the sign-off run's.

The lookup latency is counted by the testbench's latency run, in which ports
00 and 15 each write a line of every bank whose sharers sit on far ports. The
same run on the RTL and on the routed netlist (zero delay, ``make
latency-rtl`` and ``make latency-gates``) prints the same rows:

.. list-table:: Lookup latency in cycles, bound 8
   :header-rows: 1

   * - Writer
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Source
   * - Port 00
     - 8
     - 8
     - 8
     - 8
     - RTL and routed netlist
   * - Port 15
     - 8
     - 8
     - 8
     - 8
     - RTL and routed netlist

Both print ``FIGURE lookup_latency 8``.

The per-bank slack (``make bank-slack``) is read from the routed layout with
extracted parasitics, setup at the slow corner and hold at the fast one, in
a session of its own for each. Crossbar to bank runs from the ingress and
crossbar registers into the bank's side FIFOs, bank to egress from the
bank's registers into the egress and the snoop queues.

.. list-table:: Worst slack in ps, no failing endpoint
   :header-rows: 1

   * - Bank
     - Crossbar to bank, setup
     - Crossbar to bank, hold
     - Bank to egress, setup
     - Bank to egress, hold
   * - 0
     - 40.7
     - 43.5
     - 119.4
     - 31.1
   * - 1
     - 40.9
     - 49.8
     - 112.3
     - 27.3
   * - 2
     - 44.1
     - 33.9
     - 76.5
     - 34.7
   * - 3
     - 36.6
     - 42.3
     - 56.7
     - 13.8

The per-bank figures were read on the layout of run cells_03, which run
signoff_07 built again byte for byte. Against release 1.1 (run signoff_05),
the worst setup slack into the banks fell from 42.1 to 36.6 ps and into the
egress from 88.0 to 56.7 ps. Hold into the egress at bank 3 stays the
lowest (14.1 ps in release 1.1, 13.8 ps now), above the 10 ps to which the
tree stage repairs hold; it was not traced further. The per-bank figures
are the project's extraction, read in the same way as in signoff_05. The
worst path of each kind was not listed for this layout (``make
bank-slack`` prints them).

Sign-off's power under the workload (``power_mw``) is 81.7 mW, within
the goal of 90 mW (Power, above). ``make power-breakdown`` groups the run's
instance table by role:

.. list-table:: Cells and power by role, run signoff_07, typical corner
   :header-rows: 1

   * - Role
     - Instances
     - Power (mW)
   * - SRAM macros
     - 18
     - 24.00
   * - Registers
     - 20,410
     - 11.61
   * - Clock-tree buffers
     - 2,606
     - 8.40
   * - Clock gates (19 of them in the RAM wrappers)
     - 623
     - 0.41
   * - Hold buffers
     - 1,977
     - 0.08
   * - Placement repair buffers
     - 8,260
     - 0.99
   * - Slew repair, scan-enable and port buffers
     - 2,984
     - 0.11
   * - Other logic
     - 54,698
     - 2.14
   * - RAM power of the specification
     -
     - 34.00

The table holds 47.74 mW, of which 2.45 mW is leakage. The routed layout
has 91,558 standard cells, fill, decap and taps aside.

Bank hash
---------

The line address [45:10] is folded to 16 bits by XOR, its bit order is
reversed, and the result is scaled by ``BANKS`` (multiply and shift). Without
the reversal the bank would come from the top bits of the fold only (address
bits [25:23] and [41:39] at eight banks), so a buffer inside one 512 MB block
would use a single bank. With it, address bits 10 and 11 choose the bank at
``BANKS`` = 4, and a contiguous buffer moves to the next bank every 64 KB.

Clocking and reset
------------------

Every register, clock gate and macro runs on ``clk``; the tree starts at the
south pin. Clock gates are inferred by synthesis from register enables, with
``ICGx1_ASAP7_75t_R`` cells whose test enable is ``scan_en``, up to 32
registers behind one gate. Every RAM (the 16 sharer-table ways, the
ownership table RAM and both ports of the payload RAM) is clocked through a
gate of the same kind in its wrapper, enabled by its chip or port enable
(Power, below). ``tick`` and the
AHB-Lite inputs are synchronous to ``clk`` and are registered on entry.

The tree is built from LVT buffers with clock wires estimated on M5, and
the RAM clock pins are taken off the macro tree and given a buffer each
beside the nearest register leaf (``flow/cts.tcl``). A gated RAM keeps that
buffer as its pin's driver, with its gate ahead of it fed one level above
the leaf's parent, so that the gate's delay stands in for that level and the
pin is still clocked near the leaf level (design review W2 and W3).

The leaf fanout follows from the clock pins and the buffers' drive. An
``SDFHx1`` clock pin is 0.45 fF at the slow corner, and a routed leaf
carries about 1.2 um of M5 wire per register (0.17 fF and 19 ohm per um), so
we count 0.65 fF a register. A routed leaf is about 20 um long, and its wire
adds about 1 ps of RC delay, so a leaf's reach is set by the buffer's drive.
The tree builder aims at 37.5 ps of slew at the registers at the slow corner,
which the LVT buffers reach at 10 fF (``BUFx4``), 19.5 fF (``BUFx8``) and
28 fF (``BUFx12``), or 15, 30 and 43 registers; at the typical corner the
same load gives about 25 ps against the 60 ps limit there. The leaf delay
moves with its load by 1.4, 0.7 and 0.5 ps/fF, so a cluster three registers
off its neighbours moves by 3 ps at most. An ``ICGx1`` reaches 62 ps of slew
at 4 fF, so a gate of more than four registers needs a buffer behind it, and
its clock pin (2.1 fF) loads the tree above like five registers. Left to the
gate's own drive, synthesis made gates of about six registers, each with a
``BUFx12`` loaded to an eighth of its reach; a gate now takes up to 32
registers, about what one ``BUFx8`` or ``BUFx12`` leaf drives, and keeps one
buffer behind it. At 64 the larger gates needed two levels behind them, and
a 45 ps slew aim gave more buffers rather than fewer (run cts_06). The port budgets count
from the mean clock arrival at the port registers (the first register
behind each host-channel and AHB-Lite input and the last before each
output), so we hold their spread to 30 ps at both corners, checked by
``make port-skew`` on the extracted layout. A gated branch (clock gate and
its buffer in series) reaches its flops 25 to 30 ps after a plain leaf
unless the tree builder is bound, and routing adds about 5 ps, so the tree
is built to a 20 ps limit (run cts_02). After the tree, setup is repaired to
a 10 ps margin. Detailed routes still move the arrivals: the ownership
table's staging registers are clocked about 26 ps after the mean arrival
that the port budgets count from, and run route_07b kept only 0.7 ps of
hold there at the fast corner. So the routed layout gets one more hold
repair, on its own extracted parasitics, with ``scan_en`` free, and only
the changed nets are routed again (``flow/eco_hold.tcl``).

Hold is repaired at each stage to the loss that the stage's estimate cannot
see. We timed the layout of run route_07c before its routed repair at the
fast corner three ways, with the tree stage's placement estimate, with the
global routes and with the extracted parasitics, and compared the endpoints
within 30 ps of hold:

- Against extraction, the placement estimate was optimistic by more than
  3.5 ps at 1% of 16,530 endpoints and by more than 10.2 ps at 0.1% (25 ps
  at most, at port inputs).
- The global routes were optimistic by 5.9 ps at 1% and 8.9 ps at 0.1% of
  16,990 endpoints (16.5 ps at most).
- Shift links lose less (4.8 and 8.0 ps at 0.1%), and holding ``scan_en``
  or leaving it free moves no endpoint by more than 4.8 ps.
- On the final layout of that run, the flow's own extraction gave up to
  4.5 ps more hold than sign-off (2.8 ps at 0.1% of 14,464 endpoints).

The tree stage therefore repairs hold to 10 ps and the global-route stage to
9 ps, which leaves about one endpoint in 1,000 to the routed repair, and that
repair works to 5 ps. Every hold repair gives cells only to the endpoints
under its margin. Left to pad the endpoints that met its 10 ps narrowly as
well, the routed repair of run route_07c added 2,195 cells for the 10
endpoints that missed it. Hold repair alone may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which give up to 1.7 times the delay of a
buffer of the same area, and every other step keeps them barred with the
other cells of fractional drive.

``rst_n`` passes two register stages. Stage one forces every ready, valid and
credit output low, one cycle before stage two resets the logic behind the
ports, so no transfer is taken while that logic is in reset. The minimum reset
of 4 cycles covers the two stages, one cycle of reset of every register, and
one cycle of margin for the stage-one outputs. After reset the banks and the
owner initialize their tables in 256 cycles.

Power
-----

Sign-off's power figure is the routed layout's instance table at the
typical corner under the activity of the testbench's workload run, plus the
specification's 34 mW of RAM power. In release 1.0 it was 121.1 mW, of which
the table held 87.1 mW: 56.4 mW in the 18 macros, 12.8 mW in 3,264 clock-tree
buffers, 11.7 mW in the registers, 1.6 mW in 2,514 clock gates and 3.3 mW in
the other logic (run power_01, ``make power-breakdown``). Leakage is 2.4 mW,
nearly all in the macros, so threshold-voltage swaps would not pay.

The macros' Liberty charges 1.345 pJ on each clock edge, enabled or not,
which is 2.83 mW for every clock pin at 1.05 GHz. Under the workload the
sharer-table ways are enabled on 44.5% of the edges, the ownership table RAM
on 17.5% and each payload port on 14.8% (design review, W1 to W12). A RAM
whose clock runs only in the cycles that access it saves the rest of that
share. Every RAM is therefore clocked through a clock gate in its wrapper,
enabled by the chip or port enable. In release 1.1 this saved 7.2 mW at the
ownership table and payload RAMs, while the sharer-table ways kept a free
clock, because the testbench's way model applied each error injection at
the way's own clock edge and an idle gated way lost injections (W1). The
model now applies an injection when the testbench requests it, with the
same injections and results on free clocks (run ramgate_02). With the ways
gated, the macros draw 24.0 mW under the workload, 57% below release 1.0's
56.4 mW, and ``power_mw`` is 81.7 mW against the 90 mW goal of release 1.2
(run signoff_07; 82.0 mW at the first 1.2 build, run signoff_06). The tree
has about 1,150 more buffers than in release 1.1 (8.4 mW), because its
leaves are smaller in these placements (runs ramgate_02 and cells_03). These macro
figures are estimates, since the macros have a typical-only Liberty view.

The other steps of release 1.1 cut the clock tree and the cells that repair
adds:

- clock gates of up to 32 registers, which take the tree from 3,264 to
  about 1,500 buffers and its power from 12.8 to about 8 mW (run cts_06,
  Clocking and reset above);
- the scan chains ordered again after the tree, hold margins by stage and
  delay cells for hold, which take the hold cells from 12,068 to about 2,000
  (run hold_01).

Together with the RAM gates they take the routed layout from 105,039 to
91,474 standard cells (run route_08). Keeping only the placer's late repairs
saved another 1,400 cells and no power (run place_11), but in the release's
placement it widened the west port registers' clock spread to 35.8 ps at the
slow corner, over the 30 ps bound (run route_09, 107.7 mW), so it was not
kept. The release's own figures are in Reported results.

Scan
----

Full scan: every flop is swapped for a scan flop after the floorplan, and 16
chains of about equal length are stitched by location after the first global
placement, with their ports on the south edge. Run cts_01 found 6,668 of its
6,815 hold buffers on shift links. A link between two flops on one leaf of the
clock tree keeps enough hold by itself, and the misses lie on links between
leaves. Once the tree is built, the chains are therefore stitched again leaf
by leaf (``flow/scan_order.tcl``): the flops are walked up and down columns of
8.64 um, a leaf at a time, and inside each 8.64 um window from the latest
clock arrival to the earliest, so that a link between leaves launches no
earlier than it captures. Each chain keeps its ports, its port buffers and its
length. No chain ends on a synchronizer stage (the design has none). In shift
mode the SRAM chip enables are held off by ``scan_en`` in the SRAM wrappers.
The clock gates of the RAM wrappers take ``scan_en`` as their test enable,
as every gate must for the scan check, so the RAMs are clocked in shift and
kept idle by their enables.
Shift runs at 100 MHz.

``scan_en`` gets its buffer tree at placement and again after global route.
Timing repair may rebuffer that tree for the flow's own view, and one such
buffer drove 32 scan-enable pins spread over 155 um, which detailed routes
took to 0.356 ns of slew against 0.32 ns (run signoff_03). After global
route every net of the tree whose sinks span more than 50 um (half
perimeter) or number more than 40 is therefore cut by bisection into local
groups, each with a ``BUFx4`` of its own (``flow/scan_enable_split.tcl``;
444 buffers in run route_07b), before the tree's slew repair. The worst
scan-enable slew is then 0.258 ns at the slow corner (run route_07c).

Size
----

The requirements plan about 80,000 cells at eight banks and accept four to
eight banks once trial synthesis gives the area. The first synthesis of the
full RTL at ``BANKS`` = 8 gave 163,603 cells without clock gating and 135,549
with it (runs synth_01 and synth_02), against the 83,500 that the first
estimate gave. A bank came to about 11,500 cells instead of 6,500, mostly in
its trackers, which must hold their 60-bit payload until launch, in the
acknowledgment match of 16 ports against 8 trackers, and in the four
decoders. At ``BANKS`` = 4 synthesis gives 77,037 cells, the count nearest
80,000 in the accepted range, so ``BANKS`` is 4. The planned size is
therefore 77,000 cells and 18 macros (16 sharer-table ways, the ownership
table and the payload RAM), with 11,845 um2 of macros. Four banks give 4,096
table entries per slice and four table accesses per cycle. The latency bound
and the peak of one access per bank and cycle are unchanged. The
spread-traffic figure of 0.928 (Throughput under spread traffic) was
measured at ``BANKS`` = 4.

RTL freeze
----------

The RTL of release 1.5 (commit 6f26de1) is release 1.2's freeze with four
changes: the first-event logs of release 1.3 (interface note, section
"Logs"), a tracker held out of allocation until its clear-busy write has
reached the table, the snoop queues' discard on ``ACK_FLUSH`` (run
trackers_01), and ``snp_valid`` withheld from the ``ACK_FLUSH`` pulse to
that discard (run flush_01). Release 1.5 is a new layout run of that RTL on
the same outline.

Release 1.2's freeze is the state of commit 7bc0e57 (``rtl/``, ``BANKS`` =
4). It adds two changes to the freeze of release 1.1 (commit
9e80079). The sharer-table way wrappers clock their macros through a clock
gate, since the ways' clock pins drew 45 mW of release 1.1's macro power and
the testbench's way model now applies error injections without a clock edge
(run ramgate_02; design review W1 and X1 onwards). The completion path's
per-port stages are split into a part for each side, proved cycle for cycle
equal to release 1.1 (runs place_12 to place_14). The outline stays as
frozen. Release 1.1's freeze added the clock gates of the ownership table
and payload RAM wrappers to the freeze of release 1.0 (commit ded04df),
because the power report of release 1.0 put 56.4 mW of its 87.1 mW instance
table in the macros' clock pins (run power_01). The freeze of release 1.0 changed the ingress and crossbar of the
first freeze (commit 7003c7d) for review finding R6, and with it the
outline of that earlier freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 181.87 x 224.64 um, 40,855 um2
   * - Core
     - 177.55 x 220.32 um, 39,118 um2, 2.16 um from each die edge
   * - Starting utilization
     - 65.5% at commit 7003c7d, 66.1% at commit ded04df (cells counted with
       their scan twins, and macros)

The clock tree, routing and sign-off runs of this netlist called for no RTL
change: timing closed with the layout (SLVT cells in repair), and the
testbench's new checks pass on this RTL. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, recorded in
``runs/`` or the design review.

The closure runs that followed (power grid, clock tree limit, sign-off of
the scan ports' budget) changed no RTL either. Review finding R6 reopened
the ingress for the step of the throughput section, the crossbar that sees
both entries of each queue. The floorplan keeps the earlier core for the
larger netlist (``CORE_SIZE``), and synthesis gives 79,263 cells, 1,767 more
than before. The routed layout met the plan's acceptance criteria (run
route_06): crossbar-to-bank setup slack of at least 57 ps at the slow corner,
global route within free tracks, and the frozen outline.

Floorplan
---------

.. code-block:: text

    north edge
    +--------------------------------------------------------+
    |        | bank 0      |gap|  bank 1     |               |
    |  W     | W0 ch  W2   |   | W0 ch  W2   |        E      |
    |  ports | W1 ch  W3   |   | W1 ch  W3   |        ports  |
    |  00    +-------------------------------+        08     |
    |  to    | west xbar   ownership  payload| east   to     |
    |  07    | ack, cpl    RAM        RAM    | xbar   15     |
    |        +-------------------------------+               |
    |        | bank 2      |gap|  bank 3     |               |
    +--------------------------------------------------------+
    south edge: AHB-Lite, tick, clk, rst_n, scan (centre gap)

- Banks 0 and 1 stand along the north core edge and banks 2 and 3 along the
  south edge, flush with the edge. Each bank is two columns of two
  ``fakeram_256x64``, 0.576 um apart (12 M4 and 9 M6 tracks), so that the
  top pin of the lower way can be reached without touching the upper one.
  The left column is mirrored so that both columns' pins face the bank's own
  20 um logic channel between them, and the bank logic continues into the
  central band.
- Each row keeps a 10 um gap at its centre; 6 um of it is blocked for
  placement, so that the south pins reach the central band.
- The central band (47.2 um high) holds the two crossbar sides, the egress,
  the completion path, the owner unit and both central RAMs, which stand
  with their pins facing the egress logic between them. The ownership RAM
  covers most of the band's height, so east-west wires in the band's west
  half cross it on M6 (see run route_02).
- Ports 00 to 07 are on the west edge and 08 to 15 on the east edge, north to
  south in ascending order, each port's four channels together, with the
  pins alternating between M4 and M6. The south pins lie along their layer
  (0.2 um long, 0.12 um deep on M4 and 0.16 um on M6, from the layers' width
  tables), so that the router reaches each by a via from above, clear of the
  die edge.
- The port logic is left to the placer. Fencing each port's registers into a
  region of the edge strip pushed their logic into a 12 um column beside the
  regions at over 90% density, where global routing overflowed by 11,000
  tracks (run cts_02). Fencing the port logic as well (found by connection,
  since flat synthesis leaves logic unnamed) took so much of the strips that
  the banks' overflow logic crowded the rest, and the bank paths lost 65 ps
  (run cts_04).
- The ownership and payload RAMs keep 4 um free of cells beside their pin
  edges.
- Signals route on M2 to M7 (M1 is the cells' pin layer) and power on M8 and
  M9.

Main sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Macro area
     - 11,845 um2
     - 16 x 16.72 x 42 + 8.93 x 42 + 8.36 x 28
   * - Cell area at the floorplan
     - 13,781 um2
     - synthesized cells, every flop counted as its scan twin
   * - Core
     - 177.55 x 220.32 um
     - (13,781 + 11,845) / 0.66 = 38,827 um2, height 1.24 times the width, on
       the site and row grid (0.432 um by 2.16 um); starting utilization
       65.5%. The flow keeps this core (``CORE_SIZE``) for later netlists:
       the netlist of commit ded04df (13,997 um2 of cells) fills it to
       66.1%
   * - Die
     - 181.87 x 224.64 um (40,855 um2)
     - core and a 2.16 um margin on each side
   * - Bank width
     - 53.44 um
     - 2 x 16.72 + 20 um channel; rows in the channel are 16 um wide inside
       the 2 um halos
   * - Edge strips
     - 30.3 um
     - (177.55 - 2 x 53.44 - 10 um gap) / 2
   * - Central band
     - 47.2 um
     - 220.32 - 4 x 42 - 2 x 0.576 - 2 x 2 um halos
   * - Longest wire per stage
     - about 200 um
     - corner port to the far bank (S2); centre to the farthest port (S7, S8)

The figures come from run place_08 and the RTL frozen in the RTL freeze
section below.

Power grid
----------

The static IR-drop limit is 3% of the supply per rail (21 mV at the
typical 0.7 V), with 2 mW added to every sharer-table macro and 1 mW to the
ownership and payload RAMs on top of their Liberty power.

The block sits in the switch die under the flip-chip bump array, so the
supplies come in at the bumps, not along every strap. We take 45 um
between bumps of one rail, with the VSS bumps offset by half a pitch in
both directions, so that neighbouring bumps are 31.8 um apart and alternate
between the rails. Each bump has a 16 um landing pad. The block's centre is
placed midway between a VDD and a VSS bump, which puts 20 bumps of each rail
over the 181.9 x 224.6 um die. A bump feeds the M9 straps of its net under
its pad (three of them), each at three points 6 um apart. The points go
into the sign-off configuration as ``[power] sources``, written by
``flow/bump_sources.py`` from the floorplan DEF.

At the workload the block draws 121 mW (run grid_02), 173 mA on each rail
or about 8.6 mA a bump. Three quarters of it is in the macros (run
signoff_01): a sharer-table way draws 5.0 mW (7.1 mA) over 16.7 x 42 um,
the payload RAM 6.8 mW (9.7 mA) over 8.4 x 28 um and the ownership RAM
4.0 mW.

Grid
~~~~

The grid uses M1 and M2 rails, M8 and M9 straps and via stacks, so M3 to
M7 carry no supply wires and no signal is routed on M8 or M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Per net, at 0.401 ohm per square
   * - M9
     - 0.8 um wide, one of each net every 5.4 um
     - 2.7 ohm per square north to south
   * - M8
     - 0.15 um wide in the middle of every gap between two rails, VSS and
       VDD in turn (one of each net every 0.54 um)
     - 1.44 ohm per square east to west
   * - M1, M2
     - rails on the rows
     -

- A two-cut stack of least-width metal joins each M2 rail to every M9
  strap of its net that crosses it.
- Each M8 strap is joined to every M9 strap of its net that it crosses by
  a row of seven V8 cuts at 0.114 um.
- Each macro's M4 supply stripes get a stack from every M9 strap of their
  net that crosses them. The payload RAM's stacks have four cuts on V4 and
  V6 to V8.

The M8 straps are drawn by script after the grid generator has made the
rest. The generator keeps its own M8 straps off the macros, and a second
pass of it cuts them at the stacks of the first. Over the macros the stacks
stand on the M4 stripes, whose 0.768 um pitch does not follow the rows, so
a strap breaks where a pad of the other net comes within the M8 spacing.
A gap whose strap would break goes to the other net if that one runs
through. 251 VDD and 234 VSS straps of the 816 cross the block unbroken.

Strap widths and pitches
~~~~~~~~~~~~~~~~~~~~~~~~

The drop has three parts: the spread from the feed points through M9 and
M8, the stacks down to the macros' stripes and the rails, and the M4
stripes inside the macros.

- M9 keeps its places and width, because the feed points lie on it. Up to
  1.35 um wide the same three straps of each net lie under each pad; wider,
  a fourth strap 8.7 um from a bump's centre reaches under the pad edge and
  ``flow/bump_sources.py`` writes other points. At 0.8 um a bump's current
  spreads north and south over half the 45 um bump pitch at 2.7 ohm per
  square.
- M8 carries the current east and west. Each column of ways lies under the
  bump column of one net only, and the other net's nearest fed straps are
  2 to 13 um beside it. Without M8 over the ways their straps reached the
  rest of the net only through the rows at the ends of the column, 42 to
  84 um away, and the ways dropped up to 68 mV on VDD and 80 mV on VSS
  (run signoff_01). A strap between two rails must keep 0.04 um from the
  stack pads on the rails, which leaves 0.15 um of the 0.27 um gap. One in
  every gap gives each net 1.44 ohm per square, about half the M9 figure,
  so a bump feeds about as far east and west as north and south. Every
  other gap (2.9 ohm per square) raised the ways' drop from 7 to 10 mV.
- A macro's stack of least-width metal is 43 ohm (one cut on V4 to V7, two
  on V8). A way has 168 of each net in parallel (56 stripes under three
  straps), but the payload RAM has only 19 stripes of each net under two
  VDD straps and one VSS strap. With such stacks it dropped 19 mV, against
  7 mV at the worst way. Four cuts bring it to 13 mV. V5 stays at one cut by
  its via rule, and with seven cuts the M7 pads break the deck's largest
  width across M7 (640 nm, M7.W.2).

Drop estimate
~~~~~~~~~~~~~

We judge a grid on the placed layout, before routing, with OpenROAD's
``analyze_power_grid``: the grid drawn on the placement, each layer's
resistance per square and each cut's set on the technology layers (M1
1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.38, M7 to M9 0.401 ohm
per square; 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8), every instance at the power of a sign-off power run with
the macros' added power, and each net fed only at a 0.8 um square on each
of its feed points. Instances that the power run did not have (clock and
repair buffers) draw nothing, which leaves 107 of the 120 mW. On the
routed layout of run route_05 the estimate read 9.80% and 11.44%, the
figures of run signoff_01.

``set_layer_rc`` for M8 and M9 (8.4e-3 and 8.9e-3 kohm per um) takes the
place of their resistance per square in the analysis and reads low: 1.26%
and 1.34% for the grid in use, against 1.85% and 1.75% without it, so the
estimate leaves it out. The estimates that this section gave before run
grid_01 (9.3% for the earlier grid, 2.0% for M8 straps drawn every four
rows) had both M8 and M9 so set, and counted each macro at its added power
alone, since ``set_pdnsim_inst_power`` replaces the Liberty power: 51 mW
in all.

.. list-table:: Estimated worst static drop on the placed layout (run grid_01)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Where
   * - M8 from a second generator pass (the earlier grid)
     - 67.6 mV, 9.65%
     - 79.1 mV, 11.31%
     - ways under no bump column of the net
   * - M8 in every gap, payload stacks like the other macros
     - 19.2 mV, 2.74%
     - 17.3 mV, 2.48%
     - payload RAM; ways up to 7.3 mV
   * - M8 in every other gap, seven-cut payload stacks
     - 15.6 mV, 2.23%
     - 12.1 mV, 1.73%
     - payload RAM; ways up to 9.6 mV
   * - M8 in every gap, seven-cut payload stacks
     - 12.1 mV, 1.73%
     - 11.4 mV, 1.62%
     - payload RAM; breaks M7.W.2
   * - M8 in every gap, four-cut payload stacks (in use)
     - 12.9 mV, 1.85%
     - 12.2 mV, 1.75%
     - payload RAM; ways up to 7.3 mV, cells up to 5.7 mV

On its routed layout the grid in use drops 13.2 mV (1.88%) on VDD and
12.4 mV (1.78%) on VSS at sign-off, both at the payload RAM, with ways up
to 7.4 mV and cells up to 8.6 mV (run grid_02).

Open points:

- The payload RAM is the worst point, because one VSS strap crosses it.
  More M9 straps over it would lower the drop further.
- The drop depends on where the bump array falls on the block, and the
  figures hold for the array given above.
