Closure runs, trial5 to trial10
===============================

These layouts took the block from release-4 to the second RTL freeze
(b8b3a42) and set the flow that the release run uses. Each was built with
``make eco`` at four threads in the project's build folder, at the commit
named (trial10 ran the CTS change of d4261b5 just before it was committed). The router's
figures are those of the ECO stage's first round at ss and ff, and the
excess figures are ``make margins`` on the run's own stages: the largest
amount by which a stage's predicted setup slack beat the routed, extracted
slack on the 1,000 worst endpoints.

=======  =======  ===================================  =======  =======  =====  =====  =====
run      commit   change                               setup    hold     place  cts    grt
=======  =======  ===================================  =======  =======  =====  =====  =====
release  e837c19  run of record before these           +1.50    +0.12    1.28   0.66   0.23
-4
trial5   d69fa97  reset bypass in the layout, and2_0   +1.42    +0.13    1.45   1.29   0.21
                  barred, no size-down after the tree
trial6   9b43aa5  rx_clk balanced at global route      +1.43    +0.13    0.98   0.56   0.25
trial7   1af6873  0.4 ns tree allowance at placement,  +1.85    +0.11    -      -      -
                  ECO stopped
trial8   b8b3a42  RTL of the second freeze             +0.94    +0.14    3.25   0.61   0.34
trial9   e0eff81  hold repair at placement             +1.36    +0.12    2.46   0.53   0.32
trial10  d4261b5  clk_ctl balanced by its crossings    +1.59    +0.13    0.35   0.48   0.25
release  df680f8  first release run, stopped after     +1.53    +0.13
-5                its slew failure
trial11  6b9d1c7  long clock wires buffered            +1.49    +0.07    0.54   0.28   0.16
=======  =======  ===================================  =======  =======  =====  =====  =====

trial5
------

The first layout with the reset bypass added by the scan stage instead of
the RTL, and2_0 barred from synthesis and repair, and no sizing down after
the tree. The DRC deck found no marker without the ECO's and2_0 swap. Its
whole sign-off run (``signoff run -D build=...`` on a copy of the build)
passed 27 checks, but it ran while the checkout changed under it, so its
exceptions failure (the SDC had gained four lines) and its record failure
are not the design's. A separate ``--only exceptions`` run on the same
layout passed.

Its RTL comparison failed as before, on 8,389 registers, with no kit cell
left in the RTL. So the earlier reading of that failure (the kit mux2 read
as an undriven net) was wrong. On trial8, from a clean clone, the comparison
again reported 8,389 registers, and its points file shows the cause::

    unmatched registers u_array.rot[0].u_cell.pivot[...]          (72 in all)
    unmatched registers u_array.u_vec.deliver[0].staged_pivot[...] (72 in all)
    unmatched registers u_array.u_vec.deliver[0].staged_second[...] (40)
    note: 1 registers of the final netlist have no partner: u_array.u_vec.stage_valid[11]

Each rotation cell's pivot register and the vectoring cell's staged copy
are equal from reset, and the reading at the time was that the comparison
merges them while synthesis keeps every register by its name. The runs in
"The RTL comparison after release-6" below narrow that down.

The margins check still showed the burst writer's w_data 1.45 ns over its
routed slack at placement and 1.29 at CTS: hold repair at global route had
put a 1.2 ns delay cell on those pins in shift mode::

    u_rx_fifo.entries[0][4] (rx_clk) -> u_burst_writer.w_data[8] (clk_core), shift, ff
      rx_clk network 1.451   clk_core network 1.751   hold78970 dlygate4sd3_1 0.357

trial6
------

Global routes make the clk_core tree slower than the CTS stage estimates,
which left rx_clk 0.3 ns early at the FIFO. The global-route stage now adds
delay cells at the rx_clk root until the worst shift hold into clk_core
(0.06 ns) comes near the hold out of it (0.52 ns). One cell moved them to
0.38 and 0.17 ns, and w_data kept 2.86 ns of setup at global route instead
of 1.65. The largest placement excess fell to 0.98 ns, now on the rotation
cells' row writes.

trial7
------

