Verification
============

The top-level testbench ``tb/jd_tb.sv`` treats ``jd`` as a closed box. It was
written from ``spec.rst`` and ``interface.rst`` alone, and it looks only at the
ports: it never reaches inside the design, overrides no parameter and writes
no file. Inputs and expected results come from the reference model as the
hex cases in ``tests/cases/`` (their format is in that folder's README), so
every soft symbol is checked bit for bit.

The bench runs once for each entry of the ``bench`` plusargs in
``design.json``, with ``+period_ns=12.8`` added last. A run passes when its
last line is ``BENCH PASS``. Any failed check prints ``BENCH FAIL`` with the
core cycle and what was seen against what was expected, and the run stops
after eight of them.

How the bench drives the block
------------------------------

========  ===========================================================
clock     how it is made
========  ===========================================================
clk_core  ``+period_ns``, 12.8 ns
clk_ctl   toggled in the same time step as every rising clk_core edge,
          so its rising edges line up with clk_core's exactly
rx_clk    65.104 ns, first rising edge at 7.31 ns, so its edges drift
          against the core clocks
========  ===========================================================

scan_en and scan_in are held at 0. scan_mode is 0 as well, except for the
first three or four rx_clk cycles of the resets in reset_ctl and reset_core.
Every input changes on the falling edge of its clock and every output is
sampled on the rising edge. We do this because
Verilator applies a non-blocking assignment made by a bench process on a
rising edge before the design's flops see that edge.

The chip source sends a field as 367 chips, one every 12 rx_clk cycles at the
real chip rate, or one every 6 cycles (the shortest spacing allowed) where the
rate is not what is measured (the masks run draws each spacing from 6 to 9).
In the runs at the frame timing (``interface.rst``, section Frame timing)
each slot's first chip goes out on a set rx_clk edge, field 1's first chip
5,952 rx_clk cycles (496 chips) after it, and the next slot's first chip
10,368 rx_clk cycles (864 chips, 52,734 core cycles) after it. A chip that
would go out later than its edge fails the run. A run that waits for a slot
to finish starts the next slot on the next boundary still ahead. The other
runs send field 1 right after field 0 and the next slot right after field 1,
sooner than the frame timing allows (see Frame timing in the runs below).
The response master sends the 496 beats of a
slot's response, in the workload so that the last beat lands 8,000 clk_core
cycles after field 1's first chip and elsewhere as soon as the block takes
it. The register master writes DEPTH, CODE_MASK and SCALE from ``cfg.hex``
before each slot's first chip, at least 8 core cycles after the last write
response. In the runs at the frame timing it writes them while the slot
before is still arriving, and the run fails if the write ends after the
slot's first chip. It holds bready and rready low for up to two cycles at random.
The symbol sink drives sym_tready high, at random with a set probability, or
low.

Checks in every run
-------------------

* Every symbol is compared with the next line of ``expect.hex`` (tdata, tuser
  and tlast), in order. A symbol with nothing left to expect and a symbol
  still due at the end both fail.
* ZERO_PIVOT is read after every completed slot and compared with
  ``pivot.hex``. In the runs that should drop no slot, DROP_COUNT is read
  there as well and must be 0.
* resp_tready must be high once the first reset is over, since the response
  macro is empty.
* At the end, SLOT_COUNT, DROP_COUNT, BUSY and STATUS are read and compared
  with what the run's slots should leave, and irq is compared with
  (STATUS & IRQ_EN). STATUS.PIVOT is expected when a completed slot's
  ZERO_PIVOT line shares a bit with its CODE_MASK.
* Soft-symbol stream: while sym_tvalid is high and sym_tready low, sym_tvalid
  must stay high and tdata, tuser and tlast must not change.
* Register port: bvalid must stay high until bready, and rvalid and rdata
  must hold until rready. Every response must be OKAY.
* Resets: a reset pin is taken to act on its domain two clock edges after it
  changes, as the reset synchronizers do. While the core is in reset no
  response beat may be taken, and once its flops have been cleared
  resp_tready and sym_tvalid must be low. The same holds for the AXI4-Lite
  ready signals and irq during ctl reset.
* Once a domain is out of reset, none of its stream or register port
  outputs may be unknown. This matters only in a four-state simulator.
* A case file that is missing, short or too long fails the run before it
  starts. Each memory is preset to a value that no line can hold.
* A watchdog ends every run after a fixed number of core cycles and names
  the first symbol still due.

Runs
----

Cases ``workload``, ``depths``, ``masks``, ``zeropivot`` and ``saturate``
are used by the runs of the same name, and reset_ctl and overflow use
``ctlreset``, whose first slot is smallslot's. Every other run uses ``smallslot`` (depth
1, four codes), which keeps those runs short.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18

   * - run
     - what it does and checks
     - covers
   * - workload
     - All six slots back to back at the frame timing, 864 chips apart,
       depth 4 and 16 codes, each response at its 8,000-cycle deadline, sym_tready high.
       The next slot's registers are written early in the slot before it,
       and BUSY is read in mid-slot. Prints ``FIGURE slot_cycles N``, the
       largest count of core cycles from the rx_clk edge that takes field 1's
       last chip to the edge that takes the slot's last symbol, and fails
       above 48,000.
     - DR-1, DR-7, DR-8, throughput
   * - depths
     - Depths 1, 2 and 3 back to back at the frame timing, each response
       sent as soon as the block takes it. The next slot's DEPTH,
       CODE_MASK and SCALE are written while this slot's field 1 is still
       arriving, so its second pass and back-substitution must use its own
       copy. Every slot must meet the 48,000-cycle bound.
     - DR-2, early stop
   * - masks
     - Mask 0x5A3C, the single code 0x0100 and then mask 0, so masked codes
       are skipped in the output and their response columns read as zero.
       The mask-0 slot must send no symbol, count in SLOT_COUNT, set DONE
       and leave ZERO_PIVOT at 0. One slot after another, each field right
       after the one before and the chips 6 to 9 rx_clk cycles apart at
       random: sooner than the frame timing, which the block must take with
       the same symbols. The registers are written between slots, while the
       block is idle.
     - masks, output order
   * - zeropivot
     - Code 5 active with an all-zero response column, then a slot in which
       code 0 has one, back to back at the frame timing with the registers
       written in field 1 of the slot before and the 48,000-cycle bound
       checked. Code 0's pivot is the first of every pass, which is
       the case of R2-2. Each zero code's symbols must be zero, ZERO_PIVOT
       must read 0x0020 and then 0x0001, STATUS.PIVOT must be set and irq
       raised with IRQ_EN.PIVOT, and a write of 1 clears them.
     - DR-3, R2-2
   * - stall
     - Two slots back to back at the frame timing with sym_tready high 60%
       of the time, then held low for 15,000 cycles from the point where the
       first slot has three symbols left, across the slot boundary while
       the second slot arrives. Both slots must come out right.
     - DR-2
   * - overflow
     - sym_tready held low from the start while two slots of depth 1 arrive
       back to back at the fast spacing, sooner than the frame timing, so
       the second finds no free burst word. It must be dropped whole with
       OVERRUN, DROP_COUNT 1 and irq (IRQ_EN.OVERRUN). After sym_tready
       rises, the first slot and a third slot (depth 4, all codes) must come
       out right. The dropped slot is sent the first slot's response and the
       third its own, which differs, so a response left behind by the drop
       would give the third slot wrong symbols.
     - DR-1, R2-1
   * - framing
     - Stray chips with no slot (no flag), then a new first chip in mid-field,
       a chip with the wrong field number, a 368th chip in field 0 and field
       1 restarted in mid-field, each a drop with FRAMING. Then a slot whose
       response ends at beat 100 and one whose response has its tlast 20
       beats late, each a drop with RESP_ERR, and a good slot after them.
       Last, a slot whose short response is taken before its first chip,
       sent as its first 200 chips while the sink holds back the slot
       before it, and a good slot right after it, which must come out
       right with no OVERRUN. DROP_COUNT must be 7.
     - chip and response tables, R2-1
   * - reset_rx
     - rx_rst_n low for about 110 rx_clk cycles while field 1 of a slot is
       arriving, with chips still presented. That slot is dropped with
       FRAMING and DROP_COUNT 1. A first chip is presented in the first
       rx_clk cycle after the reset, while the rx logic is still in reset,
       and must be ignored. A full slot after it must come out right.
     - reset table, R2-5
   * - reset_ctl
     - A framing drop first, so there are flags to clear. ctl_rst_n low for
       10 clk_ctl cycles while the next slot's field 1 arrives, with a read
       held through the reset and a write presented in the first cycle after
       it. scan_mode is high for the first three rx_clk cycles of the reset,
       so the synchronizer's bypass must hold the domain in reset. The bypass
       is added in the layout, so this phase acts on the final netlist in the
       sign-off gate-level runs, and on the RTL scan_mode is unread. The read
       must return DEPTH's reset value, the write must take effect, every
       register must read its reset value, and the slot in flight must
       finish with its own copy. A second slot follows with no
       register write, so it runs at the reset values (depth 4, mask
       0xFFFF, SCALE 0x33).
     - reset table, R2-5
   * - reset_core
     - core_rst_n low for 24 cycles while the first slot's symbols leave, the
       next slot's chips arrive and its response is half sent, with
       scan_mode high for the first four rx_clk cycles. The rest of
       the first slot never comes out, the chips after the reset are ignored
       without a flag, and a response started in the first cycle after the
       reset pairs with the next slot, which must come out right. DEPTH and
       CODE_MASK keep their values.
     - reset table, R2-1, R2-5
   * - registers
     - Reset values, ID, field widths, byte strobes, address before data and
       data before address, read-only and undefined addresses, a read and a
       write of one register in the same cycle, CTRL.ENABLE low (the slot's
       chips are ignored), a framing drop with DROP_COUNT cleared by a write
       and STATUS cleared bit by bit, then one full slot with IRQ_EN.DONE.
     - register table
   * - saturate
     - Two slots of depth 4 back to back at the frame timing, the registers
       written early in the slot before, in which code 3's response is cut
       to 0.5% and then 0.3% of its size. Its reciprocal clamps at 65535 and its
       symbols at the 16-bit limits. The second slot also clamps row sums
       and the hyperbolic gain correction, and ends with ZERO_PIVOT 0xFC00.
     - number formats, reciprocals

