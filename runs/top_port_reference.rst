Port budgets on extracted wires
===============================

The closure pass left the top at -29.6, -26.2 and -30.6 ps of setup at SS
(``func``, ``capture``, ``bist``) on input ports into the top's own
registers. This pass moved the flow's port budgets onto extracted wires,
found and removed a guard that had frozen most of the top's buffers, and
set the repair margins from the measured gap to sign-off. The final layout
is built by commit 743c952 (hooks) and d6e9ba5 (flow). The tile is
unchanged and passes its whole run on the same layout as before.

Causes and fixes
----------------

**Reference register.** Every port budget counts from one register, the
one nearest the mean clock arrival when the constraints are read. The flow
read them before any wire was priced, and on the routed top that register
(``u_fifo.pin_wdata_q[135]``) came 112 ps before the mean at SS. The stages
after detailed routing now extract first and read the constraints after,
and the final stage reads its SPEF before them, since the timer takes that
extraction only from the SPEF. Sign-off and the flow then pick registers
within a few ps of each other.

Reading the constraints after the placement or global-route estimates was
tried too and dropped. Those estimates put the top's mean 180 to 300 ps
late, and global routing run before the clocks exist priced the clock
nets as signal nets. Repair at global route then chased misses of up to
-500 ps that the routed wires did not have, and left chains of 40 buffers
on the macro write data (runs C and D below).

**Frozen buffers.** The placement stage marks each port's buffer so that
later repairs keep it. Its loop walked the supply ports as well, whose nets
reach every cell, so it froze all 41,976 ``BUFx2_ASAP7_75t_R`` cells of
the top, most of them repair buffers that no later stage could size or
remove. The loop now skips supply nets and keeps 10,522 port buffers. This
fault dates from the first routed pass. A second guard at the repair stage
keeps any buffer that stands on a port's net, because one input
(``instr_data[25]``) had lost its buffer to a repair and met logic, which
sign-off's port-buffer check failed.

**Margins.** On the same layout sign-off extracts the clock trunk up to
40 ps slower than the router (``clock_trunk_2``: 139.8 ps against 96.9 ps
at SS). A port path shares no clock path with its reference register, so
the derates on the longer tree cost it about 10 ps of setup and as much of
hold that the flow does not see. Repair on routed wires now keeps 15 ps of
setup and 10 ps of hold in hand, and the ECO stage 15 ps and 8 ps. The ECO
round may also remove buffers on late paths and runs up to three rounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow at the end (setup SS, hold FF, ps)
     - Sign-off (setup ``func``, ``capture``, ``bist``; hold, ps)
   * - closure pass
     - constraints read on unpriced wires
     - -6.4, +6.0
     - -29.6, -26.2, -30.6; +1.0
   * - A
     - constraints read after the estimates and after extraction, from
       the tree on
     - -0.8 (ECO stage), +6.3
     - -11.3, -10.6, -17.7; -1.9, and ``instr_data[25]`` without a buffer
   * - B
     - A with the ``bist`` mode in the flow and low-threshold port buffers
     - stopped after the repair stage: ``bist`` at -1,021 and ``func`` at
       -271 after repair
     -
   * - C
     - A with low-threshold port buffers and every buffer on a port net
       kept
     - -489.7 after routing; the final stage stopped on a net that kept
       the name of ``scan_out[30]``
     -
   * - D
     - A with the guard at the repair stage
     - -243.3, +10.1; the guard walked the supply nets and froze 23,786
       more buffers
     -
   * - E
     - both guards skip supply nets, constraints read on unpriced wires
       before routing, margins 15 and 10 ps
     - -10.2, +8.3
     - -8.9, -8.3, -13.9; -1.7
   * - F
     - E with buffer removal and three rounds in the ECO stage (final)
     - -10.2, +8.3
     - -6.9, -8.3, -13.9; -1.6

