Port strips and placement repair at eight banks
===============================================

Runs place_02 and place_03 added the port regions and the repair after
detailed placement (place_01). The RTL had changed between place_01 and
place_02 (128,183 cells from synthesis).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - place_01
     - 149,532
     - -281.1
     - -39.6
     - 933
   * - place_02
     - 145,828
     - -151.5
     - -8.0
     - 187
   * - place_03
     - 146,171
     - -218.9
     - -58.2
     - 1,133

The repair of place_02 ran without the flow's cell bars, which are kept in
the session only, and used fractional-drive cells that synthesis and the
platform bar. place_03 sets the bars again before the repair; its figures are
the valid ones.

Failing paths of place_03
-------------------------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Start, end and logic
   * - ``g_bank[*].u_bank.u_trackers.timed_q``, ``state_q`` (192) and 64 clock
       gate enables
     - -219
     - ``g_port[15].u_ack.ack_out_data[0]`` to
       ``g_bank[0].u_bank.u_trackers.timed_q[6]``: the acknowledgment register
       at the east pins drives the tracker match of the bank in the far
       north-west corner in one cycle, about 450 um of wire plus 20 cells
   * - ``u_egress.multicast_addr``, ``_tag``, ``_requester``, ``_gen``,
       ``_kind``
     - -176
     - ``g_bank[2].u_bank.u_trackers.select_q[5]`` to
       ``u_egress.multicast_addr[24]``: the tracker select picks the bank's
       candidate (8:1), which crosses to the centre and goes through the
       egress arbitration and its 8:1 multiplexer in the same cycle
   * - ``u_xbar_west.g_bank[3].credit_ok``
     - -119
     - ``g_port[7].u_ingress.first_entry[62]`` to the crossbar credit
       register of bank 3
   * - ``u_cpl_path.g_port[8].available``
     - -113
     - ``u_cpl_path.central_entry[0][13]``, 26 cells
   * - ``g_bank[*].u_bank.cpl_push_q``
     - -102
     - ``s5_entry_q[164]`` in the same bank, 25 cells
   * - ``u_owner.u_table.u_macro/addr_in``
     - -97
     - S6 choice to the ownership RAM address

The acknowledgment broadcast and the egress choice need a register stage
each (a bank-side register of the acknowledgment bus, and a registered
candidate at the bank boundary); placement cannot close a cross-die wire and
25 cells in 952 ps.

Congestion
----------

A trial global route of place_03 found 16% of the die over the routing
capacity, worst 197%, almost all of it in the 19 um edge strips and the
corner banks: each edge carries 1,344 pins in 259 um, and the port
registers are packed into the strips. The central band was clear.

What was not done
-----------------

No clock tree, routing or hold repair at eight banks. The RTL moved to
``BANKS = 4`` before a fix of these paths was tried here (place_04).
