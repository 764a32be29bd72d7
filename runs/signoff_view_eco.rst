Sign-off view ECO
=================

The second pass (commit 0c31cb9, record "Port budgets on extracted wires")
left the top with six slack misses, all on port paths: setup -6.9, -8.3 and
-13.9 ps at SS (``func``, ``capture``, ``bist``), -8.1 ps on ``wl_data``
outputs, and hold -1.6 ps at FF on ``dma_data`` into the skid registers.
The flow read the same layout at -10.2 ps (``func``), -22.0 ps
(``capture``) and +8.3 ps of hold in ``func``, so its ECO mended ends that
sign-off did not fail and missed those that it did. This record finds why
the two readings differ, and adds an ECO stage that times the layout as
sign-off does. Commit e68bc39 holds the stage.

Why the flow and sign-off differ
--------------------------------

Each finding comes from a session of the router on the final database of
0c31cb9 (``17_final``), compared with sign-off's reports of the same
layout (``make signoff`` at 0c31cb9).

**Extraction.** With its own extraction the router reads the clock trunk up
to 40 ps faster than sign-off. With sign-off's SPEF
(``parasitics/SS.spef``) read instead, every clock buffer matches
(``clock_trunk_1`` 135.2 ps against 135.1 ps, ``clock_trunk_2`` 139.8 ps
against 139.8 ps). The SPEF alone did not bring the figures together: the
router then read -36.3 ps (``func``, ``wl_data[563]``) and -10.4 ps of hold,
further from sign-off than before.

**Reference register.** The constraints give every port budget of a clock
one reference register, the one nearest the mean clock arrival. Sign-off
times each mode at each corner in a run of its own, so it chooses one per
mode and corner: ``u_fifo.line_data_q[901]`` for ``core_clk`` in ``func``
at SS, ``u_bist.group_fail_q[10]`` at FF, ``u_sequencer.cmd_data_q[22]``
in ``capture`` and ``shift`` at SS, ``u_cmd_pipe.data_q[1][8]`` in
``bist`` at SS, and others at FF. The flow's sessions hold all scenes at
once and rank the registers by their worst distance over all of them. They
also counted the fifo macros' clock pins as registers, since the router
does not mark ``fakeram7_256x256`` as a macro, and chose
``u_fifo.g_group[1].g_macro[2].u_sram.u_macro/clk``. With the macros left
out it chose ``u_bist.step_q[0]``, 9.5 ps from the mean of 4,869 registers
(922.0 ps at SS), where sign-off's choice lay 0.3 ps from it.

**Delays from a reference pin.** For ``wl_data[563]`` sign-off counts the
output budget from the reference pin's late arrival (980.6 ps at SS) with
no credit for the clock path that the pin shares with the launching
register. The router counts from the pin's early arrival and credits the
shared path (79.3 ps on this end). Input budgets follow the same rule:
sign-off takes the late arrival for a ``-max`` delay and the early one for
a ``-min`` delay, and gives no credit.

The sign-off view
-----------------

``flow/sds/signoff_view.tcl`` reads a layout as sign-off does:

- the SPEF of a sign-off run of the slack check on the same layout (the
  make rule runs ``signoff run signoff/sds.toml --only slack -D
  layout=16_fill`` into ``build/signoff/sds_eco_view``);
- each of the four modes at each corner as a mode of its own, with one
  scene;
- the project's constraints, with the reference register of each clock
  taken from the constraints that sign-off wrote for that mode and corner
  (``timing/MODE/CORNER/effective.sdc``);
- each delay with a reference pin set as a delay from the clock's edge, the
  pin's late arrival added for ``-max`` and the early one for ``-min`` (for
  outputs the arrival is subtracted), so that neither timer gives credit
  for a shared clock path.

On the layout of 0c31cb9 it read every scene within 0.1 ps of sign-off:

.. list-table::
   :header-rows: 1

   * - Scene
     - Worst end
     - Sign-off view (ps)
     - Sign-off (ps)
   * - ``func`` SS setup
     - ``wl_data[563]``; ``u_fifo.g_skid[1].data_q[152]``
     - -8.2; -7.0
     - -8.1; -6.9
   * - ``capture`` SS setup
     - ``u_fifo.g_skid[1].data_q[152]``
     - -8.2
     - -8.3
   * - ``bist`` SS setup
     - ``u_instr_queue.entry_q[7][45]``
     - -13.9
     - -13.9
   * - ``capture``, ``shift`` FF hold
     - ``u_fifo.g_skid[0].data_q[502]``
     - -1.6
     - -1.6

The ECO stage
-------------

