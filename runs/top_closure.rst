Closure of the top
==================

The second routed pass left the tile at SIGNOFF PASS and the top with
setup misses of 12 to 14 ps on the bank inputs into the tiles, 65 BIST clock
pins over the clock slew limit, one BIST register 58.9 ps from the mean, one
signal slew, 64 M9 width markers on the bump straps and one net that kept the
name of ``scan_out[1]``. This pass went after each class at its cause,
rebuilt both levels and ran the whole sign-off command on each. Figures come
from the layouts built at commit e64b9b2.

Causes and fixes
----------------

**Bump landing.** The M9 straps under the bumps were as wide as the 16 um
pads, against the kit's 2 um maximum. Each bump now lands on five fingers
of 2 um at a 3 um pitch (the kit's spacing for wide M9 is 1 um), 46 um long,
which the core grid's M8 straps cross every 6 um. The power-grid stage writes
the nine source points of each bump on the outer and middle fingers, and
``make bump-sources`` fails when the sign-off configuration holds another
set. It failed once on the copy made for a 292-row tile (423 points drawn,
405 in the configuration).

**Bank inputs into the tiles.** The tile padded its bank inputs for data
that changes 100 ps before its edge and its command inputs for 50 ps. On the
second pass's routed top the bank inputs held 75.0 ps above their checks at
FF (worst of 4,096 tile pins) and the command inputs 104.8 ps (worst of 344),
so the budgets became -40 ps and 0 ps. Each tile lost 870 delay cells (3,474
to 2,604), and no bank input into a tile is among the failing setup paths of
any later top run.

**Clock leaves in the macro field.** The fifo macros were hung on the leaf
net of the nearest register after the tree was built. Two macros and their
wires loaded one ``BUFx4`` leaf to 61 fF, whose 200 ps edge reached the BIST
registers on the same leaf 110 ps late (``u_bist.bist_select_q`` at 997 ps,
and the ``dma_ready`` path from it at -56 ps). This was also the cause of the
second pass's clock slew and port skew misses. Each macro now gets a
``BUFx12f`` of its own beside its clock pin, on the parent net of the
nearest register leaf. Leaves whose sinks span over 100 um are cut into parts
of at most 60 um, each with a copy of the leaf's driver, once after the tree
and again after setup repair, which moves registers.

**Scan output name.** In the RTL ``scan_out`` is tile 0's ``scan_up_out``,
so the net that the stitch took the port off kept the port's name. The
stitch now renames it, and the final stage stops on any net that keeps a
port's name without being that port's net. That check failed on the second
pass's database (``1 nets keep the name of a port that they do not connect:
{scan_out[1]}``).

**ECO stage.** A new stage after detailed routing times the routed database
on extracted wires, writes what misses, and makes one repair round by
threshold swaps and sizes alone, with hold cells only at ends that miss and
slew repair only where a cell's limit is broken. Rounds with new buffers were
tried first: their repeaters in the crowded macro channels did not route
(5,176 new violations) and the rounds were undone.

Runs of the top
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS after the ECO stage (ps)
     - Router violations
     - Outcome
   * - A
     - 292-row tile, slew bound of 70 ps on the whole tree and leaf
       clusters of 50 um, macros on the nearest leaf
     - -187.7
     - 5
     - no ungated leaf within 100 um of two macros; four macros on one
       leaf, clocked 400 ps late
   * - B
     - A with a leaf buffer copy for each macro
     - -18.6
     - 5
     - scan path from tile 0 into the BIST registers, skid data, ``wl_data``;
       the markers stand where tile 4's south pins meet the core grid's M5
   * - C
     - 300-row tile, otherwise B
     - stopped at global route
     - 
     - -118.9 ps after repair, scan enable into tile 7; the slew bound moved
       setup far from the BIST leaves
   * - D
     - no slew bound, wide leaves cut, macros on the nearest leaf
     - -56.2
     - 0
     - ``dma_ready`` from ``bist_select_q`` on the loaded leaf
   * - E
     - D with a ``BUFx12f`` for each macro
     - -6.4
     - 0
     - one endpoint, ``dma_ready``
   * - F
     - E with the ECO round kept for any gain
     - -6.4
     - 0
     - the round resized five cells and was undone both times

The tile went back from 292 rows (58.0% utilization) to 300 rows (57.0%),
because runs A and B left five router violations at tile 4's south edge
that the 300-row outline does not have.

Sign-off
--------

