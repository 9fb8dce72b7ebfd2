Run ramgate_01: clock gates in the RAM wrappers
===============================================

The macros' Liberty charges 1.345 pJ on each clock edge whether the macro is
enabled or not, so the 18 macros took 56.4 mW of release 1.0's 87.1 mW
instance table (run power_01). This run built the RTL with a kit clock gate
(``ICGx1_ASAP7_75t_R``) in the ownership table and payload RAM wrappers,
with every other setting of release 1.0, and took it to a routed layout.

The review before the RTL (design review, W1 to W12) found that gating the
sharer-table ways breaks the frozen testbench's error injection (run
``errors`` fails), that a gate driving the RAM pin directly gives 330 to
420 ps of slew and a clock 171 ps late, and that the project's scan check
needs every gate's test enable on ``scan_en``. The RTL therefore gates only
the ownership table RAM and the two payload ports, with the test enable on
``scan_en``; the tree stage hangs each gate one level above the nearest
leaf's parent, ahead of the RAM's own ``BUFx12``.

Results
-------

Clock arrivals and the gates' own checks on the routed layout, extracted:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow corner
     - Fast corner
   * - ``u_owner.u_table.u_macro/clk``
     - 386.8 ps
     - 230.2 ps
   * - ``u_payload.u_macro/rclk``, ``wclk``
     - 369.6, 375.2 ps
     - 219.0, 221.4 ps
   * - a way of bank 0 (free clock, for comparison)
     - 381.0 ps
     - 235.4 ps
   * - gate clock pins (owner, payload read, payload write)
     - 296.8, 290.8, 290.7 ps
     - 178.1, 176.1, 176.0 ps

.. code-block:: text

   slow  u_owner.u_table.u_clock_gate/ENA        setup  116.14 (MET)
   slow  u_payload.u_read_clock_gate/ENA         setup   97.86 (MET)
   slow  u_payload.u_write_clock_gate/ENA        setup  452.67 (MET)
   fast  u_owner.u_table.u_clock_gate/ENA        hold   169.26 (MET)
   fast  u_owner.u_table.u_macro/wd_in[24]       hold    31.02 (MET)
   fast  u_payload.u_macro/waddr_in[2]           hold    17.79 (MET)

The worst setup path from the ownership table's read data keeps 52.1 ps, as
in release 1.0 at the tree stage (52.4 ps). Sign-off's power check under the
workload gave 114.8 mW against 121.1 mW: the macros fell from 56.43 to
49.29 mW (-12.7%, the review's estimate), and the rest moved by +0.8 mW with
the new netlist's tree (3,298 buffers against 3,264).

The twelve testbench runs (Verilator and the simulator's four-state run),
both equivalence proofs, the scan shift and reset-from-X runs on the routed
netlist, the latency run (8 cycles) and the sign-off coverage and mutant
checks (29 of 30 and 19 of 20, survivors 23 and 107) passed on this RTL.
``make mutant-proofs`` proved both survivors again (invariant of 107 by PDR,
miter of bank 2 for 23 in 20 s), and both bad twins failed as they must.
The equivalence check's bad input, a NAND2 turned AND2, left the checker
without an answer on the new netlist, whose gate order changed, and so did
an inverted host output on the netlist with wider clock gates: the checker
found no relation between the registers of the two netlists. The bad input
now turns the tie cell of ``ahb_hresp`` from low to high, which the checker
finds different (exit 1), and CI runs it.
