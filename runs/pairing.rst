Pairing runs before and after the drop mends
============================================

The pairing runs (``tests/cases/pairing``, ``make pairing``) were written
from the *Joint detector interface* and run first on the RTL of commit
675acf3, where every one of the twelve failed. The burst writer then
learned of a slot only when its first chip was written into a burst word,
so a slot whose chips still waited in the sample FIFO was unknown to the
core, and the slot and response counts were 8 bits wide. Commit 561bb83
counts the FIFO's losses, lost first chips and written first chips across
the clock crossing, voids every slot that never reaches the macros, and
widens the pairing counts to 48 bits. All twelve pass on it.

Before: commit 675acf3
----------------------

Each run took 1 to 2 s, because a run stops at its eighth error. The
first failing line of each:

===================  ============================================================
case                 first failing line
===================  ============================================================
1a                   cycle 210981: DROP_COUNT after slot 3's chips reads 00000000,
                     expected 00000001
1a-late              cycle 158245: DROP_COUNT after slot 2's chips reads 00000000,
                     expected 00000001
1b                   cycle 139181: DROP_COUNT reads 00000000, expected 00000001
1c                   cycle 39721: DROP_COUNT after rx reset reads 00000000,
                     expected 00000001
1c-210               cycle 40229: the same
1c-700               cycle 42263: the same
1c-210-700           cycle 42773: the same
1c-overflow          cycle 61865: the same
1c-overflow-210-700  cycle 64917: the same
2a                   cycle 510000: watchdog: test pairing still running after
                     510000 cycles
2a-260               cycle 181872: slot 0 symbol 0: got tlast 0 tuser 15f tdata
                     0bfaf273, expected tlast 0 tuser 15f tdata f898f99a
2b                   cycle 112283: DROP_COUNT after slot 4's chips reads
                     00000004, expected 00000005
===================  ============================================================

The later lines show the pairing itself going wrong. In 1a slot 5 sends
wrong symbols from its first one (cycle 342951), and so does slot 4 in
1a-late (cycle 290217) and slot C in every 1c case (cycle 227951). In 1b,
BUSY also reads 1 and STATUS 0x01. In 2a the second response is never
taken.

The same test passes on that RTL when one stream runs less far ahead: 2a
with 10, 100, 120 and 127 dropped slots, and 2b with 5 and 7 bad responses
(``+dropped_slots=N`` and ``+bad_responses=N`` on a line of a case list).
2a with 128 dropped slots hangs as with 140, and 2b with 8 bad responses
fails on DROP_COUNT after slot 0's chips.

After: commit 561bb83
---------------------

