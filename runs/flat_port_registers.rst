Flat port registers
===================

Flat timing across both levels misses its port paths by far (setup
-183.8 ps at SS, hold -75.0 ps at SS and -61.9 ps at FF in ``func``), and
the port registers of both levels spread 133.0 ps (SS) and 80.3 ps (FF)
from their mean against the specification's 30 ps. Sign-off passes at both
levels on the same layouts. This record finds where the difference comes
from and what a fix would take. The layouts are those that ``make signoff``
built from a clean checkout of commit aca5009 (run record "Sign-off view
ECO", section make signoff), with sign-off's parasitics of that run.

Clock arrivals
--------------

The arrivals are the midpoints of early and late arrival at each register's
clock pin in flat timing of ``func`` at SS. They were read by a probe
script in the router on the inputs of ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ps)
     - Mean (ps)
   * - tile clock pins
     - 8
     - 659.6 to 672.9
     - 665.9
   * - tile registers on ``row_*`` outputs
     - 4,608
     - 802.8 to 826.4
     - 815.0
   * - tile registers on ``ub_*`` inputs
     - 4,096
     - 804.4 to 831.1
     - 819.9
   * - top registers on ``dma_*`` inputs
     - 1,043
     - 849.0 to 941.0
     - 932.4
   * - top registers on ``instr_*`` inputs
     - 378
     - 925.4 to 931.2
     - 928.4
   * - top registers on ``wl_*`` outputs
     - 1,027
     - 928.9 to 960.5
     - 951.4

The top's registers are clocked 110 to 140 ps after the tiles'. The top
branch leaves the trunk at ``clock_trunk_4`` (386.9 ps) and its tap
(``clock_top_leaf``) switches at 413.4 ps, so the branch's 770 um of wire
back to the top logic and its tree take about 530 ps more. The tiles take
about 430 ps from ``clock_trunk_4`` to their port registers, of which 145 ps
is inside the tile.

The constraints count the port budgets from the register nearest the mean
arrival of all registers (``at_mean_arrival``). Flat, that mean is set by
the 82,000 tile registers, so the reference sits near the tiles' time, and
every port path into or out of a top register loses the 110 to 140 ps by
which the top is late. Sign-off at the top reads the tiles by their timing
models, so its reference is a top register and these paths pass there.

.. code-block:: text

   wl_data[802] (output)                1283.71 1467.52 -183.81 (VIOLATED)
   u_instr_queue.entry_q[3][45]$_DFFE_PP_/D   1005.25  930.21  -75.04 (VIOLATED)
   clock network delay (propagated) of the reference, early, SS: 767.1

Register paths
--------------

Between registers, flat timing differs little from sign-off. The worst
setup path at SS runs from the top's command pipeline into tile 0
(``u_cmd_pipe.data_q[1][35]`` to ``u_queue.cmd_data_q[35]``) at -6.7 ps,
where the top's sign-off, which times the tile by its model, reads
+3.1 ps as its worst. The worst hold path at FF is +6.3 ps, inside tile 1,
as in the tile's own sign-off. The flat timing report now gives these
figures in a line of its own (``register paths``), and the summary of
``make flat-timing`` lists them. Run on the same inputs:

.. code-block:: text

   run           setup_ps  setup_tns   hold_ps   hold_tns reg_setup  reg_hold  port skew (ps)
   func_SS         -183.8  -123203.0     -75.0   -54444.9      -6.7      13.5  core_clk 133.0, ring_clk 0.7, tck 1.6
   bist_SS         -186.0  -124625.3     -77.2    -9888.4      -6.7      13.5  core_clk 125.7, ring_clk 0.7, tck 1.6
   func_FF           36.0        0.0     -61.9   -71937.9     202.1       6.3  core_clk 80.3, ring_clk 0.8, tck 1.1
   bist_FF           35.0        0.0     -60.7   -15724.5     202.1       6.3  core_clk 85.0, ring_clk 0.8, tck 1.1

Trial of the take-off point
---------------------------

The top branch was taken off one and two trunk stages further north, with
its tap beside the new take-off point, and the top was built again from
detailed placement through the clock tree. The take-off point was changed
by a one-line edit of the trunk stage in a scratch copy of the flow, which
is not committed. The arrivals are from ``flow/sds/clock_arrivals.tcl`` on
placement estimates, the same for all three builds.

.. list-table::
   :header-rows: 1

   * - Take-off
     - Top port registers, SS (ps)
     - Tiles, SS (ps)
     - Top port registers, FF (ps)
     - Tiles, FF (ps)
   * - ``clock_trunk_4`` (built)
     - 905.4 to 962.4, mean 927.3
     - 840 to 854
     - 628.7 to 671.3, mean 652.8
     - 610 to 623
   * - ``clock_trunk_3``
     - 724.7 to 775.4, mean 744.1
     - 840 to 854
     - 502.9 to 542.9, mean 525.7
     - 610 to 623
   * - ``clock_trunk_2``
     - 544.1 to 593.3, mean 554.4
     - 840 to 854
     - 373.1 to 414.4, mean 389.7
     - 610 to 623

One stage moves the top's registers by 183 ps at SS and 127 ps at FF, much
more than the trunk stage itself (64 ps and 47 ps), because the branch's
tree shrinks with its return wire. The built point is 82 ps late at SS but
only 38 ps at FF, so the top's branch and the tiles' path scale apart
between the corners, and no take-off point puts both corners within 30 ps.
The top's own port registers also spread over 57 ps at SS.

Moving the top's registers earlier also moves every path between the top
and the tiles. The top-to-tile paths, whose hold margin now comes partly
from the top being late, would lose the same amount, and the tiles' input
budgets were derived from the margins as built (specification, Tile port
budgets). A fix therefore needs a top register tree that tracks the tile's
across corners (buffer delay in proportion to wire), the tiles' input
budgets derived again, and a new pass at both levels. It was not started.

Not checked
-----------

The trial builds were not routed, repaired or timed beyond their clock
arrivals. The probe scripts were run by hand and are not committed; the
register-path figures come again from ``make flat-timing``.
