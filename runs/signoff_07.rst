Run signoff_07: sign-off of release 1.2's final flow
====================================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 36c2aff (RTL freeze 7bc0e57), inside the project's
folder tree so that the lock check could run. The flow built the layout of
run cells_03 (the placer's repairs kept below 20% overflow, the port-skew
step after detailed routing, every port's buffer or inverter kept), byte
for byte the same DEF. The make target ran the project's own checks first,
then the sign-off run with ``--record``, which renewed ``runs/signoff.csv``
(committed in 482f9ac), then the power breakdown of that run. The whole
target took 85 minutes, the sign-off run about 4,550 s of it.

Own checks
----------

Every own check passed, each with its bad twin where it has one:
``check-route``, ``equivalence-route``, ``scan-shift``, ``reset-x``,
``power-breakdown-bad``, ``check-vt``, ``port-skew``, ``bank-slack``,
``handoff``, ``handoff-bad``, ``handoff-timing-bad``, ``latency-rtl``,
``latency-gates``.

.. code-block:: text

   PASS setup slack 30.0 ps
   PASS hold slack 7.0 ps
   PASS no router DRC markers
   PASS SLVT share 8.2% of standard cells, limit 25%
   PASS port register skew at the slow corner 24.3 ps, limit 30 ps
   PASS port register skew at the fast corner 22.4 ps, limit 30 ps
   port timing: every port within 5 ps late and 1.3 ps early of optimism, 30 and 8 ps of pessimism, but 2610 listed misses
   latency PASS: 8 cycles, limit 8    (RTL and routed netlist)

The listed port-timing misses count every port over the tolerance that a
line of ``flow/handoff_timing_misses.txt`` covers, the early
clock-to-output of all 1,201 timed outputs at each corner among them
(2.4 to 3.8 ps, the clock port's driver into the ``clk`` pin's lumped
capacitance); the input figures are those of run cells_03.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         lvs, electrical, parasitics, bench, slack, corners, coverage,
         macros, power, routing, ir, gatesim, drc, rtl, mutants,
         exceptions, clocks, constrained, sdc
   OPEN  goals        4 of 5 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
            synth_cells=76259 die_area_um2=40856 core_area_um2=39118 cell_area_um2=14802
            wire_length_um=9.3606e+05 power_mw=81.742 period_ns=0.952
            setup_slack_ns=0.038912 hold_slack_ns=0.005136 timed_endpoints=86407
            exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open goal is the table access rate (0.928 against 0.98), a row of
``signoff/pending``. The mutant check kept survivors 24 and 108, the
mutants that ``make mutant-proofs`` proves harmless (run signoff_06).
The DRC deck ran on its default draw of 88 of the die's 437 windows.

Figures against release 1.1 and the first 1.2 build
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_05 (1.1)
     - signoff_06 (1.2 at 844d8c2)
     - signoff_07 (1.2 at 36c2aff)
   * - ``power_mw``
     - 107.5
     - 82.0
     - 81.7
   * - Macros, Liberty (estimate)
     - 49.31 mW
     - 24.07 mW
     - 24.00 mW
   * - Standard cells after routing (fill, decap, taps aside)
     - 91,474
     - 92,150
     - 91,558
   * - Hold cells, clock-tree buffers, clock gates
     - 2,081, 1,441, 653
     - 2,271, 2,589, 623
     - 1,977, 2,606, 623
   * - Synthesized cells
     - 77,161
     - 76,259
     - 76,259
   * - Setup, functional, slow corner
     - +26.2 ps, ``p01_cpl_ready`` to
       ``g_port[1].u_cpl_queue.credit_owed[2]``
     - +21.0 ps, ``p09_cpl_ready`` to the enable of ``clockgate$_28``
     - +38.9 ps, ``g_bank[3].u_bank.s5_entry_q[41]`` to
       ``g_bank[3].u_bank.u_replay.depend_q[2][0]``
   * - Hold, both modes
     - +3.5 ps (fast)
     - +4.4 ps (fast)
     - +5.1 ps (fast), ``p08_req_data[60]`` to
       ``g_port[8].u_ingress.first_entry[56]``
   * - Shift mode setup, slow corner
     - +6.46 ns
     - +6.45 ns
     - +6.45 ns
   * - Port-register skew, slow / fast (own check)
     - 27.1 / 17.8 ps
     - 28.7 / 20.0 ps
     - 24.3 / 22.4 ps
   * - Static drop, VDD / VSS
     - 1.13% / 1.04%
     - 0.95% / 0.98%
     - 0.86% / 0.95%
   * - SLVT share
     - 8.4%
     - 6.3%
     - 8.2%
   * - Clock-pin slew at the typical corner
     - 
     - 27.0 ps
     - 28.9 ps
   * - Coverage, lines / branches
     - 99.07% / 96.84%
     - 99.07% / 96.84%
     - 99.07% / 96.84%
   * - Mutants caught (survivors)
     - 29 of 30, 19 of 20 (23, 107)
     - 29 of 30, 19 of 20 (24, 108; rerun)
     - 29 of 30, 19 of 20 (24, 108)

No completion-port path is among the worst: every path of the design has
at least +38.9 ps of setup at the slow corner in this run, so the worst
completion-port setup is at least that, against release 1.1's +26.2 ps. The
project's own extraction of the same layout (``flow/check_load.tcl``, a
session at the slow corner) reads the worst completion-port paths at
+48.9 ps into the ports' queues (``p10_cpl_ready`` to
``g_port[10].u_cpl_queue.credit_owed[2]``) and +54.3 ps out of them
(``p00_cpl_valid``). The queues still sit on one side (the floorplan
check's listed miss); why the completion ports gained about 28 ps in this
placement was not traced.

The power by role (``make power-breakdown`` on this run's instance table,
typical corner, mW): SRAM macros 24.00, registers 11.61, clock-tree
buffers 8.40, clock gates 0.41 (19 of them in the RAM wrappers), hold
buffers 0.08, placement repair buffers 0.99, slew repair, scan-enable and
port buffers 0.11, other logic 2.14; the table holds 47.74 mW, 2.45 mW of
it leakage, and 34 mW of the specification's RAM power come on top.
Against signoff_06 the clock tree draws 0.21 mW less and the total 0.27 mW
less.

The worst drop points: ``VDD`` 6.03 mV at ``_114276_`` (115.56, 167.67) um,
``VSS`` 6.68 mV at the clock buffer ``clkbuf_2_0__f__021645_`` (66.20,
95.04) um.

Release run (signoff_07r)
-------------------------

``signoff run signoff/mackenzie_bir.toml --release --out
build/signoff/release -j 6`` then ran on the same build, with the clone
moved to commit 482f9ac, which adds the renewed ``runs/signoff.csv`` and
changes no input of the build (4,391 s for the checks, 73 minutes in all):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         lvs, parasitics, electrical, slack, corners, coverage, bench,
         power, routing, ir, gatesim, rtl, drc, mutants, exceptions,
         clocks, constrained, sdc
   FAIL  goals        4 of 5 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL mackenzie_bir (not signed off): 28 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, so the pending goal fails the
run; every other check passes, and the record check finds every main
figure within 2% of the recorded ones. The figures equal those of the
``--record`` run.
