Command starts after short MATMULs, model margins and the second top layout
===========================================================================

Decode took a new ``MATMUL`` into its one-entry issue slot only once the
slot's valid register had fallen, in the cycle after the sequencer took the
command. A command after one of a single vector therefore started a cycle
late, and a ``WEIGHT_LOAD`` behind a waiting ``MATMUL`` was decoded late
and delayed the ``MATMUL`` after it. The testbench's reference model had
excused every idle tile-0 cycle near a command shorter than four vectors,
so no run saw it. This record gives the change, the derate margins added to
the hand-off models, and the top laid out again from synthesis on the new
RTL (flow of 6e4de2d). The tile's layout and views are those of release 1.1.

RTL and testbench (79d1b04)
---------------------------

The issue stage now holds two ``MATMUL`` commands and takes one from decode
in the cycle in which the sequencer takes one; the weight queue likewise
takes a ``WEIGHT_LOAD`` in the cycle in which the sequencer starts a load.
The reference model excuses an idle tile 0 only for a full 8-in-32 window,
and ``short_matmul`` sends commands of one vector between longer ones and
ahead of a weight load.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``short_matmul`` (simulator, seed 13)
     - Sign-off bench
   * - one-entry slot (11ba115)
     - 9 mismatches, first "tile 0 idle while MATMUL 142, taken in cycle
       5760 and not held, is queued (Command starts)"
     - not run
   * - two-entry queue (79d1b04)
     - pass
     - 17 of 17 runs, coverage and mutants pass

Synthesis gives the top 16,930 cells (5,115 registers, 19 clock gates),
against 16,734 (5,072 registers) before.

Model margins
-------------

