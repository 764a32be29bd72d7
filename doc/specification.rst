Corrientes-SDS specification
============================

Corrientes-SDS is the systolic data setup and weight-FIFO sequencer of one
matrix unit. The chip has eight matrix units, and each is a 256 x 256 systolic
array fed by one such block. The block is a strip between the unified buffer
(west) and the array (east). It reads activation vectors from eight
unified-buffer banks, converts FP8 elements to BF16 and skews the vectors so
that row r of the array receives its element r cycles after row 0. It also
keeps weight tiles in a 1 Mbit FIFO, streams them to the array's top-edge
loader and decides when each tile is swapped in.

What is seen at the ports and registers is given in the Interface
specification. This document describes how the block is built to meet it.

The RTL is frozen at commit 322575b. A later RTL change needs a reason from
a report, a review or a failing test. The outline is 120.204 x 1,503.630 um,
with each tile at 57.4% utilization after routing.

.. list-table:: Targets
   :header-rows: 1

   * - Item
     - Target
   * - Kit
     - ASAP7
   * - Core clock
     - 1.0 GHz at SS (0.63 V, 100 C), hold also at FF (0.77 V, 0 C)
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Other clocks
     - ``ring_clk`` 250 MHz, ``tck`` 50 MHz, scan shift 100 MHz
   * - Throughput
     - 256 row elements per cycle
   * - Size
     - about 224,000 instances and 16 SRAM macros as placed
   * - Tile utilization
     - 58% after routing, standard cells and taps
   * - Channels between tiles
     - at most 10 um
   * - SLVT cells
     - at most 28% of cells
   * - Static IR drop
     - 3% per rail at 1.25 times peak-workload power
   * - Routing layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 for power

Levels and names
----------------

The design has two levels. The names are fixed because the locked limits and
the sign-off configurations use them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``sds``
     - 1
     - top logic, weight FIFO with 16 macros, port buffers, clock trunk
   * - tile
     - ``sds_tile``
     - 8, ``g_tile[k].u_tile``
     - 32 rows of data setup, hardened once and placed 8 times

Tile k carries rows 32k to 32k+31 and serves bank k. Tile 0 is nearest the
corner end of the array. Macro q = 4g + m is
``u_fifo.g_group[g].g_macro[m].u_sram``, a ``weight_sram`` that wraps
``fakeram7_256x256``.

.. list-table:: Parameters of ``sds``
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Use
   * - ``INSTR_QUEUE_DEPTH``
     - 8
     - 8 to 32
     - instruction queue entries (see `Size`_)
   * - ``CMD_PIPE_STAGES``
     - 2
     - 
     - register stages from the sequencer to tile 0's ``cmd_in``
   * - ``RESET_PIPE_STAGES``
     - 2
     - 
     - register stages of the core reset from the top to the tiles

Clock gates, synchronizers, the ring clock mux and the SRAMs are instantiated
only through the wrappers ``sds_clock_gate`` (``ICGx1_ASAP7_75t_R``),
``sds_sync``, ``sds_reset_sync``, ``sds_clock_mux`` and ``weight_sram``.

Clocks and resets
-----------------

``core_clk`` (1.0 ns, 10 ns in scan shift) clocks everything but the ring
node and the TAP. ``ring_clk`` (4.0 ns) clocks the register-ring node and is
replaced by ``core_clk`` while ``test_mode`` is 1. ``tck`` (20 ns) clocks the
TAP. The three clocks are asynchronous to each other, and every transfer
between them is a four-phase request and acknowledge through 2-flop
synchronizers with the data held stable while the request is high.

``core_rst_n`` and ``ring_rst_n`` pass through a 3-flop ``sds_reset_sync`` in
their own domain for assertion as well as release. Below it every register
that has a reset uses it synchronously, because ASAP7 scan flops have no
asynchronous reset. A reset therefore takes effect on a clock edge of its
domain, and every ready output falls on that same edge. No port therefore
accepts a transfer while the logic behind it is in reset, and no neighbour
that is still running sees a ready output change part-way through a cycle. Datapath
registers (skew lines, bank data, FIFO data) have no reset. The tiles take the
core reset through ``RESET_PIPE_STAGES`` + 1 stages, 3 cycles by default.

``trst_n`` is the exception. The TAP's state machine, instruction register and
data registers are non-scan flops (``DFFASRHQNx1``) cleared asynchronously by
``trst_n`` itself, so the TAP reaches Test-Logic-Reset with ``tck`` stopped.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``core_rst_n``
     - instruction queue, decode, weight queue, sequencer, FIFO pointers (the
       FIFO is empty afterwards), DMA skid buffer, error counter and cause,
       SCRATCH, BIST controller and status, every tile's command queue and
       valid lines.
       ``wl_*`` stops, and the array's loader must be reset with the block.
     - ring node. A ring access in progress completes once with the error
       flag.
     - 64 ns with ``core_clk`` and ``ring_clk`` running
   * - ``ring_rst_n``
     - ring node buffers, packet state and handshake
     - every core register. A core access already started completes in the
       core domain and its response is lost.
     - 64 ns with ``core_clk`` and ``ring_clk`` running
   * - ``trst_n``
     - TAP state (Test-Logic-Reset), instruction register (IDCODE),
       MBIST_CTRL and the BIST start request
     - core and ring. A running BIST continues.
     - 20 ns, ``tck`` may be stopped

The 64 ns minimum (16 ``ring_clk`` periods) is set so that the interrupted
handshake between the two domains completes inside the reset. The other side
then sees the reset, and the side that was reset leaves it with both
handshake signals low. The worst chain is a ring reset that meets a register
access in the core.

.. list-table:: Worst handshake chain inside a reset
   :header-rows: 1

   * - Step
     - Core reset alone
     - Ring reset alone
   * - port to internal reset, 3 synchronizer edges and the part-period
       before the first
     - 4 core periods, 4 ns
     - 4 ring periods, 16 ns
   * - cleared request or acknowledge crosses the other side's 2-flop
       synchronizer
     - 3 ring periods, 12 ns
     - 3 core periods, 3 ns
   * - other side ends the access and drops its own signal
     - 1 ring period, 4 ns
     - 1 core period, 1 ns
   * - that signal crosses back through the reset side's synchronizer
     - 3 core periods, 3 ns
     - 3 ring periods, 12 ns
   * - total
     - 23 ns
     - 32 ns

