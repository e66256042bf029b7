Release-6, the run of record
============================

``make signoff SIGNOFF_FLAGS=--record JD_THREADS=4 SIGNOFF_JOBS=8`` in a
clean clone of commit 7d7b2cb, with an empty build folder, started at 22:30
and ended after 6,687 s (111 minutes): 18 minutes of layout from synthesis
to the merged GDS, 81 minutes of sign-off (4,889 s, most of it in the DRC
deck) and 12 minutes of the project's own checks. The RTL is the one frozen
at b8b3a42, with ROT_CELLS = 4. The layout came out identical to trial11's
(the same setup and hold figures at every ECO round).

Sign-off
--------

::

    SIGNOFF OPEN jd (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=33819 synth_cells=84533 die_area_um2=5.5598e+06 core_area_um2=5.4118e+06
      cell_area_um2=1.3655e+06 wire_length_um=4.765e+06 power_mw=182.99 period_ns=12.8 setup_slack_ns=1.6255
      hold_slack_ns=0.11875 timed_endpoints=1.1137e+05 exceptions=14 excepted_endpoints=210 max_delays_ns=12.8

The only open check is the RTL comparison, on its pending row (a fault of
the command, see ``signoff/pending``)::

    OPEN  rtl          5 of 6 items passed, 3091 s
            fail registers: 8389 of 21363 registers' next states differ from the RTL: ...

The lock check is N/A because the clone lies outside the project folder, so
``signoff lock`` was run in the project folder at the same limits file and
gave ``LOCK PASS``. The record check is N/A because ``--record`` wrote the
figures to ``runs/signoff.csv`` (committed from this run). frozen, rebuilt,
levels and faults have nothing to judge.

=======================  =============================================
check                    figure
=======================  =============================================
slack                    setup +1.63 ns (func, ss), hold +0.12 ns (ff);
                         shift setup +20.25 ns (ss), hold +0.12 ns (ff)
electrical               19 of 19 items, no slew over 0.5 ns
drc                      0 markers, 236 rules
lvs, antenna             pass
ir                       VDD 0.60% (10.8 mV), VSS 0.59% (10.6 mV)
power                    183.0 mW at tt, workload run (SRAMs estimated)
coverage                 98.1% lines, 97.0% branches
mutants                  90% over all modules, 85% in control logic
size                     83,292 cells, buffers and ties aside (at most
                         114,000)
goals                    33,819 cycles (at most 48,000); die
                         5,559,827 um2 (at most 5,559,828)
=======================  =============================================

Own checks
----------

Each passed, and each that has a bad case rejected it::

    check_floorplan: passed          (utilization 48.0%, cells 1.1505 mm2 over 2.3967 mm2)
    PASS correlate_rc: worst layer met1, estimate +1.8% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 5.9% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns:
         place +0.538/0.65, cts +0.281/0.62, grt +0.158/0.35)
    Verdict: EQUIVALENT (exit 0)     (ECO netlist against the RTL, scan_en = scan_mode = 0)
    21339 bits compared over 8 chains of up to 2668 flops, 0 wrong
    SCAN SHIFT PASS
    RESET X CHECK PASS
    PASS check_lef: 230 signal pins on their layers and places, 86 met5 straps as supply pins
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

Not run
-------

``signoff run signoff/jd.toml --release`` was not run after this run,
because it takes as long again as the sign-off above and would have ended
past the time the work had to land. Its verdict is not in doubt while the
two pending rows stand (the RTL comparison and the 48,000-cycle bound at two
rotation cells), since the release bars fail every open item, but it was
not run and is not recorded. No v1.0 tag was made for the same reason.