Frame timing in the runs
------------------------

The input contract is the frame timing of ``interface.rst`` (section Frame
timing). What the runs send against it:

==========================  ==================================================
runs                        chip timing
==========================  ==================================================
workload, depths,           the frame timing: chips 12 rx_clk cycles apart,
zeropivot, saturate, stall  field 1 496 chips after field 0, slots 864 chips
                            apart; the 48,000-cycle bound is checked on
                            every slot (not in stall, whose sink stalls)
masks                       sooner: each field right after the one before,
                            chips 6 to 9 rx_clk cycles apart; the
                            specification's outcome is that the slots are
                            processed with the same symbols
overflow                    sooner, with the sink stalled: the second slot
                            right after the first overruns the FIFO; the
                            specification's outcome is that slot dropped
                            with OVERRUN, DROP_COUNT and irq, the slot
                            before it whole, the dropped slot's response
                            taken, and the next slot processed
framing, reset_rx,          sooner, at 6 rx_clk cycles a chip with fields
reset_ctl, reset_core,      back to back, to keep these runs short; their
registers                   checks are about framing, resets and registers,
                            and their slots must come out whole
==========================  ==================================================

No run sends a slot sooner than the frame timing with the sink ready, so that
the block's own lag, not a stalled sink, overruns the FIFO. A copy of the RTL
at ROT_CELLS = 3 shows that case in the workload (``runs/schedule.rst``,
section Third study). The runs that should drop no slot (workload, depths,
masks, zeropivot, saturate and stall) read DROP_COUNT after every completed
slot, so such a drop fails the run when the next slot ends; the R = 3 copy's
workload fails with ``DROP_COUNT after case slot 0 reads 00000001``.