The release also passes the synchronizer, so the internal reset lasts at least
the port's length less one period of its clock, 60 ns for a 64 ns ring reset.
This is above the 32 ns chain by 7 ``ring_clk`` periods. Both resets together
run the two chains at once and are covered by the same length. The tiles'
3-cycle reset lag falls inside the core column. ``instr_ready`` and
``dma_ready`` rise no later than 6 ``core_clk`` cycles, and ``ring_in_ready``
no later than 6 ``ring_clk`` cycles, after the reset port rises.

The 20 ns minimum of ``trst_n`` is one ``tck`` period. The asynchronous clear
needs far less, and one period lets a tester drive ``trst_n`` as a normal TAP
signal. A BIST start request cleared by ``trst_n`` falls at the core's
synchronizer, and the core drops its acknowledge in turn.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Other settings
   * - functional
     - ``func``
     - 0
     - 0 at the port
     - 1.0 ns
     -
   * - scan shift
     - ``shift``
     - 1
     - free
     - 10 ns
     - ``ring_clk`` replaced by ``core_clk``, every port at 40% of 10 ns
   * - at-speed capture
     - ``capture``
     - 1
     - 0 by case analysis on the second-stage outputs (``scan_en_q``)
     - 1.0 ns
     - ``ring_clk`` replaced by ``core_clk``
   * - memory BIST
     - ``bist``
     - 0
     - 0 at the port
     - 1.0 ns
     - case analysis ``bist_select_q`` = 1, BIST owns the macro ports

Every mode's SDC defines all three clocks. The tile has ``func``, ``shift``
and ``capture`` only, since it contains no macro and no logic that changes
with ``test_mode``. ``test_mode`` changes only while the clocks are stopped,
which is why the ring clock mux needs no glitch-free switch.

Units
-----

Instruction queue and decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds ``INSTR_QUEUE_DEPTH`` instructions (8). An entry keeps the 46
bits that decode uses (opcode and bits 45:4), not the whole 128. Decode takes
one instruction a cycle at most, in order. A ``MATMUL`` goes to the command
issue stage and a ``WEIGHT_LOAD`` goes to the sequencer's two-entry weight
queue, so a held weight load never holds a ``MATMUL`` behind it. The issue
stage holds two ``MATMUL`` commands. It and the weight queue each take an
entry in the cycle in which the sequencer takes one from them, so commands of
one vector can start in consecutive cycles. A ``WEIGHT_LOAD`` at which decode
waits stays in the instruction queue and counts against its depth. Illegal instructions are dropped and counted
(Interface specification, Instructions).

A weight load is unclaimed from its decode until a swap ``MATMUL`` claims it.
At most three loads can be unclaimed: two in the weight queue and one in the
array's shadow registers. A fourth ``WEIGHT_LOAD`` is dropped with cause 6
rather than waited on. Without this rule decode would wait at it with the
weight queue full, and the swap ``MATMUL`` that frees the queue would be stuck
behind it. With the rule, whenever decode waits at a ``WEIGHT_LOAD`` the tile
in the shadow registers is already claimed, so its swap runs and the queue
drains.

Sequencer and swap timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the FIFO's write and read pointers, starts weight loads
and times swaps. A weight load starts only when its whole tile is in the FIFO,
when no earlier tile waits in the shadow registers, and when its first beat
will be on ``wl_*`` at least ``WL_GUARD`` = 256 cycles after the previous swap
was on ``row_swap[0]`` (Interface specification, Weight loads).

The guard depends on the loader property, which is part of the array's
interface. A beat on ``wl_*`` in cycle t is placed in row r's shadow registers
no earlier than t + r and no later than t + r + ``LOADER_LATENCY`` (2). A swap
that is on ``row_swap[0]`` in cycle s passes row r, column c in cycle
s + r + c, and has left row r by s + r + 255. A beat sent at t >= s + 256
reaches row r no earlier than s + 256 + r, after the swap has passed every
column of that row. The guard therefore equals the array's width, and no
smaller value is safe.

The first vector of a swap ``MATMUL`` is on ``row_swap[0]`` no earlier than
T + 1 + ``LOADER_LATENCY``, where T is the cycle of the claimed tile's
``wl_last``. The last beat then reaches row r by T + r + 2, one cycle before
the swap. The sequencer computes T from the start of the load (the tile's
length and the 3-cycle read pipeline are fixed), and releases the swap command
a fixed number of cycles ahead, set by ``CMD_PIPE_STAGES`` and tile 0's
32-cycle start delay. A swap therefore issues before ``wl_last``, and no row
goes idle when the tile is loaded in time. Other ``MATMUL`` commands are never
held by the weight queue.

Commands start in order, one at a time in tile 0, and at most 8 in any 32
consecutive cycles. A command waits 32 cycles in each tile's queue, so 8 is
the most that can be waiting in a tile, and the queue has 8 entries.

Weight FIFO
~~~~~~~~~~~

The FIFO holds 1,024 lines of 1,024 bits in sixteen ``fakeram7_256x256``
macros in four groups of four. Line L is word L div 4 of group L mod 4, so
consecutive lines fall in consecutive groups (Interface specification, Weight
FIFO). It holds two FP8 tiles or one BF16 tile. One group is read a cycle, and
a read takes priority over a DMA half line to the same group, which waits one
cycle. ``dma_ready`` comes from a register, and a two-entry skid buffer takes
the beat that arrives in the cycle it falls. In front of the macro pins a mux
selected by ``bist_select_q`` gives the ports to BIST, and the macro read data
goes to both. The macro's ``rd_out`` is valid only in the cycle after a read.

Weight-load output
~~~~~~~~~~~~~~~~~~

The read cycle contains the macro access, the four-way group select and the
wire across the macro stack, and ends in a register at the corner end. A
second register drives ``wl_*``, so a line is on the bus 3 cycles after its
read is issued.

Register-ring node
~~~~~~~~~~~~~~~~~~

The node takes 32-bit flits with valid, ready and a head flag on
``ring_clk``. It serves one access at a time and crosses each register access
to ``core_clk`` by the four-phase handshake. A data flit without a header is
dropped, so a node that leaves reset in mid-packet resynchronizes on the next
header. Packet format, registers and back-pressure are in the Interface
specification, Register ring.

BIST controller
~~~~~~~~~~~~~~~

