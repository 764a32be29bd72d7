Weight-FIFO ordering model check
================================

The order in which weight tiles enter the FIFO, load into the array's shadow
registers and are swapped in is checked in two Murphi models.
``weight_order.m`` treats decode, the weight queue,
the sequencer, the FIFO and the rows of the array as units that pass
messages. ``weight_pipeline.m`` follows the sequencer, the FIFO, the skid
buffer, the read pipeline and the loader cycle by cycle. Both are in
``model/`` and are run by ``make model``, which is not part of CI.

Model size
----------

Both models use the smallest size at which requests meet on one resource.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - ``weight_order``
     - ``weight_pipeline``
   * - FIFO lines, groups
     - 1024, 4
     - 4 (8 half lines)
     - 4 in 2 groups
   * - tile lines, FP8 and BF16
     - 512, 1024
     - 2, 4
     - 2, 4
   * - array rows, columns
     - 256, 256
     - 2, not modelled
     - 2, 6
   * - ``WL_GUARD``
     - 256
     - swap has left row 0
     - 6
   * - ``LOADER_LATENCY``, read to ``wl_*``
     - 2, 3
     - ordering only
     - 2, 3
   * - matmul start to ``row_swap[0]``
     - fixed
     - ordering only
     - 4 cycles
   * - weight queue, unclaimed limit
     - 2, 3
     - 2, 3
     - 2, 3
   * - instructions per program
     - any
     - up to 5
     - up to 4
   * - vectors per ``MATMUL``
     - 1 to 65,535
     - 1
     - 1

Six columns is the smallest array in which the guard matters. When a swap
is on ``row_swap[0]`` in cycle s, a load can start at the earliest in cycle
s + 1 and place its first beat in row r in cycle s + 4 + r, while the swap
passes column c of that row in cycle s + r + c. With fewer than six columns
the read latency alone keeps the load behind the swap.

Programs are chosen freely by the checker among ``WEIGHT_LOAD`` (FP8 or BF16)
and ``MATMUL`` with or without swap, and can end at any point. The DMA
offers a half line in any cycle while a decoded load's tile is still owed,
so every interleaving of DMA gaps, instruction gaps and FIFO group conflicts
is covered. In ``weight_pipeline`` each beat lands in each row at any cycle
of its loader window, chosen independently per row.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - ownership
     - no beat of a new tile is written into a row while the tile in its
       shadow registers is complete and has not been copied to every column
       by its swap, and at most one loaded tile waits for its swap
   * - data
     - every half line read from the FIFO is the one written in that
       position (none lost, none repeated), and a swap copies a row only when
       the row holds every line of the tile that the swap claimed
   * - order
     - tiles reach each row in DMA order, swaps in program order, and
       ``MATMUL`` leave the array in program order using the tile of the last
       swap before them
   * - illegal cases
     - the count of dropped instructions equals the count that the
       Interface specification's causes 5 and 6 give for the program
   * - completion
     - from every reachable state a state can be reached in which every
       legal ``MATMUL`` has left the array and no load or swap is in flight
       (a Rumur ``liveness`` property)

Completion allows a loaded tile to stay in the shadow registers when no swap
claims it, and the weight queue to hold loads behind it.

Decisions
---------

The Interface specification leaves the following open. The models take the
choice given here, and each is proposed for the specification.

* A ``WEIGHT_LOAD`` that would break the unclaimed limit is dropped when it
  reaches decode, even if the weight queue is full. If decode waited for
  room first, four loads ahead of a swap would hang decode.
* A dropped ``WEIGHT_LOAD`` reads no FIFO lines. The DMA is assumed to send
  the tiles of accepted loads only, in their order, because the FIFO has no
  way to skip a tile.
* A tile stops waiting in the shadow registers in the cycle in which its
  swap is on ``row_swap[0]``. The load start decision in that same cycle
  still sees the tile as waiting, and the guard counts from that cycle. An
  earlier version of the pipeline model read the guard counter and the
  waiting flag after the swap had updated them, and a load then started in
  the swap's own cycle and overwrote the shadow weights. RTL that updates
  these registers in the swap cycle must not use their next values.
* ``dma_ready`` is the registered result of two conditions: the skid buffer
  holds fewer than two half lines, and the FIFO and skid buffer together
  hold fewer than their capacity. A half line that waits for a read while
  another is accepted fills the skid buffer, so ``dma_ready`` is low in the
  next cycle.
* A swap ``MATMUL`` may start once its claimed tile's load has started and
  the start will put the swap on ``row_swap[0]`` no earlier than
  ``LOADER_LATENCY`` + 1 cycles after that tile's ``wl_last``. Loads and
  swaps are otherwise started as early as the rules allow.
