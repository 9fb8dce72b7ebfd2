Mackenzie-BIR integration
=========================

Mackenzie-BIR is one back-invalidate relay slice of the CXL memory-sharing
switch, hardened flat in ASAP7 as a block of 181.872 x 224.64 um. It has one
clock, ``clk``, one synchronous reset, ``rst_n``, 2,810 signal pins on its
west, east and south edges, and its supply pins on M9. It sits in the switch
die under the flip-chip bump array, which feeds it directly. These are our
notes for the switch integrator. The port and register behaviour is in the
interface note (*Mackenzie-BIR interface*).

The design is not signed off yet. The static IR drop from the bump feed
misses its limit, and the scan ports have no functional-mode budget in the
specification's limits. Both are open items of the project. The views
described here come from a development layout (run handoff_01), so every
figure that follows the layout will change with the final one.

Pins
----

Signal pins sit on M4 and M6, alternating along each edge and starting with
M4. West and east pins are 0.4 um long into the block, 0.024 um wide on M4
and 0.032 um on M6, on their layer's tracks. South pins are 0.2 um along
the edge and 0.12 um (M4) or 0.16 um (M6) deep, so that the top reaches each
by a via from the layer above, clear of the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - West
     - ports 00 to 07, 1,344 pins
     - north to south by port, one 27.5 um slot a port; inside a slot
       ``req_valid``, ``req_data[63:0]``, ``req_ready``, ``snp_valid``,
       ``snp_data[63:0]``, ``snp_ready``, ``ack_valid``, ``ack_data[15:0]``,
       ``ack_credit``, ``cpl_valid``, ``cpl_data[15:0]``, ``cpl_ready``
   * - East
     - ports 08 to 15, 1,344 pins
     - as on the west edge
   * - South
     - 122 pins between x = 80.56 and 103.82 um
     - west to east: ``scan_in[15:0]``, ``scan_en``, ``ahb_hsel``,
       ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans[1:0]``,
       ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:16]``,
       ``tick``, ``clk``, ``rst_n``, ``ahb_hwdata[15:0]``,
       ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``scan_out[15:0]``
   * - North
     - none
     -

The pin-order file ``mackenzie_bir.pins.csv`` gives every signal pin's edge,
its place along that edge (counted from the north end on the west and east
edges, from the west end on the south edge), its layer and its centre in
um. ``clk`` is pin 55 of the south edge, on M4 at x = 90.924 um.