BIST runs March C− on every enabled macro in parallel, one operation a cycle
at 1.0 GHz. Each word takes 10 operations, so a run is 10 x 256 = 2,560
cycles. Each macro has its own compare, and bit q of the 16-bit fail mask
names macro q. BIST starts only when the block is idle, and is otherwise
refused with a status bit. While BIST owns the macros ``instr_ready`` and
``dma_ready`` are low, and the FIFO is empty afterwards. After a core reset a
start request that is still high is acknowledged without a run and reported
as refused, which ends the handshake that the reset interrupted.

A start is decided in two cycles. When the synchronized request is seen the
controller enters a claim cycle, in which ``instr_ready`` and ``dma_ready``
are low, and in the next cycle it judges idle from internal state alone and
starts or refuses (Interface specification, TAP and memory BIST). Judging idle
in the request cycle itself would let a transfer accepted at that edge reach
the start decision. That path ran from ``dma_valid`` through about ten gates
to the BIST state registers and missed timing at the first top placement.

TAP
~~~

The TAP controller has a 4-bit instruction register and the instructions
``BYPASS``, ``IDCODE``, ``MBIST_CTRL`` and ``MBIST_STATUS`` (Interface
specification, TAP and memory BIST). An Update-DR of MBIST_CTRL with the
start bit set raises one request to ``core_clk``. The core samples the mask
as held data once it sees the synchronized request, and the TAP clears its
start bit on the acknowledge, so a later core reset cannot start BIST again.

Reset, scan enable and ring clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top contains both reset synchronizers, the reset pipeline to the tiles,
the first scan-enable stage with its fan-out to the tiles, the top's own
second scan-enable stage, the ring clock mux and the top's lockup latches.

Setup tile
~~~~~~~~~~

A command from the tile above (from the top for tile 0) waits in an 8-entry
queue and starts exactly 32 cycles after it arrived. The tile then requests
bank words, one a cycle for BF16 and one every other cycle for FP8, since a
512-bit word holds two FP8 vectors, and forwards the command to the tile
below with rows remaining reduced by 32. Bank data returns two cycles after the
request and is registered at the west edge. 32 lanes convert E4M3 and E5M2
exactly to BF16, and rows at or past the active row count carry zero with
valid set. The result is registered.

The skew delays row j by j cycles in a 16-bit shift register ending in the
row's output register. That is 16 x (0 + 1 + ... + 31) = 7,936 flops, most
of the tile's area. ``row_valid`` and ``row_swap`` each come from one 31-stage
tapped delay line. Clock gates stop the skew lines once no valid vector is
inside them. Data reaching the bank port in cycle t leaves on row 0 in cycle
t + 3 (t + 4 for the second vector of an FP8 word), within the specification's
4 cycles plus skew.

Throughput
----------

Rows are at full rate (256 row elements a cycle) whenever the command starts
allow it and weight tiles arrive in time.

A ``MATMUL`` of n vectors occupies tile 0 for n cycles in every format. With
at most 8 starts in 32 cycles, rows are busy for min(1, 8n / 32) of the
cycles when such commands run back to back.

.. list-table::
   :header-rows: 1

   * - Vectors per ``MATMUL``
     - Row elements per cycle
   * - 1
     - 64
   * - 2
     - 128
   * - 3
     - 192
   * - 4 or more
     - 256

Shorter commands are correct and slower.

Weight tiles are limited by the DMA's 512 bits a cycle. An FP8 tile is 512
lines of 1,024 bits, or 1,024 half lines, and a BF16 tile 2,048 half lines.
A half line waits when its group is being read. Reads move on one group a
cycle and writes one group every two half lines, so with reads in every cycle
a write meets the read about once in seven cycles. The bound is taken as one
stall for every four half lines, which covers any read pattern. An FP8
tile thus needs at most 1,024 x 5/4 = 1,280 cycles of DMA and a BF16 tile
2,048 x 5/4 = 2,560. At full rate a tile that serves n vectors is in use for
n cycles, so every row stays busy only if each FP8 tile serves at least 1,280
vectors and each BF16 tile at least 2,560.

The sequencer's own limit is lower. With the guard, a 512-beat load and the
swap rule, two swaps are at least 256 + 511 + 3 = 770 cycles apart for FP8
and 256 + 1,023 + 3 = 1,282 for BF16. A BF16 tile fills the FIFO, so the next
BF16 tile can be written only into lines that the current load has read. The
DMA must then stream from the start of that load to hold the 2,560-cycle
bound.

Test
----

Scan chains
~~~~~~~~~~~

There are 32 chains. Chain i runs from ``scan_in[i]`` straight into tile 0,
down through tiles 0 to 7 (``scan_down_*``), back up through tiles 7 to 0
(``scan_up_*``) and through one top segment from tile 0's ``scan_up_out[i]``
to ``scan_out[i]``. A top-level wire joins tile 7's ``scan_down_out[i]`` to
its ``scan_up_in[i]``. Every tile therefore contains 64 segments, and each
chain has 17: 16 in the tiles and 1 in the top. ``scan_in`` reaches tile 0 as
the RTL connects it, so the equivalence proofs compare tile 0's scan inputs
unchanged.

Every segment ends in a lockup latch (``DLLx1``, transparent while
``core_clk`` is low), so each crossing between instances passes through one.
That is 64 latches in each tile and 32 in the top. A latch holds the data for
the low half of the clock, which gives a crossing half a period of hold margin
against skew between instances, 5 ns in shift.

Chains are stitched by placement after the first global placement, so each
segment links flops that lie near each other. The 64 segments of a tile
are equal within one flop, and the top segments make up the rest, so the
chains' lengths agree within 1%. At placement a tile holds 10,241 scan flops
in segments of 160 (one of 161) and the top's segments take the rest, so a
chain holds about 2,720 flops, which is a 27.2 us load at 100 MHz. A top
segment neither starts nor ends on a ring-node flop, which runs on
``ring_clk`` outside test mode. The TAP, the reset synchronizers, the scan-enable
stages and the BIST request synchronizer are not scanned. The first stage of
that synchronizer takes the TAP's request on ``tck``, which stays
asynchronous in test mode. ASAP7 scan flops have only an inverting output,
so the chain definitions give each flop's polarity.

``scan_in`` and ``scan_out`` are driven and strobed only while shifting at
10 ns, so in ``func``, ``capture`` and ``bist`` their port paths get a second
cycle for setup, with hold at the launch edge. The launch-on-capture
testbench asserts both rules: ``scan_in`` never changes within two fast
periods before a rising edge, and ``scan_out`` is sampled no sooner than two
fast periods after one.

