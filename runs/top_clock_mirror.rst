Top clock branch on the tiles' time
===================================

At commit aca5009 the top's port registers were clocked 110 to 140 ps after
the tiles' at SS, and flat timing across both levels missed its port paths
by -186.0 ps of setup at SS and -77.2 ps of hold at FF (run record "Flat
port registers"). This record finds what moved the arrivals, rebuilds the
top's clock branch so that its registers land on the tiles' time at SS and
FF, and gives the result on the routed layouts built by the flow of commit
84009f3.

Where the arrivals moved
------------------------

Each commit between 22194fb (the routed top of the specification's Clocking
table) and aca5009 that can change the top's clock was built from RTL to the
top's clock-tree stage in a scratch worktree, two threads, and its arrivals
read at SS and FF on placement estimates (midpoint of early and late
arrival; tiles as pin arrival plus the inner latency of their timing model).
The builds repeat exactly: aca5009 gives the figures of d4c4dda line for
line.

.. list-table:: Top's port registers against the tiles', placement estimates
   :header-rows: 1

   * - Commit
     - Change
     - Tile pins, SS (ps)
     - Tile inner latency, SS (ps)
     - Offset, SS (ps)
     - Offset, FF (ps)
   * - 22194fb
     - routed top of the Clocking table
     - 700.7 to 715.4
     - 154.1
     - -19.8
     - -23.0
   * - 42e23e2
     - tile input hold budgets
     - 700.7 to 715.4
     - 154.0
     - +20.6
     - +4.6
   * - e64b9b2
     - macro clock buffers, wide leaves cut
     - 700.7 to 715.4
     - 154.0
     - +24.7
     - +9.9
   * - d6e9ba5
     - port buffers kept from placement on
     - 700.7 to 715.4
     - 154.0
     - +11.3
     - -1.0
   * - f7ef4bd
     - tile of 294 rows
     - 694.5 to 708.7
     - 145.5
     - -4.4
     - -13.4
   * - 75b17f9, aca5009
     - tile repair with scan enable free
     - 694.5 to 708.7
     - 145.5
     - +80.1
     - +35.9

The trunk and the top branch's tap (``clock_top_leaf``, 399 ps at SS) did
not move in any of these builds, except 3 ps to the split with the shorter
top of f7ef4bd. Every move of the top's registers came from the tree below
the tap, which has 11 to 13 levels of 30 to 45 ps. The top is synthesized
against the tile's SS timing model, so a tile change gives a new top
netlist, placement and tree, and the tree gained or lost two levels without
a change to the clock scripts: +40 ps at 42e23e2, -31 ps at f7ef4bd and
+85 ps at 75b17f9, whose tile differs by three buffers. The macro clock
buffers moved the mean by 4 ps and took the BIST outlier in from 85 to
34 ps from the mean. The slew bound at register clock pins was never
called by a committed flow. The tile of 294 rows moved the tiles' registers
15 ps earlier at SS.

The tile pins moved from about 620 ps (Clocking table) to 666 ps (run
record "Flat port registers") by extraction alone. The aca5009 top routed
and read with the router's extraction has its tile pins at 615.4 to
626.0 ps at SS, within 2 ps of the table, against 659.6 to 672.9 ps on
sign-off's parasitics. With the router's extraction the top's registers
came 109.5 ps after the tiles' at SS and 57.3 ps at FF, so the offset itself
was not an extraction effect.

A branch built like the tile's
------------------------------

The top's registers now hang on a mirror image of the tile tree about
``clock_trunk_4``, where the trunk leaves the macro field: the trunk stage
below that point, the split, two quarter and four pair buffers and a leaf
for each slot, each at the reflection of its tile counterpart and with the
same cell. The macro field and the top logic block are cut into seven slots
that mirror tiles 1 to 7, and each slot's registers get their own tree from
their leaf (``clock_top_tap_1`` to ``_7``). A clock gate whose registers lie
in several slots is copied into each (two gates, five copies). On placement
estimates this tracked the tiles at both corners (worst port register 17.6 ps
from the mean at SS and 19.1 ps at FF).

Sign-off's extraction did not agree. On the first routed mirror the top's
registers came 90 ps (SS) and 70 ps (FF) after the tiles'. The stage
arrivals show where:

.. list-table:: Mirror against tile tree, sign-off's parasitics of the filled layout
   :header-rows: 1

   * - Stage
     - Tile tree, SS (ps)
     - Mirror, SS (ps)
     - Tile tree, FF (ps)
     - Mirror, FF (ps)
   * - stage below ``clock_trunk_4``
     - 474.1
     - 477.4
     - 356.3
     - 359.2
   * - split
     - 544.4
     - 558.9
     - 407.6
     - 419.8
   * - quarter buffers
     - 615.5 to 619.9
     - 647.2 to 684.8
     - 459.4 to 463.1
     - 484.8 to 516.4
   * - pair buffers
     - 656.8 to 662.3
     - 685.4 to 746.2
     - 487.1 to 491.9
     - 511.3 to 560.4
   * - leaves
     - 678.6 to 703.2
     - 701.2 to 791.4
     - 499.6 to 521.1
     - 521.0 to 594.3

The wires are the same on both sides (183 um of M7 from split to quarter,
88 um from quarter to pair), but over the tiles nothing but the grid runs
beside them, while the mirror runs among the buses of the centre channel
and the top logic. Sign-off extracts the split's net at 44.5 fF and the
mirror's at 68.3 fF, and the south quarter's at 22.1 fF against 47.1 fF,
of which 37.6 fF couple to signal nets (0.08 fF on the tile side). The
mirror's quarter buffer then sees a 233 ps edge against 114 ps. The
router's placement and global-route estimates carry no coupling, so they
cannot see this.

Three attempts
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top's port registers against the tiles', sign-off parasitics
     - Result
   * - mirror with a latency target at the tree stage: buffer stages between
       a slot's leaf and its tree while the slot's registers are early on
       placement estimates
     - +90 ps (SS), +70 ps (FF); port registers 94.2 ps (SS) and 78.9 ps
       (FF) from their mean
     - the target was met on estimates and missed on sign-off's wires
   * - the same with double width and triple spacing on every trunk,
       tile-tree and mirror net, and the tree builder's rule on every level
       below the taps
     - +100 ps (SS), +80 ps (FF); 117.5 ps and 89.7 ps from the mean
     - the detailed router wrote every segment of these nets as a taper at
       the default width, so sign-off saw the same wires, while the
       estimates, which priced the wider wire, moved the tree stage's target
       170 ps earlier
   * - mirror fed from the trunk stage beside its first buffer, one stage
       above the reflection point, and the latency target moved to the
       sign-off view ECO, which times the taps on sign-off's parasitics of
       the filled layout
     - top's port registers at a mean of 850.3 ps against the tiles' 839.2
       to 861.5 ps (SS), 606.5 ps against 605.8 to 625.4 ps (FF); port
       registers 25.4 ps (SS) and 13.1 ps (FF) from their mean
     - met at both corners

The third attempt is the flow as committed. Feeding the mirror one trunk
stage higher takes out a BUFx16f stage and 183 um of the wire that couples,
so every slot starts early at both corners (42 to 170 ps at SS, 35 to
116 ps at FF), and the latency target then adds whole BUFx4 stages ahead of
each slot's leaf. It reads each slot's mean register arrival and the tiles'
mean at SS and FF (``func``), measures a trial stage at both corners, and
takes the number of stages that brings the slot nearest the tiles at the
worse of the two corners. A stage is 26 to 37 ps at SS and 16 to 22 ps at
FF.

The stages move sign-off's reference registers, which the port budgets
count from, so the ECO runs three times, each pass on sign-off's view of
the layout before it. The first pass added 23 stages and the second six
more, since a trial stage, timed without the wires of the nets that it
cuts, reads more delay than it adds. The third pass adds none: it replaces
the latency step, because taking a trial stage out again drops the
parasitics of the routed clock net, and with them that pass read +3.8 ps on
bank-input paths that sign-off failed by 18.4 ps. From the second and third
passes' reports:

.. code-block:: text

   16_signoff_eco_2_latency.rpt
   target: tiles' port registers at 848.8 ps (SS) and 614.3 ps (FF)
   clock_top_tap_1: 11 registers, +1.8 ps (SS) and -15.6 ps (FF) from the target, ... 0 stages
   clock_top_tap_3: 383 registers, -6.8 ps (SS) and -25.2 ps (FF) from the target, ... 1 stages
   clock_top_tap_7: 2367 registers, -21.1 ps (SS) and -22.1 ps (FF) from the target, ... 1 stages

   16_signoff_eco_3_slack.rpt
   func_SS      setup_wns_ps       3.8 setup_tns_ps         0.0 hold_wns_ps       5.1 hold_tns_ps         0.0
   func_FF      setup_wns_ps     114.7 setup_tns_ps         0.0 hold_wns_ps       1.9 hold_tns_ps         0.0

Commit 2c82c43 read the stage delay off a first-pass stage in every later
pass. Its first pass then added 28 stages and left 1,453 hold ends against
363, and was stopped after 48 minutes; 84009f3 went back to the first and
second passes of c601e88, whose layouts this build keeps, and leaves the
latency step out of the third pass alone.

Result
------

The arrivals are on sign-off's parasitics of the final top (``make
top-signoff``), with each tile at its pin arrival plus the inner latency of
its timing model, as the flow's arrival reports count them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile clock pins (ps)
     - Tiles' port registers (ps)
     - Top's port registers (ps)
     - Worst from the mean (ps)
   * - SS, aca5009 (run record "Flat port registers")
     - 659.6 to 672.9
     - 802.8 to 831.1 (flat)
     - 849.0 to 960.5
     - 133.0 (flat)
   * - SS, this build
     - 693.7 to 716.0
     - 839.2 to 861.5
     - 838.2 to 874.5, mean 850.3
     - 25.4
   * - FF, this build
     - 515.5 to 535.1
     - 605.8 to 625.4
     - 599.6 to 621.1, mean 606.5
     - 13.1

