Release-15, the run of record of release 1.4
============================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
26fce58, with an empty build folder, started at 04:49 on 2026-12-24. The
RTL is release 1.3's with the rx reset mend of commit 27376cd: an rx reset
only closes the rx port, the sample FIFO counts rx resets and marks the
next chip, and the burst writer drops or voids every slot ahead of a reset
(``runs/pairing.rst``, The rx reset race). The flow is release 1.3's with
rx_rst_n taken out of the shift-mode crossing entry (b8432e3) and the RC fit
that is the mean of nine layouts' fits (26fce58). Its routed and final DEF
are byte for byte those of trial tA, which ran the same flow files with
four threads.

The first start of the mended RTL, release-14 at 3ccfe02, failed sign-off's
crossing check on the shift-mode entry and the project's layer correlation
at met1 +11.0%. Its record is in ``runs/closure.rst`` (Release-14: the
shift-mode crossing entry and the RC fit).

=====================================  ===========  ==========================
part                                   time         result
=====================================  ===========  ==========================
layout, synthesis to the merged GDS    255 s        routed, DRC-clean GDS
sign-off (``--record``)                1,497 s      SIGNOFF PASS, 29 checks
the project's own checks               222 s        every check passes and
                                                    rejects its bad case
sign-off, ``--release``                1,441 s      SIGNOFF PASS, 30 checks
=====================================  ===========  ==========================

The whole ``make release`` took 3,415 s (57 minutes) on 15 cores, with ``make image``
beside it for a minute.

Sign-off
--------

::

    SIGNOFF PASS jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=44679 synth_cells=56647 die_area_um2=4.7593e+06 core_area_um2=4.6211e+06
      cell_area_um2=9.4132e+05 wire_length_um=3.5259e+06 power_mw=145.59 period_ns=12.8 setup_slack_ns=1.5059
      hold_slack_ns=0.050195 timed_endpoints=76857 exceptions=14 excepted_endpoints=282 max_delays_ns=12.8

=====================  ===================================================
check                  item
=====================  ===================================================
rtl                    87 of 87 outputs, 14,297 clocks and resets and 590
                       macro inputs proved equal to the RTL; 10,520 of
                       14,302 registers' next states proved, the rest with
                       no difference in 64 random runs of 20,000 cycles
crossings              7 of 7; the FIFO's rx reset count is a listed
                       synchronizer crossing, and the shift-mode reset
                       entry holds core_rst_n and ctl_rst_n
slack                  setup +1.506 ns at ss (``u_array.rot[1].u_cell``,
                       second_carry to stage_p_re), hold +0.097 ns at ff
                       (sym_tready to ``u_sym_out.sym_tvalid``); shift
                       +16.98 / +0.050 ns (core_rst_n into its
                       synchronizer); output setup +3.60 ns
electrical             19 of 19, every slew, load and fanout within its
                       limit at every corner in both modes
size                   55,841 cells, buffers and ties aside (at most
                       76,000); 56,647 synthesized, 14,297 registers
drc                    236 KLayout rules, 0 markers
lvs                    221,537 instances, 87,712 nets, 0 opens, 0 shorts,
                       0 port faults
antenna                0 nets break a rule
ir                     0.637% on VDD (11.5 mV at u_gen_a), 0.609% on VSS
                       (11.0 mV at u_gen_b), against 3%
power                  145.6 mW at tt on the workload run: SRAMs 64.4,
                       registers 43.6, clock tree 20.0, logic 17.7, leakage
                       0.18
coverage               lines 98.5% (2,092 of 2,123), branches 97.9% (944
                       of 964), 98.5% and 97.9% by the design's own bench
mutants                27 of 30 caught (90.0%, bar 85), control 18 of 20
                       (90.0%, bar 70)
goals                  44,679 cycles a slot (at most 48,000); die
                       4,759,350 um2 (at most 5,126,782)
=====================  ===================================================

The mutants are drawn afresh from the RTL, so they differ from release-13's.
Survivors 11, 25 and 28 lie in logic that the mend did not touch (a
handover timer bit of the vectoring cell, a clock-gate enable's delay
stage, a term of the response release), 105 inverts a term of the drop
request, and 98 counts each lost chip as a new run of losses, which no input
with the interface's chip spacing can tell apart (``runs/pairing.rst``).
The three 1d runs of the pairing bench passed among the extra bench's runs.

The worst setup path moved from sym_tready (+1.257 ns on release-13, now
+1.82 ns) into a rotation cell. The worst hold, +0.050 ns, is shift mode's
core_rst_n into ``u_rst_core.stage1_n`` at ff, where the tester holds the
reset steady. In the func mode it is +0.097 ns, on sym_tready.

Release bars
------------

::

    SIGNOFF PASS jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against the figures that the first run wrote to
``runs/signoff.csv``, and no pending row was needed.

Project checks
--------------

::

    check_floorplan: passed
    figure utilization_pct 48.5 (cells 0.7794 mm2 over 1.6060 mm2; core 2382.80 x 1939.36 um, die 2412.24 x 1973.00 um)
    pass  230 signal pins on their planned edges
    PASS correlate_rc: worst layer met1, estimate +4.1% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 3.3% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns: place +0.426/1.15, cts +0.395/1.30, grt +0.130/0.37)
    correlate-bad: all three checks reject the bad case
    SCAN SHIFT PASS
    14297 bits compared over 8 chains of up to 1788 flops, 0 wrong
    PASS check_lef: 230 signal pins on their layers and places, 74 met5 straps as supply pins, li1, met1, met2, met3, met4 blocked over 2412.24 x 1973.00 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

The equivalence of the ECO netlist with the RTL, the four-state reset check
and every bad case passed as well. The 75 port slacks of the hand-off views
were within 12.5 ps of sign-off's.

Layout
------

Global routing left 4,546 gcell edges over the adjusted capacity (7,521
tracks), none over the full capacity, now across the middle of the band
rather than its south half. Detailed routing ended with no violations, and
the ECO stage's two rounds found no slew, load or timing miss by the flow's
extraction and added 245 antenna diodes on 131 nets. The flow's own report
after the ECO gives setup +1.33 ns and hold +0.10 ns. The picture is
``doc/images/jd_final.png`` and the congestion map
``doc/images/jd_grt_congestion.png``, both drawn by ``make image`` from this
run's build.

Not checked
-----------

Pulse widths of the resets at their stated minimum, and chips closer than
6 rx_clk cycles, have no run. Power and IR take the SRAMs from their
typical view and 4 mW each.
