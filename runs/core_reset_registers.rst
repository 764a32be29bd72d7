Registers after a core reset
============================

The Interface specification (Clocks and resets) has a core reset clear the
error counter and cause and SCRATCH. Up to commit 6d17dce the main testbench
read ERROR_COUNT as zero after a core reset, but it never read ERROR_CAUSE or
SCRATCH with a value in them before a core reset and again after it. The
main testbench is a locked file (``signoff lock`` compares it with its locked
copy), so these reads went into a second testbench, ``core_reset_tb`` in
``tests/core_reset``. The top's sign-off configuration lists it as an extra
bench, which its coverage and mutant checks run beside the main testbench.
The release bars do not count an extra bench, so up to 6d17dce a release
mutant run that drew either fault below would have seen it missed. From
ecb3350 the main testbench has the reads too (record "Main testbench after a
core reset").

In each of three rounds the testbench writes SCRATCH, sends one illegal
instruction (cause 1, 2 and 4, so each bit of the cause is set once), reads
the cause, a count of 1 and the SCRATCH value, applies a core reset of
64 ns and reads all three as zero. Each run uses its own seed for the ring
node address, the ring clock phase and the reset offset.

The faulty copies below differ from the project's RTL in one line of
``sds_regs``, where the reset branch's ``error_cause_q <= '0`` (line 54) or
``scratch_q <= '0`` (line 62) is an empty statement. The project's RTL is
unchanged. The main testbench was run with ``signoff run signoff/sds.toml
--only design,bench`` and the second testbench with a copy of that
configuration in the build folder whose bench is ``core_reset_tb``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Main testbench
     - ``core_reset_tb``
   * - unchanged
     - 17 of 17 runs pass
     - 3 of 3 runs pass
   * - cause register without reset
     - 17 of 17 runs pass, the fault is missed
     - 0 of 3, every run fails
   * - SCRATCH without reset
     - 17 of 17 runs pass, the fault is missed
     - 0 of 3, every run fails

.. code-block:: text

   FAIL  bench        0 of 3 items passed, 28 s
           fail run/seed=1: BENCH FAIL, after: 640.420 ns: register 3 reads 00000001 after a core reset, expected 00000000

   FAIL  bench        0 of 3 items passed, 28 s
           fail run/seed=1: BENCH FAIL, after: 720.420 ns: register 4 reads a5c30f96 after a core reset, expected 00000000

With the extra bench in place, ``signoff run signoff/sds.toml --only
lock,design,bench,coverage,mutants`` on bb06ee5 passed all five checks in
634 s. Its mutant check caught 28 of 30 (2 proved equivalent and 1 set
aside, all redrawn) and 20 of 20 in control logic, and coverage reached
99.5% of lines and 95.9% of branches, the same as the main testbench alone.
Neither fault of this record was among the drawn mutants.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 630 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release

In a clean clone of bb06ee5 with an empty home folder, ``.ci/run`` passed
9 of 9 steps in 1,415 s, with the same mutant and coverage figures.

The second testbench was not run at gate level, because the sign-off
command's gate-level check runs the main testbench alone. No layout was
built again and no other sign-off check was run again.