Where the specification leaves a choice
---------------------------------------

The bench takes the following readings. A design that takes another one
fails the run named, and the specification should then settle the point.

* A reset pin acts on its domain two clock edges after it changes, both ways
  (specification, "Clocks, resets and modes"). A first chip in the first rx_clk cycle after rx_rst_n
  rises therefore finds the rx logic still in reset and is ignored
  (reset_rx).
* Slots discarded by a core reset are not counted in DROP_COUNT and set no
  STATUS bit, and SLOT_COUNT keeps its value (reset_core). The reset table
  says they are discarded, where for rx reset it says dropped and counted.
* A ctl reset clears DROP_COUNT, SLOT_COUNT and ZERO_PIVOT along with the
  other registers (reset_ctl).
* Register bits outside the listed fields read as 0, and a write with no
  byte strobe set changes nothing, except on DROP_COUNT, which any write
  clears (registers).
* STATUS.PIVOT is set by a completed slot whose ZERO_PIVOT has a bit inside
  that slot's CODE_MASK. ZERO_PIVOT itself is taken from ``pivot.hex`` as it
  stands (every run).
* A read and a write presented in the same cycle are both taken in that
  cycle, so the read returns the old value even on the same address
  (registers).
* A slot whose response has its tlast in the wrong place is dropped once,
  with RESP_ERR and no FRAMING, when all its chips have arrived (framing).
* The sample FIFO holds fewer chips than a field less the 160 free burst
  words, so a slot that arrives while the sink is stalled overflows
  (overflow).

Not checked
-----------

* That a write of 1 to a STATUS bit in the same cycle as its event leaves
  the bit set. The bench can't place the event on a given cycle from the
  ports.
* DROP_COUNT saturating at 0xFFFF and SLOT_COUNT wrapping, which take tens
  of thousands of slots.
* A slot whose chips overflow the FIFO while the last chips of the slot
  before still wait in it, where ``interface.rst`` (section Frame timing)
  says the earlier slot can be dropped as well.
* The 4-cycle rule for register writes before a slot's first chip is only
  kept, never probed at its edge.
* Resets at the specification's shortest pulses (16 clk_core, 3 rx_clk and
  2 clk_ctl cycles). The reset runs hold their pins low for 24 clk_core,
  about 110 rx_clk and 10 clk_ctl cycles.
* Chip spacings of 10 and 11 rx_clk cycles, and a response with gaps in
  tvalid outside the stall run.
* Two of the four clamps are reached without being checked. The 24-bit
  clamp of a row sum only keeps its sign, because any row sum of 2^23 or
  more clamps the symbol as well (u is at least 512). The clamp of the
  hyperbolic gain correction acts in saturate only on entries that never
  reach a symbol. The model gives the same symbols with either clamp
  replaced by a wrap, and we found no channel that makes them differ.
* A line coverage run of the first eleven runs (Verilator
  ``--coverage-line``) left a few sequencer branches of the second field's
  job and one overrun path of the burst writer unreached. It has not been
  repeated with saturate.
* Scan shift in the bench, and the clk_ctl to clk_core skew allowed by the
  specification (the bench has none). Shifting through the chains is
  simulated on the placed netlist instead (see below).
* That a reset in test mode acts before the second clock edge. The reset
  checks look at the same edges as in functional mode, so they catch a
  bypass that keeps its domain out of reset, but not one that acts two
  edges late. The two synchronizers on rx_clk are not tried in test mode
  at all, because no output shows when the rx side is reset. An RTL copy
  whose four bypasses all pass 1 passed reset_rx even with scan_mode high
  during its rx reset, so that run keeps scan_mode low.
* Gate-level runs and mutants are run by the sign-off command, not here.

Bench self-checks
-----------------

Every check was seen to fail once on a bad input, using a behavioural stand-in
for ``jd`` built outside the repository and broken on purpose, a copy of the
RTL with one change, or a broken copy of a case. Only the RTL copies of the
mutant survivors are committed, as patches in ``tests/cases/mutants/``.
The row on random start came from the RTL itself, before the symbol check
learned to wait for the first core reset.