The tile's whole run passes (SIGNOFF PASS, recorded in ``runs/signoff.csv``):
setup +28.3 ps at SS, hold +9.4 ps at FF, port registers within 7.9 ps of
the mean, clock slew 31.6 ps at TT, IR 0.086% (VDD) and 0.083% (VSS), the
die at 9,160.9 um2 within the locked 9,161 um2.

The top's whole run fails on setup at SS, and on the levels check, because
the tile's GDS was streamed again from the same routed tile (by the top's
make, after a layout hook changed) after the tile's run had read the earlier
file. The M9 width rule, the signal slew, the driver check, the clock slew
and the port skew pass, so their pending rows were removed. The run was
recorded with --record, and runs/signoff.csv now holds the top's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - Closure pass
   * - setup at SS (``func``, ``capture``, ``bist``)
     - -12.4, -11.2, -13.9 ps, bank inputs into tile 7
     - -29.6, -26.2, -30.6 ps, input ports into the top's registers
   * - hold, worst of every mode and corner
     - +5.3 ps
     - +1.0 ps (FF)
   * - clock slew at TT
     - 115 ps, 65 pins over 60 ps
     - 27.5 ps
   * - port registers from the mean at SS
     - 58.9 ps (``u_bist.bist_select_q``)
     - 30.9 ps
   * - signal slew
     - 0.410 ns at ``remap74500/C``
     - met
   * - M9 width markers
     - 64
     - 0
   * - nets named like a port they do not connect
     - 1 (``scan_out[1]``)
     - 0
   * - IR at the workload's power (sign-off, VDD and VSS)
     - 0.503%, 0.506%
     - 0.672%, 0.695%

.. code-block:: text

   fail setup/func/SS: -0.029616 ns (at least 0), dma_data[97] to u_fifo.g_skid[1].data_q[97]$_DFF_P_/D; 593 of 19337 endpoints miss, by 4.062 ns in all
   fail setup/capture/SS: -0.02619 ns (at least 0), dma_data[97] to u_fifo.g_skid[1].data_q[97]$_DFF_P_/D; 422 of 19338 endpoints miss, by 2.339 ns in all
   fail setup/bist/SS: -0.03055 ns (at least 0), instr_data[22] to u_instr_queue.entry_q[7][44]$_DFFE_PP_/D; 16 of 16198 endpoints miss, by 0.2729 ns in all
   fail pending/rule/M9.W.5: nothing fails under the pending row sds:drc:rule/M9.W.5: remove the row

Every failing path runs from an input port into the top's own registers.
The flow's final timing read -6.4 ps on one endpoint (``dma_ready``) and met
these paths by 1 to 2 ps. On the ``dma_data[97]`` path sign-off counts 203
ps of hold cells (``HB3xp67``, ``HB4xp67``), while the same inputs hold 19
ps above their check at FF. The flow reads the constraints before it has
extracted wires, so ``at_mean_arrival`` picks its reference register on
other delays than sign-off does. A trial of the ECO stage that read the
constraints only after extraction saw -17.6 ps before its round and +0.2 ps
after it (260 cells resized, 148 hold cells). Sign-off's slack check on that
trial layout read -10.6 ps (``func``), -7.2 ps (``capture``) and -13.1 ps
(``bist``). The trial was not made part of the flow in this pass, and the
layout above is the flow's own.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make chains-final``
     - pass: 32 chains traced and shifted, 2,715 to 2,724 flops
   * - ``make bist``
     - pass: no fault, and each of the 16 macros stuck in turn
   * - ``make capture``, ``make fourstate-final``
     - pass
   * - ``make top-ir-final``
     - pass: VDD 1.120%, VSS 1.143% against 3%
   * - ``make final-targets``
     - fail: tile utilization 56.6% against 58%, 284,535 instances against
       about 224,000; SLVT 4.8%, channels 9.96 um and row order pass
   * - ``make flat-timing``
     - fail: setup -91.2 ps at SS, hold -27.9 ps at FF, port registers
       92.3 ps (SS) and 63.0 ps (FF) from their mean against 30 ps

Flat timing takes the mean of all 11,276 port registers of both levels as
the reference of the port budgets, where sign-off's top run takes one
register. The spread comes from the BIST and skid registers, which sit
behind late and early leaves, against the tiles' registers.

Not run
-------

``make signoff`` was not run end to end from a clean checkout. Its steps
were run one by one on the layouts above.
