// Rotation array: the vectoring cell and the chain of rotation cells, each row opened by a load with load_row_valid
//
// The band and vector walk lanes each have a load bus and a read-back bus,
// and always name different cells. A live pass puts out every rotation on the
// capture bus, and a replay pass takes them back on the replay bus.
module jd_array
  import jd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mode_hyp,

  // held rows, loaded and read back only while the stream is out of the cell
  input  logic                 load_valid,
  input  logic [1:0]           load_cell,
  input  logic [5:0]           load_pos,
  input  logic signed [DW-1:0] load_re,
  input  logic signed [DW-1:0] load_im,
  input  logic [4:0]           load_pivot_pos,
  input  logic                 load_row_valid,
  input  logic                 load2_valid,
  input  logic [1:0]           load2_cell,
  input  logic [5:0]           load2_pos,
  input  logic signed [DW-1:0] load2_re,
  input  logic signed [DW-1:0] load2_im,
  input  logic                 cell_clear,

  // stream in
  input  logic                 s_valid,
  input  logic                 s_first,
  input  logic                 s_last,
  input  logic [5:0]           s_pos,
  input  logic [31:0]          s_data,

  // stream out
  output logic                 o_valid,
  output logic                 o_first,
  output logic                 o_last,
  output logic [5:0]           o_pos,
  output logic [31:0]          o_data,

  // held row read-back
  input  logic                 unload_req,
  input  logic [1:0]           unload_cell,
  input  logic [5:0]           unload_pos,
  output logic [31:0]          unload_data,
  input  logic                 unload2_req,
  input  logic [1:0]           unload2_cell,
  input  logic [5:0]           unload2_pos,
  output logic [31:0]          unload2_data,

  // stored rotations
  input  logic                 replay,
  input  logic                 replay_valid,
  input  logic [1:0]           replay_cell,
  input  logic [20:0]          replay_rotation,
  output logic                 capture_valid,
  output logic [1:0]           capture_cell,
  output logic [20:0]          capture_rotation,

  output logic                 busy
);

  // An element leaves every rotation cell 24 cycles after entering it, and
  // unload_data holds the entry two cycles after unload_req. In each cell a
  // live row must start 25 cycles or more after the one before, a replayed
  // row 14. mode_hyp and replay must settle a cycle before a pass.
  localparam int CELL_LATENCY = 24;
  localparam int STREAM_LATENCY = ROT_CELLS * CELL_LATENCY;
  localparam int UNLOAD_LATENCY = 2;

  // Chain links, index c being the input of cell c
  logic                    link_valid [0:ROT_CELLS];
  logic                    link_first [0:ROT_CELLS];
  logic                    link_last [0:ROT_CELLS];
  logic [5:0]              link_pos [0:ROT_CELLS];
  logic [31:0]             link_data [0:ROT_CELLS];

  // Vectoring requests and rotations
  logic [ROT_CELLS-1:0]    request;
  logic [ROT_CELLS*DW-1:0] request_pivot;
  logic [ROT_CELLS*DW-1:0] request_re;
  logic [ROT_CELLS*DW-1:0] request_im;
  logic signed [DW-1:0]    pivot_live [ROT_CELLS];
  logic [ROT_CELLS-1:0]    pivot_write;
  logic signed [DW-1:0]    pivot_value;
  logic [ROT_CELLS-1:0]    rotation_flip;
  logic [ROT_CELLS*9-1:0]  rotation_orth;
  logic [ROT_CELLS*10-1:0] rotation_second;
  logic [ROT_CELLS-1:0]    rotation_identity;
  logic [ROT_CELLS*DW-1:0] rotation_pivot;

  logic [ROT_CELLS-1:0]    capture_found;
  logic [20:0]             capture_word [ROT_CELLS];

  logic [ROT_CELLS-1:0]    cell_busy;
  logic                    vec_busy;
  logic [31:0]             unload_word [ROT_CELLS];
  logic [5:0]              unload_pos_held;
  logic [1:0]              unload_cell_held;
  logic                    unload_pending;
  logic [5:0]              unload2_pos_held;
  logic [1:0]              unload2_cell_held;
  logic                    unload2_pending;

  assign link_valid[0] = s_valid;
  assign link_first[0] = s_first;
  assign link_last[0] = s_last;
  assign link_pos[0] = s_pos;
  assign link_data[0] = s_data;

  assign o_valid = link_valid[ROT_CELLS];
  assign o_first = link_first[ROT_CELLS];
  assign o_last = link_last[ROT_CELLS];
  assign o_pos = link_pos[ROT_CELLS];
  assign o_data = link_data[ROT_CELLS];

  jd_vec_cell #(
    .CELLS (ROT_CELLS)
  ) u_vec (
    .clk               (clk),
    .rst_n             (rst_n),
    .mode_hyp          (mode_hyp),
    .request           (request),
    .request_pivot     (request_pivot),
    .request_re        (request_re),
    .request_im        (request_im),
    .pivot_live        (pivot_live),
    .pivot_write       (pivot_write),
    .pivot_value       (pivot_value),
    .rotation_flip     (rotation_flip),
    .rotation_orth     (rotation_orth),
    .rotation_second   (rotation_second),
    .rotation_identity (rotation_identity),
    .rotation_pivot    (rotation_pivot),
    .busy              (vec_busy)
  );

  for (genvar index = 0; index < ROT_CELLS; index++) begin : rot
    logic                 band_load;
    logic                 vector_load;
    logic                 band_unload;
    logic                 vector_unload;
    logic                 cell_load;
    logic [5:0]           cell_load_pos;
    logic signed [DW-1:0] cell_load_re;
    logic signed [DW-1:0] cell_load_im;

    assign band_load = load_valid && load_cell == 2'(index);
    assign vector_load = load2_valid && load2_cell == 2'(index);
    assign cell_load = band_load || vector_load;
    assign cell_load_pos = vector_load ? load2_pos : load_pos;
    assign cell_load_re = vector_load ? load2_re : load_re;
    assign cell_load_im = vector_load ? load2_im : load_im;
    assign band_unload = unload_pending && unload_cell_held == 2'(index);
    assign vector_unload = unload2_pending && unload2_cell_held == 2'(index);

    jd_rot_cell u_cell (
      .clk               (clk),
      .rst_n             (rst_n),
      .mode_hyp          (mode_hyp),
      .clear             (cell_clear),
      .load_valid        (cell_load),
      .load_pos          (cell_load_pos),
      .load_re           (cell_load_re),
      .load_im           (cell_load_im),
      .config_valid      (band_load && load_row_valid),
      .config_pivot_pos  (load_pivot_pos),
      .unload_read       (band_unload || vector_unload),
      .unload_pos        (vector_unload ? unload2_pos_held : unload_pos_held),
      .unload_word       (unload_word[index]),
      .in_valid          (link_valid[index]),
      .in_first          (link_first[index]),
      .in_last           (link_last[index]),
      .in_pos            (link_pos[index]),
      .in_data           (link_data[index]),
      .out_valid         (link_valid[index+1]),
      .out_first         (link_first[index+1]),
      .out_last          (link_last[index+1]),
      .out_pos           (link_pos[index+1]),
      .out_data          (link_data[index+1]),
      .request           (request[index]),
      .request_pivot     (request_pivot[index*DW +: DW]),
      .request_re        (request_re[index*DW +: DW]),
      .request_im        (request_im[index*DW +: DW]),
      .pivot_live        (pivot_live[index]),
      .pivot_write       (pivot_write[index]),
      .pivot_value       (pivot_value),
      .rotation_flip     (rotation_flip[index]),
      .rotation_orth     (rotation_orth[index*9 +: 9]),
      .rotation_second   (rotation_second[index*10 +: 10]),
      .rotation_identity (rotation_identity[index]),
      .rotation_pivot    (rotation_pivot[index*DW +: DW]),
      .replay            (replay),
      .replay_load       (replay_valid && replay_cell == 2'(index)),
      .replay_rotation   (replay_rotation),
      .capture_valid     (capture_found[index]),
      .capture_rotation  (capture_word[index]),
      .busy              (cell_busy[index])
    );
  end

  // Read-back, one cycle to register the address and one to read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pending <= 1'b0;
      unload2_pending <= 1'b0;
    end else begin
      unload_pending <= unload_req;
      unload2_pending <= unload2_req;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_req) begin
      unload_pos_held <= unload_pos;
      unload_cell_held <= unload_cell;
    end
    if (unload2_req) begin
      unload2_pos_held <= unload2_pos;
      unload2_cell_held <= unload2_cell;
    end
    if (unload_pending) begin
      unload_data <= unload_word[unload_cell_held];
    end
    if (unload2_pending) begin
      unload2_data <= unload_word[unload2_cell_held];
    end
  end

  // Captured rotations, lowest cell first
  // A cell finds one word a row, so none waits more than ROT_CELLS-1 cycles,
  // and each stays at the cell for 20 cycles or more.
  logic [ROT_CELLS-1:0] capture_pending;
  logic                 capture_grant_valid;
  logic [1:0]           capture_grant;

  always_comb begin
    capture_grant_valid = 1'b0;
    capture_grant = '0;
    for (int index = ROT_CELLS - 1; index >= 0; index--) begin
      if (capture_pending[index]) begin
        capture_grant_valid = 1'b1;
        capture_grant = 2'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= '0;
      capture_valid <= 1'b0;
    end else begin
      for (int index = 0; index < ROT_CELLS; index++) begin
        if (capture_found[index]) begin
          capture_pending[index] <= 1'b1;
        end else if (capture_grant_valid && capture_grant == 2'(index)) begin
          capture_pending[index] <= 1'b0;
        end
      end
      capture_valid <= capture_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_cell <= capture_grant;
    capture_rotation <= capture_word[capture_grant];
  end

  assign busy = vec_busy || (|cell_busy);

`ifndef SYNTHESIS
  // Row spacing check
  // A row that starts in a cell sooner than this after the row before reads
  // held entries that the earlier row's rotation has not written back yet.
  localparam int LIVE_ROW_CYCLES = 25;
  localparam int REPLAY_ROW_CYCLES = 14;

  logic replay_pass;

  always_ff @(posedge clk) begin
    replay_pass <= replay;
  end

  for (genvar index = 0; index < ROT_CELLS; index++) begin : row_check
    int since_start;
    int needed;

    assign needed = replay_pass ? REPLAY_ROW_CYCLES : LIVE_ROW_CYCLES;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        since_start <= LIVE_ROW_CYCLES;
      end else if (link_valid[index] && link_first[index]) begin
        if (since_start < needed) begin
          $error("array: a row started in cell %0d %0d cycles after the one before, while its rotation was still in use (%0d needed)",
                 index, since_start, needed);
        end
        since_start <= 1;
      end else if (since_start < LIVE_ROW_CYCLES) begin
        since_start <= since_start + 1;
      end
    end
  end
`endif

endmodule
