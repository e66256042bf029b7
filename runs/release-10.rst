Release-10, the run of record of release 1.2
============================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
2010589, with an empty build folder, started at 03:49 on 2026-12-23. The
RTL is the one frozen at 7aebfc1, with the register names of 8c140ef and
the valid flags of both cell kinds packed (0d76274), on the outline of 769
rows (die 2,412.24 x 2,125.32 um). The constraints carry the tree
allowance on the setup between clk_core and clk_ctl (f12bcfb), the wide
channel is blocked to global placement but for the slave (ad35070), and
the RC fit is the one taken on trial13b's layout (90e9fbc), with a
placement margin of 0.42 ns (``runs/closure.rst``, "Release 1.2:
inter-clock allowance, wide channel and a fifth fit"). Its routed DEF is
byte for byte that of trial14a, which ran the same flow files with four
threads. An earlier start at 90e9fbc was stopped in its sign-off when the
late-drop extra bench was added, so that the run of record has it.

=====================================  ===========  ==========================
part                                   time         result
=====================================  ===========  ==========================
layout, synthesis to the merged GDS    738 s        routed, DRC-clean GDS
sign-off (``--record``)                3,475 s      SIGNOFF PASS, 29 checks
the project's own checks               580 s        every check passes and
                                                    rejects its bad case
sign-off, ``--release``                3,407 s      SIGNOFF PASS, 30 checks
=====================================  ===========  ==========================

The whole ``make release`` took 8,200 s (137 minutes) on 15 cores, with CI
run ci15 beside it for its first 16 minutes.

Sign-off
--------

::

    SIGNOFF PASS jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=43356 synth_cells=67804 die_area_um2=5.1268e+06 core_area_um2=4.9841e+06
      cell_area_um2=1.1076e+06 wire_length_um=3.9088e+06 power_mw=158.43 period_ns=12.8 setup_slack_ns=1.806
      hold_slack_ns=0.12759 timed_endpoints=91139 exceptions=14 excepted_endpoints=220 max_delays_ns=12.8

The RTL comparison passes for the first time on the three-cell design, and
the pending row that covered it has been removed. Some items of the report:

=====================  ===================================================
check                  item
=====================  ===================================================
rtl                    87 of 87 outputs, 17,294 clocks and resets and 590
                       macro inputs proved equal to the RTL; 11,726 of
                       17,299 registers' next states proved, the rest with
                       no difference in 64 random runs of 20,000 cycles
slack                  setup +1.806 ns at ss (sym_tready to
                       ``u_sym_out.sym_tdata[11]``), hold +0.128 ns at ff;
                       shift +19.53 / +0.128 ns; output setup +3.30 ns
size                   66,870 cells, buffers and ties aside (at most
                       76,000); 67,804 synthesized, 17,316 registers
drc                    236 KLayout rules, 0 markers
lvs                    275,690 instances, 103,857 nets, 0 opens, 0 shorts,
                       0 port faults
antenna                0 nets break a rule
routing                0 of 103,552 signal nets open, 0 violations
ir                     0.57% on VDD (at u_gen_a), 0.58% on VSS (at
                       u_gen_b), at most 3%
power                  158.4 mW at tt on the workload run (SRAMs
                       estimated), 100% of 347,144 pins annotated
clocks                 port skew 0.139 ns at clk_core (at most 0.5); clock
                       pin slew 124 ps at tt (at most 150)
bench, coverage        17 of 17; lines 97.8% (1,714 of 1,753), branches
                       97.4% (751 of 771)
mutants                96.7% (29 of 30), control 95% (19 of 20);
                       survivors 26 and 109 (``doc/verification.rst``)
goals                  43,356 cycles a slot (at most 48,000); die
                       5,126,782 um2 (at most 5,126,782)
=====================  ===================================================

The release bars::

    SIGNOFF PASS jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

They honour no pending row, and every check passes there too, the RTL
comparison included; the record check passes on the figures that the first
run wrote to ``runs/signoff.csv`` (16 of 16 within their bands). The block
is signed off.

The project's checks
--------------------

::

    check_floorplan: passed
    PASS correlate_rc: worst layer met4, estimate -1.8% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 4.8% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns: place +0.348/0.42, cts +0.395/0.62, grt +0.157/0.35)
    correlate-bad: all three checks reject the bad case
    Verdict: EQUIVALENT (exit 0)
    17316 bits compared over 8 chains of up to 2165 flops, 0 wrong
    SCAN SHIFT PASS
    RESET X CHECK PASS
    PASS check_lef: 230 signal pins on their layers and places, 82 met5 straps as supply pins, li1, met1, met2, met3, met4 blocked over 2412.24 x 2125.32 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners
    handoff-check-bad: both checks reject the bad views

The scan shift, the four-state reset check and the hand-off checks each
rejected their bad case as well (2,113 wrong bits on the swapped chains; the
reset check rejects the copy without the sym_tvalid reset). The largest
difference of the Liberty read-back was -8.7 ps (sym_tvalid setup at ss).
The equivalence tool proves the ECO netlist equal to the RTL from reset,
with the scan controls low.

Against release-9
-----------------

Synthesis gives 67,804 cells against release-9's 67,115. The RTL changes
only in the packing of the valid flags, but synthesis redraws the gates by
about 2% on any change of the text, and it reads the new RC fit. Setup
slack is +1.806 ns (was +1.783), hold +0.128 ns (was +0.121), power
158.4 mW (was 159.3), wire length 3.91 m (was 3.94).

The layout picture (``doc/images/jd_final.png``) and the global-route
congestion map (``doc/images/jd_grt_congestion.png``) were drawn by ``make
image`` from this run's build. Global routing left 3,042 gcell edges over
the adjusted capacity (1,868 of them by one track, 4,695 tracks in all)
and none over the full capacity. The wide channel's mouths, release-9's
hottest spots, are clear (one edge); the rest lies on horizontal edges in
the band's south-west half, over the rotation array. Detailed routing was
started on it because every edge had free tracks at full capacity, and it
ended with 0 violations in 93 s.
