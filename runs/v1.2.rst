Release 1.2 of jd
=================

Release 1.2 is the joint detector ``jd`` of the Groix-JD project, hardened
flat on sky130hd at 78.125 MHz with ten 512 x 32 SRAMs, for integration
into the modem top. It is the three-cell design of release 1.1 on the same
outline, with sign-off's RTL comparison closed. It is **signed off**: sign-off's verdict on the release
run is SIGNOFF PASS, and its release bars pass as well.

The figures come from run release-10 (``runs/release-10.rst``): ``make
release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit 2010589
with an empty build folder. The release is the commit that adds this note;
between 2010589 and that commit only the records (``runs/``, the README,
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
bars (``--release``), which honour no pending row. Every check passes in both, the RTL comparison
included, and the record check passes on the figures that the first run
wrote to ``runs/signoff.csv``.

Every project check of ``make signoff`` passed and rejected its bad case:
floorplan rules (47.5% starting utilization), correlation (met4 -1.8%
against 5%; paths 4.8% against 10%), stage margins (largest excess 0.35,
0.40 and 0.16 ns against 0.42, 0.62 and 0.35 at placement, CTS and global
route), equivalence of the ECO netlist with the RTL (EQUIVALENT), scan shift
(17,316 bits, 0 wrong), four-state reset check, abstract check and the
Liberty read-back (105 figures within 0.02 ns and 0.5 fF; largest 8.7 ps).

Open items
----------

==================  ====================================  =====================================
row                 reason                                best figure
==================  ====================================  =====================================
schedule-r2         the 48,000-cycle bound at two         43,356 cycles a slot at three
                    rotation cells: the follow engine     rotation cells (built, bench) and
                    at R = 2 drops the workload's         30,426 at four (copy); at two the
                    second slot; of three other R = 2     follow engine takes 33,446 cycles a
                    schedules in the model, the two       field's pass and its first slot
                    that meet the bound were found not    60,956 cycles
                    buildable as they stand (R2S-3,
                    R2S-7)
==================  ====================================  =====================================

The row of the RTL comparison (``jd:rtl:registers``), open in releases 1.0
and 1.1, is removed: the comparison passes on release-10.

Changes from release 1.1
------------------------

=============================  ====================  ====================  ==========
figure                         1.2 (release-10)      1.1 (release-9)       change
=============================  ====================  ====================  ==========
sign-off                       PASS, 29 checks       OPEN, rtl on its
                                                     tool row
release bars                   PASS, 30 checks       FAIL on rtl alone
cells, buffers and ties aside  66,870                66,163                +1.1%
synthesized cells              67,804                67,115                +1.0%
flops                          17,316                17,316
die                            5.127 mm2             5.127 mm2             same
power at tt, workload run      158.4 mW              159.3 mW              -0.6%
setup slack at ss              +1.806 ns             +1.783 ns
hold slack at ff               +0.128 ns             +0.121 ns
shift setup / hold             +19.53 / +0.128 ns    +18.49 / +0.121 ns
IR drop, VDD / VSS             0.57% / 0.58%         0.58% / 0.59%
placement margin (excess)      0.42 ns (0.35)        1.05 ns (0.88)
CTS, global-route excess       0.40, 0.16 ns         0.49, 0.20 ns
RC correlation, worst layer    met4 -1.8%            met4 -4.2%
global-route overflow over     3,042 edges, 4,695    2,449 edges, 4,062
the adjusted capacity          tracks; 0 over full   tracks; 0 over full
wide channel's mouths          1 edge                2,031 tracks
mutants (control)              96.7% (95%)           93.3% (100%)
response slack, RTL            543 cycles (493 as    the same, then given
                               the testbench         as 493 against the
                               counts)               model's 553
cycles a slot, workload run    43,356                43,356
=============================  ====================  ====================  ==========

The changes and their reasons:

* The RTL comparison had listed the vectoring cell's ``stage_valid[1]``
  to ``[10]`` as differing and ``stage_valid[11]`` without a partner. Read
  as the comparison reads it, an unpacked register array with an
  asynchronous reset is one vector laid out against its element order, so
  the valid pipelines were paired reversed. They are packed, with no change
  of function (the equivalence tool proves both cells equal to the frozen
  RTL), and the comparison passes.
* The constraints add the tree allowance to the setup uncertainty between
  clk_core and clk_ctl, which had replaced it, so placement no longer times
  those paths 0.4 ns too kindly. The placement margin falls from 1.05 to
  0.42 ns by the floorplan document's rule.
* The wide channel is blocked to global placement but for the AXI4-Lite
  slave's stretch, since logic placed in it overflowed its mouths at
  global route. The overflow now lies in the band, over the rotation array,
  and is all within the full capacity.
* The RC fit is the one taken on trial13b's layout, since the correlation
  failed there by the closure record's rule.
* The schedule model now counts the sample FIFO's pointer crossing and the
  first freed word. The RTL's response slack (543 cycles after the
  specification's deadline, 493 as the testbench counts it) is unchanged;
  the model gives 542 where it gave 553. A new run, also sign-off's extra
  bench, makes one response 1,000 cycles late and checks the next slot's
  drop, DROP_COUNT and the symbols of the slots after it.

The top sees the same ports, registers, timing budgets and behaviour as in
1.1. The port slacks and clock arrivals in ``doc/integration.rst`` are
those of release-10.

Contents
--------

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases (``make signoff`` runs it); ``doc/integration.rst``
says how to use them. The views of release-10 had these MD5 sums:

==================================  ================================  ==============================
file                                MD5                               content
==================================  ================================  ==============================
jd.gds                              f6d9c5028b9c14632c7342b1ba8cb9d0  merged layout with the SRAMs
jd.lef                              32d6afd50b81538fa6a666eb104181e4  abstract, met5 straps as pins
jd_ss_100C_1v60.lib                 20ec87c291b692c955dc31f093c80069  timing view, func mode, ss
jd_tt_025C_1v80.lib                 2ee0bb0d5694b10f61b567cabed57483  timing view, func mode, tt
jd_ff_n40C_1v95.lib                 0f0193e72c5a39a084079609ac104dfc  timing view, func mode, ff
jd.v                                f041fd03c97036e9026566a4bf93a17a  final netlist
jd_ss_100C_1v60.spef                76d5c67d8d23f7449adf811b4cca87e1  extraction, max RC at ss
jd_tt_025C_1v80.spef                847efba77c1ff1b21ea24fc0e3535e9b  extraction, nominal at tt
jd_ff_n40C_1v95.spef                17e3149a84899e9922b4567a4aa53d51  extraction, min RC at ff
jd_func.sdc                         2ecc59d743422cd9f2fc438125adcad4  constraints, func mode
jd_shift.sdc                        0a7756f6cc5aa26b4ad6791b4f01de55  constraints, shift mode
jd_pins.txt                         62a2e64d08107ee36f33e26a67e46500  pin order by edge
jd_scan_chains.txt                  587e33b47fcf8bf32e539b07a3eb00d3  eight scan chains, in order
==================================  ================================  ==============================

The repository also holds the RTL (``rtl/``), the specification, interface,
floorplan, verification plan, design review and integration notes
(``doc/``), the constraints, the flow, the project's checks and the records
of the runs.

Figures of release-10
---------------------

Setup +1.806 ns (func, ss), hold +0.128 ns (ff); shift +19.53 / +0.128 ns;
DRC 0 markers (236 rules), LVS and antennas pass; IR drop 0.57% (VDD) and
0.58% (VSS); 158.4 mW at tt on the workload run (SRAMs estimated); coverage
97.8% lines and 97.4% branches; mutants 96.7% (95% in control logic);
67,804 synthesized cells (66,870 without buffers and ties) and 17,316
flops; 43,356 cycles a slot; die 5,126,782 um2. Paths through the SRAMs
are timed on their typical view only, derated by 10%, so those slacks and
the power and IR figures are estimates.
