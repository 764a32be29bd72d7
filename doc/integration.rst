Integration notes
=================

Corrientes-SDS is delivered as one hardened strip per matrix unit, with the
top level ``sds`` and the tile ``sds_tile`` placed 8 times inside it. It sits
between the unified buffer (west) and the 256 x 256 array (east), with its
north end towards the array's corner. The behaviour at the ports is given in the
Interface specification, and the design in the Specification.

Views
-----

``make views`` collects the views below from the routed databases of both
levels into ``build/views``, with a manifest that gives each view's
generator, the commit and a sha256 checksum. It reads the layouts as they
stand, so ``make tile-views`` and ``make top-gds`` come first. The tile's
LEF and Liberty, on which the top is built, are also kept in the repository
(``views/sds_tile``), and the top's sign-off run compares them with the ones
just built.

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
     - one timing view per corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C), each written in a session of its own from an SDC
       without the driving cell or the on-chip derates. In the top's views
       every input's setup and hold check carries the derated share of the
       block's inner data path and clock insertion, the tiles' included
       (see `Timing models`_). The tile's views are those on which the top
       is built, without that margin
   * - netlist
     - ``sds``, ``sds_tile``
     - final Verilog with the scan chains stitched
   * - SPEF
     - ``sds``, ``sds_tile``
     - extracted parasitics, one file per level that serves every corner,
       because the kit has one set of extraction rules
   * - SDC
     - ``sds``, ``sds_tile``
     - constraints by mode (``func``, ``shift``, ``capture``, and ``bist`` for
       the top), with the settings in the Specification, Modes
   * - scan chain definitions
     - ``sds``, ``sds_tile``
     - for each of the 32 chains its ports, its flops in shift order with
       each flop's polarity, and its lockup latches, with the top's and the
       tile's segments from which the whole-block file is joined
   * - reports
     - ``sds``, ``sds_tile``
     - chain simulation (runs record "Closure of the top"), BIST simulation
       ("BIST on the final netlists") and static IR drop ("Static IR drop of
       the routed top and tile")

Timing models
~~~~~~~~~~~~~

A parent derates the delay arcs of a timing model as its own cells, but an
input's setup or hold arc is a check that already holds the block's clock
insertion (about 0.82 ns at SS in ``sds``) and its path from the port. The
views step times each input's worst setup and hold path in the block and
adds 5% of its data path and capture clock to every value of that input's
setup and hold tables, the derates that the model's constraints leave out.
The top's model is written on tile models that carry the same margin. ``make
model-flat`` times the final top flat and on its model under a parent that
only wires its ports out, with the same clocks, derates, exceptions and zero
input delays at SS and FF, and fails where the model reads an input more
than 3 ps better than flat timing.

The weight-FIFO macros are the kit's ``fakeram7_256x256`` with its abstract
layout and typical-only timing. The chip replaces them with the real macro
views, and every FIFO timing figure is an estimate until then.

Placement against the array and the buffer
------------------------------------------

The strip is 120.204 by 1,503.630 um. Coordinates below are measured from its
south-west corner, with north at the top.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Array side (east)
     - Buffer side (west)
   * - top logic block
     - 1,412.528 to 1,502.550
     - ``wl_*`` at 1,414.6 to 1,500.5
     -
   * - macro field
     - 736.512 to 1,410.528
     -
     -
   * - tile k (k = 0 to 7)
     - 644.928 - 91.392k to 726.468 - 91.392k
     - rows 32k to 32k+31 in order, row 0 north
     - bank k's ``ub_*``

The tiles are 110.16 by 81.54 um at x = 4.992 um, with channels of 9.852 um
between them. Tile 0 is at the north end of the tile field and tile 7 at
its south end. All ports other than ``ub_*``, ``row_*`` and ``wl_*`` are on
the north edge.

Each bank and row port is placed on the die edge at the height of the tile
pin that it joins, on M4, so a port's wire inside the block is a few
microns. On the east edge each row has 18 pins, which run from the north in
this order: the row's ``row_data`` bits from the least significant, then its
``row_valid``, then its ``row_swap``. Rows follow each other in order, row 0
first. For row r these are ``row_data[16r]`` to ``row_data[16r+15]``,
``row_valid[r]`` and ``row_swap[r]``. The 576 pins of a tile are spread
evenly over the tile's 79.4 um core on the M4 track grid, about 0.14 um apart,
so one row takes about 2.5 um.

.. list-table:: Row pins of tile k
   :header-rows: 1

   * - Pin
     - y (um)
   * - first, ``row_data[512k]``
     - 725.340 - 91.392k
   * - last, ``row_swap[32k+31]``
     - 646.092 - 91.392k

The west edge holds ``ub_req[k]``, ``ub_addr[14k]`` to ``ub_addr[14k+13]``
and ``ub_rdata[512k]`` to ``ub_rdata[512k+511]`` over the same span, in that
order from the north.

The array's row inputs and the loader are the chip's to reach. The wire from
the strip's east edge to a row input counts against the row budget outside
the block, and the wire to the loader against the weight-load budget (see
`Port timing budgets`_).

Array geometry
~~~~~~~~~~~~~~

The array's row pitch and the position of its top edge are not given, and
this is an open point for the chip. The rows leave the block between
y = 6.3 and 725.3 um, in eight groups of 32 at a pitch of about 2.5 um with a
gap of 12.1 um between groups (2.82 um a row on average). ``wl_*`` leaves
the top logic block about 689 um north of row 0's first pin. If the array's
row inputs face their ports, its top edge and the start of the loader lie
near y = 726 um, and the 1,027 weight-load wires must run about 690 um south
outside the block within the 500 ps budget. The Design review (finding O3) took the
loader to start at the strip's north end, which holds only if the array
reaches that far north of its row 0. An array whose row pitch differs from
the ports' needs a fan-out between the strip and the array, which also
counts against the 350 ps row budget. A move of ``wl_*`` towards the tile
field changes the FIFO's read pipeline and the floorplan, and needs a
review of its own.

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
and the macros. The port budgets below are measured from the mean arrival
at the top's registers, which sign-off puts at 0.93 ns after the
``core_clk`` pin on the routed top. Sign-off holds the top's port registers
within 46.7 ps of that mean and the tile's within 7.9 ps of its own. Across both levels the port registers spread further (see `Known
weaknesses`_). While ``test_mode`` is 1 the ring node runs on ``core_clk``.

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

The TAP controller (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``) has a
4-bit instruction register (Interface specification, TAP and memory BIST).
IDCODE (0x2) reads 0x15D5_0001. Memory BIST is started by an Update-DR of
MBIST_CTRL (0x8) with the start bit and a 16-bit macro enable mask, and read
through MBIST_STATUS (0x9) once done or refused is set. A run takes 2,560
``core_clk`` cycles. BIST is refused unless the block is idle, so the chip
stops instructions and DMA and lets the FIFO drain first. When a start
request reaches the core, ``instr_ready`` and ``dma_ready`` are low for one
cycle while the start is decided, whether it is then taken or refused.

Scan uses ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and
``scan_out[31:0]``. ``test_mode`` is 1 in shift and capture and changes only
while the clocks are stopped. Shift runs at 100 MHz. ``scan_en`` reaches every
scan flop two ``core_clk`` edges after the port. For launch-on-capture the
tester holds ``scan_en`` low for exactly two slow pulses, raises it, and then
gives the launch and capture pulses 1.0 ns apart. The chain definitions give
the polarity of every flop, because ASAP7 scan flops have only an inverting
output.

Each chain ends in a lockup latch beside its ``scan_out`` pin, which is
transparent while ``core_clk`` is low, so ``scan_out`` changes about 6 ns
after a rising edge in shift. The tester strobes it from 7 ns after a rising
edge up to the next one, and changes ``scan_in`` at least 2 ns before a
rising edge. The constraints give both ports a second cycle at 1.0 ns on the
strength of these rules.

Scan chain definitions
----------------------

The chain definitions of the whole block are one text file,
``build/sds/scan_chains.txt``, which ``make scan-chains`` joins from the
segments that the layout of each level records. ``make views`` puts the
joined file and both levels' segment files in the hand-off folder
(``sds/sds_scan_chains.txt``, ``sds/sds_scan_chains_top.txt`` and
``sds_tile/sds_tile_scan_chains.txt``). Every line is a record whose
first word names it, and a line that starts with ``#`` is a comment. The
records ahead of the first chain give the shift and capture settings of
`Test access`_, and each chain follows as one ``chain`` record and its flops
and latches in shift order. An instance inside a tile is named by the tile's
instance, a slash and its name in ``sds_tile``
(``g_tile[3].u_tile/u_input.input_data[256]$_DFFE_PP_``). The top's own cells
have no prefix. Times are in ns from a rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``design``
     - NAME
     - the top module, ``sds``
   * - ``clock``
     - PORT PERIOD FALL
     - shift clock, its period and the time of its falling edge
   * - ``constant``
     - PORT VALUE
     - a port held at VALUE through shift and capture
   * - ``enable``
     - PORT VALUE STAGES
     - scan enable, its value while shifting, and the number of rising
       edges that it takes from the port to every scan flop
   * - ``scan_in_change``
     - FROM TO
     - window in which ``scan_in`` may change
   * - ``scan_out_strobe``
     - FROM TO
     - window in which ``scan_out`` is stable and strobed
   * - ``capture``
     - PERIOD PULSES LOW
     - at-speed period, number of at-speed pulses, and the number of load
       pulses at the end of a load for which the ``scan_en`` port is low
   * - ``chain``
     - INDEX SCAN_IN SCAN_OUT LENGTH OUTPUT_INVERTED
     - start of a chain, its ports, its number of flops, and 1 where
       ``scan_out`` carries the complement of ``scan_in``
   * - ``flop``
     - POSITION INSTANCE INVERTED
     - scan flop, position 1 next to ``scan_in``, and 1 where its QN carries
       the complement of the bit that entered at ``scan_in``
   * - ``lockup``
     - AFTER INSTANCE INVERTED
     - lockup latch behind flop AFTER, and 1 where its Q carries the
       complement of that bit

Chain i runs from ``scan_in[i]`` down through tiles 0 to 7, up through tiles
7 to 0 and through one top segment to ``scan_out[i]``, with a lockup latch at
the end of each of its 17 segments. The latches add no shift cycle. A bit that
the first flop takes at one shift pulse is strobed at ``scan_out`` after the
LENGTH-th pulse, counted from that one. The chains hold 2,715 to 2,724
flops.

A flop's state, the value that its D input takes at a capture pulse, is the
complement of its QN. To load state s into a flop, ``scan_in`` carries
s XOR INVERTED XOR 1 at the flop's load pulse. A captured state s leaves at
``scan_out`` as s XOR INVERTED XOR 1 XOR the chain's OUTPUT_INVERTED.

Scan enable takes STAGES rising edges to reach every flop, so that many
pulses after a change at the port still act on the earlier value. After
``scan_en`` rises, the third pulse is the first shift. In a launch-on-capture
pattern the port is low for the last LOW load pulses, which still shift, and
the launch and capture pulses follow. The first unload strobe comes before
the next slow pulse. Every pattern must load 0 into the top's last reset
pipeline stage (Specification, Scan enable and launch-on-capture).

``make chains-final`` holds the file to the final netlists of both levels
together. It traces every chain back from ``scan_out`` through the top and
the tiles, cell by cell, and compares each flop, latch and polarity with the
file. It then simulates both netlists while all 32 chains shift a flush of
zeros that carries a single one, a flush of ones that carries a single zero,
and a 0011 flush, and checks every bit at its strobe against LENGTH and
OUTPUT_INVERTED. Each chain starts its pattern 7 cycles after the one before,
so that a bit that crosses into another chain arrives at the wrong cycle.
While the clock is high, ``scan_out`` must still show the bit of the last
strobe, which checks the latch at the end of every chain.

Power
-----

The block's power pins are on M9 and are fed from bumps on a 50 um grid with
VDD and VSS alternating, one bump of each rail per 5,000 um2, over the whole
strip. The block holds its static IR drop within 2.4% of the supply at the
peak workload's own power, 2.0% in the top and 0.4% in the tiles, which is
the specification's 3% at 1.25 times that power. The drop outside the bumps is
the chip's. Each active macro is counted at 5 mW.

Measured on the routed layouts at 1.25 times the workload's power (the
sign-off power tables of the workload test), with every macro at 5 mW, the
top drops 0.808% on VDD and 1.004% on VSS and a tile 0.151% and 0.150%, so
the two levels add to 0.959% and 1.154% against 3% (``make top-ir-final`` at
commit 0c31cb9). The sign-off drop checks at the workload's own power read
0.086% in the tile and 0.582% in the top. Each bump lands on five 2 um M9 fingers at a 3 um pitch, which cover
14 um of its 16 um pad.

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

Inside the block each bank and row budget is passed to the tile with 70 ps
added, 40 ps for the band buffer and its wire and 30 ps for the offset
between the top's and the tile's mean clock arrivals. The tile is therefore
timed with 470 ps outside its bank port and 420 ps outside its row pins
(Specification, Tile port budgets). Its input hold budgets are -40 ps on
``ub_rdata`` and 0 ps on the command inputs, taken from the margins measured
on the routed top and derived again on the layouts of 8255e85, where a bank
budget of -25 ps was built and not kept (Specification, Tile port budgets).

Known weaknesses
----------------

The figures are from the routed layouts that the flow of commit ea045fa
built, release 1.2. Both levels pass their whole sign-off runs there, and
the project's flat timing across both levels passes.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Effect on integration
   * - Flat timing across both levels, port paths
     - setup +3.1 ps at SS, hold +6.3 ps at FF
     - flat timing counts the port budgets from a tile register whose late
       arrival at SS is 6.9 ps after that of the top register that the
       top's sign-off counts from; the top's ECO holds its input paths
       10 ps over its target for it, a margin fixed from one layout's
       measure, by threshold swaps and, in its last pass, larger drives
       (run record "Command starts after short MATMULs, model margins and
       the second top layout")
   * - Top's port-register skew in sign-off
     - 28.9 ps (SS), 38.6 ps (TT), 46.7 ps (FF) from the mean against
       50 ps; the latest is the scan lockup latch ``scan_lockup_top_15``
     - the latches hand scan data to ``scan_out`` only in ``shift``, at
       10 ns
   * - Tile timing model against flat timing
     - the model on which the top is built and signed off carries no
       derates on the tile's inner clock and data (the margined copies,
       16.0 to 21.2 ps at SS on ``ub_rdata``, serve only the top's own
       model); on the layouts of 8255e85 flat timing read a tile input's
       setup up to 27.7 ps (``ub_rdata``) and its hold up to 11.7 ps below
       the top's sign-off
     - the top's ECO holds its setup ends at tile input pins 30 ps over
       its target, and keeps 30 ps of hold where it takes a delay cell out
       there; elsewhere hold at tile pins has the ECO's 1.5 ps target and
       what the tiles' hold budgets leave (29.3 ps flat at the bank inputs
       on 8255e85). The margin is one figure for all tile pins, from the
       largest gap measured
   * - Size
     - 298,502 routed cells and macros (326,467 instances with taps)
       against about 224,000
     - none at the ports, more leakage than planned
   * - FIFO macros
     - the kit's ``fakeram7_256x256``, typical timing only, derated 10%,
       no layout
     - every FIFO timing figure is an estimate, and the macros are black
       boxes in the GDS, DRC and LVS
   * - Hand-off Liberty
     - exceptions with ``-to`` or ``-through`` are left out; the bank
       inputs' hold reads up to 8.6 ps at SS (4.0 ps at FF) better on the model than flat
       (every other input within 3 ps, ``make model-flat``)
     - the two-cycle paths to ``scan_out`` are modelled at one cycle; time
       the bank inputs' hold flat or keep the block's budgets there
   * - Array geometry against ``wl_*``
     - about 690 um of wire outside the block if the loader starts at
       row 0's height
     - open point for the chip (see `Array geometry`_)

The port paths into and out of the top's own registers meet their budgets
with a few ps to spare (run record "Tile budgets and ECO margins from the
measured margins").
Their windows are narrow because the clock reaches the port registers of
both levels about 0.82 ns after the root at SS, and a port budget shares no clock path with its
reference register, so the 5% derates take about 82 ps of every port
path's window.