``VDD`` and ``VSS`` are pins on M9, 33 straps each, 0.8 um wide and 5.4 um
apart per net, running from about y = 2.1 to 222.5 um. Their centres lie at
x = 6.21 + 5.4 k um for ``VDD`` and 3.51 + 5.4 k um for ``VSS``
(k = 0 to 32). The abstract blocks the whole outline on M1 to M8 (M8 holds
the block's own straps), and M9 is free but for the supply pins.

Power
-----

The supplies come in at the bumps, not along every strap. The figures below
are those that the block's IR result assumes.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Bump pitch, one rail
     - 45 um, with the ``VSS`` bumps offset by half a pitch in both
       directions, so that neighbouring bumps are 31.8 um apart and
       alternate between the rails
   * - Landing pad
     - 16 um
   * - Placement of the array
     - the block's centre midway between a ``VDD`` and a ``VSS`` bump
   * - ``VDD`` bump centres, block coordinates
     - columns at x = 34.686, 79.686, 124.686 and 169.686 um, rows at
       y = 11.07, 56.07, 101.07, 146.07 and 191.07 um (20 bumps)
   * - ``VSS`` bump centres, block coordinates
     - columns at x = 12.186, 57.186, 102.186 and 147.186 um, rows at
       y = 33.57, 78.57, 123.57, 168.57 and 213.57 um (20 bumps)
   * - Feed of one bump
     - the three M9 straps of its rail under its pad, each at three points
       6 um apart
   * - Macro power taken on top of the RAM models
     - 2 mW for each of the 16 sharer-table ways, 1 mW each for the
       ownership and payload RAMs, 34 mW in all
   * - Power at the workload, typical corner (estimate)
     - 119.7 mW with the macro power above, about 8.5 mA a bump (run
       signoff_01)
   * - Static drop in the block's own grid from these bumps (estimate)
     - 9.80% on ``VDD`` (68.6 mV) and 11.44% on ``VSS`` (80.1 mV), against a
       limit of 3% (run signoff_01, open)

The drop was measured on the route_05 layout. The worst points are
sharer-table ways of the north-east and south-west banks, between bump
columns. Fed over all 33 M9 straps of each rail, the same grid met the 3%
limit in that run (no figure was recorded). The drop depends on where the
bump array falls on the block, so an array that is moved against the
positions above invalidates the result. The grid in use misses the limit
and is an open item (*Mackenzie-BIR plan*, section "Power grid").

Clock
-----

Every register, clock gate and RAM runs on ``clk``, and the tree starts at
the south pin. The figures below were measured on the development layout
(run handoff_01, ``make port-skew`` and the Liberty models).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Clock arrival at the port registers, min, mean and max (derates
       included)
     - 314.8, 328.7, 343.3 ps
     - 180.0, 189.5, 198.0 ps
   * - Port-register skew (target 30 ps)
     - 28.5 ps
     - 17.9 ps
   * - Liberty clock tree path at 0 ps clock slew, rising, min and max
       (no derates; the max ends at a RAM clock pin)
     - 256.2, 312.4 ps
     - 151.3, 189.6 ps
   * - ``clk`` pin capacitance
     - 10.9 fF
     - 10.9 fF

Port budgets count from the mean clock arrival at the port registers, not
from the edge at ``clk``. The functional budgets are fixed by the
specification's limits. To place them against the edge at the block's
``clk`` pin, the mean arrival above is added.

.. list-table:: Inputs in functional mode, times after the edge at ``clk``
   :header-rows: 1

   * - Ports
     - Budget after the mean arrival
     - Window at ``clk``, slow
     - Block needs, slow
     - Window at ``clk``, fast
     - Block needs, fast
   * - Host inputs (``pNN_*``)
     - 0 to 500 ps
     - 328.7 to 828.7 ps
     - 254.2 to 843.3 ps
     - 189.5 to 689.5 ps
     - 156.5 to 894.5 ps
   * - AHB-Lite inputs, ``tick``, ``rst_n``
     - 0 to 350 ps
     - 328.7 to 678.7 ps
     - 260.0 to 723.6 ps
     - 189.5 to 539.5 ps
     - 149.6 to 823.7 ps
   * - ``scan_in``
     - 0 to 350 ps
     - 328.7 to 678.7 ps
     - 225.5 to 888.2 ps
     - 189.5 to 539.5 ps
     - 140.0 to 936.0 ps

.. list-table:: Outputs in functional mode, times after the edge at ``clk``
   :header-rows: 1

   * - Ports
     - Budget before the next mean arrival
     - Block gives, slow
     - Budget needs, slow
     - Block gives, fast
     - Budget needs, fast
   * - Host outputs (``pNN_*``)
     - 480 ps
     - 346.4 to 607.9 ps
     - 336.7 to 770.7 ps
     - 203.3 to 350.0 ps
     - 197.5 to 631.5 ps
   * - AHB-Lite outputs
     - 350 ps
     - 393.1 to 677.9 ps
     - 336.7 to 900.7 ps
     - 223.8 to 351.6 ps
     - 197.5 to 761.5 ps
   * - ``scan_out``
     - 350 ps
     - 465.5 to 700.1 ps
     - 336.7 to 900.7 ps
     - 253.6 to 380.2 ps
     - 197.5 to 761.5 ps

"Block needs" is the earliest change that holds every input register
(worst hold plus the 8 ps hold uncertainty) and the latest arrival that
meets setup (952 ps less the 30 ps setup uncertainty and the worst setup
time), with no driving cell on the inputs. "Block gives" is the range of
the early and late clock-to-output into 5 fF. The mean arrival is the late
one of ``make port-skew``. The SDC's reference register, which lies nearest
the mean, can differ from it by a few picoseconds. The tightest points are
the host inputs' setup at the slow corner (14.6 ps inside the budget) and
the host outputs' early clock-to-output at the fast corner (5.8 ps). In
shift mode every port has 3 ns from the mean arrival, at a 10 ns period.

The Liberty models are timed with a propagated clock. Under an ideal clock
the timer takes the block's own tree off every arc. Their clock-to-output
arcs carry no on-chip variation, so the top must apply its 5% cell derates
to the instance, as flat timing does. Their setup and hold arcs already
hold the block's derates and no clock uncertainty. They are not derated
again (the top's cell derates do not reach checks), and the top adds its own
uncertainty.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low, and must stay low for at least 4
cycles of ``clk``. It passes two register stages. From the first edge after
``rst_n`` is sampled low, every ready, valid and credit output and
``ahb_hreadyout`` is low, so no transfer is taken while the logic behind a
port is in reset. After ``rst_n`` rises the slice writes every sharer-table
entry invalid and every ownership entry to its reset value, which takes 256
cycles plus the two reset stages. Register accesses are served meanwhile,
and table-window accesses get wait states. Then ``STATUS[0]`` rises, every
``pNN_req_ready`` rises and each port receives its four acknowledgment
credits, one a cycle on ``pNN_ack_credit``. A host may send its first
request in the first cycle in which its ``pNN_req_ready`` is high. The
hosts must be reset with the slice. See *Mackenzie-BIR interface*, section
"Reset and initialization", and *Mackenzie-BIR plan*, section "Clocking and
reset".

Host rules and registers
------------------------

Coherence holds only if every host keeps the rules of the interface note,
and the switch must carry them to the hosts unchanged. They are given in
these sections of *Mackenzie-BIR interface*:

- "Channel rules", for each channel's handshake and credits, and the one
  completion that every request receives on the port where it arrived
- "What a host must do", for the requester field, snoops answered without
  waiting on a host's own traffic, and the cases in which a completion must
  be taken as ``NOT_TRACKED``
- "Timeouts", for late acknowledgments and ``ACK_FLUSH`` after a host is
  reset
- "Where requests meet", for requests to one line or one set

The AHB-Lite register map is in *Mackenzie-BIR interface*, section
"Registers", with the ownership table's commit order in section "Ownership
table" and the use of ``POISON_CLEAR`` in section "Errors".

Scan
----

The block has full scan in 16 chains, from ``scan_in[k]`` to
``scan_out[k]``. ``scan_en`` high shifts every chain. It must be held low in
functional operation, as both Liberty models assume. In shift mode the
RAM chip enables are held off. Shift runs at 100 MHz.

.. list-table:: Chains on the development layout (run handoff_01, scan check)
   :header-rows: 1

   * - Chains
     - Flops each
     - Data at ``scan_out``
   * - 0 to 9
     - 1,276
     - as shifted in
   * - 10 to 15
     - 1,275
     - inverted

The scan flops have an inverting output only, so a chain with an odd number
of flops returns its data inverted.

Views
-----

The views are built by ``make handoff`` into ``build/handoff``, whose
``MANIFEST`` names the layout and parasitics they were written from.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - ``mackenzie_bir.gds``
     - layout
     - all
   * - ``mackenzie_bir.lef``
     - abstract with pins on M4 and M6, supply pins on M9 and the outline
       blocked on M1 to M8
     - all
   * - ``mackenzie_bir_slow.lib``
     - timing model, functional mode, for setup
     - slow (SS, 0.63 V, 100 C)
   * - ``mackenzie_bir_fast.lib``
     - timing model, functional mode, for hold
     - fast (0.77 V, 0 C)
   * - ``mackenzie_bir.v``
     - routed netlist without fill, decap and tap cells
     - all
   * - ``mackenzie_bir.spef``
     - parasitics of the routed layout (the sign-off run's once one is newer
       than the layout)
     - one extraction for both corners
   * - ``mackenzie_bir_func.sdc``, ``mackenzie_bir_shift.sdc``
     - constraints of the block, port budgets against the register nearest
       the mean clock arrival
     - functional mode at 952 ps, shift mode at 10 ns
   * - ``mackenzie_bir.pins.csv``
     - pin order
     - all

Each Liberty model was written in a session of its own, with one corner's
libraries, from the functional SDC without its ``set_driving_cell`` lines.

.. list-table:: Checks of the views (run handoff_01)
   :header-rows: 1

   * - Check
     - Result
   * - Port names of LEF, Liberty, SPEF, SDC and pin order against the
       netlist
     - all 2,810 match
   * - GDS top cell, outline and pin labels against the abstract and pin
       order
     - pass
   * - Each Liberty and the abstract in a top with one placed instance,
       every port's setup, hold and clock-to-output against flat timing of
       the routed block
     - within 4.3 ps (setup) and 0.6 ps (hold and early clock-to-output)
       at both corners, against tolerances of 5 ps and 1.3 ps

Not checked
-----------

- The views are of a development layout, not of a signed-off one. DRC and
  LVS of this layout were not run, and the drop figures come from the
  route_05 layout.
- There is no shift-mode Liberty. ``scan_en`` has no arc in the models, and
  shift timing at the top was not checked. It can be timed flat with the
  netlist, the SPEF and the shift SDC.
- The top was placed and timed with the abstract, not routed, so pin access
  from the top was not tried.
- The RAM models have typical timing only, at both corners. No port path
  passes through a RAM, but the models' internal paths and their minimum
  period (917.3 ps slow, 625.5 ps fast) are estimates, as are the power and
  drop figures, which take the RAMs' typical power.
- The scan ports have no functional-mode budget in the specification's
  limits. The SDC gives them the 350 ps of the AHB-Lite ports beside them.
