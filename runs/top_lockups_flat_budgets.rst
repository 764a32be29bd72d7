Lockup latches on the port registers' time, flat port budgets
=============================================================

On the layouts of the flow of commit 84009f3 the top's whole sign-off run
failed one check: its 32 scan lockup latches lay 61.8 to 64.6 ps from the
mean of its port registers, against sign-off's 50 ps, in every mode and
corner (run record "Top clock branch on the tiles' time"). Flat timing
across both levels missed port setup by 32.9 ps at SS. This record finds
the causes of both, gives the changes of commits 0e7eb23 to a17feba and the
results on the layouts that the flow of commit 8255e85 built in one build
folder (the tile as at aca5009, the top from its clock-tree stage on).

Why the lockup latches were late
--------------------------------

A lockup latch (DLLx1) is transparent while its clock is low. Sign-off
clocks it at its falling arrival less half the period, and a flop at its
rising arrival. Read on sign-off's parasitics of the 84009f3 top, func at
SS (midpoint of early and late arrival):

.. list-table::
   :header-rows: 1

   * - Pin
     - Rising (ps)
     - Falling less 500 ps (ps)
     - Sign-off's figure (ps)
   * - ``rst_pipe_q[0]`` clock pin (flop)
     - 865.8
     -
     - 865.7
   * - ``scan_lockup_top_9`` clock pin (latch)
     - 851.5
     - 914.4
     - 914.3
   * - ``clock_top_tap_7`` (slot 7's tap)
     - 704.1
     - 758.8
     -

So the latches sat on their slot's time by the rising edge, and the falling
edge came 55 ps after the rising one at the tap and 63 ps after it at the
latches: the trunk and the trees pass the falling edge more slowly. The
flow's latency target, which counts rising arrivals, could not see it. The
placement estimates read the same gap as 47 ps, 9.7 to 17.0 ps (SS and FF)
short of sign-off's parasitics.

The change (0e7eb23)
--------------------

The clock-tree stage (``flow/sds/lockup_clocks.tcl``) gives each group of
latches on one leaf net a copy of that leaf buffer at the group's centre,
on one of the nets above the old leaf, through buffers and clock gates up
to the slot's tap. Each such net is tried on placement estimates, and the
one on which the latches open nearest the rising mean of the slot's other
registers at SS and FF together is kept, aimed 13 ps early for the
estimates' shortfall. Sixteen latches ended chains whose last flop sits
behind a clock gate; they now take the ungated clock above it. A lockup
latch only passes that flop's bit on to ``scan_out`` while the chain
shifts, when every clock gate is open by its test enable. The latency
target of the sign-off view ECO counts a latch at its opening edge.

.. list-table:: Lockup groups, clock-tree stage, placement estimates (stage report ``11_clock_tree_lockups.rpt``)
   :header-rows: 1

   * - Old leaf
     - Latches
     - Opening against slot 7's mean before, SS / FF (ps)
     - New leaf on
   * - ``clknet_leaf_0__10008_`` (gated)
     - 7
     - +46.6 / +52.9
     - ``clknet_0_clock_top_tap_7``
   * - ``clknet_leaf_1__10000_`` (gated)
     - 2
     - +47.5 / +55.0
     - ``clknet_0_clock_top_tap_7``
   * - ``clknet_leaf_39_clock_top_tap_7``
     - 8
     - +44.2 / +44.2
     - ``clknet_0_clock_top_tap_7``
   * - ``clknet_leaf_42_clock_top_tap_7``
     - 8
     - +52.0 / +51.7
     - ``clknet_0_clock_top_tap_7``
   * - ``clknet_leaf_4__10004_`` (gated)
     - 3
     - +37.4 / +46.0
     - ``clknet_0_clock_top_tap_7``
   * - ``clknet_leaf_4__10012_`` (gated)
     - 4
     - +37.5 / +46.4
     - ``clknet_leaf_3_clock_top_tap_7``

On the estimates the latches then opened -24.8 to -2.2 ps (SS) and +16.9
to +29.1 ps (FF) from their slot's mean. No tree position suits both
corners better: one stage is 30 ps at SS and 15 to 20 ps at FF, so each
step up the tree moves the two corners apart. The five new branches on the
root of slot 7's tree slowed the slot by 11.6 ps at SS on the estimates;
the latency target then gave slot 7 no stage, where the 84009f3 run had
given it two.

Sign-off view ECO (7cc47aa, 8255e85)
------------------------------------

The ECO ran four passes, each on sign-off's view of the layout before it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock stages
     - Threshold swaps
     - Delay cells
     - Sign-off's slack check after it
   * - 1, on ``16_fill``
     - 14 latency stages
     - 77 setup, 1 hold
     - 11
     - setup -24.0 ps, hold +2.2 ps
   * - 2
     - 3 latency stages
     - 404 setup
     - 15
     - setup -0.85 ps, hold +3.9 ps
   * - 3
     - none
     - 29 setup
     - 0
     - setup -0.85 ps, hold +3.9 ps
   * - 4
     - 3 useful-skew stages
     - none
     - 0
     - setup +2.7 ps, hold +3.9 ps (final layout)

After the third pass one end stayed 0.85 ps short at SS in every mode:
tile 0's ``scan_up_out[30]`` into ``u_bist.group_fail_q[214]/SI``, a path
through ten SLVT buffers over the macro field that no swap, size or buffer
mended. The fourth pass (``16_signoff_eco_4.tcl``, ``clock_skew.tcl``)
gives a top register whose setup end is under the target a BUFx4 between
its leaf and its clock pin where its hold ends and the ends that it
launches keep their targets: ``group_fail_q[214]``, ``[199]`` and
``[212]`` took one (their ends from -7.6, -5.7 and +0.2 ps to +15.9, +17.6
and +23.5 ps on the pass's reading, hold at least 175.8 ps).

Each pass also holds setup ends at the tiles' input pins 25 ps over the
setup target and takes out delay cells on such paths that hold no longer
needs (next section). On these layouts no such end lay under 28 ps in any
pass, so the step removed nothing: in the second pass's view the tile
pins' ends had 70 ps and more.

The tile model against flat timing
----------------------------------

The tile's timing model carries no derates on the tile's inner clock and
data paths. The top derates the model's delay arcs as its own cells, which
matches flat timing for paths out of a tile, but not its setup and hold
arcs, while flat timing derates the inner data late and the inner clock
early. On the 84009f3 layouts, flat timing read ``ub_rdata[2915]`` into
tile 5's ``u_input.input_data[355]`` at -19.0 ps where the top's sign-off
read +3.8 ps: 5% of the tile's inner data path (253 ps, most of it the
tile's own input delay cells) and of its inner clock (142 ps), and 2.4 ps
from flat timing's reference register. The same sum made the 9.8 ps and
14.6 ps gaps on ``u_cmd_pipe.data_q[1][35]`` into tile 0 of the earlier
records. It is now margined in the level that owns the path: the top's ECO
holds setup ends at tile input pins 25 ps over its target. On that path the
top had placed three delay cells (184 ps at SS) before the latency target
moved its clock, and its hold at FF was +100.6 ps. In a trial session on
the 84009f3 layout the step took out 91 of the 123 delay cells that it
tried (31 were put back, one could not be removed), and two of them out
raised that path's setup from +3.1 to +166.0 ps. The margin is not derived per pin, and the
tile's model is not changed: that stays open (see below).

Flat port budgets (a17feba)
---------------------------

Sign-off counts a port delay with a reference pin from the pin's late
arrival for ``-max`` and its early arrival for ``-min``, with no credit for
a shared clock path. Flat timing used OpenSTA's own reading, the early
arrival with that credit. On the 84009f3 layouts it read ``dma_ready`` at
-32.9 ps where the top's sign-off read +38.9 ps: the early arrival of a
tile register (794.0 ps) in place of the late one of a top register
(906.4 ps), less 40.5 ps of credit. Flat timing now reads the budgets as
sign-off does and names its reference pins; on the 84009f3 layouts its port
setup then read -19.0 ps (SS), the tile-model gap above. The summary now
fails a report that read no port budget from a reference pin: ``make
flat-timing-bad`` failed on such a doctored report, and on one without its
hold line, as it must.

Results
-------

.. list-table:: Flat timing on the final layouts (``make flat-timing``, sign-off's parasitics of both levels)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Register paths, setup (ps)
     - Port registers from their mean (ps)
   * - func SS
     - -4.1
     - +10.8
     - +5.6
     - 28.1
   * - capture SS
     - -4.4
     - +10.8
     - +5.6
     - 28.1
   * - bist SS
     - -3.8
     - +10.8
     - +5.6
     - 28.4
   * - shift SS
     - +863.3
     - +10.8
     - +4,505.6
     - 28.1
   * - func, capture, bist FF
     - +113.8
     - +3.9
     - +113.8
     - 15.7 to 16.0
   * - shift FF
     - +880.6
     - +3.9
     - +4,613.8
     - 15.7

The setup misses are ``dma_data`` inputs into the FIFO's skid registers
(``u_fifo.g_skid[0].data_q[124]``: +2.7 ps on the top's sign-off, -4.1 ps
flat). Flat timing takes its reference register among all registers of
both levels, a tile register whose late arrival is 875.9 ps at SS; the
top's sign-off takes a top register at 869.1 ps. The inputs' budgets
therefore start 6.8 ps later flat, and the top's ECO meets its own reading
with a target of 3 ps.

Sign-off
~~~~~~~~

The top's whole sign-off run on the final layout ended in SIGNOFF PASS
(30 checks passed, four not applicable) and was recorded in
``runs/signoff.csv``: setup +2.7 ps (func SS), hold +3.9 ps (FF), port
registers within 22.2 ps (SS), 29.6 ps (TT) and 38.0 ps (FF) of their mean
over the four modes, the latest being ``scan_lockup_top_27`` (TT) and
``scan_lockup_top_16`` (FF). The report's lines for ``func``:

.. code-block:: text

   port_skew/func/SS/core_clk 0.021882 ns (at most 0.05), u_fifo.wl_data_q[969]$_DFF_P_/CLK at 0.7952, mean 0.8171; 0 of 2468 port registers over
   port_skew/func/TT/core_clk 0.0285 ns (at most 0.05), scan_lockup_top_27/CLK at 0.7003, mean 0.6718; 0 of 2468 port registers over
   port_skew/func/FF/core_clk 0.03698 ns (at most 0.05), scan_lockup_top_16/CLK at 0.625, mean 0.5881; 0 of 2468 port registers over
   SIGNOFF PASS sds: 30 passed; not applicable: frozen, antenna, faults, record

The release bars (``signoff run --release``, the commands of ``make
release``) then ended in SIGNOFF PASS at both levels on the same build
folder, with the records of the whole runs in ``runs/signoff.csv``:

.. code-block:: text

   sds_tile  SIGNOFF PASS sds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
             setup +35.3 ps, hold +6.3 ps, record 34 of 34 items passed
   sds       SIGNOFF PASS sds: 31 passed; not applicable: frozen, antenna, faults
             setup +2.7 ps, hold +3.9 ps, port skew 38.0 ps, record 36 of 36 items passed

The tile's release run used 6 cores, beside the top's, in place of the
target's 8; its whole run with ``--record`` is that of the 84009f3 records,
whose tile layout this build did not change.

The project's checks on the final netlists passed: ``make chains``,
``chains-final`` (32 chains, 86,919 flops and 544 lockup latches traced and
shifted), ``bist`` (17 runs), ``capture`` and ``fourstate-final``.
``make final-targets`` fails on the size alone (291,416 against about
224,000); the static IR drop for both levels is 0.97% at 1.25 times the
workload's power. ``make views`` wrote its 25 views with a manifest at
05d3404 (working tree dirty with these records only).

Size
~~~~

The top's routed cells went from 72,300 to 70,680: hold cells from 17,602
to 16,121 and ECO delay cells from 397 to 26, with 297 more repair buffers
(26,690), and 427 fewer in the class of synthesized logic (16,937), which
counts the ECO delay cells. The new leaves (six), the three useful-skew stages and 17 latency
stages (29 before) are in the clock tree's 429.

Margins at the tile pins
------------------------

The tiles' input budgets were not derived again: the tile was not rebuilt,
and a new tile would have asked for the top and both sign-off runs again.
The margins that a new derivation would start from, worst over the eight
tiles in the top's whole sign-off run on the final layout (``func``,
``capture`` and ``bist`` alike; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Setup (ps)
     - Hold (ps)
   * - ``ub_rdata``
     - +68.8
     - +39.5
   * - ``cmd_in_data``
     - +121.8
     - +45.9
   * - ``cmd_in_valid``
     - +99.1
     - +56.5
   * - ``scan_en_in``
     - +245.4
     - +104.9
   * - ``rst_in``
     - +179.8
     - +151.8

The hold margins at ``ub_rdata`` and the command inputs lie 14.5 to
31.5 ps over the 25 ps that the top's ECO keeps at tile pins for the
model's missing derates, so the tile's input hold budgets (-40 ps on
``ub_rdata``, 0 ps on the commands) could be eased by about that much,
which would take delay cells out of every tile. This was not tried.

Not done or not checked
-----------------------

- The tile-pin margin is a constant of 25 ps, not derived per pin from the
  tile's inner paths, and the tile's model is not written with the
  derates split between its inner clock and data.
- The surplus delay-cell step was seen at work only in a trial session on
  the 84009f3 layout; on the committed layouts it found nothing to do.
- The flat reference register's 6.8 ps is not margined in the top's ECO.
- The lockups' choice aims 13 ps early for a shortfall of the estimates
  measured on one layout (9.7 to 17.0 ps).
- The tiles' input budgets were not derived again (see above).
- ``make signoff`` from a clean checkout had not ended when this record was
  written. It ran on a clean clone of 921eed8 (05d3404 and these records)
  in 10,909 s: both whole sign-off runs SIGNOFF PASS, flat timing -4.4 ps
  as above, ``bist``, ``capture``, ``chains``, ``chains-final`` and
  ``fourstate-final`` passing, ``final-targets`` failing on the size; exit
  status 2. Its ECO reports and sign-off views matched this build's. The
  lock check was not applicable there, since the clone lay outside the
  project's folder.
- The flat reference register's offset and the tiles' budgets were taken
  up in the run record "Tile budgets and ECO margins from the measured
  margins".