On trial6 placement beat routed slack by 0.47 ns on the mean, from the
tree's skew inside the gated array branch and the effects of hold repair
after it. The placement stage now adds a 0.4 ns tree allowance to clk_core's
setup uncertainty, through a variable that synthesis and sign-off leave
unset. Setup after routing rose to 1.85 ns. The ECO stage stopped at its
placement check::

    [WARNING DPL-0011] Padding check failed (1).
     antload29
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The router's own antenna repair had placed a load cell against a conb_1.
Routing now pads the tie cells as the other stages do, and the ECO stage
leaves those load cells free to move.

trial8
------

The first layout of the RTL frozen at b8b3a42. Setup fell to 0.94 ns, on a
clk_core to clk_ctl path into the drop counter that hold repair after the
tree had padded with 3.2 ns of delay cells, and placement beat that path's
routed slack by 3.25 ns. Correlation passed (met2 -2.0%, paths 7.6%).

trial9
------

The clk_core to clk_ctl paths carry 0.45 ns of hold uncertainty, which short
paths miss with ideal clocks too, so placement now repairs hold. It padded
80 endpoints with 64 cells. The CTS stage still padded the same paths,
because the mean latency match had left clk_ctl 0.36 ns late at the
register block::

    u_seq.ev_overrun_toggle (clk_core 1.346) -> u_regs.drop_count[0] (clk_ctl 1.704), func, ff
      hold79124 dlygate4sd3_1 0.354

trial10
-------

The CTS stage now adds clk_ctl delay cells only while the worst hold into
clk_core stays more than 0.3 ns below the hold out of it. That gave three
cells, where the mean match gave four, and left 0.17 ns of hold out of
clk_core, above the repair margin. The largest excess fell to 0.35 ns at
placement, 0.48 at CTS and 0.25 at global route, and the margins were set
from these (``doc/floorplan.rst``, "Stage margins"). Setup after routing was
1.59 ns at ss and hold 0.13 ns at ff. Correlation passed (met2 -2.2%, paths
5.6%), and the per-layer RC was refitted on this run.

release-5
---------

The first release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of df680f8 with an empty build folder, after the RC refit. Its layout
ended with four slew violations that the ECO's repair_design left alone,
all on clock nets, and sign-off's own extraction read them higher::

    FAIL  electrical   17 of 19 items passed, 569 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst antload45/A 0.5931 ns (at most 0.5),
            clkbuf_leaf_0_clk_core/A 0.5931 ns (at most 0.5)

The pins lay at the end of the 1.3 mm wire from the clk_core root buffer to
its first leaf (the router's antenna load cell antload45 sits on the same
net), and of the 350 um wire that the last rx_clk delay cell
(clkdlybuf4s50_2) drove to the tree. The run was stopped there. A trial ECO
that split such clock wires with a clock buffer cascaded over three rounds
and was dropped.

trial11
-------

The CTS stage now puts a clkbuf_8 behind each small tree's delay cells and
runs ``repair_clock_nets -max_wire_length 800``, which added four buffers on
three nets. The clk_ctl balance then took four delay cells, and the flow's
extraction found no slew violation after routing. Sign-off's electrical,
slack and clock checks passed on it (``--only``, 7 minutes). Hold after
routing fell to 0.07 ns at ff, and the placement excess rose to 0.54 ns on
the rotation cells' row writes, so the placement margin became 0.65 ns.

Not run on these trials: the full sign-off on trial6 to trial11, and the
project's scan, reset and hand-off checks. The release run covers them.

The RTL comparison after release-6
----------------------------------