Sign-off's whole runs on these layouts: the tile ends in SIGNOFF PASS, and
its release bars too. The top ends in SIGNOFF FAIL on one check, its own
port registers' skew, and passes the other 29 checks, slack with +3.1 ps
of setup at SS and +1.9 ps of hold at FF:

.. code-block:: text

   FAIL  clocks       29 of 38 items passed, 5066 s
           fail port_skew/func/SS/core_clk: 0.061849 ns (at most 0.05), scan_lockup_top_9/CLK at 0.9143, mean 0.8524; 32 of 2468 port registers over
           fail port_skew/func/FF/core_clk: 0.064284 ns (at most 0.05), scan_lockup_top_0/CLK at 0.6707, mean 0.6064; 32 of 2468 port registers over
   SIGNOFF FAIL sds (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

The 32 scan lockup latches, at the north edge of the top logic, take their
clock from the tree of slot 7 and open on the falling edge. This record's
arrival reading, midway between early and late rising arrival, put them
within 7 ps of the mean, and the flow's latency target counts them the same
way, but sign-off reads them 62 to 65 ps after the mean at every corner. At
aca5009 the top passed this check at 40.9 ps. Their cause was not read
further, and no fix was built: the session ended with this run. The top's
release bars were started and stopped, since they cannot pass with this
check failing.

``make flat-timing`` on sign-off's parasitics of both final layouts:

.. code-block:: text

   run           setup_ps  setup_tns   hold_ps   hold_tns reg_setup  reg_hold  port skew (ps)
   func_SS          -32.9    -1408.3       5.1        0.0       5.4       5.1  core_clk 20.2, ring_clk 0.6, tck 1.6
   capture_SS       -32.7    -1395.0       5.1        0.0       5.4       5.1  core_clk 20.2, tck 1.6
   bist_SS          -13.7     -198.6       5.1        0.0       5.4       5.1  core_clk 20.0, ring_clk 0.6, tck 1.6
   func_FF          115.7        0.0       1.9        0.0     115.7       1.9  core_clk 17.4, ring_clk 0.8, tck 1.2
   dma_ready (output)                   1254.58 1287.44  -32.86 (VIOLATED)
   g_tile[5].u_tile/u_input.input_data[355]$_DFFE_PP_/D  1748.08 1761.74  -13.67 (VIOLATED)

Hold, register paths and the port registers' spread now pass at both
corners. The port-register spread counts registers only: the summary had
counted the fifo skid slices' clock gates, which sit 50 to 80 ps ahead of
their registers, and gave 82.4 ps (SS) and 59.2 ps (FF) with them.

Port setup still misses at SS, by 32.9 ps on ``dma_ready`` and
``wl_data`` outputs and by 13.7 ps on bank inputs into the tiles. The
constraints count a port budget from the register nearest the mean arrival
of all registers. The top's sign-off, which reads the tiles by their
models, takes a top register (``u_instr_queue.entry_q[6][8]``, about
853 ps at SS); flat timing takes one among the tiles' 82,000 registers,
whose mean is set by the 8,514 skew registers of each tile behind its line
clock gate, 40 to 60 ps after the tile's port registers (a skew register of
tile 4 at 908.8 ps, late, at SS). The port paths meet the top's sign-off
with a few ps, so they miss flat by about that difference. The bank inputs
also carry about 200 ps of hold delay at SS: the hold window at a tile's
pin, with no common clock path credited at the tile's edge and 5% derates
on about 600 ps of insertion at FF, takes three delay cells in the top
band.

