// Unit test of the rotation array against the model's passes
`timescale 1ns / 1ps

module jd_array_tb;

  import jd_pkg::*;

  localparam realtime PERIOD = 12.8ns;
  localparam int STREAM_LATENCY = ROT_CELLS * 24;
  localparam int UNLOAD_LATENCY = 2;
  localparam int MAX_COMMANDS = 32768;
  localparam int MAX_ELEMENTS = 16384;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_CAPTURES = 4096;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_CLEAR = 4'd1;
  localparam logic [3:0] OP_MODE = 4'd2;
  localparam logic [3:0] OP_LOAD = 4'd3;
  localparam logic [3:0] OP_STREAM = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_UNLOAD = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] OP_DISCARD = 4'd8;
  localparam logic [3:0] OP_REPLAY = 4'd9;
  localparam logic [3:0] OP_ROTATION = 4'd10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Array ports
  logic                 mode_hyp = 1'b0;
  logic                 load_valid = 1'b0;
  logic [1:0]           load_cell = '0;
  logic [5:0]           load_pos = '0;
  logic signed [DW-1:0] load_re = '0;
  logic signed [DW-1:0] load_im = '0;
  logic [4:0]           load_pivot_pos = '0;
  logic                 load_row_valid = 1'b0;
  logic                 cell_clear = 1'b0;
  logic                 s_valid = 1'b0;
  logic                 s_first = 1'b0;
  logic                 s_last = 1'b0;
  logic [5:0]           s_pos = '0;
  logic [31:0]          s_data = '0;
  logic                 o_valid;
  logic                 o_first;
  logic                 o_last;
  logic [5:0]           o_pos;
  logic [31:0]          o_data;
  logic                 unload_req = 1'b0;
  logic [1:0]           unload_cell = '0;
  logic [5:0]           unload_pos = '0;
  logic [31:0]          unload_data;
  logic                 replay = 1'b0;
  logic                 replay_valid = 1'b0;
  logic [1:0]           replay_cell = '0;
  logic [20:0]          replay_rotation = '0;
  logic                 capture_valid;
  logic [1:0]           capture_cell;
  logic [20:0]          capture_rotation;
  logic                 busy;

  jd_array u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode_hyp       (mode_hyp),
    .load_valid     (load_valid),
    .load_cell      (load_cell),
    .load_pos       (load_pos),
    .load_re        (load_re),
    .load_im        (load_im),
    .load_pivot_pos (load_pivot_pos),
    .load_row_valid (load_row_valid),
    .cell_clear     (cell_clear),
    .s_valid        (s_valid),
    .s_first        (s_first),
    .s_last         (s_last),
    .s_pos          (s_pos),
    .s_data         (s_data),
    .o_valid        (o_valid),
    .o_first        (o_first),
    .o_last         (o_last),
    .o_pos          (o_pos),
    .o_data         (o_data),
    .unload_req     (unload_req),
    .unload_cell    (unload_cell),
    .unload_pos     (unload_pos),
    .unload_data    (unload_data),
    .unload2_req    (1'b0),
    .unload2_cell   (2'd0),
    .unload2_pos    (6'd0),
    .unload2_data   (),
    .load2_valid    (1'b0),
    .load2_cell     (2'd0),
    .load2_pos      (6'd0),
    .load2_re       ('0),
    .load2_im       ('0),
    .replay           (replay),
    .replay_valid     (replay_valid),
    .replay_cell      (replay_cell),
    .replay_rotation  (replay_rotation),
    .capture_valid    (capture_valid),
    .capture_cell     (capture_cell),
    .capture_rotation (capture_rotation),
    .busy           (busy)
  );

  // Vectors
  logic [95:0] commands [MAX_COMMANDS];
  logic [63:0] expected [MAX_ELEMENTS];
  logic [63:0] expected_captures [MAX_CAPTURES];
  int          sent_cycle [MAX_ELEMENTS];
  string       case_dir;

  int cycle = 0;
  int sent = 0;
  int received = 0;
  int expected_count = 0;
  int errors = 0;
  int unloads = 0;
  int replayed = 0;
  int capture_delay = 0;
  int collisions = 0;
  int max_pending = 0;
  bit discard = 1'b0;

  // Rotation words captured in live passes, by cell in arrival order
  logic [20:0] captured [4][MAX_CAPTURES];
  int          captured_count [4] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n && capture_valid && !discard) begin
      if (captured_count[capture_cell] < MAX_CAPTURES) begin
        captured[capture_cell][captured_count[capture_cell]] = capture_rotation;
      end
      captured_count[capture_cell]++;
    end
  end

  // Capture delay from the row's first element at the cell's input
`ifndef NETLIST
  int row_start_cycle [4];

  always @(posedge clk) begin
    for (int index = 0; index < ROT_CELLS; index++) begin
      if (u_dut.link_valid[index] && u_dut.link_first[index]) begin
        row_start_cycle[index] = cycle;
      end
    end
    if (rst_n && capture_valid && cycle - row_start_cycle[capture_cell] > capture_delay) begin
      capture_delay = cycle - row_start_cycle[capture_cell];
    end
  end
