Runs
====

Every run that decided something is listed here, with its record where it
has one. Timing is at SS with 5% on-chip variation and 30 ps setup
uncertainty. Placement rows are timed with ideal clocks, and sign-off rows
with the routed, extracted layout (hold at FF). Synthesis rows give no timing, because it is judged at placement.

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 7 8 7 7 6 13 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile synthesis
     - 2e879b3
     - synthesis, 23,268 cells, 10,243 registers
     -
     -
     -
     -
     -
     - 3,768.6
     - Tile first synthesis and placement
   * - tile placement
     - 2e879b3
     - detailed placement, 26,433 instances, targets met
     - +67.6
     - 0
     - +14.0
     -
     -
     - 4,716.6 (53.9%)
     - Tile first synthesis and placement
   * - tile equivalence
     - 2e879b3
     - placed netlist against the RTL, equivalent
     -
     -
     -
     -
     -
     -
     -
   * - tile power and grid estimate
     - 2026-12-23
     - trial clock tree, 42 mW at TT, static drop 0.17% (estimate)
     -
     -
     -
     -
     -
     -
     - Tile first synthesis and placement
   * - ring clock mux
     - 164e876
     - top synthesis, mux built from kit cells
     -
     -
     -
     -
     -
     -
     - Ring clock mux
   * - top synthesis, depth 16
     - e21c426
     - synthesis, 18,065 cells, 5,457 registers
     -
     -
     -
     -
     -
     -
     - Top first placement and the BIST claim cycle
   * - top first placement
     - e21c426
     - detailed placement, failed ``func`` and ``capture``
     - -34.9
     - -254.7
     - +19.2
     -
     -
     -
     - Top first placement and the BIST claim cycle
   * - top IR estimate
     - e21c426
     - power grid, 0.87% worst drop (estimate)
     -
     -
     -
     -
     -
     -
     - IR drop estimate of the top power grid
   * - top synthesis, depth 8
     - dad1ba8
     - synthesis, 16,805 cells, 5,072 registers
     -
     -
     -
     -
     -
     -
     - Top first placement and the BIST claim cycle
   * - top placement
     - dad1ba8
     - detailed placement, 69,900 instances
     - 0
     - 0
     - +15.3
     -
     -
     - 124,687 (70%)
     - Top first placement and the BIST claim cycle
   * - early sign-off
     - 2e879b3, e21c426
     - placed DEF of both levels, SIGNOFF PARTIAL with every check run passed
     -
     -
     -
     -
     -
     -
     -
   * - sign-off lock, design and bench
     - 2026-12-23
     - pass at both levels, ``row_elements_per_cycle`` 256
     -
     -
     -
     -
     -
     -
     - Mutants so far
   * - tile mutants
     - 2026-12-23
     - pass, 27 of 30 caught
     -
     -
     -
     -
     -
     -
     - Mutants so far
   * - top mutants
     - 2026-12-23
     - fail, 25 of 30 caught (needs 85%)
     -
     -
     -
     -
     -
     -
     - Mutants so far
   * - top mutants, better tests
     - e15cbf5
     - pass, 27 of 30 and 20 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - Mutants so far
   * - tile sign-off run 1
     - 2026-12-23
     - routed, whole run: fail on gatesim (stopped), power, ir, record
     - +47.3
     - 0
     - +4.5
     - 0
     - 0
     - 4,884.2
     - Tile clock tree, routing and first sign-off
   * - tile sign-off run 2
     - e8d5015
     - routed, whole run: SIGNOFF PASS
     - +27.6
     - 0
     - +8.3
     - 0
     - 0
     - 4,906.8 (56.5%)
     - Tile clock tree, routing and first sign-off
   * - tile sign-off run 4
     - eb6e4e8
     - routed, whole run: SIGNOFF PASS, record within 2% of run 2
     - +27.6
     - 0
     - +8.3
     - 0
     - 0
     - 4,906.8 (56.5%)
     - Tile clock tree, routing and first sign-off
   * - top clock trunk and tree
     - 78fa32f
     - clock tree, port registers 138.5 ps (SS) and 84.3 ps (FF) from the mean
     - -464.7
     - -8,162
     - -113.6
     -
     -
     -
     - Top clock trunk, routing and first whole sign-off
   * - top routed
     - 78fa32f
     - detailed route and final stage, extracted
     - -433.3
     - -8,822
     - -167.4
     - 0
     - 1,246
     -
     - Top clock trunk, routing and first whole sign-off
   * - top sign-off run 1
     - 78fa32f
     - whole run, stopped at its time limit; misses in signoff/pending
     - -499
     -
     - -134
     - 0
     - 14
     -
     - Top clock trunk, routing and first whole sign-off
   * - tile sign-off run 5
     - c8e2b72
     - whole run, SIGNOFF PASS, 57.5% utilization
     - +21.8
     - 0
     - +8.3
     - 0
     - 0
     - 4,995.9
     - Second routed pass
   * - top second routed pass
     - 22194fb
     - whole run, SIGNOFF FAIL; misses in signoff/pending
     - -13.9
     - -940
     - +5.3
     - 0
     - 64
     -
     - Second routed pass
   * - tile sign-off run 6
     - e64b9b2
     - whole run, SIGNOFF PASS, recorded; bank and command input hold
       budgets -40 and 0 ps
     - +28.3
     - 0
     - +9.4
     - 0
     - 0
     - 4,913.8
     - Closure of the top
   * - top closure, run A
     - 
     - routed; slew-bounded tree, 292-row tile
     - -187.7
     - 
     - 
     - 0
     - 5
     - 
     - Closure of the top
   * - top closure, run B
     - 
     - routed; a leaf buffer copy for each macro
     - -18.6
     - -199
     - +6.3
     - 0
     - 5
     - 
     - Closure of the top
   * - top closure, run D
     - 
     - routed; wide leaves cut, 300-row tile
     - -56.2
     - -1,812
     - +6.1
     - 0
     - 0
     - 
     - Closure of the top
   * - top closure, run F (final)
     - e64b9b2
     - whole sign-off run, SIGNOFF FAIL on setup; misses in signoff/pending
     - -30.6
     - -4,062
     - +4.8
     - 0
     - 0
     - 
     - Closure of the top
   * - port reference, run A
     -
     - routed; constraints read after extraction, ``--only slack,electrical``
     - -17.7
     - -306
     - -1.9
     - 0
     - 0
     -
     - Port budgets on extracted wires
   * - port reference, run C
     -
     - stopped after routing; low-threshold port buffers, all buffers on
       port nets kept, flow figures
     - -489.7
     - -327,674
     - +10.1
     - 0
     -
     -
     - Port budgets on extracted wires
   * - port reference, run D
     -
     - routed; guard that froze 23,786 buffers, flow figures
     - -243.3
     - -73,530
     - +10.1
     - 0
     -
     -
     - Port budgets on extracted wires
   * - port reference, run E
     -
     - routed; guards skip supply nets, margins 15 and 10 ps,
       ``--only slack,electrical``
     - -13.9
     - -96
     - -1.7
     - 0
     - 0
     -
     - Port budgets on extracted wires
   * - port reference, run F, tile sign-off
     - 0c31cb9
     - ``make signoff`` from a clean checkout, whole run, SIGNOFF PASS,
       recorded
     - +28.3
     - 0
     - +9.4
     - 0
     - 0
     - 4,913.8
     - Port budgets on extracted wires
   * - port reference, run F, top sign-off
     - 0c31cb9
     - ``make signoff`` from a clean checkout, whole run, SIGNOFF OPEN
       (slack, every miss in signoff/pending), recorded
     - -13.9
     - -96
     - -1.6
     - 0
     - 0
     -
     - Port budgets on extracted wires
   * - sign-off view check
     - 0c31cb9
     - routed top of run F read by the router on sign-off's SPEF and
       reference registers, against sign-off's own figures
     - -13.9
     - -96
     - -1.6
     - 0
     - 0
     -
     - Sign-off view ECO
   * - sign-off view ECO, trial
     - 0c31cb9
     - the ECO stage run by hand on run F's filled layout, 305 threshold
       swaps and 26 delay cells, ``--only slack,electrical``
     - +2.9
     - 0
     - +1.6
     - 0
     - 0
     -
     - Sign-off view ECO
   * - sign-off view ECO, flow
     - e68bc39
     - ``make top-gds`` on the working tree's stages, ``--only
       slack,electrical,placement,routing``, all pass
     - +2.9
     - 0
     - +1.6
     - 0
     - 0
     -
     - Sign-off view ECO
   * - tile of 296 rows
     - e68bc39
     - tile routed at 56.9%, flow figures; top not built
     - +36.8
     - 0
     - +7.3
     - 0
     - 0
     -
     - Tile of 294 rows
   * - tile of 294 rows
     - e68bc39
     - tile routed at 57.4%, flow figures
     - +35.7
     - 0
     - +6.9
     - 0
     - 0
     -
     - Tile of 294 rows
   * - top on the tile of 294 rows
     - e68bc39
     - routed, ECO stage of 2 swaps, ``--only
       slack,electrical,placement,routing``, all pass
     - +5.1
     - 0
     - +5.4
     - 0
     - 0
     -
     - Tile of 294 rows
   * - tile sign-off, 294 rows (final)
     - 48fa995
     - ``make signoff`` from a clean checkout, whole run, SIGNOFF PASS,
       recorded
     - +35.3
     - 0
     - +6.3
     - 0
     - 0
     - 4,887.2
     - Sign-off view ECO
   * - top sign-off (final)
     - 17fbff0
     - whole run after the faults of the make signoff run, recorded;
       SIGNOFF FAIL on the IR check's bump sources alone
     - +3.1
     - 0
     - +6.3
     - 0
     - 0
     -
     - Sign-off view ECO
   * - tile sign-off, clean make signoff
     - aca5009
     - ``make signoff`` from a clean checkout, one invocation, whole run,
       SIGNOFF PASS, recorded
     - +35.3
     - 0
     - +6.3
     - 0
     - 0
     - 4,887.2
     - Sign-off view ECO
   * - top sign-off, clean make signoff (final)
     - aca5009
     - same invocation, whole run, SIGNOFF PASS, recorded
     - +3.1
     - 0
     - +6.3
     - 0
     - 0
     -
     - Sign-off view ECO
   * - top branch taken off one and two trunk stages earlier, trial
     - aca5009
     - clock tree, placement estimates of the port-register arrivals,
       scratch flow, not committed
     -
     -
     -
     -
     -
     -
     - Flat port registers
   * - top on a mirror of the tile tree, latency target on placement
       estimates, trial
     - working tree after d4c4dda, not committed
     - fill, sign-off's slack check on the filled layout (port registers
       94.2 ps SS, 78.9 ps FF from their mean)
     - -20.7
     -
     - -18.2
     -
     -
     -
     - Top clock branch on the tiles' time
   * - the same with wide, spaced trunk wires, trial
     - working tree after d4c4dda, not committed
     - fill, sign-off's slack check (117.5 ps SS, 89.7 ps FF from the mean)
     - -41.5
     -
     - -32.9
     -
     -
     -
     - Top clock branch on the tiles' time
   * - top, mirror fed one stage higher, three sign-off view ECO passes
     - 84009f3
     - final, sign-off's slack check on the third pass's view
     - +3.8
     - 0
     - +1.9
     -
     -
     -
     - Top clock branch on the tiles' time
   * - tile sign-off, built again
     - 84009f3
     - whole run and release bars, SIGNOFF PASS, recorded
     - +35.3
     - 0
     - +6.3
     - 0
     - 0
     - 4,887.2
     - Top clock branch on the tiles' time
   * - top sign-off (final)
     - 84009f3
     - whole run, SIGNOFF FAIL on the port registers' skew (scan lockup
       latches 61.8 to 64.6 ps from the mean, against 50 ps), recorded
     - +3.1
     - 0
     - +1.9
     - 0
     - 0
     -
     - Top clock branch on the tiles' time
   * - flat timing, both levels
     - 84009f3
     - ``make flat-timing``, sign-off's parasitics of both final layouts:
       port setup -32.9 ps (SS), register paths +5.4 ps, port registers
       20.2 ps (SS) and 17.4 ps (FF) from their mean
     - -32.9
     - -1,408.3
     - +1.9
     -
     -
     -
     - Top clock branch on the tiles' time
   * - top, lockup latches on leaves of their own, four sign-off view ECO
       passes
     - 8255e85
     - final, sign-off's slack check on the final layout
     - +2.7
     - 0
     - +3.9
     -
     -
     -
     - Lockup latches on the port registers' time, flat port budgets
   * - top sign-off (final)
     - 8255e85
     - whole run, SIGNOFF PASS, recorded; port registers 22.2 ps (SS) and
       38.0 ps (FF) from their mean
     - +2.7
     - 0
     - +3.9
     - 0
     - 0
     -
     - Lockup latches on the port registers' time, flat port budgets
   * - flat timing, both levels, budgets read as sign-off reads them
     - a17feba, layouts of 8255e85
     - ``make flat-timing``, sign-off's parasitics of both final layouts:
       port setup -4.4 ps (SS), register paths +5.6 ps, port registers
       28.4 ps (SS) and 16.0 ps (FF) from their mean
     - -4.4
     - -481.3
     - +3.9
     -
     -
     -
     - Lockup latches on the port registers' time, flat port budgets
   * - tile and top release bars
     - 05d3404, layouts of 8255e85
     - ``signoff run --release`` at both levels, SIGNOFF PASS (record
       check within 2% of the whole runs)
     - +2.7
     - 0
     - +3.9
     - 0
     - 0
     -
     - Lockup latches on the port registers' time, flat port budgets
   * - ``make signoff`` from a clean checkout
     - 921eed8 (release 1.1 at 05d3404 and its records)
     - every level from RTL, both whole sign-off runs SIGNOFF PASS, flat
       port setup -4.4 ps, size target missed; 10,909 s, exit 2
     - +2.7
     - 0
     - +3.9
     - 0
     - 0
     -
     - Lockup latches on the port registers' time, flat port budgets
   * - tile and top, bank hold budget of -25 ps
     - trial on 97050c5, not kept
     - tile rebuilt (1,915 delay cells against 2,376) and the top from
       synthesis; stopped in the top's first ECO pass after 30 minutes
     -
     -
     -
     -
     -
     -
     - Tile budgets and ECO margins from the measured margins
   * - top, input-port margin of 10 ps, tile-pin margin of 30 ps, four
       sign-off view ECO passes from the fill stage of 05d3404
     - 11ba115
     - final, sign-off's slack check on the final layout
     - +10.8
     - 0
     - +4.3
     -
     -
     -
     - Tile budgets and ECO margins from the measured margins
   * - top sign-off (final)
     - 11ba115
     - whole run, SIGNOFF PASS, recorded; port registers 21.8 ps (SS) and
       37.9 ps (FF) from their mean
     - +10.8
     - 0
     - +4.3
     - 0
     - 0
     -
     - Tile budgets and ECO margins from the measured margins
   * - flat timing, both levels
     - 11ba115
     - ``make flat-timing``, sign-off's parasitics of both final layouts:
       all met, port registers 28.4 ps (SS) and 16.0 ps (FF) from their
       mean
     - +5.4
     - 0
     - +4.3
     -
     -
     -
     - Tile budgets and ECO margins from the measured margins
   * - tile and top release bars
     - 11ba115
     - ``signoff run --release`` at both levels, SIGNOFF PASS (record
       check 34 of 34 and 36 of 36)
     - +10.8
     - 0
     - +4.3
     - 0
     - 0
     -
     - Tile budgets and ECO margins from the measured margins
   * - ``make signoff`` from a clean checkout
     - 11ba115
     - every level from RTL to the same layouts; tile SIGNOFF PASS; top
       SIGNOFF FAIL on its routing check, one router session ended by the
       out-of-memory killer; flat timing and checks pass, size missed;
       12,454 s, exit 2
     - +10.8
     - 0
     - +4.3
     -
     -
     -
     - Tile budgets and ECO margins from the measured margins

   * - top on margined tile models, from synthesis
     - 5982539
     - routed ECO stage in the flow's view (setup -122.5 ps); first sign-off view ECO pass stopped after 30 minutes at 1,179 hold ends
     - -134.6
     - -58,399.3 (SS, 16_fill)
     - -31.6
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top on the tile as written, from synthesis
     - 948359d
     - routed ECO stage in the flow's view (setup -158.7 ps, hold +8.8 ps)
     - -172.6
     -
     - -3.1
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top, four sign-off view ECO passes
     - 69c2ec9
     - final, sign-off's slack check; one BIST scan input short
     - -18.7
     -
     - +8.9
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top, up to three useful-skew stages a register
     - 6e4de2d
     - final, sign-off's slack check
     - +2.9
     - 0
     - +8.9
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - flat timing, both levels
     - 6e4de2d
     - ``make flat-timing``: two DMA skid clock-gate enables from ``dma_valid`` short at SS; port registers 21.5 ps (SS) and 17.9 ps (FF)
     - -2.0
     - -2.9
     - +6.3
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top, larger drives on input paths in the last ECO pass
     - ea045fa
     - final, sign-off's slack check; ``make flat-timing`` passes (setup +3.1 ps at SS)
     - +2.9
     - 0
     - +8.9
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - tile sign-off (final)
     - 948359d, layout of release 1.1
     - whole run, SIGNOFF PASS
     - +35.3
     - 0
     - +6.3
     - 0
     - 0
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top sign-off (final)
     - ea045fa
     - whole run, SIGNOFF PASS, recorded; port registers 28.9 ps (SS) and 46.7 ps (FF) from their mean; static IR 0.81% with 5 mW a macro
     - +2.9
     - 0
     - +8.9
     - 0
     - 0
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - top's hand-off model against flat timing
     - ea045fa
     - ``make model-flat``: every input within 3 ps but the bank inputs' hold, 8.6 ps better than flat at SS and 4.0 ps at FF (every other input within 2.8 ps); fails
     -
     -
     -
     -
     -
     -
     - Command starts after short MATMULs, model margins and the second top layout
   * - second testbench, registers after a core reset
     - bb06ee5
     - ``core_reset_tb`` 3 of 3; fails every run on RTL whose cause register or SCRATCH has no reset, which the main testbench passes 17 of 17
     -
     -
     -
     -
     -
     -
     - Registers after a core reset
   * - main testbench, registers after a core reset
     - ecb3350
     - main testbench 17 of 17; fails ``test=illegal`` or ``test=ring`` on RTL whose cause register or SCRATCH has no reset; gate level 24 of 24 on the release 1.2 netlists
     -
     -
     -
     -
     -
     -
     - Main testbench after a core reset

The tile's area is its placed cell area in a core of 8,748 um2 (8,573 um2 for the tile of 294 rows). The top's is
the placed area of its cells, macros and tiles, 70% of its core.
