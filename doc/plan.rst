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
     - per side and bank a round-robin over that side's eight ports, grant
       from registered requests, 65-bit mux, wire into the bank's two-entry
       side FIFO (credit based)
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
2-bit generation therefore never wraps onto a snoop that is still awaited.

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
tracker completion register. Per-port arbiters in the central band take the
central completion first and the bank FIFO heads in round robin, and send one
completion a cycle to the port's four-entry queue at the edge, against
credits. A port whose host does not take completions for ``CPL_LIMIT`` ticks
has its completions discarded and counted, so one stopped host cannot block
the shared FIFOs and trackers.

Throughput under spread traffic
-------------------------------

A bank makes one table access a cycle while requests for it reach it. With
every port sending each request to a bank drawn at random, the testbench's
saturating window measured 0.893 accesses per cycle at the least used bank
(workload run, seed 1), against the 0.98 that the workload run requires.
The cause is the supply of requests, not the bank.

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
tracker, each of which can only lower the figures. It gives the present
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
the cycle). Seeing both entries of the present queue costs no flops and is
the best small step (0.915, about 0.92 with one grant per port and cycle),
but no arrangement reaches 0.98 in steady state. Ten-entry queues already
add about 8,300 flops with their enables and a 40-way choice per bank and
side in the crossbar stage, some 4,000 um2, which would take the routed
layout from 72% to about 82% of the frozen core, most of it in the edge
strips beside the ports. We therefore keep the present ingress. The workload
run reports the random-draw figure and fails on it, and review finding R6
stays open with this bound as its cause. When every port sends to its own
bank, as in the workload run's further phase, each bank reaches 1.000.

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
``ICGx1_ASAP7_75t_R`` cells whose test enable is ``scan_en``. ``tick`` and the
AHB-Lite inputs are synchronous to ``clk`` and are registered on entry.

``rst_n`` passes two register stages. Stage one forces every ready, valid and
credit output low, one cycle before stage two resets the logic behind the
ports, so no transfer is taken while that logic is in reset. The minimum reset
of 4 cycles covers the two stages, one cycle of reset of every register, and
one cycle of margin for the stage-one outputs. After reset the banks and the
owner initialize their tables in 256 cycles.

Scan
----

Full scan: every flop is swapped for a scan flop after the floorplan, and 16
chains of about equal length are stitched by location after the first global
placement, with their ports on the south edge. No chain ends on a
synchronizer stage (the design has none). In shift mode the SRAM chip enables
are held off by ``scan_en`` in the SRAM wrappers. Shift runs at 100 MHz.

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
table entries per slice and four table accesses per cycle; the latency bound
and the per-bank throughput figures are unchanged.

RTL freeze
----------

The RTL is frozen at the state of commit 7003c7d (``rtl/``, ``BANKS`` = 4),
and with it the outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 181.87 x 224.64 um, 40,855 um2
   * - Core
     - 177.55 x 220.32 um, 39,118 um2, 2.16 um from each die edge
   * - Starting utilization
     - 65.5% (cells counted with their scan twins, and macros)

The clock tree, routing and sign-off runs of this netlist called for no RTL
change: timing closed with the layout (SLVT cells in repair), and the
testbench's new checks pass on this RTL. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, recorded in
``runs/`` or the design review.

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
       65.5%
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

The grid uses M1 and M2 rails, M8 and M9 straps, and via stacks, so M3 to
M7 carry no supply wires:

- M9 straps are 0.8 um wide, one of each net every 5.4 um. A two-cut stack
  of least-width metal joins each M2 rail to every M9 strap of its net that
  crosses it.
- M8 straps are 0.16 um wide, one of each net every 5.94 um (22 rows),
  centred on a rail of their own net, from a second pass of the grid
  generator.
- Each macro's M4 supply stripes get a stack from every M9 strap of their
  net that crosses them.

The block sits in the switch die under the flip-chip bump array, so the
supplies come in at the bumps, not along every strap. We take 45 um
between bumps of one rail, with the VSS bumps offset by half a pitch in
both directions, so that neighbouring bumps are 31.8 um apart and alternate
between the rails. Each bump has a 16 um landing pad. The block's centre is
placed midway between a VDD and a VSS bump, which puts 20 bumps of each rail
over the 181.9 x 224.6 um die. A bump feeds the M9 straps of its net under
its pad (three of them), each at three points 6 um apart. With about 107 mW
in the block each bump carries about 8 mA. The points go into the sign-off
configuration as ``[power] sources``, written by ``flow/bump_sources.py``
from the floorplan DEF.

Before routing, the drop was estimated with OpenROAD's
``analyze_power_grid`` on the placed layout: placement-estimated
parasitics, the workload's pin activity from a sign-off power run, the
typical corner, layer resistance from the kit's extraction rules (M9 0.36
ohm per square) and 17.2, 11.8, 8.2 and 6.3 ohm per cut on V1 to V3, V4 and
V5, V6 and V7, and V8. Cells and macros came to 73 mW, plus 34 mW for the
added macro power.

.. list-table:: Estimated worst static drop on the placed layout, bumps as above
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Where
   * - M8 from a second generator pass, offset 0.46 um
     - 104 mV, 14.9%
     - 106 mV, 15.1%
     - macros between bump columns; cells up to 45 mV
   * - the same, offset 0.54 um (the grid in use)
     - 65 mV, 9.3%
     - 66 mV, 9.4%
     - payload RAM, bank macros; cells up to 33 mV
   * - M8 drawn by script every 1.08 um, seven-cut payload stacks
     - 14 mV, 2.0%
     - 11 mV, 1.6%
     - payload RAM; bank macros 9 mV, cells 6 mV

The grid generator keeps its own M8 straps off the macros and cuts them at
every stack of its first pass, so 80% of the M8 length is dropped even at
the corrected offset, and most M9 straps are joined to the others only
through the rails. The straps under no bump, and the macros under them,
hang from distant bumps. The grid in use therefore misses the limit; the
sign-off figure on the routed layout is in run signoff_01.

A grid with M8 straps drawn by script (0.15 um wide, one of each net every
four rows, centred between two rails, seven-cut vias to every M9 strap of
their net) met the limit in the estimate, but its routed layout (run
route_04, which also tried a 20 ps tree skew bound) had 2,314 router DRC
markers, all on V8 (2,194 cut spacing, 120 cut shorts), where only its own
vias and the stacks have cuts. It is not in the flow.

Open points:

- The static drop misses 3% with the grid in use. The drawn M8 straps need
  vias that keep the V8 cut rules.
- The drop depends on where the bump array falls on the block. Macros
  under no bump column are the first to suffer.
