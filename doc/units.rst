Mackenzie-BIR units
===================

These notes fix the module boundaries and the signals between units. The
behaviour at the ports is in the interface note; this is how it is built.
Names are those of the RTL. A bank number is 3 bits wide for any ``BANKS``
from 4 to 8 (the top's default is 4), so a tracker number {bank, entry} is 6
bits.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance path
     - Module
     - Work
   * - ``u_reset``
     - ``bir_reset``
     - two reset stages: ``rst_early`` (stage one, for ready and valid
       outputs) and ``rst`` (stage two, everything else), both active high
   * - ``g_port[NN].u_ingress``
     - ``bir_ingress``
     - S1 request queue, bank hash, request check
   * - ``g_port[NN].u_ack``
     - ``bir_ack_in``
     - acknowledgment register and credits
   * - ``g_port[NN].u_snoop_queue``
     - ``bir_snoop_queue``
     - S8 five-entry snoop queue and output register, flush on
       ``ACK_FLUSH``
   * - ``g_port[NN].u_cpl_queue``
     - ``bir_cpl_queue``
     - four-entry completion queue, stall timer, discard
   * - ``u_xbar_west``, ``u_xbar_east``
     - ``bir_xbar_side``
     - S2 crossbar side: ports 00 to 07 and 08 to 15
   * - ``g_bank[B].u_bank``
     - ``bir_bank``
     - S3 to S6, trackers, replay buffer, completion FIFO
   * - ``g_bank[B].u_bank.g_way[W].u_way``
     - ``bir_sram_way``
     - wrapper of one ``fakeram_256x64`` way
   * - ``u_egress``
     - ``bir_egress``
     - S6 arbiter, S7 multicast register and final targets, fanout, snoop
       credits, payload write
   * - ``u_cpl_path``
     - ``bir_cpl_path``
     - tracker completion: payload read, completion message, clear-busy
       return, three-entry central completion queue
   * - ``u_cpl_west``, ``u_cpl_east``
     - ``bir_cpl_side``
     - completion side: arbiters, push registers and credits of ports 00 to
       07 and 08 to 15
   * - ``u_payload``
     - ``bir_sram_payload``
     - wrapper of the ``fakeregfile_64x64`` payload RAM, inside
       ``bir_cpl_path``'s parent (top)
   * - ``u_owner``
     - ``bir_owner``
     - AHB-Lite slave, registers and logs, ownership table and its changes,
       broadcast-mode flops, ownership initialization
   * - ``u_owner.u_table``
     - ``bir_sram_owner``
     - wrapper of the ``fakeram7_256x34`` ownership RAM

Every SRAM wrapper holds the macro's chip enable off while ``scan_en`` is
high. The macro instance inside each wrapper is named ``u_macro``.

Common encodings
----------------

Crossbar word (65 bits)
  ``{bad, request[63:0]}``. The ingress overwrites the requester field with
  the port number and sets ``bad`` for an illegal opcode or a requester field
  that differed.

Bank hash
  ``h[15:0] = a[25:10] ^ a[41:26] ^ {12'b0, a[45:42]}`` with ``a`` the line
  address; ``r`` is ``h`` with its bit order reversed; the bank is
  ``(r * BANKS) >> 16``. The reversal makes the lowest hashed address bits
  choose the bank, so a contiguous buffer spreads over all banks every 64 KB.

Table entry (64 bits)
  ``[37:0]`` tag ``{a[45:10], a[1:0]}``, ``[53:38]`` sharer vector,
  ``[56:54]`` state, ``[63:57]`` SEC-DED check bits over ``[56:0]``. State
  codes: ``000`` invalid, ``001`` valid, ``011`` valid and busy, ``101`` valid
  and owned, ``111`` valid, busy and owned, ``010`` poisoned. Bit 0 is valid,
  bit 1 busy, bit 2 owned. The set index is ``a[9:2]``.

SEC-DED
  Extended Hamming (64,57): check bits ``[5:0]`` are the Hamming parity bits
  of positions 1, 2, 4, 8, 16 and 32 of a 63-bit codeword whose other
  positions carry data bits 0 to 56 in order, and check bit ``[6]`` is the
  parity of the whole 63-bit codeword. An all-zero entry is a valid invalid
  entry. ``bir_ecc_encode`` and ``bir_ecc_decode`` are the only places that
  know this code.

Way choice
  A miss takes the lowest-numbered invalid way. In a full set the victim is
  the way that is neither busy nor poisoned with the fewest sharers, the
  lowest-numbered on a tie. A victim without sharers is simply overwritten.

Tracker kinds (2 bits, kept in the payload)
  ``0`` ``WR_OWN``, ``1`` ``RD_SHARED`` of an owned line, ``2`` eviction.

Payload word (64 bits, address ``{bank, entry}``)
  ``[45:0]`` line address (the victim's for an eviction), ``[49:46]``
  requester, ``[59:50]`` transaction tag, ``[61:60]`` kind, ``[63:62]`` zero.

Bank interface
--------------

``bir_bank #(BANK_ID, BANKS)``. All outputs registered unless marked
combinational.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     -
   * - ``scan_en``
     - in
     - 1
     - to the SRAM wrappers
   * - ``west_valid``, ``west_data``
     - in
     - 1, 65
     - push into the west side FIFO (two entries), from the crossbar's
       register
   * - ``west_credit``
     - out
     - 1
     - pulse: one west side FIFO entry freed
   * - ``east_valid``, ``east_data``, ``east_credit``
     - in, in, out
     - 1, 65, 1
     - the same for the east side
   * - ``init_done``
     - out
     - 1
     - the bank's 256-cycle table initialization after reset is over
   * - ``mode_region``
     - out
     - 8
     - region of the access now in S4 (registered)
   * - ``mode_broadcast``
     - in
     - 1
     - combinational answer for ``mode_region``; the bank registers it at
       the end of S4
   * - ``ack_valid``, ``ack_data``
     - in
     - 16, 16x8
     - registered acknowledgments of all ports, ``{gen, tracker}`` each;
       only those with ``tracker[5:3] == BANK_ID`` concern the bank. The bank
       registers them at its edge before matching, so the wire from the
       ports is a stage of its own.
   * - ``ack_stray``
     - out
     - 16
     - pulse two cycles later: that port's acknowledgment addressed this bank
       and matched no awaited bit
   * - ``ack_flush``
     - in
     - 16
     - pulse from the owner, which also goes to the snoop queues: clear
       these hosts' bits in every tracker's pending vector
   * - ``tick``, ``launch_limit``
     - in
     - 1, 16
     - timeout tick (registered copy) and the global launch limit
   * - ``cand_valid``
     - out
     - 1
     - a tracker waits to launch; in S6 this is a tracker allocated from
       S5's decision when no older one waits
   * - ``cand_entry``, ``cand_gen``
     - out
     - 3, 2
     -
   * - ``cand_targets``
     - out
     - 16
     - recorded hosts to snoop (requester excluded)
   * - ``cand_group``
     - out
     - 1
     - add the region's snoop group less the requester (broadcast mode or a
       poisoned set)
   * - ``cand_timeout``
     - out
     - 1
     - timed out before launch: pass once without snoops
   * - ``cand_kind``, ``cand_addr``, ``cand_requester``, ``cand_tag``
     - out
     - 2, 46, 4, 10
     - payload fields; region is ``cand_addr[45:38]``
   * - ``cand_grant``
     - in
     - 1
     - registered by the egress: the candidate offered in the previous cycle
       was taken into the multicast register. The egress never grants a bank
       in two cycles in a row, so the candidate offered in the cycle of
       ``cand_grant`` is ignored.
   * - ``launch_valid``, ``launch_entry``, ``launch_done``
     - in
     - 1, 3, 1
     - S8 result of a granted candidate: ``launch_done`` 1 means launched
       (or passed without snoops), 0 means bounced back for lack of snoop
       credit; the tracker then waits to launch again
   * - ``launch_targets``, ``launch_timeout``
     - in
     - 16, 16
     - final targets (the new pending vector) and the region's timeout
       (reloads the counter); a launched tracker with no targets completes
   * - ``done_valid``, ``done_entry``
     - out
     - 1, 3
     - a tracker is ready to complete (pending vector empty, or timed out).
       Offered only when the bank can buffer its clear-busy return, counting
       returns in flight.
   * - ``done_timeout``, ``done_unacked``
     - out
     - 1, 16
     - timed out, and the hosts that did not acknowledge
   * - ``done_grant``
     - in
     - 1
     - registered: the offer of the previous cycle was taken. Never two
       cycles in a row for one bank.
   * - ``clear_valid``, ``clear_entry``, ``clear_payload``
     - in
     - 1, 3, 64
     - in the cycle after ``done_grant``: the tracker's payload word, for
       the clear-busy write
   * - ``cplq_valid``, ``cplq_port``, ``cplq_data``
     - out
     - 1, 4, 14
     - head of the bank's four-entry completion FIFO: ``{status, tag}``
   * - ``cplq_pop``
     - in, combinational
     - 1
     - the head is taken this cycle
   * - ``commit_active``, ``commit_region``
     - in
     - 1, 8
     - an ownership change is waiting for region ``commit_region`` to drain
   * - ``region_busy``
     - out
     - 1
     - a launched tracker of ``commit_region`` still waits for
       acknowledgments within its timeout
   * - ``maint_valid``, ``maint_set``, ``maint_way``
     - in
     - 1, 8, 2
     - pulse: write that way invalid (``POISON_CLEAR``)
   * - ``maint_busy``
     - out
     - 1
     - a maintenance write is pending
   * - ``ecc_event``, ``ecc_fatal``, ``ecc_set``, ``ecc_way``
     - out
     - 1, 1, 8, 2
     - pulse per detected error, with its place
   * - ``timeout_event``, ``timeout_entry``, ``timeout_evict``, ``timeout_hosts``
     - out
     - 1, 3, 1, 16
     - pulse per tracker timeout

The bank keeps the hierarchy and register names below so that paths can be
reported per bank: ``west_fifo_*`` and ``east_fifo_*`` for the side FIFOs
(crossbar to bank), ``cand_*_q`` for the candidate registers (bank to
egress). Every ``cand_*`` output comes straight from its register: the
trackers choose a cycle ahead which one will be offered.

A tracker leaves its ``COMPLETING`` state when its clear-busy payload
(``clear_payload``) enters the bank's two-entry clear-busy buffer, but it
counts as free for allocation (the bank's ``free`` vector) only once that
buffered write has been issued to the table. The replay buffer's wakeup
names the tracker number alone, so a replay entry woken by the write of a
tracker's eviction is always woken by the use that it waits for, never by
an earlier use of that tracker.

Egress interface
----------------

``bir_egress`` takes the eight banks' candidate buses (concatenated, bank 0
lowest), drives ``cand_grant[BANKS-1:0]`` and the S8 result buses
(``launch_valid[B]`` and shared ``launch_entry``, ``launch_done``,
``launch_targets``, ``launch_timeout``), the ownership read port
(``own_rd_en``, ``own_rd_addr`` in S6, ``own_rd_data[33:0]`` in S7; no read
while ``own_hold`` is high), the payload write port (``payload_we``,
``payload_waddr[5:0]``, ``payload_wdata[63:0]``), and per edge a fanout
register: ``west_snp_valid[7:0]`` (one bit per port), ``west_snp_data[63:0]``,
and the same for east. Each ``bir_snoop_queue`` returns a count of freed
entries, ``snp_credit[2:0]`` per port (the entries taken by the host, or on
a flush the entries dropped), which the egress adds to that port's credit
count. The egress starts with five credits per port, skips at S6 a candidate
whose known targets lack a credit or whose region is ``commit_region`` while
``commit_active``, and bounces at S7 a multicast whose final targets lack a
credit. Final targets are
``cand_targets | (cand_group | mode broadcast ? group & ~(1 << requester) : 0)``,
none for ``cand_timeout``.

Each snoop queue registers its bit of ``ack_flush``. One cycle after the
owner's pulse, the cycle in which the trackers clear the flushed pending
bits, the queue drops its four-entry buffer and its output register. A
snoop that arrives from the fanout register in that cycle is kept.
``snp_valid`` is the output register gated by the owner's pulse and by its
registered copy, so it is low from the cycle after the write's data phase
until the drop, and the host cannot take a snoop queued before the write
after it. The queue's taken signal and credit return follow the gated
``snp_valid``.

Completion path interface
-------------------------

``bir_cpl_path`` takes the banks' ``done_*`` buses and drives ``done_grant``
(round robin over banks, one a cycle), reads the payload RAM at
``{bank, entry}`` (``payload_re``, ``payload_raddr``, ``payload_rdata`` a
cycle later), and one cycle after that drives ``clear_*`` to the bank and,
unless the kind is eviction, puts a completion for the requester (status
``DONE`` or ``TIMEOUT``) into the central completion queue. The queue's head
goes to both sides as ``central_valid``, ``central_port[3:0]`` and
``central_word[13:0]``, and it is popped when the port's ``credit_ok`` bit is
high.

Each ``bir_cpl_side`` (``EAST`` = 0 for ports 00 to 07, 1 for 08 to 15)
holds the per-port completion arbiters of its eight ports. A port takes one
completion a cycle from the central queue head (first priority) or from a
bank FIFO head addressed to it (round robin), and sends it to the port's
``bir_cpl_queue`` when it has a credit (four per port). Every bank's FIFO head
goes to both sides, and the top ORs the two sides' pops into ``cplq_pop``.
The side's generate blocks keep the top's port numbers
(``u_cpl_east.g_port[12]`` serves ``g_port[12].u_cpl_queue``). A queue returns
a credit pulse when an entry leaves or is discarded.

Owner interface
---------------

``bir_owner`` holds the AHB-Lite slave and all registers of the interface
note, the ownership RAM wrapper, the 256 broadcast-mode flops, one
combinational 256-to-1 lookup per bank (``mode_region[B]`` in,
``mode_broadcast[B]`` out), the staging and commit registers and the commit
sequence (``commit_active``, ``commit_region``, OR of the banks'
``region_busy``), the ownership initialization, ``init_done`` for the whole
slice (its own and all banks'), the logs and counters fed by the banks'
event pulses, the ports' stray pulses and the completion queues' discard
pulses, and the ``launch_limit``, ``cpl_limit``, ``ack_flush`` (to the banks
and the snoop queues) and ``maint_*`` outputs.
