Run signoff_04: sign-off of release 1.0
=======================================

``make signoff THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 661fe56 (RTL freeze ded04df), inside the project's
folder tree so that the lock check could run. The flow rebuilt the layout
of run route_07c (the same ``6_final.def``, byte for byte, as CI's in run
ci_04). The make target ran the project's own checks on the routed design
first, then the sign-off run with ``--record``, which renewed
``runs/signoff.csv``. The whole target took 77 minutes, the sign-off run
4,151 s of it. A CI run of the same commit and the DRC draw of seed 2 ran
beside it at a lower priority.

Own checks
----------

All passed (make reported no error): ``check-route`` and its twin,
``equivalence-route``, ``scan-shift``, ``reset-x``, ``check-vt``,
``port-skew``, ``bank-slack``, ``handoff``, ``handoff-timing-bad``,
``latency-rtl``, ``latency-gates``, each with its bad twin where it has one.

.. code-block:: text

   PASS setup slack 24.8 ps
   PASS hold slack 14.5 ps
   PASS no router DRC markers
   equivalence-route: equivalent with scan_en held at 0
   scan: chain 0, 1276 flops, true, 257 bits checked, 0 wrong
   reset: req_ready rose on every port 260 cycles after rst_n rose
   PASS SLVT share 6.6% of standard cells, limit 25%
   PASS port register skew at the slow corner 22.8 ps, limit 30 ps
   PASS port register skew at the fast corner 18.3 ps, limit 30 ps
   MISS slow input setup: 1280 ports timed, 135 untimed in both, layout -147.3 to 183.5 ps, largest difference 5.451 ps at p07_cpl_ready (layout 13.321, model 7.870), most pessimistic by 0.638 ps, listed misses over 5 ps: p07_cpl_ready 5.451 ps
   port timing: every port within 5 ps late and 1.3 ps early of optimism, 30 and 8 ps of pessimism, but 1 listed misses
   [950] writer 00: 8 8 8 8 cycles for banks 0 to 3
   [1626] writer 15: 8 8 8 8 cycles for banks 0 to 3
   FIGURE lookup_latency 8

The same latency rows and figure came from the RTL (``make latency-rtl``)
and from the routed netlist at zero delay (``make latency-gates``); the
twin with one more register on ``p08_snp_valid`` printed 9 and failed.

Per-bank slack (``make bank-slack``, extracted, setup at the slow corner,
hold at the fast one), in ps:

.. code-block:: text

   Bank  Paths             Setup   Hold
   0     crossbar to bank   28.8   45.4
   0     bank to egress    138.1   39.9
   1     crossbar to bank   42.9   55.5
   1     bank to egress    103.8   39.3
   2     crossbar to bank   38.8   44.7
   2     bank to egress    121.0   44.8
   3     crossbar to bank   48.0   42.5
   3     bank to egress     73.3   26.8

Verdict
-------

