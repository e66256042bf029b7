Integration notes
=================

``jd`` is hardened flat as one block of 2,412.24 by 1,973.00 um. Its 230
signal pins sit on the west (samples and responses), east (soft symbols)
and south (registers, scan, the three clocks and the three resets) edges,
and its supply comes in on met5 straps that run the full width of the
block. These notes are for the engineers of the modem top. Figures come
from run release-15 (``make release`` from an empty build folder at commit
26fce58), the run of release 1.4, with two rotation cells and the replay
schedule. The tables of port slacks and clock arrivals are printed by
``scripts/port_figures.py`` from that run's sign-off folder.

Views
-----

``make handoff`` writes the views into ``build/jd/handoff/`` from the
release run's databases. Timing views and SPEF come from sign-off's own
extraction, so ``make signoff`` must have run on the same layout first.

=============================  ===============================================
file                           content
=============================  ===============================================
``jd.gds``                     the merged layout that sign-off checked, with
                               the SRAMs and the pin shapes also on the
                               drawing layers
``jd.lef``                     abstract: signal pins on their layers and
                               places (met2 on the south edge, met3 on the
                               others), li1 and met1 to met4 blocked over the
                               whole block, the met5 straps as pins VDD and
                               VSS
``jd_ss_100C_1v60.lib``,       timing views of the func mode, one corner
``jd_tt_025C_1v80.lib``,       each, with setup and hold of the inputs, clock
``jd_ff_n40C_1v95.lib``        to output of the outputs, pin capacitance and
                               the clock pins' insertion delay
``jd.v``                       final netlist, without fill, tap and decap
                               cells
``jd_ss_100C_1v60.spef`` ...   sign-off's extraction: max RC at ss, nominal
                               at tt, min at ff
``jd_func.sdc``,               the block's constraints of both modes as
``jd_shift.sdc``               sign-off read them, budgets tied to their
                               reference registers
``jd_pins.txt``                pin order by edge, with layer and centre
``jd_scan_chains.txt``         flops of each scan chain from scan_in to
                               scan_out
=============================  ===============================================

``make handoff-check`` reads the views back. The abstract is compared with
the routed DEF, and each Liberty view is timed as a cell in a test top with
the block's budgets. On release-15 its 75 port slacks were within 12.5 ps of
sign-off's at each of the three corners, each view written in a session of
its own, and its 30 pin capacitances within 0.5 fF of the extraction's
(``runs/release-15.rst``; the method is in the record *Hand-off views of
release-4 and their read-back*).

Two rules apply when the top times the block from the views. The top must
put its own 5% OCV derate on the ``jd`` cell as on any other cell, because
the views' setup and hold arcs already hold the block's derate but their
clock-to-output arcs do not. Without it the outputs read about 0.3 ns
optimistic at ss. And the views cover the func mode only, so shift is timed
flat, with ``jd.v``, the SPEF and ``jd_shift.sdc``.

Clocks
------

========  =============================================  ==========
clock     source                                         period
========  =============================================  ==========
clk_core  port, 78.125 MHz                                12.8 ns
clk_ctl   clk_core divided by two in the clock unit,     25.6 ns
          fixed phase, rising edges aligned
rx_clk    RF front end, asynchronous to both             65.104 ns
========  =============================================  ==========

clk_ctl and clk_core are timed inside the block as related clocks, and
paths between them are ordinary synchronous paths. The constraints add
0.4 ns to the uncertainty of every such path, for setup and hold, so the
top must deliver the rising edges of clk_core and clk_ctl to the block's
two pins within 0.4 ns of each other at every corner. rx_clk needs no
relation to either, since it only crosses through the sample FIFO.

The block's trees are deep. Inside it, clk_ctl and rx_clk carry delay cells.
rx_clk's are set so that the sample FIFO's registers are clocked close to
the clk_core registers; clk_ctl gets only as many as balance the hold slack
of the paths in the two directions between clk_core and clk_ctl, and its
registers are clocked within 0.05 ns of the clk_core registers at ss. The
mean arrival at the registers, from the clock pin with sign-off's drivers,
was:

========  ============  ============  ============
clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
clk_core  4.506 ns      2.512 ns      1.674 ns
clk_ctl   4.533 ns      2.523 ns      1.690 ns
rx_clk    5.293 ns      2.967 ns      1.990 ns
========  ============  ============  ============

The port budgets below count from that mean arrival, not from the pin. A
top register that talks to a block port and is clocked at the time of the
block's pin therefore launches about 4.5 ns early at ss for a clk_core port
(4.5 ns for clk_ctl, 5.3 ns for rx_clk), which the Liberty views account
for.

Port budgets and loads
----------------------

