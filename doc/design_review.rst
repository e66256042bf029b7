Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. Each finding below came with a
concrete failing case. A second reading of the plan added the cases R2-1 to
R2-6, a review of the R = 2 schedules added R2S-1 to R2S-9, a review
of release 1.1 added R11-1 to R11-5, and a review of the replay schedule at
two rotation cells added RP-1 to RP-8. The last
column names the test or run that covers the finding, and says where that is
not landed yet.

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

R = 2 schedules, attempts 1 and 3
---------------------------------

Attempts 1 and 3 of *Pass schedule, R = 2, 3 and 4* (section R = 2
attempts) were reviewed before either is built, independently of the schedule
work. The review used the requirements, the *Joint detector specification*
(Algorithm, Memory use, Passes and schedule, Back-to-back slots), the *Joint
detector interface* (Responses, Soft symbols), *Floorplan and clocking*
(Macro columns) and that schedule record. The RTL's latencies were read from
the pass engine (``jd_seq``), the array (``jd_array``, ``jd_rot_cell``) and
``jd_backsub``, and the model's figures were checked by running the R = 2
schedule model (``python3 model/schedule_r2.py`` with its ``--slots``,
``--cell-latency`` and ``--vector-latency`` options). Nothing was built or
simulated beyond that model, so every RTL figure below is a count made from
the code, not a measurement. Fields are numbered 1 and 2 as in the schedule
record, and times are in core cycles after field 2's last chip.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R2S-1
     - Both attempts. The model loads and unloads a row's band and vector
       parts side by side and drains 16-cycle cells. In the RTL, ``jd_seq``
       loads and unloads one position a cycle through each cell's single row
       port (54 positions for every generator row, 54 - k - j for row j in
       Schur step k), and the cells take 24 cycles. Counted from the pass
       engine, a factor pass at R = 2 then takes about 2,300 cycles more than
       the model's 34,760 (630 in the generator, 1,670 in the Schur steps).
       The same count gives 1,940 at R = 4, where the RTL measures 2,823, so
       it is a lower bound. Attempt 1 then ends at about 48,300 in every
       slot, even with the RTL back-substitution's one cycle a row (about 320
       cycles less a job) credited to all three MAC jobs. Attempt 3 ends at
       about 49,400 for a slot alone, and its array needs about 54,900 cycles
       a slot against the slot period of 52,735, so every slot starts later
       than the one before until the sample FIFO overflows.
     - serious
     - The model must take the pass engine's real costs (serial loads and
       unloads, cell latency 24, the 33-cycle drain and 7-cycle flush of a
       Schur pass) before either attempt is chosen. Attempt 1 then needs a
       shorter factor pass, for example band and vector loads in the same
       cycle, which needs a second write port on each cell's row. Attempt 3
       has no such room (see the verdict).
     - Schedule model with the RTL's pass costs (not written yet), then the
       ``workload`` run built at ROT_CELLS = 2.
   * - R2S-2
     - Both attempts. A sym_tready stall in slot s now drops or delays slot
       s+1. In attempt 1 the MAC frees b_w for slot s+1's field 2 chips only
       after back-substitution 1 (20,775 to 29,495). Slot s+1's chip 0
       arrives at 30,395 and chip 16 at 31,372, so sym_tready low for 1,880
       cycles during field 1's symbols overflows the FIFO and slot s+1 is
       dropped. Low for 1,890 cycles during field 2's symbols, it delays slot
       s+1's matched filter past its 827 cycles of slack before the y_A move,
       and slot s+1 ends after 48,000 although its own symbols never stall.
       In attempt 3 u_resp is freed only after back-substitution 1 (36,834).
       A stall of 2,000 cycles there puts slot s+1's last response beat 934
       cycles past its deadline and slot s+1 at 48,052, and one of 2,970
       cycles makes slot s+2 overflow. The R = 4 model takes about 5,200
       cycles before an overrun. The ``stall`` run has two slots, so it sees
       none of this.
     - moderate
     - The interface must state the longest time sym_tready may stay low
       without the following slots missing the bound or being dropped, and
       the chosen schedule must meet it.
     - ``stall`` run with a third slot and a stall at the stated limit, in
       the R = 2 build.
   * - R2S-3
     - Attempt 1. At DEPTH = 1, with any channel of two or more taps (R01
       not zero), field 1's z is the generator's ``y_k = R00^-H b_k``, while
       the forward substitution gives ``z_k = R00^-H (b_k - R01^H z_(k-1))``
       for every k from 1 on. At DEPTH = 4 the two agree in exact arithmetic
       for blocks 0 to 3 only, because early stop leaves y_A[k] for k of 4
       or more after three steps, while the forward substitution uses the
       repeated block row. Field 2 therefore solves ``(Rd^H Rd) d = T^H x``
       with Rd the early-stopped factor. That is a different estimator from
       field 1's and from the specification's Algorithm, not a rounding
       difference, and the bit-exact comparison fails on every symbol of
       field 2.
     - serious
     - The specification must define field 2's result by the forward
       substitution, and the reference model must get that path. Both
       fields' errors are then measured against the Accuracy limits at
       DEPTH 1 to 4 on the specification's 15 channels before attempt 1 is
       chosen.
     - Model accuracy test for each depth and field (not written yet),
       bit-exact testbench comparison against the new reference.
   * - R2S-4
     - Attempt 1. Each entry of b = T^H x is the product of a code's
       response column and a 31-chip window, so across codes b spans twice
       the spread of the column norms in dB, where y and z span it once. At
       the testbench's levels (largest column norm 25,000 in array units,
       chips of rms 400) b reaches about 2^29 in store units and needs a
       right shift of about 15 bits to fit a 16-bit part. With one shift for
       all codes, a code 30 dB below the strongest keeps about 4 bits of b,
       and one 20 dB below about 7. Neither the record nor SCALE defines the
       shift, its rounding or its saturation.
     - moderate
     - Define b's conversion in the specification, model it bit-exact, and
       include slots with a 20 to 30 dB spread of code powers in the
       accuracy measurement of R2S-3.
     - Model test with a weak code, ``saturate`` run extended to b.
   * - R2S-5
     - Both attempts. Attempt 1 reads chips on port 1 of u_burst2, and
       attempt 3 reads rotations on port 1 of u_burst2 and u_factor0 to
       u_factor3. Columns 1 and 5 turn port 0 toward the channels, so the
       port 1 data pins of u_burst2, u_factor2 and u_factor3 lie on the west
       and east core edges, with only the 14.72 um routing strip beyond them.
       Port 1 of u_factor0 and u_factor1 faces the wide channel, which
       carries the 123 south-edge signals. Each read port adds 43 nets (32
       data, 9 address, chip select and clock), and the outline is frozen.
     - moderate
     - Attempt 1 reads each window's 31 chips on port 0 into the
       back-substitution's 32-entry window, and the response on port 1 of
       u_resp, which faces the north half of the first channel where only
       u_burst1's port 0 runs. Attempt 3 reads its rotations on port 0 where
       that port is idle (u_burst2 during the replay streams, the factor
       macros between back-substitution 1's reads, at a cost of up to 448
       cycles of back-substitution 1), with a table of every port's use by
       phase.
     - Floorplan rules script with the list of dual-port macros, global
       route with no overflow.
   * - R2S-6
     - Attempt 3. Field 2's y has no macro during its generator replay (0 to
       6,890), which reads and writes its 352 words in every pass. u_z still
       holds field 1's y, which the factor pass's Schur steps stream as y_B
       from 7,244 on, and has 160 free words. u_gen_a holds A, u_gen_b the
       496 generator rotations, u_burst2 field 2's chips, u_burst1 takes the
       next slot's chips from 122 on, and the factor macros have one port.
     - serious
     - Keep field 1's y only as y_A in u_resp after the move, so that u_z
       takes field 2's y, and let the first pass of Schur step 1 stream its
       B vector parts from the y_A copy (u_resp in the factor pass, u_burst2
       in the replay) into u_z. No cycle is added, but the sequencer needs
       that source, and the replay's first pass must read its rotations on
       another port than its stream.
     - Word occupancy check in the schedule model (one owner for every word
       at every time, not written yet), ``workload`` run in the R = 2 build.
   * - R2S-7
     - Attempt 3. The array cannot take a stored rotation. ``jd_array``
       requires rows of 25 elements or more, and a rotation cell gets its
       rotation only from the vectoring cell, in two parts at fixed times
       after the row's first element asks at the pivot position. The replay
       streams vector parts alone, 22 entries a row in the generator and 21,
       20 and 19 in Schur steps 1 to 3, with no pivot entry. Padding the rows
       to 25 costs 768 + 1,920 = 2,688 array cycles a slot, ten times the
       267 that attempt 3 leaves.
     - serious
     - Each rotation cell needs a rotation input from the store that holds
       two rotations, so that rows of 19 entries can follow each other. This
       changes ``jd_rot_cell``, ``jd_array`` and ``jd_seq``, and the model
       must count any wait for the rotation reads.
     - Bit-exact testbench comparison of field 2 against the slot model, and
       an assertion in the array that no row starts while the previous
       row's rotation is still in use.
   * - R2S-8
     - Attempt 3. u_resp holds field 1's z until back-substitution 1 has
       read it (36,834), which is 6,439 cycles into the next response's
       8,000-cycle window (the next field 2 starts at 30,395). An estimator
       whose response is ready earlier then has 1,561 cycles for 496 beats,
       and at one beat every four cycles its last beat arrives about 420
       cycles after the deadline. The interface holds resp_tready low only
       while the response macro holds a response still needed, and today it
       rises once the second generator phase of the previous slot ends.
     - moderate
     - The interface must say when resp_tready rises in each slot and what
       beat rate the estimator must sustain, or the schedule must free
       u_resp before the next field 2 starts.
     - ``workload`` run with each response offered as early as the port
       allows, at one beat every four cycles.
   * - R2S-9
     - Both attempts. The model's steadiness flag depends on the slot count.
       With ``--slots 8`` attempt 1 reports that slots are not sustained and
       the bound is missed, because the eighth slot ends at 46,938 against
       46,937 for the first, a one-cycle jitter from rounding chip times up.
       The model's test pins six slots, so the flag can change when the
       count does.
     - minor
     - Allow the one cycle of rounding when latencies are compared, or
       compare each factor pass start with its response deadline slot by
       slot, and judge the bound by the largest latency.
     - R = 2 model test at 6 to 12 slots.