Budgets
~~~~~~~

The tile was not built again, so its input budgets stand (specification,
Tile port budgets). Flat timing holds every path across a tile edge at FF
with at least 1.9 ps, and the top pads the bank inputs in its band as
before.

On the top-to-tile command path of the earlier record
(``u_cmd_pipe.data_q[1][35]`` into ``g_tile[0].u_tile/u_queue.cmd_data_q[35]``)
flat timing now reads +204.7 ps at SS and the top's timing on the tile's
model +219.3 ps: the top's registers moved about 210 ps earlier against
this path's capture. The 14.6 ps between the two readings are the derates
that flat timing puts on the tile's inside and the model does not carry,
since the views are written without derates: 5% early on the tile's
137.2 ps of inner clock (7.2 ps) and 5% late on 109.4 ps of data path
inside the tile (5.2 ps), the rest slew and pin loads. It was not closed at
its cause, which is a change of the tile's views and a new top, nor given a
margin in the top's budget; the top-to-tile paths have about 200 ps to
spare.

Size
~~~~

The top's delay cells rose from 10,815 (aca5009) to 17,602, with 397 more
from the sign-off view ECO, and the top from 64,883 to 72,300 routed cells;
the tiles are unchanged (27,590 each). Where the new delay cells sit was
not broken down.

