Pass schedule, R = 2, 3 and 4
=============================

This record decided ROT_CELLS. The figures come from ``python3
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
three attempts, and the only modelled schedule that holds it has no room for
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

The lock check fails on ``signoff/jd.limits.toml``, whose locked copy has
the die-area goal that joined the limits at RTL freeze. That file is the
same as on the branch's base, and this work does not touch it.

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