Two more RTL copies pass saturate: one without the clamp of the row sum and
one without the clamp of the hyperbolic gain in the rotation cells, as the
model predicts (see "Not checked"). A copy whose reciprocal unit returns its
quotient where it would clamp also passes, because the restoring division
then yields 0xFFFF by itself, so that branch of ``jd_recip`` is redundant.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40

   * - bad input
     - run
     - first failure printed
   * - one expect.hex line with tdata bit 0 flipped
     - framing
     - ``slot 6 symbol 10: got ... tdata fc78fd0a, expected ... tdata fc78fd0b``
   * - one extra line in expect.hex
     - framing
     - ``case smallslot: expect.hex does not hold exactly 176 symbols``
   * - resp.hex removed
     - framing
     - ``case smallslot: resp.hex is missing or short``
   * - pivot.hex line changed
     - framing
     - ``ZERO_PIVOT after case slot 0 reads 00000000, expected 00000001``
   * - ID one bit off
     - registers
     - ``ID reads 4a440101, expected 4a440100``
   * - ZERO_PIVOT one bit off
     - zeropivot
     - ``ZERO_PIVOT after case slot 0 reads 00000021, expected 00000020``
   * - irq not masked by IRQ_EN
     - zeropivot
     - ``irq is 1 with STATUS 00000001 and IRQ_EN 00000010``
   * - FRAMING never set
     - framing
     - ``STATUS reads 00000000, expected 00000004``
   * - bvalid dropped without bready
     - registers
     - ``axil_bvalid fell before axil_bready``
   * - arready high in ctl reset
     - reset_ctl
     - ``AXI4-Lite ready high during ctl reset``
   * - resp_tready high in core reset
     - reset_core
     - ``resp_tready high during core reset``
   * - tdata changing while stalled
     - stall
     - ``symbol changed while sym_tready was low``
   * - one symbol sent twice
     - masks
     - ``slot 0 symbol 6: got ... tuser 154 ..., expected ... tuser 153 ...``
   * - last symbol never sent
     - masks
     - ``watchdog, then the symbol still due``
   * - first slot 47,000 cycles late
     - workload
     - ``slot latency 48355 cycles is over 48000``
   * - n.hex removed
     - registers
     - ``case smallslot: n.hex missing or out of range``
   * - cfg.hex line with reserved bits set
     - registers
     - ``case smallslot: cfg.hex has no valid line for slot 0``
   * - chips.hex cut short
     - registers
     - ``case smallslot: chips.hex is missing or short``
   * - pivot.hex emptied
     - registers
     - ``case smallslot: pivot.hex has no line for slot 0``
   * - a test name that does not exist
     - nosuch
     - ``unknown test nosuch``
   * - sym_tvalid dropped while stalled
     - stall
     - ``sym_tvalid fell before sym_tready``
   * - sym_tvalid high in core reset
     - reset_core
     - ``sym_tvalid high during core reset``
   * - a beat taken in core reset
     - reset_core
     - ``response beat taken while the core is in reset``
   * - resp_tready low for 3,000 cycles after reset
     - registers
     - ``resp_tready low after reset with the response macro empty``
   * - irq high in ctl reset
     - reset_ctl
     - ``irq high during ctl reset``
   * - rdata changing while rready is low
     - registers
     - ``read data changed or axil_rvalid fell before axil_rready``
   * - SLOT_COUNT one high
     - registers
     - ``SLOT_COUNT reads 00000001, expected 00000000``
   * - BUSY stuck at 0
     - workload
     - ``BUSY in mid-slot reads 00000000, expected 00000001``
   * - irq unknown after reset (four-state)
     - registers
     - ``unknown value on a register port output after ctl reset``
   * - symbols from a random start before reset
     - depths
     - ``extra symbol: tlast 0 tuser 356 tdata 67f69f02``
   * - mask-0 slot's pivot.hex line set to 0001
     - masks
     - ``ZERO_PIVOT after an empty mask reads 00000000, expected 00000001``
   * - RTL copy with SCALE's reset value 0x32
     - reset_ctl
     - ``SCALE after ctl reset reads 00000032, expected 00000033``, then
       ``slot 2 symbol 0: got ... tdata ff1a00d3, expected ... tdata
       fe2301ee``
   * - RTL copy that keeps writing a doomed slot's chips (survivor 102)
     - framing
     - ``DROP_COUNT after the doomed slot reads 00000008, expected 00000007``
   * - RTL copy with the symbol clamp taken out
     - saturate
     - ``slot 0 symbol 12: got ... tdata d490d88d, expected ... tdata
       80007fff``
   * - RTL copy with the reciprocal clamped at 0x8000
     - saturate
     - ``slot 0 symbol 12: got ... tdata 80006c47, expected ... tdata
       80007fff``
   * - RTL copy whose ctl reset bypass passes 1 (survivor 5)
     - reset_ctl
     - ``AXI4-Lite ready high during ctl reset`` and ``irq high during ctl
       reset``
   * - RTL copy whose four reset bypasses pass 1
     - reset_core
     - ``response beat taken while the core is in reset``

Mutant survivors
----------------

The sign-off mutant check (``--only mutants``) repeats all twelve runs on
each mutant. On the frozen RTL with the zeropivot run of two slots it caught
26 of the 30 mutants drawn over all modules and 19 of the 20 in control
logic, and it replaced one more (18, a condition of the burst writer) that
it proved equal. Five survived. We rebuilt each as an RTL copy from its patch
in ``tests/cases/mutants/``, and every copy passed all twelve runs in
Verilator, as in sign-off.

