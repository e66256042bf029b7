// Rotation cell: one held row and the rotation pipeline for the streamed rows
//
// The cell holds one row of up to 54 entries at full width and rotates every
// streamed element against the held entry at the same position. The first
// element of a row asks the vectoring cell for the rotation, and the stream
// waits in a delay line until it is handed over, so every element leaves
// exactly CELL_LATENCY cycles after it arrived. The held row is the pivot side
// in a Schur step and the other side in the generator.
//
// In a replay pass the rows hold vector entries only, and each row's rotation
// comes from a store instead of the vectoring cell, with room for the next
// row's word while a row is in use. The held entry is then read at the end of
// the delay line, so rows 14 cycles apart can follow each other. In a live
// pass the cell puts out each row's rotation word for that store.
module jd_rot_cell
  import jd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mode_hyp,

  // held row
  input  logic                 clear,
  input  logic                 load_valid,
  input  logic [5:0]           load_pos,
  input  logic signed [DW-1:0] load_re,
  input  logic signed [DW-1:0] load_im,
  input  logic                 config_valid,
  input  logic [4:0]           config_pivot_pos,
  input  logic                 unload_read,
  input  logic [5:0]           unload_pos,
  output logic [31:0]          unload_word,

  // stream
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [5:0]           in_pos,
  input  logic [31:0]          in_data,
  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [5:0]           out_pos,
  output logic [31:0]          out_data,

  // vectoring cell
  output logic                 request,
  output logic signed [DW-1:0] request_pivot,
  output logic signed [DW-1:0] request_re,
  output logic signed [DW-1:0] request_im,
  output logic signed [DW-1:0] pivot_live,
  input  logic                 pivot_write,
  input  logic signed [DW-1:0] pivot_value,
  input  logic                 rotation_flip,
  input  logic [8:0]           rotation_orth,
  input  logic [9:0]           rotation_second,
  input  logic                 rotation_identity,
  input  logic signed [DW-1:0] rotation_pivot,

  // stored rotations
  input  logic                 replay,
  input  logic                 replay_load,
  input  logic [20:0]          replay_rotation,
  output logic                 capture_valid,
  output logic [20:0]          capture_rotation,

  output logic                 busy
);

  localparam int DELAY = 10;
  localparam int LAST = 11;
  localparam int CELL_LATENCY = (DELAY + 1) + (LAST + 1) + 1;

  // The mode is static for a pass. A local copy keeps the port off the adders' paths.
  logic hyperbolic;

  always_ff @(posedge clk) begin
    hyperbolic <= mode_hyp;
  end

  // The replay flag is reset so that a live pass never sees it set, even in
  // the first cycle after reset.
  logic replaying;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying <= 1'b0;
    end else begin
      replaying <= replay;
    end
  end

  // Gain corrections
  function automatic logic signed [DW-1:0] gain_circular(input logic signed [DW-1:0] value);
    gain_circular = (value >>> 1) + (value >>> 3) - (value >>> 6) - (value >>> 9) - (value >>> 13);
  endfunction

  localparam logic signed [DW+1:0] NO_TERM = '0;

  // Both gains share one adder tree: the mode picks the shifts. The circular
  // gain never leaves the 18-bit range, so saturating it changes nothing.
  function automatic logic signed [DW-1:0] gain(input logic use_hyperbolic, input logic signed [DW-1:0] value);
    logic signed [DW+1:0] wide;
    logic signed [DW+1:0] term [6];
    logic signed [DW+1:0] total;
    wide = (DW + 2)'(value);
    term[0] = use_hyperbolic ? wide : (wide >>> 1);
    term[1] = use_hyperbolic ? (wide >>> 2) : (wide >>> 3);
    term[2] = use_hyperbolic ? (wide >>> 5) : (wide >>> 6);
    term[3] = use_hyperbolic ? (wide >>> 7) : (wide >>> 9);
    term[4] = use_hyperbolic ? (wide >>> 8) : (wide >>> 13);
    term[5] = use_hyperbolic ? (wide >>> 11) : NO_TERM;
    total = term[0] + term[1] - term[2] - term[3] - term[4] + term[5];
    if (total > (DW + 2)'(2 ** (DW - 1) - 1)) begin
      gain = {1'b0, {(DW - 1){1'b1}}};
    end else if (total < -(DW + 2)'(2 ** (DW - 1))) begin
      gain = {1'b1, {(DW - 1){1'b0}}};
    end else begin
      gain = total[DW-1:0];
    end
  endfunction

  // Array format to store word part: halve and saturate to 16 bits
  function automatic logic [SW-1:0] to_store(input logic signed [DW-1:0] value);
    if (value[DW-1] == value[DW-2]) begin
      to_store = value[DW-2:1];
    end else begin
      to_store = {value[DW-1], {(SW - 1){~value[DW-1]}}};
    end
  endfunction

  // Held row and its settings
  logic signed [DW-1:0] row_re [ROW_LEN];
  logic signed [DW-1:0] row_im [ROW_LEN];
  logic [ROW_LEN-1:0]   loaded;
  logic                 row_valid;
  logic [4:0]           pivot_pos;
  logic [4:0]           next_pivot_pos;

  logic                 write_valid;
  logic [5:0]           write_pos;
  logic signed [DW-1:0] write_re;
  logic signed [DW-1:0] write_im;

  assign next_pivot_pos = config_valid ? config_pivot_pos : pivot_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      row_valid <= 1'b0;
      pivot_pos <= '0;
    end else if (clear) begin
      loaded <= '0;
      row_valid <= 1'b0;
    end else begin
      if (config_valid) begin
        row_valid <= load_pos < 6'(ROW_LEN);
        pivot_pos <= config_pivot_pos;
      end
      if (load_valid && load_pos < 6'(ROW_LEN)) begin
        loaded[load_pos] <= 1'b1;
      end
    end
  end

  // Rows are loaded and read back only while no stream element is in the cell,
  // so loads, write-backs and both kinds of read share one port. A row opened
  // at a position past its end leaves the cell empty for the pass.
  logic                 port_write;
  logic [5:0]           port_pos;
  logic signed [DW-1:0] port_re;
  logic signed [DW-1:0] port_im;

  assign port_write = load_valid || write_valid;
  assign port_pos = load_valid ? load_pos : write_pos;
  assign port_re = load_valid ? load_re : write_re;
  assign port_im = load_valid ? load_im : write_im;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROW_LEN; entry++) begin
      if (port_write && port_pos == 6'(entry)) begin
        row_re[entry] <= port_re;
        row_im[entry] <= port_im;
      end
    end
  end

  // The Schur pivot has its own register, the port itself, so that the
  // recursion skips the row read.
  always_ff @(posedge clk) begin
    if (load_valid && load_pos == {1'b0, next_pivot_pos}) begin
      pivot_live <= load_re;
    end else if (pivot_write) begin
      pivot_live <= pivot_value;
    end
  end

  // Delay line, index 0 being the input register
  // The valid flags with their asynchronous reset are packed, as in the
  // vectoring cell, so that each register keeps its element index as its name.
  logic [DELAY:0]       line_valid;
  logic                 line_first [0:DELAY];
  logic                 line_last [0:DELAY];
  logic [5:0]           line_pos [0:DELAY];
  logic [31:0]          line_data [0:DELAY];
  logic signed [DW-1:0] line_held_re [0:DELAY];
  logic signed [DW-1:0] line_held_im [0:DELAY];
  logic                 line_loaded [0:DELAY];
  logic                 line_asked [0:DELAY];

  // Row read, for the stream or a read-back
  // A replay reads the held entry one cycle before the head of the delay line,
  // 10 cycles later than a live pass, so that the loop from the read to the
  // write-back is 14 cycles instead of 24.
  logic [5:0]           stream_pos;
  logic [5:0]           read_pos;
  logic signed [DW-1:0] read_re;
  logic signed [DW-1:0] read_im;
  logic                 read_loaded;

  assign stream_pos = replaying ? line_pos[DELAY-1] : in_pos;
  assign read_pos = unload_read ? unload_pos : stream_pos;
  assign read_re = row_re[read_pos];
  assign read_im = row_im[read_pos];
  assign read_loaded = stream_pos < 6'(ROW_LEN) && loaded[stream_pos];
  assign unload_word = {to_store(read_im), to_store(read_re)};

  // Input stage
  logic                 in_loaded;
  logic signed [DW-1:0] in_held_re;
  logic signed [DW-1:0] in_held_im;
  logic signed [DW-1:0] in_stream_re;
  logic signed [DW-1:0] in_stream_im;
  logic                 in_row_start;

  assign in_loaded = read_loaded;
  assign in_held_re = read_re;
  assign in_held_im = read_im;
  assign in_stream_re = {in_data[SW-1], in_data[SW-1:0], 1'b0};
  assign in_stream_im = {in_data[2*SW-1], in_data[2*SW-1:SW], 1'b0};
  assign in_row_start = in_valid && in_first;

  assign request = in_row_start && !replaying && row_valid && in_loaded && (!hyperbolic || in_pos == {1'b0, pivot_pos});
  assign request_pivot = hyperbolic ? pivot_live : in_stream_re;
  assign request_re = hyperbolic ? in_stream_re : in_held_re;
  assign request_im = hyperbolic ? in_stream_im : in_held_im;

  // Delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap <= DELAY; tap++) begin
        line_valid[tap] <= 1'b0;
      end
    end else begin
      line_valid[0] <= in_valid;
      for (int tap = 1; tap <= DELAY; tap++) begin
        line_valid[tap] <= line_valid[tap-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_first[0] <= in_first;
    line_last[0] <= in_last;
    line_pos[0] <= in_pos;
    line_data[0] <= in_data;
    line_held_re[0] <= in_held_re;
    line_held_im[0] <= in_held_im;
    line_loaded[0] <= in_loaded;
    line_asked[0] <= request;
    for (int tap = 1; tap <= DELAY; tap++) begin
      line_first[tap] <= line_first[tap-1];
      line_last[tap] <= line_last[tap-1];
      line_pos[tap] <= line_pos[tap-1];
      line_data[tap] <= line_data[tap-1];
      line_held_re[tap] <= line_held_re[tap-1];
      line_held_im[tap] <= line_held_im[tap-1];
      line_loaded[tap] <= line_loaded[tap-1];
      line_asked[tap] <= line_asked[tap-1];
    end
    if (replaying) begin
      line_held_re[DELAY] <= read_re;
      line_held_im[DELAY] <= read_im;
      line_loaded[DELAY] <= read_loaded;
    end
  end

  // Stored rotations
  // A replayed row takes the word in replay_next as its first element reaches
  // the head, which frees replay_next for the next row's word. Bits 0 to 20
  // are the flip, the orthogonal directions, the second directions and the
  // identity flag.
  logic [20:0]          replay_next;
  logic [20:0]          replay_now;
  logic [20:0]          replay_head;
  logic [9:0]           replay_second;

  assign replay_head = line_first[DELAY] ? replay_next : replay_now;

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_next <= replay_rotation;
    end
    if (replaying && line_valid[DELAY] && line_first[DELAY]) begin
      replay_now <= replay_next;
    end
  end

  // Row state at the head of the pipeline
  // The row's first element reaches stage 0 one cycle before its rotation is
  // handed over, so it switches the row state for the elements behind it.
  logic                 head_valid;
  logic                 head_pivot_element;
  logic                 head_flip;
  logic [8:0]           head_orth;
  logic                 head_identity;
  logic                 head_rotate;
  logic                 row_active;
  logic signed [DW-1:0] head_stream_re;
  logic signed [DW-1:0] head_stream_im;
  logic signed [DW-1:0] head_n_re;
  logic signed [DW-1:0] head_n_im;

  assign head_valid = line_valid[DELAY];
  assign head_pivot_element = head_valid && line_first[DELAY] && line_asked[DELAY];
  assign head_flip = replaying ? replay_head[0] : rotation_flip;
  assign head_orth = replaying ? replay_head[9:1] : rotation_orth;
  assign head_identity = replaying ? replay_head[20] : rotation_identity;
  assign head_rotate = head_valid && (replaying || (!line_first[DELAY] && row_active)) && line_loaded[DELAY] && !head_identity;
  assign head_stream_re = {line_data[DELAY][SW-1], line_data[DELAY][SW-1:0], 1'b0};
  assign head_stream_im = {line_data[DELAY][2*SW-1], line_data[DELAY][2*SW-1:SW], 1'b0};
  assign head_n_re = hyperbolic ? head_stream_re : line_held_re[DELAY];
  assign head_n_im = hyperbolic ? head_stream_im : line_held_im[DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (clear) begin
      row_active <= 1'b0;
    end else if (head_valid && line_first[DELAY]) begin
      row_active <= line_asked[DELAY];
    end
  end

  // Rotation pipeline, stage 0 flips the other side's entry
  logic [LAST:0]        stage_valid;
  logic                 stage_first [0:LAST];
  logic                 stage_last [0:LAST];
  logic [5:0]           stage_pos [0:LAST];
  logic                 stage_rotate [0:LAST];
  logic                 stage_pivot_element [0:LAST];
  logic signed [DW-1:0] stage_p_re [0:LAST];
  logic signed [DW-1:0] stage_p_im [0:LAST];
  logic signed [DW-1:0] stage_n_re [0:LAST];
  logic signed [DW-1:0] stage_n_im [0:LAST];

  logic signed [DW-1:0] step_p_re [1:LAST];
  logic signed [DW-1:0] step_p_im [1:LAST];
  logic signed [DW-1:0] step_n_re [1:LAST];
  logic signed [DW-1:0] step_n_im [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= head_valid;
      for (int stage = 1; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= line_first[DELAY];
    stage_last[0] <= line_last[DELAY];
    stage_pos[0] <= line_pos[DELAY];
    stage_rotate[0] <= head_rotate;
    stage_pivot_element[0] <= head_pivot_element;
    stage_p_re[0] <= hyperbolic ? line_held_re[DELAY] : head_stream_re;
    stage_p_im[0] <= hyperbolic ? line_held_im[DELAY] : head_stream_im;
    stage_n_re[0] <= (head_rotate && head_flip) ? -head_n_re : head_n_re;
    stage_n_im[0] <= (head_rotate && head_flip) ? -head_n_im : head_n_im;
    for (int stage = 1; stage <= LAST; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_pos[stage] <= stage_pos[stage-1];
      stage_rotate[stage] <= stage_rotate[stage-1];
      stage_pivot_element[stage] <= stage_pivot_element[stage-1];
      stage_p_re[stage] <= step_p_re[stage];
      stage_p_im[stage] <= step_p_im[stage];
      stage_n_re[stage] <= step_n_re[stage];
      stage_n_im[stage] <= step_n_im[stage];
    end
  end

  // The second directions of a replayed row are kept from the time its first
  // element reaches stage 4 until the next row's does, because the next row
  // may already have taken replay_now.
  always_ff @(posedge clk) begin
    if (replaying && stage_valid[3] && stage_first[3]) begin
      replay_second <= replay_now[19:10];
    end
  end

  // Rotation bits still ahead of each element
  // Stage 0 takes the orthogonal directions and stage 5 the second ones, each
  // as its part of the rotation is handed over for the row.
  for (genvar stage = 0; stage <= 4; stage++) begin : orth_carry
    logic [8-2*stage:0] bits;

    if (stage == 0) begin : head
      always_ff @(posedge clk) begin
        bits <= head_orth;
      end
    end else begin : next
      always_ff @(posedge clk) begin
        bits <= orth_carry[stage-1].bits[10-2*stage:2];
      end
    end
  end

  for (genvar stage = 5; stage < LAST; stage++) begin : second_carry
    logic [((stage < 7) ? 9 : 21 - 2 * stage):0] bits;

    if (stage == 5) begin : head
      always_ff @(posedge clk) begin
        bits <= replaying ? replay_second : rotation_second;
      end
    end else if (stage == 6) begin : hold
      always_ff @(posedge clk) begin
        bits <= second_carry[5].bits;
      end
    end else begin : next
      always_ff @(posedge clk) begin
        bits <= second_carry[stage-1].bits[23-2*stage:2];
      end
    end
  end

  // Orthogonal CORDIC on the other side, stages 1 to 5
  for (genvar stage = 1; stage <= 5; stage++) begin : orth_step
    logic [1:0] direction;

    if (stage == 5) begin : last_shift
      assign direction = {1'b0, orth_carry[stage-1].bits[0]};
    end else begin : pair_shift
      assign direction = orth_carry[stage-1].bits[1:0];
    end
    assign step_p_re[stage] = stage_p_re[stage-1];
    assign step_p_im[stage] = stage_p_im[stage-1];

    jd_cordic_step #(
      .WIDTH             (DW),
      .COUNT             ((stage == 5) ? 1 : 2),
      .VECTORING         (1'b0),
      .FIRST_CIRCULAR    (2 * stage - 2),
      .FIRST_HYPERBOLIC  (2 * stage - 2),
      .SECOND_CIRCULAR   (2 * stage - 1),
      .SECOND_HYPERBOLIC (2 * stage - 1)
    ) u_step (
      .mode_hyp      (1'b0),
      .enable        (stage_rotate[stage-1]),
      .direction_in  (direction),
      .x_in          (stage_n_re[stage-1]),
      .y_in          (stage_n_im[stage-1]),
      .direction_out (),
      .x_out         (step_n_re[stage]),
      .y_out         (step_n_im[stage])
    );
  end

  // Gain of the orthogonal CORDIC, stage 6
  assign step_p_re[6] = stage_p_re[5];
  assign step_p_im[6] = stage_p_im[5];
  assign step_n_re[6] = stage_rotate[5] ? gain_circular(stage_n_re[5]) : stage_n_re[5];
  assign step_n_im[6] = stage_rotate[5] ? gain_circular(stage_n_im[5]) : stage_n_im[5];

  // Second CORDIC on the real pair and on the imaginary pair, stages 7 to 11
  for (genvar stage = 7; stage <= LAST; stage++) begin : second_step
    localparam int PAIR = stage - 7;
    localparam int FIRST_HYP = (PAIR == 0) ? 1 : (PAIR == 1) ? 3 : 2 * PAIR;
    localparam int SECOND_HYP = (PAIR == 0) ? 2 : (PAIR == 1) ? 4 : 2 * PAIR + 1;

    logic [1:0] direction;

    assign direction = second_carry[stage-1].bits[1:0];

    jd_cordic_step #(
      .WIDTH             (DW),
      .COUNT             (2),
      .VECTORING         (1'b0),
      .FIRST_CIRCULAR    (2 * PAIR),
      .FIRST_HYPERBOLIC  (FIRST_HYP),
      .SECOND_CIRCULAR   (2 * PAIR + 1),
      .SECOND_HYPERBOLIC (SECOND_HYP)
    ) u_real (
      .mode_hyp      (hyperbolic),
      .enable        (stage_rotate[stage-1]),
      .direction_in  (direction),
      .x_in          (stage_p_re[stage-1]),
      .y_in          (stage_n_re[stage-1]),
      .direction_out (),
      .x_out         (step_p_re[stage]),
      .y_out         (step_n_re[stage])
    );

    jd_cordic_step #(
      .WIDTH             (DW),
      .COUNT             (2),
      .VECTORING         (1'b0),
      .FIRST_CIRCULAR    (2 * PAIR),
      .FIRST_HYPERBOLIC  (FIRST_HYP),
      .SECOND_CIRCULAR   (2 * PAIR + 1),
      .SECOND_HYPERBOLIC (SECOND_HYP)
    ) u_imag (
      .mode_hyp      (hyperbolic),
      .enable        (stage_rotate[stage-1]),
      .direction_in  (direction),
      .x_in          (stage_p_im[stage-1]),
      .y_in          (stage_n_im[stage-1]),
      .direction_out (),
      .x_out         (step_p_im[stage]),
      .y_out         (step_n_im[stage])
    );
  end

  // Second gain and the swap back to streamed and held sides, output stage
  logic                 rotated;
  logic signed [DW-1:0] final_p_re;
  logic signed [DW-1:0] final_p_im;
  logic signed [DW-1:0] final_n_re;
  logic signed [DW-1:0] final_n_im;

  logic signed [DW-1:0] streamed_re;
  logic signed [DW-1:0] streamed_im;
  logic signed [DW-1:0] held_re;
  logic signed [DW-1:0] held_im;

  assign rotated = stage_rotate[LAST];
  assign final_p_re = rotated ? gain(hyperbolic, stage_p_re[LAST]) : stage_p_re[LAST];
  assign final_p_im = rotated ? gain(hyperbolic, stage_p_im[LAST]) : stage_p_im[LAST];
  assign final_n_re = rotated ? gain(hyperbolic, stage_n_re[LAST]) : stage_n_re[LAST];
  assign final_n_im = rotated ? gain(hyperbolic, stage_n_im[LAST]) : stage_n_im[LAST];

  assign streamed_re = hyperbolic ? final_n_re : final_p_re;
  assign streamed_im = hyperbolic ? final_n_im : final_p_im;
  assign held_re = hyperbolic ? final_p_re : final_n_re;
  assign held_im = hyperbolic ? final_p_im : final_n_im;

  // Write-back and output
  logic                 tail_valid;
  logic                 tail_pivot_element;
  logic                 tail_new_pivot;
  logic                 tail_drop;
  logic signed [DW-1:0] tail_out_re;
  logic signed [DW-1:0] tail_out_im;
  logic                 first_pending;

  assign tail_valid = stage_valid[LAST];
  assign tail_pivot_element = tail_valid && stage_pivot_element[LAST];
  assign tail_new_pivot = tail_pivot_element && !rotation_identity;
  assign tail_drop = tail_pivot_element && hyperbolic;
  assign tail_out_re = (tail_new_pivot && !hyperbolic) ? rotation_pivot : streamed_re;
  assign tail_out_im = (tail_new_pivot && !hyperbolic) ? '0 : streamed_im;

  always_comb begin
    write_valid = tail_valid && rotated;
    write_pos = stage_pos[LAST];
    write_re = held_re;
    write_im = held_im;
    if (tail_pivot_element) begin
      write_valid = tail_new_pivot || !hyperbolic;
      write_re = hyperbolic ? rotation_pivot : '0;
      write_im = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      out_valid <= tail_valid && !tail_drop;
      if (tail_valid && tail_drop) begin
        first_pending <= stage_first[LAST];
      end else if (tail_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_first <= stage_first[LAST] || first_pending;
    out_last <= stage_last[LAST];
    out_pos <= stage_pos[LAST];
    out_data <= {to_store(tail_out_im), to_store(tail_out_re)};
  end

  // Rotation word of a live row
  // The whole word is in place once the row's first element reaches stage 5,
  // and stays until the next row's orthogonal part arrives. A row that asked
  // for no rotation gives the identity word.
  localparam logic [20:0] IDENTITY_WORD = 21'h100000;

  assign capture_valid = stage_valid[5] && stage_first[5] && !replaying;
  assign capture_rotation = (row_active && !rotation_identity)
                          ? {1'b0, rotation_second, rotation_orth, rotation_flip} : IDENTITY_WORD;

`ifndef SYNTHESIS
  // Stored rotation checks
  // A clear empties the word as far as these checks go, so that a pass that
  // was stopped leaves no error behind.
  logic replay_full;
  logic replay_take;

  assign replay_take = replaying && head_valid && line_first[DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_full <= 1'b0;
    end else begin
      if (replay_take && !replay_full) begin
        $error("rotation cell: a replayed row at position %0d started with no stored rotation", line_pos[DELAY]);
      end
      if (replay_load && replay_full && !replay_take) begin
        $error("rotation cell: a stored rotation was replaced before its row took it");
      end
      if (replay_load) begin
        replay_full <= 1'b1;
      end else if (replay_take || clear) begin
        replay_full <= 1'b0;
      end
    end
  end
`endif

  // Busy while any element is in the cell
  always_comb begin
    busy = out_valid;
    for (int tap = 0; tap <= DELAY; tap++) begin
      busy = busy || line_valid[tap];
    end
    for (int stage = 0; stage <= LAST; stage++) begin
      busy = busy || stage_valid[stage];
    end
  end

endmodule
