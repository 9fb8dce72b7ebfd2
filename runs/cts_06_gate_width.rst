Run cts_06: clock gates as wide as a leaf
=========================================

Release 1.0 spent 12.8 mW in 3,264 clock-tree buffers and 1.6 mW in 2,514
clock gates, at the workload activity of sign-off's power check. This run
cuts the tree's share by widening the clock gates, with the tree settings
left as they were.

Cause
-----

Synthesis gave each enable as many ``ICGx1`` gates as the gate's own drive
allowed, about six registers each (5.7 on average, 125 gates with four or
fewer). The 451 enable nets that get gates carry 2,514 of them, 161 enables
with three gates and 159 with nine or eleven. An ``ICGx1`` reaches 62 ps of
slew at 4 fF, so the tree put a buffer behind nearly every gate, and to
bring the gated branches in line with the plain leaves that buffer was a
``BUFx12``:

.. list-table::
   :header-rows: 1

   * - Leaf nets (release 1.0, tree stage)
     - Buffers
     - Registers per buffer
     - Half-perimeter (median)
     - Drivers
   * - Behind a clock gate
     - 2,384
     - 5.7
     - 5.2 um
     - 2,314 ``BUFx12``, 61 ``BUFx4``, 9 ``BUFx8``
   * - Plain
     - 451
     - 13.4
     - 9.1 um
     - 346 ``BUFx4``, 102 ``BUFx8``, 3 ``BUFx12``

A ``BUFx12`` drives about 43 clock pins at the tree's slew aim, so these
leaves used an eighth of it. Each gate's clock pin (2.1 fF) also loaded the
ungated tree like five registers. Above its leaves that tree held 392
buffers and 4.8 mW at the tree stage, as much as the 2,384 leaves behind
the gates (4.2 mW).

Gates of one enable lie a median 21 um apart (half-perimeter of the group,
90th percentile 58 um, at most 105 um), and 192 of the 399 shared enables
keep their gates within 20 um.

Fix
---

Synthesis now puts up to 32 registers behind one gate (its clock-gating
width in the synthesis script under ``tools/``), about what one ``BUFx8``
or ``BUFx12`` leaf drives. Gates were not merged in the layout: merging after
placement would join registers placed around separate gates, far apart for
half of the shared enables, and would leave the netlist that the
equivalence check proves. The synthesized netlist was proved equal to the
RTL (``make equivalence``, exit 0, clock gates taken as enables).

.. list-table::
   :header-rows: 1

   * - Largest gate (registers)
     - Gates
     - Tree buffers
     - Depth
     - Tree skew
     - Buffer power, slow corner
   * - about 6 (release 1.0)
     - 2,514
     - 3,264
     - 6 - 8
     - 21.2 ps
     - 12.07 mW
   * - 16
     - 1,063
     - 1,958
     - 7 - 8
     - 22.1 ps
     - 8.87 mW
   * - 24
     - 796
     - 2,025
     - 6 - 7
     - 18.3 ps
     - 8.08 mW
   * - 32
     - 651
     - 1,743
     - 7 - 8
     - 18.5 ps
     - 7.62 mW
   * - 40
     - 600
     - 2,337
     - 7 - 10
     - 23.3 ps
     - not measured
   * - 64
     - 452
     - 2,173
     - 7 - 9
     - 24.4 ps
     - 7.46 mW

Buffer counts include the 19 RAM clock buffers. The power is
``report_power`` at the tree stage with the placement estimate and the
default activity. At 64 registers the tree grew a ninth level and 24.4 ps
of skew, and at 40 the tree stage missed setup by 68 ps. At 32, 478 of the
651 gates have a single buffer behind them, 39 drive their three or four
registers directly, and 134 have a second level. The tree
settings were tried on the 32-register netlist as well, and none beat the
defaults:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Tree buffers
     - Tree skew
   * - as in release 1.0 (37.5 ps aim)
     - 1,743
     - 18.5 ps
   * - slew aim 45 ps at the registers (slow corner)
     - 2,378
     - 18.7 ps
   * - slew aim 30 ps
     - 2,416
     - 16.8 ps
   * - leaf clusters of at most 32 registers
     - 1,804
     - 24.6 ps
   * - leaf clusters of at most 50 um
     - 2,147
     - 19.7 ps

