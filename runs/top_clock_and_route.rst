Top clock trunk, routing and first sign-off checks
==================================================

The top ``sds`` was taken from its detailed placement to GDS with
``make top-gds`` on the routed tile's hand-off views, and the result went
through the timing and layout checks of sign-off. The flow stages are
``flow/sds/10_clock_trunk.tcl`` to ``16_final.tcl``. Timing is at SS and FF
with 5% on-chip variation, 30 ps setup and 8 ps hold uncertainty, and the
port budgets counted from the mean clock arrival of the top's registers.
The FIFO paths rest on the macros' typical-only timing with a 10% derate
and are estimates.

Clock trunk
-----------

The root buffer sits under ``core_clk`` at the north edge. The trunk runs
south on the tiles' clock pin line (x = 62.06 um) with a ``BUFx16f`` every
186.24 um, two tile pitches, to the split in the channel between tiles 3 and
4. Quarter, pair and leaf buffers in the channels form a binary tree whose
leaves drive the eight tile clock pins. All cells and nets above the taps are
kept with ``set_dont_touch``.

The plan's top branch, a copy of tile 0's path taken off at the split and
run back north, was built first. It put the tap at the south end of the
macro field, 770 um from the top block, and the register tree below it took
493 to 509 ps at SS, against 147 ps inside a routed tile. Reckoned with
that inner latency, the top's registers came about 350 ps after the tiles'
at SS. The branch is now taken off the
trunk where it leaves the macro field, two stages before the split, so that
the top's wire from the root (about 1,540 um, most of it in its own tree) is
about as long as a tile's (1,420 to 1,510 um).

The register tree is built in two passes. The trees behind the five FIFO
clock gates, the ring clock mux and ``tck`` come first, and the tap's tree
then balances the gated registers against the rest. In one pass the gated
registers came up to 380 ps late, and in two passes the tap's tree of 5,065
sinks had 15 to 71 ps of skew. The 16 macros are taken off the tap during
the tree and hung on the leaf net of the nearest ungated register.

Arrival at the port registers
-----------------------------

``flow/sds/clock_arrivals.tcl`` reports the rising ``core_clk`` arrival at
every register on a ``core_clk`` port path, 2,470 in the top and 1,103 in
each tile, where a tile counts its pin arrival plus the inner latency of its
timing model. The aim is 30 ps from the mean at both corners.

.. list-table::
   :header-rows: 1

   * - Parasitics after the tree
     - Corner
     - Mean (ps)
     - Tiles (ps)
     - Top registers (ps)
     - Worst offset (ps)
     - Outside 30 ps
   * - placement estimate
     - SS
     - 878.7
     - 852.7 to 867.4
     - 931.7 to 1,017.1
     - 138.5
     - 2,470
   * - placement estimate
     - FF
     - 634.8
     - 618.4 to 631.9
     - 648.8 to 719.0
     - 84.3
     - 1,539
   * - global routes
     - SS
     - 1,098.4
     - 1,069.3 to 1,116.0
     - 1,031.4 to 1,165.3
     - 67.0
     - 1,029
   * - global routes
     - FF
     - 774.6
     - 750.8 to 792.9
     - 713.7 to 837.1
     - 62.5
     - 1,025

The aim is missed. With routed wires the upper tile of each pair (tiles 0,
2, 4 and 6) comes 35 to 45 ps after the lower one, against 14 ps estimated,
and the latest top registers are the weight-load registers behind
``u_fifo.u_wl_gate``.

Causes
------

The tile grid's M7 straps (0.544 um wide, VDD and VSS alternating every
0.64 um, with 0.096 um gaps) leave no M7 track over the tiles that meets the
spacing rule. The nearest track lies 26 nm off the centre of every gap, so
a minimum-width wire on it comes 4 nm from a strap. Every net that crosses
the tile field, the clock trunk below the macro field included, is routed
round the tiles through the 5 um edge bands on M3 and M5. There the tile
tree's wires are longer than drawn and up to three times as resistive as
M7, and the bands also hold the port buffers.

The insertion delay is about 1.1 ns at SS and 0.77 ns at FF. Port budgets
count from a register's arrival, so a port path has no common clock path to
remove pessimism, and the 5% early and late derates cost it 70 to 110 ps of
hold. Hold repair after the tree added 13,216 buffers and stopped at its
limit. On global routes uncapped hold repair added 19,814 more, into the
west band, and global routing then overflowed (up to 423% near
(5.7, 472.0) um). Hold repair on global routes is now capped at 3% of the
cells.

