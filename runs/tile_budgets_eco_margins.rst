Tile budgets and ECO margins from the measured margins
======================================================

Release 1.1 at 05d3404 left two items of its closure open: the tiles' input
budgets had not been derived again from the margins measured with the new
clock tree, and flat timing across both levels missed port setup by 4.4 ps
at SS (run record "Lockup latches on the port registers' time, flat port
budgets"). This record measures the margins on the layouts of the flow of
8255e85, derives the budgets and the top's ECO margins from them, and gives
the results of the top rebuilt with them from its fill stage on (flow of
11ba115). The tile is that of release 1.1 at 05d3404, rebuilt unchanged.

Measured margins
----------------

Each tile input pin was read twice on sign-off's parasitics of the 8255e85
layouts: in the top's sign-off view (the tile as its timing model, ``func``
at SS and FF) and in flat timing (``func`` at SS and FF, both levels'
netlists and parasitics). Worst over the eight tiles, setup at SS, hold at
FF; the gap is the largest difference between the two readings at one pin.
Both readings were taken in sessions outside the flow (the flat timing
script and the ECO's sign-off view, each with a pin-by-pin slack dump
added); no make target repeats them.

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Setup, top's sign-off / flat (ps)
     - Setup gap (ps)
     - Hold, top's sign-off / flat (ps)
     - Hold gap (ps)
   * - ``ub_rdata`` (4,096 pins)
     - +68.7 / +43.8
     - 27.7
     - +40.0 / +29.3
     - 11.7
   * - ``cmd_in_data`` (336)
     - +121.7 / +106.9
     - 15.2
     - +45.9 / +39.4
     - 7.4
   * - ``cmd_in_valid`` (8)
     - +98.6 / +85.3
     - 13.4
     - +56.5 / +48.7
     - 7.8
   * - ``scan_down_in`` (256)
     - +140.8 / +125.6
     - 21.6
     - +301.3 / +298.5
     - 8.1
   * - ``scan_up_in`` (256)
     - +124.9 / +113.1
     - 14.2
     - +574.3 / +567.3
     - 8.6
   * - ``rst_in``, ``scan_en_in`` (16)
     - +179.9 / +164.7
     - 15.3
     - +104.9 / +99.1
     - 6.2

The worst flat hold at a bank input was ``ub_rdata[3365]`` into tile 6
(+29.3 ps), and at a command input tile 3's ``cmd_out_data[40]`` into
tile 4 (+39.4 ps).

The port budgets' reference registers, late and early arrival of the rising
edge (``func``):

.. list-table::
   :header-rows: 1

   * - Reading
     - SS (ps)
     - FF (ps)
   * - top's sign-off: ``u_fifo.g_skid[1].data_q[312]`` (SS),
       ``u_fifo.g_skid[1].data_q[243]`` (FF)
     - 765.4 / 869.1
     - 551.0 / 625.1
   * - flat timing: ``g_tile[1].u_tile/u_reader.rows_pipe[1][5]`` (SS),
       ``g_tile[2].u_tile/u_queue.entry[6][37]`` (FF)
     - 769.3 / 876.2
     - 554.1 / 629.1
   * - mean arrival of the top's 4,885 registers against the tiles'
       81,944 (midpoint of early and late)
     - 817.3 against 823.1
     - 587.8 against 591.8

Flat timing counts an input's budget from its reference's late arrival for
setup, so every input port had 7.1 ps less setup flat than in the top's
sign-off at SS. Its ``dma_data`` inputs into the FIFO's skid registers run
through delay cells for hold (two ``HB4xp67`` on ``dma_data[124]``), and
held 22 to 35 ps of hold at FF in the top's sign-off.

Derivation
----------

Tile input hold budgets. A budget is raised by the flat hold margin at its
pins less a guard of 15 ps for the change from one layout to the next, and
rounded to 5 ps:

- ``ub_rdata``: 29.3 - 15 = 14.3, so -40 ps becomes -25 ps.
- command inputs: 39.4 - 15 = 24.4, but the budget stays 0 ps. These
  inputs take the command outputs of the tile above, whose hold budget is
  0 ps; raising one side alone would leave the pair unbalanced, and raising
  both would move the padding from one tile's inputs to the other's outputs.

The setup budgets stay (470 ps and 525 ps): the top met them with 43.8 ps
and 85.3 ps to spare flat, and the tile met them at its own sign-off.

The top's ECO margins:

- Setup at tile input pins: the largest gap, 27.7 ps, rounded up to 30 ps
  (25 ps before). The same margin stays the hold that the surplus-delay-cell
  step keeps at a tile pin.
- Setup at input ports: the reference offset of 7.1 ps, with 3 ps for the
  move of the top's mean from one layout to the next: setup ends of paths
  from input ports are held 10 ps over the setup target. Threshold swaps do
  it, within the hold target.

A latency stage (a ``BUFx4``) is 15 to 30 ps, so moving the top's mean by a
few ps onto the tiles' was not open to the latency target.

The bank budget tried
~~~~~~~~~~~~~~~~~~~~~

With ``ub_rdata`` at -25 ps the tile was rebuilt: its delay cells went
from 2,376 to 1,915, and its own timing stayed met (setup +36.2 ps at SS,
hold +6.8 ps at FF, at the flow's final stage). The top, rebuilt on the
new views from synthesis on, then carried slower delay cells before the
tile pins: 5,978 cells of the ``HB`` kind among 11,392 delay cells in the
buffer chains that end at tile input pins, against 2,925 among 12,794 on
the release 1.1 layout (count of the fill stage's netlist). The top's
repair reads hold at the tile pins on its own timing, not on sign-off's.
Setup at the tile pins then fell under the ECO's margin, and the ECO's
first pass spent over 30 minutes taking delay cells out one at a time
(523 cells taken out, each kept out or put back) without finishing. The run was stopped, and the budget
stays at -40 ps. Two sign-off runs of that tile (whole run and release
bars) were stopped with it.

Changes (5b92b4f, 11ba115)
--------------------------

- ``constraints/sds_tile/tile_ports.sdc``: the comments give the measured
  margins and the budget tried; the budgets are unchanged, so the tile's
  layout and views are those of release 1.1.
- ``flow/sds/16_signoff_eco.tcl``: the tile-pin margin is 30 ps, and a new
  step holds setup ends of paths from input ports 10 ps over the setup
  target by threshold swaps within the hold target. A delay cell taken out
  before a tile pin is put back if the slew at its loads reaches 250 ps.
- ``flow/sds/threshold_eco.tcl``: the slew repair lists only load pins. A
  driver pin over its limit had stopped the first pass of a run that read
  another layout's sign-off view (a build folder put together by hand, not
  the flow).

Sign-off view ECO
-----------------

The top was rebuilt from the fill stage of release 1.1 (the same database),
so only the four ECO passes ran again.

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock stages
     - Threshold swaps (setup, hold)
     - Swaps for the input-port margin
     - Delay cells
     - Sign-off's slack check after it
   * - 1, on ``16_fill``
     - 14 latency stages
     - 77, 1
     - 136 (252 ends under 13 ps)
     - 11
     - setup -24.0 ps, hold +2.6 ps
   * - 2
     - 3 latency stages
     - 187, 0
     - 311 (547 ends)
     - 15
     - setup -1.0 ps, hold +4.3 ps
   * - 3
     - none
     - 0, 0
     - 43 (68 ends)
     - 0
     - setup -1.0 ps, hold +4.3 ps
   * - 4
     - 3 useful-skew stages
     - 0, 0
     - none (no end under 13 ps)
     - 0
     - setup +10.8 ps, hold +4.3 ps (final layout)

The surplus-delay-cell step at the tile pins found no setup end under
33 ps in any pass. The fourth pass gave the same three BIST registers a
clock stage as in release 1.1 (``u_bist.group_fail_q[214]``, ``[199]``,
``[212]``). Cell counts are those of release 1.1: the passes changed
flavours, not cells.

Results
-------

.. list-table:: Flat timing on the final layouts (``make flat-timing``, sign-off's parasitics of both levels)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Register paths, setup (ps)
     - Port registers from their mean (ps)
   * - func, capture SS
     - +5.4
     - +10.8
     - +5.4
     - 28.1
   * - bist SS
     - +5.4
     - +10.8
     - +5.4
     - 28.4
   * - shift SS
     - +863.5
     - +10.8
     - +4,505.4
     - 28.1
   * - func, capture FF
     - +113.4
     - +4.3
     - +113.4
     - 15.7
   * - bist FF
     - +113.4
     - +4.3
     - +113.4
     - 16.0
   * - shift FF
     - +882.1
     - +4.3
     - +4,613.4
     - 15.7

Flat timing passes in every mode and corner. The worst setup ends at SS
are ``u_fifo.line_data_q[785]/SI`` (+5.35 ps, a register path), then
``u_fifo.g_skid[0].data_q[46]`` from ``dma_data`` and
``u_instr_queue.entry_q[5][43]`` from ``instr_data`` (+5.79 ps each); the
worst hold end at FF is ``u_fifo.wl_data_q[146]/SI`` (+4.33 ps). Flat
timing's reference register at SS is now
``g_tile[1].u_tile/u_queue.cmd_out_data[3]`` (late 877.9 ps) and at FF the
top's ``u_fifo.pin_wdata_q[108]``. ``make flat-timing-bad`` failed on its
two doctored reports, as it must.

Paths out of the tiles, read flat on the final layouts in a session
outside the flow (``func``; setup at SS, hold at FF), worst over the eight
tiles:

.. list-table::
   :header-rows: 1

   * - Tile outputs
     - Setup (ps)
     - Hold (ps)
   * - ``scan_up_out`` into the top (tile 0 into ``u_fifo.line_data_q[785]/SI``)
     - +5.4
     - +567.6 (tile to tile)
   * - ``scan_down_out``, tile to tile
     - +125.4
     - +563.6
   * - ``cmd_out_*``, tile to tile
     - +647.6
     - +39.4
   * - ``row_data``, ``row_valid``, ``row_swap`` to the ports
     - +312.2
     - +66.1
   * - ``ub_req``, ``ub_addr`` to the ports
     - +294.3
     - +70.9

The tightest of them, tile 0's scan segment into the top's FIFO register,
is the flat worst setup end above.

Sign-off
~~~~~~~~

The top's whole sign-off run on the final layout ended in SIGNOFF PASS
(30 checks passed; frozen, antenna, faults and record not applicable) and
was recorded in ``runs/signoff.csv``: setup +10.8 ps (SS), hold +4.3 ps
(FF), port registers within 21.8 ps (SS), 29.5 ps (TT) and 37.9 ps (FF) of
their mean over the four modes, the latest being ``scan_lockup_top_27``
(TT) and ``scan_lockup_top_16`` (FF). The tile is that of release 1.1; its
whole run recorded in ``runs/signoff.csv`` is that of the 84009f3 records,
and a whole run of the same tile ended in SIGNOFF PASS again within the
clean ``make signoff`` below.

.. code-block:: text

   port_skew/func/SS/core_clk 0.021543 ns (at most 0.05), u_fifo.wl_data_q[969]$_DFF_P_/CLK at 0.7971, mean 0.8186; 0 of 2468 port registers over
   port_skew/func/TT/core_clk 0.02852 ns (at most 0.05), scan_lockup_top_27/CLK at 0.7018, mean 0.6733; 0 of 2468 port registers over
   port_skew/func/FF/core_clk 0.036951 ns (at most 0.05), scan_lockup_top_16/CLK at 0.6264, mean 0.5895; 0 of 2468 port registers over
   SIGNOFF PASS sds: 30 passed; not applicable: frozen, antenna, faults, record

The release bars (``make release``) on the same build folder:

.. code-block:: text

   sds_tile  SIGNOFF PASS sds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
             setup +35.3 ps, hold +6.3 ps, record 34 of 34 items passed

   sds       SIGNOFF PASS sds: 31 passed; not applicable: frozen, antenna, faults
             setup +10.8 ps, hold +4.3 ps, record 36 of 36 items passed

The top's first release run was ended by the kernel's out-of-memory killer
while four other runs shared the machine; the second, beside the clean
``make signoff`` below only, passed as above.

The project's checks on the final netlists passed: ``make chains``,
``chains-final`` (32 chains, 86,919 flops and 544 lockup latches traced and
shifted), ``bist`` (17 runs, 0 failed), ``capture`` and
``fourstate-final``. ``make final-targets`` fails on the size alone
(291,416 against about 224,000); the SLVT share is 4.5% (top 13,176 cells,
13,136 before), the static IR drop for both levels 0.97% at 1.25 times the
workload's power. ``make views`` wrote its 25 views with a manifest at
11ba115 (working tree dirty with these records only).

Size
~~~~

``scripts/placed_breakdown.tcl`` gives the same counts as on the layouts
of 8255e85: 70,680 routed cells in the top (logic 16,937, port buffers
10,470, setup and limits 26,690, clock tree 429, hold 16,121), 27,590 in
each tile, 291,416 with the 16 macros. The passes swapped flavours and
placed the same 26 ECO delay cells and 20 clock stages as before.

Pictures
~~~~~~~~

``make pictures-routed`` drew the routed top again: its whole view changed
by a few pixels, the segments and the clock network not at all.

``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of 11ba115 with an empty home folder,
in 12,454 s, and ended with exit status 2. It rebuilt both levels from RTL
to the same layouts, byte for byte (``final.def`` and ``final.v`` of both
levels), and:

- the tile's whole run: SIGNOFF PASS (27 passed; the lock check is not
  applicable outside the project's folder);
- the top's whole run: SIGNOFF FAIL, 29 passed, the routing check in error
  (``openroad exited with -9`` in one router session). The kernel's
  out-of-memory killer ended that session while the top's release run
  shared the machine; the clean run's processes had been marked to be
  ended first, to keep the release run. Its slack check read setup
  +10.8 ps and hold +4.3 ps, as in the project's folder, where the whole
  run on the same layout passed every check, routing included;
- flat timing, ``bist``, ``capture``, ``fourstate-final``, ``chains`` and
  ``chains-final``: pass, with the figures above; ``final-targets``: fails
  on the size.

The clean run was not repeated with the machine to itself. Local CI
(``.ci/run`` on a clean clone of 11ba115, empty home folder) passed its 7
steps in 1,036 s.

Not done or not checked
-----------------------

- The tile-pin margin is one figure for all tile pins, the largest gap
  measured; it is not derived per pin, and the tile's model is not written
  with the derates split between its inner clock and data.
- The input-port margin of 10 ps covers a reference offset measured on one
  layout (7.1 ps at SS). Flat timing reads the inputs with 5.8 ps to spare
  on the final layout.
- Hold at tile pins has no margin of its own in the ECO beyond its 1.5 ps
  target; the tiles' budgets leave 29.3 ps flat at the bank inputs.
- The bank hold budget of -25 ps was not kept. A top repair that read hold
  at the tile pins on sign-off's view, or an ECO step that took surplus
  delay cells out in batches, might let it stand; neither was tried.
- The pin-by-pin margins and the reference registers' arrivals were read
  in sessions outside the flow, not by a committed script.
- The lockups' choice aims 13 ps early for a shortfall of the estimates
  measured on one layout (9.7 to 17.0 ps).