Resets, register writes in mid-slot and whole-slot drops were worked through
both attempts and gave no failing case beyond those above, because each
slot's settings travel with its jobs and the present rule frees u_resp when
its slot is dropped.

Verdict. Attempt 1 cannot go to build as it stands. It changes what field
2's symbols are (R2S-3), and on the pass engine's real costs its margin of
1,063 cycles is gone (R2S-1). It can be taken further once the model carries
the RTL's costs and still shows a margin with a shorter factor pass, the
field 2 definition and b's format (R2S-4) meet the Accuracy limits at every
depth, the chip reads move to port 0 (R2S-5) and the interface states a stall
limit (R2S-2). Attempt 3 cannot go to build either. It keeps field 2
bit-exact, but it leaves the array 267 cycles a slot, and the RTL's known
costs exceed that by about 2,200 cycles a slot before any rotation path or
padding is added (R2S-1, R2S-7). Its storage plan also needs the change of
R2S-6. It is worth taking further only if the factor pass becomes faster by
more than that. ROT_CELLS stays 4, and case R2-4 stays open.

The R = 2 schedule model was later run again on the pass costs that the
engine model counts from the RTL, for the engine as now built with the walk
and the early stream start. With six slots back to back in the slot
framing, attempt 1 takes 45,648 cycles from the last chip to the last
symbol in every slot and attempt 3 takes 45,872, with 1,537 cycles of array
time a slot to spare. On the serial engine that R2S-1 counted, the factor
pass takes 37,060 cycles, as that finding estimated. This paragraph records
figures only and is not a review. The figures are set out in *Pass
schedule, R = 2, 3 and 4* (section R = 2 attempts).

