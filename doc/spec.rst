Joint detector specification
============================

The joint detector ``jd`` solves the zero-forcing multi-user detection
problem of one TD-SCDMA timeslot in a handset. It takes the chips of the two
data fields and the 16 combined channel-code responses, and returns one soft
symbol for every active code and symbol (16 codes x 44 symbols at most). It
factors the banded block-Toeplitz system matrix with the Schur algorithm on its
displacement generator, following *Incremental refinement of a multi-user
detection algorithm (II)*, sections 3 and 4, on a folded array of CORDIC
cells. The factor is computed once a slot with the first field's vector, the
second field's vector is replayed through the stored rotations, and each
field ends with a back-substitution.

The block is hardened flat as one level, ``jd``. The port and register
behaviour that verification needs is in ``interface.rst``. The floorplan and
clocking are in ``floorplan.rst``.

Sizes
-----

======  =======  ===========================================================
symbol  value    meaning
======  =======  ===========================================================
Q       16       spreading factor
K       16       codes; the active ones follow the code mask
N       22       symbols per data field
W       16       channel window in chips
P       31       chips per combined response (Q + W - 1)
M       367      chips per field as received (N·Q + W - 1)
D       1 to 4   recursion depth in block rows (register ``DEPTH``)
R       2        rotation cells (package parameter ``ROT_CELLS``, 2 to 4)
======  =======  ===========================================================

Algorithm
---------

The system matrix T (M x N·K) holds copies of V, the P x K matrix of
combined responses, one copy for each symbol, shifted down by Q chips each.
The factor R of T^H T is upper triangular and banded. Each block row k has
16 rows with 32 band entries: the diagonal block R_kk and the block
R_k,k+1 to its right. We work on rows of 32 band entries plus up to 22
entries of the folded burst vector, so a row has at most 54 complex entries.

1. Generator. The first block row of T, W0 = [V | V shifted down by Q]
   (31 x 32), is reduced to triangular form by orthogonal rotations. Input row
   c (c = 0 to 30) holds V[c][0..15] in entries 0 to 15, V[c-16][0..15] in
   entries 16 to 31 (zero for c < 16), and the chips x[16n + c] for n = 0 to
   21 as its vector part. Each input row is rotated in turn against the 16
   pivot rows A[0..15], which start at zero, zeroing its entry j against
   pivot j. The result is A = [R00 R01], R's first block row, and the folded
   burst vector y (y[n][j], 22 x 16).
2. Schur step k (k = 1 to D-1). At the start of step 1, B = [R01 0]: the
   right half of A moved one block to the left. At the start of every later
   step, B moves one more block to the left and its right half becomes zero.
   For pivot j = 0 to 15 and B row r = 0 to 15, a hyperbolic rotation zeroes
   B[r][j] against the real pivot A[j][j], and is applied to the rest of both
   rows and to the vector pair (y_A[k+m][j], y_B[m][r]) for m = 0 to 21-k.
   A is then R's block row k, and y_A[k] is the transformed block z_k.
   Before step 1, y_A and y_B both equal y.
3. Early stop. Block rows k >= D repeat row D-1, and z_k for k >= D is
   y_A[k] as it stands after the last step.
4. Back-substitution. R·d = z is solved from the last row upward, with row i
   = 16k + j holding R_k'[j][j..31] with k' = min(k, D-1). Each d_i leaves as
   a soft symbol.

The order of rotations matters only per row: every row meets its partners
in increasing order (input rows c, pivots j, B rows r). Any pass schedule
that keeps that order gives bit-identical results, so the results do not
depend on ROT_CELLS.

A floating-point run of steps 1 to 3 with D = 22 reproduces a direct
least-squares solution to about 1e-12 (``model/test_model.py``).

Number formats
--------------

Every stored word is one complex entry, the real part in bits 15:0 and the
imaginary part in bits 31:16, each a 16-bit two's complement integer. The
array computes on 18-bit integers. Shifts are arithmetic (floor), and every
add inside a CORDIC wraps at 18 bits. ``sat(v, n)`` clamps v to the n-bit
two's complement range.

=========================  ================================================
conversion                 rule
=========================  ================================================
chip sample to store       s = rx << 4 (12 to 16 bits)
store to array, chips      v = (s << 1) >>> CHIP_SHIFT
store to array, response   v = (s << 1) >>> RESP_SHIFT
store to array, others     v = s << 1
array to store             s = sat(v >>> 1, 16)
=========================  ================================================

CHIP_SHIFT and RESP_SHIFT come from register ``SCALE``. A masked-off code's
response column reads as zero wherever it enters the array.

The array never checks for overflow, so SCALE must leave headroom. An entry
grows by up to 1.65 inside a CORDIC before its gain correction, so every row
entry should stay below 2^16 in array units. A pivot ends as the norm of its
response column, and a vector entry as the norm of a 31-chip window at most.
With CHIP_SHIFT = 0 a full-scale chip (2,047 + 2,047j) already reaches
92,640 and wraps in the orthogonal CORDIC, so CHIP_SHIFT = 0 is only safe
for chips well below full scale. The testbench vectors use SCALE = 0x02,
chips of rms 400 and a largest column norm of 25,000, and their largest
entry is about 56,000.

Rotations
---------

A rotation acts on a pivot-side row p and a non-pivot row n at position j,
the first position that both still hold. The vectoring cell finds it from
(p[j], n[j]). The rotation cells apply it to every later position and to the
vector parts. It has three parts.

Orthogonal CORDIC (9 micro-rotations), on n alone. It turns n[j] onto the
positive real axis. A pre-step negates both parts when the real part of
n[j] is negative (flag f). Micro-rotation i (i = 0 to 8) with direction
d_i = +1 when y < 0, else -1::

    x' = x - d_i * (y >>> i)
    y' = y + d_i * (x >>> i)

with x the real and y the imaginary part. The same f and d_i are applied to
every other entry of n. Then n is corrected for the gain: g1(v) = (v >>> 1) +
(v >>> 3) - (v >>> 6) - (v >>> 9) - (v >>> 13), on each part.

