Top first placement and the BIST claim cycle
============================================

The top ``sds`` was synthesized with ``INSTR_QUEUE_DEPTH`` = 16 and placed on
the tile's views with ``make top`` and ``make top-timing`` at commit e21c426.
Timing is at SS with 5% on-chip variation, a 10% derate on the macros'
typical-only timing, 30 ps setup uncertainty and ideal clocks.

Failing path
------------

``make top-timing`` at e21c426:

.. code-block:: text

   func
   tns max -254.72
   wns max -34.87
   worst slack min 27.11
   capture
   tns max -254.72
   wns max -34.87
   worst slack min 19.20

``func`` and ``capture`` failed at 25 endpoints, all on one path. It starts
at ``dma_valid``, which has 550 ps outside the block, and runs through the
FIFO's idle term, ``block_idle`` and the BIST start decision, about ten
gates, to the enables of ``u_bist.mask_q``, ``bist_select_q``, ``state_q``
and ``step_q``. ``block_idle`` counted a transfer accepted at the same edge,
so a port handshake fed the start decision in the cycle it arrived.

Fix
---

At commit dad1ba8 the BIST controller spends one core cycle claiming the
ports before it decides. In that cycle ``instr_ready`` and ``dma_ready`` are
low, and in the next the controller judges idle from internal state alone,
so no port reaches the start decision. The Interface specification, TAP and
memory BIST, states the claim cycle. The bench passed after the change.

The same commit set ``INSTR_QUEUE_DEPTH`` to 8, the least of its range,
because the placed total already exceeded the specification's 224,000
(Specification, Size).

``make top-timing`` at dad1ba8:

.. code-block:: text

   func
   tns max 0.00
   wns max 0.00
   worst slack min 33.35

The 0.00 is a lockup latch at the end of a top scan segment
(``scan_lockup_first_21``), which borrows time while transparent. The next
endpoints are ``wl_data`` outputs with +27 ps and ``dma_ready`` with +29 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - e21c426 (depth 16)
     - dad1ba8 (depth 8)
   * - synthesized cells
     - 18,065
     - 16,805
   * - registers
     - 5,457
     - 5,072
   * - LVT, RVT, SLVT
     - 44.4%, 50.7%, 4.9%
     - 30.5%, 63.0%, 6.5%
   * - WNS, TNS in ``func`` and ``capture``
     - -34.9 ps, -254.7 ps
     - 0, 0
   * - WNS in ``shift`` and ``bist``
     - 0
     - 0
   * - least hold slack (``func``, ``capture`` and ``shift``, ``bist``)
     - +27.1, +19.2, +35.8 ps
     - +33.4, +15.3, +35.7 ps

Placement at dad1ba8
--------------------

``build/sds/reports/9_detail_place_cells.rpt`` lists 69,900 instances: 8
tiles, 16 macros, 18,714 taps, 34,269 timing-repair buffers, 5,136
sequential cells, 8,909 other logic cells, 2,818 inverters and 5 clock gates.
Of the repair buffers about 10,500 are port buffers, and most of the rest are
repeaters on the FIFO buses across the macro field. The core is 70% full
with the macros and tiles.

The early sign-off run passed on the placed DEF of e21c426 and has not been
repeated on that of dad1ba8. It checks placement and constraints, not
slack.

Not checked
-----------

No clock tree, hold repair or routing has been run, so there is no overflow,
DRC count or FF corner figure yet. The FIFO paths rest on the macros'
typical-only timing with a 10% derate and are estimates.