Follow schedule
---------------

The plan of the two-lane walk (*Joint detector specification*, section
Pass engine: the follow schedule) was reviewed before its RTL was written,
by a reader who had no part in it. The review used that plan, the sections
Memory use, Passes and schedule, Cycle budget and Back-to-back slots, the
*Joint detector interface* (Frame timing), the early engine it replaces
(``jd_seq``, ``jd_array``, ``jd_rot_cell``) for the ports and latencies, and
the schedule model's ``lane_pass``, which was run with small changes to try
each case. In the cases, L is the cycle of a pass's last stream read, S the
next stream's first read and r the cycle the first cell is free.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - FS-1
     - The vector lane collides with itself on the burst port at a Schur
       step boundary. A load reads the macro one cycle after issue and a
       read-back writes it four cycles after. At a boundary each cell's old
       row reaches position 53 - k and the new one 52 - k, so the cell ends
       with a read-back alone and the lane goes straight on to the next
       cell's loads: at R = 3, from step 1 pass [15] to step 2 [0, 1, 2],
       the write of position 51 of cell 0 meets the load of position 32 of
       cell 1 (74 cycles after r). The write wins, and y_A is wrong for the
       whole next step.
     - serious
     - The vector lane holds a load while a read-back issued three cycles
       before is still to be written. The schedule model counts the hold.
     - Walk port checks (``tests/follow/jd_follow_tb.sv``, ``make
       follow-check``: a vector load meeting a burst write fails the run),
       and their bad case ``burst_hold``, which removes the hold and fails
       in the workload run at its first step boundary.
   * - FS-2
     - A generator stream starts before the previous one has drained: the
       rule gives S - L = 54 + 8R against 6 + 24R for the last element to
       leave the array, 86 against 102 at R = 4. The write-back keeps one
       row count, reset when a stream starts, so row 15's tail would be
       written over row 0.
     - serious
     - The write-back keeps the next stream's row count and B word swap
       until the earlier stream's row 15 is out, so two streams can be in
       the array at once. The early engine's wait for a full drain is not
       kept, since it costs about 16 cycles a generator pass at R = 4.
     - Locked bench at R = 4 on a copy (all twelve runs pass, run
       follow-r4 of the schedule record) and at R = 3.
   * - FS-3
     - The model let the generator's last pass (one row at R = 3) start its
       stream with the first load, not with the plan's count of full rows.
       Loads would run on 30 cycles past the stream's first write-back.
     - minor
     - The model follows the RTL: the stream starts when the band lane is
       done, or when the rest of the walk with full rows fits. This adds
       about 50 cycles a field at R = 3.
     - Model test ``test_follow_workload_in_the_simulator``.
   * - FS-4
     - The model freed a cell 26 cycles after the last stream read and
       called that the early engine's figure, which is 33.
     - minor
     - The RTL frees cell c 26 + 24 c cycles after the last read, which the
       cell's timing allows with one cycle to spare; the plan and the model
       say so.
     - Walk port checks (a load meeting a write-back fails the run), bad
       case ``generator_tail``.
   * - FS-5
     - The section Cycle budget still gave 23,819 and 41,702 cycles for the
       follow schedule, from the chained model.
     - minor
     - The section gives the figures of the built engine, measured and
       modelled.
     - Document.
   * - FS-6
     - The plan did not say what the lanes do when a slot is dropped. A
       lane still walking after the burst macro is released would write
       y_A over the next slot's chips.
     - minor
     - A kill stops both lanes' issue in the cycle after it, as the early
       walk's tail was stopped, and the abort waits for every write in
       flight.
     - Locked bench runs ``overflow`` and ``framing`` (drops during passes).
   * - FS-7
     - The plan relied on simulation checks of the cell ports that did not
       exist.
     - minor
     - The walk port checks wrap the testbench and check the cell ports,
       the burst port and the two lanes' cells in every run (``make
       follow-check``). Each check is seen to fail on a broken copy
       (``make follow-check-bad``). They reach into the design's hierarchy,
       so they cannot be a sign-off extra bench, which the mutant runs
       build on a flattened design.
     - ``tests/follow/jd_follow_tb.sv``, ``tests/cases/follow_bad``.

