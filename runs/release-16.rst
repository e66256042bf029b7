Release-16: sign-off with pairing case 1e in the extra bench
============================================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
ac9e7d3, with an empty build folder, started at 01:55 on 2026-12-25. The
RTL, constraints and flow files are those of release-15 (commit 26fce58).
Commit ac9e7d3 adds pairing case 1e, in which first chips are lost at the
full sample FIFO, to ``make pairing`` and to sign-off's extra bench
(``runs/pairing.rst``, Lost first chips), so sign-off's coverage and mutant
checks run it.

=====================================  ==========================================
part                                   result
=====================================  ==========================================
sign-off (``--record``)                SIGNOFF PASS, 29 checks
the project's own checks               every check passes and rejects its bad
                                       case
sign-off, ``--release``                SIGNOFF PASS, 30 checks; the record
                                       check passed 16 of 16 items
=====================================  ==========================================

The whole ``make release`` took 7,923 s (132 minutes) on 15 cores with
nothing else running. The machine ran about twice as slowly as for
release-15 (3,415 s): the DRC deck alone took 3,694 s in the first
sign-off.

Sign-off
--------

::

    SIGNOFF PASS jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_slot_cycles=44679 synth_cells=56647 die_area_um2=4.7593e+06 core_area_um2=4.6211e+06
      cell_area_um2=9.4132e+05 wire_length_um=3.5259e+06 power_mw=145.59 period_ns=12.8 setup_slack_ns=1.5059
      hold_slack_ns=0.050195 timed_endpoints=76857 exceptions=14 excepted_endpoints=282 max_delays_ns=12.8

Every figure is release-15's, and ``runs/signoff.csv``, which the first
sign-off wrote again, did not change. Coverage is 98.5% of lines and 97.9%
of branches by the design's own bench, and the mutants 90.0% and 90.0%
(control), with the same survivors as release-15: 11, 25, 28, 98 and 105.
Case 1e passed in the coverage and mutant checks' runs of the extra bench.

Release bars
------------

::

    SIGNOFF PASS jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

::

    check_floorplan: passed
    figure utilization_pct 48.5 (cells 0.7794 mm2 over 1.6060 mm2; core 2382.80 x 1939.36 um, die 2412.24 x 1973.00 um)
    PASS correlate_rc: worst layer met1, estimate +4.1% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 3.3% over 1000 endpoints (limit 10%), 0 beyond
    PASS stage_margins: every stage within its margin (largest excess/margin in ns: place +0.426/1.15, cts +0.395/1.30, grt +0.130/0.37)
    correlate-bad: all three checks reject the bad case
    SCAN SHIFT PASS
    PASS check_lef: 230 signal pins on their layers and places, 74 met5 straps as supply pins, li1, met1, met2, met3, met4 blocked over 2412.24 x 1973.00 um, nothing else blocked
    PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

The layout was not compared byte for byte with release-15's, whose build
no longer exists; the picture in ``doc/images`` is release-15's.