Second CORDIC (10 micro-rotations), on the pairs (p, n), real parts and
imaginary parts separately, with x from p and y from n. In the generator it
is circular, shifts 0 to 9::

    x' = x - e_i * (y >>> i)
    y' = y + e_i * (x >>> i)

In the Schur steps it is hyperbolic, shifts 1, 2, 3, 4, 4, 5, 6, 7, 8, 9::

    x' = x + e_i * (y >>> i)
    y' = y + e_i * (x >>> i)

The vectoring cell takes e_i = +1 when y < 0, else -1, on the pair
(p[j].re, corrected n[j].re). Both results are corrected for the gain, with
g1 in the generator and gh(v) = v + (v >>> 2) - (v >>> 5) - (v >>> 7) -
(v >>> 8) + (v >>> 11) in the Schur steps, computed at 20 bits and then
saturated to 18.

At position j the result is fixed: the pivot becomes the corrected x of the
vectoring (imaginary part 0) and n[j] becomes 0. Any residue there is
discarded. This is what happens outside the hyperbolic range, where
``|n[j]| / p[j] > 0.806`` (the sum of the hyperbolic angles is 1.116): the
rotation stops at the range limit, the pivot takes the x of the last
micro-rotation and the residue is dropped. The factor is then not exact, and
nothing flags it.

A rotation cell applies the parts in this order to a pair (p[c], n[c]):
the pre-step and the 9 orthogonal micro-rotations on n[c], g1 on both parts
of n[c], the second CORDIC on (p[c].re, n[c].re) and on (p[c].im, n[c].im),
and the mode's gain correction on all four results. Nothing is rounded in
between. The vectoring cell follows the same order on (p[j], n[j]).

The rotation is the identity, apart from n[j] becoming 0, when

* the orthogonal x of n[j] before correction is at most PIVOT_MIN (16), in
  both modes, so that an input row with nothing left at position j keeps its
  content for the later pivots, or
* in a Schur step, the pivot p[j].re is at most PIVOT_MIN, so that a zero
  response column gives no 0/0 rotation.

The identity leaves p[j] as it was, and every other entry of both rows
unchanged. Note that a zero response column already meets the first rule,
because its entries stay exactly zero through the generator and every Schur
step. The second rule covers a pivot that the range limit has driven to zero
or below.

Rounding across the array
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass holds some rows in the cells at 18 bits and streams the others through
them. A streamed entry is rounded to the 16-bit store after every rotation
cell, whether it goes to the next cell or to memory. A held entry keeps 18
bits for the whole pass and is rounded when written back. Each row is held in
exactly one pass of its phase (input rows in the generator, A rows in a Schur
step), so this rule fixes every result regardless of ROT_CELLS.

Accuracy
~~~~~~~~

The fixed-point soft symbols follow the floating-point algorithm at the same
depth, and d_i comes out scaled by 4,096. What limits them is the angle
resolution of the CORDICs (about 2^-9) and the floor rounding of 16-bit rows,
both applied up to 79 times to an entry. The Schur steps work on the normal
equations, so the error grows steeply with the condition number of T.

The error of a symbol is the magnitude of the complex difference between its
fixed-point soft symbol and the floating-point one, as a fraction of the rms
magnitude of the slot's floating-point soft symbols. Since the block is
bit-exact to the model, the model's figures are the block's.

We measure it on the model's test slots: OVSF codes of spreading factor 16
(3GPP TS 25.223, section 6.2) times a complex scrambling code (section 6.4),
one multipath channel, QPSK data and 20 dB SNR, at SCALE = 0x02, D = 4 and
all codes active. ``model/accuracy_survey.py`` runs 240 of them, made by
``make_slot`` (``model/td_signal.py``) with ``default_rng(100 T + S)`` for
S = 1000 to 1039 and channels of T = 2, 4, 6, 8, 12 and 16 taps, and writes
every slot's figures to ``model/accuracy_survey.txt``. The largest errors
it finds are:

=====================  =====  =========  =============
cond(T)                slots  rms error  largest error
=====================  =====  =========  =============
below 6.29             71     3.6%       11.8%
up to 10, all          107    7.4%       27.1%
above 10, up to 20     49     22.4%      97.9%
above 20, up to 50     65     40.9%      171%
above 50               19     152%       431%
=====================  =====  =========  =============

So 5% rms and 15% on the largest symbol hold for every slot of the survey
with cond(T) below 6.29. The first miss is T = 2, S = 1006 (cond(T) 6.29,
15.1% on one symbol), and up to cond(T) = 10 there are 19 misses in 107
slots. The worst of them are T = 16, S = 1029 (cond(T) 9.19, 7.4% rms) and
T = 4, S = 1012 (cond(T) 9.04, 27.1% on one symbol).

The error also grows as the inputs shrink, so SCALE should use the headroom
described above. Slots at about half the amplitude gave 1.7 to 2 times the
error.

Reciprocals and the back-substitution
-------------------------------------

Each factor row stores its diagonal entry with the reciprocal in the
imaginary half: for a diagonal entry a (16-bit, real part), u = 0 when a <=
PIVOT_MIN / 2 (8), else min(65535, floor(2^24 / a)), unsigned.

Symbol i = 16k + j of a field, from i = 351 down to 0::

    acc = (z_i << 12) - sum over c = j+1 .. min(31, 351-16k) of R[j][c] * d_(16k+c)
    t   = sat(acc >>> 8, 24)            on each part
    d_i = sat((t * u) >>> 16, 16)       on each part

with complex products at full width and a 40-bit accumulator. The terms are
summed in decreasing c. The accumulator cannot overflow for 16-bit operands,
and the model wraps it at 40 bits.

A diagonal with u = 0 makes every symbol of its rows zero, which for a zero
response column means every symbol of that code. Bit j of ``ZERO_PIVOT`` is
set when u = 0 in the diagonal of code j in any factor block row the slot
uses (rows 0 to D-1) and code j is active. A masked-off code also has a zero
pivot, because its column reads as zero, but it sets no bit and sends no
symbols.

Memory use
----------

Ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. Port 0 is read-write, port 1
read-only. Read data appears after the falling edge and is captured at the
next rising edge by a register beside the macro. u_burst1, u_burst2, u_resp
and u_factor0 to u_factor3 use port 0 alone, and their port 1 is tied off
with its clock held low.

