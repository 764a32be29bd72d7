Release notes
=============

Release 1.2
-----------

Release 1.2 is commit ea045fa, the third hand-off, on the RTL of 79d1b04.
The tile is that of release 1.1, and the top was laid out again from
synthesis. On the layouts that its flow builds both levels' whole sign-off
runs end in SIGNOFF PASS, and the project's flat timing across both levels
passes (setup +3.1 ps at SS, hold +6.3 ps at FF, port registers within
21.5 ps and 17.9 ps of their mean). The size target is missed (298,502
routed cells and macros against about 224,000), and the top's hand-off
timing model reads the bank inputs' hold up to 8.6 ps at SS (4.0 ps at FF) better than flat
timing, as listed in ``signoff/pending``. The release bars and ``make
signoff`` from a clean checkout were not run for this release.

Changes
~~~~~~~

- Decode's ``MATMUL`` issue stage holds two commands and takes one in the
  cycle in which the sequencer takes one, and the weight queue takes a
  ``WEIGHT_LOAD`` in the cycle in which the sequencer starts a load. A
  command after one of a single vector now starts in the next cycle, and a
  weight load behind two one-vector commands no longer delays the command
  after it. The testbench's model no longer excuses idle tile-0 cycles
  after short commands.
- The top's hand-off Liberty carries the on-chip derates of the block's
  inner clock and data paths in every input's setup and hold check, the
  tiles' included, and is written on sign-off's parasitics. ``make
  model-flat`` compares it with flat timing at every input port.
- Sign-off's power analysis adds 5 mW to each FIFO macro, so its static IR
  check runs at the specified load.
- CI holds the placed top to the floorplan and scan targets, macro
  orientation included.
- The last pass of the sign-off view ECO stacks up to three clock stages on
  one register and gives larger drives to gates on paths from input ports
  that threshold swaps leave short of their margin.
- The Interface specification states what it had left open: the core
  reset's registers, writes to read-only registers, unlisted bits, STATUS
  bit 1, Test-Logic-Reset and withdrawn BIST starts, the TAP controller's
  relation to IEEE 1149.1, when the ready outputs are low, exact load, swap
  and BIST latencies, the ring node's view of a core reset, and a ring
  reset during a response.

Release 1.1
-----------

Release 1.1 is commit 11ba115, the second hand-off, with the RTL still
frozen at commit 322575b. On the layouts that its flow builds both levels
are signed off: the tile's and the top's whole sign-off runs and their
release bars end in SIGNOFF PASS. The project's flat timing across both
levels passes: port and register paths meet setup at SS (+5.4 ps) and hold
at FF (+4.3 ps), and the port registers of both levels lie within 28.4 ps
(SS) and 16.0 ps (FF) of their mean, against 30 ps. The size target is
missed (291,416 routed cells and macros against about 224,000), as listed
in ``signoff/pending`` and in the Integration notes (Known weaknesses).

``make signoff`` from a clean checkout of 11ba115 rebuilt the same layouts
and passed all but the top's routing check, which one of its router
sessions did not finish: the machine's out-of-memory killer ended it while
another run shared the machine.

Release 1.1 was first named at commit 05d3404, whose layouts missed flat
port setup by 4.4 ps at SS and whose tiles' budgets had not been derived
again from the margins of the new clock tree. Commit 11ba115 replaces it;
its tile and its top up to the fill stage are those of 05d3404.

Changes
~~~~~~~

- The sign-off view ECO holds setup ends of paths from the top's input
  ports 10 ps over its target, by threshold swaps within the hold target.
  Flat timing counts the port budgets from a tile register that arrives
  7.1 ps (SS) after the top register that the top's sign-off counts from,
  and had missed ``dma_data`` setup by 4.4 ps for it.
- The tile-pin margin of the ECO is 30 ps, the largest gap measured pin by
  pin between flat timing and the top's sign-off on the tile's model
  (27.7 ps, ``ub_rdata``). The step that takes surplus delay cells out
  before a tile pin puts a cell back where its loads' slew would reach
  250 ps, and the ECO's slew repair lists only load pins.
- The tiles' input hold budgets were derived again from the measured
  margins. A bank budget of -25 ps was built and not kept: the top then
  put slower delay cells before the tile pins, and its ECO did not finish
  taking the surplus out. The budgets stay at -40 ps and 0 ps.
- Each group of the top's scan lockup latches has a leaf of its own, one
  to three levels higher in its slot's tree, so that the latches open on
  their slot's time: sign-off clocks a latch at its falling edge, which the
  trunk and trees pass 55 to 63 ps more slowly than the rising one. The
  latches had failed the top's port-register skew (61.8 to 64.6 ps from the
  mean, against 50 ps); they now lie within 38.0 ps.
- The sign-off view ECO runs a fourth pass, which gives a register whose
  setup end is still short a clock stage of its own (three BIST result
  registers), and holds setup ends at the tiles' input pins 25 ps (now
  30 ps) over its target for the tile model's missing derates, taking out
  delay cells that hold no longer needs there.
- Flat timing reads port budgets as sign-off reads them, from the
  reference pin's late arrival for ``-max`` and early arrival for ``-min``
  with no common-path credit, and names its reference pins.
- The top's registers and macros hang on a mirror image of the tile tree,
  one leaf and tree for each of seven slots, fed one trunk stage above the
  reflection point. Clock gates whose registers span slots are copied into
  each slot.
- The sign-off view ECO runs in passes, each on sign-off's view of the
  layout before it. The first two add BUFx4 stages ahead of each slot's
  leaf until the slot's registers meet the tiles' at SS and FF. The port
  registers of both levels, flat, now lie within 28.4 ps (SS) and 16.0 ps
  (FF) of their mean, against 133.0 and 85.0 ps at commit aca5009.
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
