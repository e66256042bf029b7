Run release-2: the fixes of release-1
=====================================

``make signoff`` was run on commit 0fb585c in a second checkout of the
repository, outside the project folder. The lock check therefore had no
locked files beside it and reported N/A, so this run counts as a trial of
the fixes, and release-3 is the run of record.

The layout took 14 minutes. With the cell LEF whose diode has no gate area,
global route and the ECO added diodes where sign-off later found none
missing:

============  ========  ========  ==========  ===========================
stage         setup     hold      DRC         note
============  ========  ========  ==========  ===========================
placement     +1.44     -0.18     n/a
CTS           +1.08     +0.15     n/a
global route  +1.03     +0.15     n/a         1,794 edges over the adjusted
                                              capacity, none over the tracks
route         +0.98     +0.14     0
ECO           +0.98     +0.14     0           105 nets given diodes
============  ========  ========  ==========  ===========================

The antenna, crossings and LVS checks, which failed on release-1, pass, and
so did every other check that finished (lock reported N/A, as said). The
run was stopped while the DRC deck was in its met1 rules, after 50 minutes,
because release-3 had started and the two runs together used 41 of the
machine's 47 GB. The RTL comparison still fails:

.. code-block:: text

   FAIL  rtl   registers: 8389 of 21546 registers' next states differ from the
               RTL: u_array.rot[0].u_cell.first_pending, ...

The comparison reads the RTL with every kit cell as a black box
(``rtl/read_slang-optimised/cells.v`` in its folder) and, as the help says, a
signal that nobody drives as 0. The mux2 cell that each reset synchronizer
now instantiates is such a cell, so the RTL side holds every domain in reset.
A ``[sim] models`` entry with the cell's function was tried on this run's
database and did not reach the check (the cell stayed a black box). Synthesis
was also tried without the instantiated cell, with ``-no_late_forms`` and
with a222oi barred: each time the FIFO's core-side bypass came out with the
consensus term (pin AND stage 2) that the crossing check rejects. The RTL
therefore keeps the cell, the RTL comparison stays open as a fault of the
command, and the equivalence tool stands in: it proved this run's ECO
netlist equal to the RTL in 74 s (``make equiv
EQ_DB=build/jd/pnr/8_eco.odb``).

The correlation checks on release-1's database had found met4 wire
capacitance 11.0% over extraction (limit 5%), and the stage margins
exceeded at 514, 55 and 34 endpoints. The RC table was refit and the margins
set from that comparison before release-3.