``flow/sds/16_signoff_eco.tcl`` runs between the fill stage and the final
stage, on the sign-off view of the filled layout:

- Setup ends under 3 ps get faster threshold twins (RVT to LVT, LVT to
  SLVT) of the cells on their data paths, port buffers included. A twin has
  the same outline, pins and metal, so no cell moves and no wire changes. A
  swap stays only if its end gains and the hold slack through the cell
  stays over 1.5 ps or where it stood (``flow/sds/threshold_eco.tcl``).
- Hold ends under 1.5 ps first get slower twins under the same rule, then a
  delay cell (``HB1xp67`` to ``HB3xp67``, RVT) before the register's data
  pin, kept only if the end's setup stays over 3 ps. The new cells are
  legalized with every other cell locked, their nets' wires are removed and
  routed again by incremental global and detailed routing, and the fill is
  placed again.
- The margins stand for the new cells' wires, which the view reads without
  parasitics, and for the view's 0.1 ps.

Tried and dropped on the way:

- The router's own timing repair on the view, limited to threshold swaps,
  reached +4.3 ps and then took the whole repair back because it cost hold
  slack; its hold repair found no room between the fill cells.
- Faster twins of the clock buffers ahead of the hold ends' registers: no
  swap was kept (each pushed some other end of the same buffer under the
  setup target), and the check over all ends of all scenes took 13 minutes.
- Slower twins on the hold paths: none exists; the failing ``dma_data``
  paths hold only RVT delay cells and RVT port buffers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Changes
     - Sign-off (setup, hold, ps)
   * - view check
     - 0c31cb9
     - none; the view's reading against sign-off's
     - -13.9, -1.6 (the view: -13.9, -1.6)
   * - ECO trial
     - 0c31cb9 with the stage run by hand
     - 305 swaps, 26 delay cells; 0 routing violations
     - +2.9, +1.6 (``--only slack,electrical``: slack's only failures were
       the five pending rows with nothing under them)
   * - flow
     - e68bc39, ``make top-gds`` on the working tree's stages
     - 307 swaps, 26 delay cells; 0 routing violations; stage 130 s, its
       sign-off run 5 minutes
     - +2.9, +1.6 (``--only slack,electrical,placement,routing``: all pass
       but the rows to remove)

The router's own final report on the ECO'd layout still reads -10.2 ps
(``func``), -22.0 ps (``capture``) and -0.5 ps of hold, for the reasons
above; sign-off's figures are the ones that count.

The top on the tile of 294 rows
-------------------------------

The tile of 294 rows (run record "Tile of 294 rows") changed the tile's
views, and the top's repairs then ended elsewhere: the router's own reading
after detailed routing was -165.9 ps at SS (against -16.5 ps on the old
tile) and -34.2 ps after its ECO. Sign-off's view of the filled layout read:

- setup -34.0 ps at SS in ``func``, ``capture`` and ``bist``, on
  ``u_cmd_pipe.data_q[1][*]`` into ``g_tile[0].u_tile/cmd_in_data[*]``
  (29 ends), whose paths already run through ten SLVT buffers over about
  700 um, so no threshold twin was left, and on two fifo macro inputs
  (-20.8 ps);
- ten ``remap*/C`` pins at up to 409.8 ps against the 320 ps slew limit, at
  the far ends of single-load wires from ``BUFx3`` drivers, which the
  router's extraction read under the limit.

Commit cd51995 adds two steps to the stage, ahead of the delay cells: a
``BUFx4f`` midway along each wire whose far pin is over its slew limit, and
the router's setup repair (sizes and buffers) where threshold swaps leave
ends under 3 ps. Every new or resized cell is placed again with the others
locked, and its nets are routed again.

