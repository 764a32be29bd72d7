Interface specification
=======================

Corrientes-SDS reads activation vectors from eight unified-buffer banks,
converts them to BF16 and skews them so that row r of the 256 x 256 systolic
array receives its element r cycles after row 0. Beside this it streams weight
tiles from a 1 Mbit FIFO to the array's top-edge loader. This document gives
every port, register and timing relation that a testbench needs. Cycle numbers
count ``core_clk`` rising edges, and "cycle t" is the clock period that ends
with edge t+1. A value "in cycle t" is stable at edge t+1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns (10 ns in scan shift)
     - everything but the ring node and the TAP
   * - ``ring_clk``
     - 4.0 ns
     - register-ring node; ``core_clk`` replaces it while ``test_mode`` is 1
   * - ``tck``
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Every reset is active low.
``test_mode`` changes only while ``core_clk`` and ``ring_clk`` are stopped
low and ``ring_rst_n`` is asserted, because the ring clock mux would
otherwise pass a short pulse to the ring node. While ``test_mode`` is 1 every
count of ``ring_clk`` cycles in this document counts ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ns with ``core_clk`` and ``ring_clk`` running
     - clears the instruction queue, decode, weight queue, sequencer, FIFO
       pointers (the FIFO is then empty), DMA skid buffer, error counter
       and cause, SCRATCH, BIST controller and status, and every tile's
       command queue and valid lines. ``wl_valid`` and every ``row_valid``
       fall. A ring access in progress completes with the error flag.
   * - ``ring_rst_n``
     - 64 ns with ``core_clk`` and ``ring_clk`` running
     - clears the ring node's buffers, packet state and handshake. Core
       registers keep their values. A core access already started completes
       in the core domain, and its response is lost.
   * - ``trst_n``
     - 20 ns; ``tck`` may be stopped
     - puts the TAP in Test-Logic-Reset, loads IDCODE into the instruction
       register and clears MBIST_CTRL. A running BIST continues.

``core_rst_n`` and ``ring_rst_n`` pass through a three-flop synchronizer in
their own domain, for assertion and release alike, so a reset takes effect on
a clock edge and never part-way through a cycle. Every ready output falls on
the edge at which its domain's internal reset asserts. A transfer accepted
before that edge is accepted by logic that is not yet in reset, and is then
cleared by it. A flit on ``ring_out`` in the cycle in which the ring's
internal reset asserts can still be taken, so a ring reset can end a packet
after its header. ``instr_ready`` and ``dma_ready`` rise no later than 6
``core_clk`` cycles after ``core_rst_n`` rises, and ``ring_in_ready`` no later
than 6 ``ring_clk`` cycles after ``ring_rst_n`` rises. The TAP's flops are
cleared asynchronously by ``trst_n`` itself.

Every tile's reset follows the top's internal core reset by the length of the
reset pipeline (``RESET_PIPE_STAGES`` + 1 cycles, 3 by default). ``ub_req`` and
every ``row_valid`` are low no later than the sixth ``core_clk`` cycle after the top's
internal reset asserts, and stay low until a command starts after the reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``instr_valid``, ``instr_ready``
     - in, out
     - 1, 1
     - core
     - instruction handshake
   * - ``instr_data``
     - in
     - 128
     - core
     - instruction, see `Instructions`_
   * - ``dma_valid``, ``dma_ready``
     - in, out
     - 1, 1
     - core
     - weight stream handshake
   * - ``dma_data``
     - in
     - 512
     - core
     - one half line of weights
   * - ``ub_req``
     - out
     - 8
     - core
     - bit k requests a word of bank k
   * - ``ub_addr``
     - out
     - 112
     - core
     - bits 14k+13:14k are bank k's word address
   * - ``ub_rdata``
     - in
     - 4096
     - core
     - bits 512k+511:512k are bank k's data, two cycles after the request
   * - ``row_data``
     - out
     - 4096
     - core
     - bits 16r+15:16r are row r's BF16 element
   * - ``row_valid``
     - out
     - 256
     - core
     - row r carries an element
   * - ``row_swap``
     - out
     - 256
     - core
     - row r's element is the first of a new weight tile
   * - ``wl_valid``, ``wl_last``, ``wl_fp8``
     - out
     - 1, 1, 1
     - core
     - weight-load beat, last beat of a tile, tile format
   * - ``wl_data``
     - out
     - 1024
     - core
     - one FIFO line
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_head``
     - in, out, in
     - 1, 1, 1
     - ring
     - incoming flit
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - incoming flit data
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_head``
     - out, in, out
     - 1, 1, 1
     - ring
     - outgoing flit
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - outgoing flit data
   * - ``ring_node_id``
     - in
     - 4
     - static
     - this node's ring address
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - tck
     - TAP controller, see `TAP and memory BIST`_
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - core
     - scan enable, pipelined by two ``core_clk`` stages
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - core
     - scan chain ends

