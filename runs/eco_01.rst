Run eco_01: the first-event logs as a functional ECO on release 1.2
===================================================================

Release 1.3 changes ``TIMEOUT_LOG`` and ``ECC_LOG`` to keep the first event
since they were last cleared, and clears each log with a write to its count
(interface note, section "Logs"). Release 1.2's routed database is frozen,
so the change comes to it as an ECO. The RTL patch (``eco/rtl.patch``)
clears a log in the address phase of the write to its count, one cycle
ahead of the count, because the counts add the events a cycle late
(design review, Y1 and Y2). It keeps release 1.2's next state of each log
as a net of its own (``timeout_log_last``, ``ecc_log_last``, with the
``keep`` attribute), and the new next state is built after it.

``make eco`` copies the RTL, testbench and model under ``build/eco/src``,
applies the patches, synthesizes the patched RTL with the release's own
script and settings, and then:

- ``flow/eco_diff.py`` simulates the routed and the new netlist on the same
  4,096 random patterns of their cut points (registers by name, inputs,
  RAM outputs). Every register outside ``eco/changed_registers.txt`` and
  every output and RAM input must simulate alike, or the script stops. For
  each listed register it walks back from the new netlist's data input and
  copies each cell until a net is proved equal, by the Z3 SMT solver, to a
  net that the routed netlist has (or to its complement, through a new
  inverter). Routed cells left without loads are swept;
- ``flow/eco_function.tcl`` opens a copy of the routed database, takes the
  fill out, brings in the new cells and nets, reconnects the 39 log
  registers, places each new cell at the mean place of the routed cells on
  its nets and legalizes with every other cell locked, destroys the wires
  of every net whose pins changed and routes them incrementally (global and
  detailed), extracts and times both corners, repairs the new cells alone
  with every start cell and net ``dont_touch``, routes again, fills, and
  hands over to the flow's ``do-finish`` and ``do-gds``;
- ``flow/eco_nets.py`` compares the routing of every net with the start's.

What was brought in
-------------------

.. code-block:: text

   registers_listed 39        registers_reconnected 39
   cells_new 80               cells_swept 0
   nets_matched 58            proofs_equal 87      proofs_refused 18
   AO32x1 35, INVx1 32, AO22x1 3, AND4x1 2, OR3x1 2, and one each of
   AO21x1, AOI21x1, NAND2x1, OA211x2, OA21x2, OR2x2

Most log bits take one ``AO32x1`` that selects between the kept net of
release 1.2's next state and the register's own value, and an inverter for
the register's true output (the flops give ``QN`` only). The clear decode
reuses release 1.2's address decode of the read path. Nothing was swept:
the old next state stays in use as the kept net. The repair added 29
buffers and sized the new cells (two rounds), so 109 cells were added in
all.

