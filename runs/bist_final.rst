Memory BIST and TAP on the routed netlists
==========================================

The BIST controller runs March C− on all 16 weight-FIFO macros at once,
started and read through the TAP (Interface specification, TAP and memory
BIST). ``make bist`` simulates the top's routed netlist with eight copies of
the routed tile, the project's macro model and the kit's regular-threshold
cell models, without delays, at the 1.0 GHz core clock and a 50 MHz ``tck``.
It makes one fault-free run and one run for each line of
``tests/cases/bist_stuck_bits.txt``, which holds one read bit of each macro in
turn at 0 or 1, in every word or in one word. Each run must end with done set
and the fail mask naming the stuck macro alone, or no macro in the fault-free
run, and with the first failing word address of the stuck word (0 where
every word is stuck).

The TAP is checked in the same runs. IDCODE is read once after
Test-Logic-Reset and once more by instruction 0x2 while BIST runs. The
instructions 0xF and 0x0 must each select the 1-bit BYPASS register. Each of
these selects is followed by a 64-bit shift, and the register's length is
taken as the delay from ``tdi`` to ``tdo``. The status read while BIST runs
must show busy alone.

The netlists were those of the current layout (``build/sds/final.v`` and
``build/sds_tile/final.v``), taken once before and once after a rebuild of
both levels, and listed below. The sweep was run again on the final netlists
of the closure pass (layout commit e64b9b2) with the same outcome: 17 runs,
0 failed, each stuck macro named alone, IDCODE 15d50001 and a 1-bit BYPASS,
in 33 s.

Results
-------

Both pairs of netlists gave the same results, shown in the table. The sweep
took 57 s on two cores each time, about 3 s a run for 8.1 us of simulated
time. The fault-free run reads:

.. code-block:: text

   BIST TAP IDCODE after reset value 15d50001
   BIST status while running busy 1 done 0 refused 0 fail mask 0000 first address 00
   BIST TAP IDCODE instruction 2 value 15d50001 length 32
   BIST TAP BYPASS instruction f captured 0 length 1
   BIST TAP BYPASS instruction 0 captured 0 length 1
   BIST status busy 0 done 1 refused 0 fail mask 0000 first address 00 at 8139500
   BIST ready low for 2564 cycles
   BIST every macro passed, fail mask 0000

.. list-table:: Runs of ``make bist``
   :header-rows: 1

   * - Macro
     - Bit
     - Word
     - Stuck at
     - Fail mask
     - First address
     - Result
   * - none
     -
     -
     -
     - 0000
     - 00
     - pass
   * - 0
     - 0
     - 0
     - 1
     - 0001
     - 00
     - pass
   * - 1
     - 255
     - 255
     - 0
     - 0002
     - ff
     - pass
   * - 2
     - 16
     - all
     - 0
     - 0004
     - 00
     - pass
   * - 3
     - 79
     - 128
     - 1
     - 0008
     - 80
     - pass
   * - 4
     - 142
     - 1
     - 0
     - 0010
     - 01
     - pass
   * - 5
     - 201
     - 254
     - 1
     - 0020
     - fe
     - pass
   * - 6
     - 37
     - all
     - 1
     - 0040
     - 00
     - pass
   * - 7
     - 120
     - 77
     - 0
     - 0080
     - 4d
     - pass
   * - 8
     - 250
     - all
     - 0
     - 0100
     - 00
     - pass
   * - 9
     - 3
     - 190
     - 1
     - 0200
     - be
     - pass
   * - 10
     - 96
     - 33
     - 0
     - 0400
     - 21
     - pass
   * - 11
     - 183
     - all
     - 1
     - 0800
     - 00
     - pass
   * - 12
     - 64
     - 200
     - 0
     - 1000
     - c8
     - pass
   * - 13
     - 231
     - 15
     - 1
     - 2000
     - 0f
     - pass
   * - 14
     - 47
     - all
     - 0
     - 4000
     - 00
     - pass
   * - 15
     - 168
     - 99
     - 1
     - 8000
     - 63
     - pass

Every stuck run also read IDCODE 0x15D50001 with length 32 and BYPASS with
length 1 on both instructions.

.. list-table:: Netlists
   :header-rows: 1

   * - Run
     - Top netlist (MD5)
     - Tile netlist (MD5)
     - Result
   * - development
     - 691209023d3e8cb25300bb4eeebf612c
     - 87261dc286cdb760a307962cb8ea777e
     - 17 of 17 pass, 57 s
   * - closing
     - e5afe8b8c255817f6bba4a33358827fe
     - bd7adabdd4e2f36c84d41620b56d4872
     - 17 of 17 pass, 57 s

Bad inputs
----------

Each bad input must make the check fail on the named line. All three
targets failed as they must on both pairs of netlists, in 3 to 6 s each.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Lines that failed it
   * - ``bist-bad``
     - macros 6 and 7 trade instance names, bit 37 of macro 6 stuck at 1
     - ``BIST FAIL fail mask 0080, expected 0040``
   * - ``bist-tap-bad``
     - an inverter between the ``tdo`` port and its driver
     - ``BIST FAIL IDCODE after reset read ea2afffe``,
       ``BIST FAIL BYPASS instruction f captured 1 with length -1``
   * - ``bist-check-bad``
     - a fault-free log without the BYPASS line of instruction 0
     - ``missing: BIST TAP BYPASS instruction 0 ...``
   * -
     - the same log with exit status 124 (timeout)
     - ``the simulator exited with 124``
   * -
     - the log cut after the start, with exit status 139 (crash)
     - ``the simulator exited with 139``
   * -
     - the final status with an unknown mask digit
     - ``unparsed: BIST status busy 0 done 1 refused 0 fail mask 00x0 ...``
   * -
     - no log
     - ``no log``

A sweep with a time limit of 1 s was also ended by the limit in every run,
and each run failed with ``the simulator exited with 124``.

Not checked
-----------

The macro model holds a bit only in the data that a read returns, so the
sweep shows that every macro's read path reaches its own compare and its own
fail-mask bit, and that both r0 and r1 reads are compared. It does not
model faults in the array itself, such as coupling, transition or address
decoder faults, nor a fault in the write path, which March C− would find in
silicon. Each run holds one bit, so 16 of the 256 16-bit compare groups are
exercised, and a fault in two macros at once is not tried. Every run enables
all 16 macros, so a partial enable mask is not shown to exclude a macro.

The simulation has no delays, so it shows the sequence at the core clock
but not that the BIST mode meets timing at 1.0 GHz, which rests on the
timing runs. Low- and super-low-threshold cells are simulated with the
regular cells' models. Of the TAP instructions only 0x2, 0x8, 0x9, 0xF and
0x0 are exercised, and the TAP is reset by ``trst_n`` alone, not by five
``tms`` cycles. A refused start is not part of these runs.
