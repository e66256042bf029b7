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
outside the array.
