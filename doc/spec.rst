Joint detector specification
============================

The joint detector ``jd`` solves the zero-forcing multi-user detection
problem of one TD-SCDMA timeslot in a handset. It takes the chips of the two
data fields and the 16 combined channel-code responses, and returns one soft
symbol for every active code and symbol (16 codes x 44 symbols at most). It
factors the banded block-Toeplitz system matrix with the Schur algorithm on its
displacement generator, following *Incremental refinement of a multi-user
detection algorithm (II)*, sections 3 and 4, on a folded array of CORDIC
cells, and finishes each field with a back-substitution.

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
R       3        rotation cells (package parameter ``ROT_CELLS``, 2 to 4)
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

The model's tests (``model/test_model.py``) use TD-SCDMA-style slots: OVSF
codes of spreading factor 16 (3GPP TS 25.223, section 6.2) times a complex
scrambling code (section 6.4), one multipath channel of 2 to 16 taps, QPSK
data and 20 dB SNR, at SCALE = 0x02. For channels with cond(T) up to 10 we
require, and measure:

=====================================  ========  ==========
error against floating point, D = 4    limit     measured
=====================================  ========  ==========
rms, over all symbols                  5%        1.6 to 4.2%
largest single symbol                  15%       12.5%
=====================================  ========  ==========

Both are fractions of the rms soft symbol. Ill-conditioned slots are much
worse. We ran 15 channels, three each of 2, 4, 8, 12 and 16 taps
(``python3 model/jd_model.py --taps T --seed S`` with S = 100T to 100T + 2).
Those with cond(T) between 17 and 42 gave 8 to 24% rms, and those between
46 and 76 gave 40 to 58%. The error also grows as the inputs shrink, so
SCALE should use the headroom described above. Slots at about half the
amplitude gave 1.7 to 2 times the error.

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
next rising edge by a register beside the macro.

==============  ================================================  ===========
macro           contents (word address)                           ports
==============  ================================================  ===========
u_burst1, 2     chip 16n + c at word 16n + c; after the           port 0
                generator, y_A[m][j] (later z) at word
                511 - (16m + j)
u_resp          V[c][k] at word 31k + c, in beat order            port 0
u_gen_a         A[j][c] at word 32j + c                           both
u_gen_b         B[r][c] at word 32r + (c XOR s), s toggling       both
                between 0 and 16 at every Schur step
u_z             y[n][j] (then y_B) at word 16n + j                both
u_factor0..3    R_k[j][c] at word 32j + c, reciprocal in the      port 0
                imaginary half of the diagonal word
==============  ================================================  ===========

Port 1 of a single-port macro is tied off with its clock held low.

Passes and schedule
-------------------

A field's pass is its generator, two copies and D-1 Schur steps.

* Generator pass g (input rows c = Rg to Rg+R-1, below 31). The cells are
  loaded with their input rows (entries from u_resp, vector part from the
  burst macro). All 16 pivot rows A[j] stream through, each with its band
  entries j to 31 from u_gen_a (read as zero in the first pass) and its
  vector part y[0..21][j] from u_z, and go back where they came from. The
  last generator pass also writes A into u_factor0 (first field only).
  Input rows are dropped at the end of the pass.
* Copies. y moves from u_z into the burst macro as y_A, and A[r][16..31]
  into u_gen_b at the same words.
* Schur pass p of step k (pivots j = Rp to Rp+R-1). The cells are loaded
  with A rows j (band entries from u_gen_a, vector part y_A[k..21][j] from
  the burst macro). All 16 B rows stream through, with band entries from
  Rp to 31 (entries 16 to 31 read as zero in the first pass of a step) and
  their vector part y_B[0..21-k][r] from u_z, and go back. The cells' rows
  are then written back, and into u_factor_k on the first field.

Every pass streams all 16 rows. Passes never skip rows that look empty,
because an input row that still holds entries must reach the pivot that
takes them.

The first field's pass starts when field 1 and the slot's response are both
in and the array is free. Its last generator pass is the first to write a
factor macro, so that pass waits until the previous slot's
back-substitution has finished. The second field's pass starts once its
field is in and the array is free. Each field's back-substitution starts
when its pass has finished, its slot's field 2 is complete and the
back-substitution unit is free, and the fields run in order. Field 1's
back-substitution runs during field 2's pass, since they share no macro.
So a slot dropped at any point before its field 2 is complete sends no
symbol.

A slot dropped while one of its passes runs stops that pass, and its burst
macro is free again within about 150 cycles. A response found bad before its
slot has started frees the response macro at once, and the slot is dropped
as it starts.

Pass engine: the follow schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 built the *early* schedule: after a stream, one walk went over
the cells in turn, each cell reading back its row and taking the next
pass's row position by position, and the next stream started once the last
cell's walk had at most 24 (R - 1) cycles left. At R = 3 that takes 26,084
cycles a field, more than the about 25,200 that the sample FIFO allows at
the frame timing (section Cycle budget). The follow schedule replaces that
walk. Its aim is a field's pass of at most about 24,600 cycles at R = 3, and
it keeps every macro port, the array's cell pipeline and the results.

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
  entries into u_gen_a (port 0), and on the first field into u_factor_k, and
  loads the new row's band from u_gen_a (port 1), both in the same cycle.