In ``func`` the chains that start on a ring-node flop run from ``scan_in``
(a ``core_clk`` input) into a ``ring_clk`` register. The 1,000 ps bound on
the core-to-ring crossing then counts the 400 ps input delay from the
reference register's arrival, which is most of a nanosecond, so the path
misses by 400 to 600 ps at SS. The same paths miss hold in ``capture`` by
115 to 155 ps, and neither repair can mend one without breaking the other.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - 10 clock trunk
     - 2
     - 22 trunk and tree buffers placed
   * - 11 clock tree
     - 36
     - 386 clock buffers
   * - 12 repair
     - 106
     - 13,216 hold buffers, limit reached
   * - 13 global route
     - 97
     - no overflow, 11% of the die over capacity (up to 130%)
   * - 14 detailed route
     - 38
     - 1,246 violations left after 17 rounds
   * - 15 fill
     - 1
     - 201,146 fill and decap cells
   * - 16 final
     - 25
     - DEF, netlist, SPEF

Worst setup slack, setup TNS and worst hold slack in ps by stage:

.. list-table::
   :header-rows: 1

   * - Scene
     - After the tree
     - After repair
     - Global route
     - Final, extracted
   * - ``func`` SS
     - -464.7, -8,162, -113.6
     - -446.6, -6,167, -113.6
     - -593.6, -11,785, -143.6
     - -433.3, -8,822, -118.3
   * - ``func`` FF
     - -140.9, -1,806, -90.9
     - -134.7, -1,740, -90.9
     - -249.9, -3,261, -115.7
     - -111.4, -1,690, -167.4
   * - ``capture`` SS
     - -123.2, -2,182, -121.2
     - -116.8, -378, -131.7
     - -97.5, -4,085, -154.3
     - -162.5, -3,209, -140.6
   * - ``capture`` FF
     - +114.3, 0, -90.9
     - +125.3, 0, -90.9
     - -12.0, -22, -115.7
     - -40.8, -254, -167.4
   * - ``shift`` SS
     - +748.0, 0, -121.2
     - +753.3, 0, -131.7
     - +727.1, 0, -154.3
     - +747.3, 0, -140.6
   * - ``shift`` FF
     - +826.0, 0, -90.9
     - +827.9, 0, -90.9
     - +785.3, 0, -115.7
     - +829.1, 0, -167.4

Of the 1,246 router violations, 1,232 are V6 cut spacing between supply
vias where the tile grid meets the core grid, and 14 are M4 spacing where
wires meet pin corners of the mirrored west macros.

Sign-off
--------

The tile's whole run held the machine for an hour and ended in PASS. A run
of the timing and layout groups alone, started beside it, was cut off by its
40-minute limit in the exception audit. The whole run on the top
(``signoff run signoff/sds.toml -j 8``, with a 47-minute limit) had these
results when this record was written:

.. code-block:: text

   PASS  lock, size, placement, design, crossings, grid, bench, parasitics,
         corners, coverage, macros, lvs, power, gatesim, ir
   FAIL  structure    unread_input: 82 unread inputs, instr_data[127:46]
   FAIL  electrical   slew: 16 pins, u_fifo.line_data_q[146]$_DFF_P_/SE 0.4804 ns (at most 0.32)
                      port_buffers: instr_data[12], instr_data[22]
   FAIL  slack        setup/func/SS: -0.49902 ns, scan_in[22] to u_ring_node.u_buffer.entry_q[0][2]$_DFFE_PP_/SI
                      setup/bist/SS: -0.50091 ns, the same paths
                      hold/func/FF: -0.13403 ns, ub_rdata[2338] to g_tile[4].u_tile/ub_rdata[290]; 6405 of 19295 endpoints miss
                      setup/capture/SS: -0.12151 ns, g_tile[0].u_tile/scan_up_out[31] to u_fifo.line_data_q[769]$_DFF_P_/SI
   FAIL  equiv        registers: 4991 of 5073 registers' next states differ from the synthesised netlist
   FAIL  rtl          outputs: 36 of 5793 outputs differ from the RTL; registers: 4859 of 4944

The separate layout run had failed routing on 14 M4 spacing markers. The
routing check leaves spacing between supply wires to drc, so the 1,232 V6
markers count there. The unread instruction bits are now listed under
``[[allow]]``, since the specification has the block ignore them. The other
misses stand in ``signoff/pending``. Gatesim passes all 24 runs on the final
netlist, so the equiv and rtl misses more likely come from how the proof
holds the inserted scan than from the netlist, which is still to be shown.

Not checked
-----------

The whole run had not reached drc, clocks, sdc, constrained, exceptions,
routing, mutants, levels, goals or record when this record was written.
Routing started with timing far from met, to see the whole layout picture,
and no ECO has been run. The ``bist`` mode is timed by sign-off alone, not
by the flow.

Layout
------

.. image:: ../doc/images/sds_routed.png
   :alt: routed top, north end to the left

The routed top (``make pictures-routed``), turned so that the north end is on
the left.
