Joint detector interface
========================

This is what the block shows at its ports and registers. A testbench written
from this page and ``spec.rst`` must be able to check every output.

Ports
-----

==================  ====  ======  ========  ===================================
port                dir   width   clock     meaning
==================  ====  ======  ========  ===================================
clk_core            in    1                 core clock, 78.125 MHz
clk_ctl             in    1                 register clock, clk_core / 2
rx_clk              in    1                 front-end clock, 15.36 MHz
core_rst_n          in    1       async     core reset, active low
ctl_rst_n           in    1       async     register reset, active low
rx_rst_n            in    1       async     front-end reset, active low
rx_valid            in    1       rx_clk    a chip sample is on rx_i, rx_q
rx_first            in    1       rx_clk    first chip of a field
rx_field            in    1       rx_clk    field of the chip: 0 first, 1 second
rx_i, rx_q          in    12      rx_clk    chip sample, two's complement
resp_tvalid         in    1       clk_core  AXI4-Stream response beat
resp_tready         out   1       clk_core
resp_tdata          in    32      clk_core  V entry: real 15:0, imaginary 31:16
resp_tlast          in    1       clk_core  last beat of a response
sym_tvalid          out   1       clk_core  AXI4-Stream soft symbol
sym_tready          in    1       clk_core
sym_tdata           out   32      clk_core  soft symbol: real 15:0, imag. 31:16
sym_tlast           out   1       clk_core  last symbol of the slot
sym_tuser           out   10      clk_core  field (9), symbol 0..21 (8:4),
                                            code (3:0)
axil_aw*, w*, b*    --    --      clk_ctl   AXI4-Lite write channels, 8-bit
                                            address, 32-bit data, wstrb
axil_ar*, r*        --    --      clk_ctl   AXI4-Lite read channels
irq                 out   1       clk_ctl   interrupt, active high, level
scan_en             in    1       --        scan shift enable
scan_mode           in    1       --        test mode: resets bypassed
scan_in, scan_out   in,   8       --        scan chains
                    out
==================  ====  ======  ========  ===================================

The AXI4-Lite ports are axil_awvalid, axil_awready, axil_awaddr[7:0],
axil_wvalid, axil_wready, axil_wdata[31:0], axil_wstrb[3:0], axil_bvalid,
axil_bready, axil_bresp[1:0], axil_arvalid, axil_arready, axil_araddr[7:0],
axil_rvalid, axil_rready, axil_rdata[31:0] and axil_rresp[1:0]. There is no
prot signal.

Chip samples
------------

A field is 367 chips, each marked by rx_valid for one rx_clk cycle. The
front end sends a chip every 12 rx_clk cycles, but any spacing of at least 6
rx_clk cycles is accepted. The first chip of a field has rx_first high, and
every chip of the field carries its field number on rx_field. A slot is field
0 followed by field 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - outcome
   * - rx_first with rx_field = 0
     - a new slot starts; a slot still being received is dropped (framing)
   * - rx_first with rx_field = 1 after 367 chips of field 0
     - field 1 starts
   * - rx_first with rx_field = 1 at any other time
     - framing: the slot is dropped, or the chip is ignored when no slot is
       being received
   * - a chip without rx_first after 367 chips of field 0, or whose rx_field
       differs from the field
     - framing: the slot is dropped
   * - chips while no slot is being received, or after field 1's 367th chip
     - ignored, no flag
   * - chip finds the sample FIFO full
     - overrun: the slot is dropped
   * - CTRL.ENABLE low at a slot's first chip
     - the slot is not started; its chips are ignored

A dropped slot sets its flag in ``STATUS`` (OVERRUN or FRAMING), counts in
``DROP_COUNT``, takes its response by count, and produces no symbols. Chips
of a dropped slot are discarded until the next rx_first with rx_field = 0.

Frame timing
~~~~~~~~~~~~

The front end sends each TD-SCDMA timeslot of 864 chips as two fields. Field
0 is the first 352-chip data field and the 15 chips after it, which the
channel spreads its last symbols into. Then come the rest of the 144-chip
midamble, field 1 (the second data field and 15 chips of the guard period)
and the last chip of the guard period. The block is sized for this timing:

==============================================  =====  =============  ===========
interval                                        chips  rx_clk cycles  core cycles
==============================================  =====  =============  ===========
chip period                                     1      12             61.035
one field                                       367    4,404          22,400
field 0's first chip to field 1's first chip    496    5,952          30,273
a slot's first chip to the next slot's first    864    10,368         52,734
chip, at least
field 1's first chip to the response's last     --     --             8,000
beat, at most
field 1's last chip to the slot's last symbol,  --     --             48,000
at most
==============================================  =====  =============  ===========