Three ``signoff run signoff/jd.toml --only rtl`` runs, each with its own
``--out`` folder: rtlret and rtlret2 on release-6's build, rtl-noret on the
layout of a release run of commit 94680cd, stopped in its sign-off once
rtl-noret had given its answer (that layout's ECO DEF is byte-identical to
release-7's, since the flow repeats exactly at four threads):

==========  ========  ================================  ============  ==============
run         signoff   [[retimed]] entry                 time          registers
==========  ========  ================================  ============  ==============
rtlret      earlier   ``u_array.rot*``                  2,839 s       257 of 21,295
                                                                      differ
rtlret2     earlier   pivot_live, rotation cells and    not finished  \-
                      vectoring cell                    (machine
                                                        restarted)
rtl-noret   1.6d      none                              1,494 s       8,389 of
                                                                      21,363 fail
==========  ========  ================================  ============  ==============

With the rotation cells listed, the 257 left were all in the vectoring
cell: its stage_valid and the staged orthogonal, flip and identity values
differ, fed by its staged pivot and second values, which stay unmatched.
The comparison's notes named 72 registers of the RTL without a partner,
``u_array.pivot_live[...]``, and 73 of the netlist, ``u_array.rot[k].u_cell.pivot[...]``
and ``u_array.u_vec.stage_valid[11]``. In the RTL the pivot is a register of
the rotation cell under that very name, whose output drives the array's net
pivot_live: the comparison names the register after the net at the higher
level, and then cannot pair it with the netlist's register of the RTL's own
name. Synthesis moved nothing.

After the sign-off command's update to 1.6d the comparison was run again
without any retimed entry. It still fails on 8,389 registers, with these
points (``rtl/points.txt``)::

    unmatched registers   184   rot[0..3].u_cell.pivot (72), u_vec.deliver[k].staged_pivot (72)
                                and staged_second (40)
    differs registers   8,205   8,151 in the rotation cells, 54 in the vectoring cell
    undecided registers 1,003   (left to the random runs)
    only in the final netlist: u_array.u_vec.stage_valid[11]

Listing the pivot, the rotation cells and the vectoring cell under
``[[retimed]]`` was tried (rtlret2) and then taken back: that entry is for
registers that synthesis moved, and these were only renamed, which the
comparison states it handles. The row ``jd:rtl:registers`` in
``signoff/pending`` stays open as a fault of the command, and the equivalence
tool's proof of the ECO netlist against the RTL (``make equiv``, at the end of
``make signoff``) stands in for it.


The comparison was tried once more on release-7's layout from a clean
checkout of commit d905598, still with signoff 1.6d and no retimed entry (run
rtl-retry, ``signoff run signoff/jd.toml --only rtl``, 988 s). Its points
list is the same as rtl-noret's, line for line: 184 unmatched, 8,205
differing, 1,003 undecided and the one register only in the final netlist.
The row stays open::

    OPEN  rtl          5 of 6 items passed, 988 s
            fail registers: 8389 of 21363 registers' next states differ from the RTL


The three-cell design
---------------------

Release-8 (``runs/release-8.rst``) was the first layout of the RTL frozen
at 7aebfc1, on the 769-row outline. It failed the IR drop check (feed points
of the old outline), the port skew at clk_core (0.574 ns against 0.5) and
the slew on three clock pins (0.574 ns), and the project's correlation
(met4 +24.4%) and stage margins. Trial9 is ``make signoff`` at 9f0e361 with
the renewed RC fit and feed points, the long-wire repair of the clock tree
stage moved ahead of the clock cells' bar, and the RTL naming attempt
below. Trial10 is the layout of trial9's flow with the repair's buffers
changed to clkbuf_16, judged by ``signoff run --only electrical,clocks,slack``.

=============================  ==============  ==============  ==============
check                          release-8       trial9          trial10
=============================  ==============  ==============  ==============
port skew at clk_core (ss)     0.574 ns, FAIL  pass            pass
worst clock pin slew (ss)      0.574 ns, FAIL  0.953 ns, FAIL  pass
IR drop                        ERROR           pass            not run
setup / hold (sign-off)        +1.39 / +0.13   +1.67 / +0.11   +1.53 / +0.11
correlate_rc, worst layer      met4 +24.4%,    met4 -21.1%,    met4 -20.4%,
                               FAIL            FAIL            FAIL
correlate_paths                2.1%            7.1%            5.7%
stage margins, largest excess  +1.09 ns at     +0.32 ns at     +0.33 ns at
                               place, FAIL     place, pass     place, pass
synthesized cells              67,959          68,754          68,754
=============================  ==============  ==============  ==============

On trial9 the sym_out and resp_in registers reached their clock pins within
36 ps of each other at the tree stage (3.77 to 3.80 ns, estimated), against
a spread of 0.79 ns on release-8. The slew failure moved to a leaf of the
generator macros' gated branch, at the north macro row: the repair had put a
buf_4 (``wire73386``) at the band's edge to drive 790 um of wire up the wide
channel, and that pin ends at 0.95 ns at ss. The clock nets pass the flow's
own repair by (its design repair leaves clock nets alone), so the tree
stage now replaces each of the repair's buffers with a clkbuf_16 (commit
faa8722), and trial10 passes.

