Run route_06: layout of the ingress that offers both queue entries
==================================================================

Commit ded04df lets the crossbar take a port's second queue entry when the
head waits for another bank (design review, R6 and U1 to U8). Synthesis gave
79,263 cells, 1,767 more than the netlist of the first freeze (run synth_03).
The plan accepts the change if, after routing, the crossbar-to-bank setup
slack stays above 10 ps at the slow corner, global route stays within free
tracks and the layout stays inside the frozen outline. These runs judge it,
flow figures from ``build/flow/6_final.summary`` at 8 threads.

Placement
---------

The floorplan sized the core from the utilization target, so the larger
netlist widened it to 178.42 um and the die to 182.74 um (run place_09), past
the outline of the freeze (40,856 um2). Placement also missed setup by
61.7 ps on the west ports' ``cpl_ready`` inputs. The floorplan now keeps the
frozen core (``CORE_SIZE`` = 177.552 x 220.32 um) for any netlist and prints
the core that the target would ask for. In that core the utilization is
66.1%, and placement missed setup by 16.0 ps on the same edge (run place_10),
a miss that the tree stage's repair cleared.

.. code-block:: text

   Floorplan: the utilization target asks for a core of 178.42 x 220.32 um
   Floorplan: cells 13997 um2, macros 11845 um2, core 177.55 x 220.32 um, utilization 0.661

Routing
-------

The first routed layout (route_06a) met setup by 37.4 ps but missed hold by
1.5 ps at ``u_owner.staging[26]``, from the AHB-Lite data input
``ahb_hwdata[26]``. The tree stage had repaired that path to its 10 ps
margin, and routing took 11.5 ps of it. The hold margin of the tree stage's
repair is now 15 ps (route_06b), which costs setup margin but leaves both
corners met in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Cells
     - SLVT cells
     - Global route over the 25% reserve
     - Router DRC
   * - signoff_02 (first freeze)
     - +28.6
     - +6.2
     - 100,463
     - 6,823
     - 584 tracks (free tracks)
     - 0
   * - route_06a, hold margin 10 ps
     - +37.4
     - -1.5
     - 99,949
     - 9,356
     - 297 tracks (free tracks)
     - 0
   * - route_06b, hold margin 15 ps
     - +25.2
     - +4.5
     - 102,400
     - 6,904
     - 313 tracks (free tracks)
     - 0

Worst paths of route_06b in the flow's final report (slow corner for setup,
fast corner for hold):

.. code-block:: text

   setup  p10_req_data[10] -> g_port[10].u_ingress.second_entry[62]   +25.16 ps
   hold   ahb_hwdata[27]   -> u_owner.staging[27]                     +4.51 ps

The crossbar-to-bank setup slack at the slow corner with extracted
parasitics (``make bank-slack``) was 63.1, 57.3, 74.3 and 61.7 ps for banks 0
to 3 in route_06a, and 37.5, 42.0, 42.0 and 45.0 ps in route_06b, whose
larger hold repair put buffers on the crossbar's short paths. The plan
expected 52.7 ps less 20 to 35 ps. Both stay above the 10 ps of the
acceptance criteria. Global route stayed on free tracks everywhere, with
fewer tracks over the reserve than before. The change is accepted with
route_06b, the layout of the sign-off run of its commit.

Not checked here
----------------

- Sign-off timing, IR drop, DRC and LVS of this layout come from the full
  sign-off run of the merged commit, not from these runs.
- The flow's hold figure and sign-off's differ by a few ps (6.2 against
  7.8 ps on signoff_02).