Chip times are counted from the rx_clk edge that samples the chip.

With the fields at these times, each response by its deadline and
sym_tready high, every slot is processed and its last symbol leaves within
the last row's bound. Slots may come further apart, and there may be any
number of idle slots between them.

The block does not measure this timing. A field or a slot whose first chip
comes sooner than the table allows, and a field whose chips come faster than
one every 12 rx_clk cycles (down to the 6 cycles given above), are taken and
processed like any other, with the same symbols, as long as every chip finds
room in the 16-entry sample FIFO. The latency bound is not given for them. A chip waits in the FIFO while the burst
word it needs still holds data of the slot before, so a slot that comes too
soon can overrun the FIFO. Then:

* the slot that the chip belongs to is dropped as an overrun (STATUS.OVERRUN,
  DROP_COUNT, and irq when IRQ_EN bit 1 is set), and its chips still
  to come are discarded. This holds when the lost chip is the slot's first
  chip, and when no chip follows the loss;
* the slots started before it are not touched, and every symbol of theirs
  comes out;
* the dropped slot takes its response by count and sends no symbol;
* the next slot starts at its first chip with rx_field = 0 and is processed
  like any other. Its own timing to the slots before it decides whether it
  meets the latency bound.

A loss also drops every other slot that still has chips in the FIFO, since
the block cannot tell which of them the lost chips belonged to. So when a
slot's last chips still wait there as the next slot's chips overflow it, the
earlier slot is dropped as well. Each dropped slot counts once in
DROP_COUNT and takes its own response.

Responses
---------

A response is 496 beats: beat 31k + c carries V[c][k], code k = 0 to 15,
chip c = 0 to 30, with resp_tlast on beat 495. A response may be sent before
the slot that it belongs to has started. Slots and responses are paired by
48-bit counts, so either may run up to 2^47 - 1 ahead of the other. Even
at one response every clk_core cycle that takes over 20 days.

resp_tready is low while core reset is active and high once it has ended.
After a response's resp_tlast it stays low until the block releases the
response macro, and it rises in the cycle after the release. The response of
a slot is released as follows, with the phases of the *Joint detector
specification* (section Passes and schedule):

==============================================  ============================
case                                            release
==============================================  ============================
DEPTH 1 to 3                                    when the slot's factor Schur
                                                steps end
DEPTH 4                                         when the slot's Schur replay
                                                starts to stream step 2
slot dropped                                    at once, or when its
                                                response has ended
response found bad before its slot has started  at once, and the slot is
                                                dropped as it starts
==============================================  ============================

Beats taken after the release pass a three-word buffer, and each waits there
until word 31k + c of the response macro is free. Words 0 to 159 are free at
once. Words from 160 up still hold the previous slot's field 0 z until that
field's back-substitution has read them, word w as it computes symbol 511 - w
of field 0, and the back-substitution stops while sym_tready holds back its
symbols. resp_tready falls when two beats are waiting, so it may fall in the
middle of a response while a beat's word is still held, and rises again as
the buffer drains. A sink that holds sym_tready low until a response has been
taken in full can therefore stop both streams.

================================================  ===========================
case                                              outcome
================================================  ===========================
resp_tlast before beat 495                        the response ends there;
                                                  STATUS.RESP_ERR; its slot
                                                  is dropped
no resp_tlast on beat 495                         later beats are taken and
                                                  discarded up to and with
                                                  the next resp_tlast;
                                                  STATUS.RESP_ERR; the slot
                                                  is dropped at that tlast
response of a slot already dropped                taken and discarded, with
                                                  STATUS.RESP_ERR if its
                                                  tlast is misplaced
================================================  ===========================

A slot dropped for its response counts in DROP_COUNT like any other.

Soft symbols
------------

Each completed slot sends the symbols of field 0 and then field 1. Within a
field, symbol i = 16k + j (symbol k, code j) goes out from i = 351 down to
0, skipping codes that the slot's CODE_MASK leaves out. sym_tdata is d_i as
``spec.rst`` defines it, sym_tuser = {field, k, j}, and sym_tlast is high on
the slot's last symbol (field 1, k = 0, the lowest active code). The master
holds sym_tvalid and its data until sym_tready. A slot whose mask is zero
sends nothing and still counts in SLOT_COUNT.

Latency. For every slot at the frame timing above (any DEPTH and
CODE_MASK, D = 4 with all codes active being the longest), the last symbol
leaves within 48,000 clk_core cycles of the last chip of field 1 being
presented on the rx port.

