Release 1.3 of jd
=================

Release 1.3 is the joint detector ``jd`` of the Groix-JD project, hardened
flat on sky130hd at 78.125 MHz with ten 512 x 32 SRAMs, for integration
into the modem top. It forms the factor once a slot and replays the stored
rotations on field 2's vector (*Joint detector specification*, section Pass
engine: the replay schedule), so it meets the 48,000-cycle bound with one
vectoring cell and two rotation cells, one cell fewer than release 1.2. It
is **signed off**: sign-off's verdict on the release run is SIGNOFF PASS,
and its release bars pass as well.

The figures come from run release-13 (``runs/release-13.rst``): ``make
release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit 35a68e1
with an empty build folder. The release is the commit that adds this note;
between 35a68e1 and that commit only the records (``runs/``, the README,
the documents in ``doc/``, the layout pictures) changed. No file that the
flow or sign-off reads as design input changed, so ``make release`` at the
release commit builds the same layout.

Verdicts
--------

::

    SIGNOFF PASS jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF PASS jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first line is ``make signoff --record``, the second sign-off's release
bars (``--release``). ``signoff/pending`` is empty.

Every project check of ``make signoff`` passed and rejected its bad case:
floorplan rules (48.4% starting utilization, 230 pins on their planned
edges), correlation (met1 +1.8% against 5%; paths 8.7% against 10%), stage
margins (largest excess 0.73, 0.72 and 0.29 ns against 1.15, 1.30 and
0.37 at placement, CTS and global route), equivalence of the ECO netlist
with the RTL, scan shift (14,265 bits, 0 wrong), four-state reset check,
abstract check and the Liberty read-back (105 figures within 0.02 ns and
0.5 fF; largest 8.6 ps).

Open items
----------

There is no pending row. Known limits of the release, each written in the
documents:

* The write queue's and the fetch's waits for a busy port never occur at
  two cells in any run, so mutants there survive by reasoning only, and the
  kill of a slot while the engine waits for field 2 (design review RP-7)
  has no run.
* The equivalence tool could not decide the packing of the sequencer's
  arrays (commit 17c8de4); the bench, the walk port checks and sign-off's
  RTL comparison pass on it.
* A response late in every slot by more than about 460 cycles is not
  sustained, and the stall limits of the interface hold at exactly
  15.36 MHz on rx_clk, with no margin.
* Global routing leaves 4,136 gcell edges over the adjusted capacity (7,465
  tracks) in the band's south half, none over the full capacity. A clock
  net detoured round it in release-12.
