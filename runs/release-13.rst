Release-13, the run of record of release 1.3
============================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
35a68e1, with an empty build folder, started at 01:11 on 2026-12-24. The
RTL is the replay at two rotation cells (ROT_CELLS = 2, frozen at 17c8de4),
with the drop mend and the 48-bit pairing counts of 561bb83, on the outline
of 713 rows (die 2,412.24 x 1,973.00 um) with rx_clk and rx_rst_n at the
south mouth (acbfc20). The flow repairs slew and load at placement with the
global-route stage's margins (035073e), cuts clock wires at 500 um
(01251be), and reads the RC fit written on trial tb2's layout, with the
stage margins derived from trials ta to tg (78d4e6f; ``runs/closure.rst``,
"Two cells: RC fit and stage margins"). Its routed DEF is byte for byte
that of trial th, which ran the same flow files with four threads.

The first start of this run, release-12 at 78d4e6f, repeated trial tg and
failed sign-off's slew check on one rx_clk net, which the router had taken
1.79 mm round the band. Its record is in ``runs/closure.rst``.

=====================================  ===========  ==========================
part                                   time         result
=====================================  ===========  ==========================
layout, synthesis to the merged GDS    224 s        routed, DRC-clean GDS
sign-off (``--record``)                1,242 s      SIGNOFF PASS, 29 checks
the project's own checks               214 s        every check passes and
                                                    rejects its bad case
sign-off, ``--release``                1,277 s      SIGNOFF PASS, 30 checks
=====================================  ===========  ==========================

The whole ``make release`` took 2,957 s (49 minutes) on 15 cores, with ``make image``
beside it for two minutes.

Sign-off
--------

::

    SIGNOFF PASS jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=44679 synth_cells=56280 die_area_um2=4.7593e+06 core_area_um2=4.6211e+06
      cell_area_um2=9.3388e+05 wire_length_um=3.4942e+06 power_mw=145.16 period_ns=12.8 setup_slack_ns=1.2568
      hold_slack_ns=0.12504 timed_endpoints=76665 exceptions=14 excepted_endpoints=270 max_delays_ns=12.8

=====================  ===================================================
check                  item
=====================  ===================================================
rtl                    87 of 87 outputs, 14,265 clocks and resets and 590
                       macro inputs proved equal to the RTL; 13,952 of
                       14,270 registers' next states proved, the rest with
                       no difference in 64 random runs of 20,000 cycles
slack                  setup +1.257 ns at ss (sym_tready to
                       ``u_sym_out.sym_tdata[26]``), hold +0.125 ns at ff;
                       shift +18.57 / +0.125 ns; output setup +3.73 ns
electrical             19 of 19, every slew, load and fanout within its
                       limit at every corner in both modes
size                   55,442 cells, buffers and ties aside (at most
                       76,000); 56,280 synthesized, 14,265 registers
drc                    236 KLayout rules, 0 markers
lvs                    223,280 instances, 87,994 nets, 0 opens, 0 shorts,
                       0 port faults
antenna                0 nets break a rule
ir                     0.645% on VDD (11.6 mV at u_gen_a), 0.606% on VSS
                       (10.9 mV at u_gen_b), against 3%
power                  145.2 mW at tt on the workload run: SRAMs 64.4,
                       registers 43.5, clock tree 20.4, logic 16.9, leakage
                       0.18
coverage               lines 98.5% (2,086 of 2,117), branches 97.9% (946
                       of 966), by the design's own bench
mutants                26 of 30 caught (86.7%, bar 85), control 17 of 20
                       (85.0%, bar 70)
goals                  44,679 cycles a slot (at most 48,000); die
                       4,759,350 um2 (at most 5,126,782)
=====================  ===================================================

Four mutants survive over all modules and three in control logic.
Survivors 11, 26, 29, 104 and 108 lie in logic that the drop mend did not
touch (a handover timer bit of the vectoring cell, a clock-gate enable's
delay stage, a term of the response release, the drop request and a
diagnostic flag). Survivor 21 holds bit 3 of the writer's reset void count
at 0: case 1c-many of ``make pairing`` kills it, but that case is not among
the extra bench's runs, and sign-off's figure counts the design's own bench.
Survivor 98 counts each lost chip as a new run of losses, which no input
with the interface's chip spacing can tell apart (``runs/pairing.rst``).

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
    figure utilization_pct 48.4 (cells 0.7774 mm2 over 1.6060 mm2; core 2382.80 x 1939.36 um, die 2412.24 x 1973.00 um)
    pass  230 signal pins on their planned edges
    PASS correlate_rc: worst layer met1, estimate +1.8% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 8.7% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns: place +0.732/1.15, cts +0.721/1.30, grt +0.286/0.37)
    correlate-bad: all three checks reject the bad case
    SCAN SHIFT PASS
    14265 bits compared over 8 chains of up to 1784 flops, 0 wrong
    PASS check_lef: 230 signal pins on their layers and places, 74 met5 straps as supply pins, li1, met1, met2, met3, met4 blocked over 2412.24 x 1973.00 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

The equivalence of the ECO netlist with the RTL, the four-state reset check
and every bad case passed as well. The abstract has rx_clk and rx_rst_n on
the south edge with the other clocks and resets.

Layout
------

Global routing left 4,136 gcell edges over the adjusted capacity (7,465
tracks), none over the full capacity, in the band's south half. Detailed
routing ended with no violations, and the ECO stage's two rounds found no
slew, load or timing miss by the flow's extraction and added 139 antenna
diodes. The flow's own report after the ECO gives setup +1.08 ns and hold
+0.13 ns. The picture is ``doc/images/jd_final.png`` and the congestion map
``doc/images/jd_grt_congestion.png``, both drawn by ``make image`` from this
run's build.

Not checked
-----------

Pulse widths of the resets at their stated minimum, and chips closer than
6 rx_clk cycles, have no run. Power and IR take the SRAMs from their
typical view and 4 mW each.
