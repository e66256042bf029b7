Run release-1: first full sign-off of the ECO database
======================================================

``make signoff`` was run on commit cd4fc5a (the layout was built at dffef33,
whose flow and RTL are the same), from an empty build folder. The layout took
12 minutes at four threads, and the sign-off command about an hour at eight
jobs. During the run the reset synchronizer's RTL was changed in the working
tree, so the checks that read the RTL after about 20 minutes (macros, rtl)
read a newer RTL than the netlist's. Their two failures below are marked, and
the run counts only as a finding of what to fix.

Layout figures (the router's own reports, ss corner):

============  ========  ========  ==========  ===========================
stage         setup     hold      DRC         note
============  ========  ========  ==========  ===========================
placement     +1.80     -0.18     n/a         hold is repaired after CTS
CTS           +1.30     +0.15     n/a         clk_core skew 654 ps by the timer
global route  +0.76     +0.15     n/a         2,646 edges over the adjusted
                                              capacity, none over the tracks
route         +1.04     +0.12     0
ECO           +1.04     +0.12     0           110 nets given diodes
============  ========  ========  ==========  ===========================

Sign-off found four real faults:

.. code-block:: text

   FAIL  antenna   3 nets break an antenna rule: net11099 on met4 at
                   u_burst1.u_macro/din0[4] (ratio 3585.20, at most 3486.68), ...
   FAIL  crossings reset/core_rst_n: rx_rst_n to u_burst_writer.cur_field: stage 1
                   of 2 (u_burst_writer.cur_field) must feed one flip-flop ...
   FAIL  lvs       gds/macros: 1 macros differ from their own GDS files:
                   sky130_sram_2kbyte_1rw1r_32x512_8
   FAIL  rtl       registers: 8389 of 21546 registers' next states differ
                   from the RTL (RTL read after the change, see above)

The antenna miss comes from the kit's cell LEF, which gives the antenna
diode 0.43 um2 of gate area. The router counted every diode as gate, so its
check passed side-area ratios that sign-off, which reads the diode as
diffusion only, found up to 4% over the limit. The flow now reads a run-time
copy of the cell LEF without that gate area.

The crossing miss: synthesis built the scan bypass of the FIFO's core-side
reset synchronizer as a hazard-free a222oi, whose third term joins the raw
reset pin with the synchronizer's output. The pin then reaches 94 clk_core
flops structurally even with scan_mode held low. The RTL now instantiates
the bypass as the kit's mux2 cell, which synthesis keeps.

The LVS miss: the SRAM's LEF names no FOREIGN cell, so the GDS merge drew
the macro from its LEF abstract. The merge now takes every macro from the
GDS and stops if the SRAM cell has no subcells.

Every other check that ran passed: lock, design, size, structure, bench,
coverage, mutants (four survivors), equiv, grid, placement, parasitics,
electrical, slack, corners, power, ir, routing, clocks, constrained, sdc,
exceptions and gatesim. The DRC deck was still running on the GDS with the
SRAM abstracts when the next run was started, and its result is not used.
