Run latency_01: lookup latency on the RTL and the routed netlist
================================================================

The lookup latency is the testbench's directed run ``latency``. Ports 00
and 15 each write a line of every bank whose sharers sit on far ports (07,
08 and 15 for the writer on port 00, and 00, 07 and 08 for the writer on
port 15). The count runs from the edge that takes the request to the first
edge at which the last sharer sees ``snp_valid``, and the interface allows
8 cycles. We ran it on the RTL and on a routed netlist at commit 904fdfa,
with ``build/`` a link to a folder outside the checkout:

.. code-block:: text

   make latency-rtl
   make latency-gates     LATENCY_NETLIST=/var/cache/mackenzie_bir/build6/flow/6_final.v
   make latency-gates-bad LATENCY_NETLIST=/var/cache/mackenzie_bir/build6/flow/6_final.v

The netlist is the routed one of a full flow build outside this checkout,
read in place (SHA-256 beginning ``712680010146a123``). The RTL run is built
with Verilator as ``tests/run_bench.sh`` builds it, with four jobs. The
netlist run uses the gate-level simulator through ``tools/gatesim.sh``, in
four states from an all-X start, with two threads and seed 1.

Results
-------

Both runs print the same rows and figure, at the same cycles, and both end
in ``BENCH PASS``:

.. code-block:: text

   RTL:
   [950] writer 00: 8 8 8 8 cycles for banks 0 to 3
   [1626] writer 15: 8 8 8 8 cycles for banks 0 to 3
   FIGURE lookup_latency 8
   latency PASS: 8 cycles, limit 8

   routed netlist:
   [950] writer 00: 8 8 8 8 cycles for banks 0 to 3
   [1626] writer 15: 8 8 8 8 cycles for banks 0 to 3
   FIGURE lookup_latency 8
   latency PASS: 8 cycles, limit 8

The closing note, ``[1713] latency: statuses done 32 not tracked 0 timeout
0 error 0, 8 multicasts``, is also the same in both. The same bench on the
RTL in the gate-level simulator, outside the targets, gave the same lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``latency-rtl``
     - 8 cycles, pass
     - 143 s, nearly all of it the bench build (the run took 33 ms)
   * - ``latency-gates``
     - 8 cycles, pass
     - 9 s, cell models and simulation
   * - ``latency-gates-bad``
     - 9 cycles, check fails as it must
     - 16 s, with the altered netlist written first

The netlist run needed no change to the testbench. The RTL already has the
netlist's scan ports (``scan_en``, ``scan_in``, ``scan_out``), which the
bench ties low, so its instance binds to the netlist as it is. The bench
reads no signal inside the design. It finds the banks, reads the sharer
tables and counts the payload RAM writes through the macro models, which
stay models in the netlist and take their bank and way numbers from their
instance names, and these hold ``g_bank`` and ``g_way`` after flattening
too. The gate-level run therefore takes the bench's own file list without
the RTL and adds the kit's cell models and the netlist.

Bad input
---------

``latency-gates-bad`` writes a copy of the netlist in which the
``p08_snp_valid`` output leaves through one more register, clocked from the
clock net of the register that drives it (``clknet_leaf_741_clk``) and
cleared by ``rst_n``. Port 08 is a far sharer for both writers, so every
row rises by one cycle and the check fails on the figure:

.. code-block:: text

   late-snoop: p08_snp_valid is a cycle late, through late_p08_snp_valid_flop on clknet_leaf_741_clk
   ERROR [1634] lookup latency 9 cycles exceeds 8
   [954] writer 00: 9 9 9 9 cycles for banks 0 to 3
   [1634] writer 15: 9 9 9 9 cycles for banks 0 to 3
   FIGURE lookup_latency 9
   latency FAIL: lookup_latency 9 is over the limit of 8 cycles
   latency FAIL: the bench ended in 'BENCH FAIL 1 errors, first: cycle 1634: lookup latency 9 cycles exceeds 8'

The latency error is the only error of that run, so the bench's other
checks took the late snoop without complaint.

Not checked
-----------

- The netlist runs at zero delay (``-nospecify``), as every gate-level run
  of the project does. The cells' delays and timing checks are off, and
  timing rests on static timing alone.
- Only the latency run and only seed 1 were run on the netlist. The other
  eleven bench runs were not repeated here.
- In a zero-delay run the clock reaches the registers through the clock
  tree's buffers in successive delta cycles, so a result could depend on
  the simulator's event order. The netlist's lines match the RTL's cycle
  for cycle, but no run looked for such a race.
- Which layout record the netlist belongs to was not established. Only its
  checksum is given above.
