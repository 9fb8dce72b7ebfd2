Mackenzie-BIR integration
=========================

Mackenzie-BIR is one back-invalidate relay slice of the CXL memory-sharing
switch, hardened flat in ASAP7 as a block of 181.872 x 224.64 um. It has one
clock, ``clk``, one synchronous reset, ``rst_n``, 2,810 signal pins on its
west, east and south edges, and its supply pins on M9. It sits in the switch
die under the flip-chip bump array, which feeds it directly. These are our
notes for the switch integrator. The port and register behaviour is in the
interface note (*Mackenzie-BIR interface*).

The views come from release 1.5, in run signoff_11: ``make signoff`` on a
clean checkout, whose own checks build the views (``make handoff``) before
the sign-off run. Release 1.5 is a new layout run from synthesis, not an
ECO. The clock and port timing figures of section "Clock" and the scan
chains of section "Scan" were measured on its layout in the working build
of run flush_01, the same DEF. The power and drop figures below are
release 1.5's (run signoff_11). Releases 1.2 to 1.5 keep the outline,
pins, grid and bumps of release 1.0 and gate
the clock of every RAM. The other layout figures were measured on release 1.1
(commit f5aa375, run signoff_05) and were not measured again, except where
a table names a later run. The design is not signed off. The table access
rate under spread traffic is still open (*Mackenzie-BIR plan*, section
"Throughput under spread traffic"), and the README gives the sign-off
verdict.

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
     - 81.3 mW with the macro power above, about 5.8 mA a bump at 0.7 V
   * - Static drop in the block's own grid from these bumps (estimate)
     - 0.90% on ``VDD`` (6.3 mV) and 1.04% on ``VSS`` (7.3 mV), against a
       limit of 3%

The power and drop figures are those of run signoff_11, on the release 1.5
layout, within the power goal of 90 mW (*Mackenzie-BIR plan*, section
"Power"). There the worst point of ``VDD`` is a register of bank 1 at
(116.4, 204.4) um and that of ``VSS`` the root buffer of a gated clock at
(130.1, 181.4) um. In release 1.4 (run signoff_10) they were a leaf buffer
of the clock tree at (51.8, 210.3) um and a buffer of the RAM clock tree at
(66.5, 21.1) um. The drop
depends on where
the bump array falls on the block, so an array that is moved against the
positions above invalidates the result. The grid is described in
*Mackenzie-BIR plan*, section "Power grid".

Clock
-----

Every register, clock gate and RAM runs on ``clk``, and the tree starts at
the south pin. The figures below were measured on release 1.5's layout
(run flush_01, ``make port-skew``, ``make handoff`` and the Liberty models
made from it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Clock arrival at the port registers, min, mean and max (derates
       included)
     - 364.6, 377.4, 388.9 ps
     - 206.0, 217.4, 225.9 ps
   * - Port-register skew (target 30 ps)
     - 24.3 ps
     - 19.9 ps
   * - Liberty clock tree path at 0 ps clock slew, rising, min and max
       (no derates)
     - 294.9, 341.0 ps
     - 175.4, 209.7 ps
   * - ``clk`` pin capacitance
     - 13.4 fF
     - 13.6 fF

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
     - 377.4 to 877.4 ps
     - 303.5 to 891.3 ps
     - 217.4 to 717.4 ps
     - 184.2 to 921.6 ps
   * - AHB-Lite inputs, ``tick``, ``rst_n``
     - 0 to 350 ps
     - 377.4 to 727.4 ps
     - 303.0 to 768.7 ps
     - 217.4 to 567.4 ps
     - 182.2 to 847.2 ps
   * - ``scan_in``
     - 0 to 350 ps
     - 377.4 to 727.4 ps
     - 281.8 to 929.9 ps
     - 217.4 to 567.4 ps
     - 175.3 to 960.9 ps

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
     - 425.4 to 726.2 ps
     - 385.4 to 819.4 ps
     - 233.8 to 415.6 ps
     - 225.4 to 659.4 ps
   * - AHB-Lite outputs
     - 350 ps
     - 536.2 to 765.7 ps
     - 385.4 to 949.4 ps
     - 297.1 to 404.7 ps
     - 225.4 to 789.4 ps
   * - ``scan_out``
     - 350 ps
     - 566.5 to 770.1 ps
     - 385.4 to 949.4 ps
     - 301.9 to 431.2 ps
     - 225.4 to 789.4 ps

"Block needs" is the earliest change that holds every input register
(worst hold plus the 8 ps hold uncertainty) and the latest arrival that
meets setup (952 ps less the 30 ps setup uncertainty and the worst setup
time). "Block gives" is the range of the early and late clock-to-output
into 5 fF. Both come from flat timing of the routed block in the
port-timing check of ``make handoff``, which drives every input, ``clk``
among them, with the functional SDC's driving cell
(``BUFx4_ASAP7_75t_R``). The mean arrival is the late one of ``make
port-skew``, which drives ``clk`` in the same way, so the times in these
tables hold for a ``clk`` driven by that cell. Release 1.1's figures were
taken with no driving cell on the inputs and cannot be compared with
these. The SDC's reference register lies nearest the mean but not on it,
and its offset from the mean was not measured on this layout. Sign-off
times hold against that register's early arrival, which lies before the
late mean, so the hold margins read from this table are larger than
sign-off's. The tightest points are the host outputs' early
clock-to-output at the fast corner (8.4 ps inside the budget, at
``p15_cpl_data[4]``), the host inputs' setup at the slow corner (13.9 ps,
at ``p12_req_data[47]``) and the host inputs' hold at the fast corner
(33.2 ps, at ``p05_req_data[41]``). In shift mode every port has 3 ns from the
mean arrival, at a 10 ns period.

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
credits, one a cycle on ``pNN_ack_credit``. In the gate-level reset check
of the routed netlist, ``pNN_req_ready`` rose on every port 260 cycles after
``rst_n`` rose, with a reset of 4 cycles (run flush_01). A host may send
its first request in the first cycle in which its ``pNN_req_ready`` is
high. The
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