Scan enable and launch-on-capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan enable is pipelined. The top registers ``scan_en`` once and fans it out
to every tile, which registers it again at its north edge (``scan_en_q``). The
top's own flops use an equal second stage, so every scan flop sees
``scan_en`` two ``core_clk`` edges after the port. Clock gates take their test
enable from the second stage.

At-speed capture is launch-on-capture with two ``core_clk`` pulses at
1.0 ns. The tester holds the ``scan_en`` port low for exactly two slow pulses,
during which the 0 passes both stages while the flops still shift, and raises
it before the two at-speed pulses. At the launch edge the first stage takes
the 1, and at the capture edge every tile's second stage must take it,
1.0 ns later and up to 1.3 mm away.
Otherwise the first unload pulse captures again in that tile and the response
is lost. ``capture`` therefore holds scan enable at 0 on the second-stage
outputs, not at the port, and the path from the first stage to every
``scan_en_q`` is timed at 1.0 ns (see `Timing budgets at SS`_). The path is
routed as a buffered tree down the strip centre.

The top's reset pipeline stages (``rst_pipe_q``) are scan flops, while each
tile's own reset stage (``rst_q``) is not. At the launch edge every tile's
``rst_q`` therefore takes the bit that was shifted into the last top stage, so
a pattern must load 0 into ``rst_pipe_q[1]``, or the tiles' control
registers are reset during the capture. The launch-on-capture simulation
loads its pattern so. Keeping the reset pipeline out of the chains would
remove this rule from pattern generation, and is left for the next change of
the scan configuration.

Memory BIST
~~~~~~~~~~~

March C− (⇑w0, ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇑r0) runs on every
macro at 1.0 GHz, started and read through the TAP. The final-netlist BIST
simulation runs once without a fault, when every macro must pass, and once for
each of the 16 macros with one bit of that macro stuck in the project's macro
model, when the fail mask must name that macro alone. The same testbench reads
the TAP's IDCODE and checks BYPASS.

Floorplan
---------

The die is a strip of 120.204 by 1,503.630 um (12.5:1) between the unified
buffer on the west and the array on the east. From north to south it holds
the top logic block, the macro field and tiles 0 to 7. The FIFO and the top
logic are at the north end, which is the array's corner end, and ``wl_*``
leaves the east edge of the top logic block. Where the array's top edge and
its loader lie against the strip is still open (Integration notes, Array
geometry).

Block origins are on a grid of 0.192 um in y and 0.048 um in x, so that the
tiles' M4 and M6 pins and the macros' M4 pins fall on the top's own tracks.
Heights below are measured from the south edge.

.. list-table:: Strip, north to south
   :header-rows: 1

   * - Region
     - y (um)
     - Height (um)
     - Derivation
   * - margin
     - 1,502.550 to 1,503.630
     - 1.080
     - core margin, with the die height rounded up to whole rows of 0.27 um
   * - top logic block
     - 1,412.528 to 1,502.550
     - 90.022
     - 90 um, estimate, with the rounding of the row above
   * - gap
     - 1,410.528 to 1,412.528
     - 2.000
     -
   * - macro field
     - 736.512 to 1,410.528
     - 674.016
     - 8 macro rows of 84 um, 0.288 um apart
   * - gap
     - 726.468 to 736.512
     - 10.044
     - 10 um, rounded up to the 0.192 um grid
   * - tile field
     - 5.184 to 726.468
     - 721.284
     - 8 x 81.54 + 7 x 9.852
   * - margin
     - 0 to 5.184
     - 5.184
     - 5 um on the 0.192 um grid, for the wires that turn each chain back
       at tile 7

The width is the tile's 110.16 um plus two 5 um bands, 120.16 um, rounded up
to 2,226 sites of 0.054 um. The tiles stand at x = 4.992 um, half the
remainder rounded down to the 0.048 um grid, so the west band is 4.992 um and
the east band 5.052 um. The tile pitch is 81.54 + 10 = 91.54 um rounded down
to the 0.192 um grid, 91.392 um, which leaves channels of 9.852 um, within the
specification's 10 um.

.. list-table:: Tile positions (x = 4.992 um, orientation R0)
   :header-rows: 1

   * - Tile
     - y (um)
     - Rows
   * - 0
     - 644.928 to 726.468
     - 0 to 31
   * - 1
     - 553.536 to 635.076
     - 32 to 63
   * - 2
     - 462.144 to 543.684
     - 64 to 95
   * - 3
     - 370.752 to 452.292
     - 96 to 127
   * - 4
     - 279.360 to 360.900
     - 128 to 159
   * - 5
     - 187.968 to 269.508
     - 160 to 191
   * - 6
     - 96.576 to 178.116
     - 192 to 223
   * - 7
     - 5.184 to 86.724
     - 224 to 255

The first estimate of 120 by 1,420 um assumed a tile 71 um tall. The tile's
height as routed is 81.54 um, which adds 8 x 10.54 = 84 um to the strip.

Tile size
~~~~~~~~~

The tile is 110.16 by 81.54 um. Its width is the strip less the two bands,
about 110 um. The core is 2,000 sites of 0.054 um (108.0 um) inside a
1.08 um ring that keeps cells clear of the edge pins, so the die is
108.0 + 2 x 1.08 = 110.16 um wide. The height follows from the cell area at
the specification's 58% after routing.

.. list-table:: Tile area
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells (23,268)
     - 3,768.6
   * - scan swap, 10,241 x (0.3645 - 0.2916) for ``SDFHx1`` in place of
       ``DFFHQNx1``
     - +746.6
   * - 64 lockup latches (``DLLx1``)
     - +14.0
   * - port buffers, scan-enable tree and timing repair
     - +152
   * - 1,180 taps and end caps
     - +34.4
   * - placed, 55.0% of the 8,573.0 um2 core
     - 4,715.4
   * - reserve for the clock tree, hold buffers and repair, 2.7% of the core
     - +231
   * - placed with the reserve, 57.7% of the core
     - about 4,947
   * - routed, 57.4% of the core
     - 4,921.6

The tile was first sized at 300 rows of 0.27 um with a reserve of 4 points,
and it routed at 56.6% because routing added only 2.7 points to its 53.9% at
placement. With 294 rows the tile routes at 57.4%, within 1 point of the
specification's 58%. A tile of
292 rows reached 58.0% but left five router violations at the top, where
tile 4's south pins meet the top's M5 grid. The flow's placement check now
reserves 2.7 points, the growth from placement to routing measured at 300
rows (2.4 at 294).

