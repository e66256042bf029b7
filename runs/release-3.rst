Run release-3: the first run of record, with one DRC rule left
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on commit da89661. The RC
table had been refit, so every stage ran again. The
layout took 16 minutes at four threads, the sign-off command 84 minutes at
eight jobs (most of it in the DRC deck), and the project's checks after it about
ten.

============  ========  ========  ==========  ===========================
stage         setup     hold      DRC         note
============  ========  ========  ==========  ===========================
synthesis     +0.12     n/a       n/a         82,033 cells (10 SRAMs)
placement     +1.62     -0.10     n/a         hold is repaired after CTS
CTS           +1.49     +0.15     n/a
global route  +1.45     +0.15     n/a         1,706 edges over the adjusted
                                              capacity, none over the tracks
route         +1.41     +0.13     0
ECO           +1.41     +0.13     0           137 nets given diodes
sign-off      +1.50     +0.12     31 npc.2    worst of both modes and all
                                              corners
============  ========  ========  ==========  ===========================

.. code-block:: text

   FAIL  drc    3 of 4 items passed, 4979 s
          fail rule/npc.2: 31 of 'npc.2 : min. npc spacing, should be manually
          merged if less than : 0.27um' at (1459.04, 123.66) in jd, ...
   figures: bench_slot_cycles=39180 synth_cells=82023 ... power_mw=173.21
            setup_slack_ns=1.5027 hold_slack_ns=0.11595
   SIGNOFF FAIL jd (not signed off): 27 passed; failed: drc; open: rtl

Every other check passed, with the RTL comparison open as listed. The
project's checks passed as well: the floorplan rules (starting utilization
47.7%), correlate_rc (worst layer met4, -2.1% against the maximum-rules
extraction, limit 5%), correlate_paths (worst delay error 4.3% on the 1,000
worst endpoints, limit 10%) and the stage margins (largest excess 1.28, 0.66
and 0.23 ns against 1.75, 1.60 and 0.30), each of which also failed on its bad
case.

All 31 npc.2 markers lie where an and2_0 abuts another cell: 23 beside a
buf_1, the rest beside o21ai_0, o21ai_1, a21boi_1 and a32oi_1. The and2_0's
nitride poly cut spans 0.745 to 1.900 um of the row, where most cells'
starts at 0.975 um, and the step between the two at the shared edge is
narrower than the rule's 0.27 um. and2_1 has the same outline and the usual
cut, so the ECO stage now swaps every and2_0 (455 of them) for an and2_1.
On this database that round rerouted 1,323 nets with no router violation and
left setup and hold at +1.41 and +0.13 ns. The router's own check knows no
npc layer, which is why no stage saw it. The kit's DRC deck, run with its
front-end rules alone on the GDS after that ECO, found no npc.2 marker.
