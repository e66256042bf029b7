// Burst writer: chips from the sample FIFO into the burst macros
//
// The writer takes chips from the head of the sample FIFO, checks the framing
// of each slot and writes chip w of field f into word w of burst macro f. A chip
// waits in the FIFO while word w is not below the sequencer's free pointer for
// that macro. A framing error, a lost chip or an rx reset drops the slot being
// received, and its later chips are ignored until the next first chip of field 0.
// A slot that never reaches the macros (its first chip lost at the FIFO, or
// ahead of a loss or an rx reset in the FIFO) is reported as void, and the
// sequencer counts it as started and dropped at once.
module jd_burst_writer
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample FIFO read side
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [27:0] r_data,
  input  logic [4:0]  r_breaks,
  input  logic [4:0]  r_losses,
  input  logic [3:0]  r_lost_slots,
  input  logic [4:0]  r_firsts,

  // register copy
  input  logic        cfg_enable,

  // free pointers and the drop request from the sequencer
  input  logic [9:0]  free_ptr0,
  input  logic [9:0]  free_ptr1,
  input  logic        drop_rx,

  // write request to a burst macro, port 0
  output logic        w_req,
  output logic        w_field,
  output logic [8:0]  w_addr,
  output logic [31:0] w_data,
  input  logic        w_grant,

  // slot events
  output logic        slot_start,
  output logic        field_done,
  output logic        field_done_field,
  output logic        drop_overrun,
  output logic        drop_framing,
  output logic        void_overrun,
  output logic        void_framing,
  output logic        slot_waiting
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_FIELD,
    RX_WAIT1
  } rx_state_t;

  rx_state_t state;
  logic      cur_field;
  logic [8:0] word_count;
  logic      w_last;

  // head entry
  logic        head_broken;
  logic        head_lost;
  logic        head_first;
  logic        head_field;
  logic [11:0] head_q;
  logic [11:0] head_i;

  assign head_broken = r_data[27];
  assign head_lost = r_data[26];
  assign head_first = r_data[25];
  assign head_field = r_data[24];
  assign head_q = r_data[23:12];
  assign head_i = r_data[11:0];

  logic receiving;
  logic new_slot;
  logic target_field;
  logic [8:0] target_word;
  logic [9:0] target_ptr;
  logic word_free;

  assign receiving = (state != RX_IDLE);
  assign new_slot = head_first & ~head_field;

  always_comb begin
    target_field = cur_field;
    target_word = word_count;
    if (state == RX_IDLE) begin
      target_field = 1'b0;
      target_word = 9'd0;
    end
    if (state == RX_WAIT1) begin
      target_field = 1'b1;
      target_word = 9'd0;
    end
  end

  assign target_ptr = target_field ? free_ptr1 : free_ptr0;
  assign word_free = ({1'b0, target_word} < target_ptr);

  // Breaks and losses
  // break_pending counts rx resets, and loss_pending runs of lost chips, whose
  // next written entry has not been taken yet. Each came after every entry
  // already taken, and after the head too unless the head is the entry that
  // follows it.
  logic [4:0] breaks_taken;
  logic [4:0] break_pending;
  logic       break_after_head;
  logic [4:0] losses_taken;
  logic [4:0] loss_pending;
  logic       loss_after_head;
  logic [3:0] lost_slots_seen;
  logic [3:0] lost_slots_due;

  assign break_pending = r_breaks - breaks_taken;
  assign break_after_head = break_pending != {4'd0, r_valid & head_broken};
  assign loss_pending = r_losses - losses_taken;
  assign loss_after_head = loss_pending != {4'd0, r_valid & head_lost};

  // Head decision
  // Entries are looked at only while the write register is empty, so a drop never
  // races a pending write. Drops leave the entry in the FIFO and it is looked at
  // again from the idle state on the next cycle. Two drop events are at least two
  // cycles apart, so that the register block, on clk_core / 2, sees each toggle.
  logic event_gap;
  logic head_seen;
  logic do_drop;
  logic do_write;
  logic do_skip;
  logic do_void;
  logic void_break;
  logic start_field;
  logic loss_drop;
  logic receiving_blocked;
  logic void_lost;
  logic reset_drop;
  logic [4:0] firsts_taken;
  logic [4:0] firsts_held;

  assign reset_drop = ~drop_rx & ~event_gap & receiving & (break_pending != 5'd0);
  assign loss_drop = ~drop_rx & ~event_gap & receiving & (break_pending == 5'd0)
                     & ((loss_pending != 5'd0) | (lost_slots_due != 4'd0));
  assign void_lost = ~event_gap & ~receiving & (lost_slots_due != 4'd0);
  assign head_seen = r_valid & ~w_req & ~drop_rx & ~event_gap & ~receiving_blocked
                     & (lost_slots_due == 4'd0);

  always_comb begin
    do_drop = 1'b0;
    do_write = 1'b0;
    do_skip = 1'b0;
    do_void = 1'b0;
    void_break = 1'b0;
    start_field = 1'b0;
    if (head_seen) begin
      case (state)
        RX_IDLE: begin
          if (new_slot && cfg_enable) begin
            if (break_after_head || loss_after_head) begin
              do_void = 1'b1;
              void_break = break_after_head;
            end else begin
              do_write = word_free;
              start_field = word_free;
            end
          end else begin
            do_skip = 1'b1;
          end
        end
        RX_FIELD: begin
          if (head_first || (head_field != cur_field)) begin
            do_drop = 1'b1;
          end else begin
            do_write = word_free;
          end
        end
        default: begin
          if (head_first && head_field) begin
            do_write = word_free;
            start_field = word_free;
          end else begin
            do_drop = 1'b1;
          end
        end
      endcase
    end
  end

  assign r_ready = do_write | do_skip | do_void;

  assign receiving_blocked = receiving
                             & ((break_pending != 5'd0) | (loss_pending != 5'd0) | (lost_slots_due != 4'd0));

  // Loss accounting
  // A first chip lost at the FIFO is due as a void slot before the writer looks
  // at another entry, so slots keep their order. A slot whose first chip waits
  // at the head is void if an rx reset or a loss comes after it.
  assign firsts_held = r_firsts - firsts_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breaks_taken <= '0;
      losses_taken <= '0;
      lost_slots_seen <= '0;
      lost_slots_due <= '0;
      firsts_taken <= '0;
      event_gap <= 1'b0;
    end else begin
      lost_slots_seen <= r_lost_slots;
      lost_slots_due <= lost_slots_due + (r_lost_slots - lost_slots_seen) - 4'(void_lost);
      breaks_taken <= breaks_taken + 5'(r_ready & head_broken);
      losses_taken <= losses_taken + 5'(r_ready & head_lost);
      firsts_taken <= firsts_taken + 5'(r_ready & new_slot);
      event_gap <= reset_drop | loss_drop | do_drop | do_void | (void_lost & cfg_enable);
    end
  end

  assign slot_waiting = (firsts_held != 5'd0) | (lost_slots_due != 4'd0);

  // Receive state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_IDLE;
      cur_field <= 1'b0;
      word_count <= 9'd0;
    end else if (drop_rx || reset_drop || do_drop || loss_drop) begin
      state <= RX_IDLE;
      word_count <= 9'd0;
    end else if (do_write) begin
      if (start_field) begin
        cur_field <= target_field;
        state <= RX_FIELD;
        word_count <= 9'd1;
      end else if (word_count == 9'(M - 1)) begin
        state <= cur_field ? RX_IDLE : RX_WAIT1;
        word_count <= 9'd0;
      end else begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Write register
  // Chips are stored shifted up by four bits, real part low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_req <= 1'b0;
      w_field <= 1'b0;
      w_addr <= 9'd0;
      w_data <= 32'd0;
      w_last <= 1'b0;
    end else if (do_write) begin
      w_req <= 1'b1;
      w_field <= target_field;
      w_addr <= target_word;
      w_data <= {head_q, 4'd0, head_i, 4'd0};
      w_last <= (target_word == 9'(M - 1));
    end else if (drop_rx || reset_drop || loss_drop) begin
      w_last <= 1'b0;
      w_req <= w_req & ~w_grant;
    end else if (w_grant) begin
      w_req <= 1'b0;
      w_last <= 1'b0;
    end
  end

  // Events
  // A field counts as complete once its last chip is in the macro. A drop of the
  // slot clears the last-chip mark, so a dropped field never reports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      field_done <= 1'b0;
      field_done_field <= 1'b0;
      drop_overrun <= 1'b0;
      drop_framing <= 1'b0;
      void_overrun <= 1'b0;
      void_framing <= 1'b0;
    end else begin
      slot_start <= do_write & start_field & ~target_field;
      field_done <= w_req & w_grant & w_last & ~drop_rx & ~reset_drop & ~loss_drop;
      field_done_field <= w_field;
      drop_overrun <= loss_drop;
      drop_framing <= do_drop | reset_drop;
      void_overrun <= (do_void & ~void_break) | (void_lost & cfg_enable);
      void_framing <= do_void & void_break;
    end
  end

endmodule