One survivor is now caught by a run, and one is proved equal to the RTL at
the ports. The other three remain. We still take them as unobservable, for
the reasons given, but neither a run nor a proof settles them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - answer
   * - 5: ``jd_rst_sync.sv:22``, ``rst_pin_n`` stuck at 1 at pin A1 of
       ``u_rst_ctl.u_bypass``
     - Caught by reset_ctl, on the RTL of commit 1e38e47. The bypass has
       since moved from the RTL to the layout's scan stage, so this mutant no
       longer exists in the RTL and its patch applies only to that commit. In
       test mode the ctl domain then never enters reset. The run now holds scan_mode high for the first three rx_clk
       cycles of its ctl reset, and the copy fails with ``AXI4-Lite ready
       high during ctl reset`` and ``irq high during ctl reset``.
   * - 11: ``jd_vec_cell.sv:353``, ``timer[4]`` of cell 1 stuck at 0 in
       ``timer == 6``
     - Proved equal. The compare then also matches 22, but the timer is
       loaded with 16 and only counts down. ``make equiv-mutant
       MUTANT=survivor_11 MUTANT_UNIT=jd_vec_cell`` synthesizes the copy's
       jd_vec_cell alone and proves it equal to the RTL's at the unit's
       ports from a reset, in about 40 s. A copy that hands the directions
       over one cycle early (``early_handover``) is rejected, with
       ``rotation_orth[0]`` differing.
   * - 17: ``jd_seq.sv:726``, ``eng_state[3]`` stuck at 0, in the logic of
       ``cell_index``
     - Remains. E_END (9) then looks like E_CLEAR (1) to this branch,
       which clears ``cell_index`` one state early. Every way into E_LOAD
       and E_UNLOAD clears ``cell_index`` first (E_CLEAR and E_DRAIN), and
       in the other states its value reaches only registers whose valid
       flags are low. One of those is jd_seq's output ``arr_unload_cell``,
       so the unit alone is not equal (the check rejects it with
       ``arr_unload_cell[0]`` differing). The proof over the whole block
       used up its 1,200 s with no relation found between the registers
       (on a first form of the patch that also cleared ``cell_index`` in
       the unused state codes 10 to 15).
       From E_END to E_CLEAR the copy's registers hold other values than
       the RTL's, so only a relation that depends on the state would do.
   * - 27: ``jd_seq.sv:1482``, ``en_q2[2]`` stuck at 0 in the burst macros'
       clock gate enable
     - Remains. The gate then closes one cycle sooner after activity.
       Writes need only the cycle of the request, and every burst read is
       issued and captured well before its enable term falls. The pass
       engine drains in E_FLUSH or E_ABORT before E_END, and the
       back-substitution's last z read comes at the start of its last row.
       In reset ``en_q1`` alone keeps the gate open. A probe outside the
       repository counted 11,013 edges over the twelve runs at which the
       copy's gate stays closed, with no burst access and no read capture
       pending at any of them. The proof over the whole block finds
       the copy different at ``u_burst1.u_macro.clk0``, because macros are
       compared at their pins, so it can't tell whether the lost edge
       matters.
   * - 107: ``jd_seq.sv:1335``, ``wb_diag`` stuck at 0 in the logic of
       ``diag_a``
     - Remains. ``diag_a`` is the real half of the diagonal word that is
       written again with the reciprocal, so the real half of every factor
       diagonal becomes 0. The back-substitution reads only the imaginary
       half of a diagonal word (the reciprocal and the zero-pivot test), and
       its product with the real half never enters the accumulator. The
       specification puts the diagonal in that half, but only inside the
       factor macros, which the bench can't see. The copy writes other data
       to the macros' pins, where the equivalence check compares them, so a
       proof at the ports can't settle it either. The proof over the whole
       block used up its 1,200 s with no relation found.
   * - 102 (an earlier draw): ``jd_seq.sv:411``, ``~(rx_f0_done &
       rx_f1_done)`` inverted in ``drop_rx``
     - Caught by framing. The writer is then never told to drop a slot
       killed by its response, and it goes on writing the slot's chips. A
       doomed slot's chips only show at the ports when they wait in the
       sample FIFO behind burst words that an earlier slot still holds, so
       that the next slot loses chips. The framing run builds exactly that,
       and the copy fails with ``DROP_COUNT after the doomed slot reads
       00000008, expected 00000007`` and the watchdog.

With the test-mode resets the check catches 27 of the 30 mutants over all
modules (90%, against a bar of 26) and 19 of the 20 in control logic (95%,
against 14), with survivors 11, 17, 27 and 107. The sign-off figures
before and after the change to the reset runs are:

==============================  ===================  ===================
sign-off check                  before (4091f2b)     after (64d2ad0)
==============================  ===================  ===================
bench                           17 of 17 items       17 of 17 items
line coverage                   98.1% (1,581/1,611)  98.1% (1,581/1,611)
branch coverage                 97.3% (694/713)      97.3% (694/713)
mutants, all modules            26 of 30             27 of 30
mutants, control logic          19 of 20             19 of 20
==============================  ===================  ===================

Every survivor's copy, rebuilt from the committed patch, passes all twelve
runs of the final bench in Verilator, but for survivor 5's.

On the RTL frozen at b8b3a42 the mutant check draws other numbers. In CI at
commit e0eff81 it caught 27 of 30 over all modules and 17 of 20 in control
logic, with six survivors. Three are the ones above under new numbers (10 is
11, the timer compare; 18 is 17, the ``cell_index`` clear; 28 is 27, the
burst gate enable). The other three lie in the pass engine's new walk and
remain, answered by reasoning only:

* 102, ``swap_cell_end`` stuck at 0 in ``swap_handover``, and 107,
  ``swap_unload & swap_load`` stuck at 1. With these parameters the walk's
  end-of-walk guard and the combined unload and load are never the deciding
  term, so no output can change. Neither has a proof.
* 103, ``load_handover`` inverted as the condition for ``row``. The row
  counter is already 0 at a hand-over, so the copy changes no data. It forces
  the two-cycle step on every vector position of a walk, which costs a cycle
  at each step boundary, and no run checks the cycle count that closely.

With the runs at the frame timing (commit 8cc17d5, sign-off's function
checks in run bench-record) the figures do not move: 27 of 30 mutants over
all modules (90%) and 17 of 20 in control logic (85%), with the same six
survivors under the same numbers (10, 18, 28, 102, 103 and 107), and the
answers above stand. Line coverage is 98.1% (1,711 of 1,745) and branch
coverage 97.0% (771 of 795).

