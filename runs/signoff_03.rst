Run signoff_03: sign-off of the release candidate
=================================================

``make signoff`` ran on a clean clone of commit 2485373 (RTL freeze
ded04df, the ingress that offers both queue entries), inside the project's
folder tree so that the lock check could run. The flow ran at 8 threads and
gave the layout of run route_06b. The sign-off run itself was started with
``--release --record``, which the command refuses ("CI and releases compare
figures with the record; write it in a run of your own"), so the record run
was started again with ``--record`` alone at ``-j 7``. No release run with
``--release`` was made.

During that run the disk filled (the working folders of older runs, a CI
clone and two extra DRC draws together). Ten checks stopped on write errors
("No space left on device") and report ERROR: power, ir, sdc, exceptions,
clocks, constrained, routing, mutants, gatesim and drc. The space was freed
and those checks were run again on the same build, each group with its own
``--out`` (mutants, gatesim and drc in signoff_03b; power, ir, sdc,
exceptions, clocks, constrained and routing in signoff_03c, with
``--record`` to add their figures). The lines below give the first run's
verdict and the reruns' lines.

Verdict of the first run
------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 822 s
           fail slew/func/SS: 11 pins over; worst g_port[5].u_cpl_queue.out_word[1]$_DFFE_PP_/SE 0.3556 ns (at most 0.32), ...
           fail slew/shift/SS: 11 pins over; worst g_port[5].u_cpl_queue.out_word[1]$_DFFE_PP_/SE 0.3556 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 832 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  rtl          7 of 7 items passed, 3244 s
   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_lookup_latency=8 bench_table_access_rate=0.928 bench_multicast_rate=1 synth_cells=79245 die_area_um2=40856 core_area_um2=39118 cell_area_um2=16251 wire_length_um=8.6192e+05 period_ns=0.952 setup_slack_ns=0.030081 hold_slack_ns=0.003628
   SIGNOFF FAIL mackenzie_bir (not signed off): 16 passed; failed: mutants, gatesim, routing, power, ir, drc, clocks, electrical, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed in the first run: lock, design, bench, size, placement, structure,
grid, coverage (99.07% lines, 96.84% branches), crossings, equiv,
parasitics, slack, corners, lvs, macros and rtl.

Reruns on the same build
------------------------

.. code-block:: text

   signoff_03b (--only mutants,gatesim,drc, -j 5):
   PASS  gatesim      24 of 24 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 1799 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 95 % (at least 70), 19 of 20 caught
           note: survivor 23 (all): rtl/bir_bank_trackers.v:512: bit 59 of 'buffer_q[1]' inverted ... write_set_next
           note: survivor 107 (control): rtl/bir_bank_trackers.v:222: 'state_q[entry] == EGRESS' stuck at 1 ... launch_hit
   PASS  drc          3 of 3 items passed, 2144 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others

   signoff_03c (--only power,ir,sdc,exceptions,clocks,constrained,routing --record, -j 4):
   PASS  routing      6 of 6 items passed, 1691 s
   PASS  power        3 of 3 items passed, 1872 s
   PASS  ir           2 of 2 items passed, 2085 s

   VDD  Worstcase IR drop: 1.33e-02 V   Percentage drop  : 1.89 %
   VSS  Worstcase IR drop: 1.23e-02 V   Percentage drop  : 1.76 %

Survivor 107 is the mutant that run signoff_02 numbered 106 (the same
term of ``launch_hit``); the proofs of run mutants_02 cover it. The power
check passed without printing its figure, and signoff_03c writes its
figures only when all its checks end. The instance table of its power step
sums to 87.05 mW, and sign-off adds the specification's 34 mW of RAM power,
so the figure is about 121.05 mW (signoff_02: 87.55 mW in its table and
121.55 mW reported).

The constraint audits (``sdc``, ``exceptions``, ``clocks``,
``constrained``) of signoff_03c had not ended when this record was written.
In run signoff_02 they took about two and a half hours. They are not judged
for this layout, and ``runs/signoff.csv`` holds only the 11 figures of the
first run.

The extra DRC draws with ``--seed 2`` and ``--seed 3`` were started on this
GDS and stopped on the full disk. They ran clean on the GDS of run
signoff_02, and were not repeated here.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, functional, SS
     - +30.1 ps
     - ``p10_req_data[10]`` to ``g_port[10].u_ingress.second_entry[62]``
   * - hold, functional, FF
     - +3.6 ps
     - ``ahb_hwdata[27]`` to ``u_owner.staging[27]``
   * - hold, functional, SS
     - +12.8 ps
     - ``ahb_hwdata[27]`` to ``u_owner.staging[27]``
   * - setup, shift, SS
     - +6.45 ns
     - ``ahb_haddr[11]`` to ``u_owner.ahb_hrdata[11]``

The flow's own figures were +25.2 ps setup and +4.5 ps hold, 4.9 ps below
and 0.9 ps above sign-off's. The hold margin at the fast corner is thin: the
AHB-Lite data inputs keep 3.6 ps.

Electrical
----------

Eleven scan-enable pins of port 5's completion queue see 0.356 ns of slew
at the slow corner against 0.32 ns, in both modes. Their net is driven by
``rebuffer3571`` (BUFx5), a buffer that timing repair put into the
scan-enable tree, and its 32 loads lie between x = 3.8 and 158.6 um. The
tree's repair after global route (20% slew margin) found nothing to repair,
so the step from global to detailed routes added more than its margin on
this net. The item is on the pending list. A fix must keep the tree's leaf
nets local (or repair them on the detailed routes) and needs a new layout
and sign-off run.

Project checks of the same build
--------------------------------

``make signoff`` ran every own check before the sign-off command. All passed
with their bad-input twins except ``handoff``, whose port-timing comparison
found two ports past the tolerance (run handoff_02). With the listed-miss
file of commit 4e6891b the same reports give two MISS lines and pass.

.. code-block:: text

   PASS port register skew at the slow corner 22.4 ps, limit 30 ps
   PASS port register skew at the fast corner 18.1 ps, limit 30 ps
   PASS SLVT share 6.7% of standard cells, limit 25%
   [950] writer 00: 8 8 8 8 cycles for banks 0 to 3       (RTL and routed netlist)
   [1626] writer 15: 8 8 8 8 cycles for banks 0 to 3      (RTL and routed netlist)
   FIGURE lookup_latency 8                                 (RTL and routed netlist)

Per-bank slack (``make bank-slack``, extracted, setup at the slow corner,
hold at the fast one):

.. code-block:: text

   Bank  Paths             Slack (ps)  Failing  Worst start                                        Worst end
   0     crossbar to bank  37.5        0        g_port[2].u_ingress.second_entry[61]$_DFFE_PP_/QN  g_bank[0].u_bank.west_fifo_head_q[39]$_DFFE_PP_/D
   3     bank to egress    75.2        0        g_bank[3].u_bank.cand_addr_q[44]$_DFF_P_/QN        u_egress.multicast_addr[1]$_DFFE_PP_/D
   3     crossbar to bank  43.5        0        g_port[7].u_ingress.second_entry[26]$_DFFE_PP_/QN  g_bank[3].u_bank.west_fifo_tail_q[26]$_DFFE_PP_/D   (hold)
   3     bank to egress    26.3        0        g_bank[3].u_bank.cand_addr_q[26]$_DFF_P_/QN        u_egress.multicast_addr[26]$_DFFE_PP_/D           (hold)

The survivor proofs (``make mutant-proofs``, ``mutant-proofs-bad``) ran on
this RTL in the working copy: the invariant for survivor 106 and the miter
for survivor 23 were proved (40.5 s for the miter), and both bad twins
failed.

Not checked
-----------

- ``--release`` was not run, so the release bars were not applied.
- The rtl check compares 2,000 of 63,997 points (way RAM write data) by
  20,000 random cycles only.
- Paths through the RAMs rest on typical-only views and are estimates.
