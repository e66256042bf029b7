Hand-off views of release-4 and their read-back
===============================================

The hand-off views were built from the databases of run release-4 (``make
signoff`` at commit e837c19) and read back. The run folder held copies
of release-4's layout, kit and synthesis folders and of its sign-off output.
At commit f3684c7, ``make handoff`` found every layout stage unchanged and
wrote the views in 139 s, ``make handoff-check`` passed in about 11 s, and
``make handoff-check-bad`` saw both checks fail on their bad case. All
figures below are from release-4 until the release run renews them.

Cause and fix
-------------

The first views were written from the flow's own extraction
(``8_eco_max.spef`` and its siblings). Read back in the test top, their port
slacks missed sign-off's by up to 0.21 ns at the slow corner. Inputs came out
pessimistic in setup and optimistic in hold, and outputs the other way
round, which is the pattern of a clock tree that is too fast inside the
view. The flow's extraction indeed reads less capacitance than sign-off's on
the clock nets:

.. code-block:: text

   net                  flow, max RC   sign-off, ss
   clknet_0_clk_core    0.1803 pF      0.1979 pF
   clk_core             0.0359 pF      0.0423 pF

With about 4.4 ns of clk_core tree at ss, 10% less capacitance moves the
capture latency by about 0.1 ns. The views are therefore now written from
sign-off's own extraction of each corner, and that SPEF is the one handed
off. ``make handoff`` stops when the sign-off run has not left it.

Two more points came up on the way. The views' setup and hold arcs already
hold the block's 5% derate, but their clock-to-output arcs do not. Without a
derate in the test top the output slacks were 0.27 to 0.33 ns optimistic at
ss, and with the block's own 5% on the cell they agree within 10 ps, so the
top must derate the block as it derates its own cells. Also, sign-off counts a port
budget from the late arrival at its reference register for a max delay and
from the early arrival for a min delay, for inputs and outputs alike. The
test top adds those arrivals to its delays, with the mean arrival from
sign-off's own timing run scaled by the 5% derate.

The abstract writer also blocked met5 and both wells over the whole block.
The abstract now blocks li1 to met4 only, so that met5 outside our straps
stays with the chip.

==========================================  =================  =================
largest difference from sign-off            flow extraction    sign-off's
==========================================  =================  =================
input setup slack, ss                       -0.213 ns          +0.004 ns
input hold slack, ss                        +0.157 ns          -0.004 ns
output setup slack, ss                      +0.078 ns          -0.009 ns
output hold slack, ss                       -0.070 ns          +0.004 ns
input setup slack, ff                       -0.081 ns          +0.001 ns
input hold slack, ff                        +0.079 ns          -0.001 ns
clk_core pin capacitance, ss                -6.4 fF            0.0 fF
figures over 0.02 ns or 0.5 fF, ss and ff   37 of 70           0 of 70
==========================================  =================  =================

Comparison
----------

Each Liberty view is timed as the only cell of a test top in the func mode,
with the block's clocks, uncertainties, drivers, loads, derates and
budgets. The table gives each port's worst slack in the view and in
sign-off's own timing run, in ns. A figure passes within 0.02 ns. Pin
capacitance is compared with the block read with the hand-off SPEF, within
0.5 fF. For the seven inputs and three clock pins below it agreed exactly at
every corner (clk_core 51.16, 48.87 and 46.29 fF at ss, tt and ff).

==============  ======  =================  =================  =================
port            slack   ss view, sign-off  tt view, sign-off  ff view, sign-off
==============  ======  =================  =================  =================
sym_tready      setup   1.506, 1.503       3.362, 3.361       4.133, 4.132
sym_tready      hold    0.734, 0.738       0.331, 0.333       0.198, 0.199
resp_tvalid     setup   2.433, 2.429       5.122, 5.121       6.178, 6.177
resp_tvalid     hold    1.289, (1.619)     0.654, (0.771)     0.384, (0.444)
resp_tdata[0]   setup   5.680, 5.676       6.754, 6.752       7.181, 7.181
resp_tdata[0]   hold    0.673, 0.677       0.311, 0.313       0.176, 0.177
axil_awvalid    setup   12.427, 12.426     13.520, 13.520     13.953, 13.953
axil_awvalid    hold    0.636, 0.637       0.262, 0.262       0.136, 0.136
axil_wdata[0]   setup   12.238, 12.237     13.395, 13.395     13.858, 13.858
axil_wdata[0]   hold    1.005, 1.006       0.490, 0.490       0.286, 0.286
rx_valid        setup   34.622, 34.621     35.819, 35.819     36.306, 36.306
rx_valid        hold    1.112, 1.111       0.556, 0.556       0.317, 0.317
rx_i[0]         setup   35.021, 35.020     36.030, 36.030     36.442, 36.442
rx_i[0]         hold    0.762, 0.763       0.389, 0.389       0.229, 0.229
resp_tready     setup   5.719, 5.725       6.759, 6.762       7.176, 7.178
resp_tready     hold    1.885, 1.881       0.990, 0.989       0.621, 0.621
sym_tvalid      setup   4.102, 4.112       4.761, 4.764       4.998, 4.999
sym_tvalid      hold    1.096, 1.093       0.538, 0.536       0.325, 0.324
sym_tdata[0]    setup   4.033, 4.042       4.728, 4.731       4.975, 4.977
sym_tdata[0]    hold    1.147, 1.144       0.572, 0.571       0.348, 0.348
axil_rdata[0]   setup   13.351, 13.354     13.996, 13.997     14.226, 14.227
axil_rdata[0]   hold    1.047, 1.048       0.515, 0.516       0.314, 0.315
axil_bvalid     setup   13.411, 13.416     14.033, 14.035     14.247, 14.248
axil_bvalid     hold    0.995, 0.998       0.489, 0.490       0.294, 0.294
irq             setup   13.313, 13.315     13.984, 13.985     14.221, 14.222
irq             hold    1.038, 1.039       0.508, 0.509       0.308, 0.309
==============  ======  =================  =================  =================