Scan shift on the placed netlist
--------------------------------

``make scan-sim`` checks that every one of the eight chains shifts. The
router writes the netlist of the placed DEF (``SCAN_DEF``, by default
``3_place.def``), and ``scripts/scan_shift/trace_chains.py`` follows each
chain back from its scan_out through buffers, inverters and lock-up
latches to the scan input it starts at. The DEF has no SCANCHAINS section,
so the netlist is the only record of the order. The trace fails when it
meets any other cell, or when a scan flop is on no chain or on two.

The simulator then runs ``scripts/scan_shift/scan_shift_tb.sv`` on that
netlist with the kit's cell models and no delays. scan_mode and scan_en are
high, the resets are held high, and all three clocks are one 50 ns clock.
Every chain gets a fresh random bit in every cycle for twice the length of
the longest chain, and the bit taken at edge n must come out of scan_out
just before edge n + L, where L is the traced length of that chain. Every
chain must also start at its own scan input. Unknown values count as
wrong.

``make scan-sim-bad`` swaps the scan inputs of the middle flops of chains 2
and 5 (``tests/cases/scan_bad/make_bad.py``) and expects the simulation to
fail. On the placed database of commit cd4fc5a (the release layout) the
results were:

==============  ============================================================
run             result
==============  ============================================================
scan-sim        pass: 21,497 flops on chains of 2,687 and 2,688 flops, two
                lock-up latches (chains 0 and 7), no inversion; 21,497 bits
                compared, 0 wrong
scan-sim-bad    fails as it should: ``chain 2 starts at scan_in[5]``,
                ``chain 5 starts at scan_in[2]``, 2,638 of 21,497 bits wrong
==============  ============================================================

The trace first stopped at an inverting buffer (``bufinv_8``) that
placement's repair had put into chain 3. It now counts that cell as an
inverter, as the floorplan check does.

Shift timing is left to the shift mode's constraints, and capture cycles,
which need test patterns, are not simulated.

Control outputs after reset
---------------------------

``make xcheck`` runs ``tb/jd_reset_x_tb.sv`` on the RTL in the four-state
simulator, from unknown flops and memories. All three resets are held low
for eight rx_clk cycles and released, rx last, and from the third clk_ctl
edge after that every output except the data buses (resp_tready,
sym_tvalid, sym_tlast, the AXI4-Lite ready, valid and response signals,
irq and scan_out) must be 0 or 1 at every core cycle for 200 cycles. The
inputs are idle and every ready input is low, so no handshake can clear an
output that reset left unknown.

``make xcheck-bad`` runs it on a copy of the RTL whose sym_tvalid flop has
lost its reset (``tests/cases/xcheck_bad/make_bad.py``). It fails with
``unknown control output: ... sym_tvalid x ...`` in all 200 cycles, and the
RTL itself passes with none.

Results
-------

The table below comes from the RTL of commit ac7983e, in design.json order
with the macro model of ``tb/models/``, once in Verilator (``--binary
--timing``, three build jobs) and once in the four-state simulator. Every run
passed in both. Wall times are Verilator's on a shared machine, about 15 s for
all twelve runs. Cycle counts move by a few cycles between the two
simulators, because the bench's random waits differ.

The frozen RTL (commit fc8d090) differs from it only in the reset
synchronizers, whose scan bypass is now the kit's mux2 cell. On it the twelve
runs pass in sign-off's bench check (Verilator, run release-3, 20 s of
simulation, slot_cycles 39180) and in ``make bench-sim`` (four-state
simulator, 28 s with two threads a run), and the reset check passes.

==========  =======  =========  ========
run         result   wall time  cycles
==========  =======  =========  ========
workload    pass     2.2 s      174,105
depths      pass     1.5 s      140,057
masks       pass     2.3 s      199,777
zeropivot   pass     0.8 s      64,129
stall       pass     1.0 s      106,885
overflow    pass     1.0 s      100,951
framing     pass     1.4 s      188,463
reset_rx    pass     0.6 s      54,793
reset_ctl   pass     1.1 s      103,909
reset_core  pass     0.7 s      75,689
registers   pass     0.5 s      42,629
saturate    pass     1.5 s      127,715
==========  =======  =========  ========

The workload prints ``FIGURE slot_cycles 39180``. Its three slots finish
38,050, 38,615 and 39,180 cycles after their last chips, against the
48,000-cycle bound, with every response's last beat 7,997 cycles after
field 1's first chip.

On the RTL of commit 0b5d457 two runs failed. The workload lost its third
back-to-back slot to an overrun (STATUS 0x03 and DROP_COUNT 1 after slot 1),
and in the overflow run OVERRUN and DROP_COUNT rose only some 16,000 cycles
after the dropped slot's last chip. Commit c68bfdb drops a slot as soon as
the sample FIFO loses a chip, and both runs have passed since.

The RTL was also run from random flop and memory contents (Verilator with
``--x-initial unique`` and ``+verilator+rand+reset+2``), as the sign-off
gate-level runs start, and from all ones (``+verilator+rand+reset+1``). All
eleven runs pass with seeds 2 and 3, and workload, framing and registers
pass from all ones. With seed 4 all eleven fail. The first failures are
``BUSY in mid-slot reads 00000000, expected 00000001`` in the workload and
``STATUS reads 00000002, expected 00000004`` in registers. The first slot
is dropped for an overrun that the chip rate can't cause, and in framing
only one of the four drops is counted, so later chips are not taken either. The outcome then depends on the start
state, which the resets should have made irrelevant. The cause was a
register behind a clock gate whose reset was already low when simulation
began, so it saw neither a reset edge nor a clock edge and kept its start
value. The clock gates now stay open during reset, and 90 random-start runs
(seeds 1 to 30 of workload, registers and reset_core) pass. The runs changed
or added since (masks, framing, reset_ctl and saturate) pass from random
starts with seeds 2 and 3 and from all ones.