.. list-table:: Chains of the routed netlist (run flush_01, scan check)
   :header-rows: 1

   * - Chains
     - Flops each
     - Data at ``scan_out``
   * - 0 to 9
     - 1,281
     - inverted
   * - 10 to 15
     - 1,280
     - as shifted in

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
     - parasitics of the routed layout from the project's extraction (the
       sign-off run's once one is newer than the layout)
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

.. list-table:: Checks of the views (run signoff_05)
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
     - optimistic by no more than 5 ps (setup and late clock-to-output) or
       1.3 ps (hold and early clock-to-output), pessimistic by no more than
       30 ps or 8 ps (the whole clock uncertainty), at both corners, with no
       port outside these bounds

With the ports driven at zero slew, as that run's check drove them, the
models are at most 1.67 ps optimistic for setup (``p08_cpl_ready``,
slow corner), 1.00 ps for the late clock-to-output (``p12_cpl_data[11]``,
fast corner), 0.39 ps for the early clock-to-output (``p13_cpl_valid``,
fast corner) and less than 0.01 ps for hold. They are at most 1.30 ps
pessimistic anywhere (early clock-to-output of ``p10_cpl_data[2]``, slow
corner).

The flow still lists one miss of the slow model, at ``p07_cpl_ready``, with
a bound of 6 ps. On release 1.0 the model asked 5.45 ps too little setup
there. Run handoff_03 traced this to the model writer of the
place-and-route tool, which does not follow the arcs from ``CON`` to ``SN``
inside a full adder (``FAx1``) when it traces setup paths. The worst flat
path from the port passed such an arc, and the model held the next worst
path instead. No change to the view scripts makes the writer follow these
arcs, so the entry stays listed although the port is now within the
tolerance.

.. list-table:: Listed miss of the slow Liberty model (run signoff_05)
   :header-rows: 1

   * - Port
     - Figure
     - Flat timing
     - Model
     - Effect at the top
   * - ``p07_cpl_ready``
     - input setup
     - 36.48 ps
     - 36.48 ps
     - None with the release 1.1 views (0.003 ps apart). The writer is
       unchanged, so any port whose worst setup path passes a full adder's
       ``CON`` to ``SN`` arc can be optimistic in later views.

Since run handoff_04 the port-timing check drives every input, ``clk``
among them, with the functional SDC's driving cell (``BUFx4_ASAP7_75t_R``),
in flat timing and in the top alike. A model input carries its port net,
wire included, as one pin capacitance, so a driver at the top sees a
lumped load and its delay comes out longer than in flat timing (19.2 ps
against 15.1 ps at ``clk``, slow corner). The clock then arrives late in
the model, and so does data at a port with a long port net. Setup and the
late clock-to-output stay within their tolerance, but hold and the early
clock-to-output are optimistic, and the listed misses carry bounds that
the integrator adds to the hold checks at these pins.

.. list-table:: Listed misses with driven inputs (run handoff_04)
   :header-rows: 1

   * - Figure
     - Ports
     - Slow, worst and bound
     - Fast, worst and bound
   * - Early clock-to-output
     - every output (1,201)
     - 3.81 ps, 4.5 ps
     - 3.31 ps, 4.0 ps
   * - Input hold, ``p*_ack_data[*]``
     - 33 slow, 27 fast
     - 12.07 ps, 12.5 ps
     - 5.80 ps, 6.5 ps
   * - Input hold, ``p*_req_data[*]``
     - 111 slow, 81 fast
     - 10.12 ps, 10.5 ps
     - 4.71 ps, 5.0 ps
   * - Input hold, ``scan_in[*]``
     - 2 at each corner
     - 7.40 ps, 8.0 ps
     - 4.27 ps, 5.0 ps
   * - Input hold, ``ahb_hwdata[*]``, ``p*_ack_valid``, ``p*_cpl_ready``
     - 4 slow, 1 fast
     - 3.29 ps, 2.5 to 4.0 ps
     - 1.52 ps, 2.0 ps