The core is 294 x 0.27 = 79.38 um tall, and with the ring the die is
79.38 + 2 x 1.08 = 81.54 um tall. The core is then 108.0 x 79.38 =
8,573.0 um2. The earlier estimate of 110 by 71 um left out the scan swap,
the port buffers and the taps. The skew flops toggle every cycle in these
8,982 um2, and clock load, hold on the shift registers and IR drop all meet
there.

Macro field
~~~~~~~~~~~

``fakeram7_256x256`` is 33.25 by 84 um with its signal pins on one long edge.
Two columns of eight are placed with the 84 um side along the strip. The west
column (x = 1.080 um) is mirrored so that both pin edges face a centre channel
of 120.204 - 2 x 33.25 - 2 x 1.08 = 51.544 um, which holds the group select,
the read and write pipelines, the hold buffers at the macro inputs and the
clock trunk buffers. The east column stands at x = 85.874 um. Macro row r
(r = 0 to 7, row 0 to the north) is at y = 736.512 + 84.288(7 - r) um, and group
g takes rows 2g and 2g+1, so group 0 is nearest the top logic. Macros m = 0
and 2 of each group are in the west column and m = 1 and 3 in the east
column, which keeps bits 255:0 of every DMA half line west of the channel and
bits 511:256 east of it.

Bands and pins
~~~~~~~~~~~~~~

The bands on the west and east edges hold the top's buffers for the bank and
row ports, 527 + 576 per tile and 8,824 in all. Each bank and row port is
placed on the die edge level with the tile pin that it joins, on that pin's
layer, so the rows stay in order and each bank sits opposite its tile. The
bands are kept until a sign-off run shows whether a tile pin at the die edge
can serve as its port's buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Fit
   * - ``ub_*`` of bank k
     - west, opposite tile k
     - 527
     - 51 um of the tile core's 79.4 um at two M4 tracks (96 nm) a pin
   * - ``row_*`` of rows 32k to 32k+31
     - east, opposite tile k, row order, row 0 north
     - 576
     - 55 um of 79.4 um at two M4 tracks a pin
   * - ``wl_*``
     - east edge of the top logic block, towards the loader
     - 1,027
     - 98.6 um on M4 alone exceeds the 86 um of edge, so the pins alternate
       between M4 and M6 in bit order from the north, 514 and 513
   * - all others
     - north
     - 793
     - 76 um of the 116 um edge at two M5 tracks a pin

The tile's own pins follow the same sides. The bank port is on the west edge
(``ub_req``, ``ub_addr``, then ``ub_rdata``, from the north). The rows are on
the east edge, each row's ``row_data`` bits from the least significant,
then its ``row_valid`` and ``row_swap``, row 0 to the north. Command input,
clock, reset and scan enable are on the north edge, command output on the
south edge, and the scan segments pass through north and south.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - tile
     - M1 to M6
     - M5 straps at 1.8 um pitch, M6 straps at 2.7 um pitch with the pins
   * - top
     - M1 to M7
     - M7, M8 and M9 mesh, M5 straps over the macros

The core grid's M7 straps run on over the tiles and drop onto the tiles' M6
pin straps, with the gaps between straps free for the clock trunk, scan
enable, reset and the other nets that cross the tile field.

Clocking
--------

The ``core_clk`` root is at the north end. A designed trunk runs south along
the strip centre on M7, with its buffers in the centre channel of the macro
field and in the channels between tiles. It branches as a binary tree whose
eight leaves are the tile clock pins, with the first split in the channel
between tiles 3 and 4, so every tile sees the same trunk delay. Each tile has its own
tree from its clock pin, identical in all eight copies.

The branch that feeds the top's registers and the macros is a mirror image
of the tile tree about the trunk stage where the trunk leaves the macro
field: the trunk stage below that point, the split, the quarter and pair
buffers and a leaf at the reflection of each tile's leaf, with the same
cells and the same M7 lengths. The macro field and the top logic block are
cut into seven slots that mirror tiles 1 to 7, and each slot has its own
leaf and tree, of a tile's size. A clock gate whose registers lie in several
slots is copied into each. The trunk's 150 to 210 ps of wire delay is the
same at SS and FF while the buffers' delay about halves, so a branch matched
by buffers alone at SS would arrive 70 to 100 ps early at FF. A copied path
scales with the corner as the tiles' paths do.

The mirror's wires run among the buses of the centre channel and the top
logic, where sign-off extracts them with up to twice the capacitance of the
same wires over the tiles. The mirror therefore takes its clock from the
trunk buffer beside its first stage, one stage above the reflection point,
and the stage saved is given back per slot on sign-off's parasitics: the
sign-off view ECO adds whole BUFx4 stages ahead of a slot's leaf until the
slot's mean register arrival is nearest the tiles' at the worse of SS and
FF.