Result
------

The 32-register netlist was taken through every stage to the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - cts_06
   * - Clock gates
     - 2,514
     - 651
   * - Registers behind gates
     - 14,360
     - 14,400
   * - Tree buffers (``BUFx4`` / ``x8`` / ``x12``)
     - 3,264 (429 / 268 / 2,567)
     - 1,743 (553 / 416 / 774)
   * - Leaf buffers, registers per leaf
     - 3,131, 6.5
     - 1,507, 13.5
   * - Tree wire at the tree stage
     - 41,234 um
     - 52,421 um
   * - Insertion delay, tree stage
     - 322.6 to 343.8 ps
     - 332.0 to 350.5 ps
   * - Largest slew at a register, tree stage (slow)
     - 47.4 ps
     - 46.6 ps
   * - Tree-stage WNS / hold
     - -5.5 / +15.0 ps
     - +0.6 / +14.7 ps
   * - Hold buffers at the tree stage / global route
     - 7,318 / 2,557
     - 9,086 / 3,596
   * - Final WNS / hold (flow)
     - +24.8 / +14.5 ps
     - +35.5 / +14.5 ps
   * - Cells, router DRC
     - 105,039, 0
     - 104,359, 0
   * - Port-register skew, slow / fast, extracted
     - 22.8 / 18.3 ps
     - 25.7 / 19.7 ps
   * - Tree buffer power, sign-off
     - 12.79 mW
     - 8.17 mW
   * - Clock gate power, sign-off
     - 1.63 mW
     - 0.42 mW
   * - Register power, sign-off
     - 11.67 mW
     - 11.65 mW
   * - Total power, sign-off
     - 121.1 mW
     - 115.4 mW

Sign-off's power check (``--only power``, workload activity) puts the tree
buffers 36% and the tree and gates together 40% below release 1.0. At the
tree stage the largest part of the saving is on the ungated tree above the
leaves (4.8 to 2.2 mW), which now carries 651 gate clock pins instead of
2,514, and the rest on the leaves behind the gates (4.2 to 2.1 mW).

The wider gates cost about 12 ps of insertion delay, 3 ps of port-register
skew at the slow corner (4.3 ps left to the 30 ps bar) and 1,800 more hold
buffers on the shift paths at the tree stage, whose power is in the total
above.

::

   edge   registers      min     mean      max     skew
   west        1976    344.5    355.1    367.3     22.8
   east        1976    343.2    357.7    369.0     25.7
   south        140    352.0    361.4    368.0     16.0
   all         4092    343.2    356.5    369.0     25.7
   PASS port register skew at the slow corner 25.7 ps, limit 30 ps

Clock slew at the registers, read on the routed layout with the flow's
own parasitics at the slow corner, fell from 50.4 to 43.8 ps at the worst
flop, from 59.9 to 39.3 ps at the worst clock gate and from 55.3 to
50.1 ps at the worst RAM clock pin.

Sign-off's clocks, slack and electrical checks passed on this layout. The
worst clock slew at the typical corner is 34.0 ps (limit 60 ps), and the
port registers lie within 14.6 ps of their mean arrival at SS.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, functional, SS
     - +26.4 ps
     - ``p04_req_data[46]`` to ``g_port[4].u_ingress.first_entry[60]``
   * - hold, functional, FF
     - +14.2 ps
     - ``g_port[13].u_snoop_queue.out_word[9]`` to ``g_port[13].u_snoop_queue.out_word[23]``

Open
----

- The worst setup path at sign-off is a port input, 7.9 ps closer than
  in run signoff_04 (+34.3 ps). Its budget counts from the mean
  port-register arrival, whose spread is 2.9 ps wider, which is the likely
  cause. It was not traced further.
- The full sign-off run was not made on this layout.