The hold optimism follows the pin capacitance. No port below 9 fF is over
the 1.3 ps tolerance, and every port above 15 fF is. The bounds hold for
this driving cell. Buffers at the long port nets' pins would remove the
input misses, which was not tried on release 1.1.

The tables above are release 1.1's. For the release 1.5 views (run
flush_01) the bounds to add are those of the project's port-timing misses
list. Input hold at the slow corner: ``p*_req_data[*]`` 15.5 ps,
``p*_ack_data[*]`` 14.5 ps, ``scan_in[*]`` 9.0 ps, ``ahb_hwdata[*]``
7.0 ps, ``p*_snp_ready`` 6.5 ps, ``p*_cpl_ready`` and ``ahb_hready``
6.0 ps, ``p*_req_valid`` 5.0 ps, ``ahb_haddr[*]``, ``ahb_htrans[*]`` and
``ahb_hsel`` 4.5 ps, ``p*_ack_valid`` 2.5 ps, ``tick`` and ``rst_n``
2.0 ps. At the fast corner: ``p*_req_data[*]`` 9.5 ps, ``p*_ack_data[*]``
8.5 ps, ``scan_in[*]`` 6.5 ps, ``p*_cpl_ready`` 5.0 ps, ``p*_snp_ready``
and ``ahb_hwdata[*]`` 4.5 ps, ``p*_req_valid``, ``ahb_haddr[*]``,
``ahb_hready`` and ``ahb_htrans[*]`` 4.0 ps, ``ahb_hsel`` 3.5 ps and
``p*_ack_valid`` 2.0 ps. Early clock-to-output: 4.5 ps slow and 4.0 ps
fast. Input setup of ``p06_cpl_ready``: 8.8 ps slow and 5.6 ps fast. The
largest input-hold figures of these views are 14.4 ps (slow) at
``p12_ack_data[7]`` and 6.6 ps (fast) at ``p06_req_data[22]``. The largest
early clock-to-output figures are 3.8 ps (slow) at ``p08_cpl_data[1]`` and
3.2 ps (fast) at ``p05_snp_data[35]``, and no late clock-to-output is
optimistic. The models are 8.3 ps (slow) and 5.1 ps (fast) optimistic for
the setup of ``p06_cpl_ready``, whose worst flat setup path passes a full
adder's ``CON`` to ``SN`` arc that the model writer skips. Every other
port's setup is within the 5 ps tolerance on these views. The list also
keeps setup bounds for ``p07_cpl_ready`` and ``p11_cpl_ready`` (the same
arc) and for ``p15_cpl_ready`` (cause not traced) from earlier layouts.

With an ideal edge at the inputs instead, the models' setup tables rise
more slowly with the edge than flat timing does (up to 7.9 ps optimistic
at 80 ps, run handoff_04, about 50 ports per corner over 5 ps as in run
handoff_03). At the driving cell's edge the lumped load covers this, so a
top that drives these pins with a much slower edge should add that margin
to their setup.

Not checked
-----------

- The sign-off run signoff_11 passed every check of the release 1.5
  layout but the goal on the table access rate. Its DRC check draws 88 of
  the die's 437 windows, and the draws of seeds 2 and 3 on the same GDS
  were clean as well (runs signoff_11b and signoff_11c); the other windows
  were not checked. LVS traced the GDS's metal and vias to the cells'
  pins, because the kit has no device-level LVS deck.
- There is no shift-mode Liberty. ``scan_en`` has no arc in the models, and
  shift timing at the top was not checked. It can be timed flat with the
  netlist, the SPEF and the shift SDC.
- The top was placed and timed with the abstract, not routed, so pin access
  from the top was not tried.
- The RAM models have typical timing only, at both corners. No port path
  passes through a RAM, but the models' internal paths and their minimum
  period (927.2 ps slow, 654.1 ps fast, run flush_01) are estimates, as
  are the power and drop figures, which take the RAMs' typical power.
- The kit has one set of RC figures, so the fast Liberty model was written
  with the same parasitics as the slow one, those of the slow corner.
- The port-timing check drives the ports with the functional SDC's
  driving cell only. Another driver at the top moves the listed misses'
  figures (see "Views").
- The reset and scan checks of the routed netlist are zero-delay gate-level
  simulations. They show function, reset values and chain order, not
  timing.