Each kind of data has one layout wherever it is kept:

==================  ==========================================================
data                word
==================  ==========================================================
chip 16n + c        16n + c of its field's burst macro
V[c][k]             31k + c of u_resp, in beat order
A[j][c], c >= j     32j + c of u_gen_a
B[r][c]             32r + (c XOR s) of u_gen_b, s toggling between 0 and 16
                    at every Schur step
y[n][j], y_B        16n + j of u_z
y_A[m][j], z        511 - (16m + j), in u_resp for field 1 and in u_burst2
                    for field 2
R_k[j][c], c >= j   32j + c of u_factor_k, reciprocal in the imaginary half
                    of the diagonal word
rotation            section Pass engine: the replay schedule
==================  ==========================================================

The words 32j + c with c < j of u_gen_a and of the factor macros hold no A or
R entry. We call these 120 words a macro's triangle, and the rotation store
uses them. The table follows one slot through its four phases (section Passes
and schedule) at D = 4, with the port of each use as p0 or p1. The next
slot's burst writer and the previous slot's back-substitution 2 work beside
it under the rules of section Back-to-back slots.

.. list-table::
   :header-rows: 1
   :widths: 11 22 22 23 22

   * - macro
     - factor generator
     - generator replay
     - factor Schur steps
     - Schur replay
   * - u_burst1
     - field 1's chips, written by the burst writer and loaded by the vector
       lane (p0)
     - free for the next slot's chips, words 0 to 366 (p0)
     - step 3 rotations written to words 367 to 502 (p0), next slot's chips
     - step 3 rotations read (p0), next slot's chips
   * - u_burst2
     - field 2's chips, written by the burst writer (p0)
     - chips loaded by the vector lane, then field 2's y_A written by the
       copy (p0)
     - field 2's y_A
     - y_A loaded and read back by the vector lane, y_B read by the first
       pass of step 1 (p0), then z read by back-substitution 2 (p0)
   * - u_resp
     - response read by the band lane, then field 1's y_A written by the
       copy (p0)
     - field 1's y_A
     - y_A loaded and read back by the vector lane, y_B read by the first
       pass of step 1, step 1 rotations written to words 0 to 159 (p0)
     - step 1 rotations read, z read by back-substitution 1, then the next
       response's beats (p0)
   * - u_gen_a
     - A, streamed (p1) and written back (p0)
     - A, its right half read by the copy (p1)
     - A, loaded by the band lane (p1) and read back (p0), step 3 rotations
       written to the triangle (p0)
     - step 3 rotations read (p1)
   * - u_gen_b
     - generator rotations written to words 0 to 495 (p0)
     - generator rotations read (p1), then A's right half written by the
       copy as B (p0)
     - B, streamed (p1) and written back (p0)
     - idle
   * - u_z
     - field 1's y, streamed (p1) and written back (p0), then read by the
       copy (p1)
     - field 2's y, the same
     - field 1's y_B, written by the first pass of step 1 (p0), then
       streamed (p1) and written back (p0)
     - field 2's y_B, the same
   * - u_factor0
     - R_0 and its reciprocals, written by the last generator pass (p0)
     - R_0
     - step 2 rotations written to triangle words 0 to 111 (p0)
     - step 2 rotations read, R_0 read by back-substitution 1 (p0)
   * - u_factor1
     - idle
     - idle
     - R_1 written by the band lane's read-backs (p0), step 2 rotations
       written to the whole triangle (p0)
     - step 2 rotations read, R_1 read by back-substitution 1 (p0)
   * - u_factor2
     - idle
     - idle
     - R_2 (p0), step 1 rotations in triangle words 0 to 95 and step 2
       rotations in 96 to 119 (p0)
     - step 1 and 2 rotations read, R_2 read by back-substitution 1 (p0)
   * - u_factor3
     - idle
     - idle
     - R_3 (p0)
     - R_3 read by back-substitution 1 (p0)

At D of 3 or less every Schur rotation goes to u_factor3, which those depths
leave unused, and at D = 1 there are no Schur phases. Each word has one
owner at a time. The schedule model checks this for every word of the ten
macros over 6 to 12 slots at D = 1 to 4 (*Pass schedule, R = 2, 3 and 4*,
section Fifth study).

On every port the sequencer's streams, lanes, copies, read-backs and factor
writes and the back-substitution's reads come first. A rotation write or
fetch takes a cycle that they leave free, and the burst writer and the
response input come last.

Passes and schedule
-------------------

Both fields of a slot have the same system matrix, so the array factors it
once a slot, with field 1's vector, and takes field 2's vector through the
rotations that the factor found. A slot runs four phases on the pass engine.

1. Factor generator. The generator of section Algorithm with field 1's
   vector, a live pass on the follow schedule. The cells hold the input rows
   (band entries from u_resp, chips from u_burst1), and the A rows stream
   from u_gen_a with their vector part from u_z. Every rotation is stored,
   and the last generator pass writes A into u_factor0. A copy then moves
   field 1's y from u_z into u_resp as y_A, so u_burst1 and u_z are free.
2. Generator replay. Field 2's generator on the stored rotations. The cells
   hold the input rows' chips from u_burst2 and the A rows' vector parts
   stream from u_z. The copies then move field 2's y from u_z into u_burst2
   as y_A, and A[r][16..31] into u_gen_b as B.
3. Factor Schur steps. Steps 1 to D-1 with field 1's vector, live. The
   cells hold A rows (band entries from u_gen_a, y_A from u_resp), and the B
   rows stream from u_gen_b and u_z. R_k goes into u_factor_k and every
   rotation is stored. The phase queues back-substitution 1.
4. Schur replay. Field 2's Schur steps on the stored rotations, with y_A in
   u_burst2 and y_B in u_z. The phase queues back-substitution 2.

In both Schur phases the first pass of step 1 reads its y_B from the y_A
copy and writes it into u_z, because u_z has held the other field's y in
between. A live pass loads R rows into the cells and streams all 16 rows of
the other kind, as in section Algorithm. A replay pass does the same with
the vector parts alone, 22 entries a row in the generator and 22 - k in
Schur step k. Every pass streams all 16 rows, even those that look empty,
because an input row that still holds entries must reach the pivot that
takes them.

