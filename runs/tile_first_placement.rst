Tile first synthesis and placement
==================================

The tile ``sds_tile`` was synthesized at full size and taken through
floorplan, pins, taps, power grid, scan swap, global placement, scan stitch
and detailed placement with ``make ci-tile`` at commit 2e879b3. Timing is at
SS with 5% on-chip variation, 30 ps setup uncertainty and ideal clocks.

Synthesis
---------

``build/sds_tile/synth/reports/summary.rpt``:

.. code-block:: text

   cells 23268
   registers 10243
   clock_gates 1
   flavour_L 10712 46.0%
   flavour_R 12513 53.8%
   flavour_SL 43 0.2%

The plan's estimate was 21,000 cells and 9,500 flops. The register record
gives the split of the 10,243 registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_skew`` (7,936 delay stages, 512 row output registers, 66 in the
       valid and swap lines)
     - 8,514
   * - ``u_convert``
     - 608
   * - ``u_input``
     - 512
   * - ``u_queue``
     - 504
   * - ``u_reader``
     - 96
   * - ``u_line_clock``, ``rst_q``, ``scan_en_q``
     - 9

Outline
-------

The tile was planned at 110 by 71 um. That estimate left out the scan swap,
the port buffers and the taps, and at 71 um the placed cells alone would
fill 4,716.6 / (108.0 x 68.8) = 63% of the core, over the specification's
58% before any clock tree. The outline was therefore derived from the
synthesized area (Specification, Tile size): 5,067 um2 routed, at 58% and a
108.0 um core width, is 80.9 um, rounded up to 300 rows. The tile is now
110.16 by 83.16 um.

Placement
---------

``build/sds_tile/checks/func.rpt`` and ``build/sds_tile/logs/targets.log``:

.. code-block:: text

   mode func
   unmatched_queries 0
   setup_wns_ps 67.6
   setup_tns_ps 0.0
   hold_wns_ps 14.0
   placement legal
   grid_VDD connected
   grid_VSS connected

   utilization 53.9% placed, 57.9% with the reserve
   SLVT share 0.0% of 25229 cells
   targets met

``capture`` reads the same, and ``shift`` has +4,567.6 ps of setup slack.
The worst path in ``func`` and ``capture`` runs from the lockup latch
``scan_lockup_up_6``, which opens on the falling edge, to ``scan_up_out[6]``
within the 170 ps that the tile's scan output budget leaves it. Placement added 1,961 cells to
the synthesized 23,268: the 64 lockup latches and about 1,900 port buffers,
scan-enable buffers and repair buffers. The SLVT cells of synthesis were
resized away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - synthesized cells
     - about 21,000
     - 23,268
   * - registers
     - about 9,500
     - 10,243
   * - placed instances
     - about 26,000
     - 26,433 (25,229 cells, 1,204 taps and end caps)
   * - tile outline
     - 110 x 71 um
     - 110.16 x 83.16 um
   * - utilization
     - 58% after routing
     - 53.9% placed, 57.9% with a 4% reserve
   * - setup slack, ``func`` and ``capture``
     -
     - +67.6 ps
   * - hold slack
     -
     - +14.0 ps

The equivalence check of the placed netlist against the RTL, with scan
enable held at 0, found them equivalent, and the early sign-off run on the
placed DEF passed.

Power grid
----------

A trial clock tree and a power estimate at TT with an input activity of 0.2
gave about 42 mW a tile (4.6 W/mm2), well above the plan's 1.5 to
1.9 W/mm2. With M5 and M6 straps at stock-like pitches of 5.4 um the static
drop estimate was 1.18%, against the tile's 0.4% share. With M5 straps at a
1.8 um pitch and M6 at 2.7 um it is 0.17%. Both figures are estimates. The
trial clock tree is not part of the flow, and the figures rest on an
assumed activity, not the workload's.

Not checked
-----------

No clock tree, hold repair or routing has been run, so there is no overflow,
DRC count or FF corner figure yet. Hold at +14.0 ps is with ideal clocks.
The equivalence check compares the functional view only, with scan enable at
0, and the scan outputs are left out of it.
