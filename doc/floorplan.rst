Floorplan and clocking
======================

The ten SRAMs take about half of the block, so the floorplan is built
around them. Each macro is turned to stand north-south, and the ten
stand in five columns of two. A logic band runs east-west between the two
rows of macros and carries the data from west to east: the sample FIFO and
response input at the west end, the rotation array under columns 2 and 3,
the sequencer in the middle and the back-substitution under columns 4 and 5,
next to the soft-symbol pins. Channels between the columns carry the macro
pins to the band, where the read-capture registers sit at the channel mouths.
A routing strip runs round the whole block between the core and the die
edge.

Macro columns
-------------

=========  ===========  ===========  ============  ============
column     north        orientation  south         orientation
=========  ===========  ===========  ============  ============
1 (west)   u_burst1     R90          u_burst2      MYR90
2          u_resp       R90          u_z           R270
3          u_gen_a      MXR90        u_gen_b       R270
4          u_factor0    R90          u_factor1     MYR90
5 (east)   u_factor2    MXR90        u_factor3     R270
=========  ===========  ===========  ============  ============

In the macro's own view, port 0 has its data pins on the bottom long edge and
its controls (csb0, web0, clk0, most of addr0) on the left short edge. Port 1
has its data on the top long edge and its controls on the right short edge.
Turned as above, every macro has its port 0 controls on the short edge that
faces the band, and most of its data pins lie within 300 um of that end. The
port 1 controls, or the tie-offs of a single-port macro, then face the core
edge and reach the channels through the strip.

Port 0 faces east in columns 1 and 4 and on u_resp, and west elsewhere. So
the narrow channels take two ports in each row, except north of the band in
the first, which takes only u_burst1 (burst and z port 0 in the first,
response and generator port 0 or z port 1 in the second, the four factor
macros in the last), while the wide channel takes only port 1 of the
generators and the south-edge ports. With the replay schedule each factor
macro's port 0 has its own address and data for the rotation store, so the
channel between the factor columns is the widest.

Sizes
-----

The macros are 683.1 by 416.54 um, so turned they are 416.54 um wide and
683.1 um tall.

========================  ===========  =========================================
item                      size (um)    note
========================  ===========  =========================================
narrow channel            60           between columns 1-2 and 2-3
south-pin channel         80           between columns 3 and 4
factor channel            100          between columns 4 and 5
halo                      10           round every macro, no rows
routing strip             14.72        between core and die, 32 sites
core width                2,382.80     5 x 416.54 + 2 x 60 + 80 + 100, in whole
                                       sites
core height               1,939.36     713 rows, from the utilization below
die                       2,412.24 x   aspect 1.22
                          1,973.00
logic band                565.4        between the macro rows, edge to edge
========================  ===========  =========================================

A narrow channel keeps 40 um of rows between its two halos, and has about
130 met2 and 65 met4 tracks for its roughly 140 signals. Global placement
keeps out of the narrow channels (soft blockages), because logic placed there
made their mouths overflow in a trial route: on an earlier netlist of
98,000 cells the overflow in the channels fell from about 11,300 to 2,400
tracks with the blockages. Repair buffers and legalization may still use those rows.

The wide channel was first left open, since the AXI4-Lite slave sits at its
south mouth by the pins. In release 1.1 global placement put some 5,000
cells of the array, sequencer and burst writer in each half of it, and their
wiring overflowed the channel's vertical tracks where it meets the band. Its
two halves are now blocked as well, save the southmost 280 um, where the
slave's 154 flops lie. On the same netlist that took the overflow at global
route from 6,146 to 3,936 tracks (trials 13a and 13b), and what remains is
the band's west half, where the rotation array's wiring meets about ten
horizontal tracks a gcell after the layer adjustments.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area entering placement (scan flops and taps
included) over the core less the macros and their halos. The routing strip is
outside the core, so it never counts. The outline is a parameter in
``flow/floorplan.tcl`` until RTL freeze and is then fixed.

The width comes from the columns alone. For the height, each column blocks
its macros plus their halos, clipped where a macro sits at the core edge:
426.54 um wide for the outer columns and 436.54 um for the others, 2,162.70
um in all. Each row of macros blocks about 697 um of height, so the ten
macros block 2,162.70 x 1,393.98 = 3.015 mm2 whatever the height.