The views step drops ``set_timing_derate`` before ``write_timing_model``,
because a parent derates the model's delay arcs. An input's setup and hold
arcs are checks that already hold the block's inner clock insertion and
input path, and nobody derated them. ``scripts/model_margin.tcl`` times each
input port's worst setup and hold path in the view session and adds 5% of
its data path and capture clock to the port's setup and hold tables. On a
library not in ps, or with derates that are not one early and one late
figure, it stops (both tried on the tile's SS model).

Margins at SS: 16.0 to 21.2 ps on the tile's ``ub_rdata`` and 10.8 to
13.5 ps on its other inputs, about 9 ps at FF; 40 to 53 ps on the top's bank
and DMA inputs, whose clock insertion is about 0.8 ns.

``make model-flat`` (``scripts/model_against_flat.tcl``) times the top's
final netlist flat and its model under a parent that only wires its ports
out, with the same clocks, derates, exceptions and zero input delays, and
``scripts/model_against_flat_check.tcl`` fails where the model reads an
input better than flat timing by more than 3 ps. Tried first at SS on the
top's filled layout of the first build below, with sign-off's parasitics of
that layout (largest excess of the model over flat timing):

.. list-table::
   :header-rows: 1

   * - Model
     - ``ub_rdata`` setup / hold (ps)
     - ``dma_data`` setup / hold (ps)
     - ``scan_in`` setup / hold (ps)
     - ring and TAP inputs (ps)
   * - no margins (as 11ba115 wrote it)
     - +62.7 / +60.8
     - +54.5 / +53.5
     - +104.0 / +102.6
     - up to +39.0
   * - top margined, tiles as written
     - +22.4 / +20.9
     - +0.5 / +1.2
     - +14.0 / +14.1
     - 0.0
   * - top margined, tiles margined
     - +1.6 / +0.9
     - +0.5 / +1.2
     - +1.6 / +1.6
     - 0.0

The check failed on the first two and passed on the third.

On the final top the model, written first on the flow's own extraction of
the final layout, read every input's hold 62 to 79 ps better and its setup
29 to 65 ps worse than flat timing at SS, as if the top's clock came about
70 ps earlier than on sign-off's parasitics. The views step now has
sign-off extract the final top and writes the models on that SPEF (571c96b).
On the final layouts (``make model-flat``, sign-off's parasitics of both
levels) every input reads within 2.8 ps of flat timing but the bank inputs'
hold, which the model reads 8.6 ps better at SS (``ub_rdata[797]``) and
4.0 ps better at FF (``ub_rdata[3871]``). The check fails, and the miss is
listed in ``signoff/pending``. Its cause was not settled: the tiles'
margins come from each pin's worst path on the tile's own extraction, while
flat timing reads sign-off's. ``make model-flat-bad`` raises the model's
bank-input setup by 10 ps and sees the check fail on it.

First build: the top on margined tile models
--------------------------------------------

The tile's views were first written with the margins, and the top was built
on them from synthesis (5982539). The margins made every tile input's hold
about 9 ps harder at FF. The top's own flow came out of its routed ECO
stage with setup -122.5 ps at SS and hold -13.3 ps at FF, and sign-off's
view of the filled layout read setup -134.6 ps and hold -31.6 ps. The first
ECO pass then found 1,179 register ends under its hold target, mostly in the
FIFO: ``u_fifo.line_data_q`` into ``u_fifo.wl_data_q`` at -18.8 ps, where
the capture clock came 145 ps after the launch clock at FF (taps 3 and 4 of
the top's tree). It inserted delay cells one end at a time and had not
finished the first round after 30 minutes. The run was stopped, as the bank
hold budget trial had been (run record "Tile budgets and ECO margins from
the measured margins").

The chip integrates the top's model, so the margin stays there, and the top
reads its tiles as margined models when its own views are written. The
tile's views as written (byte for byte those of 11ba115) are again the ones
that the top is built and signed off on (948359d), and the ECO's tile-pin
margin is 30 ps again. Flat timing across both levels stands for the tile's
derates there.

Second build: the top on the tile as written
--------------------------------------------

The top's flow (948359d to 69c2ec9, the same for the layout) gave, in its
own view:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - repair after the tree
     - -308.7
     - -73.8
   * - detailed route
     - -285.3
     - +6.8
   * - routed ECO
     - -158.7
     - +8.8

The worst ends were scan inputs of the FIFO and BIST registers behind tile
0's ``scan_up_out``, and the write data of the group 3 macros, whose clock
pins hang on tap 1's root net and see the clock about 400 ps before the
latest registers. Sign-off's view of the filled layout read setup
-172.6 ps and hold -3.1 ps. The four sign-off view ECO passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock stages
     - Threshold swaps (setup, hold)
     - Swaps for the input-port margin
     - Sign-off's slack check after it
   * - 1, on ``16_fill``
     - 21 latency stages
     - 3,305, 4
     - 0
     - setup -64.6 ps, hold +8.9 ps
   * - 2
     - 5 latency stages
     - 1,228, 0
     - 480
     - setup -18.8 ps, hold +7.4 ps
   * - 3
     - none
     - 14, 0
     - 404
     - setup -18.7 ps, hold +8.9 ps
   * - 4, one stage a register
     - 7 useful-skew stages
     - 0, 0
     - 4
     - setup -18.7 ps, hold +8.9 ps
   * - 4, up to three stages a register (6e4de2d)
     - 9 useful-skew stages
     - 0, 0
     - 4
     - setup +2.9 ps, hold +8.9 ps
   * - 4, and larger drives on input paths (ea045fa)
     - 9 useful-skew stages
     - 0, 0
     - 4, and 5 gates resized
     - setup +2.9 ps, hold +8.9 ps (final layout)

No pass added a delay cell for hold. After the fourth pass one end stayed
short: tile 0's ``scan_up_out[27]`` into ``u_bist.group_fail_q[148]/SI``,
half a cycle from the tile's falling-edge lockup latch through ten SLVT
buffers over the macro field. One clock stage brought it from -25.7 ps to
-2.7 ps in the ECO's view, and the step took the stage out again. The
register's hold ends had 148 ps and more and the ends that it launches
229 ps, so the step now stacks up to three stages on one register; two
brought that end to +20.0 ps, and sign-off's check then passed.

Flat timing on that layout missed setup at SS by 2.0 ps and 0.9 ps on two
paths from ``dma_valid`` into the DMA skid buffer's clock gates
(``u_fifo.g_skid[0].g_slice[7]`` and ``g_skid[1].g_slice[0]``), which the
top's sign-off read at +4.7 ps. Flat timing counts input budgets from a
tile register whose late arrival is 6.9 ps after the top's reference there
(879.4 ps against 872.5 ps). The ECO holds such paths 10 ps over its target
by threshold swaps, but their gates were already SLVT. The fourth pass now
also gives each gate on a path from an input port still under that margin
the next larger drive of its kind and flavour (``input_sizing.tcl``): two
``AND2x2`` before the clock gates became ``AND2x4``, and the ends went from
1.6 ps and 4.4 ps to 11.1 ps and 11.0 ps in the ECO's view. Sign-off's
slack check stayed at +2.9 ps, and flat timing passed.

The routed top holds 77,766 cells (16,955 synthesized and swapped for
scan, 32 lockup latches, 10,420 port buffers, 435 clock-tree cells,
31,305 setup, slew and load repair cells, 18,618 hold cells), against
70,680 on release 1.1: the block holds 8 x 27,590 + 77,766 + 16 = 298,502
cells and macros (326,467 with taps).

Sign-off
--------

Both levels' whole sign-off runs on these layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port registers from the mean
     - Static IR
   * - tile
     - 948359d (layout of release 1.1)
     - SIGNOFF PASS, 27 checks
     - +35.3
     - +6.3
     - 9.1 ps
     - 0.09%
   * - top
     - ea045fa
     - SIGNOFF PASS, 30 checks
     - +2.9
     - +8.9
     - 28.9 ps (SS), 46.7 ps (FF)
     - 0.81%

The top's static IR check now counts each FIFO macro at 5 mW over its
Liberty power (macro power 125.9 mW for the 16 FIFO macros, against 45.9 mW before; the
top's whole run read 0.68% on the layouts of 11ba115 without it).

The project's checks on the final netlists of ea045fa: flat timing passes
(setup +3.1 ps at SS, hold +6.3 ps at FF, port registers 21.5 ps and
17.9 ps from their mean); ``make model-flat`` fails as above; BIST (17
runs), launch-on-capture, the four-state check, the tile's chains (64
segments) and the whole block's chains (32 of 2,717 to 2,725 flops) pass;
``make final-targets`` fails on the size alone (298,502) and reads static IR
of 1.13% for both levels at 1.25 times the workload's power. CI (``.ci/run`` on a clean clone of ea045fa
with an empty home folder) passed 9 of 9 steps in 1,280 s.

Other changes
-------------

- Sign-off's power table adds 5 mW to each FIFO macro (``macro_mw``), as
  the Specification counts it, so its static IR check runs at the specified
  load (d92ba78).
- ``make top-targets`` holds the placed top to the floorplan and scan
  targets in CI, macro orientation included, and ``make top-targets-bad``
  turns one west-column macro to R0 and sees the check fail on its
  orientation and on 523 signal pins away from the channel (a33c5e8).

Not run or not kept
-------------------

- The first build's ECO was stopped in its first pass; its layout was not
  finished or signed off.
- The tile was not laid out again: its RTL, constraints and flow are those
  of release 1.1, and its views are byte for byte the same.
- The tile's own views carry no derate margin; the top is closed on them,
  with flat timing across both levels as the check.
- The release bars (``make release``) and ``make signoff`` from a clean
  checkout were not run on these layouts.
- The top's first whole run on the layout before the last ECO fix (flow of
  571c96b) was stopped after 24 checks had passed, once flat timing had
  shown the two short paths; its slack check had passed at +2.9 ps.