The check compared 105 figures (75 slacks and 30 capacitances) and passed.
Its largest slack difference was 9.4 ps (sym_tvalid setup at ss). It failed,
as it must, on the bad case: with the setup arc of sym_tready 0.2 ns longer
in the ss view, that slack read 1.307 against 1.503 ns.

.. code-block:: text

   ss_100C_1v60  sym_tready     setup_slack_ns      1.3065     1.5033 sign-off     -0.1967  OVER
   FAIL handoff_check: 1 figures over 0.02 ns or 0.5 fF, or missing, of 35

The abstract check passed on 230 signal pins and 86 met5 straps, and failed
on the bad abstract for the moved sym_tvalid pin and the met5 blockage.
The hand-off GDS and SPEF are the files that sign-off read (same SHA-256).

Not compared
------------

* resp_tvalid hold, in brackets above. Sign-off's table keeps only the
  worst path of each endpoint, and resp_tvalid's worst hold path ends at
  u_resp_in.m_csb, whose own worst hold path starts at a register (1.260 ns
  at ss). The view's 1.289 ns matches that path as the block's own timing
  gives it (1.294 ns).
* The other 214 ports. The figures above cover every interface and clock.
* The reset and scan pins, whose paths are exceptions (maximum delays and
  false hold paths). The writer leaves exceptions with ``-to`` or
  ``-through`` out of the views, and warns that they may be too tight.
* The clock pins' insertion delay, pulse width and minimum period. At ss
  the clk_core view gives 3.95 to 4.44 ns from the pin, around sign-off's
  mean arrival of 4.42 ns at the registers.
* The shift mode, which has no view, and the SRAM paths, whose figures are
  estimates (typical view only).
* The hand-off netlist against the RTL. It is written from the same
  database that the equivalence tool proved for release-4, less fill, tap
  and decap cells, and was not proved again.

Release-6
---------

``make signoff`` now writes the views and reads them back itself, so
run release-6 (commit 7d7b2cb, see the release record) renewed them. Its
read-back compared 105 figures at the three corners, all within 0.02 ns and
0.5 fF; the largest slack difference was -0.011 ns (sym_tdata[0] setup at
ss). The abstract check found the 230 signal pins on their layers and places
and the 86 met5 straps as supply pins. Both checks failed on their bad case
as before. Some lines of the comparison:

.. code-block:: text

   corner        port           figure                view  reference from            diff  verdict
   ss_100C_1v60  sym_tready     setup_slack_ns      1.6292     1.6255 sign-off     +0.0037  ok
   ss_100C_1v60  sym_tready     hold_slack_ns       0.5962     0.6007 sign-off     -0.0046  ok
   ss_100C_1v60  sym_tvalid     setup_slack_ns      3.8873     3.8982 sign-off     -0.0108  ok
   ss_100C_1v60  sym_tvalid     hold_slack_ns       1.2121     1.2079 sign-off     +0.0042  ok
   ss_100C_1v60  sym_tdata[0]   setup_slack_ns      3.8773     3.8885 sign-off     -0.0112  ok
   PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners

Release-7
---------

Run release-7 (commit f8b2b03, ``make release``, see its record) renewed the
views from a layout with every sign-off figure equal to release-6's. ``flow/handoff.tcl`` writes
each corner's Liberty in a session of its own, with only that corner loaded
and no driving cell on the clock ports, so the fast view carries the fast
corner's clock-to-output. The read-back compared 105 figures at the three
corners (75 slacks, 30 pin capacitances), all within 0.02 ns and 0.5 fF;
the largest slack difference was -0.011 ns (sym_tdata[0] setup at ss), and
the ff hold slacks agreed with sign-off's fast-corner run within 2 ps. Three
hold figures were not compared, since sign-off's worst path into those
ports' endpoints starts at another port. The abstract check found the 230
signal pins on their layers and places and the 86 met5 straps as supply
pins; both checks failed on their bad case. Some lines of the comparison:

.. code-block:: text

   corner        port           figure                view  reference from            diff  verdict
   ss_100C_1v60  sym_tready     setup_slack_ns      1.6292     1.6255 sign-off     +0.0037  ok
   ss_100C_1v60  sym_tdata[0]   setup_slack_ns      3.8773     3.8885 sign-off     -0.0112  ok
   ff_n40C_1v95  sym_tready     hold_slack_ns       0.1519     0.1533 sign-off     -0.0014  ok
   ff_n40C_1v95  resp_tdata[0]  hold_slack_ns       0.1935     0.1949 sign-off     -0.0014  ok
   ff_n40C_1v95  axil_awvalid   hold_slack_ns       0.1372     0.1374 sign-off     -0.0002  ok
   PASS handoff_check: 105 figures within 0.02 ns and 0.5 fF at 3 corners
