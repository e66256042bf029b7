Pass schedule, R = 2, 3 and 4
=============================

This record decided ROT_CELLS: four cells with the early engine of release
1.0, and three with the follow engine of the fourth study. Note that its
first two studies judged the
choice in the testbench's framing of the time, which sent each slot's field
2 right after field 1 and the next slot right after field 2, so its slots
came every 734 chips (44,800 cycles) instead of every 864. The model now
calls that the packed framing (``--framing packed``), and "bench framing"
below means it. The third study judges the choice again in the TD-SCDMA
frame timing, which the testbench now follows. The figures come from ``python3
model/schedule.py`` at commit 1d5f13e, with its defaults: D = 4, 16 codes, a
chip every 61.035 core cycles, the response's last beat 8,000 cycles after
field 2's first chip, cell latency 16, vectoring latency 14, 2 cycles of
read latency per SRAM read sequence, and six slots back to back.

The model counts row loads and unloads word by word, and nothing hides them
behind the stream. They cost about 3,300 cycles a field's pass at every R,
and the drains another 1,560 to 1,840.

=========================  =======  =======  =======
cycles                     R = 2    R = 3    R = 4
=========================  =======  =======  =======
generator                  13,536   9,742    7,440
copies                     354      354      354
Schur step 1               7,092    5,568    4,140
Schur step 2               6,956    5,464    4,068
Schur step 3               6,822    5,362    3,998
one field's pass           34,760   26,490   20,000
of which row loads         2,107    2,085    2,067
of which unloads           1,195    1,195    1,195
of which drains            1,840    1,798    1,560
back-substitution          8,720    8,720    8,720
latency, first slot        63,903   47,363   34,383
latency, sixth slot        191,431  92,191   34,383
slots sustained            no       no       yes
=========================  =======  =======  =======

Latency is counted from field 2's last chip on the rx port to the last
symbol. Some lines from the R = 3 run::

    one field's pass      26490  (loads 2085, unloads 1195, drains 1798, streams 21058)
    last chip to last symbol, slot by slot: 47363 56329 65294 74260 83226 92191
    largest FIFO fill 367 chips, longest chip wait 38126 cycles

At R = 3 a slot alone meets the 48,000-cycle bound by 637 cycles, but the
next slot's first pass must wait for this slot's second back-substitution
to release the factor macros. Each slot then starts about 8,970 cycles later
than the one before, the burst writer finds no free words, and the model's
unbounded FIFO fills with a whole field. The real FIFO overflows and drops
slots. At R = 4 the response, both passes and the second back-substitution
take 48,720 cycles, 4,014 less than the slot period, so every slot starts on
time, no chip waits for a free word, and the latency stays at 34,383. So
ROT_CELLS is 4. R = 2 misses the bound even for a slot alone.

Not modelled: stalls on sym_tready (the model takes it as always high), the
AXI4-Lite and response traffic, and any overlap of the next pass's row loads
with the current pass's unloads, which would save up to 1,195 cycles a
field's pass. The cell and vectoring latencies are the planned figures, not those
of the RTL, so the model should be run again with the RTL's figures once
``jd_array`` is closed.

Second study: the RTL's latencies and hidden row loads
------------------------------------------------------

We ran the model again after three changes to it. It now takes the RTL's
latencies (24 cycles a rotation cell, with the vectoring cell's 16-cycle
handover inside the cell's delay line, 4 cycles from a read to the array, 33
from the last stream read to a free cell, 7 of flush, 1 cycle a row of the
back-substitution plus 33 of pipeline). It follows every chip through the
16-entry sample FIFO, so a slot that overflows it is dropped rather than
left waiting. And it takes either the TD-SCDMA slot framing or the
testbench's, which sends the second field right after the first and the
next slot right after the second field, so its slots come every 734 chips
(44,800 cycles) instead of 864 (52,734). All figures below are from
``model/schedule.py`` at D = 4 with 16 codes, the response 8,000 cycles
after the second field's first chip and six slots.

Counted state by state, the model gives the simulator's cycles exactly for
the stream, the loads and walks and the read-backs of every engine we built,
and the pass and the latencies to within two cycles::

    R = 3, early schedule, bench framing
      one field's pass      26084  (streams 21000, loads 3621, unloads 38, drains 1047, other 19)
      last chip to last symbol, slot by slot: 46232
      slot 1 dropped: the sample FIFO overflows

What decides R = 3 is the second slot, not the first. At four cells the
engine as frozen (serial below) kept every slot's latency under 48,000 in
the bench, but each slot started 558 cycles later than the one before,
because the last generator pass waited for the previous slot's whole
back-substitution. The model drops the eighth slot that way, so we raised
the workload case from three to six slots, which the simulator confirms
(38,050 to 40,876 cycles).

Three cells can keep up only if one field's pass fits in half a slot period,
22,400 cycles in the bench framing. A field's chips from word 160 on also
wait for the previous slot's back-substitution of the same field, and the
FIFO holds only 16 of them, so that slot's pass of the field must end by
about the 176th chip. That caps a field's pass at about 25,100 cycles for
the first field and 23,770 for the second in the bench framing, and at
25,200 for the first field in the slot framing. The streams alone take 21,000 cycles and the
copies 359, so at most about 1,000 cycles are left for every load,
read-back and drain of 29 passes.