.. code-block:: text

   signoff 1.6d: mackenzie_bir (block, asap7); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
           note: the design has 78753 of the 160000 cells planned
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 58 s
           note: constant outputs that are listed: 193
           note: unread inputs that are listed: 134
   PASS  grid         7 of 7 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 166 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  coverage     3 of 3 items passed, 242 s
           note: 19 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 413 s
   PASS  electrical   13 of 13 items passed, 413 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 418 s
           note: paths that touch fakeram7_256x34, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 418 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 422 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 620 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       15 of 15 items passed, 868 s
   PASS  power        3 of 3 items passed, 1112 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_256x34, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1365 s
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
   PASS  rtl          7 of 7 items passed, 1533 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2000 of 63997 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[57], g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[58], g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[59] and 1997 more)
   PASS  routing      6 of 6 items passed, 1552 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 1827 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 70056 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1991 s
           note: survivor 23 (all): rtl/bir_bank_trackers.v:512: bit 59 of 'buffer_q[1]' inverted in 'buffer_valid_q[1] ? buffer_q[1][66:59] : clear_address[9:2]', in the logic of g_bank[2].u_bank.u_trackers.write_set_next (Yosys's $mux, pin B, bit 0 of 8)
           note: survivor 107 (control): rtl/bir_bank_trackers.v:222: 'state_q[entry] == EGRESS' stuck at 1, in the logic of g_bank[3].u_bank.u_trackers.launch_hit
   PASS  exceptions   3 of 3 items passed, 4148 s
   PASS  constrained  19 of 19 items passed, 4149 s
   PASS  clocks       10 of 10 items passed, 4149 s
   PASS  sdc          20 of 20 items passed, 4151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_table_access_rate: 0.928 (at least 0.98) [open: 0.928 for the least used bank with every port spread over all banks at random, against the goal of 0.98: the slice holds too few requests (two per port, the crossbar seeing both) for the least used bank to find one in nearly every cycle; none of the modelled arrangements that fit the frozen core reaches 0.98 (plan, throughput under spread traffic; design review, R6, T1 to T7 and U1 to U8)]
           note: the design's goal.claimed (8) is not judged; this run gives 8
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1 synth_cells=79245 die_area_um2=40856 core_area_um2=39118 cell_area_um2=16466 wire_length_um=8.6961e+05 power_mw=121.1 period_ns=0.952 setup_slack_ns=0.034349 hold_slack_ns=0.013505 timed_endpoints=91572 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN mackenzie_bir (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

.. code-block:: text

   func SS setup  p07_req_data[53] -> g_port[7].u_ingress.first_entry[60]              +34.3 ps
   func FF setup  p03_cpl_ready -> g_port[3].u_cpl_queue.credit_owed[2]                +210.3 ps
   func SS hold   g_bank[1].u_bank.s5_entry_q[154] -> g_bank[1].u_bank.s5_entry_q[46]  +37.9 ps
   func FF hold   g_port[5].u_snoop_queue.out_word[14] -> g_port[5].u_snoop_queue.buffer[1][51]  +13.5 ps
   shift SS setup ahb_haddr[11] -> u_owner.ahb_hrdata[11]                              +6.458 ns
   shift FF hold  g_port[5].u_snoop_queue.out_word[14] -> g_port[5].u_snoop_queue.buffer[1][51]  +13.5 ps

Static IR drop from the bump feed
---------------------------------

.. code-block:: text

   VDD  Worstcase IR drop: 1.33e-02 V   Percentage drop  : 1.90 %
   VSS  Worstcase IR drop: 1.23e-02 V   Percentage drop  : 1.76 %

Power, with the specification's 34 mW of RAM power that sign-off adds:
121.1 mW (figure ``power_mw``).

Further DRC draws
-----------------

The deck's check was run twice more on the same GDS, each with its own
``--out`` and ``-j 4``: ``signoff run signoff/mackenzie_bir.toml --only drc
--seed 2`` (run signoff_04b) and ``--seed 3`` (run signoff_04c).

.. code-block:: text

   signoff_04b: PASS  drc          3 of 3 items passed, 952 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 66234 markers lie in 15 rules that stock blocks break too, and are not judged
   signoff_04c: PASS  drc          3 of 3 items passed, 862 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 65680 markers lie in 16 rules that stock blocks break too, and are not judged

Which windows each draw shares with another was not counted, so the three
draws cover at most 264 of the 437 windows.

Release run
-----------

After the record run, ``signoff run signoff/mackenzie_bir.toml --release
-j 8`` ran on the same build, with the renewed ``runs/signoff.csv``, in a
folder of its own (run signoff_04r). Every check passed again, the record
check among them, and the release bars failed only the pending goal:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1 synth_cells=79245 die_area_um2=40856 core_area_um2=39118 cell_area_um2=16466 wire_length_um=8.6961e+05 power_mw=121.1 period_ns=0.952 setup_slack_ns=0.034349 hold_slack_ns=0.013505 timed_endpoints=91572 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL mackenzie_bir (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- The goal ``bench_table_access_rate`` stays open at 0.928 (plan,
  throughput under spread traffic).
