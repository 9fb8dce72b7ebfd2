Run signoff_05: sign-off of release 1.1
=======================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit f5aa375 (RTL freeze 9e80079), inside the project's
folder tree so that the lock check could run. The flow built the layout of
run route_08 (the RAM clock gates, clock gates of up to 32 registers, the
scan order after the tree, hold margins by stage and delay cells for
hold). The make target ran the project's own checks first, then the
sign-off run with ``--record``, which renewed ``runs/signoff.csv``, then
the power breakdown of that run. The whole target took 68 minutes, the
sign-off run 3,460 s of it.

An earlier candidate, commit 6c64ab0, also kept only the placer's late
repairs (run place_11). Its own checks failed on the port-register skew
(35.8 ps at the slow corner, run route_09), and its runs were stopped; the
setting was taken back in f5aa375.

Own checks
----------

All passed (make reported no error), each with its bad twin where it has
one: ``check-route``, ``equivalence-route``, ``scan-shift``, ``reset-x``,
``power-breakdown-bad``, ``check-vt``, ``port-skew``, ``bank-slack``,
``handoff``, ``handoff-timing-bad``, ``latency-rtl``, ``latency-gates``.

.. code-block:: text

   PASS setup slack 23.2 ps
   PASS hold slack 6.9 ps
   PASS no router DRC markers
   equivalence-route: equivalent with scan_en held at 0
   chains: 20410 flops in 16 chains, 653 clock gates, 0 scan or test enables not on scan_en
   scan: chain 0, 1276 flops, true, 257 bits checked, 0 wrong   (and 15 more)
   reset: req_ready rose on every port 260 cycles after rst_n rose
   PASS SLVT share 8.4% of standard cells, limit 25%
   PASS port register skew at the slow corner 27.1 ps, limit 30 ps
   PASS port register skew at the fast corner 17.8 ps, limit 30 ps
   handoff: every view passed
   PASS slow input setup: ... largest difference 1.670 ps at p08_cpl_ready (layout -0.950, model -2.620)
   latency PASS: 8 cycles, limit 8    (RTL and routed netlist)

The hand-off views' port-timing check passed without its listed miss:
on this layout no port of either model is more than 5 ps optimistic, and
``p07_cpl_ready`` stays listed for the cause found in run handoff_03.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         lvs, parasitics, electrical, slack, corners, coverage, bench,
         macros, power, routing, ir, rtl, gatesim, drc, mutants,
         exceptions, clocks, constrained, sdc
   OPEN  goals        3 of 5 items passed
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
            synth_cells=77161 die_area_um2=40856 core_area_um2=39118 cell_area_um2=14726
            wire_length_um=9.4006e+05 power_mw=107.52 period_ns=0.952
            setup_slack_ns=0.026154 hold_slack_ns=0.003535 timed_endpoints=87651
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Both open goals are rows of ``signoff/pending``: the table access rate
(0.928 against 0.98, as in release 1.0) and ``power_mw`` (107.52 against
105; the ways keep a free clock, design review W1).

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_04 (1.0)
     - signoff_05 (1.1)
   * - ``power_mw``
     - 121.1
     - 107.5
   * - Standard cells after routing (fill, decap, taps aside)
     - 105,039
     - 91,474
   * - Hold cells, clock-tree buffers, clock gates
     - 12,068, 3,264, 2,514
     - 2,081, 1,441, 653 (three in the RAM wrappers)
   * - Synthesized cells
     - 79,245
     - 77,161
   * - Setup, functional, slow corner
     - +34.3 ps
     - +26.2 ps, ``p01_cpl_ready`` to
       ``g_port[1].u_cpl_queue.credit_owed[2]``
   * - Hold, fast corner (both modes)
     - +13.5 ps
     - +3.5 ps, ``p05_ack_valid`` to ``g_port[5].u_ack.ack_out_valid``
   * - Shift mode setup, slow corner
     - +6.46 ns
     - +6.46 ns
   * - Worst slew
     - 0.258 ns
     - 0.237 ns (``rebuffer14708/A``, slow corner)
   * - Port-register skew, slow / fast (own check)
     - 22.8 / 18.3 ps
     - 27.1 / 17.8 ps
   * - Clock slew at the registers, typical (sign-off, limit 60 ps)
     - 
     - 33.9 ps
   * - Static drop, VDD / VSS
     - 1.90% / 1.76%
     - 1.13% / 1.04%
   * - SLVT share
     - 6.6%
     - 8.4%
   * - Routed wire
     - 869,606 um
     - 940,056 um
   * - Coverage, lines / branches
     - 99.07% / 96.84%
     - 99.07% / 96.84%
   * - Mutants caught (survivors)
     - 29 of 30, 19 of 20 (23, 107)
     - 29 of 30, 19 of 20 (23, 107)

The worst setup path is a host port input into port 1's completion queue,
whose registers sit beside the completion path across the die from their
pins (run place_11, registers far from their units). The worst hold path
is a host port input as well. Routed wire grew 8%, mostly in the scan
chains ordered by clock leaf.

Release run and further DRC draws
---------------------------------

The release run on the same build (run signoff_05r, ``signoff run
signoff/mackenzie_bir.toml --release``, 3,573 s) ended as expected:

.. code-block:: text

   FAIL  goals        3 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL mackenzie_bir (not signed off): 28 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the goals, which the release bars judge without the
pending list. The deck's DRC draws of seeds 2 and 3 on the same GDS passed (runs
signoff_05b, 717 s, and signoff_05c).