The zeropivot run with its code 0 slot and the reset runs with test mode
were run on the frozen RTL in Verilator (``--binary --timing``, as above)
and with ``make bench-sim``. All twelve runs pass in both. zeropivot now
takes 127,739 cycles (2.7 s in Verilator), and ``make bench-sim`` took 73 s
in all on a machine shared with other jobs. Sign-off's bench, coverage and
mutant checks pass on the same sources (see "Mutant survivors"). These runs
have not been repeated from random starts, and sign-off's gate-level runs
were not run.

At the frame timing
~~~~~~~~~~~~~~~~~~~

Since commit f519973 the workload, depths, zeropivot, saturate and stall
runs send their slots at the frame timing, and overflow uses the ctlreset
case (see Frame timing in the runs); since 8cc17d5 the runs that should drop
no slot read DROP_COUNT after each one. On the frozen RTL all twelve runs
pass in sign-off's bench check (run bench-record at 8cc17d5, 32.0 s of
simulation for the twelve against sign-off's 40 s, with two four-state runs
beside it; 26.1 s with nothing beside it) and in ``make bench-sim``
(four-state simulator, two threads a run, 26 s of wall time for the
twelve). Verilator's figures from run bench-record:

==========  =======  =========  ========
run         result   wall time  cycles
==========  =======  =========  ========
workload    pass     6.8 s      350,685
depths      pass     3.3 s      183,063
masks       pass     3.8 s      186,631
zeropivot   pass     2.7 s      134,203
stall       pass     2.1 s      122,693
overflow    pass     2.2 s      121,117
framing     pass     2.3 s      188,091
reset_rx    pass     1.5 s      54,791
reset_ctl   pass     2.4 s      99,683
reset_core  pass     1.8 s      75,683
registers   pass     0.7 s      42,625
saturate    pass     2.9 s      134,163
==========  =======  =========  ========

The workload prints ``FIGURE slot_cycles 33818``: each of its six slots,
864 chips apart, ends 33,818 cycles after its last chip, with each
response's last beat 7,997 cycles after field 1's first chip. On a copy at
ROT_CELLS = 3 the workload fails and the other eleven runs pass
(``runs/schedule.rst``, section Third study).

Each of the three checks that the frame-timing runs added was seen to fail on
a bad input. The DROP_COUNT read after each slot fails on the copy at
ROT_CELLS = 3, as above. The other two failed on bad copies of the bench
(not committed). With the dropped slot in overflow
sent the third slot's response and the third slot sent the first's, the run
fails with ``slot 2 symbol 0: got ... expected ...``. With the next slot's
registers written after that slot's 20th chip, saturate fails with
``registers for slot 1 written after its first chip``.


On the follow engine
~~~~~~~~~~~~~~~~~~~~

The testbench and its case folders are locked at their state of commit
e10855e and did not change with the follow engine. On the RTL frozen at
7aebfc1 (three rotation cells) all twelve runs pass in sign-off's bench
check (Verilator, run fn1) and in ``make bench-sim`` (the four-state
simulator, three threads a run, 21 s of wall time for the twelve). The
workload prints ``FIGURE slot_cycles 43356``: each of its six slots ends
43,356 cycles after its last chip, against the 48,000-cycle bound. Copies at
ROT_CELLS = 4 and 2 are in the schedule record (``runs/schedule.rst``, Fourth
study).

The walk port checks (``tests/follow/jd_follow_tb.sv``) wrap the testbench
and reach into the design: they fail a run when a rotation cell takes a load
in the cycle of a write-back, or a read-back in the cycle of a stream
element, when a vector load meets a burst write on port 0, or when both
lanes load one cell. ``make follow-check`` runs all twelve runs with them
and passes. Each check was seen to fail on a broken copy of ``jd_seq``
(``make follow-check-bad``, patches in ``tests/cases/follow_bad``):

==================  =====================================  ==============================
copy                change                                 first failure in workload
==================  =====================================  ==============================
burst_hold          no hold of a vector load after a       a vector load meets a burst
                    read-back                              write on port 0 (cycle 53,128)
generator_tail      the generator's stream may start 6     cell 2: load at position 52
                    cycles sooner                          meets a write-back at 0
schur_start         a Schur stream may start with the      cell 2: read-back at position
                    vector lane still on cell R - 2        51 meets a stream element at 5
same_cell           the vector lane may enter the band     both lanes load cell 0
                    lane's cell
==================  =====================================  ==============================

The testbench alone fails on all four copies too, on wrong soft symbols in
the workload and depths runs (``make bench-sim``). The port checks name the
clash and its cycle, and they also catch a clash whose two accesses happen
to leave the same values. They run in CI beside sign-off's function checks,
and cannot be sign-off's extra bench: the mutant runs build a flattened
design, in which the hierarchy they read does not exist.

``make late-response`` (``tests/cases/late_response``) runs the workload on a
run-time copy of the testbench whose response deadline is moved later, and
holds each run to an expected outcome. On the replay engine at R = 2, 2,320
cycles late passes (46,121 cycles a slot) and 2,321 drops the second slot,
failing on DROP_COUNT. It rejects a wrong expectation (``make
late-response-bad``: 2,321 cycles expected to pass). Both run in CI. The
testbench's deadline lies 50 cycles after the specification's, because it
marks field 1's first chip when its chip task returns, 53 cycles after the
rx port takes the chip, and ends the response 3 cycles before that mark plus
the deadline. So 2,320 is 2,370 cycles after the specification's deadline,
where the schedule model gives 2,376. The case's README gives the cause of
the 6 cycles and the figures at R = 3 and 4.

