Run signoff_10: sign-off of release 1.4
=======================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` ran on
a clean clone of commit dfd8a5d, inside the project's folder tree so that
the lock check could run, with CI's run ci_10 on another clone beside it
for 33 of its minutes. The flow built the layout of run trackers_01,
byte for byte the same DEF (md5 cc0322b37112d8e5cdb5ab7cce0a70f2). The
make target ran the project's own checks, then the sign-off run with
``--record``, which renewed ``runs/signoff.csv``, then the power breakdown
of that run. The whole target took 6,407 s, the sign-off run 5,628 s of
it, most of that in the clock, exception and constraint audits.

Own checks
----------

Every own check passed, each with its bad twin where it has one:
``check-route``, ``equivalence-route``, ``scan-shift``, ``reset-x``,
``power-breakdown-bad``, ``check-vt``, ``port-skew``, ``bank-slack``,
``macro-slack``, ``handoff``, ``handoff-bad``, ``handoff-timing-bad``,
``latency-rtl``, ``latency-gates``, ``hand-mutants``.

.. code-block:: text

   PASS setup slack 46.9 ps
   PASS hold slack 5.3 ps
   PASS no router DRC markers
   PASS no slew or capacitance violations (scan_en free)
   PASS SLVT share 18.9% of standard cells, limit 25%
   PASS port register skew at the slow corner 24.0 ps, limit 30 ps
   PASS port register skew at the fast corner 20.8 ps, limit 30 ps
   PASS macro input slack at the slow corner at least 0 ps
   PASS macro input slack at the fast corner at least 0 ps
   latency PASS: 8 cycles, limit 8    (RTL and routed netlist)
   hand mutants: 27 of 27 killed
   reset: req_ready rose on every port 260 cycles after rst_n rose

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         lvs, macros, coverage, electrical, parasitics, slack, corners,
         routing, power, bench, ir, gatesim, drc, rtl, mutants,
         exceptions, clocks, constrained, sdc
   OPEN  goals        4 of 5 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
            synth_cells=77166 die_area_um2=40856 core_area_um2=39118 cell_area_um2=14944
            wire_length_um=9.0119e+05 power_mw=81.635 period_ns=0.952
            setup_slack_ns=0.044498 hold_slack_ns=0.004946 timed_endpoints=86725
            exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open goal is the table access rate (0.928 against 0.98), a row of
``signoff/pending``. Other figures of the run:

- slack: setup +44.5 ps at the slow corner (``p09_cpl_ready`` to
  ``clockgate$_27/ENA``), hold +4.9 ps at the fast corner (into the scan
  input of ``g_bank[0].u_bank.s5_entry_q[186]``); shift mode +6.47 ns of
  setup;
- electrical: no pin over the limits in either mode at any corner, worst
  slew 0.260 ns at the slow corner (``rebuffer3734/A``);
- clocks: port skew 13.3 ps at the slow corner (limit 47.6 ps), clock
  slew 28.4 ps at the typical corner;
- power 81.6 mW at the typical corner under the workload run (instance
  table 47.6 mW, RAM power 34 mW from the specification); static drop
  0.91% on VDD (at ``clkbuf_leaf_235_clk``) and 0.95% on VSS (at
  ``clkbuf_macro_12``);
- size: 76,714 cells (buffers and ties aside) against the bound of
  120,000, 1.5 times the planned 80,000;
- coverage 99.42% of lines and 98.12% of branches; mutants 29 of 30 and
  19 of 20, the survivors drawn as 24 and 108, which ``make
  mutant-proofs`` proves harmless under the names 23 and 107 (both proofs
  passed again on this RTL, run trackers_01). The new survivor of the
  working build's run, 107, is caught by the ``backlog`` test;
- rtl: 2,000 of 64,256 compare points rest on random simulation, not on
  a proof (bits of the sharer-table ways' write data among them).

The record check is not applicable under ``--record``: the run wrote its
15 figures to ``runs/signoff.csv``. Against release 1.2's record the wire
length fell by 3.7% and setup slack rose by 5.6 ps with the new layout.

After the run, ``signoff run --only drc --seed 2`` and ``--seed 3`` on the
same clone and GDS (runs signoff_10b and signoff_10c, side by side, -j 4
each) drew 88 other windows each and passed, in 1,231 and 1,236 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1231 s     (seed 2)
   PASS  drc          3 of 3 items passed, 1236 s     (seed 3)

Not run here: ``signoff run --release`` on this build (under it the open
goal fails the run, as in runs signoff_07r and signoff_09r), and the DRC
deck on the windows that none of the three draws took.
