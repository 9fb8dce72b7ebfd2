Run hold_01: scan order after the tree, hold margins by stage, delay cells
=========================================================================

Release 1.0 carried 12,068 hold cells (8,465 ``BUFx2`` and 3,603
``BUFx4``), 11% of its standard cells. This run took release 1.0's netlist
through the changed tree, global-route and routed-repair stages and ended
with 2,105, with hold met at sign-off in both modes.

Cause
-----

At the tree stage of release 1.0, 5,859 of the 20,394 shift links (QN to the
next flop's SI) joined flops on one leaf net. Such links keep their hold by
themselves: 99% had 16 ps or more at the fast corner (median 26.8 ps, none
under 10 ps). The 14,535 links between leaves carried the misses, with
neighbouring leaves up to 9 ps apart, and 6,826 hold cells of the final
layout sat on SI pins.

The routed repair of run route_07c found 10 endpoints under its 10 ps
margin, all above it after 96 cells (13.99 ps), and went on to 2,195 cells.
With a positive margin the tool's hold repair also pads endpoints that meet
the margin narrowly. On the same routed layout, the repair limited to the
endpoints under the margin added 7 cells and ended at 10.3 ps; at one global
route the same limit took 705 cells where the default took 2,200, both to
15 ps.

The flat 15 ps margin of the tree stage was taken from one port input of run
route_06, not from the loss over all endpoints.

Fix
---

- The chains are stitched again after the tree (``flow/scan_order.tcl``),
  leaf by leaf in serpentine columns of 8.64 um, and within each window from
  the latest clock arrival to the earliest. Ports, port buffers and chain
  lengths (1,276 and 1,275 flops) stay. Links on a shared leaf rose from
  6,243 to 17,362 of 20,394 in the integration build.
- Each stage repairs hold to a margin derived from its measured loss against
  extraction (plan, Clocking and reset): 10 ps at the tree stage, 9 ps after
  global route (in its hook, since the stage's own repair cannot take the
  option below), 5 ps on the routed layout.
- Every hold repair gives cells only to endpoints under its margin.
- The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair
  alone. ``HB4xp67`` gives about 1.7 times the delay of ``BUFx4`` at the same
  area, and ``HB1xp67`` the delay of ``BUFx2`` at 80% of its area.

Don't-use list, entry by entry:

.. list-table::
   :header-rows: 1

   * - Entry
     - Reason
     - Change
   * - ``*xp*_ASAP7*``
     - fractional drives crowd the pins; among them ``HB1xp67`` to
       ``HB4xp67``
     - freed around the three hold repairs only
   * - ``*x1p*_ASAP7*``
     - x1p5 drives, same reason; no hold or delay cell among them
     - kept
   * - ``SDF*``
     - scan flops are swapped in by script after the floorplan
     - kept
   * - ``ICG*`` (flow), every ``ICG`` but ``ICGx1`` (synthesis)
     - synthesis infers ``ICGx1`` only, and no repair may add a clock gate
     - kept
   * - ``DFFHQx4_*``
     - has no scan twin (``SDFH`` has QN only)
     - kept
   * - ``DFFLQ*``
     - falling-edge flops; the design runs on the rising edge
     - kept
   * - ``DFFASRHQN*``
     - no scan flop has an asynchronous set or reset
     - kept
   * - ``DHL*``, ``DLL*``
     - latches; the design has none and needs no lockup latch (one clock)
     - kept

Results
-------

.. list-table::
   :header-rows: 1

   * - Build (release 1.0 netlist)
     - Hold cells after tree / global route / final
     - Standard cells
     - Sign-off setup (SS) / hold (FF)
   * - route_07c (release 1.0)
     - 7,321 / 9,873 / 12,068
     - 105,039
     - 34.3 / 13.5 ps
   * - scan order only
     - 3,684 / 5,560 / not routed
     - 
     - 
   * - all but the scan order
     - 3,359 / 3,791 / 3,798
     - 96,873
     - not run
   * - all, routed repair to 3 ps
     - 1,641 / 2,094 / 2,100
     - 95,169
     - 43.4 / 2.4 ps
   * - all, routed repair to 5 ps (hold_01)
     - 1,641 / 2,094 / 2,105
     - 95,174
     - 43.4 / 4.5 ps

The final hold cells of hold_01: 972 ``HB1xp67``, 510 ``HB2xp67``, 224
``HB3xp67``, 251 ``HB4xp67``, 51 ``BUFx2`` and 72 ``BUFx4`` (RVT) and 25
``BUFx2`` (SLVT). By the pin they end at: 1,290 flop D pins, 317 inside logic
cones, 284 SRAM inputs, 169 SI pins. The worst hold path at sign-off is
``ahb_hwdata[21]`` to ``u_owner.staging[21]``, the path of run route_07.

.. code-block:: text

   signoff run ... --only slack,corners,electrical
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   figures: period_ns=0.952 setup_slack_ns=0.043402 hold_slack_ns=0.004496

Scan shift on the routed netlist (16 chains, 1,532 shift cycles),
equivalence of the routed netlist, the router check, the SLVT share and the
port-register skew (28.2 ps slow, 20.8 ps fast) passed. Routed wire grew
1.1% (879,498 against 869,606 um).

Not run here: the other sign-off checks (DRC, LVS, antenna, power and the
rest; the delay cells had not been through the DRC deck), the hand-off
views and the per-bank slack. The 8.64 um window was not varied. These
builds are trials on release 1.0's netlist; release 1.1 repeats the steps
on its own netlist (run signoff_05).