Outputs while not valid: ``row_data`` of a row is zero in every cycle in
which its ``row_valid`` is low, from 48 cycles after the core reset ends.
``wl_data`` is zero and ``wl_last`` and ``wl_fp8`` are low while ``wl_valid``
is low. ``ub_addr`` of a bank is zero while its ``ub_req`` is low.
``ring_out_head`` and ``ring_out_data`` are zero while ``ring_out_valid`` is
low. ``tdo`` is low outside Shift-DR and Shift-IR.

Tile ports
----------

Tile k (``sds_tile``) serves rows 32k to 32k+31 and bank k.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``ub_req``
     - out
     - 1
     - west
     - bank request
   * - ``ub_addr``
     - out
     - 14
     - west
     - bank word address
   * - ``ub_rdata``
     - in
     - 512
     - west
     - bank data, two cycles after the request
   * - ``row_data``
     - out
     - 512
     - east
     - bits 16j+15:16j are row j of the tile
   * - ``row_valid``, ``row_swap``
     - out
     - 32, 32
     - east
     - per row
   * - ``core_clk``
     - in
     - 1
     - north
     - clock
   * - ``rst_in``
     - in
     - 1
     - north
     - synchronous reset, active high, registered once in the tile
   * - ``scan_en_in``
     - in
     - 1
     - north
     - first-stage scan enable, registered once in the tile
   * - ``cmd_in_valid``, ``cmd_in_data``
     - in
     - 1, 42
     - north
     - command from the tile above, or from the top for tile 0
   * - ``scan_down_in``, ``scan_up_out``
     - in, out
     - 32, 32
     - north
     - scan segments
   * - ``cmd_out_valid``, ``cmd_out_data``
     - out
     - 1, 42
     - south
     - command to the tile below
   * - ``scan_down_out``, ``scan_up_in``
     - out, in
     - 32, 32
     - south
     - scan segments

``cmd_out_data`` is zero while ``cmd_out_valid`` is low. A tile takes a
command only while its own reset stage is low, so the top sends none to tile
0 until ``RESET_PIPE_STAGES`` + 2 cycles after its internal reset ends.

The scan outputs are tied low in the RTL and driven by the chains after scan
insertion. The tile has no ``test_mode`` port, since no logic in it changes
with the mode.

Tile command
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - bank word address of the first word
   * - 29:14
     - vector count, 1 to 65,535
   * - 31:30
     - format: 0 BF16, 1 E4M3, 2 E5M2
   * - 40:32
     - rows remaining, 0 to 256: the active rows of the MATMUL less 32k
       for tile k, floored at 0
   * - 41
     - swap

A tile starts a command exactly 32 cycles after the cycle in which
``cmd_in_valid`` carried it. ``cmd_out_valid`` is high, with rows remaining
reduced by 32 (floored at 0), in the cycle in which the tile starts the
command, so tile k+1 starts it 32 cycles after tile k. A command occupies the
tile for as many cycles as it has vectors. The tile holds up to 8 commands
that have arrived and not started; the sequencer never sends more (see
`Command starts`_).

