Ring clock mux
==============

The ring node's clock comes from ``sds_clock_mux``, which passes ``ring_clk``
while ``test_mode`` is 0 and ``core_clk`` while it is 1. The mux was first
written as a behavioural select:

.. code-block:: systemverilog

   assign clk_out = select_test ? clk_test : clk_func;

Synthesis of the top mapped it with a consensus term, the AND of
``core_clk`` and ``ring_clk``, which holds no select. ``core_clk`` therefore
reached the ring node whatever ``test_mode`` held. In ``func``, with
``test_mode`` at 0 by case analysis, the ring domain was still timed on
``core_clk`` as well as on ``ring_clk``, and in silicon a glitch of
``core_clk`` could reach the ring node's clock.

Fix
---

At commit 164e876 the mux is built from kit cells, an inverter for the
select and an AND-OR, so that synthesis cannot restructure it. The top's
netlist now holds:

.. code-block:: text

   AO22x2_ASAP7_75t_L \u_ring_clock_mux.u_mux  (
     .Y(_09993_),
     .A1(core_clk),
     .A2(test_mode),
     .B1(ring_clk),
     .B2(_11341_)

.. list-table::
   :header-rows: 1

   * - Figure
     - Behavioural mux
     - Kit cells (164e876)
   * - clocks at the ring node in ``func``
     - ``ring_clk`` and ``core_clk``
     - ``ring_clk``
   * - clocks at the ring node in ``shift`` and ``capture``
     - ``core_clk``
     - ``core_clk``

Not checked
-----------

No bench run sets ``test_mode``, so the mux's select is not exercised in
simulation, and the mutant run leaves a select stuck at 0 uncaught. The
switch is not glitch-free, which is allowed because ``test_mode`` changes
only while the clocks are stopped.
