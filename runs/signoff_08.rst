Run signoff_08: sign-off of release 1.2 and of release 1.3's ECO
=================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record
SIGNOFF_SIDE_BY_SIDE=1`` ran on a clean clone of commit e007217, inside
the project's folder tree so that the lock check could run. The flow built
release 1.2's layout, byte for byte the DEF of run signoff_07, and ``make
eco`` built the ECO on it, byte for byte the DEF of run eco_01. The target
ran the own checks of both (all passed, each bad twin failed as it must),
then the two sign-off runs side by side.

The release 1.2 run finished: ``SIGNOFF OPEN``, 27 checks passed, only the
access-rate goal open, every figure the same as run signoff_07, so
``runs/signoff.csv`` kept its rows. The target took 5,326 s.

.. code-block:: text

   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1
            synth_cells=76259 die_area_um2=40856 core_area_um2=39118 cell_area_um2=14802
            wire_length_um=9.3606e+05 power_mw=81.742 period_ns=0.952
            setup_slack_ns=0.038912 hold_slack_ns=0.005136 timed_endpoints=86407
            exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO configuration's run was stopped by the machine's out-of-memory
killer after its crossings check, together with a sign-off run of the same
ECO layout on the working build (run eco_01) and a CI run: three sign-off
runs of about 10 GB each and a CI run did not fit in 47 GB. The target
therefore ended with an error. The ECO configuration's run was then
repeated alone on the same build with the same options (``signoff run
signoff/mackenzie_bir_eco.toml -j 6 --record``, run signoff_08e):

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, frozen, equiv,
         lvs, crossings, parasitics, electrical, slack, corners, coverage,
         macros, bench, power, routing, gatesim, ir, drc, mutants, rtl,
         exceptions, clocks, constrained, sdc
   OPEN  goals        8 of 9 items passed
         fail bench_table_access_rate: 0.928 (at least 0.98) [open: ...]
   frozen: cells_added 109, cells_removed 0, cells_resized 0, cells_moved 0,
           nets_rerouted 270
   goals:  cells_added 109 (at most 150), cells_removed 0 (at most 150),
           cells_moved 0 (at most 0), nets_rerouted 270 (at most 1000),
           power_mw 81.796 (at most 90)
   figures: synth_cells=76541 cell_area_um2=14812 wire_length_um=9.369e+05
            power_mw=81.796 setup_slack_ns=0.038912 hold_slack_ns=0.004346
   SIGNOFF OPEN mackenzie_bir_eco (not signed off): 28 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults, record

The run took 4,091 s and wrote the ECO's 15 figures to
``runs/signoff.csv`` under its own name. The frozen check holds pins, pin
order, outline, clock tree and placement against release 1.2's routed DEF.
The bench ran the patched testbench on the patched RTL (errors and logs in
one entry), and gatesim the same bench on the ECO's routed netlist. The
mutants kept survivors 24 and 108, the two that ``make mutant-proofs``
proves harmless. Setup is the same path and figure as release 1.2's
(+38.9 ps, ``g_bank[3].u_bank.s5_entry_q[41]`` to
``g_bank[3].u_bank.u_replay.depend_q[2][0]``). Hold is release 1.2's worst
path too (``p08_req_data[60]`` to ``g_port[8].u_ingress.first_entry[56]``,
fast corner), which no ECO cell or rerouted net touches, but it reads
+4.3 ps against +5.1 ps; the 0.8 ps was not traced.

``make signoff`` leaves the two runs one after the other unless
``SIGNOFF_SIDE_BY_SIDE=1`` is given; side by side they need about 20 GB
beside the rest of the machine's work.
