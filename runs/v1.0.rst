Release 1.0 of jd
=================

Release 1.0 is the joint detector ``jd`` of the Groix-JD project, hardened
flat on sky130hd at 78.125 MHz with ten 512 x 32 SRAMs, for integration
into the modem top. It is **not signed off**: sign-off's verdict on the
release run is SIGNOFF OPEN, with two items open (below).

The figures come from run release-7 (``runs/release-7.rst``): ``make
release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit f8b2b03
with an empty build folder. The release is commit 82f8538, which added
this note; between f8b2b03 and 82f8538 only the records (``runs/``, the
README, ``doc/integration.rst``, the layout pictures) and the test setup
changed: the Makefile exports PDK_ROOT, with the same value, to its recipes,
and the CI script gives PDK_ROOT its default in an empty environment. No
file that the flow or sign-off reads as design input changed, so ``make
release`` at 82f8538 builds the same layout.

Verdicts
--------

::

    SIGNOFF OPEN jd (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF FAIL jd (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The first line is ``make signoff --record``, the second sign-off's release
bars (``--release``), which honour no pending row: the RTL comparison, open
as a fault of the command in the first, fails there. Nothing else failed.

Every project check of ``make signoff`` passed and rejected its bad case:
floorplan rules (48.0%), correlation (met1 +1.8% against 5%; paths 5.9%
against 10%), stage margins (largest excess 0.54, 0.28 and 0.16 ns against
0.65, 0.62 and 0.35 at placement, CTS and global route), equivalence of the
ECO netlist with the RTL (EQUIVALENT), scan shift (21,339 bits, 0 wrong),
four-state reset check, abstract check and the Liberty read-back (105
figures within 0.02 ns and 0.5 fF).

Open items
----------

==================  ====================================  =====================================
row                 reason                                best figure
==================  ====================================  =====================================
jd:rtl:registers    tool: sign-off's RTL comparison       8,389 of 21,363 registers reported
                    cannot pair each rotation cell's      different on release-7 (signoff
                    pivot register with the RTL           1.6d); outputs 87 of 87 proved
                    register of the same name, and        equal; the equivalence tool proves
                    every register it feeds fails;        the ECO netlist equal to the RTL
                    not listed as retimed, since          (EQUIVALENT, from reset, scan
                    synthesis moved none                  controls low)
schedule-r2         the 48,000-cycle bound at two         33,819 cycles a slot at four
                    rotation cells: three R = 2           rotation cells (built, bench);
                    schedules were modelled; attempts     at two, 45,648 cycles (attempt 1)
                    1 and 3 meet it in the model but      and 45,872 (attempt 3) in the
                    the design review found neither       model, 50,258 with the second slot
                    buildable as it stands (R2S-3,        dropped (attempt 2)
                    R2S-7), so none is built
==================  ====================================  =====================================

The full reasons are the rows of ``signoff/pending``; the schedule record
(``runs/schedule.rst``) and the closure record (``runs/closure.rst``) give
what was run.

Contents
--------

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases (``make signoff`` runs it); ``doc/integration.rst``
says how to use them. The views of release-7 had these MD5 sums:

==================================  ================================  ==============================
file                                MD5                               content
==================================  ================================  ==============================
jd.gds                              2f2f8e33b899310b5669b652aab86efd  merged layout with the SRAMs
jd.lef                              b2958c251be64288a80cec7aac703087  abstract, met5 straps as pins
jd_ss_100C_1v60.lib                 476c54f1ea4016c1c3d6273d2a17e3b5  timing view, func mode, ss
jd_tt_025C_1v80.lib                 054954bf89b694723ac44384237ec1f2  timing view, func mode, tt
jd_ff_n40C_1v95.lib                 ebab5a571a0cb324f6b29842945d5cd5  timing view, func mode, ff
jd.v                                3f9cd0f29e278895840b1ec0483c9178  final netlist
jd_ss_100C_1v60.spef                9c9183d600142d412478a697c3951c70  extraction, max RC at ss
jd_tt_025C_1v80.spef                f8ba1746255cba7fd63a57380019f69e  extraction, nominal at tt
jd_ff_n40C_1v95.spef                995b833f91400921263cc1f09dc79714  extraction, min RC at ff
jd_func.sdc                         b3c783d74048609e643b19e2727e4997  constraints, func mode
jd_shift.sdc                        5382e52142c33da24fb128a182a6f351  constraints, shift mode
jd_pins.txt                         15ed59376e79888b387e4d184a3ce42b  pin order by edge
jd_scan_chains.txt                  6390c7c1f55819cb0bdf6399298fcd0c  eight scan chains, in order
==================================  ================================  ==============================

The repository also holds the RTL (``rtl/``), the specification, interface,
floorplan, verification plan, design review and integration notes
(``doc/``), the constraints, the flow, the project's checks and the records
of the runs.

Figures of release-7
--------------------

Setup +1.63 ns (func, ss), hold +0.12 ns (ff); shift +20.25 / +0.12 ns;
DRC 0 markers (236 rules), LVS and antennas pass; IR drop 0.60% (VDD) and
0.59% (VSS); 183.0 mW at tt on the workload run (SRAMs estimated); coverage
98.1% lines and 97.0% branches; mutants 90% (85% in control logic); 83,292
cells and 21,339 flops; 33,819 cycles a slot; die 5,559,827 um2. Paths
through the SRAMs are timed on their typical view only, derated by 10%, so
those slacks and the power and IR figures are estimates.