Bank requests and row timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile that starts a command in cycle S raises ``ub_req`` with address
A + i in cycle S + i for BF16 (i = 0 to n-1), and with address A + i in
cycle S + 2i for FP8 (i = 0 to ceil(n/2)-1), where A is the bank word address
and n the vector count. Addresses wrap modulo 2^14. A BF16 word holds one
vector, element j in bits 16j+15:16j. An FP8 word holds two vectors: vector
2i in bits 255:0 and vector 2i+1 in bits 511:256, element j in the byte at
8j.

Bank data for a request in cycle t is on ``ub_rdata`` in cycle t+2. Vector v
(v = 0 to n-1) of the command leaves on row j of the tile in cycle S + 5 + v
+ j, with ``row_valid`` high. So element j of a vector reaches tile row j
exactly j cycles after element 0, and global row r = 32k + j exactly r
cycles after row 0. Data reaching the bank port in cycle t reaches row 0 of
the tile in cycle t + 3, and the second vector of an FP8 word in cycle t + 4.

``row_swap`` of a row is high with vector 0 of a command whose swap bit is
set, and low otherwise.

Format conversion and pad zeroing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows at or beyond the command's rows remaining carry zero, with
``row_valid`` set. Other rows carry the element converted exactly to BF16:

.. list-table::
   :header-rows: 1

   * - Input
     - E4M3 (bias 7)
     - E5M2 (bias 15)
   * - zero
     - signed zero
     - signed zero
   * - subnormal m
     - normalised, value m x 2^-9
     - normalised, value m x 2^-16
   * - normal e, m
     - exponent e + 120, mantissa m followed by four zeros
     - exponent e + 112, mantissa m followed by five zeros
   * - exponent and mantissa all ones
     - NaN: sign kept, exponent 0xFF, mantissa 0x40
     - NaN, as E4M3
   * - E5M2 exponent 31, mantissa 0
     -
     - infinity with its sign
   * - E5M2 exponent 31, mantissa not 0
     -
     - NaN, as E4M3

BF16 elements pass unchanged, NaN payloads included.

Instructions
------------

``instr_data`` bits 3:0 hold the opcode. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Bits
     - Field
   * - 1 ``MATMUL``
     - 17:4
     - bank word address
   * -
     - 33:18
     - vector count
   * -
     - 35:34
     - format: 0 BF16, 1 E4M3, 2 E5M2
   * -
     - 44:36
     - active rows
   * -
     - 45
     - swap
   * - 2 ``WEIGHT_LOAD``
     - 4
     - tile format: 1 FP8 (512 lines), 0 BF16 (1024 lines)

An instruction is illegal, and is dropped and counted in ERROR_COUNT with its
cause in ERROR_CAUSE, when:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - 1
     - the opcode is neither 1 nor 2
   * - 2
     - a ``MATMUL`` has vector count 0
   * - 3
     - a ``MATMUL`` has active rows 0 or over 256
   * - 4
     - a ``MATMUL`` has format 3
   * - 5
     - a swap ``MATMUL`` finds no unclaimed weight load
   * - 6
     - a ``WEIGHT_LOAD`` would leave more than three unclaimed weight loads

A weight load is unclaimed from the cycle its ``WEIGHT_LOAD`` is decoded
until a later swap ``MATMUL`` is decoded, which claims the oldest unclaimed
load. Causes are checked in the order of the table, and the first that holds
is recorded. Cause 6 is checked when a ``WEIGHT_LOAD`` reaches decode, before
it waits for room in the weight queue. A dropped ``WEIGHT_LOAD`` reads no FIFO
lines, so the DMA stream must carry exactly the tiles of the ``WEIGHT_LOAD``
instructions that were not dropped, in their order.

Instructions are decoded in order, one a cycle at most. Decode sends
``WEIGHT_LOAD`` to a two-entry weight queue and ``MATMUL`` to the command
issue stage, so a held weight load never holds a ``MATMUL`` behind it. When
the weight queue is full, decode waits at a ``WEIGHT_LOAD``. Because of cause
6, the tile in the array's shadow registers is then always claimed by a
decoded swap, so the wait ends.