`endif

  // Read-backs in flight: due cycle, cell, position and word
  int          unload_due [$];
  logic [39:0] unload_want [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output stream checks
  always @(posedge clk) begin
    if (rst_n && o_valid && !discard) begin
      if (received >= expected_count) begin
        errors++;
        $display("ERROR cycle %0d: unexpected output pos %0d data %08h", cycle, o_pos, o_data);
      end else begin
        logic [63:0] want;
        int source;
        want = expected[received + 1];
        source = int'(want[63:48]);
        if (o_first !== want[47] || o_last !== want[46] || o_pos !== want[45:40] || o_data !== want[31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR output %0d: got first %b last %b pos %0d data %08h, want first %b last %b pos %0d data %08h",
                     received, o_first, o_last, o_pos, o_data, want[47], want[46], want[45:40], want[31:0]);
          end
        end
        if (cycle != sent_cycle[source] + STREAM_LATENCY) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR output %0d: element %0d came out after %0d cycles, want %0d",
                     received, source, cycle - sent_cycle[source], STREAM_LATENCY);
          end
        end
      end
      received++;
    end
  end

  // Read-back checks
  always @(posedge clk) begin
    if (unload_due.size() > 0 && unload_due[0] == cycle) begin
      logic [39:0] want;
      want = unload_want.pop_front();
      void'(unload_due.pop_front());
      if (unload_data !== want[31:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR unload cell %0d pos %0d: got %08h want %08h",
                   want[39:38], want[37:32], unload_data, want[31:0]);
        end
      end
      unloads++;
    end
  end

  // Arbitration watch: simultaneous requests and the deepest queue
  // A synthesized netlist has no such names, so its runs leave the watch out.
`ifndef NETLIST
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(u_dut.request) > 1) begin
        collisions++;
      end
      if ($countones(u_dut.u_vec.pending) > max_pending) begin
        max_pending = $countones(u_dut.u_vec.pending);
      end
    end
  end