Pictures
--------

The clock network before (the tree stage of commit d4c4dda) and after (the
routed top of this build), drawn by ``scripts/clock_picture.py`` with north
to the left: trunk and tile tree in red, the top's branch in blue, macro
clock buffers in green, the tree builder's subtrees in violet.

.. image:: ../doc/images/sds_clock_before.png
   :alt: clock network before, one branch off clock_trunk_4 back to the top logic

.. image:: ../doc/images/sds_clock.png
   :alt: clock network after, mirror of the tile tree over the macro field and top logic

The routed top in segments (``make pictures-routed``): SRAM macros orange,
tiles green, standard cells blue, taps and fill grey, clock wiring red.

.. list-table::
   :header-rows: 1

   * - Segment
     - Picture
   * - top logic block and north band
     - ``doc/images/sds_routed_north.png``
   * - macro row, two SRAMs and the centre channel
     - ``doc/images/sds_routed_macro_row.png``
   * - macro row 0, ``clock_trunk_4`` and tile 0
     - ``doc/images/sds_routed_join.png``
   * - tile 3 with its channels and the east and west bands
     - ``doc/images/sds_routed_tile_3.png``

Not checked
-----------

The trial builds of the cause section were not routed, except aca5009. The
mirror's stage arrivals, the wires' capacitance and the two command-path
readings came from probe scripts in the router, which are not committed.
The attempts before the committed one were built and timed on the filled
layout only, not signed off. The tile's input budgets were not derived
again. ``make signoff`` was not run from a clean checkout.