Stalls. While sym_tready is low, the back-substitution stops, so a stall
delays its own slot by its length. A long stall also delays later slots,
because the next response waits for field 0's z to be read (section
Responses) and the next slot's factor generator waits for the stalled
back-substitution. The limits below are the longest stalls after which no
slot is dropped and every slot meets the latency bound less its own stall.
They hold at ROT_CELLS = 2 and D = 4, with rx_clk at exactly 15.36 MHz, the
frame timing above and each response's last beat by its deadline. They have
no margin. With rx_clk 30 ppm fast, a stall of 5,209 cycles at field 1's
symbols drops a slot. They were measured on the RTL by
``make replay-limits`` (``tests/cases/replay_limits``), one cycle more
failing in each case, and the schedule model's figures are given beside
them:

==========================================================  ========  ========
sym_tready low                                              RTL       model
==========================================================  ========  ========
once, at the start of a slot's field 0 symbols              5,852     5,480
once, at the start of a slot's field 1 symbols              5,209     4,975
at the start of field 0's symbols in every slot (96 slots)  4,410     4,043
at the start of field 1's symbols in every slot (48 slots)  5,209     4,974
==========================================================  ========  ========

A stall in every slot of 4,411 to about 4,440 cycles at field 0's symbols
lets each response end a little later than the one before, and a slot is
dropped only after tens of slots, so 4,410 is the limit for runs of any
length. The model releases the response macro only once field 0's
back-substitution has read all of its z, later than the block does, so its
figures are lower.

Response rate. With the response macro released as above, a response sent at
one beat every 17 clk_core cycles or faster, ending by its deadline, keeps
every slot. At one beat every 18 cycles each response ends about 463 cycles
late and every slot is still kept, and at 19 the lateness grows from slot to
slot until a slot is dropped. A response offered as soon as resp_tready
allows is taken from about 8,450 cycles before its deadline at D = 4 (31,950
at D = 1), with resp_tready low for up to 3,960 cycles in spells of at most
31 cycles while its words are freed.

Registers
---------

Byte address, 32-bit registers on clk_ctl. Reads of undefined addresses
return 0 and writes to them are ignored; both answer OKAY. wstrb selects
bytes. Write address and data may come in any order, and the write takes
place one clk_ctl cycle after both are in, in the cycle that raises bvalid.
A read taken in or before that cycle returns the value from before the
write. A read and a write in the same cycle are both taken.

=======  ===========  ======  ==========  =======================================
address  name         access  reset       fields
=======  ===========  ======  ==========  =======================================
0x00     ID           RO      0x4A440100  block and revision
0x04     CTRL         RW      0x1         0: ENABLE, start new slots
0x08     DEPTH        RW      0x3         1:0: depth - 1
0x0C     CODE_MASK    RW      0xFFFF      15:0: active codes
0x10     SCALE        RW      0x33        2:0 RESP_SHIFT, 6:4 CHIP_SHIFT
0x14     STATUS       RW1C    0x0         see below
0x18     IRQ_EN       RW      0x0         the STATUS bits 4:0 that raise irq
0x1C     ZERO_PIVOT   RO      0x0         15:0: codes with a zero pivot in the
                                          last completed slot
0x20     DROP_COUNT   RO      0x0         15:0: slots dropped, saturating;
                                          cleared by any write, whatever
                                          its wstrb
0x24     SLOT_COUNT   RO      0x0         15:0: slots completed, wrapping
0x28     BUSY         RO      0x0         0: a slot is in flight, from its
                                          first chip until its last symbol
                                          or its drop
=======  ===========  ======  ==========  =======================================

STATUS bits, each set by its event and cleared by writing 1:

===  ========  ===============================================================
bit  name      set when
===  ========  ===============================================================
0    DONE      a slot sent its last symbol (or completed with mask zero)
1    OVERRUN   a slot was dropped because the sample FIFO overflowed
2    FRAMING   a slot was dropped for a framing error, or by rx reset
3    RESP_ERR  a response had its tlast in the wrong place
4    PIVOT     a completed slot had a zero pivot on an active code
===  ========  ===============================================================

irq is high while (STATUS & IRQ_EN) is nonzero. An event and a write of 1
to the same bit in the same cycle leave the bit set.

A write to CTRL, DEPTH, CODE_MASK or SCALE applies to every slot whose first
chip the rx port samples at least 4 clk_core cycles after bvalid rises. A
slot whose first chip waits in the sample FIFO takes the values in force
when the chip leaves it. A slot already started keeps its copy. During ctl
reset the AXI4-Lite ready signals are low and irq is low.
