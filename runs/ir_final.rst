Static IR drop of the routed top and tile
=========================================

The strip is fed from bumps on a 50 um grid, VDD and VSS alternating in both
directions, 47 VDD and 46 VSS bumps over 120 um by 1,518 um. Each bump lands
on five M9 fingers, 2 um wide at a 3 um pitch, which the M8 straps of the
core grid cross every 6 um. The requirements (section Targets) hold the
static drop of each rail within 3% at 1.25 times the peak workload's power,
with each active macro at 5 mW. The drops of the top and the tile add, and
the sign-off limits give the tile 0.4% and the top 2.0% at the workload's
power, which is 0.5% and 2.5% at 1.25 times that power.

The figures come from the final layouts of the closure pass (run record
"Closure of the top", run F): the top's ``build/sds/17_final.odb`` (sha256
``c51a349b``) and the tile's ``build/sds_tile/13_final.odb`` (sha256
``f8f39658``), the databases of the sign-off runs of that pass. An earlier
analysis of run D, with the same grid, gave 1.067% and 1.106%.

Method
------

``make top-ir-final`` runs ``flow/sds/ir_final.tcl`` on the top and then on
the tile, and ``scripts/ir_report.py`` adds the two drops of each rail and
holds the sum to 3%. The script reads the typical corner at 0.7 V, gives M8
and M9 0.01 kohm/um (0.4 ohm a square) as the floorplan estimate does, and
takes M1 to M7 and the vias from the platform. It writes, for each rail,
``NET.rpt`` (worst drop, worst 20 instances, worst drop at each block kind)
and ``NET.voltage.csv`` (the voltage of every supply pin).

The top is fed at the nine points a bump that the power-grid stage writes
(``reports/bump_sources.toml``, the same file that the sign-off
configuration copies), each a 1 um square on M9. The tile is fed where the
top's V6 cuts land on its M6 pin straps: the top run collects them under
each of the eight tiles, keeps those that all eight share (660 a net, the
same under every tile) and writes them in the tile's own coordinates.

Power
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Workload (mW)
     - Taken (mW)
     - Source
   * - Tile cells
     - 164,241
     - 17.96
     - 22.46
     - the tile sign-off run's table of each cell, times 1.25
   * - Tiles at the top
     - 8
     - 143.7
     - 179.6
     - the tile's total, times 1.25, entering at each tile's pins
   * - FIFO macros
     - 16
     - 45.9
     - 80.0
     - 5 mW each, every macro counted as active
   * - Top cells
     - 289,709
     - 37.3
     - 46.6
     - the top sign-off run's table of each cell, times 1.25
   * - Top in all
     - 289,733
     - 228.0
     - 306.3
     -

The workload figures are those of the sign-off power checks on the
testbench's workload test (``test=workload,seed=11``, mode func, TT), both run
on the databases analysed here: 17.96 mW for a tile and 37.3 mW for the top's
own cells. Every cell of both levels takes its own figure from those tables,
times 1.25.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Tile
     - Sum
     - Limit
   * - VDD
     - 6.79 mV (0.969%)
     - 1.06 mV (0.151%)
     - 1.120%
     - 3%
   * - VSS
     - 6.95 mV (0.993%)
     - 1.05 mV (0.150%)
     - 1.143%
     - 3%

Each level also stays within its own share at 1.25 times the power (top
2.5%, tile 0.5%). The sum above takes the top's worst drop anywhere. At the
tiles' pins the top drops at most 3.88 mV (VDD, tile 7) and 3.68 mV (VSS,
tile 3), and at the macros' pins 3.51 mV and 3.40 mV.

.. code-block:: text

   rail     top mW    top %   tile %    sum %  limit %  worst at the top
   VDD       306.3    0.969    0.151    1.120     3.00  6.785 mV at clock_macro_13, pass
   VSS       306.3    0.993    0.150    1.143     3.00  6.950 mV at clock_macro_13, pass

The worst drops at the top are at the macros' own clock buffers
(``BUFx12f``), which stand at the macros' pin edges at the ends of the thin
M1 and M2 rails, and at the large buffers of the clock tree.

