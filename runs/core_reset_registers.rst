ERROR_CAUSE after a core reset
==============================

The Interface specification (Clocks and resets) has a core reset clear the
error counter and cause. The bench's ``illegal`` run reads cause 1 just
before its core reset and 0 after it, and the ``ring`` run compares
ERROR_CAUSE with 0 after power-on. The faulty RTL below is a copy in which
the ``error_cause_q <= '0`` of the reset branch in ``sds_regs`` is an empty
statement.

The project's RTL is unchanged. Runs of ``signoff run signoff/sds.toml
--only design,bench``:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - 161ec48
     - cause register without reset
     - 17 of 17 runs pass, the fault is missed
   * - c2711e2
     - cause register without reset
     - 16 of 17, ``test=illegal`` fails
   * - c2711e2
     - unchanged
     - 17 of 17 runs pass

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 69 s
           fail run/test=illegal,seed=15: BENCH FAIL, after: MISMATCH cycle 67468: ring cycle 16866: read of register 3 returned 00000001, expected 00000000 (Register ring)

In a clean clone of c2711e2, ``.ci/run`` passed 9 of 9 steps in 1,235 s,
with the top's layout built beside it. Its mutant check of the top caught
28 of 30 (2 proved equivalent, 1 set aside) and 20 of 20 in control logic,
and coverage reached 99.5% of lines and 95.9% of branches.

The new bench was also run at gate level on the top's synthesized and final
netlists, which the flow of c2711e2 built from synthesis to GDS (``signoff
run signoff/sds.toml --only gatesim``), and all 24 runs passed from three
random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 173 s

No other sign-off check was run again. The tile's bench is unchanged.