The netlist frozen for release 1.3 (commit 17c8de4, two rotation cells and the
replay) had 55,106 cells and 13,936 flops besides the SRAMs, and 0.761 mm2 of
cells entered placement once the flops were scan flops and the taps were
in. At 48% the free area must be 1.586 mm2. The floorplan check counts each
column's halo clipped at the core edge, as above, and gives 1.577 mm2 at 711
rows and 1.606 mm2 at 713, while 712 rows leave the north macro row off the
6.9 um rule below. So the core is 713 rows (1,939.36 um), and the check
measured 47.4% (0.7612 mm2 over 1.6060 mm2, trial tr). The drop mends of
commits 561bb83 and 27376cd bring the release's netlist to 56,647 cells and
14,297 flops, and 0.7794 mm2, which the check measures at 48.5% on
release-15, within its two points of 48%, so the outline stays. A first layout at 711
rows (run release-11) measured 48.3%, but its north macros stood 10.5 um from
the core edge, outside their halo, which the check rejects. Release 1.2's netlist at three cells
(0.943 mm2) kept 769 rows in a die of 2,412.24 x 2,125.32 um, and release
1.0's at four (1.146 mm2) 835 rows. Only the band changes with the cell area,
since the width is set by the macros and channels: it shrinks from 717.7
um to 565.4 um, and the die from 5.127 to 4.759 mm2.

Channels at two cells
~~~~~~~~~~~~~~~~~~~~~

The column order already follows the data: chips enter from the west into
the burst macros, the stream macros stand over the array, and the factor
macros stand by the back-substitution and the symbol pins. The rotation
store keeps most of its words in u_resp, u_gen_a, u_gen_b and u_burst1, over
and beside the array, and the rest in the factor macros' free triangles.
On the replay's netlist with release 1.2's channels (60, 60, 120, 60 um), the
four factor ports, each now with its own address and data, overflowed both
mouths of their channel at global route by 919 tracks, while the wide channel
held 46. Widening the factor channel to 100 um at the expense of the die
height cleared its mouths but shortened the band, and the band's overflow
grew. Taking the 40 um from the wide channel instead keeps the core and the
band as they were and clears the mouths: 10,327 gcell edges over the adjusted
capacity by 13,625 tracks before, 8,591 by 11,540 after, on the same netlist
(trials fl_v0, fl_v1 and fl_v2). The 123 south pins need 57 um of the 80 um
mouth at one met2 track each.

What remains is horizontal, in the south half of the band between columns 2
and 4, where the sequencer's rotation store paths, the burst ports and the
array meet. The band is 21% lower than at three cells, for the same
east-west traffic and the store's buses. Every edge has free tracks at the
full capacity, and detailed routing ends with no violation (run release-11, at 711 rows).

Vertical placement
~~~~~~~~~~~~~~~~~~

The router reaches an SRAM's pins cleanly when the macro's top edge lies
about 0.8 um above a multiple of 6.9 um, and badly at 2.5 to 3.6 um. The
macro is exactly 99 x 6.9 um tall, so both edges have the same offset. For
each row the script takes the row boundary within one halo of the core edge
that comes closest: the south row starts at 21.76 um (offset 1.06) and the
north row at 1,422.56 um (offset 1.16). Heights of 772 and 777 rows, for
example, leave no such boundary. Any rows left between a macro and the
core edge lie inside its halo, so no short row is made. When no boundary
within the halo comes within 0.5 um of the rule, the script stops, and the
outline is moved by a row. Every macro x lies on the 0.46 um site grid, and
column 5 is flush with the east core edge.

Pins
----

=========================================  ======  ==========================
ports                                      edge    stretch
=========================================  ======  ==========================
rx_* (but rx_clk and rx_rst_n), resp_*     west    the band's height
sym_*                                      east    the band's height
axil_*, irq, scan_*, the three clocks      south   the wide channel's mouth
(clk_core, clk_ctl, rx_clk) and the three
resets (core_rst_n, ctl_rst_n, rx_rst_n)
=========================================  ======  ==========================

Horizontal pins are on met3 and vertical pins on met2, one track apart. The
south pins (123 of them) fit in the 80 um mouth at one met2 track each, and
the AXI4-Lite slave is placed at that mouth, so only its register fields run
north to the band.

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails on every row, met4
straps and met5 straps. The met5 straps are the block's supply pins, and
nothing else uses met5.

=====  ========  =====================================================
layer  width     placement
=====  ========  =====================================================
met1   0.48 um   rails on every row
met4   1.6 um    VDD and VSS alternating every 20 um, in the band and
                 channels (cut over the macros)
met5   3.2 um    VDD and VSS pairs every 56 um, the full die width
met5   1.6 um    one pair on each end of each macro row
=====  ========  =====================================================