Sign-off's slack check on the final layout
(``signoff run signoff/sds.toml --only slack,electrical,rebuilt``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  electrical   25 of 25 items passed, 239 s
   FAIL  slack        76 of 84 items passed, 240 s
     fail output_setup/func/SS: -0.008081 ns (at least 0), u_fifo.wl_data_q[563]$_DFF_P_/QN to wl_data[563]; 4 of 5825 endpoints miss
     fail hold/func/FF: -0.001175 ns (at least 0), dma_data[502] to u_fifo.g_skid[0].data_q[502]$_DFF_P_/D; 9 of 19297 endpoints miss
     fail hold/shift/FF: -0.001618 ns (at least 0), dma_data[502] to u_fifo.g_skid[0].data_q[502]$_DFF_P_/D; 12 of 24341 endpoints miss
     fail setup/func/SS: -0.006914 ns (at least 0), dma_data[152] to u_fifo.g_skid[1].data_q[152]$_DFF_P_/D; 320 of 19337 endpoints miss
     fail setup/capture/SS: -0.00834 ns (at least 0), dma_data[152] to u_fifo.g_skid[1].data_q[152]$_DFF_P_/D; 400 of 19338 endpoints miss
     fail setup/bist/SS: -0.013861 ns (at least 0), instr_data[22] to u_instr_queue.entry_q[7][45]$_DFFE_PP_/D; 10 of 16198 endpoints miss

What is left
------------

Every failing end lies on a port path, and its window is open. The worst
setup end (``dma_data[152]`` into ``u_fifo.g_skid[1].data_q[152]``) holds
+28.5 ps of hold at FF behind 220 ps of hold cells at SS, and the worst hold
end (``dma_data[502]`` into ``u_fifo.g_skid[0].data_q[502]``) has +72.4 ps
of setup at SS. The flow reads the first at +0.2 ps of setup and the second
at +8 ps or more of hold, so neither margin reaches them. The flow does not
time the ``bist`` mode, whose reference register comes 8 ps after
``func``'s (0.930 ns against 0.922 ns at SS). Closing the rest needs the
flow to time with sign-off's extraction of the clock trunk, or a register
tree in the top with a smaller insertion delay (about 0.9 ns at SS over 12
buffer levels).

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran end to end from a clean
checkout of commit 0c31cb9 in 8,302 s (2 h 18 min). ``make top-gds views``
was started beside it once the tile's views stood, so that the top was
built while the tile's run went on. The layouts are the same as those
above, DEF for DEF.

.. code-block:: text

   SIGNOFF PASS sds_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sds (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, faults, record

The lock check had nothing to compare in the clean checkout, which has no
copy of the locked limits beside it, and passes in the working tree. The
top's port registers lie within 46.7 ps of their mean, clock slew is
24.9 ps at TT and the IR drop check reads 0.582%.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make flat-timing``
     - fail: setup -119.6 ps at SS (``wl_data``), hold -28.9 ps at FF
       (``dma_data`` into the skid registers), port registers 66.7 ps (SS)
       and 54.5 ps (FF) from their mean against 30 ps
   * - ``make bist``
     - pass: 17 runs, no fault and each of the 16 macros stuck in turn
   * - ``make capture``, ``make fourstate-final``
     - pass
   * - ``make final-targets``
     - fail: tile utilization 56.6% against 58%, 284,829 instances against
       about 224,000; SLVT 4.5%, channels 9.96 um, rows in order and IR
       pass
   * - ``make chains``, ``make chains-final``
     - pass: 32 chains of 2,715 to 2,724 flops and 544 lockup latches
       traced and shifted
   * - ``make top-ir-final`` (run after, on the same build)
     - pass: VDD 0.959%, VSS 1.154% against 3%

The release bars (``make tile-release`` in the working tree on the same
tile, ``make top-release`` in the clean checkout after the recorded run):

.. code-block:: text

   SIGNOFF PASS sds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sds (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, antenna, faults

Not done
--------

The flow was not taught sign-off's extraction. Timing the ``bist`` mode in
the flow was tried only together with the low-threshold port buffers (run
B), so their effects were not separated.
