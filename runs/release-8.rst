Release-8, the first layout of the three-cell design
====================================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of commit
ee26d13, with an empty build folder, started at 18:36 on 2026-12-22. The RTL
is the one frozen at 7aebfc1 (ROT_CELLS = 3, the follow schedule), on the
outline of 769 rows (die 2,412.24 x 2,125.32 um). The layout took 9.5
minutes and ``make signoff``'s sign-off 60 minutes. The release bars were
stopped after the project's checks, since three checks had already failed.

=====================================  ===========  ==========================
part                                   time         result
=====================================  ===========  ==========================
layout, synthesis to the merged GDS    569 s        routed, DRC-clean GDS
sign-off                               3,580 s      SIGNOFF FAIL (ir, clocks,
                                                    electrical; rtl open)
the project's own checks               about 14     correlate_rc and
                                       minutes      stage_margins fail; every
                                                    other check passes and
                                                    rejects its bad case
sign-off, ``--release``                stopped      \-
=====================================  ===========  ==========================

Sign-off
--------

::

    SIGNOFF FAIL jd (not signed off): 25 passed; failed: ir, clocks, electrical; open: rtl
    figures: bench_slot_cycles=43356 synth_cells=67959 die_area_um2=5.1268e+06 core_area_um2=4.9841e+06
      cell_area_um2=1.1152e+06 wire_length_um=3.9833e+06 power_mw=159.96 period_ns=12.8 setup_slack_ns=1.3904
      hold_slack_ns=0.12738 timed_endpoints=91134 exceptions=14 excepted_endpoints=210 max_delays_ns=12.8

Slack, routing, DRC, LVS, antennas, power, equivalence with synthesis,
structure, crossings, the bench, coverage and mutants pass. Against
release-7 (four cells, 835 rows) the die is 7.8% smaller, the cell area
18% smaller (1.115 against 1.366 mm2), wire length 16% shorter and power at
tt 12.6% lower (160.0 against 183.0 mW), with setup slack +1.39 ns (was
+1.63) and hold +0.13 ns (was +0.12).

The failures::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst antload30/A 0.5741 ns (at most 0.5),
              clkbuf_leaf_9__000651_/A 0.5741 ns (at most 0.5)
    FAIL  clocks       21 of 22 items passed
            fail port_skew/func/ss_100C_1v60/clk_core: 0.57442 ns (at most 0.5),
              u_sym_out.sym_tdata[31]$_DFFE_PN0P_/CLK at 5.113, mean 4.538; 89 of 139 port registers over
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['met5', 1.0, 2220.32] lies on no wire of VDD

Both the slew and the port skew sit behind the long-wire repair of the
clock tree stage. It ran after the clock cells were barred again, so it
buffered the long clock wires with data buffers. Read with sign-off's
extraction at ss, the branch to the sym_out registers at the east edge
carries two of them (``wire68215`` buf_8 and ``wire68218`` buf_8), each
driving about 0.17 pF at 0.42 to 0.46 ns of slew, and the registers arrive
at 5.36 ns against 4.44 ns for the resp_in registers at the west edge (late
derate in). The IR feed points were those of the old outline's met5 straps.

The RTL comparison is open on its tool row with the same kind of points as
on release-7, now for three cells::

    unmatched registers   138   rot[0..2].u_cell.pivot (54), u_vec.deliver[k].staged_pivot (54)
                                and staged_second (30)
    differs registers   6,156   2,037 or 2,038 in each rotation cell, 43 in the vectoring cell
    undecided registers   911
    only in the final netlist: u_array.u_vec.stage_valid[11]

The project's checks
--------------------

The floorplan rules (47.5% starting utilization), the scan shift through all
eight chains of the ECO netlist, the four-state reset check, the equivalence
of the ECO netlist with the RTL and the hand-off views with their read-back
pass, and each rejects its bad case. Two fail::

    FAIL correlate_rc: worst layer met4, estimate +24.4% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 2.1% over 1000 endpoints (limit 10%), 0 beyond
    FAIL stage_margins: place over its margin at 126 endpoints; cts over its margin at 122 endpoints
      (largest excess/margin in ns: place +1.094/0.65, cts +0.757/0.62, grt +0.285/0.35)

The layer RC fit dated from release-1's four-cell layout, whose band was
897 um tall against 718 um now: the estimate read met2 13.6% low and met4
24.4% high. The placement and clock tree stages foresaw up to 1.09 and 0.76
ns more slack than routing gave, the largest on sym_tvalid, behind the late
east clock branch, and on the rotation cells' row writes.

Changes for the next run
------------------------

* ``flow/cts.tcl``: the long-wire repair runs while the clock cells are
  still allowed (commit 9f0e361).
* ``flow/kit/layer_rc_fit.tcl``: the fit that ``make correlate`` wrote from
  this run's routed database (commit 9f0e361).
* ``signoff/jd.toml``: the IR feed points from the new ``2_pdn.def``, by
  ``scripts/supply_sources.py`` (commit 9f0e361).
* RTL (commit 8c140ef): the pivot register is the rotation cell's output
  port itself, the array carries the pivots as an unpacked array, and the
  vectoring cell uses ``stage_valid[11]`` without the alias
  ``result_valid``. This is the attempt on the RTL comparison (see
  ``runs/closure.rst``); it changes no function, and the twelve bench runs
  pass.
