Release-7, the run of record
============================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
f8b2b03, with an empty build folder, started at 02:50 on 2026-12-22. It is
``make signoff SIGNOFF_FLAGS=--record`` followed by
``signoff run signoff/jd.toml -j 8 --release --out build/signoff/jd-release``.

=====================================  ===========  ====================
part                                   time         result
=====================================  ===========  ====================
layout, synthesis to the merged GDS    993 s        ECO DEF byte-identical
                                       (17 min)     to release-7a's
sign-off, ``--record``                 4,782 s      SIGNOFF OPEN
                                       (80 min)
the project's own checks               13.5 min     all pass, each bad
                                                    case rejected
``make signoff`` in all                110 min
sign-off, ``--release``                5,157 s      SIGNOFF FAIL (rtl,
                                       (86 min)     no pending row
                                                    honoured)
=====================================  ===========  ====================

Release-7a was the same command at commit 94680cd, stopped in its sign-off
(``runs/closure.rst``, "The RTL comparison after release-6"). The RTL is
the one frozen at b8b3a42, with ROT_CELLS = 4. Commit f8b2b03
differs from release-6's 7d7b2cb in the sign-off configuration and the
records only: the ``make release`` target, and the RTL comparison's tool row
in ``signoff/pending`` renewed for signoff 1.6d (``runs/closure.rst``, "The
RTL comparison after release-6"). The layout came out with the same
figures as release-6 to the last digit, and ``runs/signoff.csv``, which
``--record`` rewrote, is unchanged.

Sign-off (``--record``)
-----------------------

::

    SIGNOFF OPEN jd (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=33819 synth_cells=84533 die_area_um2=5.5598e+06 core_area_um2=5.4118e+06
      cell_area_um2=1.3655e+06 wire_length_um=4.765e+06 power_mw=182.99 period_ns=12.8 setup_slack_ns=1.6255
      hold_slack_ns=0.11875 timed_endpoints=1.1137e+05 exceptions=14 excepted_endpoints=210 max_delays_ns=12.8

The only open check is the RTL comparison, on its pending row (a fault of
the command, see ``signoff/pending``)::

    OPEN  rtl          5 of 6 items passed, 2800 s
            fail registers: 8389 of 21363 registers' next states differ from the RTL: ...
            note: 1 registers of the final netlist have no partner: u_array.u_vec.stage_valid[11]

The lock check passes here, since the clone lies inside the project folder.
The record check is N/A because ``--record`` wrote the figures to
``runs/signoff.csv``. frozen, rebuilt, levels and faults have nothing to
judge.

=======================  =============================================
check                    figure
=======================  =============================================
slack                    setup +1.63 ns (func, ss, sym_tready to
                         u_sym_out.sym_tdata[8]), hold +0.12 ns (ff);
                         shift setup +20.25 ns (ss), hold +0.12 ns (ff)
electrical               19 of 19 items, no slew over 0.5 ns
drc                      0 markers, 236 rules (SRAMs black boxes,
                         density not checked)
lvs, antenna             pass
ir                       VDD 0.60% (10.8 mV at u_gen_a), VSS 0.59%
                         (10.6 mV at u_gen_b), 86 feed points a rail
power                    183.0 mW at tt, workload run (SRAMs estimated)
coverage                 98.1% lines, 97.0% branches
mutants                  90% over all modules (27 of 30), 85% in
                         control logic (17 of 20)
size                     83,292 cells, buffers and ties aside (at most
                         114,000); 21,339 flops
goals                    33,819 cycles (at most 48,000); die
                         5,559,827 um2 (at most 5,559,828)
=======================  =============================================

Own checks
----------

Each passed, and each that has a bad case rejected it::

    check_floorplan: passed          (utilization 48.0%)
    PASS correlate_rc: worst layer met1, estimate +1.8% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 5.9% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns:
         place +0.538/0.65, cts +0.281/0.62, grt +0.158/0.35)
    correlate-bad: all three checks reject the bad case
    Verdict: EQUIVALENT (exit 0)     (ECO netlist against the RTL, scan_en = scan_mode = 0,
                                      from reset, 10 SRAMs compared at their pins)
    21339 bits compared over 8 chains of up to 2668 flops, 0 wrong
    SCAN SHIFT PASS                  (the bad case: 2626 wrong)
    RESET X CHECK PASS               (rejects the RTL copy without the sym_tvalid reset)
    PASS check_lef: 230 signal pins on their layers and places, 86 met5 straps as supply pins,
         li1, met1, met2, met3, met4 blocked over 2412.24 x 2304.84 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

The read-back of the Liberty views compared 75 slacks and 30 pin
capacitances at the three corners; its largest slack difference was
-0.011 ns (sym_tdata[0] setup at ss). Three hold figures were not compared,
because their worst path in sign-off starts at another port
(``runs/handoff-check.rst``, section "Release-7"). Some lines::

    corner        port           figure                view  reference from            diff  verdict
    ss_100C_1v60  sym_tready     setup_slack_ns      1.6292     1.6255 sign-off     +0.0037  ok
    ss_100C_1v60  sym_tdata[0]   setup_slack_ns      3.8773     3.8885 sign-off     -0.0112  ok
    ff_n40C_1v95  sym_tready     hold_slack_ns       0.1519     0.1533 sign-off     -0.0014  ok
    ff_n40C_1v95  axil_awvalid   hold_slack_ns       0.1372     0.1374 sign-off     -0.0002  ok
    ff_n40C_1v95  clk_ctl        capacitance_ff      4.6610     4.6610 block SPEF   +0.0000  ok

Release bars (``--release``)
----------------------------

``signoff run signoff/jd.toml -j 8 --release --out build/signoff/jd-release``
started at 04:40, after the project's checks, and took 5,157 s (86 minutes).
The release bars honour no pending row, so the RTL comparison fails there,
and the record check compared the 14 figures with ``runs/signoff.csv`` that
the first part had written, each within its bound::

    FAIL  rtl          5 of 6 items passed, 2897 s
            fail registers: 8389 of 21363 registers' next states differ from the RTL: ...
            [open: tool: the RTL comparison finds 8,389 of 21,363 registers different ...]
    SIGNOFF FAIL jd (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

``make release`` therefore ended with an error, 3 hours and 16 minutes after
it started. Every other check passed under the release bars, with the same
figures as the first part. The 48,000-cycle bound at two rotation cells
(row schedule-r2) is not a check of this run: the goals check judges the
built design, at four rotation cells.
