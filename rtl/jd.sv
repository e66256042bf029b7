// Joint detector top level
module jd (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_ctl,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        rx_rst_n,

  // chip samples
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_field,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  // responses
  input  logic        resp_tvalid,
  output logic        resp_tready,
  input  logic [31:0] resp_tdata,
  input  logic        resp_tlast,

  // soft symbols
  output logic        sym_tvalid,
  input  logic        sym_tready,
  output logic [31:0] sym_tdata,
  output logic        sym_tlast,
  output logic [9:0]  sym_tuser,

  // registers
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan outputs are stitched, and scan_mode wired to the reset bypass muxes, in the layout.
  assign scan_out = 8'd0;

  // Resets

  logic core_rst_sync_n;
  logic ctl_rst_sync_n;
  logic rx_port_pin_n;
  logic fifo_wrst_n;
  logic rx_port_open;

  assign rx_port_pin_n = rx_rst_n & core_rst_n;

  jd_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  jd_rst_sync u_rst_ctl (
    .clk       (clk_ctl),
    .rst_pin_n (ctl_rst_n),
    .rst_n     (ctl_rst_sync_n)
  );

  jd_rst_sync u_rst_fifo_rx (
    .clk       (rx_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (fifo_wrst_n)
  );

  jd_rst_sync u_rst_rx_port (
    .clk       (rx_clk),
    .rst_pin_n (rx_port_pin_n),
    .rst_n     (rx_port_open)
  );

  // Clock gates

  logic en_array;
  logic en_backsub;
  logic en_burst;
  logic en_resp;
  logic en_gen;
  logic en_z;
  logic en_factor;
  logic clk_array;
  logic clk_backsub;
  logic clk_burst;
  logic clk_resp;
  logic clk_gen;
  logic clk_z;
  logic clk_factor;

  jd_clk_gate u_cg_array (
    .clk         (clk_core),
    .enable      (en_array),
    .test_enable (scan_en),
    .gclk        (clk_array)
  );

  jd_clk_gate u_cg_backsub (
    .clk         (clk_core),
    .enable      (en_backsub),
    .test_enable (scan_en),
    .gclk        (clk_backsub)
  );

  jd_clk_gate u_cg_burst (
    .clk         (clk_core),
    .enable      (en_burst),
    .test_enable (scan_en),
    .gclk        (clk_burst)
  );

  jd_clk_gate u_cg_resp (
    .clk         (clk_core),
    .enable      (en_resp),
    .test_enable (scan_en),
    .gclk        (clk_resp)
  );

  jd_clk_gate u_cg_gen (
    .clk         (clk_core),
    .enable      (en_gen),
    .test_enable (scan_en),
    .gclk        (clk_gen)
  );

  jd_clk_gate u_cg_z (
    .clk         (clk_core),
    .enable      (en_z),
    .test_enable (scan_en),
    .gclk        (clk_z)
  );

  jd_clk_gate u_cg_factor (
    .clk         (clk_core),
    .enable      (en_factor),
    .test_enable (scan_en),
    .gclk        (clk_factor)
  );

  // Registers

  logic        cfg_enable;
  logic [1:0]  cfg_depth_m1;
  logic [15:0] cfg_mask;
  logic [7:0]  cfg_scale;
  logic        ev_done_toggle;
  logic        ev_overrun_toggle;
  logic        ev_framing_toggle;
  logic        ev_resp_err_toggle;
  logic        ev_resp_drop_toggle;
  logic [15:0] core_zero_pivot;
  logic        core_busy;

  jd_regs u_regs (
    .aclk                (clk_ctl),
    .rst_n               (ctl_rst_sync_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .cfg_depth_m1        (cfg_depth_m1),
    .cfg_mask            (cfg_mask),
    .cfg_scale           (cfg_scale),
    .core_rst_n          (core_rst_sync_n),
    .ev_done_toggle      (ev_done_toggle),
    .ev_overrun_toggle   (ev_overrun_toggle),
    .ev_framing_toggle   (ev_framing_toggle),
    .ev_resp_err_toggle  (ev_resp_err_toggle),
    .ev_resp_drop_toggle (ev_resp_drop_toggle),
    .core_zero_pivot     (core_zero_pivot),
    .core_busy           (core_busy)
  );

  // Sample input

  logic        fifo_r_valid;
  logic        fifo_r_ready;
  logic [27:0] fifo_r_data;
  logic [4:0]  fifo_r_breaks;
  logic [4:0]  fifo_r_losses;
  logic [3:0]  fifo_r_lost_slots;
  logic [4:0]  fifo_r_firsts;

  jd_rx_fifo u_rx_fifo (
    .wclk         (rx_clk),
    .wrst_n       (fifo_wrst_n),
    .port_open    (rx_port_open),
    .w_valid      (rx_valid),
    .w_data       ({rx_first, rx_field, rx_q, rx_i}),
    .rclk         (clk_core),
    .rrst_n       (core_rst_sync_n),
    .r_valid      (fifo_r_valid),
    .r_ready      (fifo_r_ready),
    .r_data       (fifo_r_data),
    .r_breaks     (fifo_r_breaks),
    .r_losses     (fifo_r_losses),
    .r_lost_slots (fifo_r_lost_slots),
    .r_firsts     (fifo_r_firsts)
  );

  logic [9:0]  free_ptr0;
  logic [9:0]  free_ptr1;
  logic        drop_rx;
  logic        bw_w_req;
  logic        bw_w_field;
  logic [8:0]  bw_w_addr;
  logic [31:0] bw_w_data;
  logic        bw_w_grant;
  logic        bw_slot_start;
  logic        bw_field_done;
  logic        bw_field_done_field;
  logic        bw_drop_overrun;
  logic        bw_drop_framing;
  logic        bw_void_overrun;
  logic        bw_void_framing;
  logic        bw_slot_waiting;

  jd_burst_writer u_burst_writer (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .r_valid          (fifo_r_valid),
    .r_ready          (fifo_r_ready),
    .r_data           (fifo_r_data),
    .r_breaks         (fifo_r_breaks),
    .r_losses         (fifo_r_losses),
    .r_lost_slots     (fifo_r_lost_slots),
    .r_firsts         (fifo_r_firsts),
    .cfg_enable       (cfg_enable),
    .free_ptr0        (free_ptr0),
    .free_ptr1        (free_ptr1),
    .drop_rx          (drop_rx),
    .w_req            (bw_w_req),
    .w_field          (bw_w_field),
    .w_addr           (bw_w_addr),
    .w_data           (bw_w_data),
    .w_grant          (bw_w_grant),
    .slot_start       (bw_slot_start),
    .field_done       (bw_field_done),
    .field_done_field (bw_field_done_field),
    .drop_overrun     (bw_drop_overrun),
    .drop_framing     (bw_drop_framing),
    .void_overrun     (bw_void_overrun),
    .void_framing     (bw_void_framing),
    .slot_waiting     (bw_slot_waiting)
  );

  // Response input

  logic        ri_csb;
  logic [8:0]  ri_addr;
  logic [31:0] ri_din;
  logic        resp_done;
  logic        resp_bad;
  logic        resp_held;
  logic        resp_macro_active;
  logic        resp_release;
  logic [9:0]  resp_free_ptr;

  jd_resp_in u_resp_in (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .resp_tvalid  (resp_tvalid),
    .resp_tready  (resp_tready),
    .resp_tdata   (resp_tdata),
    .resp_tlast   (resp_tlast),
    .m_csb        (ri_csb),
    .m_addr       (ri_addr),
    .m_din        (ri_din),
    .resp_done    (resp_done),
    .resp_bad     (resp_bad),
    .resp_held    (resp_held),
    .macro_active (resp_macro_active),
    .resp_release (resp_release),
    .free_ptr     (resp_free_ptr),
    .write_block  (bs_z_rd_next & ~bs_field)
  );

  // Sequencer

  logic        bst_req;
  logic [1:0]  bst_target;
  logic        bst_web;
  logic [8:0]  bst_addr;
  logic [31:0] bst_din;
  logic [31:0] burst1_dout0;
  logic [31:0] burst2_dout0;
  logic        rot_req;
  logic        rot_web;
  logic [2:0]  rot_macro;
  logic [8:0]  rot_addr;
  logic [31:0] rot_din;
  logic [31:0] rot_dout;
  logic        rsp_csb;
  logic [8:0]  rsp_addr;
  logic [31:0] resp_dout0;
  logic        ga_csb0;
  logic [8:0]  ga_addr0;
  logic [31:0] ga_din0;
  logic        ga_csb1;
  logic [8:0]  ga_addr1;
  logic [31:0] ga_dout1;
  logic        gb_csb0;
  logic [8:0]  gb_addr0;
  logic [31:0] gb_din0;
  logic        gb_csb1;
  logic [8:0]  gb_addr1;
  logic [31:0] gb_dout1;
  logic        z_csb0;
  logic [8:0]  z_addr0;
  logic [31:0] z_din0;
  logic        z_csb1;
  logic [8:0]  z_addr1;
  logic [31:0] z_dout1;
  logic        fac_req;
  logic [1:0]  fac_sel;
  logic [8:0]  fac_addr;
  logic [31:0] fac_din;

  logic        arr_mode_hyp;
  logic        arr_cell_clear;
  logic        arr_load_valid;
  logic [1:0]  arr_load_cell;
  logic [5:0]  arr_load_pos;
  logic [17:0] arr_load_re;
  logic [17:0] arr_load_im;
  logic [4:0]  arr_load_pivot_pos;
  logic        arr_load_row_valid;
  logic        arr_load2_valid;
  logic [1:0]  arr_load2_cell;
  logic [5:0]  arr_load2_pos;
  logic [17:0] arr_load2_re;
  logic [17:0] arr_load2_im;
  logic        arr_s_valid;
  logic        arr_s_first;
  logic        arr_s_last;
  logic [5:0]  arr_s_pos;
  logic [31:0] arr_s_data;
  logic        arr_o_valid;
  logic        arr_o_last;
  logic [5:0]  arr_o_pos;
  logic [31:0] arr_o_data;
  logic        arr_unload_req;
  logic [1:0]  arr_unload_cell;
  logic [5:0]  arr_unload_pos;
  logic [31:0] arr_unload_data;
  logic        arr_unload2_req;
  logic [1:0]  arr_unload2_cell;
  logic [5:0]  arr_unload2_pos;
  logic [31:0] arr_unload2_data;
  logic        arr_replay;
  logic        arr_replay_valid;
  logic [1:0]  arr_replay_cell;
  logic [20:0] arr_replay_rotation;
  logic        arr_capture_valid;
  logic [1:0]  arr_capture_cell;
  logic [20:0] arr_capture_rotation;

  logic        rc_start;
  logic [15:0] rc_a;
  logic        rc_done;
  logic [15:0] rc_u;

  logic        bs_start;
  logic        bs_field;
  logic [1:0]  bs_depth_m1;
  logic [15:0] bs_mask;
  logic        bs_last_field;
  logic        bs_done;
  logic [15:0] bs_zero_pivot;
  logic [9:0]  bs_z_free_ptr;
  logic        bs_z_rd_next;
  logic        bs_f_rd_next;
  logic [1:0]  bs_f_sel_next;
  logic        sym_last_sent;

  assign sym_last_sent = sym_tvalid & sym_tready & sym_tlast;

  jd_seq #(
    .CELL_LATENCY   (24),
    .UNLOAD_LATENCY (2)
  ) u_seq (
    .clk                 (clk_core),
    .rst_n               (core_rst_sync_n),
    .cfg_depth_m1        (cfg_depth_m1),
    .cfg_mask            (cfg_mask),
    .cfg_scale           (cfg_scale),
    .bw_slot_start       (bw_slot_start),
    .bw_field_done       (bw_field_done),
    .bw_field_done_field (bw_field_done_field),
    .bw_drop_overrun     (bw_drop_overrun),
    .bw_drop_framing     (bw_drop_framing),
    .bw_void_overrun     (bw_void_overrun),
    .bw_void_framing     (bw_void_framing),
    .bw_slot_waiting     (bw_slot_waiting),
    .bw_w_req            (bw_w_req),
    .free_ptr0           (free_ptr0),
    .free_ptr1           (free_ptr1),
    .drop_rx             (drop_rx),
    .resp_done           (resp_done),
    .resp_bad            (resp_bad),
    .resp_held           (resp_held),
    .resp_macro_active   (resp_macro_active),
    .resp_release        (resp_release),
    .resp_free_ptr       (resp_free_ptr),
    .bst_req             (bst_req),
    .bst_target          (bst_target),
    .bst_web             (bst_web),
    .bst_addr            (bst_addr),
    .bst_din             (bst_din),
    .bst_dout_f0         (burst1_dout0),
    .bst_dout_f1         (burst2_dout0),
    .rot_req             (rot_req),
    .rot_web             (rot_web),
    .rot_macro           (rot_macro),
    .rot_addr            (rot_addr),
    .rot_din             (rot_din),
    .rot_dout            (rot_dout),
    .rsp_csb             (rsp_csb),
    .rsp_addr            (rsp_addr),
    .rsp_dout            (resp_dout0),
    .ga_csb0             (ga_csb0),
    .ga_addr0            (ga_addr0),
    .ga_din0             (ga_din0),
    .ga_csb1             (ga_csb1),
    .ga_addr1            (ga_addr1),
    .ga_dout1            (ga_dout1),
    .gb_csb0             (gb_csb0),
    .gb_addr0            (gb_addr0),
    .gb_din0             (gb_din0),
    .gb_csb1             (gb_csb1),
    .gb_addr1            (gb_addr1),
    .gb_dout1            (gb_dout1),
    .z_csb0              (z_csb0),
    .z_addr0             (z_addr0),
    .z_din0              (z_din0),
    .z_csb1              (z_csb1),
    .z_addr1             (z_addr1),
    .z_dout1             (z_dout1),
    .fac_req             (fac_req),
    .fac_sel             (fac_sel),
    .fac_addr            (fac_addr),
    .fac_din             (fac_din),
    .arr_mode_hyp        (arr_mode_hyp),
    .arr_cell_clear      (arr_cell_clear),
    .arr_load_valid      (arr_load_valid),
    .arr_load_cell       (arr_load_cell),
    .arr_load_pos        (arr_load_pos),
    .arr_load_re         (arr_load_re),
    .arr_load_im         (arr_load_im),
    .arr_load_pivot_pos  (arr_load_pivot_pos),
    .arr_load_row_valid  (arr_load_row_valid),
    .arr_load2_valid     (arr_load2_valid),
    .arr_load2_cell      (arr_load2_cell),
    .arr_load2_pos       (arr_load2_pos),
    .arr_load2_re        (arr_load2_re),
    .arr_load2_im        (arr_load2_im),
    .arr_s_valid         (arr_s_valid),
    .arr_s_first         (arr_s_first),
    .arr_s_last          (arr_s_last),
    .arr_s_pos           (arr_s_pos),
    .arr_s_data          (arr_s_data),
    .arr_o_valid         (arr_o_valid),
    .arr_o_last          (arr_o_last),
    .arr_o_pos           (arr_o_pos),
    .arr_o_data          (arr_o_data),
    .arr_unload_req      (arr_unload_req),
    .arr_unload_cell     (arr_unload_cell),
    .arr_unload_pos      (arr_unload_pos),
    .arr_unload_data     (arr_unload_data),
    .arr_unload2_req     (arr_unload2_req),
    .arr_unload2_cell    (arr_unload2_cell),
    .arr_unload2_pos     (arr_unload2_pos),
    .arr_unload2_data    (arr_unload2_data),
    .arr_replay          (arr_replay),
    .arr_replay_valid    (arr_replay_valid),
    .arr_replay_cell     (arr_replay_cell),
    .arr_replay_rotation (arr_replay_rotation),
    .arr_capture_valid   (arr_capture_valid),
    .arr_capture_cell    (arr_capture_cell),
    .arr_capture_rotation (arr_capture_rotation),
    .rc_start            (rc_start),
    .rc_a                (rc_a),
    .rc_done             (rc_done),
    .rc_u                (rc_u),
    .bs_start            (bs_start),
    .bs_field            (bs_field),
    .bs_depth_m1         (bs_depth_m1),
    .bs_mask             (bs_mask),
    .bs_last_field       (bs_last_field),
    .bs_done             (bs_done),
    .bs_zero_pivot       (bs_zero_pivot),
    .bs_z_free_ptr       (bs_z_free_ptr),
    .bs_z_rd_next        (bs_z_rd_next),
    .bs_f_rd_next        (bs_f_rd_next),
    .bs_f_sel_next       (bs_f_sel_next),
    .sym_last_sent       (sym_last_sent),
    .ev_done_toggle      (ev_done_toggle),
    .ev_overrun_toggle   (ev_overrun_toggle),
    .ev_framing_toggle   (ev_framing_toggle),
    .ev_resp_err_toggle  (ev_resp_err_toggle),
    .ev_resp_drop_toggle (ev_resp_drop_toggle),
    .core_zero_pivot     (core_zero_pivot),
    .core_busy           (core_busy),
    .en_array            (en_array),
    .en_backsub          (en_backsub),
    .en_burst            (en_burst),
    .en_resp             (en_resp),
    .en_gen              (en_gen),
    .en_z                (en_z),
    .en_factor           (en_factor)
  );

  jd_recip u_recip (
    .clk   (clk_core),
    .rst_n (core_rst_sync_n),
    .start (rc_start),
    .a     (rc_a),
    .busy  (),
    .done  (rc_done),
    .u     (rc_u)
  );

  // Rotation array

  jd_array u_array (
    .clk            (clk_array),
    .rst_n          (core_rst_sync_n),
    .mode_hyp       (arr_mode_hyp),
    .cell_clear     (arr_cell_clear),
    .load_valid     (arr_load_valid),
    .load_cell      (arr_load_cell),
    .load_pos       (arr_load_pos),
    .load_re        (arr_load_re),
    .load_im        (arr_load_im),
    .load_pivot_pos (arr_load_pivot_pos),
    .load_row_valid (arr_load_row_valid),
    .load2_valid    (arr_load2_valid),
    .load2_cell     (arr_load2_cell),
    .load2_pos      (arr_load2_pos),
    .load2_re       (arr_load2_re),
    .load2_im       (arr_load2_im),
    .s_valid        (arr_s_valid),
    .s_first        (arr_s_first),
    .s_last         (arr_s_last),
    .s_pos          (arr_s_pos),
    .s_data         (arr_s_data),
    .o_valid        (arr_o_valid),
    .o_first        (),
    .o_last         (arr_o_last),
    .o_pos          (arr_o_pos),
    .o_data         (arr_o_data),
    .unload_req     (arr_unload_req),
    .unload_cell    (arr_unload_cell),
    .unload_pos     (arr_unload_pos),
    .unload_data    (arr_unload_data),
    .unload2_req    (arr_unload2_req),
    .unload2_cell   (arr_unload2_cell),
    .unload2_pos    (arr_unload2_pos),
    .unload2_data   (arr_unload2_data),
    .replay           (arr_replay),
    .replay_valid     (arr_replay_valid),
    .replay_cell      (arr_replay_cell),
    .replay_rotation  (arr_replay_rotation),
    .capture_valid    (arr_capture_valid),
    .capture_cell     (arr_capture_cell),
    .capture_rotation (arr_capture_rotation),
    .busy           ()
  );

  // Back-substitution and symbol output

  logic        z_rd;
  logic [8:0]  z_addr;
  logic [31:0] z_rdata;
  logic        f_rd;
  logic [1:0]  f_sel;
  logic [8:0]  f_addr;
  logic [31:0] f_rdata;
  logic        bsym_valid;
  logic        bsym_ready;
  logic [31:0] bsym_data;
  logic [9:0]  bsym_user;
  logic        bsym_last;

  jd_backsub u_backsub (
    .clk        (clk_backsub),
    .rst_n      (core_rst_sync_n),
    .start      (bs_start),
    .field      (bs_field),
    .depth_m1   (bs_depth_m1),
    .mask       (bs_mask),
    .last_field (bs_last_field),
    .busy       (),
    .done       (bs_done),
    .zero_pivot (bs_zero_pivot),
    .z_rd       (z_rd),
    .z_addr     (z_addr),
    .z_rdata    (z_rdata),
    .z_free_ptr (bs_z_free_ptr),
    .f_rd       (f_rd),
    .f_sel      (f_sel),
    .z_rd_next  (bs_z_rd_next),
    .f_rd_next  (bs_f_rd_next),
    .f_sel_next (bs_f_sel_next),
    .f_addr     (f_addr),
    .f_rdata    (f_rdata),
    .sym_valid  (bsym_valid),
    .sym_ready  (bsym_ready),
    .sym_data   (bsym_data),
    .sym_user   (bsym_user),
    .sym_last   (bsym_last)
  );

  jd_sym_out u_sym_out (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .in_valid   (bsym_valid),
    .in_ready   (bsym_ready),
    .in_data    (bsym_data),
    .in_user    (bsym_user),
    .in_last    (bsym_last),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .sym_tdata  (sym_tdata),
    .sym_tlast  (sym_tlast),
    .sym_tuser  (sym_tuser)
  );

  // Burst macros

  // Port 0 order: back-substitution z reads, then the sequencer, then the writer.
  // Field 0's z is read from u_resp, so only u_burst2 sees z reads.
  localparam logic [2:0] ROT_RESP = 3'd0;
  localparam logic [2:0] ROT_BURST1 = 3'd1;

  logic [1:0]  z_on;
  logic [1:0]  seq_on;
  logic [1:0]  writer_on;
  logic [1:0]  burst_csb0;
  logic [1:0]  burst_web0;
  logic [8:0]  burst_addr0 [2];
  logic [31:0] burst_din0 [2];
  logic        rot_burst1;

  assign rot_burst1 = rot_req & (rot_macro == ROT_BURST1);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      z_on[b] = z_rd & bs_field & b[0];
      seq_on[b] = (bst_req & (bst_target == 2'(b))) | (rot_burst1 & ~b[0]);
      writer_on[b] = bw_w_req & (bw_w_field == b[0]) & ~z_on[b] & ~seq_on[b];
      burst_csb0[b] = ~(z_on[b] | seq_on[b] | writer_on[b]);
      burst_web0[b] = z_on[b] | (seq_on[b] & ((rot_burst1 & ~b[0]) ? rot_web : bst_web));
      burst_addr0[b] = z_on[b] ? z_addr : (seq_on[b] ? ((rot_burst1 & ~b[0]) ? rot_addr : bst_addr) : bw_w_addr);
      burst_din0[b] = seq_on[b] ? ((rot_burst1 & ~b[0]) ? rot_din : bst_din) : bw_w_data;
    end
  end

  assign bw_w_grant = |writer_on;
  assign z_rdata = bs_field ? burst2_dout0 : resp_dout0;

  jd_sram #(
    .DUAL (1'b0)
  ) u_burst1 (
    .clk   (clk_burst),
    .csb0  (burst_csb0[0]),
    .web0  (burst_web0[0]),
    .addr0 (burst_addr0[0]),
    .din0  (burst_din0[0]),
    .dout0 (burst1_dout0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  jd_sram #(
    .DUAL (1'b0)
  ) u_burst2 (
    .clk   (clk_burst),
    .csb0  (burst_csb0[1]),
    .web0  (burst_web0[1]),
    .addr0 (burst_addr0[1]),
    .din0  (burst_din0[1]),
    .dout0 (burst2_dout0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  // Response macro

  // The sequencer and field 0's back-substitution use it only while a response
  // is held, and the response input writes only while none is. The sequencer
  // keeps its own accesses clear of the back-substitution's z reads.
  logic        resp_z_on;
  logic        resp_bst_on;
  logic        resp_rot_on;
  logic        resp_csb0;
  logic        resp_web0;
  logic [8:0]  resp_addr0;
  logic [31:0] resp_din0;

  assign resp_z_on = z_rd & ~bs_field;
  assign resp_bst_on = bst_req & (bst_target == 2'd2);
  assign resp_rot_on = rot_req & (rot_macro == ROT_RESP);

  always_comb begin
    resp_csb0 = 1'b0;
    resp_web0 = 1'b1;
    resp_addr0 = rsp_addr;
    resp_din0 = ri_din;
    if (resp_z_on) begin
      resp_addr0 = z_addr;
    end else if (resp_bst_on) begin
      resp_web0 = bst_web;
      resp_addr0 = bst_addr;
      resp_din0 = bst_din;
    end else if (resp_rot_on) begin
      resp_web0 = rot_web;
      resp_addr0 = rot_addr;
      resp_din0 = rot_din;
    end else if (rsp_csb) begin
      resp_csb0 = ri_csb;
      resp_web0 = 1'b0;
      resp_addr0 = ri_addr;
    end
  end

  jd_sram #(
    .DUAL (1'b0)
  ) u_resp (
    .clk   (clk_resp),
    .csb0  (resp_csb0),
    .web0  (resp_web0),
    .addr0 (resp_addr0),
    .din0  (resp_din0),
    .dout0 (resp_dout0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  // Generator and z macros

  jd_sram #(
    .DUAL (1'b1)
  ) u_gen_a (
    .clk   (clk_gen),
    .csb0  (ga_csb0),
    .web0  (1'b0),
    .addr0 (ga_addr0),
    .din0  (ga_din0),
    .dout0 (),
    .csb1  (ga_csb1),
    .addr1 (ga_addr1),
    .dout1 (ga_dout1)
  );

  jd_sram #(
    .DUAL (1'b1)
  ) u_gen_b (
    .clk   (clk_gen),
    .csb0  (gb_csb0),
    .web0  (1'b0),
    .addr0 (gb_addr0),
    .din0  (gb_din0),
    .dout0 (),
    .csb1  (gb_csb1),
    .addr1 (gb_addr1),
    .dout1 (gb_dout1)
  );

  jd_sram #(
    .DUAL (1'b1)
  ) u_z (
    .clk   (clk_z),
    .csb0  (z_csb0),
    .web0  (1'b0),
    .addr0 (z_addr0),
    .din0  (z_din0),
    .dout0 (),
    .csb1  (z_csb1),
    .addr1 (z_addr1),
    .dout1 (z_dout1)
  );

  // Factor macros

  // Factor writes and back-substitution reads never overlap: a pass writes the
  // factors only once the previous slot's jobs are done. Stored rotations use
  // each macro's free words, and the sequencer keeps them off cycles that the
  // other two take on the same macro, so each macro has its own address.
  logic [1:0]  f_sel_d1;
  logic [1:0]  f_sel_d2;
  logic [2:0]  rot_macro_d1;
  logic [2:0]  rot_macro_d2;
  logic [3:0]  factor_csb0;
  logic [3:0]  factor_web0;
  logic [8:0]  factor_addr0 [4];
  logic [31:0] factor_din0 [4];
  logic [31:0] factor_dout0 [4];

  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      f_sel_d1 <= 2'd0;
      f_sel_d2 <= 2'd0;
      rot_macro_d1 <= 3'd0;
      rot_macro_d2 <= 3'd0;
    end else begin
      f_sel_d1 <= f_sel;
      f_sel_d2 <= f_sel_d1;
      rot_macro_d1 <= rot_macro;
      rot_macro_d2 <= rot_macro_d1;
    end
  end

  assign f_rdata = factor_dout0[f_sel_d2];

  always_comb begin
    case (rot_macro_d2)
      ROT_RESP: rot_dout = resp_dout0;
      ROT_BURST1: rot_dout = burst1_dout0;
      default: rot_dout = factor_dout0[rot_macro_d2[1:0]];
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic write_on;
      logic read_on;
      logic rot_on;
      write_on = fac_req & (fac_sel == k[1:0]);
      read_on = f_rd & (f_sel == k[1:0]);
      rot_on = rot_req & (rot_macro == {1'b1, k[1:0]});
      factor_csb0[k] = ~(write_on | read_on | rot_on);
      factor_web0[k] = ~(write_on | (rot_on & ~rot_web & ~read_on));
      factor_addr0[k] = write_on ? fac_addr : (read_on ? f_addr : rot_addr);
      factor_din0[k] = write_on ? fac_din : rot_din;
    end
  end

  jd_sram #(
    .DUAL (1'b0)
  ) u_factor0 (
    .clk   (clk_factor),
    .csb0  (factor_csb0[0]),
    .web0  (factor_web0[0]),
    .addr0 (factor_addr0[0]),
    .din0  (factor_din0[0]),
    .dout0 (factor_dout0[0]),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  jd_sram #(
    .DUAL (1'b0)
  ) u_factor1 (
    .clk   (clk_factor),
    .csb0  (factor_csb0[1]),
    .web0  (factor_web0[1]),
    .addr0 (factor_addr0[1]),
    .din0  (factor_din0[1]),
    .dout0 (factor_dout0[1]),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  jd_sram #(
    .DUAL (1'b0)
  ) u_factor2 (
    .clk   (clk_factor),
    .csb0  (factor_csb0[2]),
    .web0  (factor_web0[2]),
    .addr0 (factor_addr0[2]),
    .din0  (factor_din0[2]),
    .dout0 (factor_dout0[2]),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

  jd_sram #(
    .DUAL (1'b0)
  ) u_factor3 (
    .clk   (clk_factor),
    .csb0  (factor_csb0[3]),
    .web0  (factor_web0[3]),
    .addr0 (factor_addr0[3]),
    .din0  (factor_din0[3]),
    .dout0 (factor_dout0[3]),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

endmodule
