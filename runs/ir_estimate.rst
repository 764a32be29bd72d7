IR drop estimate of the top power grid
======================================

This is an estimate, made on the floorplanned top before the first full
pass, as design review finding B1 asks. It solves the static drop of the
top's mesh with the bumps as sources and an assumed power map. The fifo
macros have a typical view only and the tiles enter as abstracts, so every
figure below is an estimate. The sign-off drop check replaces it once the
workload's activity exists.

Grid
----

The die is 120.204 um by 1,515.510 um. Bumps sit on a 50 um grid centred on
the die, 3 columns by 31 rows from (10.102, 7.755) um, with VDD and VSS
alternating in both directions: 47 VDD and 46 VSS bumps. Each bump lands on
an M9 strap of its own, 16 um wide and 46 um long.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M9
     - one strap under each bump
     - 16.0
     - 50 (bump grid)
   * - M8
     - mesh over the whole die
     - 2.0
     - 6.0
   * - M7
     - mesh over the top's own cells
     - 0.544
     - 5.12
   * - M7
     - over the tiles, joined to the tiles' M6 pins
     - 0.544
     - 1.28
   * - M6, M5
     - over the top's own cells
     - 0.288, 0.12
     - 5.4, 5.4
   * - M6, M5
     - over the fifo macros, joined to their M4 pins
     - 0.288, 0.12
     - 5.4, 2.16
   * - M2, M1
     - rails
     - 0.018
     - 0.54

Command
-------

``make top-ir`` runs ``flow/sds/ir_estimate.tcl`` on ``build/sds/5_pdn.odb``
and writes ``build/sds/ir/estimate.log``, with the voltage of every supply
pin in ``build/sds/ir/NET_DENSITY.csv``.

Assumptions
-----------

- Typical corner, 0.7 V, with the platform's resistances for M1 to M7 and
  the vias. M8 and M9 take 0.01 kohm/um, the value that sign-off uses,
  because the platform gives them none.
- Each pad feeds its strap at nine points spread over the pad, 5.33 um
  apart.
- Every tile draws 1.5 W/mm2, and in further solutions 1.9 and 4.6 W/mm2,
  over its 110.16 um by 83.16 um outline (13.74, 17.41 and 42.14 mW). The
  last is the tile's own estimate at TT after a trial clock tree (about
  42 mW at an input activity of 0.2), well above the plan's range. The
  current enters at the tile's M6 supply pins, so the tile's own drop is
  not included.
- Every one of the 16 macros draws its Liberty power at an activity of 0.5
  (2.88 mW) plus 5 mW, which bounds any set of active macros in the peak
  workload.
- The top's own cells draw their Liberty power at an activity of 0.5 on
  every net, 19.24 mW in all. They are not placed at this stage, so this
  power is spread evenly over the 18,714 well taps, which stand in every
  row that the top's cells can take.

Results
-------

.. code-block:: text

   top cells 19.24 mW at activity 0.50 over 18714 taps, macros 46.06 mW from Liberty plus 5.00 mW each
   IR estimate VDD, tiles 1.90 W/mm2 (17.41 mW each): worst drop 4.46 mV (0.64% of 0.70 V) at u_fifo.g_group\[0\].g_macro\[3\].u_sram.u_macro, 0.80% at 1.25 times the power
   IR estimate VSS, tiles 1.90 W/mm2 (17.41 mW each): worst drop 5.04 mV (0.72% of 0.70 V) at u_fifo.g_group\[2\].g_macro\[1\].u_sram.u_macro, 0.90% at 1.25 times the power
   IR estimate VDD, tiles 4.60 W/mm2 (42.14 mW each): worst drop 6.09 mV (0.87% of 0.70 V) at PHY_EDGE_ROW_252_1_Right_11767, 1.09% at 1.25 times the power
   IR estimate VSS, tiles 4.60 W/mm2 (42.14 mW each): worst drop 5.28 mV (0.75% of 0.70 V) at g_tile\[6\].u_tile, 0.94% at 1.25 times the power

.. list-table::
   :header-rows: 1

   * - Tile power
     - Total power
     - Net
     - Worst drop
     - At 1.25 times the power
     - Worst drop at a tile
   * - 1.5 W/mm2
     - 255 mW
     - VDD
     - 4.46 mV (0.64%)
     - 0.80%
     - 2.00 mV (0.29%)
   * - 1.5 W/mm2
     - 255 mW
     - VSS
     - 5.04 mV (0.72%)
     - 0.90%
     - 1.74 mV (0.25%)
   * - 1.9 W/mm2
     - 284 mW
     - VDD
     - 4.46 mV (0.64%)
     - 0.80%
     - 2.45 mV (0.35%)
   * - 1.9 W/mm2
     - 284 mW
     - VSS
     - 5.04 mV (0.72%)
     - 0.90%
     - 2.20 mV (0.31%)
   * - 4.6 W/mm2
     - 482 mW
     - VDD
     - 6.09 mV (0.87%)
     - 1.09%
     - at the tiles' edge rows
   * - 4.6 W/mm2
     - 482 mW
     - VSS
     - 5.28 mV (0.75%)
     - 0.94%
     - at tile 6

The top's share is 2.0% at the workload's power. The worst drop is at the
fifo macros, whose 7.9 mW each fall on 2,793 um2, and it does not move with
the tile power up to 1.9 W/mm2. At the tile's own estimate of 4.6 W/mm2 the
worst drop moves to the tiles and reaches 0.87%, still under the top's 2.0%.
With the tile's share of 0.4% on top, the estimate comes to 1.3% at the
workload's power and 1.6% at 1.25 times that power, against the
specification's 3%. The 482 mW total is an estimate and assumes the
activities above, not the workload's.

The design review estimated 2.3% to 3.1% at the top for the same tile
power, before the grid was widened. The table compares that figure with
this estimate.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at the top, tiles at 1.5 to 1.9 W/mm2
   * - Before B1 (review estimate)
     - 2.3% to 3.1%
   * - M9 straps under the pads, dense M8, M7 over the tiles nearly all supply (this estimate)
     - 0.64% (VDD), 0.72% (VSS)

Not covered
-----------

- The drop inside the tiles, which the tile's own grid has to hold to 0.4%.
- The placement of the top's cells. Their power is small beside the tiles
  and macros, but it is spread over the taps here.
- The ends of each macro's M4 supply stripes beyond the last M5 strap (1.8%
  of the VDD metal and 3.6% of the VSS metal of a macro) have no via of
  their own. The solver joins them to the nearest metal of the macro, which
  sign-off may not count.
- Dynamic drop and current density.