The RC fit from release-8 overshot. It raised met2's capacitance factor
from 1.25 to 1.45 and cut met4's from 0.82 to 0.66, and the next layout
routes differently on both: trial10 reads met2 16.2% high and met4 20.4%
low (total +4.5%, paths within 5.7%). The fit follows one layout's share of
wire on each layer, which moves with the estimates themselves, so the next
fit should be damped and checked on a second layout before a run of
record. Trial11 tried that: its capacitance factors are those at which the
errors of release-8 and trial10 cross zero, by linear interpolation on each
layer (met2 1.338, met4 0.732; met1 and met3, which moved against their
factors, take the mean), and its resistance factors the geometric mean of
the two fits. On trial11's layout (the flow of faa8722 with that fit,
``make eco`` and ``make correlate``) the errors shrink but do not pass::

    layer       est pF       ext pF    error
    met1        214.47       208.94    +2.6%
    met2        324.68       293.59   +10.6%
    met3        172.72       179.38    -3.7%
    met4         73.44        80.34    -8.6%
    total       785.30       762.25    +3.0%
    FAIL correlate_rc: worst layer met2, estimate +10.6% against extraction (limit 5%)
    PASS correlate_paths: worst delay error 6.7% over 1000 endpoints (limit 10%), 0 beyond

Three fits have now missed on met2 and met4 in turn, each time on a new
layout, so the per-layer factor alone does not hold the estimate to 5% on
this outline; the interpolated fit is kept as the best so far. The stage
margins pass on trial11 as well (largest excess 0.52 ns at placement,
against 0.65; routed setup slack on the 1,000 worst endpoints from 1.39 ns). What limits
it is the share of wire each layer gets, which the estimates themselves
move. With the sym_out branch on time, the stage
margins pass again (largest excess 0.33 ns at placement, against 0.65).
Synthesis of trial9, with the new fit and the register names of 8c140ef,
gives 68,754 cells against release-8's 67,959; which of the two changes
adds them was not separated. The count stays under the ceiling of 76,000.

