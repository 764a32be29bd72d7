Design review
=============

The architecture was reviewed before any design work, and the Interface
specification once more before the RTL. Every finding is a failing case
worked through the design. Findings O, L and B come from the architecture
review (ordinary operation, limits and mode changes, budgets), S1 to S6
from the review of the Interface specification, and P1 to P5 from the review
of the changes that the first routed pass made to the plan. The fixes are in the
specification and the Interface specification. Run names in backquotes are
bench runs, and the others are runs of the flow or of the project's own
scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - With one in-order queue, the program WL A, MM swap(A) 256, WL B,
       MM 768, MM swap(B) 256, repeated, left the rows idle while WL B
       waited for the guard, about 199 row elements a cycle.
     - serious
     - ``WEIGHT_LOAD`` goes to its own two-entry weight queue, and only a
       swap ``MATMUL`` waits for its tile.
     - ``workload`` runs this program shape with tiles long enough for the
       DMA rate and must read 256, and asserts that no row is idle while a
       ``MATMUL`` is queued and not held for its swap.
   * - O2
     - With four command starts per 32 cycles, back-to-back 4-vector BF16
       ``MATMUL`` commands gave 128 row elements a cycle, and 1-vector ones
       32.
     - serious
     - Each tile's command queue has 8 entries and the sequencer allows 8
       starts per 32 cycles, so full rate holds from 4 vectors up. Shorter
       commands are stated as slower.
     - ``short_matmul``
   * - O3
     - ``wl_*`` would be far from a loader placed level with tile 0.
     - not accepted
     - The FIFO and top logic are at the array's corner end, so the loader
       starts at the strip's north end, where ``wl_*`` leaves. The geometry
       is now stated.
     - pin-side check of the floorplan, Integration notes (Array geometry,
       which records the distance from ``wl_*`` to row 0 as open)
   * - O, lesser
     - Tile cells come to about 4,500 um2, which the first tile and strip
       sizes did not hold.
     - lesser
     - Tile 110 by 71 um at 58%, strip 120 by 1,420 um. Corrected from the
       first synthesis and placement to a tile of 110.16 by 83.16 um (57.9%
       with the reserve) and a strip of 120.204 by 1,515.510 um.
     - utilization check of the floorplan, first tile placement
   * - O, lesser
     - The ring node's handling of a second access was not defined.
     - lesser
     - The node serves one access at a time and back-pressures with
       ``ring_in_ready``.
     - ``ring``
   * - L1
     - ``trst_n`` low with ``tck`` stopped left MBIST_CTRL at its power-up
       value under a synchronous reset, which could start BIST after the
       core reset.
     - blocking
     - The TAP's flops are non-scan and cleared asynchronously by
       ``trst_n``, with no release synchronizer.
     - four-state simulation with ``tck`` low through and after
       ``trst_n``, ``reset_tap_all``
   * - L2
     - BIST control crossed as 17 separate synchronizers. An Update-DR that
       changed start and mask together could reach the core with mask bit 9
       a cycle late, leaving macro 9 untested, and a level start restarted
       BIST after a later core reset.
     - serious
     - One request with acknowledge, the mask sampled as held data after
       the synchronized request, the start bit cleared on the acknowledge.
     - ``bist``, final-netlist BIST simulation
   * - L3
     - A ring reset in mid-packet dropped the header and parsed the data
       flit as a header, shifting every later packet by one flit.
     - serious
     - A head flag on each flit, data flits without a header dropped, valid
       and ready on both ring ports, ``ring_in_ready`` low in reset.
     - ``reset_ring``
   * - L4
     - A 0.9 ns core reset between two ring edges let a ring write run
       twice with no error flag.
     - serious
     - ``core_rst_n`` and ``ring_rst_n`` last at least 64 ns (16
       ``ring_clk`` periods) with both clocks running, and after a reset a
       side accepts a new request only after seeing the old one low.
     - ``reset_core``, ``reset_ring``
   * - L5
     - A synchronously reset ``instr_ready`` stayed high until the edge at
       which the queue cleared, so a transfer counted by the sender was
       lost.
     - serious
     - Each ready output falls on the edge at which its domain's internal
       reset asserts (as revised by S4).
     - ``reset_core``, ``reset_ring``
   * - L, lesser
     - Illegal instructions, a BIST start while busy, instructions and DMA
       beats while BIST owns the macros, and ``wl_*`` during a core reset
       had no defined outcome.
     - lesser
     - Illegal instructions are dropped and counted. A refused BIST sets a
       status bit. Both ready outputs are low while BIST owns the macros.
       ``wl_*`` stops on a core reset and the loader is reset with the
       block.
     - ``illegal``, ``bist``, ``reset_core``
   * - B1
     - With VDD and VSS alternating on the 50 um bump grid, each rail has
       one bump per 5,000 um2. Tiles at 1.5 to 1.9 W/mm2 gave 2.3 to 3.1%
       at the top against its share of 1.8%.
     - blocking
     - Split 0.4% tile and 2.0% top. M7 over the tiles is almost all power,
       and M8 and M9 straps are as wide as the pads and fed along their
       length. The static estimate of the floorplanned top gives 0.64% (VDD)
       and 0.72% (VSS) with tiles at 1.9 W/mm2, and 0.87% at the tile's own
       estimate of 4.6 W/mm2 (1.09% at 1.25 times the power). The tile grid
       gives 0.17% in its own estimate. Both are estimates.
     - static IR estimate of the floorplanned mesh before the first full
       pass (run record "IR drop estimate of the top power grid"), sign-off
       IR at both levels, not yet run
   * - B2
     - Port buffers (about 10,600), hold buffers at the macro inputs and
       repeaters on the FIFO buses bring the top to about 32,000 placed and
       the block to about 240,000, while the queue depth moves about 3,000.
     - serious
     - The size table is corrected, the queue depth is set within 8 to 32,
       the size is corrected from the first synthesis and placement, and
       the edge bands are kept until a run shows whether tile pins serve as
       port buffers. Measured at placement: tile 26,433 instances (23,268
       synthesized), top 69,892 with its 16 macros and 18,714 taps (16,805
       synthesized), block 281,356, or 253,010 without taps. The top's
       34,269 repair buffers and its taps make most of the excess over
       224,000. ``INSTR_QUEUE_DEPTH`` is 8, the least of its range, since
       every larger depth adds to the excess. Nothing is padded or cut.
     - first synthesis and placement counts in the run table,
       Specification, Size
   * - B3
     - The trunk's 150 to 210 ps of wire delay is the same at SS and FF
       while the buffers' delay halves, so a top branch matched by buffers
       at SS ran 70 to 100 ps early at FF.
     - serious
     - The branch to the top's registers and the macros is a mirror image
       of the tile tree about the point where the trunk leaves the macro
       field, with a leaf and tree for each of seven slots, fed one trunk
       stage higher, with the saved stage given back per slot on sign-off's
       parasitics (Specification, Clocking). A first copy taken off at the
       split put the top's registers about 350 ps after the tiles', and a
       single branch off the trunk 110 to 140 ps after them at SS.
     - flat timing after clock tree synthesis, port-register arrivals
       against the mean at SS and FF
   * - B4
     - In launch-on-capture each tile's second scan-enable stage must take
       the raised scan enable at the capture edge, 1.0 ns after the first
       stage and up to 1.3 mm away, and ``capture`` held the port constant,
       which left that path untimed.
     - serious
     - ``capture`` holds scan enable at 0 by case analysis on the
       second-stage outputs, so the path from the first stage is timed at
       1.0 ns.
     - ``capture`` timing reports, gate-level launch-on-capture simulation
       of one pattern
   * - B, lesser
     - The 1,027 pins of ``wl_*`` do not fit on one layer of the top logic
       block's 90 um east edge.
     - lesser
     - ``wl_*`` is placed on M4 and M6.
     - pin-layer check of the floorplan
   * - B, lesser
     - Counting every macro at 5 mW on top of its Liberty power is
       pessimistic for IR.
     - lesser
     - None. It bounds any set of active macros and stands as the bound.
     - sign-off IR
   * - S1
     - A second weight load could start once the guard after the previous
       swap had passed and overwrite a tile still waiting in the shadow
       registers for its own swap.
     - serious
     - Load start rule 2: a load waits while an earlier tile is in the
       shadow registers, so the array holds at most one waiting tile.
     - ``swap_load``, model check
   * - S2
     - A ``WEIGHT_LOAD`` followed by its swap ``MATMUL`` before the load had
       finished was both held (by the swap rule) and dropped (as a swap
       with no loaded tile).
     - serious
     - A swap is illegal only when no weight load is unclaimed. Otherwise it
       claims the oldest unclaimed load and is held until the swap timing
       allows it.
     - ``swap_load``, ``illegal``
   * - S3
     - Four ``WEIGHT_LOAD`` instructions ahead of a swap filled the weight
       queue and the shadow registers, and decode waited at the fourth
       while the swap that would free them stayed behind it.
     - blocking
     - Error cause 6: a ``WEIGHT_LOAD`` that would leave more than three
       unclaimed loads is dropped.
     - ``illegal``, model check
   * - S4
     - Ready outputs gated by an asynchronously asserted reset fell
       part-way through a cycle into neighbours that kept running.
     - serious
     - ``core_rst_n`` and ``ring_rst_n`` are synchronized for assertion as
       well as release, and every ready output falls on a clock edge.
     - ``reset_core``, ``reset_ring``
   * - S5
     - A core reset while a BIST start was outstanding cleared the core's
       side of the handshake, and the TAP's request then waited for an
       acknowledge that never came.
     - serious
     - After a core reset the core acknowledges a request that is already
       high, without a run, reports it as refused, and holds the
       acknowledge until the request falls.
     - ``reset_core``, ``bist``
   * - S6
     - The loader interface gave no latest arrival, so a swap one cycle
       after ``wl_last`` could reach a row before a slow loader had placed
       the last beat there.
     - serious
     - The loader property has a maximum, ``LOADER_LATENCY`` = 2, and a
       swap is on ``row_swap[0]`` no earlier than ``wl_last`` + 1 +
       ``LOADER_LATENCY``.
     - ``swap_load`` with the loader at 0 and at ``LOADER_LATENCY``,
       Integration notes
   * - P1
     - The top's branch is taken off where the trunk leaves the macro
       field. Taking a tile's inner latency as its model's mean (154 ps at
       SS) hides its spread of 147 to 190 ps: a port register at 190 ps in
       the latest tile would lie 56 ps after the top's mean at SS and 46 ps
       at FF.
     - low
     - The spread is that of all tile registers, most of them skew flops.
       The tile's sign-off bounds the skew between its own port registers
       (7.3 ps), so a tile's port registers lie within 4 ps of its model's
       figure. The change from the plan stands.
     - tile sign-off port-register skew, flat timing after routing
   * - P2
     - The core grid's M7 runs on over the tiles in place of a dense M7 of
       their own.
     - none
     - Sound: M7 carries current only between the 6 um M8 pitch and the
       tiles' M6 straps, so the drop it adds is far below the top's share.
     - sign-off IR at the top
   * - P3
     - Tile inputs hold 100 ps (bank) and 50 ps (command) before the edge.
       The loss at the top is 0.05 x (547 + 571) + 24 = 80 ps, not 50 to
       70, and tile outputs to top ports still need about 58 ps of
       clock-to-port at FF, where the tile promises 21.6 ps, so their hold
       falls to the top's repair in the edge bands.
     - low
     - The input margin holds with 30 ps to spare. The output paths are
       left to the top's hold repair, which meets hold in every mode after
       routing without overflow.
     - sign-off slack at the top, hold at FF
   * - P4
     - The chain now ends in a lockup latch beside ``scan_out``, which
       changes about 5.6 to 5.9 ns after a rising edge in shift. The bench
       rule (a strobe at least 2 ns after a rising edge) allows a strobe
       before that change, which sees the previous bit.
     - low
     - The integration notes give the strobe from 7 ns after a rising edge
       to the next one, and the benches strobe just before the next edge.
     - launch-on-capture and chain simulations
   * - P5
     - A clock gate for each 64-bit slice of a skid entry in place of one
       for 512 flops. Tree depth after a gate falls with the log of its
       sinks, so the gain was reckoned at about 52 ps against the 87 ps
       miss, and the 16 gates add a buffer level on ``dma_push``.
     - medium
     - The routed top's worst path here is a skid data flop at -3.0 ps at
       SS in the flow's own one-corner timing, and sign-off's worst setup
       paths lie on the bank inputs instead. Taking ``dma_valid`` off the
       gate enable stays the fix should a later layout miss it.
     - sign-off slack at the top, ``dma`` bench run

