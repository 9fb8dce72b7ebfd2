Run ramgate_02: clock gates in the sharer-table way wrappers
============================================================

Release 1.1 left the 16 sharer-table ways on a free clock. The testbench's
way model applied each error injection at the way's own next clock edge,
so a gated idle way lost injections and run ``errors`` failed (design
review W1). Their clock pins drew 45 mW of the macros' typical-only
Liberty under the workload.

Way model
---------

The model now applies an injection when the testbench requests it, 1 ps
after the request so that every write of the current edge lands first, and
once per request whether or not the way's clock runs. To compare it with
the released model on release 1.1's RTL (free way clocks), both were built
with a line that prints each injection as it is applied (bank, way, set,
mask and the stored word after it), which is not committed, and the twelve
bench runs were run with each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released model
     - New model
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Injections applied (all in run ``errors``)
     - 47
     - 47, same order, same words
   * - Logs, wall-time lines aside
     - identical
     - identical

With the ways gated, the twelve runs pass with the new model. With the
released model, run ``errors`` fails, as design review W1 recorded on the
same gating; that failure was not run again here.

Way gates
---------

Each way wrapper clocks its macro through ``ICGx1_ASAP7_75t_R``, enabled by
the chip enable, with the test enable on ``scan_en``, as the ownership and
payload RAM wrappers do. The tree stage hangs the 16 new gates as it hangs
the other three (one level above the leaf's parent, ahead of the RAM's own
``BUFx12``), with no change to its script. The enables are decoded in the
cycle of the access and meet the gate's setup at the slow corner with room,
so they were not moved a stage earlier:

.. code-block:: text

   slow  worst way gate enable (bank 1 way 2)   setup   +86.4 ps
   slow  other way gate enables                 setup   +88.6 to +137.3 ps
   fast  worst way gate enable                  hold   +147.5 ps
   slow  ownership table gate enable            setup   +67.9 ps

The gate's own setup time is 85.4 ps, and its clock pin is reached about
108 ps ahead of the launching registers.

Results
-------

Routed layouts of release 1.1 and of 1.1 with the way gates alone (run
ramgate_02a), and of the release 1.2 RTL, which adds the completion path
split by side (run ramgate_02b, the layout of run signoff_06):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ramgate_02a
     - ramgate_02b
   * - Standard cells
     - 91,474
     - 91,273
     - 92,150
   * - Clock-tree buffers
     - 1,441
     - 2,128
     - 2,589
   * - Clock gates, inferred and in the RAM wrappers
     - 650 and 3
     - 604 and 19
     - 604 and 19
   * - Hold buffers
     - 2,081
     - 1,865
     - 2,271
   * - Setup, hold (flow summary)
     - +23.2, +6.9 ps
     - +37.5, +5.2 ps
     - +21.2, +4.8 ps

Power by role from the sign-off power check on ramgate_02b, against run
signoff_05 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.1 (mW)
     - ramgate_02b (mW)
   * - SRAM macros
     - 49.31
     - 24.07
   * - Registers
     - 11.65
     - 11.63
   * - Clock-tree buffers
     - 7.60
     - 8.61
   * - Clock gates
     - 0.42
     - 0.41
   * - Other logic and repair buffers
     - 4.53
     - 3.31
   * - ``power_mw`` (with 34 mW of RAM power)
     - 107.5
     - 82.0

The macros fall by 25.2 mW, to 57% below release 1.0's 56.4 mW. The tree
grew by about 1,100 buffers. Its leaves now drive 8 to 15 registers where
those of release 1.1 drove 16 to 31, and the tree builder reports a slew of
38.0 ps at the registers against 45.5 ps. It aims at 37.5 ps and eases the
aim only where the rows beside a cluster lack room, which they did more
often in release 1.1's placement. A trial with clusters filled to 30
registers left 1,874 leaves (against 2,160) but moved the tree's latency up
by 35 ps and its skew to 25.4 ps, so it was not taken further. The cells
stand 150 over the release's 92,000.

Not run here: the scan shift, equivalence and gate-level checks on these
layouts (they run in the sign-off of run signoff_06).