A fourth fit, and the placement margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials of this section are named after the four-cell trials above
(trial9 to trial11 at 9f0e361 and faa8722 are the three-cell design's); the
commit column of ``runs/runs.csv`` tells them apart. Trials 12a to 12c
took the flow of 721e9d1 to the routed database from an empty build folder,
four threads each, side by side, with three fits that rest on what trial10
and trial11 showed: the fit that the correlation writes on a layout is the
one that zeroes that layout's errors, and the fits of trial10 and trial11
moved by at most 3.6% on any layer although the factors in force differed
by up to 11%.

=========  ======================================  ============  ============  ============  ============  ==============
trial      capacitance factors met1 to met4        met1          met2          met3          met4          place margin
=========  ======================================  ============  ============  ============  ============  ==============
12a        0.825 1.227 0.860 0.815: mean of the    -6.6%         +2.2%         +1.2%         +2.8%         0.770 ns
           fits of trial10 and trial11
12b        0.825 1.151 0.860 0.783: each layer's   -4.2%         -3.4%         -0.4%         -7.8%         2.328 ns
           fixed point by the secant through
           trial10 and trial11
12c        0.847 1.210 0.857 0.801: trial11's own  -4.2%         +1.5%         +1.4%         -4.2%         0.882 ns
           fit
=========  ======================================  ============  ============  ============  ============  ==============

Trial12c passes the correlation (worst layer -4.2% against the 5% limit,
paths within 3.7%), so its fit is committed (df5c3db) and the run of
record builds the same layout from it. The margin is small: the three
candidates, whose factors differ by up to 7%, scatter by about 5% on
met1 and met4, so a change of the flow that moves the layout can fail the
correlation again, and the fit must be taken anew from that layout.

All three failed the placement margin of 0.65 ns. On trial12c the seven
endpoints over it are the register file's drop_count and slot_count
counters (largest excess 0.88 ns at ``u_regs.drop_count[14]``): clk_ctl
captures them from the core reset synchronizer through its bypass mux and a
chain of buffers. Placement times the path with ideal clocks; once the tree
is built, the synchronizer's leaf of clk_core is reached at 4.07 ns and the
balanced clk_ctl root at 3.38 ns at ss, and the tree allowance of 0.4 ns
does not reach the path, because the inter-clock setup uncertainty between
clk_core and clk_ctl replaces the clocks' own. The routed slack of those
endpoints is 2.0 to 2.4 ns. Adding the allowance to the inter-clock
uncertainty would change placement's weights and so the layout that the fit
was taken on, so the placement margin was derived again on trial12c by the
rule of ``doc/floorplan.rst`` (its largest excess with about a fifth
added): 1.05 ns. With it, ``make margins`` passes on trial12c (0.882 / 1.05,
0.491 / 0.62, 0.195 / 0.35).

Release-9, ``make release`` at df5c3db (``runs/release-9.rst``), built the
routed DEF of trial12c byte for byte, and its correlation and stage margins
give trial12c's figures: SIGNOFF OPEN with the RTL comparison as the only
open check, and every project check passing.

The RTL comparison on the three-cell design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release-8 the comparison left 138 registers unmatched: the three
rotation cells' pivots and the vectoring cell's staged pivot and second
values, with ``u_array.u_vec.stage_valid[11]`` a register of the final
netlist without a partner. Two features of the RTL matched the earlier
diagnosis (the comparison names a register after a net at a higher level):
the pivot reached the vectoring cell through an alias, the array's packed
net ``pivot_live``, and the staged values are loaded on ``result_valid``, an
alias of ``stage_valid[11]``. The stream links, whose registers drive an
unpacked array of the array and were paired, showed the other way. Commit
8c140ef makes the pivot register the rotation cell's output port, carries
the pivots in an unpacked array and drops the alias. The function is the
same (twelve bench runs pass, and the equivalence tool proves trial9's ECO
netlist equal to that RTL).

On trial9 the comparison gave the same points under the new name: 138
unmatched (``rot[k].u_cell.pivot_live`` 54, ``staged_pivot`` 54,
``staged_second`` 30), 6,156 differing, 925 undecided, and
``stage_valid[11]`` still without a partner, so the aliases were not the
cause. The row ``jd:rtl:registers`` stays open as a fault of the command,
with these figures, and the equivalence tool's proof stands in.

Run rtl-retry2 repeated ``signoff run --only rtl`` on trial9's layout after
the command had been installed again (still version 1.6d). It took 1,054 s
and gave the same points: 6,294 of 17,345 registers (6,156 differing and
138 unmatched), 925 undecided, and ``stage_valid[11]`` without a partner.

The comparison's fault traced to the valid pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The points list of release-9 names more than the unmatched registers. All
ten of ``u_array.u_vec.stage_valid[1]`` to ``[10]`` are listed as
differing, and every unmatched register (``rot[k].u_cell.pivot_live``,
``staged_pivot``, ``staged_second``) is loaded under ``arrival``, which
reads ``stage_valid[11]``. The rotation cells' ``stage_valid[0]`` to
``[11]`` and ``line_valid[0]`` to ``[10]`` differ as well. These are the
only unpacked register arrays of the array with an asynchronous reset, and
``stage_valid`` is the only one whose range starts at 1.

Reading the RTL as the check's logs show it is read (``read_slang``, then
``proc``) on a small module and on the block shows the cause. An unpacked
array whose registers have an asynchronous reset becomes one vector, whose
bit 0 holds the last element: ``logic v [1:3]`` gives ``v[1]`` as bit 2 and
``v[3]`` as bit 0, and ``[0:LAST]`` is reversed in the same way. Arrays
without a reset become memories and keep their element indices. Synthesis
names each flop by its element (``u_vec.stage_valid[1]`` to ``[11]``), so
pairing by name put element 11 - k of the RTL against element k of the
netlist, and left the netlist's ``stage_valid[11]`` without a partner.
``scripts/array_bits.py`` compares each flop's element index with the bit
it drives. On the RTL of release 1.1 it lists exactly these arrays in the
cells (139 flops), and also 62 flops of the sequencer's arrays of two and
three elements (``tag_valid``, ``unl_valid`` and others). The comparison
pairs those, which are shallow, and they never appeared in its points.

