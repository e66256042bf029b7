Release 1.4 of jd
=================

Release 1.4 is the joint detector ``jd`` of the Groix-JD project, hardened
flat on sky130hd at 78.125 MHz with ten 512 x 32 SRAMs, for integration
into the modem top. It is release 1.3 with one change of function: an rx
reset no longer loses a slot whose first chip the rx port takes next to the
fall of rx_rst_n. It is **signed off**: sign-off's verdict on the release
run is SIGNOFF PASS, and its release bars pass as well.

The figures come from run release-15 (``runs/release-15.rst``): ``make
release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit 26fce58
with an empty build folder. The release is the commit that adds this note;
between 26fce58 and that commit only the records (``runs/``, the README,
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
floorplan rules (48.5% starting utilization, 230 pins on their planned
edges), correlation (met1 +4.1% against 5%; paths 3.3% against 10%), stage
margins (largest excess 0.43, 0.40 and 0.13 ns against 1.15, 1.30 and
0.37 at placement, CTS and global route), equivalence of the ECO netlist
with the RTL, scan shift (14,297 bits, 0 wrong), four-state reset check,
abstract check and the Liberty read-back (105 figures within 0.02 ns and
0.5 fF; port slacks within 12.5 ps).

What the top sees
-----------------

* A first chip that the rx port takes, on any rx_clk edge before the fall
  of rx_rst_n or on the two edges after it, starts a slot that is counted,
  dropped with STATUS.FRAMING and paired with its own response. Before, such
  a slot could be cleared with the sample FIFO uncounted, and every later
  slot then took the response before its own until a core reset.
* rx_rst_n only closes the rx port. The chips taken before it stay in the
  sample FIFO until the burst writer has dropped their slots, and only
  core_rst_n clears the FIFO. The reset table of the integration notes is
  unchanged in what it promises.
* Ports, pins, outline, budgets and the views' formats are release 1.3's.
  The port slacks and clock arrivals moved with the new layout
  (``doc/integration.rst``). rx_clk now reaches its registers 5.29 ns after
  its pin at ss, against 4.63 ns.

Changes from release 1.3
------------------------

=============================  ====================  ====================
figure                         1.4 (release-15)      1.3 (release-13)
=============================  ====================  ====================
sign-off                       PASS, 29 checks       PASS, 29 checks
release bars                   PASS, 30 checks       PASS, 30 checks
cells, buffers and ties aside  55,841                55,442
synthesized cells              56,647                56,280
flops                          14,297                14,265
die                            4.759 mm2             4.759 mm2
starting utilization           48.5%                 48.4%
power at tt, workload run      145.6 mW              145.2 mW
setup slack at ss              +1.506 ns             +1.257 ns
hold slack at ff, func         +0.097 ns             +0.125 ns
shift setup / hold             +16.98 / +0.050 ns    +18.57 / +0.125 ns
IR drop, VDD / VSS             0.64% / 0.61%         0.65% / 0.61%
coverage, lines / branches     98.5% / 97.9%         98.5% / 97.9%
mutants (control)              90.0% (90.0%)         86.7% (85.0%)
stage margins, largest         0.43 / 0.40 / 0.13    0.73 / 0.72 / 0.29
excess, place / cts / grt      ns of 1.15 / 1.30 /   ns, same margins
                               0.37
RC correlation, worst layer    met1 +4.1%            met1 +1.8%
global-route overflow over     4,546 edges, 7,521    4,136 edges, 7,465
the adjusted capacity          tracks; 0 over full   tracks; 0 over full
cycles a slot, workload run    44,679                44,679
pairing runs                   21 cases, and a       13 cases
                               sweep of 114
=============================  ====================  ====================

Open items
----------

There is no pending row. Known limits of the release, each written in the
documents:

* The write queue's and the fetch's waits for a busy port never occur at
  two cells in any run, and the kill of a slot while the engine waits for
  field 2 (design review RP-7) has no run.
* The equivalence tool could not decide the packing of the sequencer's
  arrays (commit 17c8de4); the bench, the walk port checks and sign-off's
  RTL comparison pass on it.
* A response late in every slot by more than about 460 cycles is not
  sustained.
* Global routing leaves 4,546 gcell edges over the adjusted capacity
  (7,521 tracks) across the band, none over the full capacity.
* The layer correlation moves from layout to layout by about 5% on met1,
  so a netlist change can fail it with the fit unchanged, as release-14
  did. The flow's fit is the mean of nine layouts' fits.
* Case 1c-many of the pairing runs is not among sign-off's extra bench
  runs. Mutant 98 survives by reasoning only.
* The minimum reset pulses, and chips closer than 6 rx_clk cycles, have
  no run.

Contents
--------

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases (``make signoff`` runs it); ``doc/integration.rst``
says how to use them. The views of release-15 had these MD5 sums:

==================================  ================================  ==============================
file                                MD5                               content
==================================  ================================  ==============================
jd.gds                              6552f7be947b88374b00e09f4cd0db03  merged layout with the SRAMs
jd.lef                              d3fd48d5c45bcee421c4cd460d560740  abstract, met5 straps as pins
jd_ss_100C_1v60.lib                 d504ab751b48325575d3c18dc48d7d63  timing view, func mode, ss
jd_tt_025C_1v80.lib                 f9922a030b1142519dbba2c231842f90  timing view, func mode, tt
jd_ff_n40C_1v95.lib                 8c4d49381fa5397dbf5f8372882bc09a  timing view, func mode, ff
jd.v                                66c460e8b0f87f26d6ff5a451046d4e2  final netlist
jd_ss_100C_1v60.spef                65ed15372d834ec9b5cebe98a36e15c5  extraction, max RC at ss
jd_tt_025C_1v80.spef                173090e08669eac26fbdbbe5146f3e95  extraction, nominal at tt
jd_ff_n40C_1v95.spef                7b275d9799a86824be73f45203e5c084  extraction, min RC at ff
jd_func.sdc                         a63f4ccf2fbd5e0017a42b3415de03d4  constraints, func mode
jd_shift.sdc                        30c3b05e456c4cdb20e423fe0f768331  constraints, shift mode
jd_pins.txt                         02499b07ecd35d5aaf020dd2f430c985  pin order by edge
jd_scan_chains.txt                  663ccf888ac01398e20479886038b8b5  eight scan chains, in order
==================================  ================================  ==============================

Paths through the SRAMs are timed on their typical view only, derated by
10%, so those slacks and the power and IR figures are estimates.
