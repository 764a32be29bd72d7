Mutants so far
==============

The sign-off command's mutant check was run on both levels with
``signoff run signoff/NAME.toml --only mutants``, after lock, design and
bench had passed at both levels. The bench's ``workload`` run read
``FIGURE row_elements_per_cycle`` 256 over 3,841 steady cycles.

The tile:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 144 s

The top:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 595 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Result
   * - ``sds_tile``
     - 27 of 30 caught (90%), 2 equivalent
     - 18 of 20 caught (90%)
     - pass
   * - ``sds``
     - 25 of 30 caught (83.3%, needs 85%), 3 equivalent
     - 19 of 20 caught (95%), 1 equivalent
     - fail

Survivors
---------

The tile's survivors are all in the enable of the skew lines' clock gate:
the activity counter, the line enable and the scan enable at the gate's test
pin. Each of them only keeps the skew lines clocked when they could stop,
which no port can show.

.. list-table:: Survivors at the top
   :header-rows: 1

   * - Mutant
     - Why no run caught it
   * - ``u_bist.group_mismatch``: the compare of a group's read data stuck
       at 0
     - the ``bist`` run holds a bit at 1, which fails r0 reads only, and
       this compare sees a failure only from a bit stuck at 0 in r1 reads
   * - ``u_ring_clock_mux.select_test`` stuck at 0
     - no run sets ``test_mode``
   * - ``u_bist.mask_q`` loaded in every cycle (control)
     - no run changes the mask during a BIST run
   * - chip enable of macro 3 stuck at 1
     - the extra reads reach no output
   * - scan enable at a tile's clock gate inverted, and a bit of a tile's
       activity counter stuck at 1
     - as in the tile, they only keep the skew lines clocked

Next
----

Tests for the BIST compare, the mask sampling and the ring clock mux are
being added. Coverage has not been run, since it starts at RTL freeze.
