// Sequencer: slots, passes, address generators and macro port selection
//
// A slot sits in the receive stage while its chips come in, moves to the pass
// stage once field 0 is in, and each finished pass queues a back-substitution
// job. The pass engine runs one field at a time through the generator, the
// copies and the Schur steps, loading rows into the array, streaming the other
// rows through it and writing every result back. Every macro pin is driven from
// a register, so a read issued in cycle t reaches the array in cycle t + 4.
module jd_seq
  import jd_pkg::*;
#(
  parameter int CELL_LATENCY = 28,
  parameter int UNLOAD_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // register copy
  input  logic [1:0]  cfg_depth_m1,
  input  logic [15:0] cfg_mask,
  input  logic [7:0]  cfg_scale,

  // burst writer
  input  logic        bw_slot_start,
  input  logic        bw_field_done,
  input  logic        bw_field_done_field,
  input  logic        bw_drop_overrun,
  input  logic        bw_drop_framing,
  input  logic        bw_w_req,
  output logic [9:0]  free_ptr0,
  output logic [9:0]  free_ptr1,
  output logic        drop_rx,

  // response input
  input  logic        resp_done,
  input  logic        resp_bad,
  input  logic        resp_held,
  input  logic        resp_macro_active,
  output logic        resp_release,

  // burst macro of the field in work, port 0
  output logic        bst_req,
  output logic        bst_field,
  output logic        bst_web,
  output logic [8:0]  bst_addr,
  output logic [31:0] bst_din,
  input  logic [31:0] bst_dout_f0,
  input  logic [31:0] bst_dout_f1,

  // u_resp reads, port 0
  output logic        rsp_csb,
  output logic [8:0]  rsp_addr,
  input  logic [31:0] rsp_dout,

  // u_gen_a
  output logic        ga_csb0,
  output logic [8:0]  ga_addr0,
  output logic [31:0] ga_din0,
  output logic        ga_csb1,
  output logic [8:0]  ga_addr1,
  input  logic [31:0] ga_dout1,

  // u_gen_b
  output logic        gb_csb0,
  output logic [8:0]  gb_addr0,
  output logic [31:0] gb_din0,
  output logic        gb_csb1,
  output logic [8:0]  gb_addr1,
  input  logic [31:0] gb_dout1,

  // u_z
  output logic        z_csb0,
  output logic [8:0]  z_addr0,
  output logic [31:0] z_din0,
  output logic        z_csb1,
  output logic [8:0]  z_addr1,
  input  logic [31:0] z_dout1,

  // factor macro writes, port 0
  output logic        fac_req,
  output logic [1:0]  fac_sel,
  output logic [8:0]  fac_addr,
  output logic [31:0] fac_din,

  // rotation array
  output logic        arr_mode_hyp,
  output logic        arr_cell_clear,
  output logic        arr_load_valid,
  output logic [1:0]  arr_load_cell,
  output logic [5:0]  arr_load_pos,
  output logic [17:0] arr_load_re,
  output logic [17:0] arr_load_im,
  output logic [4:0]  arr_load_pivot_pos,
  output logic        arr_load_row_valid,
  output logic        arr_s_valid,
  output logic        arr_s_first,
  output logic        arr_s_last,
  output logic [5:0]  arr_s_pos,
  output logic [31:0] arr_s_data,
  input  logic        arr_o_valid,
  input  logic        arr_o_last,
  input  logic [5:0]  arr_o_pos,
  input  logic [31:0] arr_o_data,
  output logic        arr_unload_req,
  output logic [1:0]  arr_unload_cell,
  output logic [5:0]  arr_unload_pos,
  input  logic [31:0] arr_unload_data,

  // reciprocal of a factor diagonal
  output logic        rc_start,
  output logic [15:0] rc_a,
  input  logic        rc_done,
  input  logic [15:0] rc_u,

  // back-substitution
  output logic        bs_start,
  output logic        bs_field,
  output logic [1:0]  bs_depth_m1,
  output logic [15:0] bs_mask,
  output logic        bs_last_field,
  input  logic        bs_done,
  input  logic [15:0] bs_zero_pivot,
  input  logic [9:0]  bs_z_free_ptr,

  // last symbol taken at the port
  input  logic        sym_last_sent,

  // to the registers
  output logic        ev_done_toggle,
  output logic        ev_overrun_toggle,
  output logic        ev_framing_toggle,
  output logic        ev_resp_err_toggle,
  output logic        ev_resp_drop_toggle,
  output logic [15:0] core_zero_pivot,
  output logic        core_busy,

  // clock gate enables
  output logic        en_array,
  output logic        en_backsub,
  output logic        en_burst,
  output logic        en_resp,
  output logic        en_gen,
  output logic        en_z,
  output logic        en_factor
);

  localparam logic [5:0] LAST_POS = 6'd53;
  localparam logic [4:0] CELLS = 5'(ROT_CELLS);
  localparam logic [9:0] Z_FIRST_WORD = 10'd160;
  localparam logic [9:0] ALL_FREE = 10'd512;

  // Slot stages

  // receive stage
  logic        rx_valid;
  logic [7:0]  rx_serial;
  logic [1:0]  rx_depth_m1;
  logic [15:0] rx_mask;
  logic [5:0]  rx_scale;
  logic        rx_f0_done;
  logic        rx_f1_done;
  logic        rx_linked;

  // pass stage
  logic        ps_valid;
  logic [7:0]  ps_serial;
  logic [1:0]  ps_depth_m1;
  logic [15:0] ps_mask;
  logic [5:0]  ps_scale;
  logic        ps_f1_ready;
  logic        ps_next_field;

  // back-substitution jobs, head first
  logic [1:0]  job_count;
  logic        job_field [2];
  logic [1:0]  job_depth_m1 [2];
  logic [15:0] job_mask [2];
  logic        job_wait [2];

  // running back-substitution
  logic        bs_running;
  logic        bs_cur_last;
  logic        bs_cur_mask_zero;
  logic        tlast_pending;
  logic        tlast_seen;

  // burst macro ownership
  logic [1:0]  burst_lock;
  logic [1:0]  burst_held;

  // slot and response counts
  logic [7:0]  slot_count;
  logic [7:0]  resp_count;
  logic [7:0]  resp_serial;

  // pass engine state, declared here for the stage logic
  typedef enum logic [3:0] {
    E_IDLE,
    E_CLEAR,
    E_LOAD,
    E_STREAM,
    E_DRAIN,
    E_COPY,
    E_UNLOAD,
    E_SWAP,
    E_FLUSH,
    E_ABORT,
    E_END
  } eng_state_t;

  eng_state_t  eng_state;
  logic        eng_hyp;
  logic        eng_field;
  logic        eng_dead;
  logic [1:0]  eng_depth_m1;
  logic [15:0] eng_mask;
  logic [5:0]  eng_scale;
  logic [1:0]  eng_step;
  logic [4:0]  row_base;
  logic        gen_done;
  logic        pass_end;
  logic        pass_start;
  logic        eng_busy;

  assign eng_busy = (eng_state != E_IDLE);

  // Response owner
  // The response's serial is taken on resp_done, one cycle after resp_held
  // rises, so the held response is judged only from the cycle after. A bad
  // response for a slot that has not started is released at once and counted
  // in doomed_ahead, and the slot is dropped when it starts.
  logic [7:0] resp_ahead;
  logic [2:0] doomed_ahead;
  logic       rx_doomed;
  logic       resp_doom;
  logic       doom_kill;
  logic resp_present;
  logic own_rx;
  logic own_ps;
  logic resp_unstarted;
  logic resp_orphan;
  logic resp_kill;
  logic ps_resp_ok;

  assign resp_present = resp_held & ~resp_done;
  assign own_rx = rx_valid & (rx_serial == resp_serial);
  assign own_ps = ps_valid & (ps_serial == resp_serial);
  assign resp_ahead = resp_serial - slot_count;
  assign resp_unstarted = ~resp_ahead[7];
  assign resp_orphan = resp_present & ~own_rx & ~own_ps & ~resp_unstarted;
  assign resp_kill = resp_present & resp_bad & (own_rx | own_ps);
  assign resp_doom = resp_present & resp_bad & resp_unstarted & ~own_rx & ~own_ps & ~bw_slot_start;
  assign doom_kill = rx_valid & rx_doomed;
  assign ps_resp_ok = resp_present & ~resp_bad & own_ps;

  // Kills
  // A slot dies by a writer drop while it is received, or by a bad response.
  // The receive stage and the pass stage can hold the same slot (rx_linked).
  logic bw_drop;
  logic rx_kill;
  logic ps_kill;
  logic ps_kill_idle;

  assign bw_drop = (bw_drop_overrun | bw_drop_framing) & rx_valid;
  assign rx_kill = bw_drop | (resp_kill & own_rx) | doom_kill;
  assign ps_kill = (rx_kill & rx_linked) | (resp_kill & own_ps);
  assign ps_kill_idle = ps_kill & ~(eng_busy & ~eng_dead);

  // Stage movement
  logic rx_to_ps;
  logic f1_event;
  logic f0_event;

  assign f0_event = bw_field_done & ~bw_field_done_field & rx_valid & ~rx_kill;
  assign f1_event = bw_field_done & bw_field_done_field & rx_valid & ~rx_kill;
  assign rx_to_ps = ~ps_valid & rx_valid & rx_f0_done & ~rx_linked & ~rx_kill;

  // Pass start
  logic job_room;

  assign job_room = (job_count < 2'd2);
  assign pass_start = ~eng_busy & ~pass_end & ps_valid & ps_resp_ok & ~ps_kill & job_room & (~ps_next_field | ps_f1_ready);

  // Job push at the end of a live pass
  logic job_push;
  logic job_push_wait;
  logic job_pop;
  logic job_drop_tail;
  logic bs_can_start;

  assign job_push = pass_end & ~eng_dead & ~ps_kill;
  assign job_push_wait = ~eng_field & ~ps_f1_ready & ~(f1_event & rx_linked);
  assign bs_can_start = ~bs_running & ~bs_start & (job_count != 2'd0) & ~job_wait[0] & ~tlast_pending;
  assign job_pop = bs_can_start;
  assign job_drop_tail = ps_kill & ~eng_busy & ps_next_field;

  // Receive stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_serial <= 8'd0;
      rx_depth_m1 <= 2'd0;
      rx_mask <= 16'd0;
      rx_scale <= 6'd0;
      rx_f0_done <= 1'b0;
      rx_f1_done <= 1'b0;
      rx_linked <= 1'b0;
      rx_doomed <= 1'b0;
      slot_count <= 8'd0;
    end else begin
      if (f0_event) begin
        rx_f0_done <= 1'b1;
      end
      if (f1_event) begin
        rx_f1_done <= 1'b1;
        if (rx_linked) begin
          rx_valid <= 1'b0;
          rx_linked <= 1'b0;
        end
      end
      if (rx_to_ps) begin
        if (rx_f1_done || f1_event) begin
          rx_valid <= 1'b0;
        end else begin
          rx_linked <= 1'b1;
        end
      end
      if (rx_kill) begin
        rx_valid <= 1'b0;
        rx_linked <= 1'b0;
        rx_doomed <= 1'b0;
      end
      if (bw_slot_start) begin
        rx_doomed <= (doomed_ahead != 3'd0);
        rx_valid <= 1'b1;
        rx_serial <= slot_count;
        rx_depth_m1 <= cfg_depth_m1;
        rx_mask <= cfg_mask;
        rx_scale <= {cfg_scale[6:4], cfg_scale[2:0]};
        rx_f0_done <= 1'b0;
        rx_f1_done <= 1'b0;
        rx_linked <= 1'b0;
        slot_count <= slot_count + 8'd1;
      end
    end
  end

  // Pass stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_serial <= 8'd0;
      ps_depth_m1 <= 2'd0;
      ps_mask <= 16'd0;
      ps_scale <= 6'd0;
      ps_f1_ready <= 1'b0;
      ps_next_field <= 1'b0;
    end else begin
      if (f1_event && rx_linked) begin
        ps_f1_ready <= 1'b1;
      end
      if (rx_to_ps) begin
        ps_valid <= 1'b1;
        ps_serial <= rx_serial;
        ps_depth_m1 <= rx_depth_m1;
        ps_mask <= rx_mask;
        ps_scale <= rx_scale;
        ps_f1_ready <= rx_f1_done | f1_event;
        ps_next_field <= 1'b0;
      end
      if (pass_end && !eng_dead) begin
        ps_next_field <= 1'b1;
        if (eng_field) begin
          ps_valid <= 1'b0;
        end
      end
      if (ps_kill) begin
        ps_valid <= 1'b0;
      end
    end
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_count <= 8'd0;
      resp_serial <= 8'd0;
      resp_release <= 1'b0;
      doomed_ahead <= 3'd0;
    end else begin
      if (resp_doom && !resp_release) begin
        doomed_ahead <= doomed_ahead + 3'd1;
      end
      if (bw_slot_start && doomed_ahead != 3'd0) begin
        doomed_ahead <= doomed_ahead - 3'd1 + 3'(resp_doom && !resp_release);
      end
      if (resp_done) begin
        resp_serial <= resp_count;
        resp_count <= resp_count + 8'd1;
      end
      resp_release <= resp_present & ~resp_release & (resp_orphan | resp_kill | resp_doom | (gen_done & eng_field & ~eng_dead) | (ps_kill & own_ps));
    end
  end

  // Writer drop request
  // The writer is told to stop only when the sequencer kills the slot it is
  // receiving, because its own drops are already known to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_rx <= 1'b0;
    end else begin
      drop_rx <= ((resp_kill & own_rx) | doom_kill) & ~(rx_f0_done & rx_f1_done);
    end
  end

  // Burst macro ownership
  // A complete field locks its macro until the generator of its pass is done.
  // The macro is then held (words from 160 up) until its back-substitution ends.
  // The back-substitution's own pointer is taken only from the cycle after its
  // start, because until then it still shows 512 from its previous field.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_lock <= 2'b00;
      burst_held <= 2'b00;
    end else begin
      if (f0_event) begin
        burst_lock[0] <= 1'b1;
      end
      if (f1_event) begin
        burst_lock[1] <= 1'b1;
      end
      if (gen_done) begin
        burst_lock[eng_field] <= 1'b0;
        burst_held[eng_field] <= 1'b1;
      end
      if (pass_end && eng_dead) begin
        burst_lock[eng_field] <= 1'b0;
        burst_held[eng_field] <= 1'b0;
      end
      if (bs_done && bs_running) begin
        burst_held[bs_field] <= 1'b0;
      end
      if (rx_kill && !rx_linked) begin
        if (rx_f0_done) begin
          burst_lock[0] <= 1'b0;
        end
        if (rx_f1_done) begin
          burst_lock[1] <= 1'b0;
        end
      end
      if (ps_kill_idle) begin
        if (ps_next_field || (pass_end && !eng_field)) begin
          burst_held[0] <= 1'b0;
        end else begin
          burst_lock[0] <= 1'b0;
        end
        if (ps_f1_ready) begin
          burst_lock[1] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    free_ptr0 = ALL_FREE;
    if (burst_held[0]) begin
      free_ptr0 = Z_FIRST_WORD;
    end
    if (bs_running && !bs_start && !bs_field) begin
      free_ptr0 = bs_z_free_ptr;
    end
    if (burst_lock[0]) begin
      free_ptr0 = 10'd0;
    end
  end

  always_comb begin
    free_ptr1 = ALL_FREE;
    if (burst_held[1]) begin
      free_ptr1 = Z_FIRST_WORD;
    end
    if (bs_running && !bs_start && bs_field) begin
      free_ptr1 = bs_z_free_ptr;
    end
    if (burst_lock[1]) begin
      free_ptr1 = 10'd0;
    end
  end

  // Back-substitution jobs
  // Field 0's job waits until field 1 is complete, so a slot that is dropped
  // late in field 1 never emits a symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= 2'd0;
      for (int n = 0; n < 2; n++) begin
        job_field[n] <= 1'b0;
        job_depth_m1[n] <= 2'd0;
        job_mask[n] <= 16'd0;
        job_wait[n] <= 1'b0;
      end
    end else begin
      if (f1_event && rx_linked) begin
        for (int n = 0; n < 2; n++) begin
          job_wait[n] <= 1'b0;
        end
      end
      if (job_pop) begin
        job_field[0] <= job_field[1];
        job_depth_m1[0] <= job_depth_m1[1];
        job_mask[0] <= job_mask[1];
        job_wait[0] <= job_wait[1];
      end
      if (job_push) begin
        if ((job_count == 2'd0) || ((job_count == 2'd1) && job_pop)) begin
          job_field[0] <= eng_field;
          job_depth_m1[0] <= eng_depth_m1;
          job_mask[0] <= eng_mask;
          job_wait[0] <= job_push_wait;
        end else begin
          job_field[1] <= eng_field;
          job_depth_m1[1] <= eng_depth_m1;
          job_mask[1] <= eng_mask;
          job_wait[1] <= job_push_wait;
        end
      end
      job_count <= job_count + 2'(job_push) - 2'(job_pop) - 2'(job_drop_tail);
    end
  end

  // Back-substitution control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_start <= 1'b0;
      bs_running <= 1'b0;
      bs_field <= 1'b0;
      bs_depth_m1 <= 2'd0;
      bs_mask <= 16'd0;
      bs_last_field <= 1'b0;
      bs_cur_last <= 1'b0;
      bs_cur_mask_zero <= 1'b0;
    end else begin
      bs_start <= bs_can_start;
      if (bs_can_start) begin
        bs_running <= 1'b1;
        bs_field <= job_field[0];
        bs_depth_m1 <= job_depth_m1[0];
        bs_mask <= job_mask[0];
        bs_last_field <= job_field[0];
        bs_cur_last <= job_field[0];
        bs_cur_mask_zero <= (job_mask[0] == 16'd0);
      end
      if (bs_done && bs_running && !bs_start) begin
        bs_running <= 1'b0;
      end
    end
  end

  // Slot completion
  // DONE follows the last symbol at the port, or the last job of a slot whose
  // mask is zero. The zero-pivot codes are taken when that job ends.
  logic slot_finish;

  assign slot_finish = bs_done & bs_running & ~bs_start & bs_cur_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlast_pending <= 1'b0;
      tlast_seen <= 1'b0;
      core_zero_pivot <= 16'd0;
      ev_done_toggle <= 1'b0;
    end else begin
      if (sym_last_sent) begin
        tlast_seen <= 1'b1;
      end
      if (bs_can_start) begin
        tlast_seen <= 1'b0;
      end
      if (slot_finish) begin
        core_zero_pivot <= bs_zero_pivot;
        if (bs_cur_mask_zero || tlast_seen || sym_last_sent) begin
          ev_done_toggle <= ~ev_done_toggle;
        end else begin
          tlast_pending <= 1'b1;
        end
      end
      if (tlast_pending && sym_last_sent) begin
        tlast_pending <= 1'b0;
        ev_done_toggle <= ~ev_done_toggle;
      end
    end
  end

  // Event toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun_toggle <= 1'b0;
      ev_framing_toggle <= 1'b0;
      ev_resp_err_toggle <= 1'b0;
      ev_resp_drop_toggle <= 1'b0;
    end else begin
      if (bw_drop && bw_drop_overrun) begin
        ev_overrun_toggle <= ~ev_overrun_toggle;
      end
      if (bw_drop && !bw_drop_overrun) begin
        ev_framing_toggle <= ~ev_framing_toggle;
      end
      if (resp_done && resp_bad) begin
        ev_resp_err_toggle <= ~ev_resp_err_toggle;
      end
      if ((resp_kill || doom_kill) && !bw_drop) begin
        ev_resp_drop_toggle <= ~ev_resp_drop_toggle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= rx_valid | ps_valid | eng_busy | (job_count != 2'd0) | bs_running | bs_start | tlast_pending;
    end
  end

  // Pass engine

  logic [1:0]  cell_index;
  logic [5:0]  pos;
  logic [3:0]  row;
  logic [8:0]  copy_word;
  logic [4:0]  out_row;
  logic [3:0]  flush_count;
  logic [7:0]  drain_count;
  logic [7:0]  abort_count;
  logic        drained;
  logic        clear_cells;
  logic        stream_factor;
  logic        diag_pending;
  logic [4:0]  swap_base;
  logic [1:0]  swap_step;
  logic        swap_half;
  logic [4:0]  out_xor;

  // The last cell's walk, finished beside the next stream
  logic        tail_active;
  logic        tail_half;
  logic [5:0]  tail_pos;
  logic        tail_old_valid;
  logic [4:0]  tail_old_row;
  logic [1:0]  tail_old_step;
  logic [5:0]  tail_old_last;
  logic        tail_new_valid;
  logic [4:0]  tail_new_row;
  logic [5:0]  tail_new_first;
  logic [5:0]  tail_new_last;

  // Pass geometry
  // In the generator the cells hold input rows c = row_base + cell_index (below 31).
  // In a Schur step they hold A rows j = row_base + cell_index, and B rows stream
  // from position row_base.
  logic [4:0] cell_row;
  logic       cell_row_valid;
  logic       last_pass;
  logic       last_cell;
  logic [5:0] row_last_pos;
  logic [5:0] load_first_pos;
  logic [5:0] stream_first_pos;
  logic [4:0] b_xor;
  logic       factor_pass;
  logic       factor_free;

  // The sum can pass 31 in the last generator pass at R = 3, so the check takes a sixth bit.
  assign cell_row = row_base + 5'(cell_index);
  assign cell_row_valid = (6'(row_base) + 6'(cell_index)) < (eng_hyp ? 6'd16 : 6'(P));
  assign last_pass = eng_hyp ? ((row_base + CELLS) >= 5'd16) : ((6'(row_base) + 6'(CELLS)) >= 6'(P));
  assign last_cell = (cell_index == 2'(ROT_CELLS - 1));
  assign row_last_pos = LAST_POS - (eng_hyp ? 6'(eng_step) : 6'd0);
  assign load_first_pos = eng_hyp ? 6'(cell_row) : 6'd0;
  assign stream_first_pos = eng_hyp ? 6'(row_base) : 6'(row);
  assign b_xor = eng_step[0] ? 5'd16 : 5'd0;
  assign factor_pass = ~eng_field & ~eng_hyp & last_pass;
  assign factor_free = (job_count == 2'd0) & ~bs_running & ~bs_start;

  logic pos_at_end;
  logic next_last_pass;
  logic cell_free;

  assign pos_at_end = (pos == row_last_pos);
  assign next_last_pass = (6'(row_base) + 6'(2 * CELLS)) >= 6'(P);
  assign drained = (out_row == 5'd16);

  // Early loads
  // A cell is free for loads once the stream's last element has left it, which
  // is CELL_LATENCY (c + 1) cycles after the stream ends for cell c. Cell c is
  // loaded from CELL_LATENCY + 8 + 54 c cycles on, so the next generator rows
  // load while the later cells still drain.
  localparam logic [7:0] DRAIN_CYCLES = 8'(CELL_LATENCY + 8);

  assign cell_free = (drain_count >= DRAIN_CYCLES);

  // Row swap between Schur passes
  // Each cell gives back its row (swap_base, swap_step) and takes its row for
  // the next pass (row_base, eng_step) in one walk over the positions, once the
  // stream has left it. A vector entry that is both read back and loaded is
  // started for both at once and followed by an idle cycle. The load reads the
  // burst macro one cycle after it starts and the read-back writes it four
  // cycles after, so this keeps the two on alternate cycles of its one port.
  logic [5:0] old_index;
  logic [4:0] old_row;
  logic       old_valid;
  logic [5:0] old_last;
  logic       new_valid;
  logic [5:0] old_next_index;
  logic [5:0] new_next_index;
  logic       old_next_valid;
  logic       new_next_valid;
  logic [5:0] next_cell_lo;
  logic       swap_unload;
  logic       swap_load;
  logic       swap_both;
  logic       swap_hold;
  logic       swap_step_done;
  logic       swap_cell_end;
  logic       swap_cell_ready;

  assign old_index = 6'(swap_base) + 6'(cell_index);
  assign old_row = old_index[4:0];
  assign old_valid = old_index < 6'd16;
  assign old_last = LAST_POS - 6'(swap_step);
  assign new_valid = cell_row_valid;
  assign old_next_index = old_index + 6'd1;
  assign new_next_index = 6'(row_base) + 6'(cell_index) + 6'd1;
  assign old_next_valid = old_next_index < 6'd16;
  assign new_next_valid = new_next_index < 6'd16;

  always_comb begin
    next_cell_lo = 6'd0;
    if (old_next_valid && new_next_valid) begin
      next_cell_lo = (old_next_index < new_next_index) ? old_next_index : new_next_index;
    end else if (old_next_valid) begin
      next_cell_lo = old_next_index;
    end else if (new_next_valid) begin
      next_cell_lo = new_next_index;
    end
  end

  assign swap_unload = old_valid & (pos >= 6'(old_row)) & (pos <= old_last);
  assign swap_load = new_valid & (pos >= 6'(cell_row)) & (pos <= row_last_pos);
  assign swap_both = swap_unload & swap_load & pos[5];
  assign swap_cell_ready = drain_count >= (DRAIN_CYCLES + 8'(CELL_LATENCY) * 8'(cell_index));
  assign swap_hold = ~swap_cell_ready | (swap_unload & ~(swap_both & swap_half) & (pos == 6'(old_row)) & diag_pending);
  assign swap_step_done = ~swap_hold & ~(swap_both & ~swap_half);
  assign swap_cell_end = (~old_valid & ~new_valid) | (pos == (old_valid ? old_last : row_last_pos)) | (pos == 6'd63);

  // Early stream start
  // The next stream starts while the last cell still walks, from the first
  // position past both the old row's diagonal and the new row's first entry
  // at which the walk has at most 24 (R - 1) cycles left. The stream reaches
  // the last cell 24 (R - 1) + 5 cycles after the handover, so by then every
  // entry is loaded and the read-backs no longer share the cell's read mux
  // with it.
  localparam logic [6:0] TAIL_CYCLES = 7'(CELL_LATENCY * (ROT_CELLS - 1));

  logic [5:0] handover_pos;
  logic [6:0] walk_left;
  logic [6:0] doubles_left;
  logic       swap_handover;
  logic       load_handover;
  logic       tail_old_hit;
  logic       tail_new_hit;
  logic       tail_both;
  logic       tail_load;
  logic       tail_unload;
  logic       tail_step_done;
  logic       tail_end;

  always_comb begin
    if (!new_valid) begin
      handover_pos = 6'(old_row) + 6'd1;
    end else if (!old_valid || 6'(cell_row) > 6'(old_row)) begin
      handover_pos = 6'(cell_row);
    end else begin
      handover_pos = 6'(old_row) + 6'd1;
    end
  end

  always_comb begin
    doubles_left = 7'd0;
    if (old_valid && new_valid && pos <= row_last_pos) begin
      doubles_left = pos[5] ? 7'(row_last_pos - pos) : 7'(row_last_pos - 6'd31);
    end
  end

  assign walk_left = (old_valid ? 7'(old_last) : 7'(row_last_pos)) - 7'(pos) + doubles_left;
  assign swap_handover = (eng_state == E_SWAP) & last_cell & (old_valid | new_valid) & swap_step_done
                       & ~swap_cell_end & (pos >= handover_pos) & (walk_left <= TAIL_CYCLES) & drained;
  assign load_handover = (eng_state == E_LOAD) & last_cell & cell_row_valid & ~pos_at_end
                       & (pos == load_first_pos) & drained;

  assign tail_old_hit = tail_old_valid & (tail_pos >= 6'(tail_old_row)) & (tail_pos <= tail_old_last);
  assign tail_new_hit = tail_new_valid & (tail_pos >= tail_new_first) & (tail_pos <= tail_new_last);
  assign tail_both = tail_old_hit & tail_new_hit & tail_pos[5];
  assign tail_load = tail_active & tail_new_hit & ~(tail_both & tail_half);
  assign tail_unload = tail_active & tail_old_hit & ~(tail_both & tail_half);
  assign tail_step_done = ~(tail_both & ~tail_half);
  assign tail_end = tail_pos == (tail_old_valid ? tail_old_last : tail_new_last);

  // Engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state <= E_IDLE;
      eng_hyp <= 1'b0;
      eng_field <= 1'b0;
      eng_dead <= 1'b0;
      eng_depth_m1 <= 2'd0;
      eng_mask <= 16'd0;
      eng_scale <= 6'd0;
      eng_step <= 2'd0;
      row_base <= 5'd0;
      cell_index <= 2'd0;
      pos <= 6'd0;
      row <= 4'd0;
      copy_word <= 9'd0;
      flush_count <= 4'd0;
      drain_count <= 8'd0;
      abort_count <= 8'd0;
      clear_cells <= 1'b0;
      stream_factor <= 1'b0;
      swap_base <= 5'd0;
      swap_step <= 2'd0;
      swap_half <= 1'b0;
      tail_active <= 1'b0;
      tail_half <= 1'b0;
      tail_pos <= 6'd0;
      tail_old_valid <= 1'b0;
      tail_old_row <= 5'd0;
      tail_old_step <= 2'd0;
      tail_old_last <= 6'd0;
      tail_new_valid <= 1'b0;
      tail_new_row <= 5'd0;
      tail_new_first <= 6'd0;
      tail_new_last <= 6'd0;
      gen_done <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      gen_done <= 1'b0;
      pass_end <= 1'b0;
      if (tail_active) begin
        if (tail_both) begin
          tail_half <= ~tail_half;
        end
        if (tail_step_done) begin
          if (tail_end) begin
            tail_active <= 1'b0;
          end else begin
            tail_pos <= tail_pos + 6'd1;
          end
        end
      end
      if (swap_handover || load_handover) begin
        tail_active <= 1'b1;
        tail_half <= 1'b0;
        tail_pos <= pos + 6'd1;
        tail_old_valid <= swap_handover & old_valid;
        tail_old_row <= old_row;
        tail_old_step <= swap_step;
        tail_old_last <= old_last;
        tail_new_valid <= new_valid;
        tail_new_row <= cell_row;
        tail_new_first <= load_first_pos;
        tail_new_last <= row_last_pos;
      end
      case (eng_state)
        E_IDLE: begin
          if (pass_start) begin
            eng_state <= E_CLEAR;
            eng_hyp <= 1'b0;
            eng_field <= ps_next_field;
            eng_dead <= 1'b0;
            eng_depth_m1 <= ps_depth_m1;
            eng_mask <= ps_mask;
            eng_scale <= ps_scale;
            eng_step <= 2'd0;
            row_base <= 5'd0;
            clear_cells <= 1'b1;
          end
        end

        // A factor pass waits here until the previous slot's jobs are done.
        E_CLEAR: begin
          if (!factor_pass || factor_free || eng_dead) begin
            eng_state <= E_LOAD;
            cell_index <= 2'd0;
            pos <= eng_hyp ? 6'(row_base) : 6'd0;
            clear_cells <= 1'b0;
          end
        end

        E_LOAD: begin
          if (!cell_row_valid || pos_at_end) begin
            if (last_cell) begin
              if (drained) begin
                eng_state <= E_STREAM;
                row <= 4'd0;
                pos <= eng_hyp ? 6'(row_base) : 6'd0;
                stream_factor <= factor_pass;
              end
            end else begin
              cell_index <= cell_index + 2'd1;
              pos <= eng_hyp ? 6'(cell_row + 5'd1) : 6'd0;
            end
          end else if (load_handover) begin
            eng_state <= E_STREAM;
            row <= 4'd0;
            pos <= eng_hyp ? 6'(row_base) : 6'd0;
            stream_factor <= factor_pass;
          end else begin
            pos <= pos + 6'd1;
          end
        end

        E_STREAM: begin
          if (pos_at_end) begin
            row <= row + 4'd1;
            pos <= eng_hyp ? 6'(row_base) : 6'(row + 4'd1);
            if (row == 4'd15) begin
              eng_state <= E_DRAIN;
              drain_count <= 8'd0;
            end
          end else begin
            pos <= pos + 6'd1;
          end
        end

        // Generator rows load as soon as their cell is free, and in a Schur step
        // each cell swaps its row for the next pass's once the stream has left
        // it. The copy and the clear before the last generator pass wait for
        // the whole stream.
        E_DRAIN: begin
          if (!cell_free) begin
            drain_count <= drain_count + 8'd1;
          end
          if (eng_hyp) begin
            if (cell_free && !tail_active && last_pass && eng_step == eng_depth_m1) begin
              eng_state <= E_UNLOAD;
              cell_index <= 2'd0;
              pos <= 6'(row_base);
            end else if (cell_free && !tail_active) begin
              eng_state <= E_SWAP;
              swap_base <= row_base;
              swap_step <= eng_step;
              swap_half <= 1'b0;
              cell_index <= 2'd0;
              if (last_pass) begin
                eng_step <= eng_step + 2'd1;
                row_base <= 5'd0;
                pos <= 6'd0;
              end else begin
                row_base <= row_base + CELLS;
                pos <= 6'(row_base);
              end
            end
          end else if (last_pass) begin
            if (drained && !diag_pending && !tail_active) begin
              eng_state <= E_COPY;
              copy_word <= 9'd0;
              gen_done <= 1'b1;
            end
          end else if (next_last_pass) begin
            if (drained && !tail_active) begin
              eng_state <= E_CLEAR;
              row_base <= row_base + CELLS;
              clear_cells <= 1'b1;
            end
          end else if (cell_free && !tail_active) begin
            eng_state <= E_CLEAR;
            row_base <= row_base + CELLS;
          end
        end

        E_COPY: begin
          copy_word <= copy_word + 9'd1;
          if (copy_word == 9'd351) begin
            eng_state <= E_FLUSH;
            flush_count <= 4'd0;
          end
        end

        // A new row waits for the previous diagonal's reciprocal to be written.
        E_UNLOAD: begin
          if (!cell_row_valid || pos_at_end) begin
            if (last_cell) begin
              eng_state <= E_FLUSH;
              flush_count <= 4'd0;
            end else begin
              cell_index <= cell_index + 2'd1;
              pos <= 6'(cell_row + 5'd1);
            end
          end else if (pos != 6'(cell_row) || !diag_pending) begin
            pos <= pos + 6'd1;
          end
        end

        E_SWAP: begin
          if (drain_count != 8'hFF) begin
            drain_count <= drain_count + 8'd1;
          end
          if (swap_both && !swap_hold) begin
            swap_half <= ~swap_half;
          end
          if (swap_step_done) begin
            if (swap_cell_end) begin
              if (last_cell) begin
                pos <= 6'd63;
                if (drained) begin
                  eng_state <= E_STREAM;
                  row <= 4'd0;
                  pos <= 6'(row_base);
                  stream_factor <= 1'b0;
                end
              end else begin
                cell_index <= cell_index + 2'd1;
                pos <= next_cell_lo;
              end
            end else if (swap_handover) begin
              eng_state <= E_STREAM;
              row <= 4'd0;
              pos <= 6'(row_base);
              stream_factor <= 1'b0;
            end else begin
              pos <= pos + 6'd1;
            end
          end
        end

        E_FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count >= 4'(UNLOAD_LATENCY + 4) && drained && !diag_pending) begin
            clear_cells <= 1'b1;
            if (!eng_hyp) begin
              if (eng_depth_m1 == 2'd0) begin
                eng_state <= E_END;
              end else begin
                eng_state <= E_CLEAR;
                eng_hyp <= 1'b1;
                eng_step <= 2'd1;
                row_base <= 5'd0;
              end
            end else begin
              eng_state <= E_END;
            end
          end
        end

        // A dropped slot's pass stops issuing at once and ends when everything
        // in flight has been written, so its burst macro is free again within
        // about 150 cycles and a new slot's chips wait only briefly.
        E_ABORT: begin
          abort_count <= abort_count + 8'd1;
          if (abort_count >= 8'(ROT_CELLS * CELL_LATENCY + 32) && !diag_pending) begin
            eng_state <= E_END;
          end
        end

        default: begin
          eng_state <= E_IDLE;
          pass_end <= 1'b1;
        end
      endcase
      if (ps_kill && eng_busy && !eng_dead) begin
        eng_dead <= 1'b1;
        tail_active <= 1'b0;
        if (eng_state != E_END) begin
          eng_state <= E_ABORT;
          abort_count <= 8'd0;
        end
      end
    end
  end

  // Read issue

  // Source and conversion codes
  localparam logic [2:0] SRC_NONE = 3'd0;
  localparam logic [2:0] SRC_RESP = 3'd1;
  localparam logic [2:0] SRC_BURST = 3'd2;
  localparam logic [2:0] SRC_GA = 3'd3;
  localparam logic [2:0] SRC_GB = 3'd4;
  localparam logic [2:0] SRC_Z = 3'd5;

  localparam logic [1:0] CONV_PLAIN = 2'd0;
  localparam logic [1:0] CONV_RESP = 2'd1;
  localparam logic [1:0] CONV_CHIP = 2'd2;

  logic issue_load;
  logic issue_stream;
  logic issue_copy;
  logic issue_unload;

  logic empty_load;

  // A cell with no row in the next pass is given an empty one, marked by a
  // load past the row's end, at its old row's diagonal.
  assign empty_load = (eng_state == E_SWAP) & ~swap_hold & ~new_valid & old_valid & (pos == 6'(old_row));
  assign issue_load = ((eng_state == E_LOAD) & cell_row_valid)
                    | ((eng_state == E_SWAP) & swap_load & ~swap_hold & ~(swap_both & swap_half));
  assign issue_stream = (eng_state == E_STREAM);
  assign issue_copy = (eng_state == E_COPY);
  assign issue_unload = ((eng_state == E_UNLOAD) & cell_row_valid & ((pos != 6'(cell_row)) | ~diag_pending))
                      | ((eng_state == E_SWAP) & swap_unload & ~swap_hold & ~(swap_both & swap_half));

  // Load source
  // Input row c takes V[c][k] at positions k and V[c-16][k] at 16 + k, and its
  // chips x[16n + c] at 32 + n. An A row takes its band from u_gen_a and
  // y_A[step + m][j] from word 511 - (16 (step + m) + j) of the burst macro.
  logic       pos_vector;
  logic [5:0] src_pos;
  logic [4:0] src_row;
  logic       src_vector;
  logic [3:0] pos_code;
  logic       resp_upper;
  logic [4:0] resp_chip;
  logic [8:0] resp_word;
  logic [4:0] chip_block;
  logic [4:0] ya_block;
  logic       load_masked;
  logic       load_zero;
  logic [2:0] load_src;
  logic [8:0] load_addr;
  logic [1:0] load_conv;

  // The last cell's walk and the engine never load in the same cycle, so they
  // share this address logic.
  assign pos_vector = pos[5];
  assign src_pos = tail_active ? tail_pos : pos;
  assign src_row = tail_active ? tail_new_row : cell_row;
  assign src_vector = src_pos[5];
  assign pos_code = src_pos[3:0];
  assign resp_upper = src_pos[4];
  assign resp_chip = resp_upper ? (src_row - 5'd16) : src_row;
  assign resp_word = {pos_code, 5'd0} - 9'(pos_code) + 9'(resp_chip);
  assign chip_block = src_pos[4:0] + 5'(src_row[4]);
  assign ya_block = src_pos[4:0] + 5'(eng_step);
  assign load_masked = ~eng_mask[pos_code];

  always_comb begin
    load_src = SRC_NONE;
    load_addr = 9'd0;
    load_conv = CONV_PLAIN;
    load_zero = 1'b0;
    if (!eng_hyp) begin
      if (src_vector) begin
        load_src = SRC_BURST;
        load_addr = {chip_block, src_row[3:0]};
        load_conv = CONV_CHIP;
      end else if (resp_upper && !src_row[4]) begin
        load_zero = 1'b1;
      end else if (load_masked) begin
        load_zero = 1'b1;
      end else begin
        load_src = SRC_RESP;
        load_addr = resp_word;
        load_conv = CONV_RESP;
      end
    end else begin
      if (src_vector) begin
        load_src = SRC_BURST;
        load_addr = ~{ya_block, src_row[3:0]};
      end else begin
        load_src = SRC_GA;
        load_addr = {src_row[3:0], src_pos[4:0]};
      end
    end
  end

  // Stream source
  // A rows stream from u_gen_a in the generator and B rows from u_gen_b in the
  // Schur steps, each with its vector part from u_z. The first generator pass
  // reads zeros, and so do B entries 16 to 31 in the first pass of a step.
  logic [2:0] stream_src;
  logic [8:0] stream_addr;
  logic       stream_zero;

  always_comb begin
    stream_src = SRC_Z;
    stream_addr = {pos[4:0], row};
    stream_zero = 1'b0;
    if (!eng_hyp) begin
      stream_zero = (row_base == 5'd0);
      if (!pos_vector) begin
        stream_src = SRC_GA;
        stream_addr = {row, pos[4:0]};
      end
    end else begin
      if (!pos_vector) begin
        stream_src = SRC_GB;
        stream_addr = {row, pos[4:0] ^ b_xor};
        stream_zero = (row_base == 5'd0) & pos[4];
      end
    end
  end

  // Issue registers
  // These drive the read pins directly.
  logic        iss_valid;
  logic        iss_load;
  logic        iss_stream;
  logic        iss_copy;
  logic [2:0]  iss_src;
  logic [8:0]  iss_addr;
  logic        iss_zero;
  logic [1:0]  iss_conv;
  logic [1:0]  iss_cell;
  logic [5:0]  iss_pos;
  logic        iss_first;
  logic        iss_last;
  logic        iss_row_first;
  logic [4:0]  iss_pivot;
  logic [8:0]  iss_copy_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_load <= 1'b0;
      iss_stream <= 1'b0;
      iss_copy <= 1'b0;
      iss_src <= SRC_NONE;
      iss_addr <= 9'd0;
      iss_zero <= 1'b0;
      iss_conv <= CONV_PLAIN;
      iss_cell <= 2'd0;
      iss_pos <= 6'd0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      iss_row_first <= 1'b0;
      iss_pivot <= 5'd0;
      iss_copy_word <= 9'd0;
    end else begin
      iss_valid <= issue_load | empty_load | issue_stream | issue_copy;
      iss_load <= issue_load | empty_load;
      iss_stream <= issue_stream;
      iss_copy <= issue_copy;
      iss_src <= SRC_NONE;
      iss_zero <= 1'b0;
      iss_conv <= CONV_PLAIN;
      iss_cell <= cell_index;
      iss_pos <= empty_load ? 6'd63 : pos;
      iss_first <= (pos == stream_first_pos);
      iss_last <= pos_at_end;
      iss_row_first <= (pos == load_first_pos) | empty_load;
      iss_pivot <= cell_row;
      iss_copy_word <= copy_word;
      if (empty_load) begin
        iss_zero <= 1'b1;
      end
      if (issue_load) begin
        iss_src <= load_src;
        iss_addr <= load_addr;
        iss_zero <= load_zero;
        iss_conv <= load_conv;
      end
      if (issue_stream) begin
        iss_src <= stream_src;
        iss_addr <= stream_addr;
        iss_zero <= stream_zero;
      end
      if (issue_copy) begin
        iss_src <= SRC_Z;
        iss_addr <= copy_word;
      end
    end
  end

  // Read registers and tag line of the last cell's walk
  logic        tl_iss_valid;
  logic [2:0]  tl_iss_src;
  logic [8:0]  tl_iss_addr;
  logic        tl_iss_zero;
  logic [1:0]  tl_iss_conv;
  logic [5:0]  tl_iss_pos;
  logic        tl_tag_valid [2];
  logic [2:0]  tl_tag_src [2];
  logic        tl_tag_zero [2];
  logic [1:0]  tl_tag_conv [2];
  logic [5:0]  tl_tag_pos [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_iss_valid <= 1'b0;
      tl_iss_src <= SRC_NONE;
      tl_iss_addr <= 9'd0;
      tl_iss_zero <= 1'b0;
      tl_iss_conv <= CONV_PLAIN;
      tl_iss_pos <= 6'd0;
      for (int n = 0; n < 2; n++) begin
        tl_tag_valid[n] <= 1'b0;
        tl_tag_src[n] <= SRC_NONE;
        tl_tag_zero[n] <= 1'b0;
        tl_tag_conv[n] <= CONV_PLAIN;
        tl_tag_pos[n] <= 6'd0;
      end
    end else begin
      tl_iss_valid <= tail_load;
      tl_iss_src <= tail_load ? load_src : SRC_NONE;
      tl_iss_addr <= load_addr;
      tl_iss_zero <= load_zero;
      tl_iss_conv <= load_conv;
      tl_iss_pos <= tail_pos;
      tl_tag_valid[0] <= tl_iss_valid;
      tl_tag_src[0] <= tl_iss_src;
      tl_tag_zero[0] <= tl_iss_zero;
      tl_tag_conv[0] <= tl_iss_conv;
      tl_tag_pos[0] <= tl_iss_pos;
      tl_tag_valid[1] <= tl_tag_valid[0];
      tl_tag_src[1] <= tl_tag_src[0];
      tl_tag_zero[1] <= tl_tag_zero[0];
      tl_tag_conv[1] <= tl_tag_conv[0];
      tl_tag_pos[1] <= tl_tag_pos[0];
    end
  end

  // Read pins
  // A zero entry still issues its read when it has a source, which keeps the
  // pipeline uniform; zeros without a source read nothing. The walk's reads
  // (u_resp, u_gen_a in a Schur step) never meet the stream's on one macro.
  logic tl_rd_resp;
  logic tl_rd_ga;
  logic rd_resp;
  logic rd_ga;
  logic rd_gb;
  logic rd_z;
  logic copy_ga;
  logic [8:0] copy_ga_word;

  assign rd_resp = iss_valid & (iss_src == SRC_RESP);
  assign rd_ga = iss_valid & (iss_src == SRC_GA);
  assign rd_gb = iss_valid & (iss_src == SRC_GB);
  assign rd_z = iss_valid & (iss_src == SRC_Z);
  assign copy_ga = iss_copy & (iss_copy_word < 9'd256);
  assign copy_ga_word = {iss_copy_word[7:4], 1'b1, iss_copy_word[3:0]};

  assign tl_rd_resp = tl_iss_valid & (tl_iss_src == SRC_RESP);
  assign tl_rd_ga = tl_iss_valid & (tl_iss_src == SRC_GA);

  assign rsp_csb = ~(rd_resp | tl_rd_resp);
  assign rsp_addr = tl_rd_resp ? tl_iss_addr : iss_addr;
  assign ga_csb1 = ~(rd_ga | copy_ga | tl_rd_ga);
  assign ga_addr1 = copy_ga ? copy_ga_word : (tl_rd_ga ? tl_iss_addr : iss_addr);
  assign gb_csb1 = ~rd_gb;
  assign gb_addr1 = iss_addr;
  assign z_csb1 = ~rd_z;
  assign z_addr1 = iss_addr;

  // Tag pipeline to the read data
  logic        tag_valid [2];
  logic        tag_load [2];
  logic        tag_stream [2];
  logic        tag_copy [2];
  logic        tag_copy_ga [2];
  logic [2:0]  tag_src [2];
  logic        tag_zero [2];
  logic [1:0]  tag_conv [2];
  logic [1:0]  tag_cell [2];
  logic [5:0]  tag_pos [2];
  logic        tag_first [2];
  logic        tag_last [2];
  logic        tag_row_first [2];
  logic [4:0]  tag_pivot [2];
  logic [8:0]  tag_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        tag_valid[n] <= 1'b0;
        tag_load[n] <= 1'b0;
        tag_stream[n] <= 1'b0;
        tag_copy[n] <= 1'b0;
        tag_copy_ga[n] <= 1'b0;
        tag_src[n] <= SRC_NONE;
        tag_zero[n] <= 1'b0;
        tag_conv[n] <= CONV_PLAIN;
        tag_cell[n] <= 2'd0;
        tag_pos[n] <= 6'd0;
        tag_first[n] <= 1'b0;
        tag_last[n] <= 1'b0;
        tag_row_first[n] <= 1'b0;
        tag_pivot[n] <= 5'd0;
        tag_word[n] <= 9'd0;
      end
    end else begin
      tag_valid[0] <= iss_valid;
      tag_load[0] <= iss_load;
      tag_stream[0] <= iss_stream;
      tag_copy[0] <= iss_copy;
      tag_copy_ga[0] <= copy_ga;
      tag_src[0] <= iss_src;
      tag_zero[0] <= iss_zero;
      tag_conv[0] <= iss_conv;
      tag_cell[0] <= iss_cell;
      tag_pos[0] <= iss_pos;
      tag_first[0] <= iss_first;
      tag_last[0] <= iss_last;
      tag_row_first[0] <= iss_row_first;
      tag_pivot[0] <= iss_pivot;
      tag_word[0] <= iss_copy_word;
      tag_valid[1] <= tag_valid[0];
      tag_load[1] <= tag_load[0];
      tag_stream[1] <= tag_stream[0];
      tag_copy[1] <= tag_copy[0];
      tag_copy_ga[1] <= tag_copy_ga[0];
      tag_src[1] <= tag_src[0];
      tag_zero[1] <= tag_zero[0];
      tag_conv[1] <= tag_conv[0];
      tag_cell[1] <= tag_cell[0];
      tag_pos[1] <= tag_pos[0];
      tag_first[1] <= tag_first[0];
      tag_last[1] <= tag_last[0];
      tag_row_first[1] <= tag_row_first[0];
      tag_pivot[1] <= tag_pivot[0];
      tag_word[1] <= tag_word[0];
    end
  end

  // Read data
  logic [31:0] bst_dout;
  logic [31:0] rd_word;

  assign bst_dout = eng_field ? bst_dout_f1 : bst_dout_f0;

  always_comb begin
    case (tag_src[1])
      SRC_RESP: rd_word = rsp_dout;
      SRC_BURST: rd_word = bst_dout;
      SRC_GA: rd_word = ga_dout1;
      SRC_GB: rd_word = gb_dout1;
      SRC_Z: rd_word = z_dout1;
      default: rd_word = 32'd0;
    endcase
    if (tag_zero[1]) begin
      rd_word = 32'd0;
    end
  end

  // Store to array conversion
  // v = (s << 1) >>> shift, with the chip or response shift from the slot's SCALE.
  logic [2:0]  conv_shift;
  logic [17:0] conv_re;
  logic [17:0] conv_im;

  always_comb begin
    case (tag_conv[1])
      CONV_RESP: conv_shift = eng_scale[2:0];
      CONV_CHIP: conv_shift = eng_scale[5:3];
      default: conv_shift = 3'd0;
    endcase
  end

  assign conv_re = $signed({rd_word[15], rd_word[15:0], 1'b0}) >>> conv_shift;
  assign conv_im = $signed({rd_word[31], rd_word[31:16], 1'b0}) >>> conv_shift;

  // The same for the last cell's walk
  logic [31:0] tl_rd_word;
  logic [2:0]  tl_conv_shift;
  logic [17:0] tl_conv_re;
  logic [17:0] tl_conv_im;

  always_comb begin
    case (tl_tag_src[1])
      SRC_RESP: tl_rd_word = rsp_dout;
      SRC_BURST: tl_rd_word = bst_dout;
      SRC_GA: tl_rd_word = ga_dout1;
      default: tl_rd_word = 32'd0;
    endcase
    if (tl_tag_zero[1]) begin
      tl_rd_word = 32'd0;
    end
    case (tl_tag_conv[1])
      CONV_RESP: tl_conv_shift = eng_scale[2:0];
      CONV_CHIP: tl_conv_shift = eng_scale[5:3];
      default: tl_conv_shift = 3'd0;
    endcase
  end

  assign tl_conv_re = $signed({tl_rd_word[15], tl_rd_word[15:0], 1'b0}) >>> tl_conv_shift;
  assign tl_conv_im = $signed({tl_rd_word[31], tl_rd_word[31:16], 1'b0}) >>> tl_conv_shift;

  // Array load and stream inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_load_valid <= 1'b0;
      arr_load_cell <= 2'd0;
      arr_load_pos <= 6'd0;
      arr_load_re <= 18'd0;
      arr_load_im <= 18'd0;
      arr_load_pivot_pos <= 5'd0;
      arr_load_row_valid <= 1'b0;
      arr_s_valid <= 1'b0;
      arr_s_first <= 1'b0;
      arr_s_last <= 1'b0;
      arr_s_pos <= 6'd0;
      arr_s_data <= 32'd0;
    end else begin
      arr_load_valid <= (tag_valid[1] & tag_load[1]) | tl_tag_valid[1];
      arr_load_cell <= tl_tag_valid[1] ? 2'(ROT_CELLS - 1) : tag_cell[1];
      arr_load_pos <= tl_tag_valid[1] ? tl_tag_pos[1] : tag_pos[1];
      arr_load_re <= tl_tag_valid[1] ? tl_conv_re : conv_re;
      arr_load_im <= tl_tag_valid[1] ? tl_conv_im : conv_im;
      arr_load_pivot_pos <= tag_pivot[1];
      arr_load_row_valid <= tag_valid[1] & tag_load[1] & tag_row_first[1];
      arr_s_valid <= tag_valid[1] & tag_stream[1];
      arr_s_first <= tag_valid[1] & tag_stream[1] & tag_first[1];
      arr_s_last <= tag_valid[1] & tag_stream[1] & tag_last[1];
      arr_s_pos <= tag_pos[1];
      arr_s_data <= rd_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_mode_hyp <= 1'b0;
      arr_cell_clear <= 1'b0;
    end else begin
      arr_mode_hyp <= eng_hyp;
      arr_cell_clear <= (eng_state == E_CLEAR) & clear_cells & (!factor_pass || factor_free || eng_dead);
    end
  end

  // Write-back

  // Stream output
  // The B word's block swap is kept for the stream in flight, because the
  // next pass's step is set while that stream still drains.
  logic        stream_begin;

  assign stream_begin = ((eng_state == E_LOAD) && last_cell && (!cell_row_valid || pos_at_end) && drained)
                      || ((eng_state == E_SWAP) && swap_step_done && swap_cell_end && last_cell && drained)
                      || swap_handover || load_handover;

  logic        out_valid;
  logic        out_last;
  logic [5:0]  out_pos;
  logic [31:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_pos <= 6'd0;
      out_data <= 32'd0;
      out_row <= 5'd16;
      out_xor <= 5'd0;
    end else begin
      out_valid <= arr_o_valid;
      out_last <= arr_o_last;
      out_pos <= arr_o_pos;
      out_data <= arr_o_data;
      if (stream_begin) begin
        out_xor <= b_xor;
      end
      if (pass_start) begin
        out_row <= 5'd16;
      end else if (stream_begin) begin
        out_row <= 5'd0;
      end else if (out_valid && out_last) begin
        out_row <= out_row + 5'd1;
      end
    end
  end

  // Unload issue and its tag line
  // In a swap the row read back is the previous pass's, from swap_base and
  // swap_step, and the last cell's walk reads back its own.
  logic              any_unload;
  logic [1:0]        unload_cell;
  logic [5:0]        unload_pos;
  logic [4:0]        unload_row;
  logic [1:0]        unload_step;
  logic [4:0]        unload_ya_block;

  always_comb begin
    unload_cell = cell_index;
    unload_pos = pos;
    unload_row = (eng_state == E_SWAP) ? old_row : cell_row;
    unload_step = (eng_state == E_SWAP) ? swap_step : eng_step;
    if (tail_unload) begin
      unload_cell = 2'(ROT_CELLS - 1);
      unload_pos = tail_pos;
      unload_row = tail_old_row;
      unload_step = tail_old_step;
    end
  end

  assign any_unload = issue_unload | tail_unload;
  assign unload_ya_block = unload_pos[4:0] + 5'(unload_step);

  logic              unl_vector [UNLOAD_LATENCY + 1];
  logic [1:0]        unl_step [UNLOAD_LATENCY + 1];
  logic              unl_valid [UNLOAD_LATENCY + 1];
  logic              unl_diag [UNLOAD_LATENCY + 1];
  logic [8:0]        unl_band_word [UNLOAD_LATENCY + 1];
  logic [8:0]        unl_ya_word [UNLOAD_LATENCY + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_unload_req <= 1'b0;
      arr_unload_cell <= 2'd0;
      arr_unload_pos <= 6'd0;
      for (int n = 0; n <= UNLOAD_LATENCY; n++) begin
        unl_valid[n] <= 1'b0;
        unl_vector[n] <= 1'b0;
        unl_step[n] <= 2'd0;
        unl_diag[n] <= 1'b0;
        unl_band_word[n] <= 9'd0;
        unl_ya_word[n] <= 9'd0;
      end
    end else begin
      arr_unload_req <= any_unload;
      arr_unload_cell <= unload_cell;
      arr_unload_pos <= unload_pos;
      unl_valid[0] <= any_unload;
      unl_vector[0] <= unload_pos[5];
      unl_step[0] <= unload_step;
      unl_diag[0] <= (unload_pos == 6'(unload_row));
      unl_band_word[0] <= {unload_row[3:0], unload_pos[4:0]};
      unl_ya_word[0] <= ~{unload_ya_block, unload_row[3:0]};
      for (int n = 1; n <= UNLOAD_LATENCY; n++) begin
        unl_valid[n] <= unl_valid[n - 1];
        unl_vector[n] <= unl_vector[n - 1];
        unl_step[n] <= unl_step[n - 1];
        unl_diag[n] <= unl_diag[n - 1];
        unl_band_word[n] <= unl_band_word[n - 1];
        unl_ya_word[n] <= unl_ya_word[n - 1];
      end
    end
  end

  logic        unl_arrive;
  logic        unl_arrive_vector;
  logic [1:0]  unl_arrive_step;
  logic        unl_arrive_diag;
  logic [8:0]  unl_arrive_band;
  logic [8:0]  unl_arrive_ya;

  assign unl_arrive = unl_valid[UNLOAD_LATENCY];
  assign unl_arrive_vector = unl_vector[UNLOAD_LATENCY];
  assign unl_arrive_step = unl_step[UNLOAD_LATENCY];
  assign unl_arrive_diag = unl_diag[UNLOAD_LATENCY];
  assign unl_arrive_band = unl_band_word[UNLOAD_LATENCY];
  assign unl_arrive_ya = unl_ya_word[UNLOAD_LATENCY];

  // Write targets
  logic        wb_stream;
  logic        wb_band;
  logic        wb_diag;
  logic        copy_arrive;
  logic [8:0]  stream_band_word;
  logic        factor_write_band;
  logic        factor_from_stream;

  assign wb_stream = out_valid & eng_busy;
  assign wb_band = wb_stream & ~out_pos[5];
  assign stream_band_word = eng_hyp ? {out_row[3:0], out_pos[4:0] ^ out_xor} : {out_row[3:0], out_pos[4:0]};
  assign copy_arrive = tag_valid[1] & tag_copy[1];
  assign factor_from_stream = wb_band & stream_factor;
  assign factor_write_band = ~eng_field & (factor_from_stream | (unl_arrive & ~unl_arrive_vector));
  assign wb_diag = (wb_band & stream_factor & (out_pos[4:0] == out_row)) | (unl_arrive & unl_arrive_diag & ~eng_field);

  // Reciprocal of each factor diagonal
  // The diagonal word is written first with a zero imaginary half and written
  // again with the reciprocal once it is ready, in a cycle with no band write.
  logic        diag_ready;
  logic [15:0] diag_a;
  logic [15:0] diag_u;
  logic [8:0]  diag_word;
  logic [1:0]  diag_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_start <= 1'b0;
      rc_a <= 16'd0;
      diag_pending <= 1'b0;
      diag_ready <= 1'b0;
      diag_a <= 16'd0;
      diag_u <= 16'd0;
      diag_word <= 9'd0;
      diag_sel <= 2'd0;
    end else begin
      rc_start <= 1'b0;
      if (wb_diag) begin
        rc_start <= 1'b1;
        rc_a <= factor_from_stream ? out_data[15:0] : arr_unload_data[15:0];
        diag_a <= factor_from_stream ? out_data[15:0] : arr_unload_data[15:0];
        diag_word <= factor_from_stream ? stream_band_word : unl_arrive_band;
        diag_sel <= factor_from_stream ? 2'd0 : unl_arrive_step;
        diag_pending <= 1'b1;
        diag_ready <= 1'b0;
      end
      if (rc_done && diag_pending) begin
        diag_u <= rc_u;
        diag_ready <= 1'b1;
      end
      if (diag_ready && !factor_write_band) begin
        diag_pending <= 1'b0;
        diag_ready <= 1'b0;
      end
    end
  end

  // Write pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ga_csb0 <= 1'b1;
      ga_addr0 <= 9'd0;
      ga_din0 <= 32'd0;
      gb_csb0 <= 1'b1;
      gb_addr0 <= 9'd0;
      gb_din0 <= 32'd0;
      z_csb0 <= 1'b1;
      z_addr0 <= 9'd0;
      z_din0 <= 32'd0;
      fac_req <= 1'b0;
      fac_sel <= 2'd0;
      fac_addr <= 9'd0;
      fac_din <= 32'd0;
    end else begin
      ga_csb0 <= 1'b1;
      gb_csb0 <= 1'b1;
      z_csb0 <= 1'b1;
      fac_req <= 1'b0;
      fac_sel <= factor_from_stream ? 2'd0 : unl_arrive_step;

      // u_gen_a: generator rows, then Schur unloads
      if (wb_band && !eng_hyp) begin
        ga_csb0 <= 1'b0;
        ga_addr0 <= stream_band_word;
        ga_din0 <= out_data;
      end
      if (unl_arrive && !unl_arrive_vector) begin
        ga_csb0 <= 1'b0;
        ga_addr0 <= unl_arrive_band;
        ga_din0 <= arr_unload_data;
      end

      // u_gen_b: right half of A, then B rows
      if (copy_arrive && tag_copy_ga[1]) begin
        gb_csb0 <= 1'b0;
        gb_addr0 <= {tag_word[1][7:4], 1'b1, tag_word[1][3:0]};
        gb_din0 <= ga_dout1;
      end
      if (wb_band && eng_hyp) begin
        gb_csb0 <= 1'b0;
        gb_addr0 <= stream_band_word;
        gb_din0 <= out_data;
      end

      // u_z: vector parts of the streamed rows
      if (wb_stream && out_pos[5]) begin
        z_csb0 <= 1'b0;
        z_addr0 <= {out_pos[4:0], out_row[3:0]};
        z_din0 <= out_data;
      end

      // factor rows
      if (factor_write_band) begin
        fac_req <= 1'b1;
        fac_addr <= factor_from_stream ? stream_band_word : unl_arrive_band;
        fac_din <= factor_from_stream ? out_data : arr_unload_data;
      end else if (diag_ready) begin
        fac_req <= 1'b1;
        fac_sel <= diag_sel;
        fac_addr <= diag_word;
        fac_din <= {diag_u, diag_a};
      end
    end
  end

  // Burst macro port 0: loads, copies of y and unloads of y_A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bst_req <= 1'b0;
      bst_web <= 1'b1;
      bst_addr <= 9'd0;
      bst_din <= 32'd0;
    end else begin
      bst_req <= 1'b0;
      bst_web <= 1'b1;
      if ((issue_load || tail_load) && load_src == SRC_BURST) begin
        bst_req <= 1'b1;
        bst_addr <= load_addr;
      end
      if (copy_arrive) begin
        bst_req <= 1'b1;
        bst_web <= 1'b0;
        bst_addr <= ~tag_word[1];
        bst_din <= z_dout1;
      end
      if (unl_arrive && unl_arrive_vector) begin
        bst_req <= 1'b1;
        bst_web <= 1'b0;
        bst_addr <= unl_arrive_ya;
        bst_din <= arr_unload_data;
      end
    end
  end

  assign bst_field = eng_field;

  // Clock gate enables

  // Each enable stays up for two cycles after its activity, so the read capture
  // registers and the done pulses see their edges.
  logic [6:0] en_raw;
  logic [6:0] en_q1;
  logic [6:0] en_q2;

  assign en_raw[0] = eng_busy;
  assign en_raw[1] = bs_running | bs_start;
  assign en_raw[2] = eng_busy | bs_running | bs_start | bw_w_req;
  assign en_raw[3] = resp_macro_active | (eng_busy & ~eng_hyp);
  assign en_raw[4] = eng_busy;
  assign en_raw[5] = eng_busy;
  assign en_raw[6] = (eng_busy & ~eng_field) | bs_running | bs_start;

  // The gates stay open through reset and two cycles after it, so that every
  // gated register sees clock edges while its reset is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q1 <= 7'h7F;
      en_q2 <= 7'h7F;
    end else begin
      en_q1 <= en_raw;
      en_q2 <= en_q1;
    end
  end

  assign en_array = en_raw[0] | en_q1[0] | en_q2[0];
  assign en_backsub = en_raw[1] | en_q1[1] | en_q2[1];
  assign en_burst = en_raw[2] | en_q1[2] | en_q2[2];
  assign en_resp = en_raw[3] | en_q1[3] | en_q2[3];
  assign en_gen = en_raw[4] | en_q1[4] | en_q2[4];
  assign en_z = en_raw[5] | en_q1[5] | en_q2[5];
  assign en_factor = en_raw[6] | en_q1[6] | en_q2[6];

endmodule
