Run signoff_11: sign-off of release 1.5
=======================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` ran on
a clean clone of commit 6f26de1, inside the project's folder tree so that
the lock check could run, with CI's run ci_11 on another clone beside it
for 28 of its minutes. The flow built the layout of run flush_01, byte
for byte the same DEF (md5 49b84ccd48487b3ed8f53519eea8dcb9). The make
target ran the project's own checks, then the sign-off run with
``--record``, which renewed ``runs/signoff.csv``, then the power breakdown
of that run. The whole target took 4,773 s, the sign-off run about
4,120 s of it, most of that in the clock, exception and constraint
audits.

Own checks
----------

Every own check passed, each with its bad twin where it has one:
``check-route``, ``equivalence-route``, ``scan-shift``, ``reset-x``,
``power-breakdown-bad``, ``check-vt``, ``port-skew``, ``bank-slack``,
``macro-slack``, ``handoff``, ``handoff-bad``, ``handoff-timing-bad``,
``latency-rtl``, ``latency-gates``, ``latency-gates-bad``,
``hand-mutants``.

.. code-block:: text

   PASS setup slack 23.6 ps
   PASS hold slack 3.9 ps
   PASS no router DRC markers
   PASS no slew or capacitance violations (scan_en free)
   PASS SLVT share 6.8% of standard cells, limit 25%
   PASS port register skew at the slow corner 24.3 ps, limit 30 ps
   PASS port register skew at the fast corner 19.9 ps, limit 30 ps
   PASS macro input slack at the slow corner at least 0 ps
   PASS macro input slack at the fast corner at least 0 ps
   port timing: every port within 5 ps late and 1.3 ps early of optimism, 30 and 8 ps of pessimism, but 2705 listed misses
   latency PASS: 8 cycles, limit 8    (RTL and routed netlist)
   hand mutants: 32 of 32 killed
   reset: req_ready rose on every port 260 cycles after rst_n rose

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, size, placement, structure, grid, crossings, design, equiv,
         lvs, parasitics, electrical, slack, corners, coverage, bench,
         routing, macros, power, rtl, gatesim, ir, drc, mutants,
         exceptions, clocks, constrained, sdc
   OPEN  goals        4 of 5 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
            synth_cells=77416 die_area_um2=40856 core_area_um2=39118 cell_area_um2=14852
            wire_length_um=9.075e+05 power_mw=81.313 period_ns=0.952
            setup_slack_ns=0.014562 hold_slack_ns=0.00613 timed_endpoints=86725
            exceptions=2
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open goal is the table access rate (0.928 against 0.98), a row of
``signoff/pending``. Other figures of the run:

- slack: setup +14.6 ps at the slow corner (``p12_req_data[47]`` to
  ``g_port[12].u_ingress.first_entry[60]``), hold +6.1 ps at the fast
  corner (``p06_req_data[3]`` to ``g_port[6].u_ingress.second_entry[3]``);
  the worst output setup slack +98.5 ps (``p04_cpl_valid``), so the gated
  ``snp_valid`` outputs are not the limit; shift mode +6.44 ns of setup;
- electrical: no pin over the limits in either mode at any corner, worst
  slew 0.258 ns at the slow corner (``output1791/Y``);
- clocks: port skew 12.0 ps at the slow corner (limit 47.6 ps), clock
  slew 28.6 ps at the typical corner;
- power 81.3 mW at the typical corner under the workload run (instance
  table 47.3 mW, RAM power 34 mW from the specification); static drop
  0.90% on VDD (at ``g_bank[1].u_bank.s5_entry_q[102]``, (116.4, 204.4)
  um) and 1.04% on VSS (at ``clkbuf_0__021808_``, the root buffer of a
  gated clock, (130.1, 181.4) um);
- size: 76,956 cells (buffers and ties aside) against the bound of
  120,000, 1.5 times the planned 80,000;
- coverage 99.42% of lines and 98.12% of branches; mutants 29 of 30 and
  19 of 20, the survivors drawn as 24 and 108, the same two as in run
  signoff_10, which ``make mutant-proofs`` proves harmless under the names
  23 and 107 (both proofs passed again on this RTL, and both bad twins
  failed, in the working build of run flush_01);
- rtl: 2,000 of 64,256 compare points rest on random simulation, not on
  a proof (bits of the sharer-table ways' write data among them).

The record check is not applicable under ``--record``: the run wrote its
15 figures to ``runs/signoff.csv``. Against release 1.4's record, setup
slack fell by 29.9 ps and hold slack rose by 1.2 ps with the new layout,
and the wire length rose by 0.7%.

After the run, ``signoff run --only drc --seed 2`` and ``--seed 3`` on the
same clone and GDS (runs signoff_11b and signoff_11c, side by side, -j 2
each, while the full run went on) drew 88 other windows each and passed,
in 1,534 and 1,581 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1534 s     (seed 2)
   PASS  drc          3 of 3 items passed, 1581 s     (seed 3)

Not run here: ``signoff run --release`` on this build (under it the open
goal fails the run, as in runs signoff_07r and signoff_09r), and the DRC
deck on the windows that none of the three draws took.