.. list-table:: ECO stage figures (``build/eco/flow/eco.summary``, the project's extraction)
   :header-rows: 1

   * - Figure
     - Start (release 1.2)
     - After the patch
     - After the repair
   * - Setup at the 39 changed ends, slow corner
     - +133.2 ps
     - -227.8 ps
     - +61.8 ps
   * - Hold at the changed ends, fast corner
     - +40.7 ps
     - +45.3 ps
     - +41.8 ps
   * - Setup, whole layout
     - +30.0 ps
     - -227.8 ps
     - +30.2 ps
   * - Hold, whole layout (scan held / free)
     - +5.3 / +5.3 ps
     - +4.8 / +4.8 ps
     - +4.8 / +4.8 ps
   * - Cells added, removed, moved, resized
     -
     - 80, 0, 0, 0
     - 109, 0, 0, 0
   * - Nets routed again by the stage
     -
     -
     - 196 (87 of the start's, 109 new)

The worst changed end before the repair was the new clear path from the
AHB-Lite address pins: the 350 ps input budget, release 1.2's decode
(``OR4x1``, ``OR3x1``) and the new cells at a fanout of 24. After the
repair it is ``ahb_haddr[4]`` to ``timeout_log[10]``. The stage takes 31
to 62 s, and a second build at 4 threads wrote the same DEF byte for byte.

``flow/eco_nets.py`` finds 161 of the start's nets with changed routing,
74 of them outside the 87 that the stage itself routed again (the router
moved them to make room), and 109 new nets: 270 nets rerouted in all, the
74 listed in ``build/eco/flow/eco_nets_changed.txt``.

Attempts that failed
--------------------

- The first draft of the RTL cleared the logs in the write's data phase
  and forwarded the clear to a read of the log, which put the 32 read-data
  registers into the change. Copying the new netlist's cones of all 71
  changed registers took 323 cells and swept 274, over both bounds. The
  review's Y2 then moved the clear to the address phase, which needs no
  forward and leaves the read data alone.
- With the plain RTL of the address-phase clear, synthesis built each log
  bit's bank pick, load and hold into a new pair of ``OA331x1`` and
  ``OA332x1``, so the copy took 132 cells and swept 123 (within the
  bounds, narrowly), and the changed ends read -328 ps before any repair.
  A variant that rewired release 1.2's cells of the same function instead
  of copying them took 57 cells and swept 48, but closed a combinational
  loop through a net that had been proved equal before the rewiring
  changed its cone; the equivalence checker refused the netlist
  (``combinational-loop``). The rewiring stays off (``--reuse``).
- Kept nets of release 1.2's next state without its synchronous reset did
  not match the routed data inputs, which hold the reset, and the copy
  grew to 203 cells. With the reset inside the kept nets the copy is 80
  cells.
- Repair on global-route estimates saw 1,233 failing ends on the untouched
  layout and put 517 buffers on release 1.2's nets. Repair on extracted
  wires with only the start cells ``dont_touch`` first ran in a timing
  session without the built tree's port budgets, so the start itself read
  -249 ps, and the hold repair added 8,664 cells. The stage now takes the
  budgets from the built tree as the flow's hold step does, compares the
  changed ends with the margins, and holds every start net ``dont_touch``
  too.
- The setup repair shifted one start cell (``_114323_``) by a site to
  make room for a larger new cell, ``dont_touch`` or not. The stage puts
  such cells back before the legalisation, which then moves the new cells.
- Aimed only at the 10 ps margin, the repair left ``ahb_hrdata[0]`` at
  +18.8 ps against +30.0 ps on the start: the new loads on the address
  decode slowed the read path. The repair now aims at the start's setup
  slack, and runs whenever the layout lost more than 2 ps.
- A sign-off run of an earlier build failed one item of ``electrical``: a
  new cell read an input port's own net, which the difference script had
  ranked first because a port net has no driving cell and so no distance.
  New cells now read the buffered net. The run was stopped before its
  report was written, so the item's text was not read; on the next build
  every used input has exactly one load, and ``electrical`` passes.

The difference script's own stop was seen to work on a bad list: with
only ``u_owner.timeout_log[*`` listed, it stopped on the 14 ``ecc_log``
registers that simulate differently (the 15th differs only where a clear
meets no event, which the random patterns did not reach; the equivalence
check covers it).

Checks of the ECO database
--------------------------

``make eco-checks`` runs the project's own checks on the ECO's layout and
netlist, each with its bad twin where it has one:

.. code-block:: text

   PASS setup slack 30.0 ps
   PASS hold slack 7.0 ps
   PASS no router DRC markers
   scan: 1532 shift cycles, 0 faults          (16 chains)
   gatesim: reset simulation PASS
   PASS SLVT share 8.3% of standard cells, limit 25%
   PASS port register skew at the slow corner 24.3 ps, limit 30 ps
   PASS port register skew at the fast corner 22.1 ps, limit 30 ps
   latency PASS: 8 cycles, limit 8
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The equivalence is of the routed ECO netlist against the patched RTL.
``make eco-handoff`` built the views from the ECO database; the port
timing check passed with the listed misses measured again: setup at
``p11_cpl_ready`` 6.1 ps slow and 7.2 ps fast (bounds 6.5 and 7.5 ps),
hold at inputs with long port nets up to 12.2 ps slow and 6.0 ps fast, the
same as release 1.2's. The integration notes' clock and port tables come
from these views and reports.

Sign-off of the ECO configuration
---------------------------------

A sign-off run of the ECO configuration on this build passed 24 checks
(lock to mutants, frozen, equiv, bench, slack, electrical, drc and lvs
among them) and was then stopped by the machine's out-of-memory killer
before its constraint audit, with two other sign-off runs and a CI run on
the machine. An earlier build's run had failed ``electrical`` (above). The
complete run is signoff_08e, on a clean checkout's build of the same DEF:
``SIGNOFF OPEN`` with 28 checks passed and only the access-rate goal open.

.. list-table:: ECO goals and figures (run signoff_08e)
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_07)
     - ECO
     - Goal
   * - Cells added, removed, resized, moved
     -
     - 109, 0, 0, 0
     - at most 150, at most 150, none moved
   * - Nets rerouted
     -
     - 270
     - at most 1,000
   * - Setup, hold (both modes, both corners)
     - +38.9, +5.1 ps
     - +38.9, +4.3 ps
     - no negative slack
   * - ``power_mw``
     - 81.74
     - 81.80
     - at most 90
   * - Wire length
     - 936,058 um
     - 936,896 um
     -

The hold figure is release 1.2's own worst path, at an input of port 8 far
from the ECO's cells; it lost 0.8 ps.

Trace of the 0.8 ps (after run signoff_08e). Port budgets count from the
mean clock arrival at the registers, and the sign-off timing run states
that as a ``-reference_pin`` on one register for each corner (its
``effective.sdc``). At the fast corner, release 1.2's run referred every
input to ``g_bank[2].u_bank.s5_entry_q[57]``, the ECO's run to
``g_bank[3].u_bank.u_trackers.buffer_q[0][28]``. The path itself is the
same in both reports: input buffer ``input1449``, ``_125717_``, the same
capture clock path and the same delays to 0.1 ps. A timing session of the
project's own (``flow/check_load.tcl``, fast corner, each layout with its
own sign-off parasitics) read:

.. code-block:: text

                                                    release 1.2   ECO
   mean clock arrival at the registers (ps)         189.324       189.338
   s5_entry_q[57] clock pin, early arrival (ps)     177.652       177.662
   buffer_q[0][28] clock pin, early arrival (ps)    176.795       176.800

Both registers' arrivals moved by 0.01 ps at most and the mean by
0.014 ps, but the register that the budget refers to changed, and the new
one's early arrival is 0.86 ps earlier; every input's launch moved with
it, hence the 0.8 ps on this input path. The ECO changed the clock
network only through the three gated clock nets that the router touched
beyond the stage's own (``clknet_0__021633_``, ``clknet_0__021636_``,
``clknet_0__021637_``) and the coupling of the rerouted nets. How the
sign-off command chooses among registers that lie this close to the mean
was not read.

What was not checked
--------------------

- The testbench's mutants were drawn by the sign-off command over the
  whole RTL; none fell in the log logic, so the sign-off mutant figures say
  nothing about the new test. Hand-written mutants of the log logic were
  added afterwards (run mutants_03).
- The project's script that runs the testbench outside sign-off
  (``tests/run_bench.sh``) keeps release 1.2's run list; the logs test runs
  only through sign-off.