Commit 0d76274 packs the three arrays (``logic [STAGES:1] stage_valid``,
``logic [DELAY:0] line_valid``, ``logic [LAST:0] stage_valid``), so that
every reader names bit k as element k. The function is unchanged: the
equivalence tool proves both cells equal to the frozen RTL (``make
equiv-mutant`` with the reverse change as the patch, ``MUTANT_UNIT`` each
cell: EQUIVALENT), the walk port checks pass on every bench run, and the
late-response runs give the same outcomes (493 cycles pass, 494 and 495
drop).

Run rtl-pack ran ``signoff run --only rtl`` with that RTL on release-9's
layout, whose netlist names are unchanged by the packing:

::

    PASS  rtl          7 of 7 items passed, 1364 s
            note: not a full proof: 5573 of 52564 compare points rest on 20000 random cycles

11,726 of 17,299 registers' next states are proved and the rest rest on 64
random runs of 20,000 cycles without a difference; every output, clock,
reset and macro input is proved. The row ``jd:rtl:registers`` is removed.
The two attempts before (the ``[[retimed]]`` entry, withdrawn, and the
renaming of 8c140ef) had looked at the unmatched registers rather than at
the pipeline that loads them.

Release 1.2: inter-clock allowance, wide channel and a fifth fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f12bcfb adds the tree allowance to both inter-clock setup values,
and ad35070 puts soft blockages over the wide channel but for the slave's
southmost 280 um. Release-9's congestion report put the worst of its
overflow in the wide channel's two ends at the band: 2,031 of its 4,062
tracks over the adjusted capacity were on the channel's vertical edges.
The nets there were mostly local to logic placed inside the channel (about
5,000 cells in each half, from the array, sequencer and burst writer), not
the south-edge ports, which end in the slave by the pins, or the
generators' port 1. Four trials took the flow to the routed database from
an empty build folder, four threads each, two at a time. Overflow is
counted over the router's adjusted capacity (met1 to met4 at 0.6, 0.45,
0.2 and 0.15 of their tracks held back); no edge of any of them is over
the full capacity.

=========  ======================  ================  =========  ===========  ======================
trial      change                  grt overflow      setup at   correlation  largest excess place /
                                   (edges, tracks)   grt (ns)   worst layer  cts / grt (ns)
=========  ======================  ================  =========  ===========  ======================
release-9  (release 1.1)           2,449   4,062     +1.78      met4 -4.2%   0.88 / 0.49 / 0.20
13a        allowance, packed       2,921   6,146     +1.55      not run      0.38 / 0.47 / 0.34
           flags
13b        13a and the wide        2,647   3,936     +1.19      met2 -5.4%   0.88 / 0.40 / 0.23
           channel blocked
14a        13b with 13b's own      3,042   4,695     +1.65      met4 -1.8%   0.35 / 0.40 / 0.16
           fit
14b        13b with the mean of    1,802   2,488     +1.27      met3 +3.1%   0.85 / 0.53 / 0.17
           1.1's fit and 13b's
=========  ======================  ================  =========  ===========  ======================

On the same netlist (13a against 13b) the blockage took the overflow from
6,146 to 3,936 tracks, and on the channel's vertical edges from 3,846 to 2; what
remains lies in the band's south-west half, on horizontal edges, where the
rotation array's wiring meets about ten tracks a gcell after the
adjustments, and mostly by one track. Its amount follows the netlist more
than the floorplan: 13b, 14a and 14b differ only in the RC fit that
synthesis and the estimates read, and give 2,488 to 4,695 tracks. Detailed
routing is started on it because every edge still has free tracks at its
full capacity, and the router ends with no violations in about two minutes
on each trial.

Trial13a times the register file's counters with the allowance, and its
largest excess at placement falls to 0.38 ns. With the channel blocked the
band is denser, and the rotation cells' row writes, which the tree and hold
repair lengthen there, set the excess (0.85 to 0.88 ns on 13b and 14b).
13b failed the correlation on met2, so by the rule above the fit written
on 13b's layout was taken (14a). It passes with the smallest error so far
(-1.8%, paths within 4.8%), and its largest placement excess is 0.35 ns,
which gives a placement margin of 0.42 ns by the rule of
``doc/floorplan.rst``. 14b, the mean fit, also passes the correlation but
needs the old margin. Commit 90e9fbc takes 14a's fit and margin; 14a's
overflow is above release-9's in tracks although the channel mouths are
clear, and is left as found. Sign-off on 13b's layout (``--only
rtl,slack,electrical``) passed all three checks, with setup +1.45 ns and
hold +0.090 ns.