The factor generator starts when field 1 and the slot's response are in,
the array is free and the previous slot's back-substitution 1 has finished.
Its last pass is the first to write a factor macro, so that pass also waits
until the previous slot's back-substitution 2 has finished. The generator
replay starts once field 2 is complete, and the two Schur phases follow
without a wait. At D = 1 both Schur phases are empty, and both jobs are
queued when the generator replay ends. The back-substitution unit takes the
jobs in order. Back-substitution 1 reads z from u_resp and runs alongside
the Schur replay. No job is queued before field 2 is complete, so a slot dropped
before then sends no symbol.

In the schedule model at R = 2 with D = 4 (section Cycle budget), a slot in
steady state runs as follows, in cycles after field 2's last chip:

=========================  ========  =========  =========
phase                      cycles    from       to
=========================  ========  =========  =========
factor generator           13,055    -14,339    -1,284
field 1's y to u_resp      359       -1,284     -925
generator replay           6,152     0          6,152
copies                     359       6,152      6,511
factor Schur steps         19,943    6,511      26,454
Schur replay               9,698     26,454     36,152
back-substitution 1        8,401     26,454     34,855
back-substitution 2        8,401     36,152     44,553
=========================  ========  =========  =========

The array waits from -925 to 0 for field 2, and the last symbol leaves at
44,555.

Pass engine: the follow schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The live phases, the factor generator and the factor Schur steps, run on
the follow schedule. Release 1.0 built the *early* schedule: after a stream,
one walk went over the cells in turn, each cell reading back its row and
taking the next pass's row position by position, and the next stream started
once the last cell's walk had at most 24 (R - 1) cycles left. At R = 3 that
takes 26,084 cycles a field, more than the about 25,200 that the sample FIFO
allowed with two full passes a slot (see Cap below). The follow schedule
replaces that walk. Its aim is a field's pass of at most about 24,600
cycles at R = 3, and it keeps every macro port, the array's cell pipeline
and the results.

*Where the time goes.* A cell's row store has one read port, shared by the
stream and the read-back, and one write port, shared by the load and the
stream's write-back, so a cell can be walked only while no stream element is
in it. Within that rule the early walk loses time in two places. It takes the
cells one after the other, although a cell's band entries (u_resp or u_gen_a)
and vector entries (the burst macro) come from different macros. And in a
Schur step every vector entry costs two cycles of the burst macro's single
port (its read-back and its load), about 44 cycles a cell, which the band
entries of the next cell could overlap.

*Two lanes.* The walk is split by macro into two lanes that run at once on
different cells.

* The band lane walks positions 0 to 31. In the generator it loads the input
  row's band from u_resp. In a Schur step it reads back the old row's band
  entries into u_gen_a (port 0) and u_factor_k, and loads the new row's
  band from u_gen_a (port 1), both in the same cycle.
* The vector lane walks positions 32 to 53. It loads the vector part from
  u_burst1 in the generator and from u_resp in a Schur step, and in a Schur
  step it reads back y_A into u_resp. A position with both a read-back and a
  load takes two cycles, since both use port 0, that macro's only port. A
  position with one of them takes one.

Each lane has one load path into the array and one read-back path out of it,
with its own issue register and tag line, so the array takes up to two loads
and two read-backs a cycle, always in different cells. The cell itself is
unchanged: the array steers each lane's load and read-back to the cell it
names.

*Hand-over from cell to cell.* The band lane takes the cells in order 0 to
R - 1. It starts cell c once the stream's last element has left that cell:
an element enters cell 0 three cycles after its read and is written back
there 23 cycles later, and leaves each cell 24 cycles after entering it, so
cell c is free 26 + 24 c cycles after the stream's last read. On the first
field the band lane waits at an old diagonal while the previous diagonal's
reciprocal is still pending, as the early walk did. The vector lane takes
cell c once the band lane has finished cell c and the vector lane has
finished cell c - 1. So the vector lane works on cell c while the band lane
works on cell c + 1 or later, and no cell ever sees both lanes. In the
generator the band lane is the longer one (32 cycles a cell against 22); in
a Schur step the vector lane is (up to 44 against at most 32).

*Each cell's pass context.* Between passes a cell holds parts of two rows:
once the band lane has passed, its band entries and its settings (pivot
position and row-valid, written with the first band load, or the empty
marker) belong to the next pass, while its vector entries are still the old
row's until the vector lane has passed. Nothing reads the cell in between,
because the stream enters a cell only after both lanes have finished it. The
stream's elements carry their position and first and last flags, so a cell
needs no pass number. The mode (circular or hyperbolic) and D stay the same
for all passes of one phase; the copies, and the
clear before the generator's last pass, wait for a full drain, so no cell
holds rows of two phases. A Schur step boundary changes only the row spans,
which each lane takes from its own copy of the old and new step.

*Start of the next stream.* The stream reaches cell c 3 + 24 c cycles after
its first read and writes back there from 23 cycles later. In a Schur step
the lanes' read-backs use a cell's read port, so every lane must have left a
cell before the stream's first element reaches it. The stream therefore
starts once the vector lane is on the last cell (so the band lane is done)
and has at most 24 (R - 1) cycles left; every earlier cell was left by both
lanes before the vector lane started the last one. In the generator the
lanes only load, which uses the write port alone, and a load only has to
come before the stream's read of its position and before the stream's first
write-back in its cell. The stream starts once the rest of the whole walk
takes at most 24 (R - 1) + 20 cycles, counted as if every cell still to come
held a full row (so a pass with empty cells starts later, never sooner).
Since the band lane is the longer one there, each cell's walk ends 32 cycles
after the one before, while the stream reaches it only 24 cycles later, so
the last cell is the tightest: its last load lands before the stream's first
write-back in it, and the loads, which go position by position a cycle each
from the cell's start, stay ahead of the stream's reads. A cell with nothing
to walk takes one cycle (its empty marker). Only the last pass of the field
reads its rows back alone, on both lanes, before the flush. The walk port
checks (``tests/follow``) wrap the testbench and flag a load that meets a
write-back, a read-back that meets a stream element, a vector load that meets
a burst write and two lanes on one cell, so a schedule error fails every run
that reaches it.