The block was closed with these budgets in the func mode. Every minimum
delay is 0 ns. Every data input was driven by a sky130_fd_sc_hd__buf_4 and
every clock pin by a clkbuf_8, and every net had a slew limit of 0.5 ns.
The slacks are sign-off's, setup at ss and hold at ff, and for an input they
are the worst that sign-off's table of endpoints lists for it.

========================  ====  ========  ========  ======  ===========  ==========
ports                     dir   clock     budget    load    setup slack  hold slack
========================  ====  ========  ========  ======  ===========  ==========
rx_valid, rx_first,       in    rx_clk    26.0 ns           34.15 ns     0.165 ns
rx_field, rx_i, rx_q
resp_tvalid, resp_tdata,  in    clk_core  4.5 ns            2.19 ns      0.170 ns
resp_tlast
resp_tready               out   clk_core  4.5 ns    10 fF   5.23 ns      0.753 ns
sym_tready                in    clk_core  7.0 ns            1.82 ns      0.097 ns
sym_tvalid, sym_tdata,    out   clk_core  7.0 ns    25 fF   3.60 ns      0.331 ns
sym_tlast, sym_tuser
axil_* inputs             in    clk_ctl   10.2 ns           9.47 ns      0.143 ns
axil_* outputs, irq       out   clk_ctl   10.2 ns   15 fF   12.68 ns     0.259 ns
========================  ====  ========  ========  ======  ===========  ==========

