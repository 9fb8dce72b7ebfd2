Run signoff_09: release 1.3, sign-off and release runs of both configurations
==============================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record
SIGNOFF_SIDE_BY_SIDE=1`` ran on a clean clone of commit b97b8aa, inside the
project's folder tree so that the lock check could run, with nothing else
on the machine but the short trace sessions of run eco_01 (two timing
sessions of about 2 GB) and the log mutants of run mutants_03 (about 30 s,
on another build). The flow built release 1.2's layout and ``make eco``
the ECO on it, byte for byte the DEFs of runs signoff_07 and eco_01:

.. code-block:: text

   3717c288e2bb88982e6ed51e244f40c7  build/flow/6_final.def      (release 1.2)
   821358c089f83514e158af9f6c197e05  build/eco/flow/6_final.def  (release 1.3, ECO)

The target ran the own checks of both layouts (all passed, and each bad
twin failed as it must; the equivalence of the routed ECO netlist to the
patched RTL: ``EQUIVALENT``), then the two sign-off runs side by side, and
ended with status 0 after 4,809 s (about 80 minutes; the side-by-side
runs took about 68 minutes of it, their constraint audits most of that):

.. code-block:: text

   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mackenzie_bir_eco (not signed off): 28 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults, record

   frozen (ECO): pins, pin_order, outline, clock_tree, placement: 0 changes;
                 cells_added 109, cells_removed 0, cells_resized 0,
                 cells_moved 0, nets_rerouted 270
   goals (ECO):  cells_added 109 (at most 150), cells_removed 0 (at most 150),
                 cells_moved 0 (at most 0), nets_rerouted 270 (at most 1000),
                 power_mw 81.796 (at most 90);
                 fail bench_table_access_rate: 0.928 (at least 0.98) [open]

In both runs the only open item is the goal on the table access rate, a
row of ``signoff/pending`` for each configuration. Every figure equals
that of runs signoff_07 (release 1.2) and signoff_08e (ECO), so the
``--record`` runs left ``runs/signoff.csv`` as it was:

.. code-block:: text

   release 1.2: synth_cells=76259 cell_area_um2=14802 wire_length_um=9.3606e+05
                power_mw=81.742 setup_slack_ns=0.038912 hold_slack_ns=0.005136
   ECO:         synth_cells=76541 cell_area_um2=14812 wire_length_um=9.369e+05
                power_mw=81.796 setup_slack_ns=0.038912 hold_slack_ns=0.004346
   both:        bench_lookup_latency=8 bench_table_access_rate=0.928
                bench_multicast_rate=1 die_area_um2=40856 core_area_um2=39118
                period_ns=0.952 timed_endpoints=86407 exceptions=2
                excepted_endpoints=0

Release runs (signoff_09r and signoff_09re)
-------------------------------------------

``signoff run signoff/mackenzie_bir.toml --release --out
build/signoff/release -j 6`` and ``signoff run
signoff/mackenzie_bir_eco.toml --release --out build/signoff/release_eco
-j 6`` then ran side by side on the same build and the same clone
(commit b97b8aa, whose ``runs/signoff.csv`` the ``--record`` runs had not
changed), 65 and 69 minutes, beside only a 36 s run of the log mutants
on another clone:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, crossings, equiv,
         coverage, lvs, bench, parasitics, electrical, corners, slack,
         macros, power, routing, ir, gatesim, rtl, drc, mutants,
         exceptions, clocks, constrained, sdc             (both; frozen too
                                                          for the ECO)
   FAIL  goals   release 1.2: 4 of 5 items passed; ECO: 8 of 9 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   PASS  record  17 of 17 items passed                    (both)
   SIGNOFF FAIL mackenzie_bir (not signed off): 28 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mackenzie_bir_eco (not signed off): 29 passed; failed: goals;
   not applicable: antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, so the pending goal fails both
runs; every other check passes, and the record check finds every main
figure of each configuration within 2% of its recorded row. The release
runs' figures equal those of the ``--record`` runs.

Not run here: the DRC deck on other windows than its own draw (88 of 437;
seeds 2 and 3 were last run on release 1.0's layout, runs signoff_05b/c).
The log mutants of run mutants_03 came after commit b97b8aa and are not
part of this run.
