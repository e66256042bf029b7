// Response input: AXI4-Stream slave into the response macro
//
// Beat 31k + c of a response goes to word 31k + c of u_resp. Once a response
// has ended (on resp_tlast, or on beat 495 followed by discarded beats up to the
// next resp_tlast) the macro is held and resp_tready stays low until the
// sequencer releases it. A misplaced resp_tlast marks the response bad. Beats
// pass a three-word buffer, because a word may still hold the previous slot's
// z, which frees from word 160 up as the back-substitution reads it.
module jd_resp_in (
  input  logic        clk,
  input  logic        rst_n,

  // response stream
  input  logic        resp_tvalid,
  output logic        resp_tready,
  input  logic [31:0] resp_tdata,
  input  logic        resp_tlast,

  // u_resp port 0 writes
  output logic        m_csb,
  output logic [8:0]  m_addr,
  output logic [31:0] m_din,

  // to and from the sequencer
  output logic        resp_done,
  output logic        resp_bad,
  output logic        resp_held,
  output logic        macro_active,
  input  logic        resp_release,
  input  logic [9:0]  free_ptr,
  input  logic        write_block
);

  localparam logic [8:0] LAST_BEAT = 9'd495;

  typedef enum logic [1:0] {
    RESP_FREE,
    RESP_DISCARD,
    RESP_FLUSH,
    RESP_HELD
  } resp_state_t;

  resp_state_t state;
  logic [8:0]  beat;
  logic        take;
  logic        push;
  logic        pop;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        last_bad;

  assign take = resp_tvalid & resp_tready;
  assign push = take & (state == RESP_FREE);
  assign fill_next = fill + 2'(push) - 2'(pop);

  // Beat count and state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESP_FREE;
      beat <= 9'd0;
      resp_tready <= 1'b0;
      resp_done <= 1'b0;
      resp_bad <= 1'b0;
      last_bad <= 1'b0;
    end else begin
      resp_done <= 1'b0;
      case (state)
        RESP_FREE: begin
          resp_tready <= (fill_next <= 2'd1);
          if (take) begin
            beat <= beat + 9'd1;
            if (resp_tlast) begin
              state <= RESP_FLUSH;
              resp_tready <= 1'b0;
              last_bad <= (beat != LAST_BEAT);
            end else if (beat == LAST_BEAT) begin
              state <= RESP_DISCARD;
              resp_tready <= 1'b1;
            end
          end
        end
        RESP_DISCARD: begin
          resp_tready <= 1'b1;
          if (take && resp_tlast) begin
            state <= RESP_FLUSH;
            resp_tready <= 1'b0;
            last_bad <= 1'b1;
          end
        end

        // The response counts as in once its last buffered beat is written.
        RESP_FLUSH: begin
          resp_tready <= 1'b0;
          if (fill_next == 2'd0) begin
            state <= RESP_HELD;
            resp_done <= 1'b1;
            resp_bad <= last_bad;
          end
        end
        default: begin
          resp_tready <= 1'b0;
          beat <= 9'd0;
          if (resp_release) begin
            state <= RESP_FREE;
            resp_tready <= 1'b1;
          end
        end
      endcase
    end
  end

  assign resp_held = (state == RESP_HELD);

  // Beat buffer and macro write
  // A beat is written once its word is free and the back-substitution does not
  // read z in that cycle. The port inputs are registered, so they see a full
  // cycle.
  logic [40:0] buffer [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [8:0]  head_word;

  assign head_word = buffer[head][40:32];
  assign pop = (fill != 2'd0) & ({1'b0, head_word} < free_ptr) & ~write_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      head <= 2'd0;
      tail <= 2'd0;
      m_csb <= 1'b1;
      m_addr <= 9'd0;
      m_din <= 32'd0;
    end else begin
      fill <= fill_next;
      if (push) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      m_csb <= ~pop;
      m_addr <= head_word;
      m_din <= buffer[head][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail] <= {beat, resp_tdata};
    end
  end

  assign macro_active = ~resp_held | ~m_csb;

endmodule