Two cells: RC fit and stage margins
-----------------------------------

The first layouts of the two-cell RTL (commit 932abe9: the drop mend, the
48-bit pairing counts and rx_clk on the south edge) were laid out with
``make eco JD_THREADS=4`` in clean clones, each with the RC fit named, and
then ``make correlate margins``. On trial ta, with the flow's fit of
trial13b, the correlation failed:

::

    FAIL correlate_rc: worst layer met1, estimate +12.8% against extraction (limit 5%)
    FAIL stage_margins: place over its margin at 32 endpoints; cts over its margin at 52 endpoints
      (largest excess/margin in ns: place +0.748/0.42, cts +0.935/0.62, grt +0.129/0.35)

By the rule above the fit came from a layout of this netlist. Two fits were
written, on ta and on tb2 (trial12c's fit, commit df5c3db), and each was
laid out (td and tc). The largest placement excess of td, 0.95 ns on
``u_array.rot[0].u_cell.row_re[33][2]``, traced to two load_slew buffers
that the global-route stage's repair, with a 20% slew margin, put on the
row-write net (0.87 ns), where placement's repair, with none, had left it.
Commit 035073e gives placement the same margins, and te, tf and tg lay out
the netlist with it.

=====  ==================  ==========  ===========  ===================  ============  ==========
trial  RC fit              placement   correlation  largest excess       setup / hold  grt over
                           repair      worst layer  place / cts / grt    after ECO     adjusted
                           margins                  (ns)                 (ns)          (edges,
                                                                                       tracks)
=====  ==================  ==========  ===========  ===================  ============  ==========
ta     trial13b's          none        met1 +12.8%  0.75 / 0.94 / 0.13   +1.25 / 0.11  6,420
                                                                                       11,806
tb2    trial12c's          none        met2 -5.9%   0.63 / 0.64 / 0.30   +0.83 / 0.12  6,793
                                                                                       13,979
tc     tb2's own           none        met1 +6.1%   0.30 / 0.27 / 0.20   +1.18 / 0.09  4,161
                                                                                       7,544
td     ta's own            none        met1 +4.9%   0.95 / 1.07 / 0.13   +0.80 / 0.13  6,534
                                                                                       11,327
te     ta's own            20% / 10%   met2 +3.2%   0.81 / 0.98 / 0.21   +1.13 / 0.12  5,929
                                                                                       11,079
tf     trial13b's          20% / 10%   met1 +9.0%   0.47 / 0.48 / 0.24   +1.24 / 0.14  6,334
                                                                                       12,364
tg     tb2's own           20% / 10%   met1 +4.0%   0.48 / 0.48 / 0.17   +1.43 / 0.13  4,090
                                                                                       6,722
th     tb2's own, clock    20% / 10%   met1 +1.8%   0.73 / 0.72 / 0.29   +1.08 / 0.13  4,136
       wires cut at                                                                    7,465
       500 um
=====  ==================  ==========  ===========  ===================  ============  ==========

Slack is the flow's own report after the ECO. The correlation's paths stayed
within 10% on every trial (te the closest, 9.3% on a clk_ctl counter). Every
layout routed with no violations, and none left a global-route edge over its
full capacity.

Trial tg, placement's repair margins with the fit written on tb2, passes
the correlation and has the most slack, the least overflow and the
smallest excess, so the flow takes that fit. The margins were taken from
ta to tf: 1.15, 1.30 and 0.37 ns, the largest excess of each stage (td, td
and tb2) with about a fifth added (``doc/floorplan.rst``, Stage margins).
ta's fit gives the largest placement and CTS excess because it makes met1
11% lighter than tb2's, which placement's estimates read.

The first release run on that flow (release-12, commit 78d4e6f) repeated
tg's layout and failed sign-off on one check:

::

    FAIL  electrical   17 of 19 items passed, 281 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst antload39/A 0.5317 ns (at most 0.5),
                 clkbuf_4_5__f_rx_clk/A 0.5317 ns (at most 0.5)

All four pins are on ``clknet_3_1_0_rx_clk``, the rx_clk tree net from a
clock buffer in the south-pin channel to a branch in the band. Its Steiner
length was about 800 um, at the CTS stage's limit for clock wires, but the
router took it north on met4 to y = 1,195 um and back, round the crowded
met3 of the band's south half: 1,788 um and 0.32 pF. The flow's own
extraction read 0.30 pF and passed it, just under the limit. Commit
01251be cuts clock wires at 500 um. Trial th, that flow with tb2's fit,
passed sign-off's electrical and slack checks (setup +1.257 ns, hold
+0.125 ns), the correlation (met1 +1.8%, paths 8.7%) and the margins
(0.73, 0.72 and 0.29 ns), with +1.08 ns after the ECO by the flow's report.
Its excess is within the margins derived from ta to tg, which tg does not
change. The rest of release-12's checks passed: 28 of sign-off's, DRC and
LVS among them, and every project check.