``instr_ready`` is low only while the instruction queue is full, while the
core reset is asserted, in the BIST claim cycle and while BIST owns the
macros.

Weight FIFO
-----------

The FIFO holds 1024 lines of 1024 bits in sixteen 256 x 256 single-port
macros, macro q = 4g + m in group g = 0 to 3. Line L is word L div 4 of group
L mod 4, and bits 256m+255:256m of the line are macro 4g + m. DMA beats
write half lines in order: half line h is line h div 2, and its 512 bits go
to macros 4g + 2(h mod 2) and 4g + 2(h mod 2) + 1, low bits first. So
``wl_data[511:0]`` of a line is its first half line and ``wl_data[1023:512]``
its second.

One group is read a cycle, and a read takes priority. A DMA half line whose
group is read in the cycle in which it would be written waits for the next
cycle. ``dma_ready`` comes from a register, and a two-entry skid buffer takes
the beat that arrives while it falls. ``dma_ready`` is low only while the
FIFO and skid buffer together hold 2048 half lines, while the core reset is
asserted, in the BIST claim cycle, while BIST owns the macros, and in the
cycle after one in which a half line waited for a read while another was
accepted (the skid buffer then holds two).

Weight loads
~~~~~~~~~~~~

A weight load reads its tile's lines in order, one a cycle, and a line
appears on ``wl_*`` exactly 3 cycles after its macros are read. The tile's
beats are on consecutive cycles: 512 for FP8 and 1024 for BF16, with
``wl_fp8`` set for FP8 and ``wl_last`` on the final beat. A weight load
starts only when all of these hold:

1. its whole tile is in the FIFO;
2. no earlier tile is in the array's shadow registers waiting to be swapped
   in, so the array holds at most one waiting tile;
3. the first beat will be on ``wl_*`` no earlier than 256 cycles (WL_GUARD)
   after the cycle in which the previous swap was on ``row_swap[0]``.

A tile stops waiting in the shadow registers in the cycle after its swap is
on ``row_swap[0]``. The load start decision in the swap's own cycle still
treats the tile as waiting and the guard as not yet begun.

Loader property: the array's loader places a beat that is on ``wl_*`` in
cycle t into row r's shadow registers no earlier than cycle t + r and no later
than cycle t + r + ``LOADER_LATENCY`` (2). Rule 3 keeps a load from
overwriting shadow weights that a swap has not yet passed, because a swap
passes row r, column c in cycle s + r + c, before cycle s + 256 + r.

Swap timing: the first vector of a swap ``MATMUL`` is on ``row_swap[0]`` no
earlier than cycle T + 1 + ``LOADER_LATENCY``, where T is the cycle of the
claimed tile's ``wl_last``. It therefore reaches row r after the last beat
has reached that row. The sequencer times this from the start of the load, so
a swap need not wait for ``wl_last`` before it issues, and no row goes idle
when the tile is loaded in time.

Loads and swaps start as soon as these rules allow. Where rule 1 decides, a
load's first beat is on ``wl_*`` 8 cycles after its tile's last half line is
accepted, and where rule 3 decides, exactly WL_GUARD cycles after the
previous swap was on ``row_swap[0]``. Where its tile decides, a swap is on
``row_swap[0]`` in cycle T + 1 + ``LOADER_LATENCY`` exactly.

Command starts
~~~~~~~~~~~~~~

``MATMUL`` commands start in order. The latency from an instruction's
acceptance to its start is free. A command starts no earlier than the
cycle in which the previous one has finished in tile 0, so tile 0 is never
given two at once. At most 8 commands start in any 32 consecutive cycles,
which is the depth of each tile's command queue. Full rate holds for every
``MATMUL`` of 4 vectors or more; shorter ones leave row cycles idle.

Weight traffic is bounded by the DMA's 512 bits a cycle less the conflict
stalls: an FP8 tile needs 1,024 cycles of DMA and a BF16 tile 2,048, plus at
most one stall for every four half lines written. A workload keeps every row busy only if
each FP8 tile serves at least 1,280 vectors and each BF16 tile 2,560.

