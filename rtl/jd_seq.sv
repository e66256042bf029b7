// Sequencer: slots, passes, address generators and macro port selection
//
// A slot sits in the receive stage while its chips come in and moves to the
// pass stage once field 0 is in. The pass engine then runs four phases a slot:
// the factor generator with field 0's vector, field 1's generator replayed on
// the rotations that the factor generator stored, the factor Schur steps with
// field 0's vector, and field 1's Schur steps replayed the same way. The two
// Schur phases each queue a back-substitution job. Every macro pin is driven
// from a register, so a read issued in cycle t reaches the array in cycle t + 4.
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
  input  logic        bw_void_overrun,
  input  logic        bw_void_framing,
  input  logic        bw_slot_waiting,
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
  output logic [9:0]  resp_free_ptr,

  // burst macro of the field in work, port 0
  output logic        bst_req,
  output logic [1:0]  bst_target,
  output logic        bst_web,
  output logic [8:0]  bst_addr,
  output logic [31:0] bst_din,
  input  logic [31:0] bst_dout_f0,
  input  logic [31:0] bst_dout_f1,

  // stored rotations in u_resp, u_burst1 and the factor macros, port 0
  output logic        rot_req,
  output logic        rot_web,
  output logic [2:0]  rot_macro,
  output logic [8:0]  rot_addr,
  output logic [31:0] rot_din,
  input  logic [31:0] rot_dout,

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
  output logic        arr_load2_valid,
  output logic [1:0]  arr_load2_cell,
  output logic [5:0]  arr_load2_pos,
  output logic [17:0] arr_load2_re,
  output logic [17:0] arr_load2_im,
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
  output logic        arr_unload2_req,
  output logic [1:0]  arr_unload2_cell,
  output logic [5:0]  arr_unload2_pos,
  input  logic [31:0] arr_unload2_data,
  output logic        arr_replay,
  output logic        arr_replay_valid,
  output logic [1:0]  arr_replay_cell,
  output logic [20:0] arr_replay_rotation,
  input  logic        arr_capture_valid,
  input  logic [1:0]  arr_capture_cell,
  input  logic [20:0] arr_capture_rotation,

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
  input  logic        bs_z_rd_next,
  input  logic        bs_f_rd_next,
  input  logic [1:0]  bs_f_sel_next,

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

  // Slots and responses are paired by serials of 48 bits, so either may run
  // up to 2^47 - 1 ahead of the other.
  localparam int SERIAL_BITS = 48;

  // Slot stages

  // receive stage
  logic        rx_valid;
  logic [SERIAL_BITS-1:0] rx_serial;
  logic [1:0]  rx_depth_m1;
  logic [15:0] rx_mask;
  logic [5:0]  rx_scale;
  logic        rx_f0_done;
  logic        rx_f1_done;
  logic        rx_linked;

  // pass stage
  logic        ps_valid;
  logic [SERIAL_BITS-1:0] ps_serial;
  logic [1:0]  ps_depth_m1;
  logic [15:0] ps_mask;
  logic [5:0]  ps_scale;
  logic        ps_f1_ready;
  logic [1:0]  ps_phase;

  // back-substitution jobs, head first
  logic [1:0] job_count;
  logic [1:0] job_field;
  logic [1:0][1:0] job_depth_m1;
  logic [1:0][15:0] job_mask;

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
  logic [SERIAL_BITS-1:0] slot_count;
  logic [SERIAL_BITS-1:0] resp_count;
  logic [SERIAL_BITS-1:0] resp_serial;

  // pass engine state, declared here for the stage logic
  typedef enum logic [3:0] {
    E_IDLE,
    E_CLEAR,
    E_WALK,
    E_STREAM,
    E_DRAIN,
    E_COPY,
    E_FLUSH,
    E_ABORT,
    E_END
  } eng_state_t;

  // Phases of a slot: bit 0 selects field 1's vector and the replay, bit 1
  // the Schur steps.
  localparam logic [1:0] PH_FG = 2'd0;
  localparam logic [1:0] PH_RG = 2'd1;
  localparam logic [1:0] PH_FS = 2'd2;
  localparam logic [1:0] PH_RS = 2'd3;

  eng_state_t  eng_state;
  logic [1:0]  eng_phase;
  logic        eng_replay;
  logic        eng_moved;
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
  assign eng_replay = eng_phase[0];

  // A void slot is one the burst writer never started: it counts and drops at once.
  logic bw_void;
  logic slot_counted;

  assign bw_void = bw_void_overrun | bw_void_framing;
  assign slot_counted = bw_slot_start | bw_void;

  // Response owner
  // The response's serial is taken on resp_done, one cycle after resp_held
  // rises, so the held response is judged only from the cycle after. A bad
  // response for a slot that has not started is released at once and counted
  // in doomed_ahead, and the slot is dropped when it starts.
  logic [SERIAL_BITS-1:0] resp_ahead;
  logic [SERIAL_BITS-1:0] doomed_ahead;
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
  logic resp_reusable;
  logic resp_z_pending;
  logic field0_read;

  assign resp_present = resp_held & ~resp_done;
  assign own_rx = rx_valid & (rx_serial == resp_serial);
  assign own_ps = ps_valid & (ps_serial == resp_serial);
  assign resp_ahead = resp_serial - slot_count;
  assign resp_unstarted = ~resp_ahead[SERIAL_BITS-1];
  assign resp_orphan = resp_present & ~own_rx & ~own_ps & ~resp_unstarted;
  assign resp_kill = resp_present & resp_bad & (own_rx | own_ps);
  assign resp_doom = resp_present & resp_bad & resp_unstarted & ~own_rx & ~own_ps & ~slot_counted;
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

  // Phase start
  // The factor generator needs the slot's response, and field 1's generator
  // replay needs field 1 complete. The factor generator also waits until the
  // previous slot's field 0 z has been read, because its band reads of u_resp
  // would meet the back-substitution's z reads there.
  logic job_room;
  logic phase_ready;

  assign job_room = (job_count < 2'd2);
  assign phase_ready = (ps_phase == PH_FG) ? (ps_resp_ok & ~resp_z_pending)
                                           : ((ps_phase == PH_RG) ? ps_f1_ready : 1'b1);
  assign pass_start = ~eng_busy & ~pass_end & ps_valid & ~ps_kill & job_room & phase_ready;

  // Job push at the end of each Schur phase
  // Both come after field 1 is complete, so a slot dropped earlier never
  // queues a job.
  logic job_push;
  logic job_pop;
  logic bs_can_start;

  assign job_push = pass_end & ~eng_dead & ~ps_kill & eng_phase[1];
  assign bs_can_start = ~bs_running & ~bs_start & (job_count != 2'd0) & ~tlast_pending;
  assign job_pop = bs_can_start;

  // Receive stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_serial <= '0;
      rx_depth_m1 <= 2'd0;
      rx_mask <= 16'd0;
      rx_scale <= 6'd0;
      rx_f0_done <= 1'b0;
      rx_f1_done <= 1'b0;
      rx_linked <= 1'b0;
      rx_doomed <= 1'b0;
      slot_count <= '0;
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
        rx_doomed <= (doomed_ahead != '0);
        rx_valid <= 1'b1;
        rx_serial <= slot_count;
        rx_depth_m1 <= cfg_depth_m1;
        rx_mask <= cfg_mask;
        rx_scale <= {cfg_scale[6:4], cfg_scale[2:0]};
        rx_f0_done <= 1'b0;
        rx_f1_done <= 1'b0;
        rx_linked <= 1'b0;
      end
      if (slot_counted) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  // Pass stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_serial <= '0;
      ps_depth_m1 <= 2'd0;
      ps_mask <= 16'd0;
      ps_scale <= 6'd0;
      ps_f1_ready <= 1'b0;
      ps_phase <= PH_FG;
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
        ps_phase <= PH_FG;
      end
      if (pass_end && !eng_dead) begin
        ps_phase <= ps_phase + 2'd1;
        if (ps_phase == PH_RS) begin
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
      resp_count <= '0;
      resp_serial <= '0;
      resp_release <= 1'b0;
      resp_z_pending <= 1'b0;
      field0_read <= 1'b0;
      doomed_ahead <= '0;
    end else begin
      if (resp_doom && !resp_release) begin
        doomed_ahead <= doomed_ahead + 1'b1;
      end
      if (slot_counted && doomed_ahead != '0) begin
        doomed_ahead <= doomed_ahead - 1'b1;
      end
      if (resp_done) begin
        resp_serial <= resp_count;
        resp_count <= resp_count + 1'b1;
      end
      resp_release <= resp_present & ~resp_release & (resp_orphan | resp_kill | resp_doom | resp_reusable | (ps_kill & own_ps));

      // Once the next response may go in, its beats take only words that
      // field 0's back-substitution has read.
      if (pass_start && ps_phase == PH_FS) begin
        field0_read <= 1'b0;
      end
      if (bs_done && bs_running && !bs_start && !bs_field) begin
        field0_read <= 1'b1;
        resp_z_pending <= 1'b0;
      end
      if (resp_present && !resp_release && resp_reusable) begin
        resp_z_pending <= ~field0_read;
      end
    end
  end

  // The response is dead after the factor generator, but u_resp then holds
  // field 0's y_A and z from word 160 up and, at depth 4, Schur step 1's
  // rotations in words 0 to 159. The next response is let in once the factor
  // Schur steps are done and, at depth 4, the replay has moved on to step 2.
  // Its beats then wait for their words, as chips do in a burst macro, so a
  // stalled symbol port holds the response port shut only while the beat at
  // the head of the buffer waits for its word. Releasing the macro only after
  // field 0's last z read instead deadlocks a sink that waits for a whole
  // response before it takes symbols.
  assign resp_reusable = own_ps & ~eng_dead
                       & ((pass_end & (eng_phase == PH_FS) & (eng_depth_m1 != 2'd3))
                          | ((eng_phase == PH_RS) & (eng_step >= 2'd2) & (eng_state == E_STREAM))
                          | (pass_end & (eng_phase == PH_RS)));

  always_comb begin
    resp_free_ptr = ALL_FREE;
    if (resp_z_pending) begin
      resp_free_ptr = Z_FIRST_WORD;
      if (bs_running && !bs_start && !bs_field) begin
        resp_free_ptr = bs_z_free_ptr;
      end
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
  // A complete field locks its macro until the generator of its phase is done.
  // Field 0's y then moves to u_resp, so u_burst1 is free at once. u_burst2 is
  // held (words from 160 up) until its back-substitution ends. The
  // back-substitution's own pointer is taken only from the cycle after its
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
        burst_held[eng_field] <= eng_field;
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
        burst_lock[0] <= 1'b0;
        if (ps_f1_ready) begin
          burst_lock[1] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    free_ptr0 = ALL_FREE;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= 2'd0;
      for (int n = 0; n < 2; n++) begin
        job_field[n] <= 1'b0;
        job_depth_m1[n] <= 2'd0;
        job_mask[n] <= 16'd0;
      end
    end else begin
      if (job_pop) begin
        job_field[0] <= job_field[1];
        job_depth_m1[0] <= job_depth_m1[1];
        job_mask[0] <= job_mask[1];
      end
      if (job_push) begin
        if ((job_count == 2'd0) || ((job_count == 2'd1) && job_pop)) begin
          job_field[0] <= eng_field;
          job_depth_m1[0] <= eng_depth_m1;
          job_mask[0] <= eng_mask;
        end else begin
          job_field[1] <= eng_field;
          job_depth_m1[1] <= eng_depth_m1;
          job_mask[1] <= eng_mask;
        end
      end
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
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
      if ((bw_drop && bw_drop_overrun) || bw_void_overrun) begin
        ev_overrun_toggle <= ~ev_overrun_toggle;
      end
      if ((bw_drop && !bw_drop_overrun) || bw_void_framing) begin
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
      core_busy <= rx_valid | ps_valid | eng_busy | (job_count != 2'd0) | bs_running | bs_start | tlast_pending
                   | bw_slot_waiting;
    end
  end

  // Pass engine
  // Each phase alternates walks and streams. A walk reads back the rows
  // of the pass that just streamed and loads the next pass's rows, on two
  // lanes: the band lane over positions 0 to 31 and the vector lane over 32 to
  // 53, each on a different cell. The next stream starts while the last cell
  // is still walked, early enough that both lanes have left every cell before
  // the stream reaches it (see the specification, follow schedule). A replay
  // walks and streams the vector positions alone, and its cells take each
  // row's rotation from the store.

  logic [5:0]  pos;
  logic [3:0]  row;
  logic [8:0]  copy_word;
  logic [3:0]  flush_count;
  logic [7:0]  drain_count;
  logic [7:0]  abort_count;
  logic        drained;
  logic        clear_cells;
  logic        stream_factor;
  logic        diag_pending;
  logic [4:0]  out_row;
  logic [4:0]  out_xor;

  // Pass geometry
  // In the generator the cells hold input rows c = row_base + cell (below 31).
  // In a Schur step they hold A rows j = row_base + cell, and B rows stream
  // from position row_base.
  logic       last_pass;
  logic       next_last_pass;
  logic [5:0] row_last_pos;
  logic [5:0] stream_first_pos;
  logic [4:0] b_xor;
  logic       factor_pass;
  logic       factor_free;
  logic       pos_at_end;

  assign last_pass = eng_hyp ? ((row_base + CELLS) >= 5'd16) : ((6'(row_base) + 6'(CELLS)) >= 6'(P));
  assign next_last_pass = (6'(row_base) + 6'(2 * CELLS)) >= 6'(P);
  assign row_last_pos = LAST_POS - (eng_hyp ? 6'(eng_step) : 6'd0);
  assign stream_first_pos = eng_replay ? 6'd32 : (eng_hyp ? 6'(row_base) : 6'(row));
  assign b_xor = eng_step[0] ? 5'd16 : 5'd0;
  assign factor_pass = ~eng_field & ~eng_hyp & last_pass;
  assign factor_free = (job_count == 2'd0) & ~bs_running & ~bs_start;
  assign pos_at_end = (pos == row_last_pos);
  assign drained = (out_row == 5'd16) & ~out_next;

  // Walk context
  logic       walk_gen;
  logic       walk_old;
  logic [4:0] walk_old_base;
  logic [1:0] walk_old_step;
  logic       walk_new;
  logic [4:0] walk_new_base;
  logic [1:0] walk_new_step;
  logic       walk_start;
  logic       walk_busy;
  logic       stream_end;

  assign stream_end = (eng_state == E_STREAM) & pos_at_end & (row == 4'd15);
  assign walk_start = ((eng_state == E_CLEAR) & (~factor_pass | factor_free | eng_dead))
                    | (stream_end & (eng_hyp | ~(last_pass | next_last_pass)));
  assign walk_busy = ~eng_dead & ((eng_state == E_WALK) | (eng_state == E_STREAM));

  // Cell c is free once the stream's last element has been written back
  // there, 26 + 24 c cycles after the stream's last read.
  localparam logic [7:0] DRAIN_CYCLES = 8'd26;
  localparam logic [7:0] CELL_STEP = 8'(CELL_LATENCY);
  localparam logic [7:0] TAIL_CYCLES = 8'(CELL_LATENCY * (ROT_CELLS - 1));
  localparam logic [7:0] GEN_TAIL_CYCLES = 8'(CELL_LATENCY * (ROT_CELLS - 1) + 20);

  function automatic logic row_in_pass(input logic generator, input logic [5:0] index);
    row_in_pass = generator ? (index < 6'(P)) : (index < 6'd16);
  endfunction

  // Band lane
  logic       band_done;
  logic [1:0] band_cell;
  logic [5:0] band_pos_reg;
  logic       band_enter;
  logic [5:0] band_old_index;
  logic [5:0] band_new_index;
  logic       band_old_valid;
  logic       band_new_valid;
  logic [5:0] band_first;
  logic [5:0] band_pos;
  logic       band_nothing;
  logic       band_ready;
  logic       band_unload;
  logic       band_load;
  logic       band_marker;
  logic       band_hold;
  logic       band_step;
  logic       band_cell_end;
  logic       band_last_cell;

  assign band_old_index = 6'(walk_old_base) + 6'(band_cell);
  assign band_new_index = 6'(walk_new_base) + 6'(band_cell);
  assign band_old_valid = walk_old & ~eng_replay & row_in_pass(1'b0, band_old_index);
  assign band_new_valid = walk_new & ~eng_replay & row_in_pass(walk_gen, band_new_index);
  assign band_last_cell = (band_cell == 2'(ROT_CELLS - 1));

  always_comb begin
    band_first = 6'd0;
    if (!walk_gen) begin
      if (band_old_valid && band_new_valid) begin
        band_first = (band_old_index < band_new_index) ? band_old_index : band_new_index;
      end else if (band_old_valid) begin
        band_first = band_old_index;
      end else begin
        band_first = band_new_index;
      end
    end
  end

  assign band_pos = band_enter ? band_first : band_pos_reg;
  assign band_nothing = ~band_old_valid & ~band_new_valid;
  assign band_ready = drain_count >= (DRAIN_CYCLES + CELL_STEP * 8'(band_cell));
  assign band_unload = band_old_valid & (band_pos >= band_old_index);
  assign band_load = band_new_valid & (walk_gen | (band_pos >= band_new_index));
  assign band_marker = ~walk_gen & walk_new & ~band_new_valid & band_old_valid & (band_pos == band_first);
  assign band_hold = ~band_ready | (band_unload & (band_pos == band_old_index) & diag_pending);
  assign band_step = walk_busy & ~band_done & ~band_nothing & ~band_hold;
  assign band_cell_end = band_nothing | (band_step & (band_pos == 6'd31));

  // Vector lane
  logic       vec_done;
  logic [1:0] vec_cell;
  logic [5:0] vec_pos;
  logic       vec_half;
  logic [5:0] vec_old_index;
  logic [5:0] vec_new_index;
  logic       vec_old_valid;
  logic       vec_new_valid;
  logic [5:0] vec_old_last;
  logic [5:0] vec_new_last;
  logic [5:0] vec_last;
  logic       vec_nothing;
  logic       vec_ready;
  logic       vec_unload;
  logic       vec_load;
  logic       vec_both;
  logic       vec_active;
  logic       vec_issue;
  logic       vec_step_done;
  logic       vec_cell_end;
  logic       vec_last_cell;
  logic [7:0] vec_left;
  logic [2:0] vec_unload_history;

  assign vec_old_index = 6'(walk_old_base) + 6'(vec_cell);
  assign vec_new_index = 6'(walk_new_base) + 6'(vec_cell);
  assign vec_old_valid = walk_old & row_in_pass(1'b0, vec_old_index);
  assign vec_new_valid = walk_new & row_in_pass(walk_gen, vec_new_index);
  assign vec_old_last = LAST_POS - 6'(walk_old_step);
  assign vec_new_last = LAST_POS - (walk_gen ? 6'd0 : 6'(walk_new_step));
  assign vec_last = (vec_old_valid && (!vec_new_valid || vec_old_last > vec_new_last)) ? vec_old_last : vec_new_last;
  assign vec_last_cell = (vec_cell == 2'(ROT_CELLS - 1));
  assign vec_nothing = ~vec_old_valid & ~vec_new_valid;
  // With no band lane ahead of it, a replay's vector lane waits for the
  // stream to leave each cell itself.
  assign vec_ready = eng_replay ? (drain_count >= (DRAIN_CYCLES + CELL_STEP * 8'(vec_cell)))
                                : (band_done | (band_cell > vec_cell));
  assign vec_unload = vec_old_valid & (vec_pos <= vec_old_last);
  assign vec_load = vec_new_valid & (vec_pos <= vec_new_last);
  assign vec_both = vec_unload & vec_load;
  assign vec_active = walk_busy & ~vec_done & vec_ready & ~vec_nothing
                    & ~(vec_load & ~vec_half & vec_unload_history[2]);
  assign vec_issue = vec_active & ~(vec_both & vec_half);
  assign vec_step_done = ~(vec_both & ~vec_half);
  assign vec_cell_end = walk_busy & ~vec_done & vec_ready & (vec_nothing | (vec_active & vec_step_done & (vec_pos == vec_last)));

  // A position with both a read-back and a load takes two cycles on the burst
  // port: the load reads it one cycle after issue and the read-back writes it
  // four cycles after, so the two never meet. For the same reason a load is
  // held while a read-back issued three cycles before is still to be written,
  // which happens where a cell ends with read-backs only (a step boundary).

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_unload_history <= 3'd0;
    end else begin
      vec_unload_history <= {vec_unload_history[1:0], vec_issue & vec_unload};
    end
  end

  always_comb begin
    vec_left = 8'(vec_last - vec_pos) + 8'd1;
    if (vec_old_valid && vec_new_valid && vec_pos <= vec_new_last) begin
      vec_left = vec_left + 8'(vec_new_last - vec_pos) + 8'd1 - 8'(vec_half);
    end
    if (vec_load && vec_unload_history != 3'd0) begin
      vec_left = vec_left + 8'd3;
    end
    if (vec_nothing) begin
      vec_left = 8'd0;
    end
  end

  // Start of the next stream
  // In a Schur step the lanes read back through a cell's read port, so the
  // vector lane must have left the last cell before the stream reaches it.
  // In the generator the lanes only load: the rest of the walk, counted as if
  // every cell to come held a full row, must end before the stream's first
  // write-back in the last cell.
  // A generator replay loads 22 positions a cell, fewer than the 24 cycles
  // that the stream takes from one cell to the next, and its cells read the
  // held entry 10 cycles after an element enters, so the stream may start
  // with the lane's first load in cell 0. The first pass of Schur step 1
  // reads y_B from the y_A copy, on the lane's port, so it waits for the lane.
  logic [7:0] gen_left;
  logic       walk_done;
  logic       stream_go;
  logic       stream_from_copy;
  logic       vec_begun;

  assign stream_from_copy = eng_hyp & (eng_step == 2'd1) & (row_base == 5'd0);
  assign vec_begun = (vec_cell != 2'd0) | (vec_pos != 6'd32) | vec_issue;

  assign walk_done = band_done & vec_done;
  assign gen_left = 8'd32 * 8'(2'(ROT_CELLS - 1) - band_cell) + 8'(6'd32 - band_pos) + 8'd22;

  always_comb begin
    stream_go = 1'b0;
    if (eng_state == E_WALK && walk_new) begin
      if (walk_done) begin
        stream_go = 1'b1;
      end else if (eng_replay && walk_gen) begin
        stream_go = vec_begun;
      end else if (stream_from_copy) begin
        stream_go = 1'b0;
      end else if (walk_gen) begin
        stream_go = band_done | (band_ready & (gen_left <= GEN_TAIL_CYCLES));
      end else begin
        stream_go = band_done & vec_last_cell & (vec_left <= TAIL_CYCLES);
      end
    end
  end

  // Lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_done <= 1'b1;
      band_cell <= 2'd0;
      band_pos_reg <= 6'd0;
      band_enter <= 1'b1;
      vec_done <= 1'b1;
      vec_cell <= 2'd0;
      vec_pos <= 6'd32;
      vec_half <= 1'b0;
    end else if (walk_start) begin
      band_done <= 1'b0;
      band_cell <= 2'd0;
      band_enter <= 1'b1;
      vec_done <= 1'b0;
      vec_cell <= 2'd0;
      vec_pos <= 6'd32;
      vec_half <= 1'b0;
    end else if (!walk_busy) begin
      band_done <= 1'b1;
      vec_done <= 1'b1;
    end else begin
      if (band_step) begin
        band_pos_reg <= band_pos + 6'd1;
        band_enter <= 1'b0;
      end
      if (!band_done && band_cell_end) begin
        band_enter <= 1'b1;
        if (band_last_cell) begin
          band_done <= 1'b1;
        end else begin
          band_cell <= band_cell + 2'd1;
        end
      end
      if (vec_active && vec_both) begin
        vec_half <= ~vec_half;
      end
      if (vec_active && vec_step_done) begin
        vec_pos <= vec_pos + 6'd1;
      end
      if (vec_cell_end) begin
        vec_pos <= 6'd32;
        vec_half <= 1'b0;
        if (vec_last_cell) begin
          vec_done <= 1'b1;
        end else begin
          vec_cell <= vec_cell + 2'd1;
        end
      end
    end
  end

  // Engine state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state <= E_IDLE;
      eng_phase <= PH_FG;
      eng_moved <= 1'b0;
      eng_hyp <= 1'b0;
      eng_field <= 1'b0;
      eng_dead <= 1'b0;
      eng_depth_m1 <= 2'd0;
      eng_mask <= 16'd0;
      eng_scale <= 6'd0;
      eng_step <= 2'd0;
      row_base <= 5'd0;
      pos <= 6'd0;
      row <= 4'd0;
      copy_word <= 9'd0;
      flush_count <= 4'd0;
      drain_count <= 8'd0;
      abort_count <= 8'd0;
      clear_cells <= 1'b0;
      stream_factor <= 1'b0;
      walk_gen <= 1'b0;
      walk_old <= 1'b0;
      walk_old_base <= 5'd0;
      walk_old_step <= 2'd0;
      walk_new <= 1'b0;
      walk_new_base <= 5'd0;
      walk_new_step <= 2'd0;
      gen_done <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      gen_done <= 1'b0;
      pass_end <= 1'b0;
      if (drain_count != 8'hFF) begin
        drain_count <= drain_count + 8'd1;
      end
      case (eng_state)
        // At depth 1 both Schur phases end at once, which still queues their
        // back-substitution jobs.
        E_IDLE: begin
          if (pass_start) begin
            eng_state <= (ps_phase[1] && ps_depth_m1 == 2'd0) ? E_END : E_CLEAR;
            eng_phase <= ps_phase;
            eng_moved <= 1'b0;
            eng_hyp <= ps_phase[1];
            eng_field <= ps_phase[0];
            eng_dead <= 1'b0;
            eng_depth_m1 <= ps_depth_m1;
            eng_mask <= ps_mask;
            eng_scale <= ps_scale;
            eng_step <= ps_phase[1] ? 2'd1 : 2'd0;
            row_base <= 5'd0;
            clear_cells <= 1'b1;
          end
        end

        // A factor pass waits here until the previous slot's jobs are done.
        E_CLEAR: begin
          if (!factor_pass || factor_free || eng_dead) begin
            eng_state <= E_WALK;
            clear_cells <= 1'b0;
            drain_count <= 8'hFF;
            walk_gen <= ~eng_hyp;
            walk_old <= 1'b0;
            walk_new <= 1'b1;
            walk_new_base <= row_base;
            walk_new_step <= eng_step;
          end
        end

        // The final read-back of a field ends the walk without a stream.
        E_WALK: begin
          if (stream_go) begin
            eng_state <= E_STREAM;
            row <= 4'd0;
            pos <= eng_replay ? 6'd32 : (eng_hyp ? 6'(row_base) : 6'd0);
            stream_factor <= factor_pass;
          end else if (!walk_new && walk_done) begin
            eng_state <= E_FLUSH;
            flush_count <= 4'd0;
          end
        end

        E_STREAM: begin
          if (pos_at_end) begin
            row <= row + 4'd1;
            pos <= eng_replay ? 6'd32 : (eng_hyp ? 6'(row_base) : 6'(row + 4'd1));
            if (row == 4'd15) begin
              drain_count <= 8'd0;
              if (!eng_hyp) begin
                if (last_pass || next_last_pass) begin
                  eng_state <= E_DRAIN;
                end else begin
                  eng_state <= E_WALK;
                  walk_gen <= 1'b1;
                  walk_old <= 1'b0;
                  walk_new <= 1'b1;
                  walk_new_base <= row_base + CELLS;
                  walk_new_step <= 2'd0;
                  row_base <= row_base + CELLS;
                end
              end else begin
                eng_state <= E_WALK;
                walk_gen <= 1'b0;
                walk_old <= 1'b1;
                walk_old_base <= row_base;
                walk_old_step <= eng_step;
                if (last_pass && eng_step == eng_depth_m1) begin
                  walk_new <= 1'b0;
                end else if (last_pass) begin
                  walk_new <= 1'b1;
                  walk_new_base <= 5'd0;
                  walk_new_step <= eng_step + 2'd1;
                  eng_step <= eng_step + 2'd1;
                  row_base <= 5'd0;
                end else begin
                  walk_new <= 1'b1;
                  walk_new_base <= row_base + CELLS;
                  walk_new_step <= eng_step;
                  row_base <= row_base + CELLS;
                end
              end
            end
          end else begin
            pos <= pos + 6'd1;
          end
        end

        // The copies and the clear before the last generator pass wait for
        // the whole stream.
        E_DRAIN: begin
          if (last_pass) begin
            if (drained && !diag_pending) begin
              eng_state <= E_COPY;
              copy_word <= 9'd0;
              gen_done <= 1'b1;
              eng_moved <= 1'b1;
            end
          end else if (drained) begin
            eng_state <= E_CLEAR;
            row_base <= row_base + CELLS;
            clear_cells <= 1'b1;
          end
        end

        E_COPY: begin
          copy_word <= copy_word + 9'd1;
          if (copy_word == 9'd351) begin
            eng_state <= E_FLUSH;
            flush_count <= 4'd0;
          end
        end

        E_FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count >= 4'(UNLOAD_LATENCY + 4) && drained && !diag_pending && !rot_write_busy) begin
            clear_cells <= 1'b1;
            eng_state <= E_END;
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

  localparam logic [1:0] BST_BURST1 = 2'd0;
  localparam logic [1:0] BST_BURST2 = 2'd1;
  localparam logic [1:0] BST_RESP = 2'd2;

  logic bst_next_req;

  localparam logic [1:0] CONV_PLAIN = 2'd0;
  localparam logic [1:0] CONV_RESP = 2'd1;
  localparam logic [1:0] CONV_CHIP = 2'd2;

  logic issue_stream;
  logic issue_copy;
  logic band_issue_load;
  logic band_issue_unload;
  logic vec_issue_load;
  logic vec_issue_unload;

  assign issue_stream = (eng_state == E_STREAM);
  assign issue_copy = (eng_state == E_COPY);
  assign band_issue_load = band_step & (band_load | band_marker);
  assign band_issue_unload = band_step & band_unload;
  assign vec_issue_load = vec_issue & vec_load;
  assign vec_issue_unload = vec_issue & vec_unload;

  // Band lane source
  // Input row c takes V[c][k] at positions k and V[c-16][k] at 16 + k. An A
  // row takes its band from u_gen_a.
  logic [4:0] band_row;
  logic [3:0] band_code;
  logic       resp_upper;
  logic [4:0] resp_chip;
  logic [8:0] resp_word;
  logic [2:0] band_src;
  logic [8:0] band_addr;
  logic [1:0] band_conv;
  logic       band_zero;

  assign band_row = band_new_index[4:0];
  assign band_code = band_pos[3:0];
  assign resp_upper = band_pos[4];
  assign resp_chip = resp_upper ? (band_row - 5'd16) : band_row;
  assign resp_word = {band_code, 5'd0} - 9'(band_code) + 9'(resp_chip);

  always_comb begin
    band_src = SRC_NONE;
    band_addr = 9'd0;
    band_conv = CONV_PLAIN;
    band_zero = 1'b0;
    if (band_marker) begin
      band_zero = 1'b1;
    end else if (walk_gen) begin
      if ((resp_upper && !band_row[4]) || !eng_mask[band_code]) begin
        band_zero = 1'b1;
      end else begin
        band_src = SRC_RESP;
        band_addr = resp_word;
        band_conv = CONV_RESP;
      end
    end else begin
      band_src = SRC_GA;
      band_addr = {band_row[3:0], band_pos[4:0]};
    end
  end

  // Vector lane source
  // Input row c takes its chips x[16n + c] at 32 + n, and an A row takes
  // y_A[step + m][j] from word 511 - (16 (step + m) + j) of the burst macro.
  logic [4:0] vec_row;
  logic [4:0] chip_block;
  logic [4:0] ya_block;
  logic [8:0] vec_addr;

  assign vec_row = vec_new_index[4:0];
  assign chip_block = vec_pos[4:0] + 5'(vec_row[4]);
  assign ya_block = vec_pos[4:0] + 5'(walk_new_step);
  assign vec_addr = walk_gen ? {chip_block, vec_row[3:0]} : ~{ya_block, vec_row[3:0]};

  // Stream source
  // A rows stream from u_gen_a in the generator and B rows from u_gen_b in the
  // Schur steps, each with its vector part from u_z. The first generator pass
  // reads zeros, and so do B entries 16 to 31 in the first pass of a step.
  logic       pos_vector;
  logic [2:0] stream_src;
  logic [8:0] stream_addr;
  logic       stream_zero;

  assign pos_vector = pos[5];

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
      end else if (stream_from_copy) begin
        stream_src = SRC_BURST;
        stream_addr = ~{pos[4:0], row};
      end
    end
  end

  logic stream_bst_read;

  assign stream_bst_read = issue_stream & (stream_src == SRC_BURST);

  // Issue registers of the stream and the copies
  // These drive the read pins directly.
  logic        iss_valid;
  logic        iss_stream;
  logic        iss_copy;
  logic [2:0]  iss_src;
  logic [8:0]  iss_addr;
  logic        iss_zero;
  logic [5:0]  iss_pos;
  logic        iss_first;
  logic        iss_last;
  logic [8:0]  iss_copy_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_stream <= 1'b0;
      iss_copy <= 1'b0;
      iss_src <= SRC_NONE;
      iss_addr <= 9'd0;
      iss_zero <= 1'b0;
      iss_pos <= 6'd0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      iss_copy_word <= 9'd0;
    end else begin
      iss_valid <= issue_stream | issue_copy;
      iss_stream <= issue_stream;
      iss_copy <= issue_copy;
      iss_src <= SRC_NONE;
      iss_zero <= 1'b0;
      iss_pos <= pos;
      iss_first <= (pos == stream_first_pos);
      iss_last <= pos_at_end;
      iss_copy_word <= copy_word;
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

  // Issue registers and tag lines of the two lanes
  logic        bl_iss_valid;
  logic [2:0]  bl_iss_src;
  logic [8:0]  bl_iss_addr;
  logic        bl_iss_zero;
  logic [1:0]  bl_iss_conv;
  logic [1:0]  bl_iss_cell;
  logic [5:0]  bl_iss_pos;
  logic        bl_iss_row_first;
  logic [4:0]  bl_iss_pivot;
  logic [1:0] bl_tag_valid;
  logic [1:0][2:0] bl_tag_src;
  logic [1:0] bl_tag_zero;
  logic [1:0][1:0] bl_tag_conv;
  logic [1:0][1:0] bl_tag_cell;
  logic [1:0][5:0] bl_tag_pos;
  logic [1:0] bl_tag_row_first;
  logic [1:0][4:0] bl_tag_pivot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_iss_valid <= 1'b0;
      bl_iss_src <= SRC_NONE;
      bl_iss_addr <= 9'd0;
      bl_iss_zero <= 1'b0;
      bl_iss_conv <= CONV_PLAIN;
      bl_iss_cell <= 2'd0;
      bl_iss_pos <= 6'd0;
      bl_iss_row_first <= 1'b0;
      bl_iss_pivot <= 5'd0;
      for (int n = 0; n < 2; n++) begin
        bl_tag_valid[n] <= 1'b0;
        bl_tag_src[n] <= SRC_NONE;
        bl_tag_zero[n] <= 1'b0;
        bl_tag_conv[n] <= CONV_PLAIN;
        bl_tag_cell[n] <= 2'd0;
        bl_tag_pos[n] <= 6'd0;
        bl_tag_row_first[n] <= 1'b0;
        bl_tag_pivot[n] <= 5'd0;
      end
    end else begin
      bl_iss_valid <= band_issue_load;
      bl_iss_src <= band_issue_load ? band_src : SRC_NONE;
      bl_iss_addr <= band_addr;
      bl_iss_zero <= band_zero;
      bl_iss_conv <= band_conv;
      bl_iss_cell <= band_cell;
      bl_iss_pos <= band_marker ? 6'd63 : band_pos;
      bl_iss_row_first <= band_marker | (band_pos == (walk_gen ? 6'd0 : band_new_index));
      bl_iss_pivot <= band_row;
      bl_tag_valid[0] <= bl_iss_valid;
      bl_tag_src[0] <= bl_iss_src;
      bl_tag_zero[0] <= bl_iss_zero;
      bl_tag_conv[0] <= bl_iss_conv;
      bl_tag_cell[0] <= bl_iss_cell;
      bl_tag_pos[0] <= bl_iss_pos;
      bl_tag_row_first[0] <= bl_iss_row_first;
      bl_tag_pivot[0] <= bl_iss_pivot;
      bl_tag_valid[1] <= bl_tag_valid[0];
      bl_tag_src[1] <= bl_tag_src[0];
      bl_tag_zero[1] <= bl_tag_zero[0];
      bl_tag_conv[1] <= bl_tag_conv[0];
      bl_tag_cell[1] <= bl_tag_cell[0];
      bl_tag_pos[1] <= bl_tag_pos[0];
      bl_tag_row_first[1] <= bl_tag_row_first[0];
      bl_tag_pivot[1] <= bl_tag_pivot[0];
    end
  end

  logic [2:0] vl_tag_valid;
  logic [2:0] vl_tag_chip;
  logic [2:0][1:0] vl_tag_cell;
  logic [2:0][5:0] vl_tag_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        vl_tag_valid[n] <= 1'b0;
        vl_tag_chip[n] <= 1'b0;
        vl_tag_cell[n] <= 2'd0;
        vl_tag_pos[n] <= 6'd0;
      end
    end else begin
      vl_tag_valid[0] <= vec_issue_load;
      vl_tag_chip[0] <= walk_gen;
      vl_tag_cell[0] <= vec_cell;
      vl_tag_pos[0] <= vec_pos;
      for (int n = 1; n < 3; n++) begin
        vl_tag_valid[n] <= vl_tag_valid[n - 1];
        vl_tag_chip[n] <= vl_tag_chip[n - 1];
        vl_tag_cell[n] <= vl_tag_cell[n - 1];
        vl_tag_pos[n] <= vl_tag_pos[n - 1];
      end
    end
  end

  // Read pins
  // A zero entry still issues its read when it has a source, which keeps the
  // pipeline uniform; zeros without a source read nothing. The band lane
  // reads u_gen_a only in a Schur step, where the stream does not.
  logic rd_ga;
  logic rd_gb;
  logic rd_z;
  logic bl_rd_resp;
  logic bl_rd_ga;
  logic copy_ga;
  logic [8:0] copy_ga_word;

  assign rd_ga = iss_valid & (iss_src == SRC_GA);
  assign rd_gb = iss_valid & (iss_src == SRC_GB);
  assign rd_z = iss_valid & (iss_src == SRC_Z);
  assign bl_rd_resp = bl_iss_valid & (bl_iss_src == SRC_RESP);
  assign bl_rd_ga = bl_iss_valid & (bl_iss_src == SRC_GA);
  assign copy_ga = iss_copy & eng_field & (iss_copy_word < 9'd256);
  assign copy_ga_word = {iss_copy_word[7:4], 1'b1, iss_copy_word[3:0]};

  assign rsp_csb = ~bl_rd_resp;
  assign rsp_addr = bl_iss_addr;
  assign ga_csb1 = ~(rd_ga | copy_ga | bl_rd_ga | fetch_ga);
  assign ga_addr1 = fetch_ga ? fetch_word : (copy_ga ? copy_ga_word : (bl_rd_ga ? bl_iss_addr : iss_addr));
  assign gb_csb1 = ~(rd_gb | fetch_gb);
  assign gb_addr1 = fetch_gb ? fetch_word : iss_addr;
  assign z_csb1 = ~rd_z;
  assign z_addr1 = iss_addr;

  // Tag pipeline of the stream and the copies
  logic [1:0] tag_valid;
  logic [1:0] tag_stream;
  logic [1:0] tag_copy;
  logic [1:0] tag_copy_ga;
  logic [1:0][2:0] tag_src;
  logic [1:0] tag_zero;
  logic [1:0][5:0] tag_pos;
  logic [1:0] tag_first;
  logic [1:0] tag_last;
  logic [1:0][8:0] tag_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        tag_valid[n] <= 1'b0;
        tag_stream[n] <= 1'b0;
        tag_copy[n] <= 1'b0;
        tag_copy_ga[n] <= 1'b0;
        tag_src[n] <= SRC_NONE;
        tag_zero[n] <= 1'b0;
        tag_pos[n] <= 6'd0;
        tag_first[n] <= 1'b0;
        tag_last[n] <= 1'b0;
        tag_word[n] <= 9'd0;
      end
    end else begin
      tag_valid[0] <= iss_valid;
      tag_stream[0] <= iss_stream;
      tag_copy[0] <= iss_copy;
      tag_copy_ga[0] <= copy_ga;
      tag_src[0] <= iss_src;
      tag_zero[0] <= iss_zero;
      tag_pos[0] <= iss_pos;
      tag_first[0] <= iss_first;
      tag_last[0] <= iss_last;
      tag_word[0] <= iss_copy_word;
      tag_valid[1] <= tag_valid[0];
      tag_stream[1] <= tag_stream[0];
      tag_copy[1] <= tag_copy[0];
      tag_copy_ga[1] <= tag_copy_ga[0];
      tag_src[1] <= tag_src[0];
      tag_zero[1] <= tag_zero[0];
      tag_pos[1] <= tag_pos[0];
      tag_first[1] <= tag_first[0];
      tag_last[1] <= tag_last[0];
      tag_word[1] <= tag_word[0];
    end
  end

  // Read data
  logic [31:0] bst_dout;
  logic [31:0] rd_word;

  always_comb begin
    case (bst_target)
      BST_BURST2: bst_dout = bst_dout_f1;
      BST_RESP: bst_dout = rsp_dout;
      default: bst_dout = bst_dout_f0;
    endcase
  end

  always_comb begin
    case (tag_src[1])
      SRC_GA: rd_word = ga_dout1;
      SRC_GB: rd_word = gb_dout1;
      SRC_Z: rd_word = z_dout1;
      SRC_BURST: rd_word = bst_dout;
      default: rd_word = 32'd0;
    endcase
    if (tag_zero[1]) begin
      rd_word = 32'd0;
    end
  end

  // Store to array conversion
  // v = (s << 1) >>> shift, with the chip or response shift from the slot's SCALE.
  logic [31:0] bl_rd_word;
  logic [2:0]  bl_conv_shift;
  logic [17:0] bl_conv_re;
  logic [17:0] bl_conv_im;
  logic [2:0]  vl_conv_shift;
  logic [17:0] vl_conv_re;
  logic [17:0] vl_conv_im;

  always_comb begin
    case (bl_tag_src[1])
      SRC_RESP: bl_rd_word = rsp_dout;
      SRC_GA: bl_rd_word = ga_dout1;
      default: bl_rd_word = 32'd0;
    endcase
    if (bl_tag_zero[1]) begin
      bl_rd_word = 32'd0;
    end
  end

  assign bl_conv_shift = (bl_tag_conv[1] == CONV_RESP) ? eng_scale[2:0] : 3'd0;
  assign bl_conv_re = $signed({bl_rd_word[15], bl_rd_word[15:0], 1'b0}) >>> bl_conv_shift;
  assign bl_conv_im = $signed({bl_rd_word[31], bl_rd_word[31:16], 1'b0}) >>> bl_conv_shift;

  assign vl_conv_shift = vl_tag_chip[2] ? eng_scale[5:3] : 3'd0;
  assign vl_conv_re = $signed({bst_dout[15], bst_dout[15:0], 1'b0}) >>> vl_conv_shift;
  assign vl_conv_im = $signed({bst_dout[31], bst_dout[31:16], 1'b0}) >>> vl_conv_shift;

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
      arr_load2_valid <= 1'b0;
      arr_load2_cell <= 2'd0;
      arr_load2_pos <= 6'd0;
      arr_load2_re <= 18'd0;
      arr_load2_im <= 18'd0;
      arr_s_valid <= 1'b0;
      arr_s_first <= 1'b0;
      arr_s_last <= 1'b0;
      arr_s_pos <= 6'd0;
      arr_s_data <= 32'd0;
    end else begin
      arr_load_valid <= bl_tag_valid[1];
      arr_load_cell <= bl_tag_cell[1];
      arr_load_pos <= bl_tag_pos[1];
      arr_load_re <= bl_conv_re;
      arr_load_im <= bl_conv_im;
      arr_load_pivot_pos <= bl_tag_pivot[1];
      arr_load_row_valid <= bl_tag_valid[1] & bl_tag_row_first[1];
      arr_load2_valid <= vl_tag_valid[2];
      arr_load2_cell <= vl_tag_cell[2];
      arr_load2_pos <= vl_tag_pos[2];
      arr_load2_re <= vl_conv_re;
      arr_load2_im <= vl_conv_im;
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
  // A generator stream can start while the last row of the one before is
  // still in the array, so the output keeps the next stream's row count and
  // B word swap until the earlier stream's row 15 is out.
  logic        stream_begin;
  logic        out_next;
  logic [4:0]  out_next_xor;

  assign stream_begin = stream_go;

  logic        out_valid;
  logic        out_last;
  logic [5:0]  out_pos;
  logic [31:0] out_data;
  logic        out_row_end;

  assign out_row_end = out_valid & out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_pos <= 6'd0;
      out_data <= 32'd0;
      out_row <= 5'd16;
      out_xor <= 5'd0;
      out_next <= 1'b0;
      out_next_xor <= 5'd0;
    end else begin
      out_valid <= arr_o_valid;
      out_last <= arr_o_last;
      out_pos <= arr_o_pos;
      out_data <= arr_o_data;
      if (pass_start) begin
        out_row <= 5'd16;
        out_next <= 1'b0;
      end else begin
        if (out_row_end) begin
          out_row <= out_row + 5'd1;
          if (out_row == 5'd15) begin
            out_row <= 5'd16;
            if (out_next) begin
              out_row <= 5'd0;
              out_xor <= out_next_xor;
              out_next <= 1'b0;
            end else if (stream_begin) begin
              out_row <= 5'd0;
              out_xor <= b_xor;
            end
          end
        end
        if (stream_begin && !(out_row_end && out_row == 5'd15)) begin
          if (out_row == 5'd16) begin
            out_row <= 5'd0;
            out_xor <= b_xor;
          end else begin
            out_next <= 1'b1;
            out_next_xor <= b_xor;
          end
        end
      end
    end
  end

  // Read-back issue and tag lines
  // The band lane reads back band entries into u_gen_a and the factor macro,
  // and the vector lane reads back y_A into the burst macro, from the rows of
  // the pass that streamed last (walk_old_base, walk_old_step).
  logic [4:0]  band_old_row;
  logic [4:0]  vec_old_row;
  logic [4:0] unload_ya_block;

  assign band_old_row = band_old_index[4:0];
  assign vec_old_row = vec_old_index[4:0];
  assign unload_ya_block = vec_pos[4:0] + 5'(walk_old_step);

  logic [UNLOAD_LATENCY:0] unl_valid;
  logic [UNLOAD_LATENCY:0][1:0] unl_step;
  logic [UNLOAD_LATENCY:0] unl_diag;
  logic [UNLOAD_LATENCY:0][8:0] unl_band_word;
  logic [UNLOAD_LATENCY:0] unl2_valid;
  logic [UNLOAD_LATENCY:0][8:0] unl2_ya_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_unload_req <= 1'b0;
      arr_unload_cell <= 2'd0;
      arr_unload_pos <= 6'd0;
      arr_unload2_req <= 1'b0;
      arr_unload2_cell <= 2'd0;
      arr_unload2_pos <= 6'd0;
      for (int n = 0; n <= UNLOAD_LATENCY; n++) begin
        unl_valid[n] <= 1'b0;
        unl_step[n] <= 2'd0;
        unl_diag[n] <= 1'b0;
        unl_band_word[n] <= 9'd0;
        unl2_valid[n] <= 1'b0;
        unl2_ya_word[n] <= 9'd0;
      end
    end else begin
      arr_unload_req <= band_issue_unload;
      arr_unload_cell <= band_cell;
      arr_unload_pos <= band_pos;
      arr_unload2_req <= vec_issue_unload;
      arr_unload2_cell <= vec_cell;
      arr_unload2_pos <= vec_pos;
      unl_valid[0] <= band_issue_unload;
      unl_step[0] <= walk_old_step;
      unl_diag[0] <= (band_pos == 6'(band_old_row));
      unl_band_word[0] <= {band_old_row[3:0], band_pos[4:0]};
      unl2_valid[0] <= vec_issue_unload;
      unl2_ya_word[0] <= ~{unload_ya_block, vec_old_row[3:0]};
      for (int n = 1; n <= UNLOAD_LATENCY; n++) begin
        unl_valid[n] <= unl_valid[n - 1];
        unl_step[n] <= unl_step[n - 1];
        unl_diag[n] <= unl_diag[n - 1];
        unl_band_word[n] <= unl_band_word[n - 1];
        unl2_valid[n] <= unl2_valid[n - 1];
        unl2_ya_word[n] <= unl2_ya_word[n - 1];
      end
    end
  end

  logic        unl_arrive;
  logic [1:0] unl_arrive_step;
  logic        unl_arrive_diag;
  logic [8:0] unl_arrive_band;
  logic        unl2_arrive;
  logic [8:0] unl2_arrive_ya;

  assign unl_arrive = unl_valid[UNLOAD_LATENCY];
  assign unl_arrive_step = unl_step[UNLOAD_LATENCY];
  assign unl_arrive_diag = unl_diag[UNLOAD_LATENCY];
  assign unl_arrive_band = unl_band_word[UNLOAD_LATENCY];
  assign unl2_arrive = unl2_valid[UNLOAD_LATENCY];
  assign unl2_arrive_ya = unl2_ya_word[UNLOAD_LATENCY];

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
  assign factor_write_band = ~eng_field & (factor_from_stream | unl_arrive);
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

      // u_gen_a: generator rows, then Schur read-backs
      if (wb_band && !eng_hyp) begin
        ga_csb0 <= 1'b0;
        ga_addr0 <= stream_band_word;
        ga_din0 <= out_data;
      end
      if (unl_arrive) begin
        ga_csb0 <= 1'b0;
        ga_addr0 <= unl_arrive_band;
        ga_din0 <= arr_unload_data;
      end
      if (queue_pop && queue_home == HOME_GA) begin
        ga_csb0 <= 1'b0;
        ga_addr0 <= queue_word;
        ga_din0 <= {11'd0, queue_rotation};
      end

      // u_gen_b: right half of A, then B rows
      if (copy_arrive && tag_copy_ga[1]) begin
        gb_csb0 <= 1'b0;
        gb_addr0 <= {tag_word[1][7:4], 1'b1, tag_word[1][3:0]};
        gb_din0 <= ga_dout1;
      end
      if (queue_pop && queue_home == HOME_GB) begin
        gb_csb0 <= 1'b0;
        gb_addr0 <= queue_word;
        gb_din0 <= {11'd0, queue_rotation};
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

  // Burst macro port 0: vector loads, copies of y, read-backs of y_A and
  // the first Schur stream's y_B
  // Field 0's chips are read from u_burst1, but its y moves to u_resp and its
  // Schur steps use it there.
  assign bst_next_req = vec_issue_load | copy_arrive | unl2_arrive | stream_bst_read;

  always_comb begin
    case (eng_phase)
      PH_FG: bst_target = eng_moved ? BST_RESP : BST_BURST1;
      PH_FS: bst_target = BST_RESP;
      default: bst_target = BST_BURST2;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bst_req <= 1'b0;
      bst_web <= 1'b1;
      bst_addr <= 9'd0;
      bst_din <= 32'd0;
    end else begin
      bst_req <= 1'b0;
      bst_web <= 1'b1;
      if (vec_issue_load) begin
        bst_req <= 1'b1;
        bst_addr <= vec_addr;
      end
      if (stream_bst_read) begin
        bst_req <= 1'b1;
        bst_addr <= stream_addr;
      end
      if (copy_arrive) begin
        bst_req <= 1'b1;
        bst_web <= 1'b0;
        bst_addr <= ~tag_word[1];
        bst_din <= z_dout1;
      end
      if (unl2_arrive) begin
        bst_req <= 1'b1;
        bst_web <= 1'b0;
        bst_addr <= unl2_arrive_ya;
        bst_din <= arr_unload2_data;
      end
    end
  end

  // Stored rotations

  // Homes
  // A generator rotation (input row c, streamed row j) sits at word 16 c + j
  // of u_gen_b. At depth 4 the 256 rotations of a Schur step (pivot j, B row r)
  // fill the free words below in the order of 16 j + r, and at lower depths
  // every Schur rotation goes to u_factor3, which those depths leave unused.
  // Codes with bit 3 set use the rotation port, whose macro is bits 2:0.
  //
  //   step 1: u_factor2 triangle 0 to 95, u_resp words 0 to 159
  //   step 2: u_factor2 triangle 96 to 119, u_factor1 triangle, u_factor0
  //           triangle 0 to 111
  //   step 3: u_gen_a triangle, u_burst1 words 367 to 502
  localparam logic [3:0] HOME_NONE = 4'b0000;
  localparam logic [3:0] HOME_GA = 4'b0001;
  localparam logic [3:0] HOME_GB = 4'b0010;
  localparam logic [3:0] HOME_RESP = 4'b1000;
  localparam logic [3:0] HOME_BURST1 = 4'b1001;
  localparam logic [3:0] HOME_F0 = 4'b1100;
  localparam logic [3:0] HOME_F1 = 4'b1101;
  localparam logic [3:0] HOME_F2 = 4'b1110;
  localparam logic [3:0] HOME_F3 = 4'b1111;
  localparam logic [20:0] IDENTITY_ROTATION = 21'h100000;
  localparam logic [3:0] LAST_SCHUR_PASS = 4'((16 + ROT_CELLS - 1) / ROT_CELLS - 1);

  // Free words of a factor triangle (32 j + c, c < j), taken by pairs of rows
  // j and 16 - j, which hold 16 words together, and row 8 last.
  function automatic logic [8:0] triangle_word(input logic [6:0] index);
    logic [2:0] pair;
    logic [3:0] offset;
    pair = index[6:4];
    offset = index[3:0];
    if (pair == 3'd7) begin
      triangle_word = {4'd8, 1'b0, offset};
    end else if (offset <= {1'b0, pair}) begin
      triangle_word = {4'(pair) + 4'd1, 1'b0, offset};
    end else begin
      triangle_word = {4'd15 - 4'(pair), 1'b0, offset - 4'(pair) - 4'd1};
    end
  endfunction

  // Count of rows seen by a c: {step, pass, row}
  function automatic logic [9:0] next_count(input logic [9:0] count, input logic schur);
    next_count = count + 10'd1;
    if (count[3:0] == 4'd15 && !(schur && count[7:4] == LAST_SCHUR_PASS)) begin
      next_count = {count[9:8], count[7:4] + 4'd1, 4'd0};
    end else if (count[3:0] == 4'd15) begin
      next_count = {count[9:8] + 2'd1, 8'd0};
    end
  endfunction

  function automatic logic [12:0] rotation_home(input logic [9:0] count, input logic [1:0] cell_index,
                                                input logic [1:0] depth_m1);
    logic [1:0] step;
    logic [5:0] held;
    logic [7:0] index;
    step = count[9:8];
    held = 6'(ROT_CELLS) * 6'(count[7:4]) + 6'(cell_index);
    index = {held[3:0], count[3:0]};
    rotation_home = {HOME_NONE, 9'd0};
    if (step == 2'd0) begin
      if (held < 6'(P)) begin
        rotation_home = {HOME_GB, held[4:0], count[3:0]};
      end
    end else if (held < 6'd16) begin
      if (depth_m1 != 2'd3) begin
        rotation_home = {HOME_F3, step[1], index};
      end else if (step == 2'd1) begin
        if (index < 8'd96) begin
          rotation_home = {HOME_F2, triangle_word(index[6:0])};
        end else begin
          rotation_home = {HOME_RESP, 9'(index - 8'd96)};
        end
      end else if (step == 2'd2) begin
        if (index < 8'd24) begin
          rotation_home = {HOME_F2, triangle_word(7'(index + 8'd96))};
        end else if (index < 8'd144) begin
          rotation_home = {HOME_F1, triangle_word(7'(index - 8'd24))};
        end else begin
          rotation_home = {HOME_F0, triangle_word(7'(index - 8'd144))};
        end
      end else begin
        if (index < 8'd120) begin
          rotation_home = {HOME_GA, triangle_word(index[6:0])};
        end else begin
          rotation_home = {HOME_BURST1, 9'(index) + 9'(M - 120)};
        end
      end
    end
  endfunction

  // Ports taken in the next cycle by everything else
  // Rotation writes and reads wait for a free cycle on their port.
  logic       fac_next_req;
  logic [1:0] fac_next_sel;
  logic       resp_busy;
  logic       burst1_busy;
  logic       ga0_busy;
  logic       gb0_busy;
  logic       ga1_busy;
  logic       gb1_busy;
  logic [3:0] factor_busy;

  assign fac_next_req = factor_write_band | diag_ready;
  assign fac_next_sel = factor_write_band ? (factor_from_stream ? 2'd0 : unl_arrive_step) : diag_sel;
  assign resp_busy = (bst_next_req & (bst_target == BST_RESP)) | (band_issue_load & (band_src == SRC_RESP))
                   | (bs_z_rd_next & bs_running & ~bs_field);
  assign burst1_busy = bst_next_req & (bst_target == BST_BURST1);
  assign ga0_busy = (wb_band & ~eng_hyp) | unl_arrive;
  assign gb0_busy = (copy_arrive & tag_copy_ga[1]) | (wb_band & eng_hyp);
  assign ga1_busy = (issue_stream & (stream_src == SRC_GA)) | (issue_copy & eng_field & (copy_word < 9'd256))
                  | (band_issue_load & (band_src == SRC_GA));
  assign gb1_busy = issue_stream & (stream_src == SRC_GB);

  // Busy ports by home code, for a write and for a read
  logic [15:0] write_busy;
  logic [15:0] read_busy;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      factor_busy[k] = (fac_next_req & (fac_next_sel == 2'(k))) | (bs_f_rd_next & (bs_f_sel_next == 2'(k)));
    end
    write_busy = '0;
    write_busy[HOME_GA] = ga0_busy;
    write_busy[HOME_GB] = gb0_busy;
    write_busy[HOME_RESP] = resp_busy;
    write_busy[HOME_BURST1] = burst1_busy;
    write_busy[HOME_F3:HOME_F0] = factor_busy;
    read_busy = write_busy;
    read_busy[HOME_GA] = ga1_busy;
    read_busy[HOME_GB] = gb1_busy;
  end

  // Rotations found in a live phase
  // The array hands out one word a cycle with its c, and each c sees the
  // rows of a phase in stream order, so a count per c names the rotation.
  logic [ROT_CELLS-1:0][9:0] capture_count;
  logic [12:0] capture_home;
  logic        capture_keep;

  assign capture_home = rotation_home(capture_count[arr_capture_cell], arr_capture_cell, eng_depth_m1);
  assign capture_keep = arr_capture_valid & ~eng_replay & ~eng_dead & (capture_home[12:9] != HOME_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < ROT_CELLS; c++) begin
        capture_count[c] <= 10'd0;
      end
    end else if (pass_start) begin
      for (int c = 0; c < ROT_CELLS; c++) begin
        capture_count[c] <= {1'b0, ps_phase[1], 8'd0};
      end
    end else if (arr_capture_valid) begin
      capture_count[arr_capture_cell] <= next_count(capture_count[arr_capture_cell], eng_hyp);
    end
  end

  // Write queue
  // A rotation waits here while its port is taken, at most for a band lane's
  // read-backs of all cells.
  localparam int QUEUE_DEPTH = 8;

  logic [33:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_home;
  logic [8:0]  queue_word;
  logic [20:0] queue_rotation;
  logic        queue_pop;
  logic        rot_write_busy;

  assign {queue_home, queue_word, queue_rotation} = queue[queue_head];
  assign queue_pop = (queue_count != 4'd0) & ~write_busy[queue_home];
  assign rot_write_busy = (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (capture_keep) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(capture_keep) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_keep) begin
      queue[queue_tail] <= {capture_home, arr_capture_rotation};
    end
  end

  // Rotations for a replay
  // Cell c asks for row r's rotation 24 c cycles after the row's first read,
  // so that it reaches the c after the previous row has taken its own and
  // before row r's first element reaches the head of the delay line, 10
  // cycles later. One read a cycle goes out, lowest c first.
  localparam int STROBE_TAPS = CELL_LATENCY * (ROT_CELLS - 1) + 1;

  logic [STROBE_TAPS-1:0] row_strobe;
  logic [ROT_CELLS-1:0][9:0] request_count;
  logic [ROT_CELLS-1:0]   pending;
  logic [ROT_CELLS-1:0][12:0] pending_home;
  logic                   grant_valid;
  logic [1:0]             grant_cell;
  logic [12:0]            grant_home;
  logic                   fetch_ga;
  logic                   fetch_gb;
  logic [8:0] fetch_word;
  logic [2:0] fetch_valid;
  logic [2:0][1:0] fetch_cell;
  logic [2:0][3:0] fetch_home;

  always_comb begin
    grant_valid = 1'b0;
    grant_cell = 2'd0;
    for (int c = ROT_CELLS - 1; c >= 0; c--) begin
      if (pending[c] && !read_busy[pending_home[c][12:9]]) begin
        grant_valid = 1'b1;
        grant_cell = 2'(c);
      end
    end
    grant_home = pending_home[grant_cell];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_strobe <= '0;
      pending <= '0;
      for (int c = 0; c < ROT_CELLS; c++) begin
        request_count[c] <= 10'd0;
        pending_home[c] <= 13'd0;
      end
    end else begin
      row_strobe <= {row_strobe[STROBE_TAPS-2:0], issue_stream & eng_replay & (pos == 6'd32)};
      if (grant_valid) begin
        pending[grant_cell] <= 1'b0;
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (pass_start) begin
          request_count[c] <= {1'b0, ps_phase[1], 8'd0};
        end else if (row_strobe[CELL_LATENCY * c]) begin
          request_count[c] <= next_count(request_count[c], eng_hyp);
          pending[c] <= 1'b1;
          pending_home[c] <= rotation_home(request_count[c], 2'(c), eng_depth_m1);
        end
      end
      if (pass_start) begin
        row_strobe <= '0;
        pending <= '0;
      end
    end
  end

  // Fetch pins and tags, and the word into the array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ga <= 1'b0;
      fetch_gb <= 1'b0;
      fetch_word <= 9'd0;
      for (int n = 0; n < 3; n++) begin
        fetch_valid[n] <= 1'b0;
        fetch_cell[n] <= 2'd0;
        fetch_home[n] <= HOME_NONE;
      end
      arr_replay <= 1'b0;
      arr_replay_valid <= 1'b0;
      arr_replay_cell <= 2'd0;
      arr_replay_rotation <= IDENTITY_ROTATION;
    end else begin
      fetch_ga <= grant_valid & (grant_home[12:9] == HOME_GA);
      fetch_gb <= grant_valid & (grant_home[12:9] == HOME_GB);
      fetch_word <= grant_home[8:0];
      fetch_valid[0] <= grant_valid;
      fetch_cell[0] <= grant_cell;
      fetch_home[0] <= grant_home[12:9];
      for (int n = 1; n < 3; n++) begin
        fetch_valid[n] <= fetch_valid[n - 1];
        fetch_cell[n] <= fetch_cell[n - 1];
        fetch_home[n] <= fetch_home[n - 1];
      end
      arr_replay <= eng_replay;
      arr_replay_valid <= fetch_valid[2];
      arr_replay_cell <= fetch_cell[2];
      case (fetch_home[2])
        HOME_NONE: arr_replay_rotation <= IDENTITY_ROTATION;
        HOME_GA: arr_replay_rotation <= ga_dout1[20:0];
        HOME_GB: arr_replay_rotation <= gb_dout1[20:0];
        default: arr_replay_rotation <= rot_dout[20:0];
      endcase
    end
  end

  // Rotation port: queue writes in a live phase, fetches in a replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_req <= 1'b0;
      rot_web <= 1'b1;
      rot_macro <= 3'd0;
      rot_addr <= 9'd0;
      rot_din <= 32'd0;
    end else begin
      rot_req <= 1'b0;
      rot_web <= 1'b1;
      if (queue_pop && queue_home[3]) begin
        rot_req <= 1'b1;
        rot_web <= 1'b0;
        rot_macro <= queue_home[2:0];
        rot_addr <= queue_word;
        rot_din <= {11'd0, queue_rotation};
      end
      if (grant_valid && grant_home[12]) begin
        rot_req <= 1'b1;
        rot_macro <= grant_home[11:9];
        rot_addr <= grant_home[8:0];
      end
    end
  end

`ifndef SYNTHESIS
  // Rotation path checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (capture_keep && queue_count == 4'(QUEUE_DEPTH) && !queue_pop) begin
        $error("sequencer: the rotation write queue overflows");
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (row_strobe[CELL_LATENCY * c] && pending[c] && !(grant_valid && grant_cell == 2'(c))) begin
          $error("sequencer: the rotation for c %0d was not fetched before the next row", c);
        end
      end
      if (pass_start && ps_phase[0] && queue_count != 4'd0) begin
        $error("sequencer: a replay starts with rotations still to be written");
      end
    end
  end
`endif

  // Clock gate enables

  // Each enable stays up for two cycles after its activity, so the read capture
  // registers and the done pulses see their edges.
  logic [6:0] en_raw;
  logic [6:0] en_q1;
  logic [6:0] en_q2;

  assign en_raw[0] = eng_busy;
  assign en_raw[1] = bs_running | bs_start;
  assign en_raw[2] = eng_busy | bs_running | bs_start | bw_w_req;
  assign en_raw[3] = resp_macro_active | eng_busy | bs_running | bs_start;
  assign en_raw[4] = eng_busy;
  assign en_raw[5] = eng_busy;
  assign en_raw[6] = eng_busy | bs_running | bs_start;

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