Attempts at three cells
~~~~~~~~~~~~~~~~~~~~~~~

====================  =======  ======================  ======================
schedule              pass     slot framing            bench framing
====================  =======  ======================  ======================
serial (frozen RTL)   28,521   51,106, second dropped  51,106, second dropped
walk (attempt 1)      27,444   48,952, second dropped  48,952, second dropped
early (attempt 2)     26,084   46,232, second dropped  46,232, second dropped
follow                23,819   41,702, sustained       41,702, second dropped
retire (attempt 3)    22,328   38,720, sustained       38,720 to 42,141, late
retire, late factor   22,328   38,720, sustained       38,720, sustained
parallel (bound)      22,098   38,260, sustained       38,260, sustained
====================  =======  ======================  ======================

The latencies are cycles from the last chip to the last symbol, of the first
slot and, where all six run, of the sixth. The first three rows are engines
that we built and measured. The others were only modelled.

Attempt 1, the walk. Between Schur passes each cell reads back its row and
loads its next one in one walk over the positions, once the stream has left
it, instead of all read-backs, a flush, a clear and then all loads. A vector
entry takes two cycles there, because the read-back and the load both use
the burst macro's single port. It saves about 1,050 cycles a field's pass
at either size.

Attempt 2, the early start. The next pass's stream starts while the last
cell still walks (or, after a clear, loads), on a second read path into the
array. The hand-over waits until that cell's walk has at most 24 (R - 1)
cycles left, because the stream reaches the last cell 24 (R - 1) + 5 cycles
later and its read-backs must be done by then. Our first version handed over
right after the old diagonal: at four cells the walk still ended in time,
but at three the last read-backs met the stream on the cell's read mux and
five bench runs failed. Attempt 2 saves another 1,070 to 1,360 cycles a
field's pass, so at three cells a lone slot now meets the bound (46,234
cycles), but the second is still dropped in both framings.

The follow schedule goes further: every cell's next row loads as soon as
that cell has drained, and the stream follows the loads. It would keep three
cells within the bound in the slot framing but still drops the second slot
in the bench.

Attempt 3, retire, was only modelled. Each held entry is replaced as soon as
the last row that uses it has passed, as the architecture plan (Schedule and
cycle budget) intends. That keeps three cells within 48,000 in the bench,
but 540 to 2,590 cycles late from the third slot on, because u_factor0 is
written in the last generator pass and the previous slot's
back-substitution reads it until its very end. Releasing the factor macros
one by one gains nothing for that reason: the back-substitution reads
u_factor0 last. Only if u_factor0 were also written later, from u_gen_a
during Schur step 1 (late factor), do all six slots start on time, and then
with 72 cycles to spare in each field's pass, about 2.5 cycles a pass.
Retire also assumes that a cell can take a load while a write-back lands and
be read back while the stream reads it, so every row store would need a
second write port and a second read mux. By our rough count that is about
4,000 cells a rotation cell, which would take most of the 14,700 that the
fourth cell costs. The parallel bound gives every cell its own load path,
which the single-ported macros can't feed.

Bench figures
~~~~~~~~~~~~~

These come from ``make bench-sim`` (the four-state simulator) on the RTL of
this branch, with the six-slot workload case. The three-cell runs used a
copy of the RTL with ROT_CELLS = 3 in ``jd_pkg``.

==============================  ======================  ====================
workload, last chip to symbol   R = 3                   R = 4
==============================  ======================  ====================
serial engine (frozen)          51,108, second dropped  38,050 rising to
                                                        40,876
walk (attempt 1)                48,954, second dropped  35,958 every slot
early start (attempt 2)         46,234, second dropped  33,818 every slot
==============================  ======================  ====================

