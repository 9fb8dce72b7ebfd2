Runs cells_01 to cells_03: the cell bound of release 1.2
========================================================

The release 1.2 layout (run signoff_06) ended with 92,150 standard cells
after routing, fill, decap and taps aside, against the release's bound of
92,000. Its clock tree had 2,589 buffers, about 1,100 more than release
1.1's, and its placement kept 8,581 repair buffers. A first trial filled
the tree's clusters to 30 registers and raised the tree's latency by 35 ps
(run ramgate_02). Each run below starts from release 1.2's netlist and
floorplan, goes through to the finished layout with the flow's own
settings otherwise, and is judged by the cell count and by the
port-register skew check (``make port-skew``, limit 30 ps at each corner),
which release 1.2 met by only 1.3 ps.

Runs
----

- cells_01: the tree's leaves aim at a slew of 50 ps at the registers
  (``-max_slew 50`` for the tree builder) instead of the 37.5 ps that the
  builder takes from the libraries. The sign-off limit on clock-pin slew
  is 60 ps at the typical corner, where run signoff_06 read 27.0 ps.
- cells_02a: the timing-driven placer keeps only the repairs it makes
  below 20% overflow (``GPL_KEEP_OVERFLOW`` = 0.2), the setting that run
  place_11 found on release 1.0 and that release 1.1 took back for its
  port-register skew (35.8 ps in run route_09).
- cells_02b: cells_02a's setting with a new step after detailed routing
  (``flow/eco_port_skew.tcl``, run from the hold step ``flow/eco_hold.tcl``
  before its repair): where the port registers' clock arrivals spread over
  25 ps, the clock leaf buffers of the registers that lie more than
  12.5 ps from the mean take a threshold-voltage twin of their cell (SLVT
  for late registers, RVT for early ones). The twins share footprint and
  pins, so no wire changes, and the hold repair that follows sees the new
  arrivals. In this run the step read the parasitics that the hold step
  extracts from the open database.
- cells_02c: as cells_02b, but the step reads parasitics extracted from a
  DEF that it writes, in a session of its own (``flow/extract.tcl``), as
  the port-register check and sign-off do.
- cells_03: as cells_02c, and each port's single buffer or inverter is
  kept (``dont_touch``) from the end of placement repair on
  (``flow/place_repair.tcl``). In cells_02c the placement had left
  ``p06_cpl_ready`` on an inverter of its own, which is not a ``BUF``
  cell and so was not kept, and the repair after global routing rebuilt it
  into the logic behind it; sign-off's electrical check then failed
  (``port_buffers``: one port meets logic with no buffer). Release 1.2's
  layout had the same inverter and kept it by chance. The new pass kept 42
  more port cells.

Results
-------

.. list-table:: Finished layouts, flow summary and own checks
   :header-rows: 1

   * - Figure
     - signoff_06
     - cells_01
     - cells_02a
     - cells_02b
     - cells_02c
     - cells_03
   * - Standard cells after routing
     - 92,150
     - 91,172
     - 91,559
     - 91,551
     - 91,551
     - 91,558
   * - Tree: leaf buffers, all buffers (tree stage)
     - 2,160, 2,570
     - 1,416, 1,636
     - 2,085, 2,587
     - 2,085, 2,587
     - 2,085, 2,587
     - 2,085, 2,587
   * - Largest clock slew at a register (tree stage, slow)
     - 38.0 ps
     - 57.0 ps
     - 37.1 ps
     - 37.1 ps
     - 37.1 ps
     - 37.1 ps
   * - Setup, hold (flow summary)
     - +21.2, +4.8 ps
     - +15.3, +4.5 ps
     - +24.4, +6.5 ps
     - +24.4, +6.5 ps
     - +21.8, +6.5 ps
     - +30.0, +7.0 ps
   * - SLVT cells
     - 5,760
     - 6,232
     - 12,529
     - 12,531
     - 12,534
     - 7,538
   * - Port-register skew, slow / fast (``make port-skew``)
     - 28.7 / 20.0 ps
     - **38.9** / 26.8 ps
     - **30.1** / 24.3 ps
     - 28.3 / 24.0 ps
     - 24.5 / 24.0 ps
     - 24.3 / 22.4 ps
   * - Spread read by the skew step before and after; leaves given a twin
     - 
     - 
     - 
     - 27.2, 24.7 ps; 6
     - 30.0, 24.5 ps; 11
     - 26.7, 24.3 ps; 4
   * - Sign-off setup, hold (``--only slack,electrical``)
     - +21.0, +4.4 ps
     - not run
     - not run
     - not run
     - +29.1, +3.8 ps; electrical failed
     - see signoff_07