In the tile, the leaf buffers of the core clock tree are worst
(``clkbuf_leaf_30_core_clk`` at 1.055 mV on VDD, ``clkbuf_leaf_8_core_clk``
at 1.052 mV on VSS), and the west edge, with the bank port buffers, is the
band that drops most.

Cross-checks
------------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Database
     - Power
     - VDD
     - VSS
   * - Floorplan estimate, tiles at 1.9 W/mm2
     - floorplanned top, one M9 strap a bump
     - 284 mW
     - 0.64%
     - 0.72%
   * - Sign-off drop check, workload
     - earlier routed top
     - 227.7 mW
     - 0.503%
     - 0.506%
   * - This solver with sign-off's sources and resistances, workload
     - earlier routed top
     - 227.7 mW
     - 0.55%
     - 0.70%
   * - This script, workload, macros at 2.87 mW
     - routed top of run D
     - 227.7 mW
     - 0.709%
     - 0.767%
   * - This script, 1.25 times, macros at 5 mW
     - routed top of run D
     - 305.8 mW
     - 0.916%
     - 0.956%
   * - This script, 1.25 times, macros at 5 mW
     - final routed top
     - 306.3 mW
     - 0.969%
     - 0.993%
   * - Tile sign-off drop check, workload, fed over its M6 pins
     - routed tile
     - 17.96 mW
     - 0.086%
     - 0.083%
   * - This script, 1.25 times, fed over the whole M6 straps
     - routed tile
     - 22.46 mW
     - 0.147%
     - 0.147%
   * - This script, 1.25 times, fed at the top's V6 cuts
     - routed tile
     - 22.46 mW
     - 0.151%
     - 0.150%

On the same database, this solver reads 10% (VDD) to 40% (VSS) above the
sign-off check at the top, and the tile fed over its whole M6 straps at the
workload's power reads 0.118% where sign-off reads 0.086%. The cause was not found, and the
figures above err on the high side. Feeding the tile at the cuts in place of
the whole straps adds 2% to its drop. The tile's sign-off figure times 1.25
would give 0.108%.

Pictures
--------

North is on the left in the strip pictures. A tile or macro is drawn in the
colour of the worst drop at its pins, and every other square of 2 um (1 um
in the tile) in that of the worst cell pin inside it.

.. image:: ../doc/images/ir_bumps.png

.. image:: ../doc/images/ir_top_VDD.png

.. image:: ../doc/images/ir_top_VSS.png

.. image:: ../doc/images/ir_tile_VDD.png

.. image:: ../doc/images/ir_tile_VSS.png

The VDD bump at (60.10, 758.84), over the macro field's south end: its 16 um
pad (outline), the five M9 fingers, and the M8 straps that cross them every
6 um, with V8 arrays at each VDD crossing.

.. image:: ../doc/images/ir_landing.png

Checks
------

The report step failed, as it must, with a limit of 1% (``make top-ir-final
IR_LIMIT_PCT=1.0`` printed both rails as ``FAIL`` and exited 2) and with a
rail's report missing (``ir: no analysis of VSS``). The analysis stopped on a
sources file without VSS points (``has no sources for VSS``).

Not covered
-----------

- All 16 macros draw 5 mW, though one group is read and one written in a
  cycle. Their current enters at their pins, and 1.8% of each macro's pin
  metal is joined only through the macro (PSM-9101), as in the floorplan
  estimate.
- A database read from DEF carries no sheet resistance, and the same
  commands then gave drops near zero (0.4 uV), so the script refuses one.
- The bumps are ideal sources, with no package or bump resistance.
- Dynamic drop, current density, and the slow and fast corners.

Final layouts
-------------

The figures above are from the layouts of commit e64b9b2. On the layouts
that ``make signoff`` built at commit 0c31cb9, ``make top-ir-final`` reads
the report below, and the top's drop maps in ``doc/images`` are drawn from
it (``make top-ir-pictures``). The tile is unchanged. The top's worst VSS
point moved to the clock trunk, with 0.08 mV more than before, and VDD
dropped 1.1 mV less.

.. code-block:: text

   rail     top mW    top %   tile %    sum %  limit %  worst at the top
   VDD       305.6    0.808    0.151    0.959     3.00  5.658 mV at clock_macro_12, pass
   VSS       305.6    1.004    0.150    1.154     3.00  7.027 mV at clock_trunk_5, pass