sym_tready has the least setup slack of the ports (1.82 ns at ss, into the
symbol output's ``sym_tdata`` registers) and the block's worst hold in the
func mode (0.097 ns at ff), so the demodulator's 7.0 ns is the budget with
least room. The resets have no budget. Each is bounded to
12.8 ns from its pin to its synchronizers and has no hold check. scan_in and
scan_out are bounded to 12.8 ns in func (scan_out loaded with 10 fF), and
have 20 ns budgets against clk_core at 50 ns in shift.

Resets
------

The three resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on the clock of its domain, which delays assertion and
release by two clock edges, so the clocks must run while a reset is low.
core_rst_n clears the sample FIFO on both of its sides, so it reaches
clk_core and rx_clk logic. rx_rst_n only closes the rx port. Each reset
pin must stay low for at least 16 clk_core cycles on core_rst_n (three
rx_clk periods, because it also resets the sample FIFO's rx_clk side), 3
rx_clk cycles on rx_rst_n and 2 clk_ctl cycles on ctl_rst_n. Each reset
alone, at these lengths and amid traffic, gives the outcomes of the table
below. The ports of a domain take no transfer, and irq is low, from the
third edge of the domain's clock after its reset pin falls through the
second edge after it rises.

==========  ==================================================================
reset       what it does alone
==========  ==================================================================
core_rst_n  Clears the sequencer, array, back-substitution, burst writer,
            response input and symbol output, and the sample FIFO on both
            sides. Slots in flight and a partial response are discarded with
            no flag and no count, and the pairing of responses with slots
            starts again. resp_tready and sym_tvalid are low. Registers keep
            their values, SLOT_COUNT included.
ctl_rst_n   Sets every register and STATUS to its reset value. Slots in
            flight finish with their own copies of DEPTH, CODE_MASK and
            SCALE, and later slots take the reset values unless they are
            written again. The AXI4-Lite ready signals and irq are low.
rx_rst_n    Closes the rx port. The slot being received, and every slot
            whose first chip still waits in the FIFO, is dropped with
            STATUS.FRAMING and counted in DROP_COUNT, and each still takes
            its response.
==========  ==================================================================

At power-up the top must keep this order:

1. Start the three clocks with all three resets low.
2. Release ctl_rst_n, and write DEPTH, CODE_MASK, SCALE and IRQ_EN. A write
   to CTRL, DEPTH, CODE_MASK or SCALE applies to every slot whose first chip
   the rx port samples at least 4 clk_core cycles after bvalid rises. A slot
   whose first chip waits in the sample FIFO takes the values in force when
   the chip leaves it.
3. Release core_rst_n and rx_rst_n, in either order. The block ignores
   chips at the first two rx_clk edges after both resets are high, and
   takes them from the third.
4. Start the channel estimator's response stream with the first slot sent
   after that. Responses pair with slots by count from the end of the core
   reset.

A core reset in operation therefore needs the estimator to drop the response
it is sending and start again with the next slot, and the demodulator to
expect a slot cut short without sym_tlast. A register reset needs the
configuration written again. A front-end reset needs nothing from the top.

Streams and slots
-----------------

The response of a slot (496 beats) must deliver its last beat at most
8,000 clk_core cycles after the first chip of the slot's second field. Then,
with sym_tready high, the last symbol leaves within 48,000 clk_core cycles
of the slot's last chip. The testbench's workload run, six slots back to
back at the frame timing (*Joint detector interface*, Frame timing) with
each response at that deadline, measures 44,679 cycles for every slot (run
release-15, sign-off's bench). Release 1.2 measured 43,356 at three cells.

The block has no time-out. A late response holds back its slot's factor
pass by as much as it is late. With the replay, every response may end up
to 2,370 cycles after the deadline before a slot is dropped (the schedule
model gives 2,376); release 1.2 left 543. ``make late-response``
(``tests/cases/late_response``, run in CI) measures this on the RTL, whose
testbench counts its deadline 50 cycles after the rx port takes field 1's
first chip, so there the slack reads 2,320 cycles. ``make late-drop``
(``tests/cases/late_drop``) makes one response 12,000 cycles late and checks
that exactly the next slot is dropped, that DROP_COUNT counts it, and that
the slot after it sends the right symbols. A response late in every slot by
more than about 460 cycles is no longer sustained, and the lateness then
grows from slot to slot.

Both streams are AXI4-Stream and take back-pressure:

* resp_tready is low during a core reset and after a response has ended,
  until the block releases the response macro (*Joint detector interface*,
  Responses). After the release it may fall in the middle of a response
  while a beat's word still holds the previous slot's field 0 z, in spells
  of up to 31 cycles. A response sent at one beat every 17 cycles or faster,
  ending by its deadline, keeps every slot.
* The block holds sym_tvalid and its data until sym_tready. While sym_tready
  is low the back-substitution waits and the burst macros are freed later.
  The testbench held sym_tready low for 15,000 cycles across a slot boundary,
  and both slots came out right. If it stays low long enough for the next
  slot's chips to overflow the sample FIFO, that slot is dropped.

A slot is dropped whole, with no symbols, when the sample FIFO overflows
(STATUS.OVERRUN), on a framing error or a front-end reset (STATUS.FRAMING),
or when its response has resp_tlast in the wrong place (STATUS.RESP_ERR).
Every drop counts in DROP_COUNT and raises irq where IRQ_EN enables it, and
a dropped slot still takes its response, so the pairing by count holds. The
full tables of outcomes are in the *Joint detector interface* (Chip samples,
Responses).

Registers
---------

The register map, the reset values and the outcome of every access,
including a read and a write in the same cycle, are in the *Joint detector
interface*, section Registers.

Scan
----

The block is full scan with eight chains, scan_in[i] to scan_out[i]. The
chains hold 1,787 or 1,788 flops, 14,297 in all, and none inverts. The flops are walked rx_clk first, then clk_core, then clk_ctl, so
chain 0 passes from rx_clk to clk_core and chain 7 from clk_core to clk_ctl.
Each of these two changes has a lock-up latch (sky130_fd_sc_hd__dlxtn_1) on
the launching clock. ``jd_scan_chains.txt`` gives the flop order.

In shift, scan_mode and scan_en are both high and all three clocks run at
50 ns (20 MHz) with aligned rising edges. scan_mode bypasses the reset
synchronizers, so that shifting never clears a chain, and the reset pins
then reach the flops directly. The tester must therefore hold all three
resets high while shifting. The clock gates take scan_en as their test
enable. The shift mode was signed off with +16.98 ns of setup and +0.050 ns of
hold slack, the hold on core_rst_n into its synchronizer's first stage.

Supply
------

The supply pins are the met5 straps VDD and VSS, 37 of each, which run from
the west to the east edge. They come in pairs of 3.2 um straps every 56 um,
and a pair of 1.6 um straps lies at each end of each macro row. Signals use
met1 to met4 only, so met5 between the straps is free for the chip.

The IR analysis fed every strap only at its two ends (x = 1.00 and
2,411.24 um), 74 points for each rail, and counted 4 mW for every SRAM. On
that basis the block drops 0.64% on VDD (11.5 mV at u_gen_a) and 0.61% on
VSS (11.0 mV at u_gen_b), against 3%. The top must feed every strap at both
ends on met5. Its own drop up to those points adds to the block's, so with
the same 3% per rail the top keeps 2.36% for itself.

Power
-----

The block draws 145.6 mW at tt_025C_1v80 in the func mode, with the
activity of the testbench's workload run: six slots back to back at depth
4 with all 16 codes.

==============  ========
part            mW
==============  ========
registers       43.6
logic           17.7
clock tree      20.0
SRAMs           64.4
total           145.6
==============  ========

Of the SRAMs' share, 40.0 mW is the 4 mW a macro that sign-off adds to what
their view states. Leakage is 0.2 mW. The activity comes from a run without
cell delays, so glitch power is left out.

Estimates
---------

The SRAM macros have a typical view only (TT, 1.8 V, 25 C), which every
corner reads with a 10% derate on the macros' own delays. Every path into or
out of a macro is therefore an estimate at ss and ff, and so are the power
and IR figures, which take the macros' power from that view and 4 mW each.
None of the port paths above passes through a macro.