A lockup latch opens on the falling edge, and the trunk and trees pass the
falling edge about 55 to 63 ps more slowly than the rising one at SS, so a
latch hung beside its slot's flops opens that much after them. Each group
of the top's lockup latches therefore has a leaf of its own, one to three
levels higher in its slot's tree, above the clock gate of the chain's last
flop where there is one, chosen on placement estimates so that the latches
open on their slot's rising mean at SS and FF together. The latency target
counts a latch at its opening edge. Three BIST result registers have a
clock stage of their own for useful skew (the ECO's fourth pass).

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile clock pins (ps)
     - Tile inner latency (ps)
     - Tiles' port registers (ps)
     - Top's port registers (ps)
     - Worst port register from the mean, flat (ps)
   * - SS
     - 668.4 to 681.3
     - 145.5
     - 813.9 to 826.8
     - 795.3 to 837.1 (mean 817.7)
     - 28.1
   * - FF
     - 494.3 to 506.3
     - 90.3
     - 584.7 to 596.6
     - 576.4 to 625.1 (mean 590.0)
     - 16.0

The figures are from the routed top built by the flow of commit 8255e85 on
sign-off's parasitics, mode ``func``, one corner a session, with each
tile's port registers at its pin arrival plus the inner latency of its
timing model and each pin taken midway between its early and late arrival,
a lockup latch at its opening edge (run record "Lockup latches on the port
registers' time, flat port budgets"). The layouts of 11ba115 have the same
clock cells and clock wires: their ECO passes ran again from the same fill
stage, placed the same clock stages and differ from those of 8255e85 in
data cells only. The top's port registers are those
that its ports reach, scan outputs included (2,468, the count of
sign-off's port-skew check in ``func``). The last column is flat timing's
reading of both levels, which leaves the scan ports and so the lockup
latches out. Sign-off's own check puts the top's port registers at most
22.2 ps (SS), 29.6 ps (TT) and 38.0 ps (FF) from their mean over the four
modes, against 50 ps, the latest being lockup latches at TT and FF. The router's extraction reads the trunk up to 40 ps
faster than sign-off's, which is why the routed top of 22194fb had its tile
pins at 615 to 626 ps at SS.

Every register on a port path, in the top and in all eight tiles, must be
clocked within 30 ps of the mean arrival at SS and at FF. The sign-off command
counts one level's registers only, so the project's flat timing script
measures this across both levels after clock tree synthesis and at sign-off.

``ring_clk`` and ``tck`` enter at the north edge and serve small domains in
the top logic, each with its own tree.

Power grid
----------

Bumps are on a 50 um grid with VDD and VSS alternating, so each rail has one
bump per 5,000 um2. Each bump lands on five M9 fingers, 2 um wide (the kit's
largest M9 width) at a 3 um pitch, which cover 14 um of the 16 um pad and run
46 um along the strip. The M8 straps of the core grid cross the fingers every
6 um and join them. M9, M8 and M7 form the top mesh, which drops to the
tiles' M6 straps and to M5 straps over the macros. Every rail is fed only
from the bumps, at nine points a bump on the outer and middle fingers.

The specification's limit of 3% at 1.25 times peak-workload power is
3 / 1.25 = 2.4% at the workload's own power, which is what the power analysis
uses. The drops of the two levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (typical corner)
   * - top, bump to tile pins
     - 2.0%
     - 14 mV
   * - tile, M6 pins to cell rails
     - 0.4%
     - 2.8 mV
   * - total
     - 2.4%
     - 16.8 mV

The top's share was planned for tiles at 1.5 to 1.9 W/mm2. The tile's own
estimate is higher, about 42 mW a tile at TT with an input activity of 0.2
after a trial clock tree, or 4.6 W/mm2 over the 9,161 um2 of the 300-row tile. At that density the
5,000 um2 served by one VDD bump draws about 23 mW, or 33 mA at 0.7 V, so for
14 mV the mesh from a bump to the farthest point it serves must be at most
about 0.4 ohm effective. The top grid has five M9 fingers of 2 by 46 um under
each bump, M8 straps 2.0 um wide at a 6.0 um pitch over the whole die, and M7
straps 0.544 um wide at a 1.28 um pitch over the tiles and a 5.12 um pitch
elsewhere.

Both shares have been checked by static estimates only, before placement of
the top's cells and without the workload's activity, so the figures below
are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Estimated worst drop at 4.6 W/mm2 in the tiles
   * - top
     - 2.0%
     - 0.87% (1.09% at 1.25 times the power)
   * - tile
     - 0.4%
     - 0.17%

The tile first had straps at pitches like the kit's stock grid (5.4 um on M5
and M6), which gave 1.18% in the same estimate, three times its share. The
straps now in the tile (1.8 um on M5, 2.7 um on M6) bring it to 0.17%. The top's estimate and
its assumptions are in the run record "IR drop estimate of the top power
grid".

The peak workload has one read group (four macros) and one write pair active.
The power analysis counts every macro at 5 mW on top of its Liberty power,
which bounds any set of active macros.

Timing budgets at SS
--------------------

Each path has 1,000 - 30 = 970 ps after the setup uncertainty. Component
figures are estimates at SS: a flop's clock-to-output about 90 ps and setup
about 40 ps (``SDFHx1`` at moderate load), a port or tile buffer about 30 ps,
repeated wire on M5 to M7 about 0.4 ps per um, and 5% on-chip variation on
cells and wire. Figures that rest on the macro's typical-only timing carry the
specification's 10% derate and are estimates until routed.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation (ps)
     - Total of 970
   * - FIFO read to corner register
     - macro clock to output 218 + 10% = 240, group select 50, 700 um of
       wire 280, setup 40, variation 30
     - about 640
   * - bank data in
     - 400 outside, band buffer 30, tile input buffer 30, setup 40
     - about 500
   * - rows out
     - clock to output 90, tile buffer 30, band buffer 30, 350 outside
     - about 500
   * - ``wl_*`` out
     - clock to output 90, buffer and wire to the east edge 40, 500 outside
     - about 630
   * - command, top to tile 0
     - 740 um in three segments (``CMD_PIPE_STAGES`` = 2), each clock to
       output 90, 250 um of wire 100, setup 40
     - about 230 a stage
   * - scan enable, first stage to farthest ``scan_en_q`` in ``capture``
     - clock to output 90, 1,300 um of buffered wire 520, setup 40,
       variation 30
     - about 680
   * - scan crossing between instances in ``shift`` (hold)
     - half of the 10 ns period at each lockup latch
     - 5 ns of hold margin

The command path keeps one register stage for at most 400 um of wire. The
FIFO read and the scan-enable path are the long ones, and the first routed run
replaces these estimates.

At placement, with ideal clocks at SS, 5% on-chip variation and 30 ps of
uncertainty, the tile has +67.6 ps of setup slack in ``func`` and
``capture`` (on the scan output ports), +4,567.6 ps in ``shift`` and +14.0 ps
of hold slack. The top has no negative setup slack in any mode, and its least
hold slack is +15.3 ps. Neither level has a clock tree or routing yet.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed on its own against the delays below, measured at its ports
from the tile's mean clock arrival. Each budget gives the tile's part of a
top-level path to the world outside the tile. The 30 ps offset in several
derivations allows for the top's and a tile's mean arrivals to differ by as
much as the 30 ps that a port register may lie from the mean (see
`Clocking`_). The inside of a tile keeps 970 ps less the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (ps)
     - Output (ps)
     - Derivation
   * - ``ub_rdata``, and ``ub_req``, ``ub_addr``
     - 470
     - 470
     - 400 outside the block, 40 for the band buffer and its wire, 30 offset
   * - ``row_data``, ``row_valid``, ``row_swap``
     -
     - 420
     - 350 outside the block, 40 for the band buffer and its wire, 30 offset
   * - ``cmd_in_*``, ``cmd_out_*``
     - 525
     - 525
     - tile to tile, below
   * - ``rst_in``, ``scan_en_in``
     - 700
     -
     - the top's last stages drive them over up to 1.3 mm, and the tile
       keeps 270 ps
   * - ``scan_down_in``, ``scan_up_in``, and ``scan_down_out``,
       ``scan_up_out``
     - 750
     - 300
     - tile to tile through a lockup latch, below

A command leaves a register in tile k and is taken by a register in tile
k+1. With 970 - 525 = 445 ps inside each tile, 10 ps of wire across the
channel and 30 ps of offset at each tile, the path needs
(970 - out) + (970 - in) + 10 + 60 <= 970, so the two budgets must add to at
least 1,040 ps. They add to 1,050.

The minimum input delays of the bank inputs (``ub_rdata``) are -40 ps and
of the command inputs (``cmd_in_*``) 0 ps. The top times a path from an input
port into a tile from the port's budget, whose reference register is clocked
early while the tile is clocked late, and sign-off's 5% derates credit no
common path at a tile's edge. With the top's tree reaching the tile pins
about 0.5 ns after the root at FF, that costs about 0.1 x 0.54 ns = 54 ps of
hold, with the 8 ps uncertainty on top. The port buffer and its wire pay
part of it. The budgets were first set to -100 ps and -50 ps, and the routed
top of the second pass then held the bank inputs 75.0 ps above their checks
at FF (worst of 4,096 tile pins) and the command inputs 104.8 ps (worst of
344). The padding that the tile added for those budgets cost the bank inputs
12 ps of setup at SS in the top. The budgets were therefore raised by 60 ps
and 50 ps, which leaves about 15 ps and 55 ps at the top for the difference
between the tile's timing views and flat timing. Scan inputs come from a
lockup latch, and the reset and scan-enable stage inputs have a long budget
that 100 ps of hold at FF would take three times over at SS, so these keep
0 and the top repairs their few nets.

The tile's timing views carry no derates on its inner clock and data, so a
setup or hold check at a tile pin reads better on the model than flat, by
5% of the inner clock and data paths. Read pin by pin on the routed layouts
of the flow of 8255e85, flat timing had each tile input's setup at most
27.7 ps (``ub_rdata``), 21.6 ps (``scan_down_in``) and 15.2 ps
(``cmd_in_data``) below the top's sign-off, and its hold at most 11.7 ps
below. The top's sign-off view ECO therefore holds setup ends at tile input
pins 30 ps over its target and keeps 30 ps of hold where it takes a delay
cell out before a tile pin. On those layouts the tile inputs had at least
43.8 ps of setup at SS and 29.3 ps of hold at FF flat (bank inputs), and
106.9 ps and 39.4 ps (command inputs).

The input hold budgets were derived again from these margins, less a guard
of 15 ps for the change from one layout to the next: -25 ps on the bank
inputs. That budget was built and took 461 delay cells out of each tile,
but the top's repair, which reads hold at the tile pins on its own timing,
then put slower delay cells before the tile pins, and the ECO did not
finish taking the surplus out (run record "Tile budgets and ECO margins
from the measured margins"). The budgets therefore stay at -40 ps and 0 ps.
The command inputs' 0 ps pairs with the command outputs' 0 ps across the
channel. The setup budgets stay too: the top met them with 43.8 ps (bank)
and 85.3 ps (command) to spare flat, and the tile met them at its own
sign-off.

The top's port budgets count from the register nearest the mean clock
arrival. The top's sign-off finds it among the top's registers and flat
timing among those of both levels, whose mean the tiles' registers set. The
top's registers come about 5.5 ps (SS) and 3.8 ps (FF) before the tiles' on
average, so flat timing's reference arrives late 7.1 ps after the top's at
SS and every input port has that much less setup flat. The top's ECO holds
setup ends of paths from input ports 10 ps over its target for this; a
latency stage (15 to 30 ps) is too coarse to move the top's mean by a few
ps.

A scan segment leaves its tile through a lockup latch that opens on the
falling edge, 500 ps into the cycle. The output side keeps
970 - 300 - 500 = 170 ps for the latch and the output buffer, and the input
side 970 - 750 = 220 ps to the first scan flop. The budgets again add to
1,050 ps. In ``shift`` the period is 10 ns and these paths have ample slack.

Size
----

The tables count instances by origin, taken from the routed netlists and
DEFs by ``scripts/placed_breakdown.tcl``, at the layouts of the flow of commit 6e4de2d (run record "Command starts after short MATMULs, model margins and the second top layout"), whose tile is that of release 1.1. Nothing is padded and no function is cut
to meet the specification's size. ``INSTR_QUEUE_DEPTH`` is 8, the least of
its range. Each queue entry holds 46 bits and costs about 160 synthesized
cells, so every larger depth moves the total further from 224,000.

.. list-table:: Instances by origin
   :header-rows: 1

   * - Origin
     - Tile, placed
     - Tile, routed
     - Top, placed
     - Top, routed
   * - synthesized logic, registers swapped for scan flops
     - 23,116
     - 23,115
     - 16,935
     - 16,955
   * - lockup latches
     - 64
     - 64
     - 32
     - 32
   * - port buffers
     - 1,319
     - 1,319
     - 10,420
     - 10,420
   * - scan-enable buffers
     - 1
     - 1
     - 1
     - 1
   * - setup, slew and load repair
     - 751
     - 756
     - 28,553
     - 31,305
   * - clock tree
     - 0
     - 263
     - 0
     - 435
   * - hold repair
     - 0
     - 2,072
     - 0
     - 18,618
   * - cells
     - 25,251
     - 27,590
     - 55,941
     - 77,766
   * - macros
     -
     -
     - 16
     - 16
   * - taps and end caps
     - 1,180
     - 1,180
     - 18,525
     - 18,525

Synthesis gives the tile 23,268 cells (10,243 registers, 1 clock gate) and
the top 16,930 (5,115 registers, 19 clock gates). Of the tile's registers the
skew holds 8,514 (7,936 delay stages, 512 row output registers and 66 in the
valid and swap lines), and the conversion, input register, command queue and
bank reader hold 1,720.

The routed block holds 8 x 27,590 + 77,766 + 16 = 298,502 cells and macros,
or 326,467 instances with the 27,965 taps, in place of the first plan's
240,000 placed. It is 33% over the specification's estimate of about 224,000
(46% with taps). The excess is
in three places:

- The top's wires. The strip is 1.5 mm long, and the bank, row, FIFO and
  ``wl_*`` buses cross it, so the top holds 10,420 port buffers (every bank
  and row bit has a buffer in the band level with its tile pin) and 31,305
  repeaters and sized buffers, against the plan's 10,600 port buffers and
  repeaters together.
- Hold repair, 16,576 delay cells in the tiles and 18,618 in the top (16,121
  on the top of release 1.1, 17,602 on the layouts of the flow of 84009f3).
  Sign-off
  credits no common clock path at a tile's edge or at a port budget's
  reference register, and the tree reaches the registers 0.54 ns after the
  root at FF, so every path from an input port or across a tile edge loses
  about 10% of that, 54 ps, plus the 8 ps uncertainty. In the closure pass's top, 2,267 of
  the delay cells pad the DMA inputs into the skid registers and 2,200 the
  tiles' row outputs on their way to the row ports. In each tile most of the
  2,072 pad the bank inputs and the short shift paths between skew flops. The
  closure pass raised the tile's input hold budgets from the measured margins
  (see `Tile port budgets`_), which took 870 delay cells out of each tile.
  The top's count moves by some thousands from one routed layout to the
  next (7,623 on the tile of 300 rows, 10,815 before the top's clock
  branch was rebuilt on the tiles' time, 17,602 on that branch before the
  lockup latches had leaves of their own, which moved the top's registers
  about 80 ps earlier at SS against the tiles). Where the new cells sit was
  not broken down.
- Taps. ASAP7 needs a tap every 25 um in every row, and the top's bands,
  channels and macro field are made of many short rows, so the top holds
  18,525 taps.

The top's row-output padding stays in the top rather than in the tiles.
The hold loss at a row port depends on the top's insertion delay and on the
port budgets' reference register, which the tile cannot see. A tile output
holds 21.6 ps after its clock at FF, and the top needs about 58 ps there, so
each of the 4,608 row bits needs the same delay on either side of the tile
edge. Padded in the tile, the delay would be fixed for all eight copies at
the worst tile's need, and it would sit inside the tile's 58% core. Padded in
the top, it sits in the bands beside each port buffer and follows each
tile's own loss.

The share of SLVT cells is given in the run record "Closure of the top",
against the specification's 28%.

Verification
------------

The reference model comes before the RTL and models the block at its ports:
instruction decode and its error causes, the weight queue and claims, the
FIFO with its group conflicts, the weight-load, guard and swap timing, command
starts, bank requests, conversion, pad zeroing and skew. The self-checking
testbench compares every port against it cycle by cycle and is written from
the Interface specification by someone other than the RTL's author. Each run
prints BENCH PASS as its last line or BENCH FAIL, and has a watchdog.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - sustained traffic with all rows injecting random data, the FIFO
       reading and writing, and weight loads held by the guard beside
       unswapped ``MATMUL`` commands. Measures ``FIGURE
       row_elements_per_cycle`` over at least 2,048 steady cycles, which
       must read 256, and gives the activity for power.
   * - ``formats``
     - BF16, E4M3 and E5M2 conversion with zeros, subnormals, NaN and
       infinity, and pad zeroing for every active row count boundary
   * - ``short_matmul``
     - back-to-back ``MATMUL`` commands of 1 to 5 vectors in all formats,
       with no bubble from 4 vectors up
   * - ``swap_load``
     - guard, swap timing at the earliest legal cycle, loads that wait for a
       swap, swaps decoded while their tile is queued or loading, and the
       loader at 0 and at ``LOADER_LATENCY``
   * - ``illegal``
     - every error cause, ERROR_COUNT saturation and its clear meeting a
       count, and both error registers cleared by a core reset
   * - ``ring``
     - every register, SCRATCH cleared by a core reset, pass-through
       traffic, responses, back-pressure and headerless data flits
   * - ``bist``
     - March C− with a stuck bit, start and mask changed in one Update-DR at
       several ``tck`` phases, refusal when busy, ready outputs while BIST
       owns the macros, no restart after a later core reset
   * - ``reset_core``
     - core reset alone at its minimum length in mid-traffic and in every
       cycle of a ring access and of a BIST start, and an access in the
       first cycle after it
   * - ``reset_ring``
     - ring reset alone at its minimum length in each flit of a packet and
       each cycle of a register access, and an access in the first cycle
       after it
   * - ``reset_tap_all``
     - ``trst_n`` with ``tck`` stopped, all three resets together from a
       random start state
   * - ``dma``
     - group conflicts, the skid buffer, a full FIFO and back-pressure

A second testbench, ``core_reset_tb``, checks the registers that a core reset
clears. In each of three rounds it writes SCRATCH, sends one illegal
instruction of cause 1, 2 or 4, and reads back the cause, a count of 1 and
the SCRATCH value. After a core reset of the minimum length it reads all
three as zero. The sign-off command's coverage and mutant checks run it
beside the main testbench, but not at a release.

The weight-FIFO ordering is model-checked in Murphi before the sequencer's
RTL: DMA writes, group conflicts, loads, swaps, claims and the shadow-weight
guard, at the smallest size at which requests collide. It checks ownership of
each line and of the shadow registers, data order and freedom from deadlock.
``make model`` runs it outside CI. The models, their size, what they leave
out and their results are described in the Weight-FIFO ordering model check.
The decisions that the models had to take are now rules of the Interface
specification (Instructions, Weight FIFO and Weight loads). Each
counterexample is kept as a directed case for the testbench.

The project's own scripts cover what the sign-off command does not measure:

- a scan shift simulation of the final netlists that shifts a flush, then a
  single one and a single zero, through every chain
- a four-state simulation in which no control output is unknown after reset,
  with ``tck`` held low through and after ``trst_n``
- a gate-level launch-on-capture simulation of one pattern with the pipelined
  scan enable
- the final-netlist BIST simulation with one stuck macro
- flat timing across both levels, with the port-register arrivals against
  their mean at SS and FF, and the register-to-register slack apart from
  the port budgets
- a static IR estimate of the floorplanned mesh
- a check of the placed design and the flow's settings against the floorplan
  and scan targets (utilization, keep-outs, pin sides, macro orientation,
  chain lengths and lockup latches, routing layers) and the SLVT share
