First synthesis of the full slice
=================================

The first synthesis read the RTL at ``BANKS = 8`` with the functional
constraints, the slow-corner RVT and LVT libraries and the three macro
models. Registers are kept as written and stored in their source polarity,
and flops without a scan twin are barred.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gating
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ps)
   * - synth_01
     - off
     - 163,603
     - 30,821
     - 22,560
     - -142
   * - synth_02
     - ``ICGx1``
     - 135,549
     - 30,821
     - 20,491
     - -106

The slack is the synthesis estimate of the placed design, not a timing run.
The cell count was twice the plan's 80,000, and 30,821 registers against the
plan's 24,800. Three things make up most of the cells:

- every flop is ``DFFHQNx1`` followed by an inverter, because the only ASAP7
  flop with a true output (``DFFHQx4``) has no scan twin and registers must
  keep their polarity (31,000 inverters);
- every register with an enable got a two-level hold multiplexer
  (25,000 ``AO32x1``);
- the largest single blocks were the bank trackers (about a quarter of the
  gates), the 16 snoop queues and the replay buffers.

Decision
--------

We turned clock gating on. It replaced the hold multiplexers of 22,081
register bits by 3,900 gates and took 28,000 cells off. Every later run uses
it. The test enables of the inferred gates are tied low by synthesis and are
moved onto ``scan_en`` by the scan swap after the floorplan.

At 135,000 cells before scan and repair the design did not fit the sign-off
capacity of about 110,000 cells, which led to the move to ``BANKS = 4``
(place_04).