.. list-table::
   :header-rows: 1

   * - Trial on the same filled layout
     - Result
   * - the router's ``repair_design`` on the view
     - 474 slew violations and 2,946 long wires found, 6,885 buffers and
       5,996 resized cells; setup fell to -150.0 ps. Dropped.
   * - larger drivers for the slew pins (``BUFx3`` up to ``BUFx24``)
     - four pins came under the limit in the view; six could not. After
       placement and routing one of the four read 326.4 ps in sign-off,
       because the larger driver moved and its wire was routed anew.
       Dropped.
   * - midway buffers for all ten pins, then the setup repair (final)
     - 40 swaps, 10 buffers, 35 resized cells, 0 router violations;
       sign-off's slack (+3.1 ps setup, +6.3 ps hold), electrical and
       placement checks pass (``--only`` run)

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` was started from a clean checkout
of commit 48fa995 at 06:06, with ``make top-gds views`` beside it once the
tile's views stood. The tile's whole run ended in SIGNOFF PASS after
5,083 s. Two faults stopped the top on the way, and the checkout was
fast-forwarded past each fix; neither fix changed an input of the tile:

- The make rule of sign-off's view ran under the shell's ``-e`` and stopped
  on the slack check's exit of 1, and the ECO stage then met the misses
  described above. Commit cd51995 fixed both; the top's stages after fill
  ran on it.
- The top's first whole run stopped at once on the ``rebuilt`` check,
  since the committed tile views were those of the 300-row tile. Commit
  17fbff0 holds the new views, and the top's whole run
  (``make top-signoff SIGNOFF_FLAGS=--record``) ran again on it, 3,966 s.

.. code-block:: text

   SIGNOFF PASS sds_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sds (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, faults, record
   ERROR ir           0 of 2 items passed, 516 s
     drop/VDD: power.sources: ['M9', 4.102, -3.518] lies on no wire of VDD

Every other check of the top passed, slack among them: setup +3.1 ps at SS
(``u_bist.bist_select_q`` into a fifo macro's write data), hold +6.3 ps at
FF, port registers within 39.6 ps of their mean against 50 ps, clock slew
29.6 ps. The IR check stopped on the bump rows at both ends of the shorter
strip, which hang over the die's edge: their fingers are clipped there,
but the source list kept the pad's points beyond it. Commit abf7a20 writes
only the points on the die. The power-grid stage then writes the same
layout byte for byte, so no later stage runs again.

On the same layout and configuration,
``signoff run signoff/sds.toml --only power,ir`` then passes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 211 s
   PASS  ir           2 of 2 items passed, 734 s
     drop/VDD: 0.65671 % (at most 2), 4.6 mV at clock_macro_3 (35.964, 904.77)
     drop/VSS: 0.62643 % (at most 2), 4.38 mV at clock_macro_11 (35.964, 1241.46)

The whole run of the top was not repeated on commit abf7a20 within this
pass, so the top has no recorded SIGNOFF PASS.

The project's own checks ran on the final layouts by their make targets:
``bist``, ``capture``, ``fourstate-final``, ``chains`` and
``chains-final`` pass. ``final-targets`` fails on the size (285,619 cells
and macros against about 224,000) and on the missing IR figure of the
stopped run, and passes utilization (57.4%), channels (9.85 um), SLVT share
(4.8%) and row order. ``flat-timing`` fails: setup -186.0 ps at SS, hold
-77.2 ps at FF, port registers up to 133.0 ps (SS) and 85.0 ps (FF) from
their common mean, against -119.6 ps, -28.9 ps, 66.7 ps and 54.5 ps on the
layouts of 0c31cb9. That growth came with the tile of 294 rows and was not
analysed. ``make top-ir-final`` gives VDD 1.155% and VSS 1.034% against 3%.
CI (``.ci/run`` on a clean clone with an empty HOME) passed on commit
09d8929 in 1,068 s, 7 steps.

make signoff at aca5009
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran end to end from a clean
checkout of commit aca5009 in one invocation, 9,260 s (2 h 34 min), with
nothing run beside it. It built both levels from RTL to GDS, DEF for DEF
the same as the layouts above, and both whole runs end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS sds_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sds: 29 passed; not applicable: lock, frozen, antenna, faults, record
   PASS  slack        84 of 84 items passed, 360 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  clocks       38 of 38 items passed, 3280 s

The lock check has nothing to compare in a clean checkout, which has no copy
of the locked limits beside it. The top's figures are setup +3.1 ps at SS,
hold +6.3 ps at FF, port registers within 40.9 ps of their mean against
50 ps, clock slew 29.6 ps at TT, IR drop 0.657% against 2% and power
224.7 mW. The tile's are those of the run at 48fa995. The recorded figures
in ``runs/signoff.csv`` are unchanged. The log also shows the slack check
of sign-off's view ending in SIGNOFF FAIL (setup -33.6 ps); that is the
filled layout before the ECO stage, which reads it, and the rule goes on.

``make top-signoff SIGNOFF_FLAGS=--record`` had passed on the same layout
before, in 3,628 s, in the build folder of the earlier checkout once it was
fast-forwarded to aca5009.

The own checks ran at the end of the same invocation. ``bist``,
``capture``, ``fourstate-final``, ``chains`` and ``chains-final`` pass.
``final-targets`` fails on the size alone (285,619 cells and macros against
about 224,000) and passes utilization (57.4%), channels (9.85 um), SLVT
share (4.8%), row order and IR (0.94% at 1.25 times the workload's power,
both levels). ``flat-timing`` fails as before (run record "Flat port
registers"). ``make`` therefore ends with status 1.