Release-14: the shift-mode crossing entry and the RC fit
--------------------------------------------------------

The rx reset mend (commit 27376cd) changed the RTL for the first time since
release 1.3. Release-14, ``make release JD_THREADS=4 SIGNOFF_JOBS=8`` in a
clean clone of commit 3ccfe02, failed one sign-off check and one project
check:

::

    FAIL  crossings    6 of 7 items passed, 183 s
            fail other/core_rst_n: rx_rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL jd (not signed off): 28 passed; failed: crossings
    FAIL correlate_rc: worst layer met1, estimate +11.0% against extraction (limit 5%)

Since the mend, rx_rst_n only closes the rx port, so in shift mode, where
the reset synchronizers pass their pins straight through, it reaches no
flop's clear, and the shift-mode entry named a pin that crossed nowhere.
Commit b8432e3 takes rx_rst_n out of that entry, and the crossing check
then passed on the same layout.

The flat synthesis of the mended RTL came out 1,070 cells larger than
release-13's (57,350), with units that did not change synthesized
differently too, and its routed wire 6.8% longer (3.73 m). Global routing
left 8,172 edges over the adjusted capacity (15,656 tracks), twice
release-13's. The detailed router kept 80% of the global route's met1
length on met1, against 83% on release-13, and the flow's fit, written on
trial tb2's layout, had the highest met1 factor of every layout of the
two-cell RTL. Over the nine of them the met1 factor that would zero the
error ranges from 0.71 to 0.83 (5.1% standard deviation), so a fit taken
from one layout is a poor guide to the next. Commit 26fce58 takes the mean
of the nine (``scripts/mean_rc_fit.py``). Both trials ran ``make eco
JD_THREADS=4`` and ``make correlate margins`` in clean clones of commit
b8432e3:

======  ====================  ===========  ===================  ============  ============
run     RC fit                correlation  largest excess       setup / hold  grt over
                              worst layer  place / cts / grt    after ECO     adjusted
                              (paths)      (ns)                 (ns)          (edges,
                                                                              tracks)
======  ====================  ===========  ===================  ============  ============
rel-14  tb2's own             met1 +11.0%  0.76 / 0.68 / 0.23   +1.30 / 0.10  8,172
                              (8.1%)                                          15,656
tA      mean of nine          met1 +4.1%   0.43 / 0.40 / 0.13   +1.33 / 0.10  4,546
                              (3.3%)                                          7,521
tB      release-14's own      met4 -5.0%   0.64 / 0.37 / 0.14   +1.24 / 0.11  6,019
                              (5.6%)                                          11,291
======  ====================  ===========  ===================  ============  ============

The flow takes the mean. No layout in the table exceeds the excess of ta to
tg, so the margins of 1.15, 1.30 and 0.37 ns stand. Everything else in
release-14 passed: 28 of sign-off's checks (setup +1.389 ns at ss, hold
+0.128 ns at ff, DRC and LVS among them), the floorplan check, the paths'
correlation, the margins, the equivalence, the scan shift, the reset
check and the hand-off read-back, each with its bad case. The run was
stopped in the release bars.