With the early start, all twelve runs pass at four cells. A probe in the
simulator, not kept in the project, shows every slot of the workload
starting its first pass in the cycle after its response is taken, with no
wait for the factor macros. At three cells eleven runs pass, including
stall, overflow and framing, and the workload fails. Its second slot (slot 1
in the testbench's count) overruns the sample FIFO in its first field and is
dropped, so the testbench sees the third slot's symbols where it expects the
second's. Before this
work three cells did not work at all. In the last generator pass, row_base +
2 wrapped from 32 to 0 in five bits, so input row 0 was loaded a second time
and every symbol came out wrong.

ROT_CELLS stays 4. Three cells miss the bound with slots back to back in all
three attempts in the packed framing (in the frame timing, see Third study), and the only modelled schedule that holds it has no room for
the RTL's own overheads and needs dual-ported row stores.

Checks on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench, coverage and mutant checks were run at four cells, and its
bench check at three with ROT_CELLS changed in place for that run only::

    R = 4:  PASS  bench        17 of 17 items passed, 80 s
            figures: bench_slot_cycles=33819
            PASS  design       14 of 14 items passed, 4 s
            PASS  coverage     3 of 3 items passed, 100 s
            PASS  mutants      2 of 2 items passed, 778 s
    R = 3:  FAIL  bench        16 of 17 items passed, 78 s
            fail run/test=workload: BENCH FAIL at cycle 146248: slot 1 symbol 0: ...

Three mutants survive in the new logic. Two cannot change the outputs with
these parameters (the hand-over's end-of-walk guard, and the row counter at
a hand-over, which is already 0). The third forces the two-cycle step on
every vector position of a walk, which costs one cycle at each step boundary
and changes no data, and no run checks the cycle count that closely.

Synthesis of the final RTL (the run that keeps the units) has 81,799 cells
besides the SRAMs, against 81,106 for the frozen RTL. ``jd_seq`` grows from
3,053 to 3,810 cells and each ``jd_rot_cell`` from 14,682 to 14,723. The flat
build has 82,977 cells, 944 more. Its worst pre-repair slack estimate,
-13.94 ns against -14.54 before, is on the same row-store write path in
``jd_rot_cell`` as before.

The CI flow through global placement passes its flow checks in both modes,
the floorplan rules pass, the equivalence tool proves the placed netlist
equal to the RTL (EQUIVALENT, exit 0), and ``signoff run --early`` on the
placed DEF passes placement, exceptions, constrained and sdc, failing only
the lock as above.

Not run: the flow from clock tree synthesis on, so no timing of the new
sequencer paths after repair, the gate-level bench, and the follow and
retire schedules in RTL. The model has no stall
on sym_tready, no AXI4-Lite traffic and no burst writer on the burst macro's
port, and none of the bench runs holds a cycle count to less than the
48,000-cycle bound.

Third study: the frame timing
-----------------------------

The testbench now sends its slots at the frame timing of the rx input
(``doc/interface.rst``, section Frame timing): field 2 starts 496 chips after
field 1, and the workload's six slots come back to back, 864 chips (52,734
cycles) apart, each response at its 8,000-cycle deadline. The RTL is the
frozen one of commit b8b3a42.

Every schedule of the model in the slot framing, at D = 4 with 16 codes and
six slots (``python3 model/schedule.py --cells 3 4 --schedule NAME``, commit
0b460ec, pinned by ``model/test_schedule.py``):

==========  =========  ======================  =========  ===================
schedule    pass R=3   slots at R = 3          pass R=4   slots at R = 4
==========  =========  ======================  =========  ===================
serial      28,521     51,106, second dropped  21,992     38,048, sustained
walk        27,444     48,952, second dropped  20,946     35,956, sustained
early       26,084     46,232, second dropped  19,876     33,816, sustained
follow      23,819     41,702, sustained       17,583     29,230, sustained
retire      22,328     38,720, sustained       16,511     27,086, sustained
parallel    22,098     38,260, sustained       16,128     26,320, sustained
==========  =========  ======================  =========  ===================

Latencies are cycles from the last chip to the last symbol, of every slot
kept. Serial, walk and early are the engines that were built (early is the
frozen RTL). At three cells the early engine's first slot meets the bound,
but the second slot's first field overruns the FIFO::

    R = 3, early schedule, slot framing
      one field's pass      26084  (streams 21000, loads 3621, unloads 38, drains 1047, other 19)
      last chip to last symbol, slot by slot: 46232
      slot 1 dropped: the sample FIFO overflows

The first slot's pass of field 1 starts at its response deadline, 38,274
cycles after its first chip, and ends at 64,358. The second slot's chip 160
arrives at 62,501 and needs a z word that the first slot's back-substitution
of field 1 frees only after 64,358, so 30 chips pile up in the 16-entry
FIFO. A field's pass must therefore fit in about 25,200 cycles at R = 3. The
follow schedule (23,819) fits, and keeps all six slots at 41,702 cycles,
while in the packed framing it drops the second slot. That is the one
outcome that the framing changes.