The review also found no fault in the cell timing at 26 + 24 c, in the
u_gen_a reads and writes of the band lane (always different rows), in the
empty markers, in the reciprocal's waits (the vector lane is the longer one
in a Schur step, so they cost nothing) or in the clock-gate enables.

Review of release 1.1
---------------------

Release 1.1 (run release-9) was reviewed after its release against its
records, the sign-off folder and the layout. The findings and the runs that
answer them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix, or reason for none
     - answered by
   * - R11-1
     - The RTL comparison's points list names all ten of
       ``u_vec.stage_valid[1]`` to ``[10]`` as differing and
       ``stage_valid[11]`` as the netlist's one register without a partner,
       which the closure record did not read.
     - serious
     - Read as the comparison reads it, an unpacked register array with an
       asynchronous reset is one vector laid out against its element order,
       so the valid pipelines of both cell kinds were paired reversed. They
       are packed (commit 0d76274), with no change of function.
     - Runs rtl-pack (release-9's layout) and release-10: the comparison
       passes; the equivalence tool proves both cells equal to the frozen
       RTL; ``scripts/array_bits.py``; ``runs/closure.rst``.
   * - R11-2
     - The tree allowance was added to clk_core's own setup uncertainty
       only, and the inter-clock values replace it, so placement timed the
       paths between clk_core and clk_ctl 0.4 ns too kindly, and the
       placement margin had been raised to cover them.
     - minor
     - Both inter-clock setup values carry the allowance (commit f12bcfb).
       The placement margin is derived again on the new layout.
     - ``make margins`` on release-10: largest excess at placement 0.35 ns,
       margin 0.42 ns (``doc/floorplan.rst``, Stage margins).
   * - R11-3
     - The RTL was one chip (60 cycles) less tolerant of a late response
       than the schedule model, untraced, and no run checked the slots after
       a drop.
     - minor
     - Traced: 50 cycles are where the testbench marks its deadline, 6 the
       read pointer's crossing into rx_clk and about 4 the first freed
       word. The model was wrong and now follows both latencies; no RTL
       change.
     - ``make late-response``, ``make late-drop`` and their bad cases;
       ``doc/verification.rst``.
   * - R11-4
     - Global routing started detailed routing with 2,449 gcell edges over
       the adjusted capacity, hottest at the wide channel's mouths.
     - minor
     - The overflow at the mouths came from logic placed in the open wide
       channel. Soft blockages now cover it but for the slave's stretch
       (commit ad35070).
     - Trials 13a and 13b at global route; release-10 leaves one edge at
       the mouths, and 3,042 edges (4,695 tracks) over the adjusted
       capacity in the band, none over the full capacity
       (``runs/closure.rst``).
   * - R11-5
     - The tags of releases 1.0 and 1.1 do not reach the delivered
       repository.
     - minor
     - The README and the release notes name each release by its commits.
     - ``runs/v1.0.rst``, ``runs/v1.1.rst`` and the README.

Replay schedule
---------------

The replay of the stored rotations at two rotation cells (*Pass schedule, R =
2, 3 and 4*, section Fifth study) was reviewed before its RTL was written.
We read the requirements, the *Joint detector specification* (Memory use,
Passes and schedule, Pass engine: the follow schedule, Cycle budget,
Back-to-back slots, Clocks, resets and modes), the *Joint detector interface*
(Frame timing, Responses, Soft symbols, Registers), the replay plan and the
model behind it (``schedule_r2.py``, attempt ``replay-follow``, with
``schedule.py``, ``jd_model.py`` and ``jd_fixed.py``). Latencies and release
rules were counted from ``jd_seq``, ``jd_rot_cell``, ``jd_vec_cell``,
``jd_array`` and ``jd_backsub``. The model as it stands (``--limits``, and
``--depth`` 1 to 3) reproduces every figure of the plan. We then ran copies of
it with small changes: the rotation read window at the cells' own hand-over
times, rotation read latencies of 6 and 8 cycles, responses at one beat every
2, 4 and 8 cycles, the present free-word rule on u_burst1, a stall in every
slot over 6 to 96 slots, stalls with late responses, and runs whose depth
changes from slot to slot. Field 2's replay was compared with the reference
model at D = 1 to 4 with all codes, one code, two zero responses and chips of
rms 1,400. Nothing was built or simulated, so every RTL figure below is a
count from the code. Times are in core cycles after field 2's last chip, at
D = 4 unless stated, and slots are numbered from 0 as in the model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RP-1
     - u_resp is released too early. The plan keeps field 1's y_A and z in
       words 160 to 511 from -1,284 to 34,795 and step 1's rotations in words
       0 to 159 up to 29,773, but states no release rule. The specification
       (Back-to-back slots) and the interface (Responses) still free the macro
       once both generator phases are done, and ``jd_seq`` releases it on the
       second field's ``gen_done`` or as soon as the response's slot has left
       the pass stage (``resp_orphan``). The second generator phase is now the
       generator replay, which ends at 6,152, so an estimator that sends the
       next response as soon as resp_tready rises overwrites field 1's y_A and
       every field 1 symbol is wrong. Releasing at the end of the pass is not
       enough either. The model gives the pass end and the last z read as
       6,511 and 14,852 at D = 1, 16,764 and 21,687 at D = 2, and 26,618 and
       28,321 at D = 3.
     - serious
     - State in both documents that u_resp is released when back-substitution
       1 has read its last z word and the last step 1 rotation has been read,
       whichever is later, or when the slot is dropped. The owner of u_resp
       must be the slot's back-substitution job, not the pass stage.
     - ``workload`` run at D = 1 and D = 4 with each response offered in the
       first cycle that resp_tready allows, checked bit-exact.
   * - RP-2
     - The free-word rule of u_burst1 is not restated. The plan's figures
       take every word of u_burst1 as free once the factor generator ends
       (-1,284), because field 1's y now lives in u_resp, but the plan says
       only that the burst writer works "as today". Under the present rule,
       words from 160 on are freed as back-substitution 1 reads z, and that
       job now reads u_resp and starts only at 26,454. With that rule in the
       model, slot 1's field 1 overflows the sample FIFO at D = 4 (206 chips
       waiting at the peak) and slot 1 is dropped. At D = 1 it passes,
       because back-substitution 1 starts at 6,511.
     - serious
     - Give the rule for each burst macro. u_burst1 is wholly free when the
       factor generator ends, and its free pointer no longer follows
       back-substitution 1. u_burst2 keeps today's rule with the generator
       replay as its generator. The burst writer never writes past word 366,
       so words 367 to 502 stay with the step 3 rotations.
     - Model test that pins both rules, ``workload`` run at D = 4 with six
       slots.
   * - RP-3
     - The rotation input's hand-over is timed wrongly. A cell takes the
       orthogonal part (flip, 9 directions, identity) as each element leaves
       its delay line, 11 cycles after entering, and the second directions
       at stage 5, 16 cycles after (``jd_rot_cell`` DELAY = 10,
       ``jd_vec_cell`` ORTH_HANDOVER = 11 and SECOND_HANDOVER = 16). With
       rows back to back, a row's last element takes its second part 15
       cycles after the next row's first element has entered. The plan moves
       the next rotation into use at that first element. Switched at entry,
       the last 10 elements of every row but the last of a pass then take the
       next row's orthogonal part and the last 15 its second part. Switched
       at the delay line's end, the last 5 still take the wrong second part.
       The model lets row r + 2's rotation overwrite row r's entry 15 cycles
       before row r is done with it.
     - serious
     - Hand the two parts over separately, 11 and 16 cycles after the first
       element enters, as the vectoring cell does. An entry is free 16 cycles
       after the next row's first element has entered, and the stream holds
       a row until the rotations of both cells are in. That leaves a read
       window of 14 cycles at rows of 19 and 17 at rows of 22, against 19 and
       22 in the model. With that window, and with read latencies of 4, 6 or
       8 cycles, the model still shows no rotation wait and the same
       latencies at D = 1, 3 and 4.
     - Bit-exact comparison of field 2 at D = 1 to 4, and an assertion that
       no rotation entry is written before the row that it holds has passed
       stage 5.
   * - RP-4
     - The clock gates do not open u_resp for its new uses. ``en_resp`` is
       ``resp_macro_active | (eng_busy & ~eng_hyp)``, so the response group's
       clock is stopped in every hyperbolic phase and during
       back-substitution 1 unless a response is coming in. The plan uses
       u_resp in exactly those phases: the factor pass's vector lane on field
       1's y_A, step 1 pass 0's y_B reads, step 1's rotation writes, the
       Schur replay's rotation reads and back-substitution 1's z reads
       (26,454 to 34,790). The factor group (``(eng_busy & ~eng_field) |``
       back-substitution) is open for the Schur replay's reads only because
       back-substitution 1 happens to start with it at every depth.
     - moderate
     - Open the response group from the factor generator's end until u_resp
       is released (RP-1), and the factor group for the whole Schur replay.
       Add both to the specification's paragraph on clock gating.
     - Any bit-exact run of the replay, and the four-state simulation.
   * - RP-5
     - The model takes a response at one beat a cycle once resp_tready rises,
       3,600 cycles before the deadline, and the interface states no beat
       rate. This was R2S-8's fix and it is still open. With one beat every
       2, 4 and 8 cycles the field 1 stall limit falls from 5,480 to 4,984,
       3,992 and 2,008, and at one beat every 8 cycles every response ends
       368 or 369 cycles after its deadline with no stall at all. Latency
       stays at 44,555 in that case only because the array waits 925 cycles
       for field 2 after the move.
     - moderate
     - State in the interface when resp_tready rises in each slot and the
       slowest beat rate that the block is sized for. One beat every 7
       cycles (3,472 cycles) fits inside 3,600. Give the stall limits at that
       rate.
     - ``workload`` run at the stated rate, and the ``stall`` run at the
       stated limit with the same rate.
   * - RP-6
     - The stall limits hold for one stall only. With sym_tready low at the
       start of every slot's field 1 symbols, no slot is dropped up to 4,391
       cycles over 6 slots, 4,173 over 12, 4,094 over 24, 4,059 over 48 and
       4,043 over 96, against 5,480 for a single stall. By our count a stall
       beyond 3,103 (3,600 less the 497 cycles of a response) puts the next
       response past its deadline, the 925 cycles of waiting for field 2
       absorb part of it, and the rest carries over, so the limit tends to
       about 4,030. A single stall of 5,481 drops slot 3, two slots later,
       after slot 2's resp_tready has risen 1,879 cycles after its deadline.
       The limits also shrink with late responses. With every response 1,000
       cycles late they are 5,405 and 4,900, and with 2,000 cycles they are
       4,405 and 3,900. A field 2 stall in every slot keeps 4,974.
     - moderate
     - Give the interface's stall limit as a figure per slot for repeated
       stalls (about 4,000 at D = 4 once measured on a long run) and say that
       it assumes each response by its deadline at the stated beat rate.
     - ``stall`` run with a stall in every slot over at least 48 slots, and
       one with late responses.
   * - RP-7
     - A drop in the new wait state is not defined. After field 1's y has
       moved to u_resp (-925) the factor pass waits for field 2's last chip
       (0) with the pass still open. A framing error, an overrun or an rx
       reset of field 2 in that window kills a slot whose engine is neither
       idle between fields (``ps_kill_idle``, ``job_drop_tail``) nor in a
       stream (abort). With a late response the two events come in the other
       order. The plan says only that a drop stops the replay like a pass.
       This was reasoned, not run.
     - minor
     - Treat a kill in the wait like a kill in a pass. The engine aborts, no
       back-substitution job is pushed, and u_resp is released with field 1's
       y_A still in it.
     - rx reset and framing tests placed between the move and field 2's last
       chip, followed by a slot checked bit-exact.
   * - RP-8
     - The plan's reason why rotation writes never wait is not the real one.
       Step 1's writes to u_resp (passes 3 to 7) share the port with the
       factor pass's vector lane on field 1's y_A, which under the early
       start may hold it for 24 cycles after a stream starts, while by our
       count the pass's first rotation is ready 19 cycles after the first
       read (3 to cell 0, 16 to the second part). Step 3's writes to u_burst1
       meet the next slot's field 1 chips from 19,882 until its last chip at
       about 22,460. Two entries still cover both, because the next capture
       comes 24 cycles later and a chip waits in the FIFO. This was reasoned,
       and the model does not count the write buffer.
     - minor
     - State the priority on each home port (lane before rotation write,
       rotation write before the burst writer) and why two entries suffice.
     - Assertion on the write buffer's fill, in the ``workload`` run.

