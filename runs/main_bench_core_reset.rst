Main testbench after a core reset
=================================

From commit ecb3350 the main testbench, ``tb/sds_tb.sv``, is the locked copy
that reads the two error registers and SCRATCH across a core reset:

- ``test=illegal`` reads ERROR_CAUSE as 1 just before its core reset and as
  0 after it, beside ERROR_COUNT;
- ``test=ring`` compares ERROR_CAUSE after power-on with 0;
- ``test=ring`` writes C35AA53C to SCRATCH and reads it back just before the
  core reset that follows the STATUS read with FIFO data, and reads SCRATCH
  as 0 after that reset.

The faulty copies are those of the record "Registers after a core reset":
one line of ``sds_regs`` is an empty statement, the reset branch's
``error_cause_q <= '0`` (line 54) or ``scratch_q <= '0`` (line 62). The
project's RTL is unchanged. Each copy was run with ``signoff run
signoff/sds.toml --only design,bench`` in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - Main testbench
   * - unchanged
     - 17 of 17 runs pass (``--only lock,design,bench``, 130 s)
   * - cause register without reset
     - 16 of 17, ``test=illegal`` fails
   * - SCRATCH without reset
     - 16 of 17, ``test=ring`` fails

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 94 s
           fail run/test=illegal,seed=15: BENCH FAIL, after: MISMATCH cycle 67468: ring cycle 16866: read of register 3 returned 00000001, expected 00000000 (Register ring)

   FAIL  bench        16 of 17 items passed, 96 s
           fail run/test=ring,seed=16: BENCH FAIL, after: MISMATCH cycle 2244: ring cycle 560: read of register 4 returned c35aa53c, expected 00000000 (Register ring)

Gate level
----------

``signoff run signoff/sds.toml --only gatesim`` ran the new testbench on the
top's synthesized and final netlists in the build folder of the release 1.2
layouts (the flow of commit ea045fa): 24 of 24 runs passed in 206 s, each
from three random and one all-ones initial state.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 206 s

The flow's inputs are unchanged since ea045fa but for ``signoff/sds.toml``,
which gained the extra bench in bb06ee5. Every stage stamp up to the filled
layout matched the committed inputs. The configuration is an input of the
sign-off timing view on which the first sign-off ECO works, so that view was
written again; the first ECO stage's inputs, hashed with the view written
again, give the stamp that its database was built from. The views of the
later ECO passes were not written again, and no layout stage was run.

CI
--

In a clean clone of ecb3350 with an empty home folder, ``.ci/run`` passed
9 of 9 steps in 1,450 s. The top's coverage and mutant checks, which run
``core_reset_tb`` beside the main testbench, gave the same figures as on
bb06ee5: 99.5% of lines and 95.9% of branches, and mutants 28 of 30 (2
proved equivalent and 1 set aside, all redrawn) and 20 of 20 in control
logic. Neither fault of this record was among the drawn mutants.

.. code-block:: text

   PASS ci-sources-top (622 s)
   ci: 9 passed, 0 failed

What was not run
----------------

``core_reset_tb`` was not run at gate level, since the gate-level check runs
the main testbench alone; it still runs beside the main testbench in the
top's coverage and mutant checks. No layout was built and no other sign-off
check was run. The other figures of the README stay those of the release 1.2
layouts.