The testbench in this timing, at commit 8cc17d5: on the frozen RTL (R = 4,
sign-off's bench check in run bench-record) and on a copy whose only change
is ROT_CELLS = 3 in ``rtl/jd_pkg.sv`` (sign-off's bench check, run r3-bench,
``--only bench`` with its own output folder). Both were also run in the
four-state simulator (``make bench-sim``), with the same outcome for every
run. Cycles from the last chip to the last symbol, slot by slot:

==========  ===============================  ===================================
run         R = 4                            R = 3
==========  ===============================  ===================================
workload    33,818 for each of six slots,    46,234 for slot 0; slot 1 dropped,
            pass                             fail
depths      16,760, 20,485, 24,405, pass     18,513, 23,968, 29,270, pass
zeropivot   28,237, 28,237, pass             34,445, 34,445, pass
saturate    28,236, 28,237, pass             34,444, 34,445, pass
stall       31,672, 16,761, pass             33,428, 18,515, pass
==========  ===============================  ===================================

depths, zeropivot and saturate send each response as soon as the block takes
it, so their passes start at field 1's last chip instead of at the
deadline, and their slots are shorter than the workload's. Stall's sink holds
back symbols, so its figures are not held to the bound. The other seven runs
pass at both sizes.

At R = 3 the workload loses its second slot, as the model's early schedule
predicts. A copy of the bench that reads STATUS and DROP_COUNT every 10,000
cycles (not committed) read 0 at cycle 60,089 and OVERRUN with DROP_COUNT 1
at 70,101; the model puts the overflow at slot 1's chip 160, cycle 62,501.
The bench reads DROP_COUNT after every slot of the runs that should drop
none, and fails when the first slot ends (``DROP_COUNT after case slot 0
reads 00000001, expected 00000000``, cycle 99,061). Before it read DROP_COUNT
there (commit f519973), the same run failed only at cycle 169,990, with the
third slot's symbols where the second slot's were due. The bench and the
model agree on the first slot to within two cycles (46,234 and 46,232).

So in the frame timing the built engine still needs four cells, and the
record's choice stands for it. Three cells would need a schedule that fits a
field's pass in about 25,200 cycles, such as follow, which is modelled and
not built.

Cell counts and the choice
--------------------------

The cell counts below come from the synthesis run that keeps the units
(``reports/units.rpt``) on the frozen RTL, run release-3. A flat build of the
same RTL has 82,023 cells besides the SRAMs.

=====================  ==========  ===========================================
unit                   cells       note
=====================  ==========  ===========================================
jd_rot_cell            14,682      each, four of them: 58,728
jd_vec_cell            6,660
jd_backsub             9,377
jd_seq                 3,053
jd_rx_fifo             923
other units and top    2,365       registers, stream ports, SRAM wrappers,
                                   synchronizers, array glue
total                  81,106
=====================  ==========  ===========================================

Each rotation cell moves the count by about 14,700, so R = 3 would give
about 66,400 cells, nearer the requirements' 38,000, but misses the bound on
back-to-back slots as shown above, and R = 2 misses it on a single slot. R =
4 is the only size in the accepted range that sustains the workload, so
ROT_CELLS is 4 at 2.1 times the estimate. Neither count comes near 38,000:
the rotation cell is twice the plan's 7,000 cells, mostly in its 54-entry
complex row and its two CORDIC pipelines.

Cells by block
~~~~~~~~~~~~~~

The three largest units break down by block as below. The figures come from
the unit-keeping synthesis at seeds 0 to 7 (``make units-seeds
UNITS_SEEDS='0 1 2 3 4 5 6 7'``) and ``scripts/unit_blocks.py``, which puts
every register in the block its name belongs to and every gate in the block
of the registers and ports it feeds.
Before is commit 1e38e47, after is commit 53ea961. Each figure is the mean
of the eight seeds, because any change of the RTL redraws the gates and
moves even an unchanged unit by up to 2% (the seeds of one RTL spread by
about 200 cells in the rotation cell). Seed 0 of the RTL before gives the
14,682, 6,660 and 9,377 cells of the table above.

=============================  ========  ========
jd_rot_cell, each              before    after
=============================  ========  ========
row store registers            2,022     2,022
row store write decode         415       419
row store read mux             1,573     1,591
delay line registers           880       869
delay line input logic         79        80
stage 0, flip                  174       170
orthogonal stage 1             466       460
orthogonal stage 2             468       468
orthogonal stage 3             456       458
orthogonal stage 4             456       458
orthogonal stage 5             176       182
gain trees, stage 6 and out    1,378     1,378
second stage 7                 1,008     1,012
second stage 8                 1,036     1,046
second stage 9                 1,041     1,056
second stage 10                1,016     1,026
second stage 11                1,011     1,010
pipeline registers             1,105     1,105
control                        10        10
total                          14,770    14,820
=============================  ========  ========

=============================  ========  ========
jd_vec_cell                    before    after
=============================  ========  ========
request registers              220       220
request flip                   405       404
orthogonal stage 1             645       638
orthogonal stage 2             463       454
orthogonal stage 3             424       431
orthogonal stage 4             350       356
orthogonal stage 5             39        39
pivot line, registers          90        0
pivot line, logic              106       0
gain trees and pivot read      396       509
second stage 7                 617       624
second stage 8                 644       646
second stage 9                 531       526
second stage 10                498       498
second stage 11                314       308
pipeline registers             490       479
hand-over registers            312       312
control and mixed              91        72
total                          6,635     6,516
=============================  ========  ========

=============================  ========  ========
jd_backsub                     before    after
=============================  ========  ========
window registers               1,024     1,024
window write decode            45        43
window read mux                756       749
partial products               2,515     2,516
complex product sum            426       432
accumulator                    544       547
row result scaling             72        72
reciprocal multiply            2,146     2,038
symbol saturation              81        95
symbol FIFO registers          172       164
symbol FIFO logic              126       123
pipeline registers             979       852
control                        378       342
total                          9,264     8,997
=============================  ========  ========

We then removed storage that the function does not need, keeping every
width, micro-rotation count and cycle count. The bench's slot figure stays
at 39,180 cycles.

- The vectoring cell carried each request's pivot along stages 1 to 5, its
  flip along stages 1 to 6 and the identity flag along stages 7 to 11. It
  now reads the pivot from the request registers or the cell's live pivot
  at stage 5, the flip from the request registers at stage 6, and the staged
  identity flag at stage 11. None of them can change in between while a
  cell's requests are 11 or more cycles apart, and one cell asks once a row
  and rows are 25 elements or longer (the pivot recursion already needs 15
  cycles between them). This saves 101 registers and 119 cells.
- The back-substitution carried the row index through six token and three
  result stages, the burst word through two registers and the reciprocal
  through three. A row's last term before its diagonal reads the row just
  above, so diagonals enter the pipeline eight or more cycles apart and row
  firsts two or more, and one register each now holds these values from the
  stage that reads them. The symbol FIFO no longer stores the field and the
  last flag, which come from the slot settings at its output. This saves
  135 registers and 267 cells.
- The rotation cell's delay line carried a row start bit beside the valid
  and first bits, of which it is the AND. Removing it saves 11 registers a
  cell, but the cell count stays within the spread of the seeds.

Over the whole design the mean of eight seeds falls from 81,222 cells
(21,522 registers, 3,801,071 um2) to 81,048 cells (21,242 registers,
3,795,619 um2). The flat build of ``make synth`` (one seed) gives:

===================  ==========  ==========
flat build           before      after
===================  ==========  ==========
cells                82,033      81,733
registers            21,497      21,228
area, um2            3,814,478   3,807,628
clk_core slack, ns   0.12        0.18
===================  ==========  ==========

The slack is the synthesis estimate of the layout.

The held entry still rides the delay line. The row store has one read
port, and in the generator the first element of a row needs it in the cycle
it arrives, to send the held entry at its position with the rotation
request. The element eleven places ahead reaches the head in the same cycle
and needs its own entry, so a read at the head takes a second port. We
tried that (seed 0): the rotation cell grew from 14,682 to 16,039 cells and
by 4,502 um2, because a second 54-entry mux costs more than the 396
registers it replaces. The line can only go together with a new read path
for the row store, whose random-access mux (about 1,590 cells a cell) is
the next block to look at.

Each change passed the model tests, the array unit bench and all twelve
bench runs in the simulator, and the back-substitution changes also passed
its unit bench. On the final RTL the sign-off bench and coverage checks
pass with the same slot figure, and the mutant check passes with the same
five survivors as on the RTL before. The equivalence tool was not run on
the new units, since the removed registers leave no register-to-register
match. Instead each new unit ran cycle by cycle against the old one on
random traffic (300,000 to 400,000 cycles a seed, two or three seeds, with
a cell's requests 25 or more cycles apart for the vectoring cell) and no
output differed. These comparison benches are not kept, since they need the
old RTL.

With ROT_CELLS set to 3 all twelve bench runs fail on wrong soft symbols
(each stops at its eighth), and the registers and workload runs fail on
the same symbols with the RTL before these changes. The array's unit bench
passes at three cells when its cases are made for three, so the fault lies
outside the array. It was the row base of the last generator pass wrapping
to 0 in five bits at R = 3, fixed in ``jd_seq`` with the pass engine's
walk. On the frozen RTL eleven of the twelve runs pass at R = 3, and the
workload run fails only because the second slot is dropped (see above).


Fourth study: the follow engine
-------------------------------

The third study showed that at the frame timing three cells need a field's
pass of about 25,200 cycles or less, which none of the built engines met.
The follow engine (*Joint detector specification*, section Pass engine: the
follow schedule) walks the cells on two lanes at once, the band lane over
positions 0 to 31 and the vector lane over 32 to 53, and starts the next
stream as soon as both have left every cell it reaches. It was modelled
before its RTL was written (``lane_pass`` in ``model/schedule.py``), the
design review's FS-1 and FS-3 changed the model before building, and
``ROT_CELLS`` is now 3 (commit 7aebfc1).

The model's figures are from ``python3 model/schedule.py --schedule follow``
at commit 7aebfc1. The testbench's are from ``make bench-sim`` (the
four-state simulator, all twelve runs) on the RTL and on copies with
``ROT_CELLS`` set to 4 and to 2 in ``jd_pkg`` (runs follow-r3, follow-r4
and follow-r2 in ``runs/runs.csv``). The RTL's pass is the first field's,
counted in the simulator from the pass start to its end.

=============================  =============  =============  =============
cycles                         R = 2          R = 3          R = 4
=============================  =============  =============  =============
one field's pass, model        33,357         24,650         18,183
one field's pass, RTL          33,446         24,646         18,181
workload latency, model        second drops   43,364         30,430
workload latency, testbench    second drops   43,356         30,426
largest FIFO fill, model       overflows      6 chips        0
=============================  =============  =============  =============

The model and the simulator agree within 8 cycles a slot at three and four
cells. At two they differ by 89 cycles a pass, mostly the reciprocal's waits
on the first field, which the model leaves out and which come twice as often
per cell at R = 2. Every run of the testbench, at each size:

==========  ===========================  ===========================  ==========================
run         R = 3 (as built)             R = 4 (copy)                 R = 2 (copy)
==========  ===========================  ===========================  ==========================
workload    pass, 43,356 every slot      pass, 30,426 every slot      fail: second slot dropped
                                                                      by overrun (first 60,956)
depths      pass, 17,839 / 23,045 /      pass, 16,760 / 19,325 /      pass, 21,776 / 28,638 /
            28,084                       22,977                       35,302
masks       pass                         pass                         pass
zeropivot   pass, 33,006                 pass, 26,541                 fail: second slot 59,144,
                                                                      over the bound
stall       pass                         pass                         pass
overflow    pass                         pass                         pass
framing     pass                         pass                         pass
reset_rx    pass                         pass                         pass
reset_ctl   pass                         pass                         pass
reset_core  pass                         pass                         pass
registers   pass                         pass                         pass
saturate    pass, 33,005 / 33,006        pass, 26,540 / 26,541        fail: second slot 59,144,
                                                                      over the bound
==========  ===========================  ===========================  ==========================

At R = 2 the first slot of zeropivot and saturate takes 44,981 cycles and
the second waits for the array, so only the cycle budget fails, never a
symbol: every run that keeps its slots passes on its data. At R = 3 the
walk port checks (``make follow-check``) pass in all twelve runs.

Against release 1.0's early engine at R = 4 (19,877 cycles a pass, 33,818 a
slot), the follow engine at R = 3 takes 24% more per pass and 28% more per
slot, within the bound by 4,644 cycles, with one rotation cell less. At R = 4
it would take 8.5% less than the early engine.