*Ports.* The stream reads u_gen_a and u_z in the generator and u_gen_b and
u_z in a Schur step. The band lane reads u_resp in the generator and u_gen_a
port 1 in a Schur step, where the stream does not use u_gen_a; it writes
u_gen_a port 0 only in a Schur step, where the stream's write-back goes to
u_gen_b. The vector lane alone uses port 0 of the macro that holds the
vector part during a walk (u_burst1 for field 1's chips, u_resp for its
y_A), and the burst writer takes the cycles it leaves free in u_burst1.
u_factor_k is written by the band lane's read-backs and the reciprocal's
second write, which still takes a cycle with no band write.

*Cost.* The second lane adds a load bus and a read-back bus to the array
(a two-way select at each cell's load inputs and a wider read-back select),
and a second issue register, tag line and address generator in jd_seq. The
rotation cells do not change. At R = 3 this should cost well under 1,000
cells against the 14,700 of the rotation cell it saves.

*Drops and resets.* A kill stops both lanes' issue in the cycle after it,
and the abort waits until every read-back and load in flight has been
written, so no lane writes the burst macro once it is free again. A core
reset clears both lanes with the rest of the engine.

*Cap.* With two full passes a slot at R = 3, a field's pass had to fit in
about 25,200 cycles, or the next slot's field 1 chips found no free word in
u_burst1 before the sample FIFO overflowed. Before the RTL was written, the
schedule model gave the plan 24,598 cycles a field's pass at R = 3 (43,260 a
slot, six slots sustained, FIFO fill 6 of 16), 18,133 at R = 4 and an
overflow at R = 2. The design review added
the vector lane's hold after a read-back (FS-1) and the generator's count of
full rows (FS-3), which bring the model to 24,650, 18,183 and 33,357. On
the RTL of the two-pass schedule the first field's pass took 24,646, 18,181
and 33,446 cycles, from the pass start to its end in the simulator (runs
follow-r3, follow-r4 and follow-r2 of ``runs/schedule.rst``). The RTL differs
from the model by the reciprocal's waits on the first field, which the model
leaves out.

Pass engine: the replay schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two live phases run on the follow schedule above. The two replays run on
the same engine with the vector lane alone: each cell holds the vector part
of its row (positions 32 to 53), the stream brings the vector parts of the
other rows, and the cell takes each row's rotation from a store instead of
from the vectoring cell, which stays idle. A replay applies the rotations in
the order of a live pass and to the same held and streamed sides, so field
2's results are bit-exact to a full pass of its own (sections Algorithm and
Rounding across the array).

*Rotation word.* A rotation is stored as one word:

=====  ====================================================================
bits   content
=====  ====================================================================
0      flip of the orthogonal pre-step
9:1    the 9 orthogonal directions
19:10  the 10 directions of the second CORDIC
20     identity, set for a row that takes no rotation (word 0x100000)
31:21  zero
=====  ====================================================================

*Capture.* In a live phase each rotation cell offers its row's word when the
row's first element reaches stage 5, where the whole rotation is in place. A
row that asked for no rotation, or met an identity rule, gives the identity
word. The array passes on one word a cycle, lowest cell first, together with
its cell number c. A cell finds one word a row and holds it for 20 cycles or
more, so no word is lost. The sequencer counts the rows that each cell has
seen in the phase, by step, pass and row, and that count names the rotation:
the held row is R times the pass number plus c, and the streamed row is the
count's row. Words of held rows past the last (input rows from 31, A rows
from 16) are dropped.

*Homes.* The rotation of input row c and A row j goes to word 16c + j of
u_gen_b. A Schur rotation of step k, pivot j and B row r has the index
16j + r within its step. At D of 3 or less it goes to word 256(k - 1) + 16j +
r of u_factor3. At D = 4 each step's 256 rotations fill words that no other
data holds from that step of the factor Schur phase until the same step of
the replay has read them:

======  ===========  ======================================================
step    index        word
======  ===========  ======================================================
1       0 to 95      u_factor2, triangle words 0 to 95
1       96 to 255    u_resp, word index - 96
2       0 to 23      u_factor2, triangle words 96 to 119
2       24 to 143    u_factor1, triangle word index - 24
2       144 to 255   u_factor0, triangle word index - 144
3       0 to 119     u_gen_a, triangle word index
3       120 to 255   u_burst1, word index + 247
======  ===========  ======================================================

The triangle words are taken by pairs of rows, p + 1 and 15 - p (16 words
for each p from 0 to 6), and row 8 last. Triangle word t = 16p + o (o = 0 to
15) is word 32(p + 1) + o when o <= p, word 32(15 - p) + o - p - 1 when o > p,
and word 256 + o for p = 7. For example, t = 0 is word 32, t = 1 is word 480
and t = 16 is word 64.

*Write queue.* A captured word waits in an eight-entry queue until its home
port is free in the next cycle. Its longest wait is behind the band lane's
read-backs of all cells, which write u_gen_a port 0 and a factor macro. A
phase ends only once
the queue is empty. Simulation checks flag an overflow and a replay that
starts with words still queued.

*Rotation input.* Each rotation cell holds two words in a replay, the one in
use and the next row's. The next word comes over the array's replay bus, and
the row's first element moves it into use as it reaches the end of the
cell's delay line, where stage 0 applies the flip and the orthogonal
directions. The second directions are copied aside when the first element
reaches stage 4 and are used from stage 5 on, because the next row can take
the word in use before this row's last element gets there. Let S_r be the
cycle in which row r's first element is on the array's stream input. The
word for cell c and row r must then arrive in a cycle from S_(r-1) + 24c +
11 to S_r + 24c + 10. Sooner, it would replace row r - 1's word before that
row has taken it, and later, row r has started without it. Each cell checks
both in simulation.