Register ring
-------------

Flits are 32 bits with ``head`` and valid/ready on ``ring_clk``. A packet is a
header flit (``head`` set) and one data flit.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:28
     - destination node
   * - 27:24
     - source node
   * - 23
     - 1 for a response
   * - 22
     - 1 for a write
   * - 21
     - error, in a response
   * - 7:0
     - register address

A request whose destination equals ``ring_node_id`` is executed. The
response goes to the request's source, with the source set to
``ring_node_id``, the write bit and address copied, and its data flit holding
the read data (or the write data for a write). Header bits not listed are 0
in a response. A response addressed to this node is dropped. Every other
packet passes with one cycle of latency per flit. A data flit that does not
follow a header is dropped, so a node that leaves reset in mid-packet
resynchronizes on the next header. A header that follows a header ends the
first packet without data, and the first one is dropped if it is addressed to
this node.

The node serves one access at a time. A request for this node that arrives
while an access is outstanding waits at the head of the node's input buffer,
which holds two flits, and ``ring_in_ready`` is low once that buffer is full.
A response waits for the end of a passing packet and then takes the output
ahead of further passing traffic.

A register access crosses to ``core_clk`` as a four-phase request and
acknowledge through 2-flop synchronizers, with address and data held stable
while the request is high. The node sees each edge of ``core_rst_n`` through
the core's 3-flop reset synchronizer and its own 2-flop synchronizer on
``ring_clk``, in a window from 2 to 4 ``core_clk`` cycles plus 1 to 3
``ring_clk`` cycles after the edge. An access that the node takes between the
window of the falling edge and that of the rising edge, or that a core reset
interrupts, completes with the error flag. One that it takes inside either
window may or may not. After either reset, each side accepts a new request
only after it has seen the other side's request or acknowledge low. A
response to an access that ended with the error flag carries read data 0, or
the write data for a write. A write that a core reset interrupts may already
have taken effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - 0
     - ID
     - read
     - 0x5D50_0100
   * - 1
     - STATUS
     - read
     - 0: instruction queue empty; 1: no decoded ``MATMUL`` waits to be
       sent to the tiles or is still being sent (n cycles for n vectors),
       and no weight load is queued or loading, while commands already sent
       may still run in the tiles; 3:2 weight queue entries; 5:4 shadow
       tile (0 none, 1 loading, 2 loaded); 6: BIST owns the macros; 18:7
       FIFO half lines held
   * - 2
     - ERROR_COUNT
     - read, write
     - 16-bit count of illegal instructions, saturating; a write clears it
   * - 3
     - ERROR_CAUSE
     - read
     - 2:0, the cause of the last illegal instruction
   * - 4
     - SCRATCH
     - read, write
     - 32 bits

Bits not listed read 0. A write to a read-only register is ignored and
answered without the error flag. An address not in the table reads 0, ignores
a write, and answers with the error flag. If a write clears ERROR_COUNT in the
cycle in which an illegal instruction is counted, the count becomes 1.

TAP and memory BIST
-------------------

The TAP controller, its 4-bit instruction register, BYPASS and IDCODE follow
IEEE 1149.1. The block has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not provided and their codes select BYPASS. The
instruction register captures 0b0001. Test-Logic-Reset selects IDCODE, and
when reached through ``tms`` it keeps MBIST_CTRL. ``tdo`` changes on the
falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x2
     - IDCODE
     - 32 bits, 0x15D5_0001
   * - 0x8
     - MBIST_CTRL
     - 17 bits: 0 start, 16:1 macro enable mask
   * - 0x9
     - MBIST_STATUS
     - 27 bits, capture only: 0 busy, 1 done, 2 refused, 18:3 fail mask,
       26:19 first failing word address
   * - 0xF and all others
     - BYPASS
     - 1 bit, captures 0

