Second routed pass: M7 over the tiles, tile hold budgets, chain order
=====================================================================

The first routed top missed setup by 433 ps and hold by 167 ps, left 1,246
router violations and failed the equivalence proofs (``top_clock_and_route``).
This pass changed the top's grid, the tile's input budgets, the order of the
scan chains, the weight FIFO's skid gates and the repair at detailed routing,
rebuilt both levels and ran the whole sign-off command on each. Tile figures
come from commit c8e2b72 and top figures from commit 22194fb.

Causes and fixes
----------------

**Clock insertion.** The tiles had a dense M7 grid of their own, which left
no legal M7 track, so the trunk went round the tiles in the edge bands. The
core grid's M7 at 5.12 um now runs on over the tiles and drops onto their M6
straps, and its vias no longer meet a second grid's. The 1,232 V6 spacing
markers are gone. A first try kept a tile grid that only connected M6 to M7,
and its vias overlapped the core grid's over every tile (144,480 V6 markers
after detailed routing), so the tile grid was dropped. The tile clock pins
now see 0.62 to 0.63 ns at SS and 0.45 to 0.46 ns at FF, against about
1.1 ns and 0.77 ns before.

**Balance.** With the shorter trunk the top's branch, still taken off where
the trunk leaves the macro field, brings the top's registers within a few
picoseconds of the tiles' registers at both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top mean (ps)
     - Tile pins (ps)
     - Tile registers against the top mean (ps)
   * - SS
     - 779.4
     - 615.1 to 625.9
     - -10 to +1
   * - FF
     - 541.3
     - 445.6 to 456.7
     - 0 to +11

**Hold at the tile inputs.** Sign-off credits no common clock path between
the top's reference register and a tile, so every path from a top input
port into a tile lost about 10% of the insertion delay. The tile's bank
inputs now hold 100 ps and its command inputs 50 ps before its edge, and the
regular delay cells (``HB1xp67`` to ``HB4xp67``) are freed while hold is
repaired. A first try gave the scan and stage inputs the same budget. Their
setup budgets are long, and at SS the hold padding took the scan inputs to
-197 ps and the stage inputs to -81 ps, so they keep 0.

**Chains.** Chains whose top segment started on a ring-node flop failed
the core-to-ring bound by 0.50 ns in ``func``. The chain order is now
scan_in, tile 0 down, tiles up, one top segment to scan_out, and no top
segment starts or ends on a ring-node flop. The path from ``scan_in`` to
tile 0 crosses 800 um and gets a second cycle, as ``scan_out`` had, and the
launch-on-capture bench asserts both rules.

**Equivalence.** The proofs held the ``scan_en`` port at 0, but the scan
flops take their enable from the second pipeline stage, a register whose
state was free, so 4,991 registers differed. The configuration now also
holds the scan flops' ``SE`` pins at 0, and the chain order leaves tile 0's
scan inputs on ``scan_in`` as in the RTL. Both proofs pass.

**Skid gates.** ``dma_valid`` reaches the FIFO's skid clock gates late in
the cycle, and one gate for 512 flops sat about 215 ps up the tree, so the
enable missed by 87 ps at SS. A gate for each 64-bit slice meets it.

**Routing.** 14 M4 markers lay where the wire to a macro's lowest pin met
the macro below. Macro rows now stand 0.288 um apart, and the final database
has no router violation.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - 12 repair
     - 204
     - 3,797 hold buffers, 1,014 setup buffers
   * - 13 global route
     - 94
     - 2,002 hold buffers, no overflow
   * - 14 detailed route
     - 936
     - routed, then setup, hold and limits repaired on extracted wires
   * - 16 final
     - 23
     - 0 router violations

Worst setup and hold slack in ``func`` in ps (flow, both corners in one
session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
   * - after the tree
     - -399.2
     - -4,889
     - -34.9
     - -26.8
   * - after repair
     - -24.3
     - -84
     - +12.5
     - +3.0
   * - global route
     - -65.7
     - -145,148
     - -1.6
     - -23.5
   * - final, extracted
     - +0.6
     - 0
     - +6.1
     - +6.1

Sign-off
--------

The tile's whole run (run 5) passed:

.. code-block:: text

   SIGNOFF PASS sds_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults
   setup_slack_ns=0.021799 hold_slack_ns=0.008252 utilisation_pct=57.51
   ir_drop_pct=0.0934 port_skew_ns=0.0078

The top's whole run:

.. code-block:: text

   PASS  size, placement, design, crossings, grid, bench, macros, coverage,
         parasitics, corners, power, lvs, gatesim, ir (0.51%), mutants
   FAIL  structure  drivers: scan_out[1]
   FAIL  slack      setup/func/SS: -0.012434 ns, ub_rdata[3985] to
                    g_tile[7].u_tile/ub_rdata[401]; 239 of 19337 endpoints miss
                    setup/capture/SS -0.011177, setup/bist/SS -0.01387;
                    hold met everywhere (+5.3 ps SS, +6.1 ps FF)
   FAIL  electrical slew: 1 pin, remap74500/C 0.4103 ns (at most 0.32)
   FAIL  clocks     slew/*/TT: 115.32 ps (at most 60), u_bist.group_fail_q[226]/CLK
                    port_skew/func/SS: 0.058451 ns (at most 0.05), u_bist.bist_select_q
   FAIL  drc        rule/M9.W.5: 64 of 'Max. width of M9 : 2000nm'
   FAIL  record     runs/signoff.csv has no row for sds
   equiv, rtl and routing failed only on pending rows that no longer fail

Own checks on the final netlists passed: BIST through the TAP names macro 6
alone (mask 0040), launch-on-capture through all 32 chains of 2,715 to 2,724
flops, the four-state check with clocks running and with ``tck`` stopped.
``capture-bad`` failed as it must, on both the late scan enable and the
broken ``scan_in`` rule.

Not done
--------

The top is not signed off. The misses stand in ``signoff/pending``: setup
at SS on the bank inputs (the tile's hold padding lengthens them, as the
review foretold), one signal slew, the clock slew and port skew of one BIST
leaf, and the M9 width rule, which this was the first run to reach: the
bump straps are 16 um wide against 2 um. A net that the scan stitch takes
off ``scan_out[1]`` keeps the port's name in the DEF. A rename in the final
stage fixes it but was not run, so it is not committed. No ECO was run, and
``make signoff`` was not run end to end in this pass; its steps were run one
by one as listed. Flat timing across both levels was not run on these
parasitics.