R = 2 attempts
--------------

Two passes a slot cannot fit at R = 2. With the engine as built (walk and
early start) a field's pass takes 34,423 cycles, so two need 68,846 cycles
of array time against a slot period of 52,735. The factor depends only on
the response, so each attempt below runs one full pass a slot, the factor
pass, with field 1's vector riding along as before, and transforms field
2's vector some other way with the ten macros and the one
multiply-accumulate.

The figures come from ``python3 model/schedule_r2.py``, which takes the
factor pass, the copies, the back-substitution and the chip timing from
``schedule.py`` at R = 2, with the defaults of the second study above (the
RTL's latencies, the early schedule, D = 4, 16 codes, the response 8,000
cycles after field 2's first chip) in the slot framing, and follows six
slots back to back. The figures therefore rest on the pass costs that the
engine model counts state by state and that matched the simulator at three
and four cells. The model has not been checked against the simulator at two
cells. Every multiply-accumulate job is counted like the back-substitution
(one cycle a row and 33 of pipeline), and a copy of n words takes n + 7
cycles like the pass's own copies. On top of that the model adds what a
single pass a slot brings into play: the burst writer's free-word rule for
each burst macro, a slot dropped when a chip finds the 16-entry sample FIFO
full, the response port held off while u_resp still holds live data, the
factor interlock (only the last generator pass waits for the previous
slot's back-substitutions) and one multiply-accumulate a cycle.
``model/test_schedule_r2.py`` pins the figures below, so a change to the
pass costs in ``schedule.py`` shows up there first.

The same problem arises in every attempt. The factor pass ends 20,443 or
more cycles after field 2's last chip, but the next slot's field 1 needs
word 160 of u_burst1 9,887 cycles after that chip, and the FIFO covers only
16 more chips. Field 1's y_A therefore cannot stay in u_burst1 through the
Schur steps. Each attempt moves it to u_resp at word 511 - i once the
response is dead (a 359-cycle copy), back-substitution 1 reads z from
there, and the response port takes the next response only after that read.
The next response's last beat is due 38,395 cycles after the last chip, so
this costs nothing at the contract's deadline.

Attempt 1, forward substitution on the multiply-accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Field 2's z solves R^H z = b with b = T^H x. While the factor pass runs,
the multiply-accumulate forms b window by window (16 sums of 31 products,
512 cycles a window), each window as soon as its last chip is written, and
writes b_n over chips 16n to 16n+15, which no later window reads. After the
factor pass it runs back-substitution 1, then the forward substitution from
i = 0 upward (the same 8,016 products as a back-substitution, read down the
columns of R, with the same window of the last 31 results), then
back-substitution 2.

=========================  ============================================
macro                      use added by this attempt
=========================  ============================================
u_resp                     V read on port 1 by the matched filter, then
                           field 1's y_A and z
u_burst2                   chips read on port 1, b written over them on
                           port 0 between the burst writer's writes
u_gen_b                    field 2's z, from the forward substitution
                           to back-substitution 2
u_factor0 to u_factor3     read down the columns by the forward
                           substitution
=========================  ============================================

The next slot's field 2 writes chip w once the forward substitution has read
b_w, which happens in the same order and faster than chips arrive. Its copies
into u_gen_b come 6,119 cycles after back-substitution 2 has finished.

Attempt 2, field 2's y on the multiply-accumulate and a reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the fix that case R2-4 of the design review (second review)
suggested. While the factor pass runs, the multiply-accumulate forms b =
T^H x as in attempt 1 and then y_n = R00^-H b_n for each of the 22 blocks
(120 products and 16 reciprocal products a block, 3,025 cycles with the
pipeline), once u_factor0 is written. A second pass then skips the
generator. A and B are reloaded from u_factor0, y is copied to u_z and
turned into the z order of u_burst2 (718 cycles), and the three Schur steps
run again with field 2's vector. They rebuild the same factor, because the
band entries never depend on the vector, so the pass writes no factor
macro.

Attempt 3, replay of the stored rotations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rotation depends only on the band entries, and a rotation cell applies it
to each vector entry on its own. The factor pass therefore stores every
rotation that the vectoring cell finds, as 21 bits in one word (flip, 9
orthogonal and 10 second directions, identity), and field 2's vector goes
through the same rotations in vector-only passes. Its generator follows the
factor pass's generator once field 2 is complete (6,586 cycles), and its
three Schur steps follow the factor pass (9,830 cycles). These passes load
and stream only 19 to 22 entries a row. The model counts them like a
field's pass, with the same drains, the walks between Schur passes (two
cycles a position, since read-back and load share the burst macro's port)
and the early hand-over. The order of rotations and the held and streamed
sides are those of a field's pass, so field 2's z is bit-identical to the
present design's, which the test checks against the slot model.

The 496 generator rotations sit in u_gen_b, which is idle until A's right half
is copied there after field 2's generator. The 768 Schur rotations need words
in five macros, read back on port 1:

=========  ====================================================  =========
step       words                                                  count
=========  ====================================================  =========
1          u_burst2 words 0 to 159 (free until the next slot's     256
           chips), u_resp words 0 to 95
2          u_resp words 96 to 159, unused lower triangles          256
           (word 32j + c, c < j) of u_factor0 to u_factor3
3          the rest of those triangles                             256
=========  ====================================================  =========

Field 1's y_A moves to u_resp straight after the factor pass's generator,
so u_burst1 is free as soon as its chips have been read.

Figures
~~~~~~~

Times are counted from field 2's last chip, for the first slot. The margin
is the bound less the largest latency. The growth is how many cycles the
factor pass can gain in its last Schur step (``--pass-growth``) with the six
slots still sustained.

=================================  ==========  ==============  ==========
cycles                             attempt 1   attempt 2       attempt 3
=================================  ==========  ==============  ==========
factor pass start                  -14,339     -14,339         -14,339
factor pass end                    20,443      20,443          27,639
field 2's vector transformed       37,245      41,855          37,469
latency, first slot                45,648      50,258          45,872
latency, sixth slot                45,648      second dropped  45,872
slots sustained                    yes         no              yes
margin to 48,000                   2,352       none            2,128
factor pass growth allowed         2,287       none            1,536
array busy per slot                34,782      56,194          51,198
multiply-accumulate busy per slot  36,500      31,124          16,802
largest FIFO fill (chips)          0           overflows       0
bench framing (44,800 a slot)      second      second          second
                                   dropped     dropped         dropped
=================================  ==========  ==============  ==========

Some lines of the run::

    forward ... last chip to last symbol, slot by slot: 45648 45648 45648 45648 45648 45648
      array busy 34782 and MAC busy 36500 cycles a slot
    reload ... last chip to last symbol, slot by slot: 50258
      slot 1 dropped: the sample FIFO overflows
      largest FIFO fill 27 chips, longest chip wait 1694 cycles, longest response hold 0 cycles
    replay ... last chip to last symbol, slot by slot: 45872 45872 45872 45872 45872 45872
      array busy 51198 and MAC busy 16802 cycles a slot

The first run of this model, on the planned latencies and the earlier pass
costs (34,760 cycles a field's pass and 8,720 a back-substitution), gave
46,937, 51,075 and 47,300 cycles for the first slot and 70,863 for attempt
2's sixth, with margins of 1,063 and 700 for attempts 1 and 3. The figures
fell, although the RTL's cells are slower than planned, because the engine
now hides most row loads behind the streams and the back-substitution takes
one cycle a row. On the serial engine that the
design review counted (finding R2S-1), a factor pass at R = 2 takes 37,060
cycles, 2,300 more than that first run, which matches the review's count.

Two changes to the model's rules came with the rework. The FIFO now drops
a slot as the engine model does, instead of letting its count run past 16,
and a slot counts as sustained when no slot is dropped and no latency
exceeds the first slot's by more than the one cycle that rounding chip
times can give. The earlier rule compared the last latency with the first
and flipped with the slot count (finding R2S-9). The test now holds the
flag at 6 to 12 slots.

What limits each attempt
~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 1 meets the bound by 2,352 cycles with slots sustained. Its chain
after the factor pass is three multiply-accumulate jobs of 8,401 cycles
each. What limits it is the multiply-accumulate's own schedule. In steady
state the matched filter can only start once the previous slot's
back-substitution 2 is done, and it ends 4,208 cycles after the last chip,
2,288 cycles before the y_A move needs it. If the factor pass grows by more
than 2,287 cycles (6.6%), the move waits for the matched filter, each slot
ends a little later than the one before and the slots are no longer
sustained. From 1,552 cycles of growth on, the next slot's field 2 chips
also wait in the FIFO for the forward substitution. Field 2 no longer goes
through the array, so its soft symbols are not bit-identical to the present
design's, and their accuracy against the specification's limits has not
been measured. That needs a fixed-point model of the matched filter and the
forward substitution. Note that b_n scales with each code's response norm,
so at 16 bits a weak code keeps fewer bits of b than of y.

Attempt 2 misses even for a slot alone (50,258 cycles). The Schur steps run
twice, which puts 56,194 cycles a slot on the array, more than the slot
period. The second slot's field 2 chips from word 160 on wait for
back-substitution 2 to read the z words, the FIFO overflows and the slot is
dropped. No reordering helps, because the limit is the array's total work.

Attempt 3 meets the bound by 2,128 cycles with slots sustained, and keeps
field 2 bit-exact. What limits it is the array. The factor pass, the y_A
move and both replays take 51,198 cycles a slot, which leaves 1,537 of the
slot period. If the array's work grows by 1,537 cycles or more, every slot
starts later than the one before. The padding to 25 entries a row that finding
R2S-7 counts (2,688 cycles a slot) is more than that, so the replay needs a
rotation input on each rotation cell that lets rows of 19 entries follow
each other, and the model counts no wait for the rotation reads. The
rotation store spreads over five macros and adds port-1 reads to macros
that have none today.

In the testbench's framing, with slots every 44,800 cycles, every attempt
drops the second slot. The next field 2 starts 22,461 cycles after the last
chip, but u_burst2 word 0 is freed only at 28,844 in attempt 1 (the forward
substitution reads b) and at 28,031 in attempt 3 (the first Schur replay
pass reads its rotations). In attempt 2 word 160 waits for
back-substitution 2. The ``workload`` run therefore cannot check any of
these attempts at R = 2 unless it sends its slots in the slot framing, which
it now does (section Third study); no R = 2 attempt is built to run it on.

Outcome
~~~~~~~

Attempts 1 and 3 meet 48,000 cycles with slots back to back in the model,
on the RTL's pass costs, at margins of 2,352 and 2,128 cycles. Neither is
built. Both change the architecture (a single factor pass, y_A in u_resp,
new macro ports, and for attempt 1 a second job for the
multiply-accumulate), and the design review's other findings on them (R2S-2
to R2S-8) still stand, so ROT_CELLS stays 4.

Not modelled, as in the figures above: stalls on sym_tready, the AXI4-Lite
traffic, the stalls when the burst writer and a copy or the matched filter
meet on port 0 of a burst macro (one cycle for each chip, about 6 a copy),
and any wait for rotation reads in attempt 3. No RTL was changed, and no
testbench run covers these schedules.


Fifth study: replay on the follow engine
----------------------------------------

Attempt 3 of the R = 2 attempts was modelled on the early engine's pass
costs. We modelled it again on the follow engine as ``replay-follow`` in
``model/schedule_r2.py`` (commit f6ae9a4). The factor pass is the follow
engine's field pass with field 1's vector, and every rotation that the
vectoring cell hands to a rotation cell is written to a store. Field 1's y
moves to u_resp once the factor generator ends, so u_z is free for field 2's
y (finding R2S-6). Field 2's generator and Schur steps then run as
vector-only passes on the follow engine's vector lane, 22 entries a row in
the generator and 21, 20 and 19 in Schur steps 1 to 3, with each rotation
read from the store ahead of its row. The rotations go to words that no other
data holds at the time: the generator's 496 in u_gen_b until B is copied
there, and the Schur steps' 768 in the free part of u_resp, the unused lower
triangles of u_gen_a and the factor macros, and words 367 to 502 of
u_burst1. At D of 3 or less they all go to u_factor3. A word occupancy check
in the model holds every word of the ten macros to one owner at a time, over
6 to 12 slots and at D = 1 to 4, and fails on each of three plans with a
clash.

The gate
~~~~~~~~

The RTL is built only if slots are sustained at 6 to 12 slots with a latency
margin (48,000 less the largest latency) and an array margin (52,734 less
the array's work a slot, the slot period in whole cycles) each larger than an allowance for what the model
leaves out. The allowance is the largest model-to-RTL difference seen on the
follow engine (89 cycles a field's pass at R = 2, scaled by the array's work
a slot to 133), one cycle of rotation read issue for each of the 40 replay
passes, 6 cycles for each of three copies where the burst writer meets them,
a 7-cycle flush at each of the three new phase changes and the
back-substitution's 8 cycles of model-to-testbench difference, 220 cycles in
all. The list was drawn up after the first run of the new attempt had given
its margins. Both margins are more than 14 times the allowance, so no
allowance of the same kind would change the outcome.

=============================================  =========  =========  =========
replay-follow, cycles                          R = 2      R = 3      R = 4
=============================================  =========  =========  =========
latency, every slot of 6 and of 12             44,555     36,616     31,403
latency, two follow passes a slot              drops      43,364     30,430
array busy a slot (two follow passes)          49,566     36,927     27,428
                                               (66,714)   (49,300)   (36,366)
largest FIFO fill                              0          0          0
response may be late by                        2,376      6,298      8,647
sym_tready low, field 1 / field 2 symbols      5,480 /    12,914 /   18,127 /
                                               4,975      12,914     18,127
factor pass growth allowed                     3,168      11,384     16,597
resp_tready high before the deadline           3,600      10,242     15,455
=============================================  =========  =========  =========

At R = 2 the gate passes with a latency margin of 3,445 cycles and an array
margin of 3,168, against the allowance of 220::

    replay-follow ... last chip to last symbol, slot by slot: 44555 44555 44555 44555 44555 44555
      array busy 49566 and MAC busy 16802 cycles a slot
      every response may be 2376 cycles late
      sym_tready may be low 5480 cycles at the start of slot 1's field 1 symbols
      sym_tready may be low 4975 cycles at the start of slot 1's field 2 symbols
      gate at 6 to 12 slots: latency margin 3445, array margin 3168, allowance 220: passes

The stall limits hold for a single stall with each response at its deadline
and one beat a cycle. The design review of the plan (*Design review*, section
Replay schedule) found lower limits with a stall in every slot (about 4,030
cycles over 96 slots) and with slower response beats, and three changes that
the RTL needs (RP-1 to RP-3). With the present free-word rule on u_burst1,
under which words from 160 on wait for back-substitution 1, slot 1 overruns
at D = 4. The rule therefore changes with the replay: u_burst1 is free once
the factor generator ends (``test_burst1_rule_of_the_follow_engine_overruns``).

The model leaves out the reciprocal's waits, the rotation write buffer's
timing and stalls other than one at the start of a field's symbols.
