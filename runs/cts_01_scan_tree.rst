Scan chains and clock tree at four banks
========================================

The placed design of place_04 was taken through two new stages:
``make -f flow/flow.mk scan cts``.

Scan chains
-----------

The 20,410 scan flops are walked in a serpentine over columns 4.32 um wide
(up one column, down the next) and the walk is cut into 16 chains of 1,275
or 1,276 flops. Each scan port got a BUFx2 beside its pin. Every scan input
was found driven afterwards. The chains are not yet flushed in simulation.

Clock tree
----------

The 19 RAM clock pins were taken off the clock before the tree was built and
hung on the nearest leaf net of the register tree afterwards. Clock wires
were estimated on M5, the tree was built from LVT buffers and its skew was
bounded at 30 ps. The tree builder reported:

.. code-block:: text

   Sinks 20410, leaf buffers 3110, path depth 7 - 8
   Latency 318.2 - 341.1 ps, skew 23.0 ps, largest slew at a register 73.1 ps, wire 49176 um
   By the timer the registers of clk lie 71.4 ps apart, over all ways and edges, derates included.

The clock gates are clocked up to 120 ps ahead of the last register, so the
report of setup skew (195 ps) is set by a gate's enable path. A RAM's clock
pin arrives up to 84 ps after the registers that write it at the fast
corner, and hold repair buffers those inputs.

After the tree the functional constraints were read again with the clock
propagated, setup was repaired in functional mode and hold with
``scan_en`` released, so that the shift paths from each QN to the next SI
are repaired as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_04
     - cts_01
   * - Cells (no taps, no macros)
     - 87,745
     - 98,342
   * - Utilization of the core
     - 0.675
     - 0.714
   * - WNS, slow corner (ps)
     - -8.1 (ideal clock)
     - -8.1
   * - TNS (ps)
     - -18.0
     - -62.2
   * - Hold, fast corner (ps)
     - -5.9 (ideal clock)
     - +10.0
   * - Hold with scan_en free (ps)
     - not timed
     - +10.0

Hold repair added 6,815 buffers, 6,668 of them on the shift paths. The
stage took 1 min 49 s on 8 threads.

Open
----

- Setup still fails at 43 endpoints, all in the bank 3 victim choice that
  place_04 names (``cand_addr_q``, ``on_tracker_q``). This is an RTL depth
  problem, not a tree problem.
- The largest clock slew at a register is 73 ps at the slow corner, against
  sign-off's 60 ps at the typical corner. It has not been measured at the
  typical corner.
- The shift-path hold buffers raise utilization by about 3 points. A chain
  order that follows the tree's leaf clusters would need fewer.
