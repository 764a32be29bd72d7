Tile clock tree, routing and first sign-off
===========================================

The placed tile (``build/sds_tile/8_detail_place.odb``, +67.6 ps with ideal
clocks) was taken through clock tree synthesis, global and detailed routing,
fill and the final stage with ``make tile-views``, and then through two whole
sign-off runs. The second run gave ``SIGNOFF PASS``. Each stage of the flow
takes under ten seconds.

Clock tree and repair
---------------------

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, root
``BUFx16f``) with a skew bound of 25 ps, and its wires are priced as M5. It
drives 10,307 sinks, about 9,600 of them behind the line clock gate, through
253 buffers in five levels. The tree's own latency is 187 to 200 ps, with
12.6 ps of skew and at most 50.8 ps of slew at a register. The router's
messages from these stages are kept in ``tools/logs/sds_tile_route.txt``.

Setup is repaired at SS and hold at SS and FF together, with a margin of 6 ps
above the 8 ps hold uncertainty. Hold took 1,281 buffers after the tree, 346
after global routing and 404 after detailed routing, 2,031 in all. About half
of them lead to scan-in pins, where one flop's output feeds the next flop of
its segment directly, and the rest to data pins, mostly of the skew lines.

Routing
-------

Global routing ends without overflow. Its first pass is 501 tracks over on
158 gcell edges, which the later passes clear. A trial route without timing
(``10_crowded.rpt``) lists no crowded place. The tightest gcell, at 93% of
what detailed routing can fill, is at the west edge beside the bank data
pins (1.1 to 3.4 um by 36.5 to 38.8 um), which take nearly every M4 track
there. No part of the die is over 100%.

Clock nets are kept on M4 to M6. Detailed routing reaches zero violations in
its sixth pass, and a check of the final database finds none.

First sign-off run
------------------

The first run was made on a layout whose hold was repaired only up to global
routing. Setup and hold passed in every mode and corner, but hold at FF was
+4.5 ps, under the 6 ps margin, because routing had taken up to 4 ps from
paths that met at global routing. The detailed routing stage now repairs hold
once more on extracted wires and routes the touched nets again. On the
routed database that repair took FF hold from +4.1 to +8.6 ps with 404
buffers, and setup stayed at +26.7 ps.

The run also failed three checks for reasons outside the layout. ``power``
and ``ir`` stopped on a wrong workload name in the configuration, since
removed so that the run named ``workload`` is taken. ``record`` had no row
for the tile. ``gatesim`` on the routed netlist was stopped by hand after 35
minutes, still building the testbench. The second run shows that this build
takes 50 minutes (3,006 s, nearly all in Verilator's scheduling step), against
a time-out of 60. On one routed tile alone that step takes 58 s, 1.5 s once
the scan-in pins are cut, and 0.4 s on the synthesized netlist, so the cost
comes from the scan chains, which run on through all eight tiles in the
testbench. The configuration now doubles every time-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - First sign-off run
     - Second sign-off run
   * - verdict
     -
     - FAIL (gatesim, power, ir, record)
     - PASS
   * - setup slack, ``func`` and ``capture``, SS
     - +67.6 ps
     - +47.3 ps
     - +27.6 ps
   * - setup slack, ``shift``, SS
     - +4,567.6 ps
     - +4,569.1 ps
     - +4,562.2 ps
   * - hold slack, every mode, SS
     - +14.0 ps
     - +19.8 ps
     - +23.8 ps
   * - hold slack, every mode, FF
     -
     - +4.5 ps
     - +8.3 ps
   * - clock skew, latency
     -
     -
     - 14.3 ps, 172 ps
   * - port register skew
     -
     -
     - 7.3 ps
   * - overflow
     -
     - 0
     - 0
   * - router violations, DRC
     -
     - 0, 0
     - 0, 0
   * - placed cells, without fill and taps
     - 25,229
     -
     - 27,535
   * - cell area, without taps
     - 4,681.5 um2
     - 4,884.2 um2
     - 4,906.8 um2
   * - utilization, cells and taps
     - 53.9%
     - 56.2%
     - 56.5%
   * - workload power, static drop
     -
     -
     - 18.1 mW, 0.095% (0.67 mV)

The worst setup path of the second run starts at ``scan_down_in[31]``, the
worst hold path runs between two flops of one scan segment.

Open
----

Utilization after routing is 56.5%, under the specification's 58% by more
than the 1% that the final target check allows. The tree, hold buffers and
repair took 225 um2 of the 350 um2 that the floorplan reserved for them. A
core of 292 rows in place of 300 would give about 58.0%, with the die
2.16 um shorter.

Layout
------

.. image:: ../doc/images/sds_tile_routed.png
   :alt: routed tile, north to the left

The routed tile (``make pictures-routed``), turned so that north is on the
left.