* The vector lane walks positions 32 to 53. It loads the vector part from the
  burst macro and, in a Schur step, reads back y_A into it. A position with
  both a read-back and a load takes two cycles, since both use port 0, the
  burst macro's only port; a position with one of them takes one.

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
for all passes of one field's generator or Schur steps; the copies, and the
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
u_gen_b. The vector lane alone uses the burst macro's port 0 during a walk;
the burst writer takes the cycles it leaves free, as before. u_factor_k is
written by the band lane's read-backs and the reciprocal's second write,
which still takes a cycle with no band write.

*Clock gating.* The array's clock gate and each macro group's gate keep
their enables: the array and u_gen_a, u_gen_b and u_z are open while the
engine is busy, the burst group while the engine, the back-substitution or
the burst writer is active.

*Cost.* The second lane adds a load bus and a read-back bus to the array
(a two-way select at each cell's load inputs and a wider read-back select),
and a second issue register, tag line and address generator in jd_seq. The
rotation cells do not change. At R = 3 this should cost well under 1,000
cells against the 14,700 of the rotation cell it saves.

*Drops and resets.* A kill stops both lanes' issue in the cycle after it,
and the abort waits until every read-back and load in flight has been
written, so no lane writes the burst macro once it is free again. A core
reset clears both lanes with the rest of the engine.

*Cap.* At R = 3 a field's pass must fit in about 25,200 cycles (section Cycle
budget). Before the RTL was written, the schedule model gave the plan 24,598
cycles a field's pass at R = 3 (43,260 a slot, six slots sustained, FIFO fill
6 of 16), 18,133 at R = 4 and an overflow at R = 2. The design review added
the vector lane's hold after a read-back (FS-1) and the generator's count of
full rows (FS-3), which bring the model to 24,650, 18,183 and 33,357; the
section Cycle budget sets these against the RTL.

Cycle budget
~~~~~~~~~~~~

The block is sized for the frame timing of the rx input that the table in
``interface.rst`` (section Frame timing) gives, with the fields where the
TD-SCDMA timeslot has them and each response's last beat by its deadline,
L = 8,000 cycles after field 2's first chip. The figures below come from the
schedule model (``model/schedule.py``) in that timing (its slot framing),
with D = 4, all 16 codes, the response at its deadline and six slots back to
back.

The model counts the pass engine's states cycle by cycle with the RTL's
latencies: 24 cycles a rotation cell, 4 from a read to the array, 26 from a
pass's last stream read to a free first cell, the two walk lanes of the
follow schedule, and one word a cycle for loads, read-backs and the stream of
all 16 rows. The copies take 359 cycles and the back-substitution 8,401 per
field (8,016 multiply-accumulates, one cycle a row and 33 of pipeline). A chip
that finds the 16-entry sample FIFO full drops its slot.

===========================  =============  =============  =============
cycles                       R = 2          R = 3          R = 4
===========================  =============  =============  =============
generator, model             13,055         9,133          6,784
Schur steps 1 to 3, model    19,943         15,158         11,040
one field's pass, model      33,357         24,650         18,183
one field's pass, RTL        33,446         24,646         18,181
latency, model               second drops   43,364         30,430
latency, testbench           second drops   43,356         30,426
===========================  =============  =============  =============

The testbench figures come from the workload run, six slots at the frame
timing with each response at its deadline (``FIGURE slot_cycles``), on the
RTL at R = 3 and on copies at R = 4 and R = 2 (runs follow-r3, follow-r4 and
follow-r2 of ``runs/schedule.rst``). The RTL's pass is the first field's,
from the pass start to its end in the simulator; it differs from the model
by the reciprocal's waits on the first field, which the model leaves out.

ROT_CELLS is 3, the value nearest the requirements' size at which the bound
holds with slots back to back. A field's pass must fit in about 25,200 cycles
at R = 3. The first slot's pass of field 1 starts at its response deadline,
the second slot's chips reach word 160 of u_burst1 about 24,200 cycles after
that start, and words from 160 on are free only once the back-substitution of
field 1 reads them, so the 16-chip FIFO covers about 1,000 cycles more. The
follow engine's 24,646 leaves about 540 of them, and the largest FIFO fill
is 7 chips in the model. Every response of the workload run may end 542
cycles after its deadline in the model and 543 on the RTL before a slot is
dropped. The testbench counts its own deadline 50 cycles later, so ``make
late-response`` gives 493 for the RTL (section Back-to-back slots has the
FIFO rule that the model follows). The early engine of release 1.0 took 26,085 cycles at
R = 3 and dropped the second slot, so that release kept four cells. At R = 2
the follow engine still drops the second slot in its field 1. The study is
in ``runs/schedule.rst``.

Back-to-back slots
~~~~~~~~~~~~~~~~~~

Two slots can be in flight. These rules keep them apart.