These parts of the plan held. Field 2's replay is bit-exact to the reference
in every case that we ran, including identity rotations from zero responses and
masked codes and saturated z parts (one to seven) at chips of rms 1,400. The
word plan holds with the depth changing from slot to slot (4 1 4 1 4 1, 1 4 1
4 1 4, 3 4 2 4 3 4, 4 3 2 1 2 3 4 and 2 3 2 3 2 3), with no drop and each
slot at its own depth's latency. The last rotation read on a factor macro
(32,995) comes 651 cycles before back-substitution 1 reaches u_factor2
(33,646), and no sym_tready stall can bring that read earlier. A response
2,376 cycles late keeps every slot, and one of 2,377 drops slot 1, which has
stored nothing yet.

Verdict. The schedule can go to RTL, but the plan needs three changes first.
The specification and interface must give the release of u_resp (RP-1) and
the free-word rule of u_burst1 (RP-2), and the rotation input must hand over
its two parts at the cells' own times (RP-3). Without these, a build from
today's documents overwrites field 1's z, drops the next slot at D = 4, or
loses bit-exactness on every row that is followed by another in the same pass.
The clock-gate change (RP-4) and the response rate and stall limits in the
interface (RP-5, RP-6) should go in with the same edit. RP-7 and RP-8 can be
settled while the sequencer is written. The model's margins (3,445 in latency
and 3,168 in array time) are not touched by any case above.

