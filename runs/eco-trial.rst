ECO trial on the earlier routed database
========================================

The routed run before this one met setup and hold at every corner, but the
sign-off electrical check failed on 18 pins at the slow corner, in both modes:

.. code-block:: text

   slew/func/ss_100C_1v60  18 pins over; worst rebuffer31523/A 0.5961 ns (at most 0.5)
   rebuffer31776/Y   0.500000  0.596036  -0.096037 (VIOLATED)
   rebuffer31963/Y   0.500000  0.552808  -0.052808 (VIOLATED)
   rebuffer30366/Y   0.500000  0.518195  -0.018195 (VIOLATED)

All 18 pins lie on three nets, each driven by an inv_1 of the scan_en buffer
tree (one of them also reaches two SCE pins directly). Both modes hold
scan_en and scan_mode by case analysis, so the layout's timer propagated a
constant there and gave those nets no slew at all (0.00 ns on
rebuffer31776/Y). Design repair at placement and global route therefore
never looked at them, while sign-off times every net. With the case analysis
taken off, the same database showed 22 pins over the limit, the 18 above at
0.54 to 0.62 ns and four more at 0.51 ns, so the layout's view is slightly
the stricter of the two.

The fix is in two places. Design repair in the placement and global route
stages now runs with scan_en and scan_mode free, and the new ECO stage
(``flow/eco.tcl``) counts slew, capacitance and fanout the same way on the
extracted routed database and repairs what is left. We ran the ECO stage on
the earlier final database to try it. Round 1 inserted 13 buffers and
rerouted 26 nets, and round 2 found nothing left:

.. code-block:: text

   eco round 1: slew 22 capacitance 0 fanout 0 setup 0.6387 hold 0.1415
   Inserted 13 buffers in 13 nets.
   eco round 1: 26 nets rerouted
   eco round 2: slew 0 capacitance 0 fanout 0 setup 0.6387 hold 0.1415

==========================  =================  =================
figure (layout extraction)  before the ECO     after the ECO
==========================  =================  =================
slew pins over 0.5 ns       22                 0
worst setup slack, ss       0.64 ns            0.64 ns
worst hold slack            0.14 ns            0.14 ns
router violations           0                  0
==========================  =================  =================

The trial database was not signed off again, since the full run that
followed rebuilt the whole flow with the fix in the stages. Its GDS was not
merged, and the figures above come from the layout's own extraction, not
from sign-off's.
