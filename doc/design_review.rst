Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. Each finding below came with a
concrete failing case. A second reading of the plan added the cases R2-1 to
R2-6. The last column names the test or run that covers the finding, and says
where that is not landed yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Back-to-back slots. The next slot's field 1 starts two chips after the
       last chip, while u_burst1 still holds the previous z for about 10,800
       cycles, so chips were dropped one by one and a field with a hole was
       processed.
     - serious
     - The burst writer uses only words with no live data (160 free words,
       then z words already read, z_i at word 511 - i read upward). A FIFO
       overflow drops the whole slot, counts it and raises OVERRUN.
     - Testbench runs ``workload`` (back-to-back slots) and ``overflow``
       (forced overflow, whole-slot drop, counter, flag).
   * - DR-2
     - With two slots in flight, a register write for slot s+1 landed in slot
       s's second pass, and a long sym_tready stall let slot s+1 overwrite
       u_factor0 before slot s had read it.
     - serious
     - Each slot copies DEPTH, CODE_MASK and SCALE at its first chip. A pass
       writes a factor macro only after the previous slot's
       back-substitution has finished with it.
     - Testbench runs ``depths`` (writes in mid-slot) and ``stall``
       (sym_tready low across a slot boundary).
   * - DR-3
     - A masked-in code with an all-zero response gives 0/0 rotations. A fixed
       hyperbolic angle applied 16 times grew the pivot row by over 3,000
       times, and the reciprocal was 1/0.
     - serious
     - A pivot at or below PIVOT_MIN gets the identity rotation and a
       reciprocal of zero. The code's symbols are zero and its ZERO_PIVOT
       bit is set.
     - Model test of a zero column, testbench run ``zeropivot``.
   * - DR-4
     - clk_ctl was made inside the block and never left it, so the fabric's
       own divider could sit 12.8 ns off and leave 1.8 ns for AXI4-Lite.
     - serious
     - clk_ctl is an input port from the modem's clock unit, a related clock
       of fixed phase. No internal divider, and no reset touches a clock.
     - ``signoff run --early`` (sdc, constrained) in CI, and the full run's
       crossings and slack.
   * - DR-5
     - In shift mode a 0 shifted into a reset synchronizer cleared its domain
       and wiped the chains.
     - serious
     - ``jd_rst_sync`` passes its pin through while scan_mode is high.
     - Scan shift simulation through every chain with random data
       (``make scan-sim``, which must fail with two scan inputs swapped).
   * - DR-6
     - The first generator rotation meets a zero pivot and needs a 90 degree
       circular rotation, which a hyperbolic-only second CORDIC can't give.
     - serious
     - The second CORDIC has a mode bit: circular, shifts 0 to 9, in the
       generator, and hyperbolic in the Schur steps, each with its own gain
       correction.
     - Model test against floating point; bit-exact testbench comparison of
       every soft symbol.
   * - DR-7
     - At R = 2 a field's pass takes about 30,400 cycles and the slot about
       55,000, over the 48,000-cycle bound.
     - serious
     - ROT_CELLS is taken from 3 and 4. R = 2 is recorded as missing the
       bound.
     - Schedule model figures for R = 2, 3 and 4 (``runs/schedule.rst``),
       and ``bench_slot_cycles`` from the workload run.
   * - DR-8
     - The response was assumed complete at field 2's first chip, which never
       happens.
     - serious
     - Interface contract: the last response beat comes at most L = 8,000
       cycles after field 2's first chip. The budget carries L.
     - Testbench run ``workload`` delivers each response at its deadline and
       prints ``FIGURE slot_cycles``.
   * - DR-9
     - Each macro's far short edge (port-1 control pins and tie-offs) lay on
       the core boundary with no routing room, and the channel count left out
       11 port-1 nets per dual-port macro.
     - serious
     - A routing strip of about 15 um runs round the macro block and joins
       every channel.
     - Global route of the placed floorplan with no overflow, and the
       floorplan rules script in CI.
   * - DR-10
     - The south row leaves only four 55 um mouths for 122 south-edge signals
       plus the macro pins.
     - serious
     - A 120 um channel between columns 3 and 4 takes the south-edge ports,
       with the AXI4-Lite slave at its mouth.
     - Congestion map at placement, pin-side check in the floorplan rules
       script.
   * - DR-11
     - The first outline gave 49 to 59% utilization once halos were counted.
     - minor
     - Utilization is defined over the core less macros, halos and the
       routing strip.
     - Utilization check of the floorplan rules script at every placement.
   * - DR-12
     - The limit's cell count of 76,000 is twice the customer's 38,000.
     - minor
     - No change to the design. The count is reported against 38,000, and
       the limit's figure is listed as open in ``signoff/pending``.
     - Size check of each synthesis.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R2-1
     - After a dropped slot the response stream, which carries no slot number,
       paired every later slot with the previous slot's response.
     - serious
     - Responses pair with slots by count. A dropped slot still takes its
       response, which is discarded. Counts restart at core reset.
     - Testbench runs ``overflow`` and ``framing``, where the slots after a
       drop must come out right.
   * - R2-2
     - Skipping pivot rows that are still zero in generator passes loses an
       input row whose own pivot stayed zero (code 0 active with a zero
       response), so other codes come out wrong.
     - serious
     - Every pass streams all 16 rows. A rotation whose entry to be zeroed is
       already zero is the identity, so the row keeps its content for the
       next pivot.
     - Model test of a row with a zero at its pivot position, testbench run
       ``zeropivot`` (its second slot has code 0 at zero response).
   * - R2-3
     - Chains stitched by location crossed clock domains without lock-up
       latches, and the rx_clk crossing was untimed in shift, so a bit could
       be lost at every shift on the tester.
     - serious
     - Each chain is ordered by clock domain with a lock-up latch at each
       change of clock, and the shift mode times all three clocks as one
       synchronous group.
     - Shift-mode timing in sign-off, scan shift simulation
       (``make scan-sim``).
   * - R2-4
     - At R = 2 the design misses 48,000 cycles, which the requirements say
       must hold for 2 to 4 cells.
     - serious
     - Not fixed. Meeting the bound at R = 2 needs a second schedule (the
       multiply-accumulate unit forming field 2's folded vector and the
       generators reloaded from u_factor0). The design is built at R = 4 and
       the miss at R = 2 stays open.
     - Schedule model figures (``runs/schedule.rst``); open in
       ``signoff/pending``.
   * - R2-5
     - A reset asserted alone cleared flops asynchronously while another
       domain sampled them, so a slot could copy a mixture of old and reset
       register values.
     - serious
     - ``jd_rst_sync`` delays assertion as well as release by two clock edges
       in functional mode, so every flop enters reset on its own clock edge
       and the paths are timed.
     - Testbench runs ``reset_rx``, ``reset_ctl`` and ``reset_core``,
       recovery and removal checks in sign-off, and the four-state reset
       check (``make xcheck``).
   * - R2-6
     - clk_ctl and clk_core skew at the ports was unbounded, yet their
       crossings were closed for hold with 50 ps.
     - serious
     - The specification bounds the port skew to 0.4 ns, and the constraints
       add it to the uncertainty of every path between the two clocks.
     - ``signoff run --early`` and the full run's slack.
