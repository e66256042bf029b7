// Vectoring cell shared by the rotation cells
//
// A rotation cell asks for a rotation when the first element of a row reaches
// it. The request is flipped as it is taken, waits for its turn and runs
// through both CORDICs and their gains, two micro-rotations a cycle.
// Each cell gets its rotation in two parts at fixed times after asking and
// keeps them until it asks again. A Schur pivot goes back as soon as it is
// ready, 12 cycles after the grant.
module jd_vec_cell
  import jd_pkg::*;
#(
  parameter int CELLS = ROT_CELLS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mode_hyp,

  // requests, in the cycle before the element reaches the cell's input register
  input  logic [CELLS-1:0]      request,
  input  logic [CELLS*DW-1:0]   request_pivot,
  input  logic [CELLS*DW-1:0]   request_re,
  input  logic [CELLS*DW-1:0]   request_im,
  input  logic signed [DW-1:0]  pivot_live [CELLS],

  // pivot recursion
  output logic [CELLS-1:0]      pivot_write,
  output logic signed [DW-1:0]  pivot_value,

  // rotations, held per cell
  output logic [CELLS-1:0]      rotation_flip,
  output logic [CELLS*9-1:0]    rotation_orth,
  output logic [CELLS*10-1:0]   rotation_second,
  output logic [CELLS-1:0]      rotation_identity,
  output logic [CELLS*DW-1:0]   rotation_pivot,

  output logic                  busy
);

  localparam int CELL_BITS = 2;
  localparam int STAGES = 11;
  localparam int ORTH_HANDOVER = 11;
  localparam int SECOND_HANDOVER = 16;
  localparam logic signed [DW-1:0] PIVOT_LIMIT = DW'(PIVOT_MIN);

  // The mode is static for a pass. A local copy keeps the port off the adders' paths.
  logic hyperbolic;

  always_ff @(posedge clk) begin
    hyperbolic <= mode_hyp;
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

  // Request registers
  logic [CELLS-1:0]       pending;
  logic                   held_flip [CELLS];
  logic signed [DW-1:0]   held_re [CELLS];
  logic signed [DW-1:0]   held_im [CELLS];
  logic signed [DW-1:0]   held_pivot [CELLS];
  logic                   grant_valid;
  logic [CELL_BITS-1:0]   grant_cell;

  // The flip negates both parts, wrapping like every other add.
  for (genvar index = 0; index < CELLS; index++) begin : take
    logic signed [DW-1:0] entry_re;
    logic signed [DW-1:0] entry_im;
    logic                 flip;

    assign entry_re = request_re[index*DW +: DW];
    assign entry_im = request_im[index*DW +: DW];
    assign flip = entry_re[DW-1];

    always_ff @(posedge clk) begin
      if (request[index]) begin
        held_flip[index] <= flip;
        held_re[index] <= flip ? -entry_re : entry_re;
        held_im[index] <= flip ? -entry_im : entry_im;
        held_pivot[index] <= request_pivot[index*DW +: DW];
      end
    end
  end

  // Lowest cell first
  // A cell asks at most once a row, so no request waits more than CELLS-1 cycles.
  always_comb begin
    grant_valid = 1'b0;
    grant_cell = '0;
    for (int index = CELLS - 1; index >= 0; index--) begin
      if (pending[index]) begin
        grant_valid = 1'b1;
        grant_cell = CELL_BITS'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < CELLS; index++) begin
        if (request[index]) begin
          pending[index] <= 1'b1;
        end else if (grant_valid && grant_cell == CELL_BITS'(index)) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // Pipeline registers
  // The valid flags are packed: read as RTL, an unpacked array with an
  // asynchronous reset becomes one vector whose bits run against the element
  // order and start from 0, so its register names would not be the element
  // indices that synthesis gives them.
  logic [STAGES:1]      stage_valid;
  logic [CELL_BITS-1:0] stage_cell [1:STAGES];
  logic signed [DW-1:0] stage_x [1:STAGES];
  logic signed [DW-1:0] stage_y [1:STAGES];
  logic                 stage_identity;

  // Stage inputs and step outputs
  logic signed [DW-1:0] step_x_in [1:STAGES];
  logic signed [DW-1:0] step_y_in [1:STAGES];
  logic signed [DW-1:0] step_x_out [1:STAGES];
  logic signed [DW-1:0] step_y_out [1:STAGES];
  logic [1:0]           step_direction [1:STAGES];

  assign step_x_in[1] = held_re[grant_cell];
  assign step_y_in[1] = held_im[grant_cell];
  for (genvar stage = 2; stage <= STAGES; stage++) begin : chain
    assign step_x_in[stage] = stage_x[stage-1];
    assign step_y_in[stage] = stage_y[stage-1];
  end

  // Orthogonal CORDIC, stages 1 to 5 (shifts 0 to 8)
  for (genvar stage = 1; stage <= 5; stage++) begin : orth_step
    jd_cordic_step #(
      .WIDTH             (DW),
      .COUNT             ((stage == 5) ? 1 : 2),
      .VECTORING         (1'b1),
      .FIRST_CIRCULAR    (2 * stage - 2),
      .FIRST_HYPERBOLIC  (2 * stage - 2),
      .SECOND_CIRCULAR   (2 * stage - 1),
      .SECOND_HYPERBOLIC (2 * stage - 1)
    ) u_step (
      .mode_hyp      (1'b0),
      .enable        (1'b1),
      .direction_in  (2'b00),
      .x_in          (step_x_in[stage]),
      .y_in          (step_y_in[stage]),
      .direction_out (step_direction[stage]),
      .x_out         (step_x_out[stage]),
      .y_out         (step_y_out[stage])
    );
  end

  // Pivot of the request at stage 5
  // The pivot and the flip are read from the cell's request registers and live
  // pivot as they are needed, not carried along the stages. Neither changes
  // before the cell's result is back, because a cell asks once a row and rows
  // are 25 elements or longer.
  logic signed [DW-1:0] pivot;

  assign pivot = hyperbolic ? pivot_live[stage_cell[5]] : held_pivot[stage_cell[5]];

  // Gain of the orthogonal CORDIC and the identity test, stage 6
  assign step_x_out[6] = pivot;
  assign step_y_out[6] = gain_circular(stage_x[5]);
  assign step_direction[6] = 2'b00;

  // Second CORDIC, stages 7 to 11
  for (genvar stage = 7; stage <= STAGES; stage++) begin : second_step
    localparam int PAIR = stage - 7;
    localparam int FIRST_HYP = (PAIR == 0) ? 1 : (PAIR == 1) ? 3 : 2 * PAIR;
    localparam int SECOND_HYP = (PAIR == 0) ? 2 : (PAIR == 1) ? 4 : 2 * PAIR + 1;

    jd_cordic_step #(
      .WIDTH             (DW),
      .COUNT             (2),
      .VECTORING         (1'b1),
      .FIRST_CIRCULAR    (2 * PAIR),
      .FIRST_HYPERBOLIC  (FIRST_HYP),
      .SECOND_CIRCULAR   (2 * PAIR + 1),
      .SECOND_HYPERBOLIC (SECOND_HYP)
    ) u_step (
      .mode_hyp      (hyperbolic),
      .enable        (1'b1),
      .direction_in  (2'b00),
      .x_in          (step_x_in[stage]),
      .y_in          (step_y_in[stage]),
      .direction_out (step_direction[stage]),
      .x_out         (step_x_out[stage]),
      .y_out         (step_y_out[stage])
    );
  end

  // Stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= grant_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_cell[1] <= grant_cell;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_cell[stage] <= stage_cell[stage-1];
    end
    for (int stage = 1; stage <= STAGES; stage++) begin
      stage_x[stage] <= step_x_out[stage];
    end

    // The residues after the last step of each CORDIC are dropped.
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage != 5) begin
        stage_y[stage] <= step_y_out[stage];
      end
    end

    // A small or wrapped orthogonal magnitude, or a small Schur pivot, gives the identity.
    stage_identity <= (stage_x[5] <= PIVOT_LIMIT) || (hyperbolic && pivot <= PIVOT_LIMIT);
  end

  // Directions found so far
  for (genvar stage = 1; stage <= 6; stage++) begin : found
    logic [((stage < 5) ? 2 * stage : 9)-1:0] orth;

    if (stage == 1) begin : start
      always_ff @(posedge clk) begin
        orth <= step_direction[1];
      end
    end else if (stage < 5) begin : pair
      always_ff @(posedge clk) begin
        orth <= {step_direction[stage], found[stage-1].orth};
      end
    end else if (stage == 5) begin : single
      always_ff @(posedge clk) begin
        orth <= {step_direction[5][0], found[4].orth};
      end
    end else begin : carry
      always_ff @(posedge clk) begin
        orth <= found[5].orth;
      end
    end
  end

  for (genvar stage = 7; stage <= STAGES; stage++) begin : found_second
    logic [2*(stage-6)-1:0] second;

    if (stage == 7) begin : start
      always_ff @(posedge clk) begin
        second <= step_direction[7];
      end
    end else begin : pair
      always_ff @(posedge clk) begin
        second <= {step_direction[stage], found_second[stage-1].second};
      end
    end
  end

  // Result and pivot write-back
  logic signed [DW-1:0] result_pivot;

  assign result_pivot = gain(hyperbolic, stage_x[STAGES]);
  assign pivot_value = result_pivot;

  // Hand-over at fixed times
  // The flip, the orthogonal directions and the identity flag are complete
  // after stage 6 and reach the cell ORTH_HANDOVER cycles after its request,
  // the second directions and the pivot SECOND_HANDOVER cycles after it. Both
  // times allow for the longest wait. The staged identity flag also stops the
  // pivot write-back at stage 11, since the cell's next result comes a row later.
  logic [CELLS-1:0] counting;

  for (genvar index = 0; index < CELLS; index++) begin : deliver
    logic                 orth_found;
    logic                 arrival;
    logic [4:0]           timer;
    logic                 staged_flip;
    logic [8:0]           staged_orth;
    logic                 staged_identity;
    logic [9:0]           staged_second;
    logic signed [DW-1:0] staged_pivot;

    assign orth_found = stage_valid[6] && stage_cell[6] == CELL_BITS'(index);
    assign arrival = stage_valid[STAGES] && stage_cell[STAGES] == CELL_BITS'(index);
    assign pivot_write[index] = arrival && hyperbolic && !staged_identity;
    assign counting[index] = timer != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timer <= '0;
      end else if (request[index]) begin
        timer <= 5'(SECOND_HANDOVER);
      end else if (timer != '0) begin
        timer <= timer - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (orth_found) begin
        staged_flip <= held_flip[index];
        staged_orth <= found[6].orth;
        staged_identity <= stage_identity;
      end
      if (arrival) begin
        staged_second <= found_second[STAGES].second;
        staged_pivot <= result_pivot;
      end
    end

    always_ff @(posedge clk) begin
      if (timer == 5'(SECOND_HANDOVER - ORTH_HANDOVER + 1)) begin
        rotation_flip[index] <= staged_flip;
        rotation_orth[index*9 +: 9] <= staged_orth;
        rotation_identity[index] <= staged_identity;
      end
    end

    always_ff @(posedge clk) begin
      if (timer == 5'd1) begin
        rotation_second[index*10 +: 10] <= staged_second;
        rotation_pivot[index*DW +: DW] <= staged_pivot;
      end
    end
  end

  // Busy while a request is waiting, running or not yet handed over
  always_comb begin
    busy = (|pending) || (|counting);
    for (int stage = 1; stage <= STAGES; stage++) begin
      busy = busy || stage_valid[stage];
    end
  end

endmodule