On the follow engine at R = 3, 493 cycles late passed and 494 dropped a
slot, 543 after the specification's deadline against 542 in the model.
Before commit c4bde98 the model gave 553. We traced the 60 cycles by
printing, in a run-time copy of the testbench, every chip's arrival, FIFO
write and read and the burst writer's free pointer, and setting them against
the model's times. At 495 cycles late the second slot's chip 176 reaches the
rx port at cycle 63,574. Chips 160 to 175 fill all 16 entries, and the
back-substitution frees word 160 at cycle 63,569, five cycles before. The
write side still sees 16 entries, because the read pointer has not yet
crossed into rx_clk, so the chip is lost while 14 entries are really in
use. The model had counted that read as soon as it happened, and freed word
160 at the end of the pass, where the RTL takes 5 cycles more. Besides the testbench's 50 cycles,
these cost the RTL 10 cycles against the old model. Neither the FIFO's
depth nor the model's count of 16 entries was wrong, and the model now
follows both latencies.

``make late-drop`` (``tests/cases/late_drop``) runs four slots with the
second response 12,000 cycles late. It expects the third slot dropped as
the schedule model gives it, checks DROP_COUNT after each slot's chips and
the symbols of the three kept slots, the fourth coming after the drop, and
rejects a plan that keeps every slot (``make late-drop-bad``). The same
run is sign-off's extra bench (``jd_late_drop_tb`` in ``signoff/jd.toml``),
so it counts for coverage and for the mutants, though not at a release.

``make pairing`` (``tests/cases/pairing``) runs twenty-two cases in which
slots are dropped where the other runs never drop them: slots whose chips
overflow the sample FIFO behind a burst macro that is still held, whether or
not a later chip follows, slots whose first chip finds the FIFO full and is
lost (1e, twice in one run), an rx reset while the first chips of one or twelve
slots wait in the FIFO, an rx reset whose pin falls beside the rx_clk edge
that samples a slot's only chip (from three edges before the fall to two
after it), and 140 or 260 dropped slots or 12 bad responses ahead of the
other stream. Each checks DROP_COUNT, STATUS and irq, and that every slot
after the drops is solved with its own response, bit-exact. Seven of the
cases and three of the 1d runs are sign-off's extra bench (``jd_pairing_tb``).
The thirteen cases other than 1d and 1e each failed on the RTL before the drop
mend of commit 561bb83, and four of the eight 1d runs failed on the RTL
before the rx reset mend of commit 27376cd (``runs/pairing.rst``). A sweep
of 1d over 114 placements of the chip and the fall
(``tests/cases/pairing/race_sweep.txt``) passes as well. Case 1e came after
the RTL it tests, and fails on five one-line changes of the lost-slot count
that pass every other case (``tests/cases/mutants/README.rst``, Lost-slot
mutants); a sixth survives it.

``make replay-limits`` (``tests/cases/replay_limits``) runs the replay
schedule at the limits of its ports on a generated copy of the testbench with
three tests added. Responses offered as early as resp_tready allows keep every
symbol at depth 4 and depth 1, and we record when resp_tready rises and how
long it is low in mid-response. Responses at one beat every 1 to 18 cycles
keep every slot, and 19 drops one. Stalls of sym_tready at the start of a
field's symbols are held at their largest kept value in one slot and in
every slot over 48 or 96 slots, and each is also run a little past it, where
a slot must be dropped. Two RTL patches, response beats that ignore the free
words and a slower pass drain, must fail on the symbols and on the latency
bound. ``make replay-limits-bad`` rejects two wrong expectations. The
figures are in the case's README.

Sign-off's function checks on the frozen RTL (run fn1): the bench 17 of 17
items, line coverage 97.8% (1,714 of 1,753), branch coverage 97.4% (751 of
771), mutants 28 of 30 over all modules (93%, bar 26) and 20 of 20 in control
logic (bar 14), with one more proved equal. Two survive:

* 4, ``vec_ready`` stuck at 1 in the vector lane's cell end. The lane may
  then leave a cell with nothing to walk before the band lane has left it.
  Cells with nothing to walk come only after the last row of a pass (the
  generator's last pass at R = 3 and R = 2), and every use of the lane's
  end, the walk's end, also waits for the band lane, so no output can
  change. ``make equiv-mutant MUTANT=survivor_4 MUTANT_UNIT=jd_seq`` tried
  to prove the copy's jd_seq equal to the RTL's at the unit's ports and
  ended undecided after 831 s (no relation found between the registers,
  whose lane positions differ in the copy), so the answer rests on this
  reasoning.
* 26, ``en_q2[2]`` stuck at 0 in the burst macros' clock gate enable. This
  is survivor 27 of the release 1.0 draw under a new number, and its answer
  above stands.

On release 1.2's RTL (run release-10, with the late-drop extra bench) the
draw differs: 29 of 30 over all modules and 19 of 20 in control logic by
the design's own bench, with survivor 26 as above and a new one in control:

* 109, ``wb_diag`` stuck at 0 as the load condition of ``diag_a``. The
  register is then never loaded and every diagonal word goes to the factor
  macro with a low half of 0. That half reaches no output. Port 0 of the
  factor macros is read only by the back-substitution (``entry``), which
  takes the reciprocal and the zero-pivot test from the high half of a
  diagonal word, and adds no product to the accumulator on a diagonal token
  (``tok5_diag``). The path runs through the macro, so sign-off's proof
  that a mutant changes no output does not reach it, and the answer rests
  on this reasoning.