* The burst writer writes chip w of a field into word w of its macro only
  when that word holds no live data. A macro is free when empty. Once a
  field is complete, no word is free until the generator of its pass has
  finished; then words 0 to 159 are free, and each z word becomes free once
  the back-substitution has read it (from word 160 upward). After the
  back-substitution, the macro is free again.
* A chip that finds no free word waits in the sample FIFO. When the FIFO
  overflows, the whole slot is dropped: its chips so far and to come are
  discarded, it is counted in ``DROP_COUNT``, and ``STATUS.OVERRUN`` and
  the interrupt are raised. No partial field is processed.
* The FIFO is full for a chip when 16 entries are unread as its write side
  sees them. A read reaches the write side through the two-flop
  synchronizer on rx_clk, so it makes room only for a chip that reaches the
  rx port more than one rx_clk period (5.09 clk_core cycles) after the read.
  The back-substitution frees its first z word 5 cycles after its pass
  ends.
* Responses pair with slots by count: the n-th response taken after reset
  belongs to the n-th slot started after reset. A dropped slot still takes
  its response, which is read and discarded. The response port takes a
  response only when the response macro is free (both generator phases of
  the previous response's slot are done, or that slot was dropped).
* Each slot copies DEPTH, CODE_MASK and SCALE at its first chip. The copy
  travels with its passes and back-substitutions.
* A pass writes the factor macros only after the previous slot's
  back-substitution has finished reading them.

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
never clears a chain. What each reset does alone:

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
rx        Clears the sample FIFO on both sides. The slot being received is
          dropped and counted in DROP_COUNT, and still takes its response.
========  ===================================================================

The FIFO's two sides are always reset together: each side takes the AND of
rx_rst_n and core_rst_n through its own synchronizer.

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
jd_resp_in                 AXI4-Stream response slave, pairing by count
jd_array                   vectoring cell and the chain of rotation cells
jd_vec_cell                both vectoring CORDICs, pivot threshold
jd_rot_cell                held row, both rotation CORDICs
jd_cordic_step             two chained micro-rotations (shared by the cells)
jd_recip                   serial reciprocal for the factor diagonal
jd_seq                     slots, phases, passes, address generators, macro
                           port selection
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
takes 14 cycles or fewer. Successive rows reach a cell at least 36 cycles
apart, so the recursion never stalls the stream.

RTL freeze
----------

The RTL was frozen again at commit 7aebfc1, with ROT_CELLS = 3 and the
follow schedule's two walk lanes (section Pass engine: the follow schedule).
It follows the freeze of release 1.0 (b8b3a42, four cells and the early
walk). From there on an RTL change needs a reason from a report, a review or
a failing test, and is recorded in ``runs/``. Two have been made since,
neither of function. Commit 8c140ef renames the pivot registers
(``runs/release-8.rst``), and commit 0d76274, the last change to ``rtl/``,
packs the valid flags of both cell kinds, because sign-off's RTL comparison
paired their unpacked arrays against the element order (``runs/closure.rst``,
"The comparison's fault traced to the valid pipelines"). The figures below
are those of 7aebfc1.

The requirements call their cell figures estimates, and the limits hold the
synthesized count to 76,000 cells, twice the estimate of about 38,000. The
frozen RTL synthesizes at ss_100C_1v60 to 67,969 standard cells and the 10
SRAM macros, with 17,316 flops (sign-off's count is 67,959), 1.79 times the
estimate. Release 1.0 had 83,303 (2.19 times). The units, from the synthesis
run that keeps them (``reports/units.rpt``), are:

=====================  ==========  ==========  ================================
unit                   R = 3       release     note
                                   1.0, R = 4
=====================  ==========  ==========  ================================
jd_rot_cell            15,159 to   14,795      each; three of them: 46,134
                       15,660                  (four in 1.0: 59,180)
jd_vec_cell            6,210       6,533
jd_backsub             9,068       8,948
jd_seq                 3,834       3,890       two walk lanes replace the walk
                                               and its tail
jd_array               538         in other    the lanes' load and read-back
                                               selects
jd_rx_fifo             935         915
other units and top    2,040       2,208       registers, stream ports, SRAM
                                               wrappers, synchronizers
total of the units     68,759      81,674      the flat build has 67,969
=====================  ==========  ==========  ================================

The three rotation cells are still most of the size: each holds a 54-entry
complex row and two CORDIC pipelines, against the plan's 7,000 cells. The
standard cells take 0.795 mm2 after synthesis and 0.943 mm2 once the flops
are scan flops and the taps are in, which is the area that the utilization
counts.

At 48% that area needs 1.964 mm2 of free core, a core of 768.2 rows. The
nearest height at or above it whose rows let the north macro row meet the
6.9 um rule is 769 rows, so the outline shrinks to a core of 2,382.80 x
2,091.68 um in a die of 2,412.24 x 2,125.32 um (aspect 1.13), where global
placement measures 47.5%, and the die takes 5.127 mm2
against release 1.0's 5.560 mm2 (7.8% less). The derivation is in
``floorplan.rst``. The outline does not grow after freeze.
