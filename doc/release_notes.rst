Release notes
=============

After release 1.0
-----------------

The changes below follow release 1.0 on main. No release has been named on
them. On the layouts that the flow of commit 84009f3 builds, the tile
passes its whole sign-off run and its release bars. The top's whole run
ends in SIGNOFF FAIL on the skew of its port registers alone (its 32 scan
lockup latches 61.8 to 64.6 ps from the mean, against 50 ps); its slack
passes in every mode. The project's flat timing passes hold, register
paths and the port registers' spread, and misses port setup at SS by
32.9 ps. ``make signoff`` was not run from a clean checkout of 84009f3.

Changes
~~~~~~~

- The top's registers and macros hang on a mirror image of the tile tree,
  one leaf and tree for each of seven slots, fed one trunk stage above the
  reflection point. Clock gates whose registers span slots are copied into
  each slot.
- The sign-off view ECO runs in three passes, each on sign-off's view of
  the layout before it. The first two add BUFx4 stages ahead of each
  slot's leaf until the slot's registers meet the tiles' at SS and FF.
  The port registers of both levels now lie within 25.4 ps (SS) and
  13.1 ps (FF) of their mean, against 133.0 and 85.0 ps.
- Flat timing counts registers only, not clock gates, among the port
  registers, and reports register-to-register slack apart from the port
  paths.
- ``make pictures-routed`` also draws the routed top in segments and its
  clock network.
- A last ECO stage on the top times the filled layout on sign-off's own
  parasitics and reference registers, and mends what sign-off would fail
  there: threshold swaps, buffers midway along long wires over their slew
  limit, sized cells and buffers from the router's setup repair, and delay
  cells at hold ends. The top's port paths now meet their budgets.
- The tile has 294 rows (110.16 by 81.54 um) and routes at 57.4%, within
  1 point of the specification's 58%. The strip is 120.204 by 1,503.630 um.
- The tile's flow repairs slew and load on the scan-enable fanout, which
  its constraints hold constant and its timer had passed over.
- The committed tile views and the sign-off configuration's bump sources
  follow the new outline.
- ``make signoff`` from a clean checkout of commit aca5009 ends with both
  levels at SIGNOFF PASS in their whole runs. Flat timing and the size
  target are still missed.

Release 1.0
-----------

Release 1.0 is the first hand-off of Corrientes-SDS to chip integration,
at commit 0c31cb9. It holds the RTL frozen at
commit 322575b, the flow that builds both levels from RTL to GDS, the
hand-off views from ``make views`` and the records of the runs that made
its figures.

The design is not signed off. ``make signoff`` ran end to end on the
release commit from a clean checkout. The tile passes the sign-off command's
whole run and its release bars. The top's whole run ends in SIGNOFF OPEN,
with misses on port paths alone, by 13.9 ps of setup at SS and 1.6 ps of
hold at FF, so its release bars fail on these open items (SIGNOFF FAIL on slack
alone, with the record check passing). The Integration
notes (Known weaknesses) list every open item with its figure and what it
means at the ports.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL and testbench
     - ``rtl/``, ``tb/``
   * - constraints by mode
     - ``constraints/``
   * - flow scripts, one per stage
     - ``flow/``, with the tool-specific parts in ``tools/``
   * - hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
       SDC and chain definitions, with a manifest
     - ``make views``, into ``build/views``
   * - chain, BIST, capture and four-state simulations of the final
       netlists
     - ``make chains-final``, ``make bist``, ``make capture``,
       ``make fourstate-final``
   * - static IR drop per rail
     - ``make top-ir-final``
   * - sign-off configuration, limits and open items
     - ``signoff/``

Changes since the closure pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's routed stages read the constraints after extraction, so that
  the port budgets count from the register that sign-off also takes as the
  reference. Setup at SS went from -30.6 ps to -13.9 ps.
- The placement stage no longer freezes every ``BUFx2`` cell of the top
  against repair, only the port buffers.
- The ECO stage keeps a hold margin and may remove buffers on late paths.
- ``make views`` also delivers the chain definitions of the whole block and
  of each level.
- ``make release`` runs the sign-off command's release bars at both levels.

Known limits
~~~~~~~~~~~~

The FIFO macros are the kit's ``fakeram7_256x256`` with typical timing only
and no layout, so every FIFO timing figure is an estimate and the macros are
black boxes in the GDS. The position of the array's loader against
``wl_*`` is an open point for the chip.
