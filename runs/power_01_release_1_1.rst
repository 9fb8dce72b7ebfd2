Run power_01: power and cells by role, release 1.0 and the changes of 1.1
=========================================================================

Release 1.0's ``power_mw`` of 121.1 mW is sign-off's instance power table
(87.1 mW, typical corner, the workload run's activity on every pin) plus the
specification's 34 mW of RAM power. ``flow/power_breakdown.py`` (``make
power-breakdown``) groups that table and the routed cells by role, by
master and by the name that each flow step gives its cells. Each change of
release 1.1 was first built alone from release 1.0 and measured with the
same sign-off power check; route_09 holds all four.

Release 1.0 was rebuilt from a clean checkout of commit dbe34b2 and gave
run signoff_04's layout and 121.1 mW exactly:

.. code-block:: text

   Role                          Instances  Power (mW)
   SRAM macros                          18       56.43
   Clock gates                        2514        1.63
   Registers                         20410       11.67
   Clock-tree buffers                 3264       12.79
   Hold buffers                      12068        0.27
   Placement repair buffers           8553        0.99
   Port buffers                       2369        0.06
   Other logic                       55369        3.25
   cells 105039 (fill, decap, taps and macros aside)
   leakage_mw 2.44
   power_mw 121.1 (table plus 34 mW of RAM power)

Each change against release 1.0
-------------------------------

.. list-table:: Instances and power in mW by role, sign-off power check under the workload
   :header-rows: 1

   * - Role
     - 1.0
     - ramgate_01
     - cts_06
     - hold_01
     - place_11
     - route_09
   * - SRAM macros
     - 18, 56.43
     - 18, 49.29
     - 18, 56.43
     - 18, 56.42
     - 18, 56.40
     - 18, 49.24
   * - RAM clock gates
     - 0, 0.00
     - 3, 0.00
     - 0, 0.00
     - 0, 0.00
     - 0, 0.00
     - 3, 0.00
   * - Clock gates
     - 2,514, 1.63
     - 2,523, 1.64
     - 651, 0.42
     - 2,514, 1.63
     - 2,514, 1.62
     - 650, 0.42
   * - Registers
     - 20,410, 11.67
     - 20,410, 11.68
     - 20,410, 11.65
     - 20,410, 11.68
     - 20,410, 11.70
     - 20,410, 11.65
   * - Clock-tree buffers
     - 3,264, 12.79
     - 3,298, 13.49
     - 1,743, 8.17
     - 3,264, 12.77
     - 3,432, 12.98
     - 1,497, 7.92
   * - Hold buffers
     - 12,068, 0.27
     - 11,534, 0.30
     - 14,752, 0.34
     - 2,105, 0.05
     - 11,130, 0.22
     - 1,956, 0.06
   * - Placement repair buffers
     - 8,553, 0.99
     - 8,552, 1.00
     - 8,221, 0.98
     - 8,634, 1.03
     - 6,533, 0.80
     - 6,603, 0.79
   * - Slew repair buffers
     - 48, 0.01
     - 35, 0.00
     - 125, 0.01
     - 50, 0.01
     - 376, 0.10
     - 422, 0.11
   * - Scan-enable buffers
     - 444, 0.00
     - 351, 0.00
     - 417, 0.00
     - 440, 0.00
     - 238, 0.00
     - 340, 0.00
   * - Port buffers
     - 2,369, 0.06
     - 2,409, 0.08
     - 2,416, 0.07
     - 2,368, 0.06
     - 2,439, 0.07
     - 2,442, 0.07
   * - Other logic
     - 55,369, 3.25
     - 55,443, 3.33
     - 55,624, 3.32
     - 55,389, 3.24
     - 55,932, 3.44
     - 55,741, 3.43
   * - Standard cells
     - 105,039
     - 104,558
     - 104,359
     - 95,174
     - 103,004
     - 90,064
   * - ``power_mw``
     - 121.1
     - 114.8
     - 115.4
     - 120.9
     - 121.3
     - 107.7

- ramgate_01: clock gates in the ownership and payload RAM wrappers (new
  RTL, resynthesized). The macros fall by 7.1 mW, 12.7%; the ways keep a free
  clock (design review W1).
- cts_06: clock gates of up to 32 registers. The tree falls from 12.8 to
  8.2 mW and the gates from 1.6 to 0.4 mW.
- hold_01: scan order after the tree, hold margins by stage, delay cells.
  Hold cells fall from 12,068 to 2,105, which saves cells but little power.
- place_11: only the placer's late repairs kept. About 2,000 fewer cells,
  power unchanged; taken back in release 1.1 (port-register skew, see
  place_11).
- route_09: all four. 90,064 cells and 107.7 mW.

The macro figures rest on the macros' typical-only Liberty and are
estimates. Registers (11.7 mW) and the remaining macro clocks (45.3 mW for
the 16 ways) are now the largest parts; neither moves without an RTL change
or a testbench whose way model needs no clock edge for an injection.