*Fetch.* Cell c asks for row r's word 24c cycles after the stream has read
row r's first element. One fetch goes out a cycle, lowest cell first, in a
cycle that its home port leaves free, and its word reaches the cell 4 cycles
later. u_gen_a and u_gen_b are read on port 1, the other homes on port 0. A
simulation check flags a request still waiting when the cell asks for the
next row.

*Row spacing.* In a live pass a cell reads the held entry as the stream
element enters, because the row's first element takes it to the vectoring
cell, and writes it back as the element leaves 24 cycles later. Rows must
then start 25 cycles or more apart in a cell, which live rows of 36 entries
or more always do. Replay rows have 19 to 22 entries and ask the vectoring
cell for nothing, so a replay reads the held entry at the end of the delay
line, 10 cycles later, and the loop from read to write-back is 14 cycles.
Replay rows can then follow each other with no gap. The array checks the
spacing of both kinds of rows in simulation.

*Walks and stream start.* With no band lane ahead of it, the vector lane
takes cell c once the stream has left it, 26 + 24c cycles after the last
stream read, and once it has finished cell c - 1. In the generator replay
the lane only loads, 22 positions a cell against the 24 cycles that the
stream takes from cell to cell, and the held entry is read 10 cycles after
an element enters, so the stream starts with the lane's first load in cell
0. In the Schur replay the stream starts as in a live Schur step, once the
lane is on the last cell with at most 24 (R - 1) cycles left. The first pass
of step 1 is the exception, because its stream reads y_B on the lane's port,
so it waits for the lane to finish.

*Clock gating.* The gates open as follows. Each enable stays up two cycles
after its activity, and every gate is open through reset and two cycles
after it.

======================  ==================================================
gate                    open while
======================  ==================================================
array                   the engine is busy
back-substitution       a back-substitution runs
burst group             the engine, a back-substitution or the burst
                        writer is active
response group          a response comes in, the engine is busy or a
                        back-substitution runs
u_gen_a and u_gen_b     the engine is busy
u_z                     the engine is busy
factor group            the engine is busy or a back-substitution runs
======================  ==================================================

The response and factor groups are the ones that the replay changed. u_resp
now holds live data in every phase and is read by back-substitution 1, and
the factor macros are read for rotations in the Schur replay. Both gates are
therefore open for the whole of every phase.

*Drops and resets.* Only field 2's chips or a bad response can drop a slot
once it has reached the pass engine, so the outcome depends on the phase:

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - slot's state
     - drop
     - outcome
   * - waiting for its response or the previous slot
     - field 2's framing error, overrun or rx reset, a bad response
     - The slot leaves, u_burst1 (and u_burst2 if field 2 is in) is freed,
       u_resp is released and no job is queued.
   * - factor generator
     - field 2's framing error, overrun or rx reset
     - The pass stops issuing in the next cycle and ends once everything in
       flight has been written. u_burst1 is free within about 150 cycles,
       u_resp is released and no job is queued.
   * - waiting for field 2 after the move of y
     - field 2's framing error, overrun or rx reset
     - As when waiting for the response, with field 1's y_A still in u_resp.
   * - generator replay and both Schur phases
     - none
     - Field 2 is complete and the response was good.

A core reset stops every phase and clears the write queue and the fetch
requests with the rest of the engine. No stored word needs clearing, because
every word is written in the slot's own live phases before its replay reads
it.

Cycle budget
~~~~~~~~~~~~

The block is sized for the frame timing of the rx input that the *Joint
detector interface* gives (section Frame timing), with the fields where the
TD-SCDMA timeslot has them and each response's last beat by its deadline,
L = 8,000 cycles after field 2's first chip. The model figures below come
from the schedule model, ``model/schedule_r2.py`` with attempt
``replay-follow``, which takes its pass costs from ``model/schedule.py``.
We ran it as ``python3 schedule_r2.py --attempt replay-follow --limits
--cells R`` for R = 2, 3 and 4, in that timing with D = 4, all 16 codes,
each response at its deadline and six slots back to back.

The model counts the pass engine's states cycle by cycle with the RTL's
latencies: 24 cycles a rotation cell, 4 from a read to the array, 26 from a
pass's last stream read to a free first cell, the follow schedule's two lanes
in the live phases and the vector lane alone in the replays, and one word a
cycle for loads, read-backs and streams. The copies take 359 cycles and the
back-substitution 8,401 per field (8,016 multiply-accumulates, one cycle a
row and 33 of pipeline). A chip that finds the 16-entry sample FIFO full
drops its slot. The model leaves out the reciprocal's waits, the rotation
write queue and any stall on sym_tready other than one at the start of a
field's symbols.

==========================================  ==========  ==========  ==========
cycles                                      R = 2       R = 3       R = 4
==========================================  ==========  ==========  ==========
factor pass, model                          33,357      24,650      18,183
generator replay, model                     6,152       4,295       3,200
Schur replay, steps 1 to 3, model           9,698       7,623       5,686
array busy a slot, model                    49,566      36,927      27,428
latency, model                              44,555      36,616      31,403
latency, testbench                          44,679      36,588      31,368
latency with two follow passes, model       second      43,364      30,430
                                            slot drops
latency with two follow passes, testbench   second      43,356      30,426
                                            slot drops
response may end late by, model             2,376       6,298       8,647
response may end late by, testbench         2,370       6,307       8,641
factor pass growth allowed, model           3,168       11,384      16,597
==========================================  ==========  ==========  ==========

The testbench figures come from the workload run, six slots at the frame
timing with each response at its deadline (``FIGURE slot_cycles``). The
replay's are from the RTL of commit 8418ecf at R = 2 and from copies of it at
R = 3 and 4, where all twelve runs of the testbench pass and field 2 is
bit-exact. The two-pass figures are runs follow-r3, follow-r4 and follow-r2
of ``runs/schedule.rst``. At R = 2 the RTL takes 124 cycles more than the
model, inside the allowance of 220 that the replay's gate set for what the
model leaves out (*Pass schedule, R = 2, 3 and 4*, section Fifth study).