``make pairing`` on commit 561bb83 (the simulator on four threads) passed
all twelve cases in 13 s. In 1a, slot 3 is dropped when its 17th chip
meets the full FIFO, slot 4 when its own chips overflow it, and slots 5 and
6 come out with their own symbols, 44,679 cycles after their last chips.
The locked bench, coverage and mutants passed unchanged (sign-off with
``--only lock,design,bench,coverage,mutants``: lines 98.5% and branches
97.9% by the design's own bench, mutants 86.7% and 85.0%).

Two mutants of the new logic survived the design's own bench there. Mutant
21 holds bit 3 of the writer's count of slots voided by an rx reset at 0,
which only matters with eight or more first chips in the FIFO at the reset.
Case 1c-many was added for it: twelve one-chip slots wait behind slot A at
the reset. On the mutated RTL it fails (DROP_COUNT after rx reset reads
00000004, expected 0000000c), it passes on commit 561bb83, and on the RTL
of commit 675acf3 it fails as well (reads 00000000). Mutant 98
counts every lost chip as a new run of losses. Since the writer now empties
the FIFO within a few clk_core cycles of a loss, at most one chip is lost in
a run while chips come at least 6 rx_clk cycles apart, as the interface
requires, so no legal input can tell it apart. The pairing runs pass on it
(1a, 1a-late, 1b and 1c-overflow were run). It is answered by that reasoning
alone, and no run with chips closer than 6 rx_clk cycles was made.

The rx reset race: before and after commit 27376cd
--------------------------------------------------

Case 1d (``tests/cases/pairing/README.rst``) sends a single first chip of
field 0 on an rx_clk edge from three before the fall of rx_rst_n to two
after it. The rx port takes it in every run, so its slot must be dropped
with FRAMING and take the first response. On the RTL of commit c21b4f2 the
rx reset cleared both sides of the sample FIFO, each at its own
synchronizer's time. A chip taken at the two edges after the fall was
cleared in the port register, and a chip written shortly before the read
side's reset, or after it, was cleared on the write side before the core
counted it. Its slot was never counted, slot C after the reset took the
chip's response, and every later slot would have stayed a response behind.

Commit 27376cd makes the rx reset close the port only. Only the core reset
clears the FIFO. The FIFO counts rx resets in Gray code and marks the first
chip written after each, as it does for a loss, so the burst writer drops
the slot being received and voids every slot whose first chip is ahead of
the reset.

The eight runs of ``cases.txt``, on commit 739528e (the test on the RTL of
c21b4f2), each in about a second:

===================  ============================================================
run                  result
===================  ============================================================
1d-3before           pass
1d-2before           pass
1d-1before-early     cycle 1183: DROP_COUNT after rx reset reads 00000000,
                     expected 00000001
1d-1before-mid       pass
1d-1before-late      pass
1d-0                 cycle 1207: DROP_COUNT after rx reset reads 00000000,
                     expected 00000001
1d-1after            cycle 1193: DROP_COUNT after rx reset reads 00000000,
                     expected 00000001
1d-2after            cycle 1267: DROP_COUNT after rx reset reads 00000000,
                     expected 00000001
===================  ============================================================

In each failing run STATUS then reads 0, and C's first symbol is wrong
(``tdata edb809ba``, expected ``052dfa2a``), because C is solved with the
one-chip slot's response. The sweep of ``race_sweep.txt`` (114 runs) gave:

===========================  ===================  ===================
runs                         739528e              27376cd
===========================  ===================  ===================
chip on edge -3 or -2        38 pass              38 pass
chip on edge -1              14 pass, 5 fail      19 pass
                             (fall up to 12.6 ns
                             after edge 0)
chip on edge 0, +1 or +2     57 fail              57 pass
all, ROT_CELLS = 2           52 pass, 62 fail     114 pass
all, ROT_CELLS = 4           not run              114 pass
===========================  ===================  ===================

On commit 27376cd all 21 cases of ``make pairing`` pass, at ROT_CELLS = 2
and on a copy with ROT_CELLS = 4, and so do the twelve bench runs and the
four-state reset check. Three 1d runs joined sign-off's extra bench
(commit 3ccfe02), and passed in the coverage and mutant checks of the
release run release-15.

Lost first chips: case 1e
-------------------------

None of the 21 cases above loses a first chip at the sample FIFO. In 1a,
1a-late, 1b and 1c-overflow the chip that finds the FIFO full is the 17th
chip of a slot whose first chip waits at the head, and the burst writer
empties the FIFO within a few clk_core cycles of the loss, so the next
first chip always finds room. The writer's count of void slots due for
lost first chips therefore never moved in any run, and a change that
subtracts the newly lost slots from that count instead of adding them
(``tests/cases/mutants/lost_01.patch``) passed all 21 cases and every other
step of ``.ci/run`` on commit 1dc75ef.

Case 1e (``tests/cases/pairing/README.rst``) fills the FIFO with 16 chips of
a slot B that wait behind a held burst macro, so that the first chip of the
next slot C is lost, and does so twice. B and C are dropped as overruns, each
counts once in DROP_COUNT, and slot D after them is solved with its own
response. The RTL is unchanged, and 1e passes on it. On lost_01, DROP_COUNT
reads 16 (0x10) after round 0's C field 0 chips instead of 2, because the
count due wraps from 0 to 15 and the writer voids 15 slots. The other lost
mutants, their runs and the one that survives are in
``tests/cases/mutants/README.rst`` (Lost-slot mutants). 1e joined sign-off's
extra bench.