The findings were taken up in the RTL of commit 8418ecf as follows. RP-1 was
answered differently from its fix: the response macro is released once the
factor Schur steps end (at depth 4 once the replay streams step 2), and each
beat waits in a three-word buffer until its word has been read, because
holding the macro until field 0's last z read deadlocked the framing run.
The early-response runs of ``make replay-limits`` (depth 4 and 1, bit-exact)
cover it. RP-2 is the u_burst1 rule of the RTL and of the model
(``test_burst1_rule_of_the_follow_engine_overruns``). RP-3 is met by the
rotation cells reading the held entry at the end of the delay line and
taking each row's word there, and the array unit bench replays rows of 19
to 22 entries back to back bit-exact at 2, 3 and 4 cells, with an assertion
on the row spacing that fires at 13. RP-4: both clock groups are open while
the engine or a back-substitution runs. RP-5 and RP-6 are measured by
``make replay-limits`` and stated in the *Joint detector interface* (Soft
symbols). RP-7: the engine ends the phase and waits idle, so a kill there is
the drop of an idle slot; no run kills a slot in that window, and the idle
kill's branch in ``jd_seq`` is the one new branch that coverage leaves
unreached, so RP-7 stays without a run. RP-8: the write queue holds eight entries, the port
priority is the one asked for, and the walk port checks flag a queue
overflow. The write
queue's and the fetch's waits for a busy port never occur at two cells in
any run (mutants replay_15 to replay_20, ``tests/cases/mutants/README.rst``).
