First placement at eight banks
==============================

Floorplan from the plan: core 270.0 x 259.2 um from 66% of cells (flops
counted as scan flops) plus macros, banks 0 to 3 on the north edge and 4 to 7
on the south edge, central RAMs in the band between, 6 um gap blocked at the
centre of the south row. Placement ran with global placement, the flow's
buffering and sizing, and detailed placement, under ideal clocks.

Failing paths
-------------

Slow corner, placed wires, ideal clocks: WNS -281 ps, TNS -39.6 ns, 933
failing endpoints.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Path
   * - ``u_egress.multicast_*`` (62)
     - -281
     - ``g_bank[4].u_bank.cand_addr_q[43]`` to ``u_egress.multicast_addr[14]``:
       region compare, 8:1 arbitration and 8:1 multiplexer after a wire from
       the bank
   * - ``p14_cpl_data[11]`` and other completion outputs
     - -235
     - ``g_port[14].u_cpl_queue.cpl_data[11]`` to its pin through eight
       repeaters: the output register stood near the centre, 450 ps from its pin
   * - ``g_bank[*].u_bank.u_trackers.timed_q`` and ``state_q``
     - -143
     - timeout and acknowledgment logic of the trackers
   * - ``u_owner.u_table.u_macro/addr_in``
     - -116
     - the S6 choice drives the ownership RAM address in the same cycle

Fix
---

Two changes in the flow, none in the RTL:

- Each port's registers (ingress queue, acknowledgment register, snoop and
  completion queues) are held in a placement region in the edge strip beside
  their own pins, one slot of the core height per port.
- A setup repair runs after detailed placement, then a second legalisation.

The paths through the egress, the trackers and the ownership RAM address are
RTL structure, listed in place_02.