ROT_CELLS is 2. The requirements plan three rotation cells and accept 2 to
4 after trial synthesis, and the block synthesizes well above its cell
estimate (section RTL freeze). We therefore take the count nearest the
estimate at which the bound holds with slots back to back. With two follow
passes a slot, R = 2 drops the second slot in its field 1, which is why the
follow schedule ran at R = 3. With the replay, R = 2 keeps every slot with
a latency margin of 3,321 cycles on the testbench (48,000 less 44,679), and
the array is busy 3,168 cycles less than the slot period of 52,734. The model
finds no chip waiting in the sample FIFO at any R. The replay runs at every
size, so there is one schedule to verify. At R = 3 it is 6,768 cycles faster
than two follow passes on the testbench, and at R = 4 it is 942 cycles
slower, still 16,632 under the bound.

The factor pass may grow by 3,168 cycles at R = 2 before the bound or the
slot period is missed, and every response may end 2,376 cycles after its
deadline before a slot is dropped in the model, and 2,370 on the RTL. A
later response holds back the factor generator, and the next slot's field 1
then overruns the FIFO. The testbench counts its deadline 50 cycles after
the specification's, so ``make late-response`` holds the RTL to 2,320 cycles
as it counts them (``tests/cases/late_response``). The RTL's generator ends
up to 5 cycles later than the model's, which gives the 6 cycles of
difference at R = 2. The R = 3 and 4 figures are from copies.

Back-to-back slots
~~~~~~~~~~~~~~~~~~

Two slots can be in flight. These rules keep them apart.

* The burst writer writes chip w of a field into word w of its macro only
  when that word holds no live data. A macro is free when empty. u_burst1 is
  locked from field 1's last chip until the factor generator has ended, and
  is then wholly free, because field 1's y has moved to u_resp. Its words 367
  to 502 hold step 3 rotations at D = 4, which the writer never reaches.
  u_burst2 is locked from field 2's last chip until the generator replay has
  ended. Then words 0 to 159 are free, each z word becomes free once
  back-substitution 2 has read it (from word 160 upward), and the macro is
  free again after back-substitution 2.
* A chip that finds no free word waits in the sample FIFO. When the FIFO
  overflows, the whole slot is dropped: its chips so far and to come are
  discarded, it is counted in ``DROP_COUNT``, and ``STATUS.OVERRUN`` and
  the interrupt are raised. No partial field is processed. Every slot with
  chips in the FIFO at the loss is dropped with it, and so is a slot whose
  first chip is lost. The FIFO counts its losses, and lost first chips of
  field 0, apart from its entries, so the burst writer learns of them with
  no later chip. An rx reset is handled the same way, with
  ``STATUS.FRAMING``. A slot whose first chip is lost, or still waits at the
  head of the FIFO when it is dropped, never reaches the sequencer's
  stages. The burst writer reports it as void, and the sequencer counts it
  as started and dropped in the same cycle.
* The FIFO is full for a chip when 16 entries are unread as its write side
  sees them. A read reaches the write side through the two-flop
  synchronizer on rx_clk, so it makes room only for a chip that reaches the
  rx port more than one rx_clk period (5.09 clk_core cycles) after the read.
  The back-substitution frees its first z word 5 cycles after it starts.
* Responses pair with slots by count: the n-th response taken after reset
  belongs to the n-th slot started after reset. A dropped slot still takes
  its response, which is read and discarded. The counts are 48 bits wide,
  so slots and responses may run up to 2^47 - 1 ahead of each other.
* The response port takes the next response once u_resp is released. A slot
  releases it when its factor Schur steps end at D = 1 to 3, and at D = 4
  once the Schur replay streams step 2, by which time step 1's rotations in
  words 0 to 159 have been read. A dropped slot releases it at once, and so
  does a response found bad before its slot has started (that slot is then
  dropped as it starts).
* From the release on, beats pass a three-word buffer in the response input.
  A beat is written to word 31k + c only when that word is free and
  back-substitution 1 reads no z from u_resp in that cycle. While the
  previous slot's field 1 z is unread, words below 160 are free, and each
  word from 160 up becomes free once back-substitution 1 has read it, as in
  the burst writer's rule. The response counts as in once its last beat is
  written.
* The next slot's factor generator starts only once the previous slot's
  back-substitution 1 has finished, because its band lane reads u_resp, where
  that job reads z.
* The factor generator's last pass writes u_factor0 only after the previous
  slot's back-substitution 2 has finished reading the factor macros.
* Each slot copies DEPTH, CODE_MASK and SCALE at its first chip. The copy
  travels with its phases and back-substitutions, and its depth chooses the
  rotation homes, so consecutive slots may have different depths.

We let the next response in before back-substitution 1 is done on purpose.
With u_resp held until that job had read all of z, a stall on sym_tready
held the response port shut, and a testbench that waits for the next
response before it takes more symbols deadlocked. With each beat waiting for
its own word, only the beats from word 160 up depend on the symbols.

Clocks, resets and modes
------------------------

========  ============================================  ==========  ==========
clock     source                                        period      setup unc.
========  ============================================  ==========  ==========
clk_core  port                                          12.8 ns     0.38 ns
clk_ctl   port, clk_core divided by 2 outside the       25.6 ns     0.768 ns
          block, rising edges aligned
rx_clk    port, asynchronous to both                    65.104 ns   1.953 ns
========  ============================================  ==========  ==========

Hold uncertainty is 50 ps. clk_ctl and clk_core are related, and paths
between them are ordinary synchronous paths. The block requires that the
rising edges of clk_ctl and clk_core at its ports lie within 0.4 ns of each
other. The constraints add that skew to the uncertainty of every path
between the two clocks, for setup and hold.

There are three resets, active low: core_rst_n, ctl_rst_n and rx_rst_n.
Each passes a ``jd_rst_sync`` in its own domain. In functional mode the
synchronizer delays both assertion and release by two clock edges, so that
every flop of the domain enters and leaves reset on its own clock edge and
no flop feeding another domain changes between edges. With scan_mode high
the synchronizer passes its reset pin straight through, so that shifting
never clears a chain. The ports of a domain take no transfer, and irq is
low, from the third edge of the domain's clock after its reset pin falls
through the second edge after it rises. What each reset does alone:

========  ===================================================================
reset     effect
========  ===================================================================
core      Clears the sequencer, array, back-substitution, burst writer,
          response input and symbol output. Slots in flight and a partial
          response are discarded, and slot and response counts restart. The
          sample FIFO is cleared on both sides. Registers keep their values.
ctl       Clears the registers and status to their reset values. Slots in
          flight keep their own copies of DEPTH, CODE_MASK and SCALE. Slots
          that start during or after it take the reset values.
rx        Closes the rx port. The chips taken before it stay in the
          sample FIFO. The slot being received, and every slot whose first
          chip was taken before the reset and is still in the FIFO, are
          dropped with STATUS.FRAMING, counted in DROP_COUNT, and still
          take their responses.
========  ===================================================================

Each reset pin must stay low for at least 16 clk_core cycles on core_rst_n
(three rx_clk periods, because it also resets the sample FIFO's rx_clk
side), 3 rx_clk cycles on rx_rst_n and 2 clk_ctl cycles on ctl_rst_n. Each
reset alone, at these lengths and amid traffic, gives the outcomes of the
table above.

Only core_rst_n clears the sample FIFO, each side through its own
synchronizer. The AND of rx_rst_n and core_rst_n passes a third synchronizer
on rx_clk, whose output closes the rx port. The FIFO counts rx resets and
marks the first chip written after each, so the burst writer finds every
reset in its place among the chips, as it finds a loss.

Modes. In ``func`` scan_mode and scan_en are 0. In ``shift`` both are 1 and
every clock runs at 50 ns. The design is full scan with eight chains, stitched
by location after placement. Clock gates (sky130_fd_sc_hd__sdlclkp, test
enable on scan_en) sit on the rotation array, the back-substitution and each
macro group (burst, response, generators, factor, z).

Units
-----

=========================  ===================================================
module                     job
=========================  ===================================================
jd                         top: ports, units, macros
jd_pkg                     sizes, ROT_CELLS, PIVOT_MIN, formats
jd_rx_fifo                 asynchronous sample FIFO, rx_clk to clk_core
jd_burst_writer            framing, free-word rule, whole-slot drop
jd_resp_in                 AXI4-Stream response slave, three-word beat
                           buffer
jd_array                   vectoring cell, the chain of rotation cells,
                           rotation capture and replay buses
jd_vec_cell                both vectoring CORDICs, pivot threshold
jd_rot_cell                held row, both rotation CORDICs, input for two
                           stored rotations
jd_cordic_step             two chained micro-rotations (shared by the cells)
jd_recip                   serial reciprocal for the factor diagonal
jd_seq                     slots, response pairing, phases, passes, address
                           generators, rotation homes, write queue and
                           fetches, macro port selection
jd_backsub                 complex multiply-accumulate, sliding window of the
                           last 31 results
jd_sym_out                 AXI4-Stream master with a skid buffer
jd_regs                    AXI4-Lite slave on clk_ctl, status, interrupt
jd_sram                    macro wrapper with the read-capture register
jd_clk_gate                sky130_fd_sc_hd__sdlclkp wrapper
jd_sync                    two-flop synchronizer
jd_rst_sync                reset synchronizer with scan bypass
=========================  ===================================================

The vectoring cell chains two dependent micro-rotations in a cycle, and the
rotation cells use the same step, so their pipelines line up. The pivot
recursion, from the pivot register through both vectoring CORDICs and back,
takes 14 cycles or fewer. Successive live rows reach a cell at least 36
cycles apart, so the recursion never stalls the stream.

RTL freeze
----------

The RTL was frozen for release 1.3 at commit 17c8de4, with ROT_CELLS = 2 and
the replay schedule (section Pass engine: the replay schedule). The earlier
freezes were release 1.0's (b8b3a42, four cells and the early walk) and
commit 7aebfc1 (three cells and the follow schedule). From there on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``. Since 7aebfc1, commit 8c140ef renamed the pivot
registers and 0d76274 packed the cells' valid flags, because sign-off's RTL
comparison paired their unpacked arrays against the element order. Commit
8418ecf brings the replay, after the review of its plan (*Design review*,
section Replay schedule), because the requirements' bound failed at two cells
with two passes a slot (run follow-r2). Commit 17c8de4 packs the
sequencer's register arrays for the same comparison and changes no function.
The units whose function should not change are proved equal to release 1.2's
RTL (``make equiv-frozen``). Commit 561bb83 counts and drops the slots whose
chips are still in the sample FIFO or lost there, and widens the pairing
counts to 48 bits, because the pairing runs failed (``runs/pairing.rst``).

The requirements call their cell figures estimates, and the limits hold the
synthesized count to 76,000 cells, twice the estimate of about 38,000. The
RTL of release 1.4 synthesizes at ss_100C_1v60 to 56,647 standard cells and
the 10 SRAM macros, with 14,297 flops, 1.49 times the estimate (release 1.2
had 67,804 at R = 3). The units, from the synthesis run that keeps them
(``reports/units.rpt``, run release-15), are:

=====================  ==========  ==========  ================================
unit                   R = 2       7aebfc1,    note
                       (1.4)       R = 3
=====================  ==========  ==========  ================================
jd_rot_cell            15,199 to   15,159 to   each; two of them (three in
                       15,269      15,660      1.2), with the replay input
jd_vec_cell            5,884       6,210
jd_backsub             8,900       9,068
jd_seq                 6,722       3,834       phases, rotation homes, write
                                               queue and fetches, 48-bit
                                               pairing counts
jd_array               366         538
jd_rx_fifo             1,168       935         with the reset, loss and
                                               first-chip counts
other units and top    3,413       2,040       registers, stream ports, SRAM
                                               wrappers, the rotation store's
                                               port selects, beat buffer,
                                               burst writer
total of the units     56,921      68,759      the flat build has 56,647
=====================  ==========  ==========  ================================

The standard cells take 0.779 mm2 once the flops are scan flops and the
taps are in, which is the area that the utilization counts. At 48% that
needs a core of 713 rows, so the die is
2,412.24 x 1,973.00 um (4.759 mm2, release 1.2: 5.127 mm2). The derivation is
in ``floorplan.rst``.
