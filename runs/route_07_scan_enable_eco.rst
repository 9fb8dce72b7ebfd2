Run route_07: local scan-enable nets and a hold repair on the routed layout
==========================================================================

Run signoff_03 failed only ``electrical``: 11 scan-enable pins of port 5's
completion queue saw 0.356 ns of slew against 0.32 ns at the slow corner.
The layout of that run (route_06b) was rebuilt from the same commit here
(``make global-route`` and ``make route`` at 8 threads; synthesis through
global route repeat exactly). A script read the scan-enable tree of the
tree stage's DEF: 850 nets, 156 of them with sinks spread over more than
40 um (half perimeter), the widest ``net3571`` with 32 scan-enable pins
over 294 um, driven by one ``BUFx5``. Its sinks were flops, not buffers,
so no slew estimate before detailed routing could keep that net short.

Each run below was judged by ``signoff run --only slack,electrical`` on its
routed layout, each with its own ``--out``; flow figures come from
``build/flow/6_final.summary``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Sign-off setup (ps, SS)
     - Sign-off hold (ps, FF)
     - Worst scan-enable slew
   * - route_06b
     - none (signoff_03)
     - 102,400
     - +30.1
     - +3.6
     - 0.356 ns, 11 pins over
   * - route_07a
     - tree nets cut at 40 um or 16 sinks
     - 104,435 (2,035 buffers added)
     - +29.3
     - +5.3
     - none over
   * - route_07b
     - tree nets cut at 50 um or 40 sinks
     - 102,844 (444 buffers added)
     - +28.8
     - +0.7
     - none over
   * - route_07c
     - route_07b and the hold repair on the routed layout (10 ps)
     - 105,039 (2,195 hold buffers added)
     - +34.3
     - +13.5
     - 0.258 ns at SS (limit 0.32)

route_07a cut every net with more than 16 sinks, which is most of the tree
(its leaves mostly drive 32 or 33 pins), and added 2,035 buffers. route_07b
cuts only nets that are spread out or unusually large (154 nets, 444
buffers) and cleared the slew as well:

.. code-block:: text

   Scan enable split: 154 nets cut, 444 buffers added; widest tree net 293.8 um before, 291.2 um after, trunks included (bound 50 um, fanout 40)

The widest net after the cut is the trunk that now drives the new buffers;
the tree's slew repair that follows takes it.

Hold on the AHB-Lite inputs
---------------------------

route_07b kept 0.7 ps of hold at the fast corner, on the same path as
signoff_03 (3.6 ps). The path report shows the cause: the input budget
counts from the mean clock arrival (here a port register at 169.6 ps),
and ``u_owner.staging[27]`` is clocked at 196.0 ps, behind a clock gate
and two leaf buffers, with only an input buffer (19.9 ps) on the data
side.

.. code-block:: text

   Startpoint: ahb_hwdata[27] (input port clocked by clk)
   Endpoint: u_owner.staging[27]$_DFFE_PP_
        0.1696 ^ g_port[12].u_ingress.second_entry[39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.2055   data arrival time
        0.1960 ^ u_owner.staging[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.2048   data required time
        0.0007   slack (MET)

The tree stage and the global-route stage had repaired this path to their
15 ps margin; detailed routes took 14 ps of it. route_07c adds a hold
repair after detailed routing (``flow/eco_hold.tcl``): it extracts the
routed layout, reads the parasitics into both corners, reads the
constraints again so that the port budgets follow the routed clock, and
repairs hold to 10 ps with ``scan_en`` free. Every other cell is locked
through legalisation; the nets whose pins changed lose their wires and
are routed again. The stage's own figures:

.. code-block:: text

   eco_cells_added 2195
   eco_nets_rerouted 4994
   hold_before_ps 0.0
   hold_scan_free_before_ps 0.0
   setup_before_ps 26.2
   hold_after_ps 14.5
   hold_scan_free_after_ps 14.5
   setup_after_ps 26.1

The repair reported 10 endpoints under the margin at the start and still
added 2,195 buffers: its table goes on past the first endpoints at 14 ps
(the tool judges with wires taken a little worse than extracted). The
router then needed four passes of the changed nets (112 markers down to 0)
and left no DRC marker; antenna checks found no violation. The routed
layout keeps 0 router DRC markers, and the flow reads setup +24.8 ps and
hold +14.5 ps.

Sign-off on route_07c (``--only slack,electrical``):

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 317 s
           fail pending/slew/func/SS: nothing fails under the pending row mackenzie_bir:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row mackenzie_bir:electrical:slew/shift/SS: remove the row
   PASS  slack        36 of 36 items passed, 318 s
   figures: period_ns=0.952 setup_slack_ns=0.034349 hold_slack_ns=0.013505

Worst paths: setup at SS ``p07_req_data[53]`` to
``g_port[7].u_ingress.first_entry[60]``, +34.3 ps; hold at FF
``g_port[5].u_snoop_queue.out_word[14]`` to
``g_port[5].u_snoop_queue.buffer[1][51]``, +13.5 ps (functional and shift
modes alike). The two pending rows for scan-enable slew are removed.

Not done here: the whole sign-off of this layout, which follows from a
clean checkout (run signoff_04).
