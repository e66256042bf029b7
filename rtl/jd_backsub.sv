// Back-substitution of one field, R d = z, from symbol 351 down to 0.
// Each row reads its factor entries in decreasing column order, ending with the
// diagonal word that carries the reciprocal, and one complex multiply-accumulate
// takes a term a cycle. The row's sum then goes through the reciprocal multiply
// into a window of recent results, which feeds the next rows, and active codes
// go out as soft symbols through a small FIFO.
module jd_backsub (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        field,
  input  logic [1:0]  depth_m1,
  input  logic [15:0] mask,
  input  logic        last_field,
  output logic        busy,
  output logic        done,
  output logic [15:0] zero_pivot,

  output logic        z_rd,
  output logic [8:0]  z_addr,
  input  logic [31:0] z_rdata,
  output logic [9:0]  z_free_ptr,

  output logic        f_rd,
  output logic [1:0]  f_sel,
  output logic        z_rd_next,
  output logic        f_rd_next,
  output logic [1:0]  f_sel_next,
  output logic [8:0]  f_addr,
  input  logic [31:0] f_rdata,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic [9:0]  sym_user,
  output logic        sym_last
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [8:0] LAST_INDEX = 9'd351;
  localparam logic [4:0] LAST_BLOCK = 5'd21;

  // Slot settings
  logic        cfg_field;
  logic [1:0]  cfg_depth_m1;
  logic [15:0] cfg_mask;
  logic        cfg_last_field;
  logic [3:0]  lowest_code;
  logic [3:0]  lowest_code_next;

  always_comb begin
    lowest_code_next = 4'd0;
    for (int code = 15; code >= 0; code--) begin
      if (mask[code]) begin
        lowest_code_next = 4'(code);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      cfg_field <= field;
      cfg_depth_m1 <= depth_m1;
      cfg_mask <= mask;
      cfg_last_field <= last_field;
      lowest_code <= lowest_code_next;
    end
  end

  // Pipeline state, declared ahead of the issue logic that watches it
  logic        tok0_valid;
  logic        tok0_diag;
  logic        tok0_first;
  logic [8:0]  tok0_index;
  logic [4:0]  tok0_slot;
  logic        tok1_valid;
  logic        tok1_diag;
  logic        tok1_first;
  logic [4:0]  tok1_slot;
  logic        tok2_valid;
  logic        tok2_diag;
  logic        tok2_first;
  logic [4:0]  tok2_slot;
  logic        tok3_valid;
  logic        tok3_diag;
  logic        tok3_first;
  logic        tok4_valid;
  logic        tok4_diag;
  logic        tok4_first;
  logic        tok5_valid;
  logic        tok5_diag;
  logic        tok5_first;
  logic        res1_valid;
  logic        res2_valid;
  logic        res3_valid;
  logic [8:0]  diag_index;
  logic [8:0]  low_done;
  logic [2:0]  pending;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  // Row and column walk
  // A start while busy is ignored.
  logic       issuing;
  logic       finish;
  logic [8:0] row_index;
  logic [4:0] column;
  logic [4:0] block;
  logic [3:0] code;
  logic [4:0] last_column;
  logic [8:0] need_index;
  logic [8:0] ready_index;
  logic       is_diag;
  logic       is_first;
  logic       term_ready;
  logic       credit_ok;
  logic       advance;

  assign block = row_index[8:4];
  assign code = row_index[3:0];
  assign last_column = block == LAST_BLOCK ? 5'd15 : 5'd31;
  assign is_diag = column == {1'b0, code};
  assign is_first = column == last_column;
  assign need_index = {block, 4'd0} + {4'd0, column};

  // A term may issue once its symbol is in the window by the time the token
  // reads it, two cycles after issue. Results come out in decreasing index
  // order, so the one still in flight bounds what is ready.
  always_comb begin
    if (res1_valid || res2_valid || res3_valid) begin
      ready_index = diag_index;
    end else begin
      ready_index = low_done;
    end
  end

  assign term_ready = need_index >= ready_index;
  assign credit_ok = !cfg_mask[code] || pending < 3'(FIFO_DEPTH);
  assign advance = issuing && (is_diag ? credit_ok : term_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      row_index <= '0;
      column <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      row_index <= LAST_INDEX;
      column <= 5'd15;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      if (advance) begin
        if (!is_diag) begin
          column <= column - 5'd1;
        end else if (row_index == 9'd0) begin
          issuing <= 1'b0;
        end else begin
          row_index <= row_index - 9'd1;
          column <= code == 4'd0 ? 5'd31 : last_column;
        end
      end
    end
  end

  // Memory requests
  // The next cycle's requests also go out, so that other users of the macros
  // can keep clear of them.
  assign z_rd_next = advance && is_first;
  assign f_rd_next = advance;
  assign f_sel_next = block >= {3'd0, cfg_depth_m1} ? cfg_depth_m1 : block[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_rd <= 1'b0;
      z_rd <= 1'b0;
      f_sel <= '0;
      f_addr <= '0;
      z_addr <= '0;
    end else begin
      f_rd <= f_rd_next;
      z_rd <= z_rd_next;
      if (advance) begin
        f_sel <= f_sel_next;
        f_addr <= {code, column};
        z_addr <= ~row_index;
      end
    end
  end

  // Token pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok0_valid <= 1'b0;
      tok1_valid <= 1'b0;
      tok2_valid <= 1'b0;
      tok3_valid <= 1'b0;
      tok4_valid <= 1'b0;
      tok5_valid <= 1'b0;
    end else begin
      tok0_valid <= advance;
      tok1_valid <= tok0_valid;
      tok2_valid <= tok1_valid;
      tok3_valid <= tok2_valid;
      tok4_valid <= tok3_valid;
      tok5_valid <= tok4_valid;
    end
  end

  always_ff @(posedge clk) begin
    tok0_diag <= is_diag;
    tok0_first <= is_first;
    tok0_index <= row_index;
    tok0_slot <= need_index[4:0];

    tok1_diag <= tok0_diag;
    tok1_first <= tok0_first;
    tok1_slot <= tok0_slot;

    tok2_diag <= tok1_diag;
    tok2_first <= tok1_first;
    tok2_slot <= tok1_slot;

    tok3_diag <= tok2_diag;
    tok3_first <= tok2_first;

    tok4_diag <= tok3_diag;
    tok4_first <= tok3_first;

    tok5_diag <= tok4_diag;
    tok5_first <= tok4_first;
  end

  // Row of the diagonal in flight
  // A row's last term before its diagonal reads the row just above, so it waits
  // until that row's result is in the window. Diagonals therefore enter the
  // pipeline 8 or more cycles apart, and one register holds the row index from
  // tok1 to res3 in place of a copy at every stage.
  always_ff @(posedge clk) begin
    if (tok0_valid && tok0_diag) begin
      diag_index <= tok0_index;
    end
  end

  // Freed burst words
  // A z word counts as read one cycle after its request leaves, so a write to it
  // can only reach the macro after the read. The pointer reads 512 while idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_free_ptr <= 10'd512;
    end else if (start && !busy) begin
      z_free_ptr <= 10'd160;
    end else if (finish) begin
      z_free_ptr <= 10'd512;
    end else if (tok0_valid && tok0_first) begin
      z_free_ptr <= 10'd512 - {1'b0, tok0_index};
    end
  end

  // Read data and window operand
  // Factor data arrives through the top's macro select, so it is registered
  // here before the multiplier.
  logic [31:0] window [0:31];
  logic [31:0] operand;
  logic [31:0] entry;
  logic [31:0] z_word;

  always_ff @(posedge clk) begin
    operand <= window[tok2_slot];
    entry <= f_rdata;
    z_word <= z_rdata;
  end

  // Zero pivots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pivot <= '0;
    end else if (start && !busy) begin
      zero_pivot <= '0;
    end else if (tok3_valid && tok3_diag && entry[31:16] == 16'd0 && cfg_mask[diag_index[3:0]]) begin
      zero_pivot[diag_index[3:0]] <= 1'b1;
    end
  end

  // Partial products of R times d
  // Each 16 x 16 product is split on the low byte of d so that a cycle holds
  // only a 16 x 8 array, and the halves are added in the next stage.
  logic signed [15:0] entry_re;
  logic signed [15:0] entry_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  assign entry_re = entry[15:0];
  assign entry_im = entry[31:16];
  assign operand_re = operand[15:0];
  assign operand_im = operand[31:16];

  logic signed [23:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ir_low;
  logic signed [23:0] ir_high;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic [15:0]        reciprocal;

  always_ff @(posedge clk) begin
    rr_low <= entry_re * $signed({1'b0, operand_re[7:0]});
    rr_high <= entry_re * $signed(operand_re[15:8]);
    ii_low <= entry_im * $signed({1'b0, operand_im[7:0]});
    ii_high <= entry_im * $signed(operand_im[15:8]);
    ri_low <= entry_re * $signed({1'b0, operand_im[7:0]});
    ri_high <= entry_re * $signed(operand_im[15:8]);
    ir_low <= entry_im * $signed({1'b0, operand_re[7:0]});
    ir_high <= entry_im * $signed(operand_re[15:8]);
  end

  // Burst word and reciprocal of the row
  // Both are taken once at tok3 and held until used, z at tok5 and the
  // reciprocal at res1. Row firsts are two or more cycles apart and diagonals
  // eight or more, so neither is overwritten before its use. The valid bit
  // gates the capture, because a stalled first token repeats its first bit
  // down the unused stages.
  always_ff @(posedge clk) begin
    if (tok3_valid && tok3_first) begin
      z_re <= z_word[15:0];
      z_im <= z_word[31:16];
    end
    if (tok3_valid && tok3_diag) begin
      reciprocal <= entry[31:16];
    end
  end

  // Complex product
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low);
    product_im <= (33'(ri_high) <<< 8) + 33'(ri_low) + (33'(ir_high) <<< 8) + 33'(ir_low);
  end

  // Accumulation
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  assign base_re = tok5_first ? 40'(z_re) <<< 12 : acc_re;
  assign base_im = tok5_first ? 40'(z_im) <<< 12 : acc_im;

  always_ff @(posedge clk) begin
    if (tok5_valid && !tok5_diag) begin
      acc_re <= base_re - 40'(product_re);
      acc_im <= base_im - 40'(product_im);
    end
  end

  // Row result, t = sat(acc >>> 8, 24)
  function automatic logic signed [23:0] scale_sum(logic signed [39:0] sum);
    logic signed [31:0] shifted;
    shifted = 32'(sum >>> 8);
    if (shifted > 32'sh007F_FFFF) begin
      return 24'sh7F_FFFF;
    end
    if (shifted < -32'sh0080_0000) begin
      return -24'sh80_0000;
    end
    return shifted[23:0];
  endfunction

  logic signed [23:0] t_re;
  logic signed [23:0] t_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res1_valid <= 1'b0;
    end else begin
      res1_valid <= tok5_valid && tok5_diag;
    end
  end

  always_ff @(posedge clk) begin
    t_re <= scale_sum(base_re);
    t_im <= scale_sum(base_im);
  end

  // Reciprocal multiply, split on the low byte of u as above
  logic signed [31:0] tu_re_low;
  logic signed [31:0] tu_re_high;
  logic signed [31:0] tu_im_low;
  logic signed [31:0] tu_im_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res2_valid <= 1'b0;
      res3_valid <= 1'b0;
    end else begin
      res2_valid <= res1_valid;
      res3_valid <= res2_valid;
    end
  end

  always_ff @(posedge clk) begin
    tu_re_low <= t_re * $signed({1'b0, reciprocal[7:0]});
    tu_re_high <= t_re * $signed({1'b0, reciprocal[15:8]});
    tu_im_low <= t_im * $signed({1'b0, reciprocal[7:0]});
    tu_im_high <= t_im * $signed({1'b0, reciprocal[15:8]});
  end

  logic signed [39:0] scaled_re;
  logic signed [39:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= (40'(tu_re_high) <<< 8) + 40'(tu_re_low);
    scaled_im <= (40'(tu_im_high) <<< 8) + 40'(tu_im_low);
  end

  // Symbol, d = sat(t u >>> 16, 16)
  function automatic logic [15:0] symbol_part(logic signed [39:0] scaled);
    logic signed [23:0] shifted;
    shifted = 24'(scaled >>> 16);
    if (shifted > 24'sh00_7FFF) begin
      return 16'h7FFF;
    end
    if (shifted < -24'sh00_8000) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [31:0] symbol;
  logic        push;

  assign symbol = {symbol_part(scaled_im), symbol_part(scaled_re)};
  assign push = res3_valid && cfg_mask[diag_index[3:0]];

  always_ff @(posedge clk) begin
    if (res3_valid) begin
      window[diag_index[4:0]] <= symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_done <= LAST_INDEX + 9'd1;
    end else if (start && !busy) begin
      low_done <= LAST_INDEX + 9'd1;
    end else if (res3_valid) begin
      low_done <= diag_index;
    end
  end

  // Symbol FIFO
  // Every active row takes a credit when its diagonal issues and returns it when
  // its symbol leaves, so the rows in flight always fit and sym_ready can stall
  // the walk without stopping the pipeline. The field and the last flag come
  // from the slot settings at the output, because a new start is only taken
  // once the FIFO is empty.
  logic [40:0] fifo_data [0:FIFO_DEPTH-1];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [8:0]  sym_index;

  assign fifo_pop = sym_valid && sym_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= {diag_index, symbol};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pending <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(fifo_pop);
      pending <= pending + 3'(advance && is_diag && cfg_mask[code]) - 3'(fifo_pop);
    end
  end

  assign sym_valid = fifo_count != 3'd0;
  assign sym_index = fifo_data[fifo_read][40:32];
  assign sym_last = cfg_last_field && sym_index[8:4] == 5'd0 && sym_index[3:0] == lowest_code;
  assign sym_user = {cfg_field, sym_index};
  assign sym_data = fifo_data[fifo_read][31:0];

  // End of the field
  // The field is done once its last symbol has left, and a new start is taken
  // in the same cycle as done.
  logic in_flight;

  assign in_flight = tok0_valid || tok1_valid || tok2_valid || tok3_valid || tok4_valid
                     || tok5_valid || res1_valid || res2_valid || res3_valid || sym_valid;
  assign finish = busy && !issuing && !in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

endmodule
