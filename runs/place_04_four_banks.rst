Placement at four banks
=======================

The RTL moved to ``BANKS = 4`` (77,037 cells and 20,410 registers from
synthesis, 2,514 clock gates after the floorplan). The floorplan script now
takes the bank count from the design: the first half of the banks stands
along the north edge, the rest along the south edge, with the 10 um centre
gap (6 um blocked for the south pins) between the two banks of each row.

Floorplan changes
-----------------

- Core 196.99 x 198.72 um (width over height 1.0) from 66% of 13,728 um2 of
  cells (as scan flops) and 11,845 um2 of macros. Two bank rows of 84 um
  leave a central band of about 23 um, too low for the ownership RAM
  (42 um) standing, so both central RAMs lie turned by 90 degrees, pins down.
- The edge strips grow to 40 um. The port regions are now sized to their
  registers at 40% density (about 17 um wide), because strip-wide regions
  left too little room for the other cells (placement refused a 143% fill
  outside the regions).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_03 (8 banks)
     - place_04 (4 banks)
   * - Cells after placement
     - 146,171
     - 87,745
   * - Cell area (um2)
     - 23,316
     - 14,587
   * - Utilization of the core
     - 0.674
     - 0.675
   * - WNS, slow corner (ps)
     - -218.9
     - -8.1
   * - TNS (ns)
     - -58.2
     - -0.018
   * - Hold, fast corner, ideal clocks (ps)
     - -5.2
     - -5.9
   * - Die share over routing capacity
     - 16%
     - 3%

Four endpoints fail, all in the bank S5 to S6 logic:

.. code-block:: text

   g_bank[3].u_bank.cand_addr_q[18]  -8.08
   g_bank[3].u_bank.cand_addr_q[21]  -7.04
   g_bank[3].u_bank.update_valid_q   -2.04
   g_bank[3].u_bank.cand_addr_q[37]  -0.82

The worst starts at ``g_bank[3].u_bank.s5_entry_q[222]`` and runs through a
chain of full adders (the sharer count of the victim choice), the way
compare and the victim select into the candidate address: 27 cells, no long
wire. Hold misses of up to 6 ps sit on the payload and ownership RAM write
data under ideal clocks; hold is repaired after the clock tree.

Congestion
----------

A trial global route finds 3% of the die over capacity, worst 123% at
(19.4, 118.6) um, all of it in the columns next to the west and east pins
(1,344 pins per edge in 199 um, on M4 and M6). The banks and the central band
are clear.

The early sign-off run on the placed DEF (constraints of both modes, taps,
lock) gave SIGNOFF PARTIAL with sdc, constrained, exceptions, placement and
lock passing.

Open
----

- Clock tree, hold repair and routing have not run.
- The edge congestion may need the pins spread over a taller edge (a core
  taller than wide, which depends on how the specification's ratio of 1.0 to
  1.25 is read) or the port regions dropped where timing allows.
- The scan chains are not stitched; each scan flop reads its own output.