Every met5 strap runs from the west die edge to the east die edge, where its
two ends are the supply pins, and the IR analysis feeds each rail only there.
Turned, an SRAM's met4 supply ring runs east-west at the macro's two short
ends, parallel to the met5 straps, so no regular strap would land on it. We
therefore lay a narrow pair exactly over those ring pieces at each end of
each macro row, with ground outermost as in the ring, and keep the regular
pairs at least 5 um away. Each macro is then fed at both ends through its own
ring.

As an estimate, a 3.2 um met5 strap of 2,412 um has about 21 ohm. If the
block draws 100 mW (the ten macros' 40 mW and 60 mW for the logic) spread
over some 40 pairs, each strap carries about 1.5 mA, and fed from both ends it
drops about 4 mV at its middle. That is under 0.3% of 1.8 V and leaves most
of the 3% limit to met4 and the rails. The sign-off IR check gives the real
figure with the workload's power.

Clocking
--------

The three clocks, their periods and uncertainties are in ``spec.rst``
(Clocks, resets and modes). All three clock pins are at the south mouth. The
clk_core tree is built from the mouth after placement with clkbuf_4, clkbuf_8
and clkbuf_16, which the cell lists allow on clock nets only.

=======================  ==========  ===============================================
target                   value       reason
=======================  ==========  ===============================================
skew within clk_core     150 ps      bounds the builder, which would otherwise
                                     trade skew for slack; port registers must lie
                                     within 256 ps (2% of the period) of the mean
SRAM clock pins          balanced    sinks of the same tree, with the flops
gated branches           balanced    clock gates sit inside the tree
hold margin              150 ps      at the tree and at global route; a margin of
                                     300 ps at global route cost 21,500 hold buffers
                                     and did not clear the few endpoints that
                                     extraction later found short
=======================  ==========  ===============================================

The clk_core tree is large (about 4.4 ns from the mouth by the estimate at
the tree), while the clk_ctl and rx_clk trees have a few hundred sinks each
and reach them within 0.7 to 1.8 ns. clk_ctl is a related clock in both
modes, and the tester runs rx_clk in step with clk_core in shift, so every
path from those small trees into clk_core would need hold padding of the
whole difference. Padding also lengthens the functional paths that share
the padded nets: timed in both modes, a read of the sample FIFO into the
burst writer lost 1.5 ns of setup that way. The CTS stage therefore puts
delay cells (clkdlybuf4s50_2) at the clk_ctl and rx_clk roots until their
mean latencies at the fast corner lie within 0.15 ns of clk_core's. In
functional mode rx_clk is asynchronous and its crossings are bounded without
clock latency, so its extra latency costs nothing there.

The match rests on the placement estimate of the trees. On the earlier
98,000-cell netlist the extracted clk_core tree was 1.6 ns faster at the slow
corner than that estimate, while the delay cells changed little, so after
routing clk_ctl arrived 0.9 ns late at the slow corner and 0.3 ns late at
the fast one. The match will hold once the wire values are fitted to
extraction on this block.

Both modes are timed and repaired in every stage after the floorplan, func
at all three corners and shift at the slow and fast ones, because shift has
hold paths of its own through the bypassed reset synchronizers and the
chains' domain crossings.

Port budgets count from the mean clock arrival at the registers, so after the
tree the constraints are read again with ``clock_tree_built`` set, and every
later stage reads them that way.

Scan chains
-----------

Flops become scan flops right after the floorplan, and the eight chains are
stitched by location after the first global placement. The flops of each
clock domain are walked in rows of 40 um, east and west in turn, with rx_clk
first, clk_core next and clk_ctl last. rx_clk and clk_ctl are asynchronous to
each other, so clk_core stands between them and no chain joins the two. The
walk is then cut into eight chains that differ by at most one flop. Wherever a chain changes clock, a
lock-up latch (sky130_fd_sc_hd__dlxtn_1) on the launching flop's clock holds
the data for half a cycle. A chain that would end on a synchronizer's first
stage (the ``meta`` flop of ``jd_sync`` or ``stage1_n`` of ``jd_rst_sync``)
ends on another flop of its domain instead. scan_en gets a buffer tree
through a fanout limit of 24 during placement.

RC fit
------

The flow estimates wires from the kit's layer values scaled by one factor a
metal layer for capacitance and one for resistance
(``flow/kit/layer_rc_fit.tcl``). ``scripts/correlate_rc.tcl`` writes the
factors that would zero its layer errors on a routed layout, and the flow
takes the mean of nine such fits, from trials ta to th and run release-14,
all layouts of the two-cell RTL (``scripts/mean_rc_fit.py``). One layout's
fit is a poor guide for the next: its met1 factor ranges from 0.71 to 0.83
over the nine (5.1% standard deviation), because the share of met1 wire
that the detailed router keeps from the global route moves from layout to
layout. With tb2's fit, the highest of the nine, release-14 read met1 11.0%
heavy. With the mean, trial tA, which the release run repeats, reads met1
+4.1%, met2 -1.1%, met3 -0.5% and met4 +1.3%.

Stage margins
-------------

Each stage's predicted setup slack must not beat the post-route extracted
slack on the 1,000 worst endpoints by more than its margin, so a stage that
shows at least its margin of slack can be expected to close after routing.
``make margins`` (``scripts/stage_margins.tcl``) checks this on a routed run.
The margins come from every layout of the two-cell RTL (commit 932abe9 and
later) and every RC fit tried on it, and never from the run that they are
checked on: trials ta to tg, seven layouts with four fits, four of them
before placement took the global-route stage's repair margins and all
before the CTS stage cut clock wires at 500 um. Each margin is the largest
excess found there with about a fifth added. The later layouts, th,
release-14 and trial tB (the fit of release-14), stay within the excess of
ta to tg, so the margins stand. Trial tA, the flow as it stands with the
fit it uses, is left out, because the release run lays out the same netlist
with the same fit and flow and so repeats it. The trials are in
``runs/closure.rst`` (Two cells: RC fit and stage margins, and Release-14:
the shift-mode crossing entry and the RC fit).

=========  =======  =========  ===========  ==========================================
stage      margin   largest    from         reason
                    excess
=========  =======  =========  ===========  ==========================================
placement  1.15 ns  0.95 ns    trial td     ideal clocks, with 0.4 ns of tree
                                            allowance, and wires estimated from
                                            placement. The excess is on the rotation
                                            cells' row writes, deep CORDIC paths
                                            across the dense band whose global routes
                                            detour, and it follows the fit. With
                                            trial ta's fit (td, te), whose met1
                                            capacitance is 11% below tb2's, it
                                            reaches 0.81 to 0.95 ns, and with the
                                            other fits 0.30 to 0.75 ns
CTS        1.30 ns  1.07 ns    trial td     real clock latencies, wires still
                                            estimated from placement; the same row
                                            writes, whose launch clocks also gain
                                            up to 0.17 ns on their capture clocks
                                            once the tree's wires are routed
global     0.37 ns  0.30 ns    trial tb2    routes known to the gcell; detailed
route                                       routes add coupling on the held
                                            registers and a few inputs
=========  =======  =========  ===========  ==========================================

With the flow and fit as they stand (trial tA) the excess is 0.43, 0.40
and 0.13 ns. Earlier margins were 0.42, 0.62 and 0.35 ns (release 1.2, from
trial14a and the four-cell trials), 1.05 ns at placement (release 1.1) and
1.75, 1.60 and 0.30 ns (release-1).

Five causes of excess were fixed in the flow rather than covered by the
margins. Each run is in ``runs/closure.rst``.

* Placement repaired slew and load with no margin, and the global-route
  stage with 20% and 10%, so nets near their limits were buffered only at
  global route. Two such buffers cost a row write 0.87 ns on trial td.
  Placement now repairs with the same margins (trials te against td: the
  largest placement excess from 0.95 to 0.81 ns, setup after the ECO from
  +0.80 to +1.13 ns).

* Setup repair after the tree resized every cell for area and took up to
  1.2 ns from paths that met at placement. It now neither sizes down nor
  removes buffers.
* rx_clk reached the FIFO words 0.3 ns before clk_core reached the burst
  writer once routes were known, and hold repair padded those shift-mode
  paths with 1.2 ns delay cells. A delay cell at the rx_clk root now
  balances the two before hold repair at global route.
* The tree's skew and the effects of hold repair cost clk_core paths about
  0.45 ns on the mean after placement. Placement now times clk_core with a
  0.4 ns tree allowance in its setup uncertainty.
* The paths between clk_core and clk_ctl, with 0.45 ns of hold uncertainty,
  were padded after the tree with up to 3.2 ns of delay cells. Placement now
  repairs hold itself, and the CTS stage gives clk_ctl only as many delay
  cells as balance the hold slack of the two directions (three, where the
  mean match gave four).

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF to this plan: macro
columns, orientations, channels and the 6.9 um rule, halos and strip free of
cells, pin edges, starting utilization (48% within two points), no signal
layer above met4, and eight balanced chains traced from scan_in to scan_out.
``tests/cases/floorplan_bad/run.sh`` makes an unturned macro and a misplaced
pin from a good DEF and expects the check to reject each.