* The stage margins are wider than release 1.2's, because one of the RC
  fits tried (trial ta's) makes placement read met1 light.
* Case 1c-many of the pairing runs is not among sign-off's extra bench
  runs, so mutant 21, which it kills, counts as a survivor there.

Changes from release 1.2
------------------------

=============================  ====================  ====================  ==========
figure                         1.3 (release-13)      1.2 (release-10)      change
=============================  ====================  ====================  ==========
sign-off                       PASS, 29 checks       PASS, 29 checks
release bars                   PASS, 30 checks       PASS, 30 checks
rotation cells                 2                     3
cells, buffers and ties aside  55,442                66,870                -17.1%
synthesized cells              56,280                67,804                -17.0%
flops                          14,265                17,316                -17.6%
die                            4.759 mm2 (2,412.24   5.127 mm2 (2,412.24   -7.2%
                               x 1,973.00 um)        x 2,125.32 um)
starting utilization           48.4%                 47.5%
power at tt, workload run      145.2 mW              158.4 mW              -8.4%
setup slack at ss              +1.257 ns             +1.806 ns
hold slack at ff               +0.125 ns             +0.128 ns
shift setup / hold             +18.57 / +0.125 ns    +19.53 / +0.128 ns
IR drop, VDD / VSS             0.65% / 0.61%         0.57% / 0.58%
coverage, lines / branches     98.5% / 97.9%         97.8% / 97.4%
mutants (control)              86.7% (85.0%)         96.7% (95%)
stage margins (largest         1.15 / 1.30 / 0.37    0.42 / 0.62 / 0.35
excess), place / cts / grt     (0.73 / 0.72 /        (0.35 / 0.40 /
                               0.29) ns              0.16) ns
RC correlation, worst layer    met1 +1.8%            met4 -1.8%
global-route overflow over     4,136 edges, 7,465    3,042 edges, 4,695
the adjusted capacity          tracks; 0 over full   tracks; 0 over full
cycles a slot, workload run    44,679                43,356                +3.0%
response slack, RTL            2,370 cycles          543 cycles
sym_tready stall, once         5,852 (field 0),      no figure
                               5,209 (field 1)
=============================  ====================  ====================  ==========

At R = 3 and R = 4 the same RTL takes 36,588 and 31,368 cycles a slot, on
copies with ROT_CELLS changed (``runs/schedule.rst``), so two cells is the
fewest that meets the bound. The schedule model gives 44,555 cycles at
R = 2.

The changes that the top sees:

* The block is 152 um shorter (713 rows), and the channels between the
  macro columns are 60, 60, 80 and 100 um.
* rx_clk and rx_rst_n are on the south edge with the other clocks and
  resets, as the floorplan document's pin table gives them.
* Every slot that the rx port starts is counted, dropped when it must be,
  and paired with its own response, also when its first chip is lost at
  the full sample FIFO, when its chips still wait there at an overflow with
  no later chip, and at an rx reset. Before, such a slot could be left out
  of the count, so that every later slot took the response before its own
  until a core reset (``runs/pairing.rst``).
* Slot and response counts are 48 bits, so either stream may run up to
  2^47 - 1 ahead of the other. Before, 128 dropped slots ahead of the
  responses, or 8 bad responses ahead of the slots, broke the pairing.
* The response port takes the next response earlier, and a response may
  be late by 2,370 cycles before a slot is dropped, against 543.

The interface states more of its rules than before (register write timing,
the reset edges and the shortest reset pulses, the chip and response
cases), and the accuracy section gives the model's survey of 240 slots in
place of a claim that did not hold (``doc/spec.rst``, Accuracy).

Contents
--------

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases (``make signoff`` runs it); ``doc/integration.rst``
says how to use them. The views of release-13 had these MD5 sums:

==================================  ================================  ==============================
file                                MD5                               content
==================================  ================================  ==============================
jd.gds                              2ba3b4e7096d9886e9cf4ead651ad979  merged layout with the SRAMs
jd.lef                              5c7e3fa7db7814221e7ac653c64ff27a  abstract, met5 straps as pins
jd_ss_100C_1v60.lib                 adfd985b084a798da561c969c66c05ee  timing view, func mode, ss
jd_tt_025C_1v80.lib                 e1089f5bd51a8e624053a3bd93ccc7b3  timing view, func mode, tt
jd_ff_n40C_1v95.lib                 9eea85420d12e2e56766868fc4c19127  timing view, func mode, ff
jd.v                                b7aa179701cfc14c72ed4d037e030e23  final netlist
jd_ss_100C_1v60.spef                76f4f2ceb465d4dc0710f92e0034db14  extraction, max RC at ss
jd_tt_025C_1v80.spef                e93d3e9f73ac24da39b2422cca299648  extraction, nominal at tt
jd_ff_n40C_1v95.spef                fa78998be9edee8e3a54440f19be0cc6  extraction, min RC at ff
jd_func.sdc                         491d61a2d8f6b45e6ac97befd91007d4  constraints, func mode
jd_shift.sdc                        c215d83779cebb3bb6a6d6f78e9ea8d9  constraints, shift mode
jd_pins.txt                         c54d27a9c099df1e9065c2204901c1bb  pin order by edge
jd_scan_chains.txt                  be3a5dc356aa563e8182102e4bc05ae9  eight scan chains, in order
==================================  ================================  ==============================

Paths through the SRAMs are timed on their typical view only, derated by
10%, so those slacks and the power and IR figures are estimates.