* The loader may write a row's beats in any order within their windows. The
  models count the beats of a tile per row, so the check holds for a loader
  that keeps order as well.

What the models leave out
-------------------------

* Vector counts above 1, and the limit of 8 command starts in 32 cycles.
  Both only delay later starts, and every ordering rule is a lower bound on
  a start, so a delay cannot break one. The pipeline model with 2 vectors
  also passes (967,914 states), but its completion proof takes about 4
  minutes, so it was cut to 1 vector.
* Programs longer than 5 instructions (messages) or 4 (pipeline). The
  review case of four loads ahead of one swap is covered in the message
  model only.
* Activation data, format conversion, pad zeroing and the skew of the rows.
  The swap is carried on the row's first vector, and only the weights that
  it selects are checked.
* Resets, BIST ownership of the macros, and the register ring.
* FIFO contents as data. Each half line carries its position in the DMA
  stream, modulo 16.

Results
-------

``make model`` was run on 4 threads with Rumur 2025.02.02 and the generated
C compiled with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``weight_order``
     - 2,292,580
     - 8,383,430
     - 27 to 34 s
     - no error
   * - ``weight_pipeline``
     - 466,260
     - 5,183,526
     - 94 to 95 s
     - no error

Each rule of the specification was then switched back to its earlier form in
a copy of the model. ``make model`` builds these copies and fails unless each
reports the error below.

.. list-table::
   :header-rows: 1

   * - Model
     - Earlier rule
     - Error found
     - Test case
   * - ``weight_order``
     - a swap is legal only while a loaded tile waits (``CLAIM_AT_DECODE``)
     - a legal swap is dropped, so the error count is wrong and the rows keep
       the old tile
     - ``model_swap_after_load.txt``
   * - ``weight_order``
     - a load may start while a loaded tile waits
       (``HOLD_WHILE_TILE_WAITS``)
     - the second load overwrites the first tile before its swap
     - ``model_load_behind_waiting_tile.txt``
   * - ``weight_order``
     - no limit on unclaimed loads (``CAP_UNCLAIMED``)
     - decode waits at the fourth load forever, so the program never
       completes
     - ``model_four_loads_one_swap.txt``
   * - ``weight_pipeline``
     - a load may start while a loaded tile waits
       (``HOLD_WHILE_TILE_WAITS``)
     - the second of two loads overwrites the first in row 0
     - ``model_two_loads_one_swap.txt``
   * - ``weight_pipeline``
     - no ``WL_GUARD`` (``GUARD_AFTER_SWAP``)
     - the next load's first beat reaches row 0 before the swap has passed
       column 5
     - ``model_guard_after_swap.txt``
   * - ``weight_pipeline``
     - the swap waits for ``wl_last`` only (``SWAP_AFTER_LOADER``)
     - the swap copies a row before the loader has placed the last beat
     - ``model_swap_loader_latency.txt``

The mutants each fail within 40 s, most within one second. On several
threads a mutant that breaks ownership can stop at either the overwrite or
the limit of one waiting tile, and both are accepted.

Test cases
----------

Each counterexample is kept in ``tests/cases/`` as a directed test at full
size, for the top-level testbench. A case file holds one directive a line,
and lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``instr N WEIGHT_LOAD F``
     - instruction N loads a tile of format F (``fp8`` or ``bf16``)
   * - ``instr N MATMUL S vectors=V rows=R format=F``
     - instruction N, S is ``swap`` or ``noswap``
   * - ``dma T F start``
     - the DMA sends tile T (the T-th accepted load) from cycle 0 at full
       rate, after the tiles before it
   * - ``dma T F after_instr N``
     - as above, but not before instruction N has been accepted
   * - ``expect error_count C`` and ``expect error_cause C``
     - ERROR_COUNT and ERROR_CAUSE at the end
   * - ``expect dropped N C``
     - instruction N is dropped with cause C
   * - ``expect swap_after_last N T D``
     - the swap of instruction N is on ``row_swap[0]`` at least D cycles
       after ``wl_last`` of tile T
   * - ``expect load_after_swap T N G``
     - the first beat of tile T is on ``wl_*`` at least G cycles after the
       swap of instruction N was on ``row_swap[0]``
   * - ``expect rows_use N T``
     - every row uses tile T for instruction N
   * - ``expect shadow_at_end S``
     - the STATUS shadow tile field at the end (``none`` or ``loaded``)
   * - ``expect completes``
     - every legal ``MATMUL`` leaves the rows and the block returns to idle
       within the testbench watchdog
