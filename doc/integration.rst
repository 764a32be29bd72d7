Integration notes
=================

Corrientes-SDS is delivered as one hardened strip per matrix unit, with the
top level ``sds`` and the tile ``sds_tile`` placed 8 times inside it. It sits
between the unified buffer (west) and the 256 x 256 array (east), with its
north end at the array's corner. The behaviour at the ports is given in the
Interface specification, and the design in the Specification.

Views
-----

The Makefile builds every view from the signed-off databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Content
   * - GDS
     - ``sds``, ``sds_tile``
     - layout, the top merged with the tiles
   * - LEF
     - ``sds``, ``sds_tile``
     - abstract with pins, obstructions and power pins (M9 for the top, M6
       for the tile)
   * - Liberty
     - ``sds``, ``sds_tile``
     - one timing view per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``sds``, ``sds_tile``
     - final Verilog with the scan chains stitched
   * - SPEF
     - ``sds``, ``sds_tile``
     - extracted parasitics, one file per corner
   * - SDC
     - ``sds``, ``sds_tile``
     - constraints by mode (``func``, ``shift``, ``capture``, and ``bist`` for
       the top), with the settings in the Specification, Modes
   * - scan chain definitions
     - ``sds``
     - for each of the 32 chains its ports, its flops in shift order with
       each flop's polarity, and its lockup latches
   * - reports
     - ``sds``, ``sds_tile``
     - chain simulation, BIST simulation and static IR drop

The weight-FIFO macros are the kit's ``fakeram7_256x256`` with its abstract
layout and typical-only timing. The chip replaces them with the real macro
views, and every FIFO timing figure is an estimate until then.

Placement against the array and the buffer
------------------------------------------

The strip is 120 by 1,420 um. Distances below are measured south from its
north end.

.. list-table::
   :header-rows: 1

   * - Region
     - From (um)
     - To (um)
     - Array side (east)
     - Buffer side (west)
   * - top logic block
     - 0
     - 90
     - ``wl_*``, towards the loader
     -
   * - macro field
     - 100
     - 772
     -
     -
   * - tile k (k = 0 to 7)
     - 782 + 81k
     - 853 + 81k
     - rows 32k to 32k+31 in order, row 0 north
     - bank k's ``ub_*``

Each port is directly opposite its tile's pin, so a bank or row port's wire
inside the block is a few microns. The array's row inputs and the loader are
the chip's to reach. The wire from the strip's east edge to a row input counts
against the row budget outside the block, and the wire to the loader against
the weight-load budget (see `Port timing budgets`_). All ports other than
``ub_*``, ``row_*`` and ``wl_*`` are on the north edge.

Loader property
---------------

The sequencer's guard and swap timing rely on the array's top-edge loader
and swap, which must meet these rules:

- A beat on ``wl_*`` in cycle t is placed into row r's shadow registers no
  earlier than cycle t + r and no later than t + r + ``LOADER_LATENCY``,
  which is 2.
- A swap that is on ``row_swap[0]`` in cycle s passes row r, column c in
  cycle s + r + c.
- The array holds one tile in its shadow registers.
- The loader is reset together with the block's core reset, during which
  ``wl_valid`` is low.

A loader with a larger latency needs a new ``LOADER_LATENCY`` in the
sequencer, and the swap then waits longer after ``wl_last``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
   * - ``core_clk``
     - 1.0 ns, 10 ns in scan shift
     - north edge, the root of the block's designed trunk
   * - ``ring_clk``
     - 4.0 ns
     - north edge
   * - ``tck``
     - 20 ns
     - north edge

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. The chip delivers ``core_clk`` to the north-edge pin.
Inside the block the trunk runs south along the strip centre on M7 to the
eight tile clock pins, and a copy of a tile's path feeds the top's registers
and the macros. Every port register is clocked within 30 ps of the mean
arrival at SS and FF, and the port budgets below are measured from that mean.
The insertion delay to the mean is measured at clock tree synthesis: see the
run record. While ``test_mode`` is 1 the ring node runs on ``core_clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Conditions
   * - ``core_rst_n``
     - 64 ns
     - ``core_clk`` and ``ring_clk`` running
   * - ``ring_rst_n``
     - 64 ns
     - ``core_clk`` and ``ring_clk`` running
   * - ``trst_n``
     - 20 ns
     - ``tck`` may be stopped

All resets are active low. ``core_rst_n`` and ``ring_rst_n`` may be asserted
and released at any time, alone or together, since the block synchronizes
both edges in its own domain. Every ready output falls on the clock edge at
which its domain's internal reset asserts. ``instr_ready`` and ``dma_ready``
rise no later than 6 ``core_clk`` cycles after ``core_rst_n`` rises, and
``ring_in_ready`` no later than 6 ``ring_clk`` cycles after ``ring_rst_n``
rises. ``row_data`` is zero on rows without ``row_valid`` from 48 cycles after
the core reset ends. ``trst_n`` clears the TAP asynchronously and leaves a
running BIST to finish.

Test access
-----------

The TAP (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``) follows IEEE 1149.1
with a 4-bit instruction register. IDCODE (0x2) reads 0x15D5_0001. Memory BIST
is started by an Update-DR of MBIST_CTRL (0x8) with the start bit and a
16-bit macro enable mask, and read through MBIST_STATUS (0x9) once done or
refused is set. A run takes 2,560 ``core_clk`` cycles. BIST is refused unless
the block is idle, so the chip stops instructions and DMA and lets the FIFO
drain first.

Scan uses ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and
``scan_out[31:0]``. ``test_mode`` is 1 in shift and capture and changes only
while the clocks are stopped. Shift runs at 100 MHz. ``scan_en`` reaches every
scan flop two ``core_clk`` edges after the port. For launch-on-capture the
tester holds ``scan_en`` low for exactly two slow pulses, raises it, and then
gives the launch and capture pulses 1.0 ns apart. The chain definitions give
the polarity of every flop, because ASAP7 scan flops have only an inverting
output.

Power
-----

The block's power pins are on M9 and are fed from bumps on a 50 um grid with
VDD and VSS alternating, one bump of each rail per 5,000 um2, over the whole
strip. The block holds its static IR drop within 2.4% of the supply at the
peak workload's own power, 2.0% in the top and 0.4% in the tiles, which is
the specification's 3% at 1.25 times that power. The drop outside the bumps is
the chip's. Each active macro is counted at 5 mW. The power and IR figures at
the workload: measured at sign-off, see the run record.

Port timing budgets
-------------------

Budgets are the delays outside the block, from the mean clock arrival at the
port registers, at SS. Minimum delays are 0. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. In ``shift`` every
port is held to 40% of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - instructions
     - ``instr_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - DMA weights
     - ``dma_*``
     - ``core_clk``
     - 550 ps
     - 550 ps
   * - bank ports
     - ``ub_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - rows
     - ``row_*``
     - ``core_clk``
     -
     - 350 ps
   * - weight load
     - ``wl_*``
     - ``core_clk``
     -
     - 500 ps
   * - register ring
     - ``ring_*``
     - ``ring_clk``
     - 1.6 ns (40%)
     - 1.6 ns (40%)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8 ns (40%)
     - 8 ns (40%)
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