Data registers shift least significant bit first. Capture-DR of MBIST_CTRL
loads its current contents, so the start bit reads 1 until the core has
acknowledged it. Update-IR and Update-DR take effect on the rising ``tck``
edge that leaves the Update state, half a period after the falling edge that
IEEE 1149.1 names. Only the BIST handshake reads these registers, so no
boundary-scan sequence sees the difference. An Update-DR of
MBIST_CTRL with the start bit set raises a request to ``core_clk``, which
crosses through a 2-flop synchronizer. The core samples the mask as held data
once it sees the synchronized request, and acknowledges through a 2-flop
synchronizer back to ``tck``. The TAP clears its start bit on the
acknowledge, so a later core reset cannot start BIST again. After a core
reset the core acknowledges a request that is already high without starting
a run and reports it as refused, and holds the acknowledge until the request
falls.

When the core sees a start request it first spends one ``core_clk`` cycle
deciding (the claim cycle), and ``instr_ready`` and ``dma_ready`` are low in
that cycle whether the start is then taken or refused. BIST starts only when
the block is idle: the instruction queue, weight queue and DMA skid buffer are
empty, no command or weight load is in progress, and the FIFO is empty.
Otherwise the status shows refused, with done low. A started run clears the
status and sets busy, runs March C− (⇑w0, ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1),
⇓(r1,w0), ⇑r0 over 256 words of all-zero and all-one data) on every enabled
macro in parallel, one operation a cycle, then clears busy and sets done,
2,563 ``core_clk`` cycles after the acknowledge. A refused start also clears
the fail mask and address. Each macro compares its own reads, and bit q of the
fail mask names macro q. The first failing word address is that of the first
mismatch in any macro, and 0 when none failed. For a run, ``instr_ready``
and ``dma_ready`` are low for 2,564 cycles from the claim cycle, and the FIFO
is empty afterwards. Status fields other than busy are stable once done or
refused is set.

Scan
----

There are 32 chains. Chain i starts at ``scan_in[i]``, which enters tile 0
directly, runs down through tiles 0 to 7, back up through tiles 7 to 0 and
through one top segment to ``scan_out[i]``. Each segment ends in a lockup latch
that is transparent while ``core_clk`` is low. ``scan_en`` is registered once
in the top and once more at each tile's north edge, and the top's own scan
flops use an equal second stage, so every scan flop sees ``scan_en`` two
``core_clk`` edges after the port. The TAP, the reset synchronizers and the
scan-enable stages are not scanned. ASAP7 scan flops have only an inverting
output, so a chain may invert data between flops, and the chain definitions
give each flop's polarity.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - DMA half line and FIFO read on one group in one cycle
     - the read goes ahead; the write waits one cycle
   * - DMA beat offered while the FIFO is full
     - ``dma_ready`` is low; the beat waits at the port
   * - weight load ready while another tile waits in the shadow registers
     - the load waits until that tile's swap has left row 0 and WL_GUARD
       has passed
   * - swap ``MATMUL`` decoded while its tile is queued or loading
     - held until the swap timing rule allows it; later ``MATMUL`` wait
       behind it, later ``WEIGHT_LOAD`` go on to the weight queue
   * - ring access while the core is in reset, or core reset during one
     - completes once, with the error flag
   * - ring reset during an access
     - the core finishes the access; no response is sent
   * - ring write to ERROR_COUNT in the cycle an illegal instruction is
       counted
     - the count becomes 1
   * - BIST start while the block is not idle
     - refused; nothing is written to the macros
   * - instruction or DMA beat offered while BIST owns the macros
     - ready is low; the transfer waits
   * - TAP reads MBIST_STATUS while BIST runs
     - busy is 1 and every other field reads 0, because they are captured
       only once done or refused is set
   * - Update-DR of MBIST_CTRL while a start is still outstanding
     - the mask and start bit are updated in the TAP, and the core uses the
       mask held when it saw the request. A start bit of 0 withdraws a start
       that the core has not yet seen, which is then neither run nor
       answered.
   * - start request while a run is in progress
     - not acknowledged until the run ends, then taken as a new start
   * - core reset while a BIST start is outstanding
     - the core acknowledges without a run and reports refused