`endif

  // Command player
  task automatic idle();
    s_valid = 1'b0;
    replay_valid = 1'b0;
    load_valid = 1'b0;
    cell_clear = 1'b0;
    unload_req = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #1ns;
    idle();
  endtask

  // A stream or rotation command may hand over a captured rotation, named
  // by its cell and its place in that cell's captures.
  task automatic hand_over(input logic [95:0] word);
    int which;
    int number;
    if (word[71]) begin
      which = int'(word[70:69]);
      number = int'(word[68:54]);
      replay_valid = 1'b1;
      replay_cell = word[70:69];
      replay_rotation = captured[which][number];
      replayed++;
      if (number >= captured_count[which]) begin
        errors++;
        $display("ERROR: rotation %0d of cell %0d replayed before it was captured", number, which);
      end
    end
  endtask

  initial begin
    logic [95:0] word;
    logic [3:0]  op;
    int          index;
    int          wait_cycles;

    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "build/unit/array/cases";
    end
    $readmemh({case_dir, "/array_commands.hex"}, commands);
    $readmemh({case_dir, "/array_expected.hex"}, expected);
    $readmemh({case_dir, "/array_captures.hex"}, expected_captures);
    expected_count = int'(expected[0]);
    if (expected_count == 0 || expected_count >= MAX_ELEMENTS) begin
      $display("BENCH FAIL: no vectors in %s", case_dir);
      $finish;
    end

    repeat (4) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    step();

    index = 0;
    forever begin
      word = commands[index];
      op = word[95:92];
      index++;
      if (op === OP_END || $isunknown(op)) begin
        break;
      end
      case (op)
        OP_CLEAR: begin
          cell_clear = 1'b1;
          step();
        end
        OP_MODE: begin
          mode_hyp = word[80];
          step();
        end
        OP_LOAD: begin
          load_valid = 1'b1;
          load_cell = word[91:90];
          load_pos = word[89:84];
          load_re = word[53:36];
          load_im = word[71:54];
          load_row_valid = word[80];
          load_pivot_pos = word[76:72];
          step();
        end
        OP_STREAM: begin
          repeat (int'(word[79:72])) step();
          s_valid = 1'b1;
          s_first = word[81];
          s_last = word[80];
          s_pos = word[89:84];
          s_data = word[31:0];
          hand_over(word);
          if (!discard) begin
            sent_cycle[sent] = cycle;
            sent++;
          end
          step();
        end
        OP_REPLAY: begin
          replay = word[80];
          step();
        end
        OP_ROTATION: begin
          repeat (int'(word[79:72])) step();
          hand_over(word);
          step();
        end
        OP_DRAIN: begin
          wait_cycles = 0;
          while ((busy || received < sent_expected(sent)) && wait_cycles < 1000) begin
            step();
            wait_cycles++;
          end
          if (busy) begin
            errors++;
            $display("ERROR: array still busy after the pass");
          end
        end
        OP_UNLOAD: begin
          unload_req = 1'b1;
          unload_cell = word[91:90];
          unload_pos = word[89:84];
          unload_due.push_back(cycle + UNLOAD_LATENCY);
          unload_want.push_back({word[91:84], word[31:0]});
          step();
        end
        OP_DISCARD: begin
          discard = 1'b1;
        end
        OP_RESET: begin
          rst_n = 1'b0;
          #1ns;
          if (o_valid !== 1'b0 || busy !== 1'b0) begin
            errors++;
            $display("ERROR: reset left o_valid %b busy %b", o_valid, busy);
          end
          repeat (3) step();
          rst_n = 1'b1;
          discard = 1'b0;
          step();
        end
        default: begin
          errors++;
          $display("ERROR: unknown command %0d at %0d", op, index - 1);
        end
      endcase
    end

    repeat (STREAM_LATENCY + 10) step();
    if (unload_due.size() != 0) begin
      errors++;
      $display("ERROR: %0d read-backs never checked", unload_due.size());
    end
    if (received != expected_count) begin
      errors++;
      $display("ERROR: %0d outputs, want %0d", received, expected_count);
    end
    check_captures();
    $display("array: %0d elements in, %0d out, %0d unloads, %0d request collisions, %0d requests queued at most",
             sent, received, unloads, collisions, max_pending);
    $display("array: %0d rotations captured, %0d replayed, capture at most %0d cycles after the row start",
             captured_count[0] + captured_count[1] + captured_count[2] + captured_count[3], replayed, capture_delay);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Every captured word against the model's, and no word more or less
  task automatic check_captures();
    int total;
    int want_count [4];
    total = int'(expected_captures[0]);
    want_count = '{default: 0};
    for (int entry = 1; entry <= total; entry++) begin
      logic [63:0] want;
      int which;
      int number;
      want = expected_captures[entry];
      which = int'(want[41:40]);
      number = int'(want[63:48]);
      want_count[which]++;
      if (number < captured_count[which] && captured[which][number] !== want[20:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR capture %0d of cell %0d: got %06h want %06h", number, which, captured[which][number], want[20:0]);
        end
      end
    end
    for (int which = 0; which < 4; which++) begin
      if (captured_count[which] != want_count[which]) begin
        errors++;
        $display("ERROR: cell %0d gave %0d captures, want %0d", which, captured_count[which], want_count[which]);
      end
    end
  endtask

  // Outputs expected from the elements sent so far
  function automatic int sent_expected(input int count);
    int total;
    total = 0;
    for (int entry = 1; entry <= expected_count; entry++) begin
      if (int'(expected[entry][63:48]) < count) begin
        total++;
      end
    end
    return total;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