In cells_01 the larger leaves spread the east port registers over 38.5 ps
(latest ``g_port[10].u_ack.ack_out_data[4]``), so that setting was
dropped. In cells_02a the port registers spread 0.1 ps over the limit,
between the completion queue of port 11 and the ownership table's staging
registers on the south edge. The placement keeps fewer repair buffers but
meets setup with more SLVT cells (13.7% of the cells, under the 25% bound).
Its tree-stage setup was -41.0 ps (the repair after global routing
recovers it), against +7.2 ps in release 1.2. Keeping the port cells in
cells_03 changed the later repairs: its SLVT share fell back to 8.2%.

In cells_02b the step read a spread of 27.2 ps, changed six leaves and
read 24.7 ps afterwards, while the check read 28.3 ps on the finished
layout. Read on the same finished DEF, the parasitics that the hold step
extracts put every port register 4.9 to 8.5 ps earlier than those
extracted from the written DEF (the ownership table's staging registers
most), and their spread 3.6 ps narrower. The two SPEF files give the same
capacitance to the clock nets compared, but up to about 1,300 ohm more
summed resistance segments on some clock nets from the DEF. The cause was
not traced further; from cells_02c on the step reads the DEF's
extraction, and the step and the check then agree (24.5 and 24.3 ps).

Cells and power by role, finished layouts (``make power-breakdown``; power
from the sign-off run, see signoff_07):

.. list-table::
   :header-rows: 1

   * - Role
     - signoff_06
     - cells_03
   * - Clock-tree buffers
     - 2,589
     - 2,606
   * - Hold buffers
     - 2,271
     - 1,977
   * - Placement repair buffers
     - 8,581
     - 8,260
   * - Slew repair buffers
     - 131
     - 145
   * - Scan-enable buffers
     - 612
     - 436
   * - Port buffers
     - 2,396
     - 2,403
   * - Other logic
     - 54,537
     - 54,698
   * - Standard cells
     - 92,150
     - 91,558

Bank slack on cells_03 (``make bank-slack``), banks 0 to 3: setup at the
slow corner, crossbar to bank 40.7, 40.9, 44.1, 36.6 ps, bank to egress
119.4, 112.3, 76.5, 56.7 ps; hold at the fast corner, crossbar to bank
43.5, 49.8, 33.9, 42.3 ps, bank to egress 31.1, 27.3, 34.7, 13.8 ps
(13.8 ps at bank 3 in signoff_06 too).

Hand-off views
--------------

``make handoff`` failed at first on cells_02c and on cells_03, on
figures of the slow and fast models that lay past the listed misses. On
cells_03: ``p02_snp_ready``'s input hold at the slow corner, 5.6 ps
optimistic against a bound of 5.0, on a long port net whose lumped pin
capacitance the views carry (the bound was raised as before, to the
figure plus about 0.5 ps); and ``p11_cpl_ready``'s setup, 6.1 ps (slow)
and 7.2 ps (fast) optimistic, whose worst flat path passes a full adder's
CON to SN arc that the model writer does not follow (CON falling, SN
rising, 22.6 ps, to ``credit_owed[1]``), the cause traced at
``p07_cpl_ready`` in release 1.0. Both were listed in
``flow/handoff_timing_misses.txt``. The setup optimism at
``p07_cpl_ready`` and ``p15_cpl_ready`` (11.8 ps at ``p15_cpl_ready`` on
signoff_06) is 3.8 and 3.6 ps here, within the tolerance.

Outcome
-------

cells_03's settings went into the flow (``flow/config.mk``,
``flow/config_late.mk``, ``flow/eco_port_skew.tcl``). The sign-off of
that commit is run signoff_07.

Not run here: the scan shift, equivalence and gate-level checks, and the
sign-off command, on cells_01 to cells_02b.
