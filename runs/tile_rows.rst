Tile of 294 rows
================

The tile of 300 rows routed at 56.6% utilization (cells and taps over the
core rows) against the specification's 58%, which the target check holds to
within 1 point. The repairs after placement had grown less than the
floorplan allowed for: placement stood at 53.9% and the reserve for the
tree, hold cells and repair was 4 points, but routing added 2.7. A tile of
292 rows had reached 58.0% in the closure pass and left five router
violations at the top, where tile 4's south pins meet the top's M5 grid.
Commit f7ef4bd sets 294 rows and a reserve of 2.7 points.

Each trial was built from the same netlists with the flow of commit e68bc39,
in a build folder of its own. Utilization is counted from the routed tile's
DEF as the target check counts it.

.. list-table::
   :header-rows: 1

   * - Rows
     - Tile (um)
     - Placed, routed
     - Tile flow, setup SS, hold FF (ps)
     - Top
   * - 300
     - 110.16 x 83.16
     - 53.9%, 56.6%
     - +29.3, +9.8
     - routed, 0 violations (0c31cb9)
   * - 296
     - 110.16 x 82.08
     - not read, 56.9%
     - +36.8, +7.3
     - not built: 56.9% still misses by more than 1 point
   * - 294
     - 110.16 x 81.54
     - 55.0%, 57.4%
     - +35.7, +6.9
     - routed, 0 violations; sign-off's slack, electrical, placement and
       routing checks pass (+5.1 ps setup, +5.4 ps hold)
   * - 292 (closure pass)
     - 110.16 x 81.00
     - 58.0% routed
     -
     - five router violations at tile 4's south pins

The 294-row tile's whole sign-off run in the trial folder failed one check,
electrical, on 9 scan-enable pins:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 615 s
     fail slew/func/SS: 9 pins over; worst u_reader.rows_pipe[1][5]$_DFF_P_/SE 0.3473 ns (at most 0.32), u_reader.rows_pipe[1][3]$_DFF_P_/SE 0.3472 ns (at most 0.32)

All 9 pins hang on one net, driven by a repair inverter (``INVx1``) whose
eight loads spread across the tile. The flow's constraints hold scan enable
low behind the ``scan_en_q`` stage, so the router's timer computed no slew
there and its reports showed no violation. With that case analysis lifted
the router reads 358.8 ps on the same wires. Commit 75b17f9 runs the
global-route stage's ``repair_design`` and the electrical reports with the
case analysis lifted: 3 buffers and 1 resize, and the worst scan-enable slew
on extracted wires falls to 258.6 ps, with the tile's timing unchanged
(+35.5 ps setup at SS, +6.9 ps hold at FF). The 300-row tile had the same
blind spot and passed by chance. The trial's other checks had passed (slack,
routing, DRC, LVS, grid, equivalence, bench, coverage, mutants) when the run
was stopped for the fix.

The top is 120.204 x 1,503.630 um, 14.04 um shorter than before, with
channels of 9.852 um between tiles. Its bump sources in the sign-off
configuration were written again from the power-grid stage. The runs of
record are those of ``make signoff`` (run record "Sign-off view ECO").
