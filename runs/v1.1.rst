Release 1.1 of jd
=================

Release 1.1 is the joint detector ``jd`` of the Groix-JD project, hardened
flat on sky130hd at 78.125 MHz with ten 512 x 32 SRAMs, for integration
into the modem top. Against release 1.0 it has three rotation cells in
place of four, on the follow schedule, and a die 7.8% smaller. It is **not
signed off**: sign-off's verdict on the release run is SIGNOFF OPEN, with
two items open (below).

The figures come from run release-9 (``runs/release-9.rst``): ``make
release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit df5c3db
with an empty build folder. The release is commit c23fd6d, the last
commit of release 1.1 that edited this note; between df5c3db and c23fd6d
only the records (``runs/``,
the README, the documents in ``doc/``, the layout pictures), the wording of
the RTL comparison's row in ``signoff/pending`` and checks outside the flow
changed: ``scripts/port_figures.py``, which prints the integration notes'
figures from a sign-off folder, and ``make late-response`` with its cases
and its steps in CI. No file that the flow or sign-off reads
as design input changed, so ``make release`` at c23fd6d builds the same
layout.

Verdicts
--------

::

    SIGNOFF OPEN jd (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF FAIL jd (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The first line is ``make signoff --record``, the second sign-off's release
bars (``--release``), which honour no pending row: the RTL comparison, open
as a fault of the command in the first, fails there. Nothing else failed,
and the record check passes on the figures that the first run wrote to
``runs/signoff.csv``.

Every project check of ``make signoff`` passed and rejected its bad case:
floorplan rules (47.5% starting utilization), correlation (met4 -4.2%
against 5%; paths 3.7% against 10%), stage margins (largest excess 0.88,
0.49 and 0.20 ns against 1.05, 0.62 and 0.35 at placement, CTS and global
route), equivalence of the ECO netlist with the RTL (EQUIVALENT), scan shift
(17,316 bits, 0 wrong), four-state reset check, abstract check and the
Liberty read-back (105 figures within 0.02 ns and 0.5 fF; largest 8.1 ps).

Open items
----------

==================  ====================================  =====================================
row                 reason                                best figure
==================  ====================================  =====================================
jd:rtl:registers    tool: sign-off's RTL comparison       6,294 of 17,345 registers reported
                    cannot pair each rotation cell's      different on release-9 (signoff
                    pivot register and the vectoring      1.6d); outputs 87 of 87 proved
                    cell's staged pivot and second        equal; the equivalence tool proves
                    values with the RTL's, and every      the ECO netlist equal to the RTL
                    register they feed fails; not         (EQUIVALENT, from reset, scan
                    listed as retimed, since synthesis    controls low)
                    moved none; three changes of the
                    RTL's names left the points the
                    same
schedule-r2         the 48,000-cycle bound at two         43,356 cycles a slot at three
                    rotation cells: the follow engine     rotation cells (built, bench) and
                    at R = 2 drops the workload's         30,426 at four (copy); at two the
                    second slot; of three other R = 2     follow engine takes 33,446 cycles a
                    schedules in the model, the two       field's pass and its first slot
                    that meet the bound were found not    60,956 cycles
                    buildable as they stand (R2S-3,
                    R2S-7)
==================  ====================================  =====================================

The full reasons are the rows of ``signoff/pending``; the schedule record
(``runs/schedule.rst``) and the closure record (``runs/closure.rst``) give
what was run.

Changes from release 1.0
------------------------

=============================  ====================  ====================  ==========
figure                         1.1 (release-9)       1.0 (release-7)       change
=============================  ====================  ====================  ==========
rotation cells                 3                     4
cells, buffers and ties aside  66,163                83,292                -20.6%
synthesized cells              67,115                84,533                -20.6%
flops                          17,316                21,339                -18.9%
die                            2,412.24 x 2,125.32   2,412.24 x 2,304.84   -7.8%
                               um (5.127 mm2)        um (5.560 mm2)
power at tt, workload run      159.3 mW              183.0 mW              -12.9%
setup slack at ss              +1.78 ns              +1.63 ns
hold slack at ff               +0.121 ns             +0.12 ns
cycles a slot, workload run    43,356                33,818                both within
                                                                           48,000
=============================  ====================  ====================  ==========

The engine: the rotation cells are unchanged; the sequencer walks the cells
on two lanes and starts the next pass's stream while the last cell finishes
(the follow schedule, ``doc/spec.rst``, Pass engine: the follow schedule).
Each field's pass takes 24,646 cycles against 26,085 for release 1.0's
engine at three cells, inside the 25,200 that back-to-back slots allow. The
top sees the same ports, registers and behaviour; its response deadline has
493 cycles of slack on the RTL (``make late-response``) against 4,014 in
release 1.0 (``doc/integration.rst``, Streams and slots).

Contents
--------

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases (``make signoff`` runs it); ``doc/integration.rst``
says how to use them. The views of release-9 had these MD5 sums:

==================================  ================================  ==============================
file                                MD5                               content
==================================  ================================  ==============================
jd.gds                              8ca98cb2c276b9fd04ded52e74133564  merged layout with the SRAMs
jd.lef                              71f6a81e87417177288a4814051d2010  abstract, met5 straps as pins
jd_ss_100C_1v60.lib                 446612b3905b7cdcbee0ea4358c7e742  timing view, func mode, ss
jd_tt_025C_1v80.lib                 f5a7ae95b5e6045c7da0b6b26a21d052  timing view, func mode, tt
jd_ff_n40C_1v95.lib                 68fa3debf6bef0440970bd388b694db0  timing view, func mode, ff
jd.v                                612a0a77ad69d6bee4170952f58376fe  final netlist
jd_ss_100C_1v60.spef                5ac0d1e3f9d20f0d19b6a38ba0213948  extraction, max RC at ss
jd_tt_025C_1v80.spef                f1fc37a09dab8cf9d8372ed210865bb4  extraction, nominal at tt
jd_ff_n40C_1v95.spef                ea706e347cd50e8c417901024db2dd05  extraction, min RC at ff
jd_func.sdc                         8e8d92ba3770f7f3095bcdf6263f0f8b  constraints, func mode
jd_shift.sdc                        9086e815f4bb30fac19382fd7190cc27  constraints, shift mode
jd_pins.txt                         6acfe3cee47435cc63a91f78327e12ee  pin order by edge
jd_scan_chains.txt                  9d56a3324cc6f5126bed486bfce58669  eight scan chains, in order
==================================  ================================  ==============================

The repository also holds the RTL (``rtl/``), the specification, interface,
floorplan, verification plan, design review and integration notes
(``doc/``), the constraints, the flow, the project's checks and the records
of the runs.

Figures of release-9
--------------------

Setup +1.78 ns (func, ss), hold +0.121 ns (ff); shift +18.49 / +0.121 ns;
DRC 0 markers (236 rules), LVS and antennas pass; IR drop 0.58% (VDD) and
0.59% (VSS); 159.3 mW at tt on the workload run (SRAMs estimated); coverage
97.8% lines and 97.4% branches; mutants 93% (100% in control logic); 67,115
synthesized cells (66,163 without buffers and ties) and 17,316 flops;
43,356 cycles a slot; die 5,126,782 um2. Paths through the SRAMs are timed
on their typical view only, derated by 10%, so those slacks and the power
and IR figures are estimates.
