Release-9, the run of record of release 1.1
===========================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
df5c3db, with an empty build folder, started at 22:58 on 2026-12-22. The RTL
is the one frozen at 7aebfc1 with the register names of 8c140ef
(ROT_CELLS = 3, the follow schedule), on the outline of 769 rows (die
2,412.24 x 2,125.32 um), with the RC fit taken from trial11's layout and a
placement margin of 1.05 ns (``runs/closure.rst``, "A fourth fit, and the
placement margin"). Its routed DEF is byte for byte that of trial12c, which
ran the same flow files with four threads.

=====================================  ===========  ==========================
part                                   time         result
=====================================  ===========  ==========================
layout, synthesis to the merged GDS    712 s        routed, DRC-clean GDS
sign-off (``--record``)                2,852 s      SIGNOFF OPEN, rtl open
                                                    on its tool row
the project's own checks               454 s        every check passes and
                                                    rejects its bad case
sign-off, ``--release``                3,402 s      SIGNOFF FAIL, rtl alone
                                                    (29 passed)
=====================================  ===========  ==========================

The whole ``make release`` took 7,420 s (124 minutes) on 15 cores with CI
run ci11 beside it for its first 13 minutes.

Sign-off
--------

::

    SIGNOFF OPEN jd (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=43356 synth_cells=67115 die_area_um2=5.1268e+06 core_area_um2=4.9841e+06
      cell_area_um2=1.1132e+06 wire_length_um=3.9363e+06 power_mw=159.34 period_ns=12.8 setup_slack_ns=1.7828
      hold_slack_ns=0.12124 timed_endpoints=91135 exceptions=14 excepted_endpoints=212 max_delays_ns=12.8

Every check that release-8 failed passes: the IR drop (0.58% on VDD and
0.59% on VSS, at u_gen_b), the port skew (0.362 ns at clk_core against 0.5),
the clock pins' slew (110 ps at tt against 150; no pin over 0.5 ns at ss)
and every electrical limit. Some items of the report:

=====================  ===================================================
check                  item
=====================  ===================================================
slack                  setup +1.783 ns at ss (sym_tready to
                       ``u_seq.ev_done_toggle``), hold +0.121 ns at ff;
                       shift +18.49 / +0.121 ns; output setup +2.99 ns
size                   66,163 cells, buffers and ties aside (at most
                       76,000); 67,115 synthesized, 17,316 registers
drc                    236 KLayout rules, 0 markers
lvs                    0 opens, 0 shorts, 0 port faults
antenna                0 nets break a rule
routing                0 of 103,759 signal nets open, 0 violations
power                  159.3 mW at tt on the workload run (SRAMs
                       estimated), 100% of 347,985 pins annotated
bench, coverage        17 of 17; lines 97.8% (1,714 of 1,753), branches
                       97.4% (751 of 771)
mutants                93.3% (28 of 30), control 100% (20 of 20);
                       survivors 4 and 26, as on run fn1
goals                  43,356 cycles a slot (at most 48,000); die
                       5,126,782 um2 (at most 5,559,828)
=====================  ===================================================

The release bars::

    SIGNOFF FAIL jd (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

They honour no pending row, so the RTL comparison fails there; the record
check passes on the figures that the first run wrote to
``runs/signoff.csv`` (16 of 16 within their bands).

The RTL comparison is open on its tool row with the same points as on
release-8 and trial9 (6,294 of 17,345 registers, 138 unmatched,
``stage_valid[11]`` without a partner); the equivalence tool proves the ECO
netlist equal to the RTL (below).

The project's checks
--------------------

::

    check_floorplan: passed
    PASS correlate_rc: worst layer met4, estimate -4.2% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 3.7% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns: place +0.882/1.05, cts +0.491/0.62, grt +0.195/0.35)
    correlate-bad: all three checks reject the bad case
    equivalence of the ECO netlist with the RTL: EQUIVALENT (scan controls low, from reset)
    17316 bits compared over 8 chains of up to 2165 flops, 0 wrong
    SCAN SHIFT PASS
    0 of 200 core cycles after reset with an unknown control output
    RESET X CHECK PASS
    PASS check_lef: 230 signal pins on their layers and places, 82 met5 straps as supply pins, li1, met1, met2, met3, met4 blocked over 2412.24 x 2125.32 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners
    handoff-check-bad: both checks reject the bad views

The scan shift, the four-state reset check and the hand-off checks each
rejected their bad case as well (2,113 wrong bits on the swapped chains; the
reset check rejects the copy without the sym_tvalid reset). The largest
difference of the Liberty read-back was -8.1 ps (sym_tvalid setup at ss).

Against release-8
-----------------

Synthesis gives 67,115 cells against release-8's 67,959 and trial9's
68,754 on the same RTL. Synthesis reads the layer RC table for its wire
estimate, and trials 12a to 12c, which differ only in the fit, gave 67,874,
67,377 and 67,115: the count follows the fit, not the register names.
Setup slack is +1.78 ns (was +1.39), power 159.3 mW (was 160.0), wire length
3.94 m (was 3.98).

The layout picture (``doc/images/jd_final.png``) and the global-route
congestion map (``doc/images/jd_grt_congestion.png``) were drawn by ``make
image`` from this run's build. Global routing left 2,449 gcell edges over
the adjusted capacity (1,441 by one track), all with free tracks, at the
mouths of the wide channel and in the band's west half; detailed routing
ended with 0 violations.
