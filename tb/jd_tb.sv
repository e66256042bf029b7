// Top-level testbench of the joint detector
`timescale 1ns / 1ps

module jd_tb;

  // sizes and limits
  localparam int CHIPS = 367;
  localparam int BEATS = 496;
  localparam int MAX_SLOTS = 8;
  localparam int MAX_RUN_SLOTS = 16;
  localparam int SLOT_SYMBOLS = 704;
  localparam int SLOT_CYCLE_LIMIT = 48000;
  localparam int RESPONSE_DEADLINE = 8000;
  localparam int REAL_TIME_SPACING = 12;
  localparam int FAST_SPACING = 6;
  localparam int RANDOM_SPACING = 0;
  localparam int DOOMED_CHIPS = 200;
  localparam int FIELD_EDGES = 5952;
  localparam int SLOT_EDGES = 10368;
  localparam int SLOT_CORE_CYCLES = 52734;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_DEPTH = 8'h08;
  localparam logic [7:0] REG_CODE_MASK = 8'h0C;
  localparam logic [7:0] REG_SCALE = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_IRQ_EN = 8'h18;
  localparam logic [7:0] REG_ZERO_PIVOT = 8'h1C;
  localparam logic [7:0] REG_DROP_COUNT = 8'h20;
  localparam logic [7:0] REG_SLOT_COUNT = 8'h24;
  localparam logic [7:0] REG_BUSY = 8'h28;

  localparam logic [31:0] BLOCK_ID = 32'h4A44_0100;
  localparam logic [31:0] STATUS_DONE = 32'h01;
  localparam logic [31:0] STATUS_OVERRUN = 32'h02;
  localparam logic [31:0] STATUS_FRAMING = 32'h04;
  localparam logic [31:0] STATUS_RESP_ERR = 32'h08;
  localparam logic [31:0] STATUS_PIVOT = 32'h10;

  // reset values of DEPTH, CODE_MASK and SCALE as one case config word
  localparam logic [31:0] RESET_CONFIG = {16'hFFFF, 8'h33, 6'b0, 2'd3};

  // clocks
  real core_period_ns = 12.8;
  real rx_period_ns = 65.104;
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic rx_clk = 1'b0;

  // clk_ctl is toggled in the same time step as the rising clk_core edge, because
  // the block times paths between the two clocks as synchronous.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctl = ~clk_ctl;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #7.31;
    forever begin
      rx_clk = 1'b1;
      #(rx_period_ns / 2.0);
      rx_clk = 1'b0;
      #(rx_period_ns / 2.0);
    end
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  logic rx_valid = 1'b0;
  logic rx_first = 1'b0;
  logic rx_field = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;

  logic resp_tvalid = 1'b0;
  logic resp_tready;
  logic [31:0] resp_tdata = '0;
  logic resp_tlast = 1'b0;

  logic sym_tvalid;
  logic sym_tready = 1'b0;
  logic [31:0] sym_tdata;
  logic sym_tlast;
  logic [9:0] sym_tuser;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [7:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic irq;

  jd dut (
    .clk_core     (clk_core),
    .clk_ctl      (clk_ctl),
    .rx_clk       (rx_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .rx_rst_n     (rx_rst_n),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .rx_field     (rx_field),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .resp_tvalid  (resp_tvalid),
    .resp_tready  (resp_tready),
    .resp_tdata   (resp_tdata),
    .resp_tlast   (resp_tlast),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (sym_tready),
    .sym_tdata    (sym_tdata),
    .sym_tlast    (sym_tlast),
    .sym_tuser    (sym_tuser),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (8'b0),
    .scan_out     ()
  );

  // run control
  string test_name = "workload";
  int errors = 0;
  bit test_done = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 100000;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic void finish_run();
    $display("test %s ends at cycle %0d", test_name, cycle);
    if (errors == 0 && test_done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      finish_run();
    end
  endfunction

  // case data
  int case_slots = 0;
  logic [31:0] count_words [0:0];
  logic [31:0] config_words [0:MAX_SLOTS-1];
  logic [31:0] chip_words [0:MAX_SLOTS*2*CHIPS-1];
  logic [32:0] response_words [0:MAX_SLOTS*BEATS-1];
  logic [63:0] expect_words [0:MAX_SLOTS*SLOT_SYMBOLS];
  logic [31:0] pivot_words [0:MAX_SLOTS-1];
  int expect_offset [MAX_SLOTS] = '{default: 0};
  int expect_count [MAX_SLOTS] = '{default: 0};

  function automatic int popcount16(logic [15:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      total += int'(value[bit_index]);
    end
    return total;
  endfunction

  // Every word is preset to all ones, which no line of these files can hold, so a
  // missing or short file is caught here and not read as zeros.
  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int total = 0;

    count_words[0] = '1;
    foreach (config_words[index]) config_words[index] = '1;
    foreach (chip_words[index]) chip_words[index] = '1;
    foreach (response_words[index]) response_words[index] = '1;
    foreach (expect_words[index]) expect_words[index] = '1;
    foreach (pivot_words[index]) pivot_words[index] = '1;

    $readmemh({folder, "n.hex"}, count_words);
    $readmemh({folder, "cfg.hex"}, config_words);
    $readmemh({folder, "chips.hex"}, chip_words);
    $readmemh({folder, "resp.hex"}, response_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "pivot.hex"}, pivot_words);

    if (count_words[0] == '1 || count_words[0] == 0 || count_words[0] > MAX_SLOTS) begin
      fail($sformatf("case %s: n.hex missing or out of range", name));
      finish_run();
    end
    case_slots = int'(count_words[0]);

    for (int slot = 0; slot < case_slots; slot++) begin
      if (config_words[slot] == '1 || config_words[slot][7:2] != 0) begin
        fail($sformatf("case %s: cfg.hex has no valid line for slot %0d", name, slot));
      end
      if (pivot_words[slot] == '1) begin
        fail($sformatf("case %s: pivot.hex has no line for slot %0d", name, slot));
      end
      expect_offset[slot] = total;
      expect_count[slot] = 2 * 22 * popcount16(config_words[slot][31:16]);
      total += expect_count[slot];
    end
    if (chip_words[case_slots * 2 * CHIPS - 1] == '1) begin
      fail($sformatf("case %s: chips.hex is missing or short", name));
    end
    if (response_words[case_slots * BEATS - 1] == '1) begin
      fail($sformatf("case %s: resp.hex is missing or short", name));
    end
    if ((total > 0 && expect_words[total - 1] == '1) || expect_words[total] != '1) begin
      fail($sformatf("case %s: expect.hex does not hold exactly %0d symbols", name, total));
    end
    if (errors != 0) begin
      finish_run();
    end
    $display("case %s: %0d slots, %0d symbols", name, case_slots, total);
  endtask

  function automatic logic [15:0] case_mask(int case_slot);
    return config_words[case_slot][31:16];
  endfunction

  // expected symbols
  typedef struct packed {
    logic [7:0] slot;
    logic [15:0] index;
    logic [63:0] word;
  } expected_t;

  expected_t expected_queue [$];
  int case_slot_of [MAX_RUN_SLOTS] = '{default: 0};
  int symbols_left [MAX_RUN_SLOTS] = '{default: 0};
  longint unsigned field1_cycle [MAX_RUN_SLOTS] = '{default: 0};
  longint unsigned last_chip_cycle [MAX_RUN_SLOTS] = '{default: 0};
  longint unsigned done_cycle [MAX_RUN_SLOTS] = '{default: 0};
  int rx_progress [MAX_RUN_SLOTS] = '{default: 0};
  int finished_slots [$];
  int slots_finished = 0;
  int symbols_seen = 0;
  logic [31:0] status_expected = '0;

  task automatic expect_slot(int run_slot, int case_slot);
    case_slot_of[run_slot] = case_slot;
    symbols_left[run_slot] = expect_count[case_slot];
    for (int index = 0; index < expect_count[case_slot]; index++) begin
      expected_queue.push_back({8'(run_slot), 16'(index), expect_words[expect_offset[case_slot] + index]});
    end
    status_expected |= STATUS_DONE;
    if ((pivot_words[case_slot][15:0] & case_mask(case_slot)) != 0) begin
      status_expected |= STATUS_PIVOT;
    end
  endtask

  // watchdog
  always @(posedge clk_core) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      if (expected_queue.size() != 0) begin
        fail($sformatf("%0d symbols still due, the first of slot %0d index %0d",
                       expected_queue.size(), expected_queue[0].slot, expected_queue[0].index));
      end
      finish_run();
    end
  end

  // reset history of each domain
  // Bit 1 low means the domain's logic is in reset at this edge, because the
  // reset synchronizers delay both edges of a reset by two clock edges. With bit
  // 2 low as well, its outputs come from flops that were cleared at the edge
  // before.
  logic [2:0] core_pins = '1;
  logic [2:0] ctl_pins = '1;

  always @(posedge clk_core) begin
    core_pins <= {core_pins[1:0], core_rst_n};
  end

  always @(posedge clk_ctl) begin
    ctl_pins <= {ctl_pins[1:0], ctl_rst_n};
  end

  // symbol sink
  int ready_percent = 100;

  always @(negedge clk_core) begin
    sym_tready <= ($urandom_range(99) < ready_percent);
  end

  // Symbols count only once the first core reset has cleared the block, since
  // a gate-level run starts from random flops.
  bit core_cleared = 1'b0;

  always @(posedge clk_core) begin
    logic [63:0] received;
    expected_t item;

    if (core_pins[2:1] == 2'b00) begin
      core_cleared <= 1'b1;
    end
    if (core_cleared && sym_tvalid && sym_tready) begin
      received = {15'b0, sym_tlast, 6'b0, sym_tuser, sym_tdata};
      symbols_seen++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("extra symbol: tlast %b tuser %h tdata %h", sym_tlast, sym_tuser, sym_tdata));
      end else begin
        item = expected_queue.pop_front();
        if (received !== item.word) begin
          fail($sformatf("slot %0d symbol %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                         item.slot, item.index, sym_tlast, sym_tuser, sym_tdata,
                         item.word[48], item.word[41:32], item.word[31:0]));
        end
        symbols_left[item.slot]--;
        if (symbols_left[item.slot] == 0) begin
          $display("cycle %0d: slot %0d complete, %0d cycles after its last chip",
                   cycle, item.slot, cycle - last_chip_cycle[item.slot]);
          done_cycle[item.slot] = cycle;
          finished_slots.push_back(case_slot_of[item.slot]);
          slots_finished++;
        end
      end
    end
  end

  // stream rules
  logic symbol_stalled = 1'b0;
  logic [42:0] symbol_held = '0;

  always @(posedge clk_core) begin
    if (!core_pins[1] && resp_tvalid && resp_tready) begin
      fail("response beat taken while the core is in reset");
    end
    if (core_pins[2:1] == 2'b00 && resp_tready) begin
      fail("resp_tready high during core reset");
    end
    if (core_pins[2:1] == 2'b00 && sym_tvalid) begin
      fail("sym_tvalid high during core reset");
    end
    if (core_rst_n && core_pins == 3'b111) begin
      if ($isunknown({resp_tready, sym_tvalid}) || (sym_tvalid && $isunknown({sym_tlast, sym_tuser, sym_tdata}))) begin
        fail("unknown value on a stream output after core reset");
      end
    end
    if (symbol_stalled && core_pins[1]) begin
      if (!sym_tvalid) begin
        fail("sym_tvalid fell before sym_tready");
      end else if ({sym_tlast, sym_tuser, sym_tdata} !== symbol_held) begin
        fail("symbol changed while sym_tready was low");
      end
    end
    symbol_stalled <= sym_tvalid && !sym_tready && core_rst_n && (&core_pins);
    symbol_held <= {sym_tlast, sym_tuser, sym_tdata};
  end

  // register port rules
  logic write_response_waiting = 1'b0;
  logic read_response_waiting = 1'b0;
  logic [33:0] read_held = '0;

  always @(posedge clk_ctl) begin
    if (!ctl_pins[1] && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready))) begin
      fail("register access taken while the registers are in reset");
    end
    if (ctl_pins[2:1] == 2'b00 && (axil_awready || axil_wready || axil_arready)) begin
      fail("AXI4-Lite ready high during ctl reset");
    end
    if (ctl_pins[2:1] == 2'b00 && irq) begin
      fail("irq high during ctl reset");
    end
    if (ctl_rst_n && ctl_pins == 3'b111) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq})) begin
        fail("unknown value on a register port output after ctl reset");
      end
    end
    if (write_response_waiting && ctl_pins[1] && !axil_bvalid) begin
      fail("axil_bvalid fell before axil_bready");
    end
    if (read_response_waiting && ctl_pins[1] && (!axil_rvalid || {axil_rresp, axil_rdata} !== read_held)) begin
      fail("read data changed or axil_rvalid fell before axil_rready");
    end
    write_response_waiting <= axil_bvalid && !axil_bready && ctl_rst_n && (&ctl_pins);
    read_response_waiting <= axil_rvalid && !axil_rready && ctl_rst_n && (&ctl_pins);
    read_held <= {axil_rresp, axil_rdata};
  end

  // register master
  // Only one thread drives the register port at a time. Taking the lock needs no
  // wait between the test and the set, so two threads never both get it.
  bit register_port_busy = 1'b0;
  logic [31:0] irq_enable = '0;
  longint unsigned last_write_cycle = 0;

  task automatic lock_register_port();
    while (register_port_busy) @(negedge clk_ctl);
    register_port_busy = 1'b1;
  endtask

  task automatic write_address(logic [7:0] address, int delay);
    repeat (delay) @(negedge clk_ctl);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    do @(posedge clk_ctl); while (!axil_awready);
    @(negedge clk_ctl);
    axil_awvalid = 1'b0;
    axil_awaddr = 8'($urandom);
  endtask

  task automatic write_data(logic [31:0] data, logic [3:0] strobe, int delay);
    repeat (delay) @(negedge clk_ctl);
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    do @(posedge clk_ctl); while (!axil_wready);
    @(negedge clk_ctl);
    axil_wvalid = 1'b0;
    axil_wdata = $urandom;
  endtask

  // The master holds bready and rready low for a random cycle or two, so that
  // the slave must keep its response.
  task automatic write_response();
    repeat ($urandom_range(2)) @(negedge clk_ctl);
    axil_bready = 1'b1;
    do @(posedge clk_ctl); while (!axil_bvalid);
    if (axil_bresp != 2'b00) begin
      fail($sformatf("write response %0d, expected OKAY", axil_bresp));
    end
    last_write_cycle = cycle;
    @(negedge clk_ctl);
    axil_bready = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int address_delay = 0, int data_delay = 0);
    lock_register_port();
    @(negedge clk_ctl);
    fork
      write_address(address, address_delay);
      write_data(data, strobe, data_delay);
    join
    write_response();
    if (address == REG_IRQ_EN) begin
      irq_enable = data & 32'h1F;
    end
    register_port_busy = 1'b0;
  endtask

  task automatic read_address(logic [7:0] address);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge clk_ctl); while (!axil_arready);
    @(negedge clk_ctl);
    axil_arvalid = 1'b0;
    axil_araddr = 8'($urandom);
  endtask

  task automatic read_data(output logic [31:0] data);
    repeat ($urandom_range(2)) @(negedge clk_ctl);
    axil_rready = 1'b1;
    do @(posedge clk_ctl); while (!axil_rvalid);
    data = axil_rdata;
    if (axil_rresp != 2'b00) begin
      fail($sformatf("read response %0d, expected OKAY", axil_rresp));
    end
    @(negedge clk_ctl);
    axil_rready = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    lock_register_port();
    @(negedge clk_ctl);
    read_address(address);
    read_data(data);
    register_port_busy = 1'b0;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // The irq level is compared a few cycles after STATUS is read, so that the
  // flag and the pin have both settled.
  task automatic check_status(logic [31:0] expected);
    check_register(REG_STATUS, expected, "STATUS");
    repeat (2) @(negedge clk_ctl);
    if (irq !== |(expected & irq_enable)) begin
      fail($sformatf("irq is %b with STATUS %h and IRQ_EN %h", irq, expected, irq_enable));
    end
  endtask

  task automatic write_config(int case_slot);
    logic [31:0] word = config_words[case_slot];
    reg_write(REG_DEPTH, {30'b0, word[1:0]});
    reg_write(REG_CODE_MASK, {16'b0, word[31:16]});
    reg_write(REG_SCALE, {24'b0, word[15:8]});
  endtask

  // The first chip of a slot goes out at least this many core cycles after the
  // last register write, since the slot copies the registers when that chip
  // reaches the core.
  task automatic settle_after_write();
    while (cycle < last_write_cycle + 8) @(negedge clk_core);
  endtask

  // chip source
  // RANDOM_SPACING draws each gap from 6 to 9 rx_clk cycles. A chip with a
  // nonzero start_edge is sampled on that rising rx_clk edge, counted from the
  // start of the run.
  longint unsigned rx_edges = 0;

  always @(posedge rx_clk) begin
    rx_edges <= rx_edges + 1;
  end

  task automatic send_chip(logic first, logic field, logic [23:0] sample, int spacing,
                           longint unsigned start_edge = 0);
    int gap = (spacing == RANDOM_SPACING) ? int'($urandom_range(9, FAST_SPACING)) : spacing;

    do @(negedge rx_clk); while (rx_edges + 1 < start_edge);
    if (start_edge != 0 && rx_edges + 1 != start_edge) begin
      fail($sformatf("chip due on rx_clk edge %0d goes out on edge %0d", start_edge, rx_edges + 1));
    end
    rx_valid = 1'b1;
    rx_first = first;
    rx_field = field;
    rx_i = sample[11:0];
    rx_q = sample[23:12];
    @(posedge rx_clk);
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_field = 1'b0;
    {rx_q, rx_i} = 24'($urandom);
    repeat (gap - 2) @(negedge rx_clk);
  endtask

  task automatic send_chips(int run_slot, int case_slot, int field, int first_chip, int count, int spacing,
                            longint unsigned start_edge = 0);
    for (int chip = first_chip; chip < first_chip + count; chip++) begin
      send_chip(chip == 0, field[0], chip_words[(case_slot * 2 + field) * CHIPS + chip][23:0], spacing,
                (chip == first_chip) ? start_edge : 0);
      if (field == 1 && chip == 0) begin
        field1_cycle[run_slot] = cycle;
      end
      if (field == 1 && chip == CHIPS - 1) begin
        last_chip_cycle[run_slot] = cycle;
      end
      rx_progress[run_slot] = field * CHIPS + chip + 1;
    end
  endtask

  task automatic send_slot(int run_slot, int case_slot, int spacing);
    $display("cycle %0d: slot %0d starts (case slot %0d)", cycle, run_slot, case_slot);
    send_chips(run_slot, case_slot, 0, 0, CHIPS, spacing);
    send_chips(run_slot, case_slot, 1, 0, CHIPS, spacing);
  endtask

  // frame timing
  // A slot starts on the next slot boundary that is still ahead, so a run that
  // waits for a slot to finish skips the boundaries it has missed.
  longint unsigned next_slot_edge = 0;

  task automatic send_framed_slot(int run_slot, int case_slot, int spacing);
    longint unsigned start;

    if (next_slot_edge == 0) begin
      next_slot_edge = rx_edges + 2;
    end
    while (next_slot_edge < rx_edges + 2) begin
      next_slot_edge += SLOT_EDGES;
    end
    start = next_slot_edge;
    next_slot_edge += SLOT_EDGES;

    $display("cycle %0d: slot %0d starts on rx_clk edge %0d (case slot %0d)", cycle, run_slot, start, case_slot);
    send_chips(run_slot, case_slot, 0, 0, CHIPS, spacing, start);
    send_chips(run_slot, case_slot, 1, 0, CHIPS, spacing, start + FIELD_EDGES);
  endtask

  // response source
  // A core reset in mid-response sets response_abort, which ends the response
  // where it stands with valid still high, so that the next response starts in
  // the first cycle after the reset.
  bit response_abort = 1'b0;
  int responses_sent = 0;
  int response_beats = 0;
  longint unsigned response_last_cycle = 0;

  task automatic send_response(int case_slot, int beats = BEATS, int last_beat = BEATS - 1,
                               longint unsigned start_cycle = 0, int gap_percent = 0,
                               bit immediate = 1'b0);
    response_beats = 0;
    while (cycle < start_cycle) @(negedge clk_core);
    if (!immediate) begin
      @(negedge clk_core);
    end
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(99) < gap_percent) begin
        resp_tvalid = 1'b0;
        resp_tdata = $urandom;
        @(negedge clk_core);
      end
      resp_tvalid = 1'b1;
      resp_tdata = response_words[case_slot * BEATS + (beat % BEATS)][31:0];
      resp_tlast = (beat == last_beat);
      do @(posedge clk_core); while (!resp_tready && !response_abort);
      if (response_abort) begin
        return;
      end
      response_beats = beat + 1;
      @(negedge clk_core);
    end
    resp_tvalid = 1'b0;
    resp_tlast = 1'b0;
    resp_tdata = $urandom;
    response_last_cycle = cycle;
    responses_sent++;
    $display("cycle %0d: response %0d taken (case slot %0d, %0d beats)", cycle, responses_sent, case_slot, beats);
  endtask

  // waits
  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_for_slots(int count);
    while (slots_finished < count) @(negedge clk_core);
  endtask

  task automatic wait_for_slot_count(logic [31:0] count);
    logic [31:0] value = '0;
    while (value[15:0] != count[15:0]) begin
      wait_core_cycles(200);
      reg_read(REG_SLOT_COUNT, value);
    end
  endtask

  // ZERO_PIVOT holds the codes of the last completed slot, so it is read soon
  // after each slot's last symbol. In runs that drop no slot, DROP_COUNT is
  // read there too, so that a drop is named as soon as a slot after it ends.
  int pivots_checked = 0;
  bit no_drops = 1'b0;

  task automatic pivot_monitor();
    int case_slot;
    forever begin
      while (pivots_checked >= slots_finished) @(negedge clk_ctl);
      case_slot = finished_slots[pivots_checked];
      pivots_checked++;
      repeat (24) @(negedge clk_ctl);
      check_register(REG_ZERO_PIVOT, {16'b0, pivot_words[case_slot][15:0]},
                     $sformatf("ZERO_PIVOT after case slot %0d", case_slot));
      if (no_drops) begin
        check_register(REG_DROP_COUNT, 32'h0, $sformatf("DROP_COUNT after case slot %0d", case_slot));
      end
    end
  endtask

  task automatic final_checks(int slot_count, int drop_count);
    wait_core_cycles(400);
    while (pivots_checked < slots_finished) @(negedge clk_core);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d symbols never came out, the first of slot %0d index %0d",
                     expected_queue.size(), expected_queue[0].slot, expected_queue[0].index));
    end
    check_register(REG_SLOT_COUNT, 32'(slot_count), "SLOT_COUNT");
    check_register(REG_DROP_COUNT, 32'(drop_count), "DROP_COUNT");
    check_register(REG_BUSY, 32'h0, "BUSY");
    check_status(status_expected);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (8) @(negedge clk_ctl);
    if (resp_tready !== 1'b1) begin
      fail("resp_tready low after reset with the response macro empty");
    end
  endtask

  // Test mode for the first part of a reset
  // With scan_mode high the synchronizers pass the pin straight through, so the
  // reset checks must hold at once. scan_mode falls while the pin is still low and
  // the synchronizer already holds the reset, so the release takes its two edges.
  task automatic test_mode_reset(int rx_edges);
    scan_mode = 1'b1;
    fork
      begin
        repeat (rx_edges) @(negedge rx_clk);
        scan_mode = 1'b0;
      end
    join_none
  endtask

  // workload: slots back to back at the frame timing, response at its deadline
  task automatic test_workload();
    longint unsigned worst;

    load_case("workload");
    watchdog_cycles = case_slots * SLOT_CORE_CYCLES + 100000;
    no_drops = 1'b1;
    write_config(0);
    settle_after_write();
    fork
      begin
        for (int slot = 1; slot < case_slots; slot++) begin
          while (rx_progress[slot - 1] < 20) @(negedge clk_ctl);
          write_config(slot);
          if (slot == 1) begin
            while (rx_progress[0] < CHIPS + 20) @(negedge clk_ctl);
            check_register(REG_BUSY, 32'h1, "BUSY in mid-slot");
          end
        end
      end
      begin
        for (int slot = 0; slot < case_slots; slot++) begin
          expect_slot(slot, slot);
          send_framed_slot(slot, slot, REAL_TIME_SPACING);
        end
      end
      begin
        for (int slot = 0; slot < case_slots; slot++) begin
          while (rx_progress[slot] <= CHIPS) @(negedge clk_core);
          send_response(slot, BEATS, BEATS - 1, field1_cycle[slot] + RESPONSE_DEADLINE - BEATS - 4);
          $display("slot %0d: last response beat %0d cycles after field 1's first chip",
                   slot, response_last_cycle - field1_cycle[slot]);
        end
      end
      pivot_monitor();
    join_any
    wait_for_slots(case_slots);
    worst = worst_latency(case_slots);
    $display("FIGURE slot_cycles %0d", worst);
    final_checks(case_slots, 0);
  endtask

  // The latency bound holds for slots at the frame timing with sym_tready
  // high. Every slot of the run must have sent symbols.
  function automatic longint unsigned worst_latency(int count);
    longint unsigned latency;
    longint unsigned worst = 0;
    for (int slot = 0; slot < count; slot++) begin
      latency = done_cycle[slot] - last_chip_cycle[slot];
      $display("slot %0d: %0d cycles from the last chip to the last symbol", slot, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    if (worst > SLOT_CYCLE_LIMIT) begin
      fail($sformatf("slot latency %0d cycles is over %0d", worst, SLOT_CYCLE_LIMIT));
    end
    return worst;
  endfunction

  // Slots back to back at the frame timing, each response sent as soon as the
  // response port takes it. The next slot's registers are written once this
  // slot has sent write_chip chips, which must come before the next slot's
  // first chip.
  task automatic test_framed(string name, int write_chip);
    load_case(name);
    watchdog_cycles = case_slots * SLOT_CORE_CYCLES + 100000;
    no_drops = 1'b1;
    write_config(0);
    settle_after_write();
    fork
      begin
        for (int slot = 1; slot < case_slots; slot++) begin
          while (rx_progress[slot - 1] < write_chip) @(negedge clk_ctl);
          write_config(slot);
          if (rx_progress[slot] != 0) begin
            fail($sformatf("registers for slot %0d written after its first chip", slot));
          end
        end
      end
      begin
        for (int slot = 0; slot < case_slots; slot++) begin
          expect_slot(slot, slot);
          send_framed_slot(slot, slot, REAL_TIME_SPACING);
        end
      end
      begin
        for (int slot = 0; slot < case_slots; slot++) begin
          send_response(slot);
        end
      end
      pivot_monitor();
    join_any
    wait_for_slots(case_slots);
    void'(worst_latency(case_slots));
    final_checks(case_slots, 0);
  endtask

  // Slots one after another, each with its response sent early, and each
  // field sent as soon as the one before it, sooner than the frame timing
  // allows. The block must take them and give the same symbols; the latency
  // bound does not hold for them. With write_ahead set, the next slot's
  // registers are written while this slot's second field is still coming in.
  task automatic run_slots_in_turn(int count, int spacing, bit write_ahead);
    int case_slot;
    int next_case_slot;

    write_config(0);
    for (int slot = 0; slot < count; slot++) begin
      case_slot = slot % case_slots;
      next_case_slot = (slot + 1) % case_slots;
      settle_after_write();
      fork
        begin
          expect_slot(slot, case_slot);
          send_slot(slot, case_slot, spacing);
        end
        send_response(case_slot);
        begin
          if (write_ahead && slot + 1 < count) begin
            while (rx_progress[slot] < CHIPS + 200) @(negedge clk_ctl);
            write_config(next_case_slot);
          end
        end
      join
      if (expect_count[case_slot] == 0) begin
        wait_for_slot_count(32'(slot + 1));
        wait_core_cycles(40);
        check_register(REG_ZERO_PIVOT, {16'b0, pivot_words[case_slot][15:0]}, "ZERO_PIVOT after an empty mask");
      end else begin
        wait_for_slots(slots_finished + 1);
      end
      if (!write_ahead && slot + 1 < count) begin
        write_config(next_case_slot);
      end
    end
  endtask

  task automatic test_in_turn(string name, bit write_ahead, int spacing);
    load_case(name);
    watchdog_cycles = case_slots * 90000 + 20000;
    no_drops = 1'b1;
    fork
      pivot_monitor();
      run_slots_in_turn(case_slots, spacing, write_ahead);
    join_any
    final_checks(case_slots, 0);
  endtask

  // zeropivot: slots at the frame timing, with the PIVOT interrupt enabled
  // and cleared
  task automatic test_zeropivot();
    reg_write(REG_IRQ_EN, STATUS_PIVOT);
    test_framed("zeropivot", CHIPS + 20);
    if ((status_expected & STATUS_PIVOT) == 0) begin
      fail("case zeropivot has no zero pivot on an active code");
    end
    reg_write(REG_STATUS, STATUS_PIVOT);
    status_expected &= ~STATUS_PIVOT;
    check_status(status_expected);
  endtask

  // stall: random sym_tready, then held low across the slot boundary while the
  // next slot arrives at the frame timing
  task automatic test_stall();
    load_case("smallslot");
    watchdog_cycles = 2 * SLOT_CORE_CYCLES + 100000;
    no_drops = 1'b1;
    write_config(0);
    settle_after_write();
    ready_percent = 60;
    fork
      begin
        while (rx_progress[0] < 20) @(negedge clk_ctl);
        write_config(1 % case_slots);
      end
      begin
        expect_slot(0, 0);
        send_framed_slot(0, 0, REAL_TIME_SPACING);
        expect_slot(1, 1 % case_slots);
        send_framed_slot(1, 1 % case_slots, REAL_TIME_SPACING);
      end
      begin
        send_response(0, BEATS, BEATS - 1, 0, 30);
        send_response(1 % case_slots, BEATS, BEATS - 1, 0, 30);
      end
      begin
        while (symbols_seen == 0) @(negedge clk_core);
        while (symbols_left[0] > 3) @(negedge clk_core);
        ready_percent = 0;
        wait_core_cycles(15000);
        ready_percent = 60;
      end
      pivot_monitor();
    join_any
    wait_for_slots(2);
    ready_percent = 100;
    final_checks(2, 0);
  endtask

  // overflow: sym_tready held low until the second slot's chips have all been
  // sent right after the first's, sooner than the frame timing allows, so that
  // slot finds no free burst words. The dropped slot takes case slot 0's
  // response by count; the third slot is case slot 1, whose response differs,
  // so a response left behind by the drop gives wrong symbols.
  task automatic test_overflow();
    load_case("ctlreset");
    watchdog_cycles = 3 * 45000 + 90000;
    reg_write(REG_IRQ_EN, STATUS_OVERRUN);
    write_config(0);
    settle_after_write();
    ready_percent = 0;
    fork
      begin
        expect_slot(0, 0);
        send_slot(0, 0, FAST_SPACING);
        send_slot(1, 0, FAST_SPACING);
        wait_core_cycles(100);
        check_status(STATUS_OVERRUN);
        check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT after the overflow");
        ready_percent = 100;
        wait_for_slots(1);
        expect_slot(2, 1);
        write_config(1);
        settle_after_write();
        send_slot(2, 1, FAST_SPACING);
      end
      begin
        send_response(0);
        send_response(0);
        send_response(1);
      end
      pivot_monitor();
    join_any
    wait_for_slots(2);
    status_expected |= STATUS_OVERRUN;
    final_checks(2, 1);
  endtask

  // framing: each framing case of the chip port, then both response errors
  task automatic test_framing();
    int drops = 0;

    load_case("smallslot");
    watchdog_cycles = 320000;
    write_config(0);
    settle_after_write();
    fork
      begin
        // stray chips while no slot is being received
        send_chip(1'b1, 1'b1, 24'h123456, FAST_SPACING);
        send_chip(1'b0, 1'b0, 24'h654321, FAST_SPACING);
        send_chip(1'b0, 1'b1, 24'h00F00F, FAST_SPACING);
        wait_core_cycles(100);
        check_status(32'h0);
        check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after stray chips");

        // a new slot while one is being received
        send_chips(0, 0, 0, 0, 50, FAST_SPACING);
        drops++;

        // a chip with the wrong field number
        send_chips(1, 0, 0, 0, 100, FAST_SPACING);
        send_chip(1'b0, 1'b1, 24'h000111, FAST_SPACING);
        send_chips(1, 0, 0, 101, 5, FAST_SPACING);
        drops++;

        // a 368th chip in field 0
        send_chips(2, 0, 0, 0, CHIPS, FAST_SPACING);
        send_chip(1'b0, 1'b0, 24'h000222, FAST_SPACING);
        drops++;

        // field 1 restarted in mid-field
        send_chips(3, 0, 0, 0, CHIPS, FAST_SPACING);
        send_chips(3, 0, 1, 0, 10, FAST_SPACING);
        send_chips(3, 0, 1, 0, 10, FAST_SPACING);
        drops++;

        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'(drops), "DROP_COUNT after the framing errors");
        check_status(STATUS_FRAMING);

        // short response, then a response with no tlast on its last beat
        send_slot(4, 0, FAST_SPACING);
        send_slot(5, 0, FAST_SPACING);
        drops += 2;

        // a good slot after them all
        expect_slot(6, 0);
        send_slot(6, 0, FAST_SPACING);

        // A slot whose short response is taken before its first chip, sent in
        // part while the sink holds back slot 7, and a good slot right after
        // it. The doomed slot's chips must be thrown away as they come. Were
        // they kept, they would wait for the words that slot 7 still holds,
        // and the good slot would lose chips behind them.
        wait_for_slots(1);
        ready_percent = 0;
        expect_slot(7, 0);
        send_slot(7, 0, FAST_SPACING);
        while (responses_sent < 9) @(negedge clk_core);
        send_chips(8, 0, 0, 0, DOOMED_CHIPS, FAST_SPACING);
        drops++;
        expect_slot(9, 0);
        fork
          send_slot(9, 0, FAST_SPACING);
          begin
            while (rx_progress[9] < 30) @(negedge clk_core);
            ready_percent = 100;
          end
        join
        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'(drops), "DROP_COUNT after the doomed slot");
      end
      begin
        // The bad responses wait for their slot, so that RESP_ERR comes after
        // the framing checks.
        repeat (4) send_response(0);
        while (rx_progress[4] == 0) @(negedge clk_core);
        send_response(0, 100, 99);
        send_response(0, BEATS + 20, BEATS + 19);
        send_response(0);
        send_response(0);
        send_response(0, 100, 99);
        send_response(0);
      end
      pivot_monitor();
    join_any
    wait_for_slots(3);
    status_expected |= STATUS_FRAMING | STATUS_RESP_ERR;
    final_checks(3, drops);
  endtask

  // rx reset in mid-field, then a first chip in the first rx_clk cycle after it
  task automatic test_reset_rx();
    load_case("smallslot");
    watchdog_cycles = 150000;
    write_config(0);
    settle_after_write();
    fork
      begin
        send_chips(0, 0, 0, 0, CHIPS, FAST_SPACING);
        send_chips(0, 0, 1, 0, 100, FAST_SPACING);
        fork
          send_chips(0, 0, 1, 100, 20, FAST_SPACING);
          begin
            repeat (2 * FAST_SPACING) @(negedge rx_clk);
            #3.1;
            rx_rst_n = 1'b0;
          end
        join
        repeat (6) @(negedge rx_clk);

        // These chips arrive while the rx logic is still in reset and must be
        // ignored. Had they been taken, the next slot's first chip would drop
        // the slot they started.
        rx_rst_n = 1'b1;
        rx_valid = 1'b1;
        rx_first = 1'b1;
        {rx_q, rx_i} = chip_words[0][23:0];
        @(negedge rx_clk);
        rx_valid = 1'b0;
        rx_first = 1'b0;
        send_chip(1'b0, 1'b0, chip_words[1][23:0], FAST_SPACING);
        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT after rx reset");
        check_status(STATUS_FRAMING);

        expect_slot(1, 1 % case_slots);
        write_config(1 % case_slots);
        settle_after_write();
        send_slot(1, 1 % case_slots, FAST_SPACING);
      end
      begin
        send_response(0);
        send_response(1 % case_slots);
      end
      pivot_monitor();
    join_any
    wait_for_slots(1);
    status_expected |= STATUS_FRAMING;
    final_checks(1, 1);
  endtask

  // ctl reset while a slot is in flight, with accesses held through it
  task automatic test_reset_ctl();
    logic [31:0] value;
    int second;

    load_case("ctlreset");
    watchdog_cycles = 250000;
    second = 1 % case_slots;
    write_config(0);
    reg_write(REG_IRQ_EN, STATUS_FRAMING);
    settle_after_write();
    fork
      begin
        // a framing drop first, so that the reset has flags to clear
        send_chips(0, 0, 0, 0, 20, FAST_SPACING);
        expect_slot(1, 0);
        send_slot(1, 0, FAST_SPACING);
      end
      begin
        send_response(0);
        send_response(0);
      end
      begin
        while (rx_progress[1] < CHIPS + 150) @(negedge clk_ctl);
        check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT before ctl reset");
        check_status(STATUS_FRAMING);
        #5.3;
        ctl_rst_n = 1'b0;
        test_mode_reset(3);
        irq_enable = '0;
        lock_register_port();
        repeat (4) @(negedge clk_ctl);

        // a read held through the reset
        axil_arvalid = 1'b1;
        axil_araddr = REG_DEPTH;
        repeat (6) @(negedge clk_ctl);

        // a write presented in the first cycle after the reset
        ctl_rst_n = 1'b1;
        fork
          begin
            do @(posedge clk_ctl); while (!axil_arready);
            @(negedge clk_ctl);
            axil_arvalid = 1'b0;
            read_data(value);
          end
          begin
            write_address(REG_IRQ_EN, 0);
            write_response();
          end
          write_data(STATUS_DONE, 4'hF, 0);
        join
        irq_enable = STATUS_DONE;
        register_port_busy = 1'b0;
        if (value !== 32'h3) begin
          fail($sformatf("DEPTH read across ctl reset gives %h, expected the reset value 3", value));
        end
        check_register(REG_IRQ_EN, STATUS_DONE, "IRQ_EN written in the first cycle after ctl reset");
        check_register(REG_ID, BLOCK_ID, "ID");
        check_register(REG_CTRL, 32'h1, "CTRL after ctl reset");
        check_register(REG_CODE_MASK, 32'hFFFF, "CODE_MASK after ctl reset");
        check_register(REG_SCALE, 32'h33, "SCALE after ctl reset");
        check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after ctl reset");
        check_register(REG_BUSY, 32'h1, "BUSY after ctl reset");
        check_status(32'h0);
      end
      pivot_monitor();
    join_any
    wait_for_slots(1);
    status_expected = STATUS_DONE | (((pivot_words[0][15:0] & case_mask(0)) != 0) ? STATUS_PIVOT : 0);

    // A slot that starts after the reset takes the reset values, so the second
    // slot is left unwritten when its case config is the reset one.
    if (config_words[second] != RESET_CONFIG) begin
      write_config(second);
      settle_after_write();
    end
    fork
      begin
        expect_slot(2, second);
        send_slot(2, second, FAST_SPACING);
      end
      send_response(second);
    join
    wait_for_slots(2);
    final_checks(2, 0);
  endtask

  // core reset while symbols leave, chips arrive and a response is half sent
  task automatic test_reset_core();
    int second;

    load_case("smallslot");
    watchdog_cycles = 200000;
    second = 1 % case_slots;
    write_config(0);
    settle_after_write();
    fork
      begin
        expect_slot(0, 0);
        send_slot(0, 0, FAST_SPACING);
      end
      send_response(0);
      pivot_monitor();
    join_any
    // The reset comes during field 1's symbols, when the response port is
    // free again, and the sink is slowed so that symbols are still due.
    while (symbols_seen < expect_count[0] / 2 + 2) @(negedge clk_core);
    ready_percent = 10;

    fork
      send_chips(1, second, 0, 0, 150, FAST_SPACING);
      send_response(second);
      begin
        while (rx_progress[1] < 2 || response_beats < 100) @(negedge clk_core);
        #2.9;
        core_rst_n = 1'b0;
        response_abort = 1'b1;
        test_mode_reset(4);
        wait_core_cycles(4);

        // symbols still due from the first slot are discarded with it
        expected_queue.delete();
        wait_core_cycles(20);

        // the next response starts in the first cycle after the reset
        core_rst_n = 1'b1;
        response_abort = 1'b0;
        ready_percent = 100;
        send_response(second, BEATS, BEATS - 1, 0, 0, 1'b1);
      end
    join
    if (symbols_seen >= expect_count[0]) begin
      fail("the first slot finished before the core reset");
    end
    wait_core_cycles(400);
    check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after core reset");
    check_register(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT after core reset");
    check_register(REG_DEPTH, {30'b0, config_words[0][1:0]}, "DEPTH after core reset");
    check_register(REG_CODE_MASK, {16'b0, config_words[0][31:16]}, "CODE_MASK after core reset");
    check_status(32'h0);

    write_config(second);
    settle_after_write();
    expect_slot(2, second);
    send_slot(2, second, FAST_SPACING);
    wait_for_slots(1);
    status_expected = STATUS_DONE | (((pivot_words[second][15:0] & case_mask(second)) != 0) ? STATUS_PIVOT : 0);
    final_checks(1, 0);
  endtask

  // registers: reset values, masks, strobes, channel order, RW1C, ENABLE
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] value_before;

    load_case("smallslot");
    watchdog_cycles = 120000;

    check_register(REG_ID, BLOCK_ID, "ID");
    check_register(REG_CTRL, 32'h1, "CTRL");
    check_register(REG_DEPTH, 32'h3, "DEPTH");
    check_register(REG_CODE_MASK, 32'hFFFF, "CODE_MASK");
    check_register(REG_SCALE, 32'h33, "SCALE");
    check_register(REG_STATUS, 32'h0, "STATUS");
    check_register(REG_IRQ_EN, 32'h0, "IRQ_EN");
    check_register(REG_ZERO_PIVOT, 32'h0, "ZERO_PIVOT");
    check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT");
    check_register(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT");
    check_register(REG_BUSY, 32'h0, "BUSY");
    check_register(8'h2C, 32'h0, "undefined address 0x2C");
    check_register(8'hFC, 32'h0, "undefined address 0xFC");

    // field widths
    reg_write(REG_DEPTH, 32'hFFFF_FFFE);
    check_register(REG_DEPTH, 32'h2, "DEPTH field");
    reg_write(REG_SCALE, 32'hFFFF_FFFF);
    check_register(REG_SCALE, 32'h77, "SCALE fields");
    reg_write(REG_CODE_MASK, 32'hFFFF_1234);
    check_register(REG_CODE_MASK, 32'h1234, "CODE_MASK field");

    // byte strobes and channel order
    reg_write(REG_CODE_MASK, 32'h0000_AB00, 4'b0010, 3, 0);
    check_register(REG_CODE_MASK, 32'hAB34, "CODE_MASK after a byte write");
    reg_write(REG_SCALE, 32'h0000_0012, 4'b0001, 0, 4);
    check_register(REG_SCALE, 32'h12, "SCALE written data first");
    reg_write(REG_DEPTH, 32'h0000_0001, 4'b0000);
    check_register(REG_DEPTH, 32'h2, "DEPTH after a write with no strobes");

    // read-only and undefined addresses
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SLOT_COUNT, 32'h55);
    reg_write(REG_BUSY, 32'h1);
    reg_write(REG_ZERO_PIVOT, 32'hFFFF);
    reg_write(8'h2C, 32'hFFFF_FFFF);
    check_register(REG_ID, BLOCK_ID, "ID after a write");
    check_register(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT after a write");
    check_register(REG_BUSY, 32'h0, "BUSY after a write");
    check_register(REG_ZERO_PIVOT, 32'h0, "ZERO_PIVOT after a write");
    check_register(8'h2C, 32'h0, "undefined address 0x2C after a write");

    // a read and a write of one register in the same cycle
    lock_register_port();
    @(negedge clk_ctl);
    fork
      begin
        write_address(REG_CODE_MASK, 0);
        write_response();
      end
      write_data(32'h0000_0F0F, 4'hF, 0);
      begin
        read_address(REG_CODE_MASK);
        read_data(value_before);
      end
    join
    register_port_busy = 1'b0;
    if (value_before !== 32'hAB34) begin
      fail($sformatf("CODE_MASK read with a write in the same cycle gives %h, expected the old AB34", value_before));
    end
    check_register(REG_CODE_MASK, 32'h0F0F, "CODE_MASK after the same-cycle write");

    // ENABLE low: a slot's chips are ignored
    reg_write(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h0, "CTRL");
    write_config(0);
    settle_after_write();
    send_chips(0, 0, 0, 0, 40, FAST_SPACING);
    wait_core_cycles(100);
    check_register(REG_BUSY, 32'h0, "BUSY with ENABLE low");
    check_status(32'h0);
    reg_write(REG_CTRL, 32'h1);

    // framing drop, then DROP_COUNT and STATUS cleared
    reg_write(REG_IRQ_EN, STATUS_FRAMING | STATUS_DONE);
    settle_after_write();
    send_chips(1, 0, 0, 0, 30, FAST_SPACING);
    send_chips(1, 0, 0, 0, 1, FAST_SPACING);
    wait_core_cycles(100);
    check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT after a framing drop");
    check_status(STATUS_FRAMING);
    reg_write(REG_DROP_COUNT, 32'h0);
    check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    reg_write(REG_STATUS, STATUS_DONE);
    check_status(STATUS_FRAMING);
    reg_write(REG_STATUS, STATUS_FRAMING);
    check_status(32'h0);

    // The dropped slot still takes a response by count. The first chip that
    // dropped it started this slot, whose chips go on from chip 1 here.
    fork
      begin
        send_response(0);
        send_response(0);
      end
      begin
        expect_slot(2, 0);
        send_chips(2, 0, 0, 1, CHIPS - 1, FAST_SPACING);
        send_chips(2, 0, 1, 0, CHIPS, FAST_SPACING);
      end
      pivot_monitor();
    join_any
    wait_for_slots(1);
    wait_core_cycles(100);
    check_status(status_expected);
    reg_write(REG_STATUS, 32'h1F);
    status_expected = '0;
    check_status(32'h0);
    final_checks(1, 0);
  endtask

  // run selection
  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_all();
    case (test_name)
      "workload": test_workload();
      "depths": test_framed("depths", CHIPS + 200);
      "masks": test_in_turn("masks", 1'b0, RANDOM_SPACING);
      "zeropivot": test_zeropivot();
      "stall": test_stall();
      "overflow": test_overflow();
      "framing": test_framing();
      "reset_rx": test_reset_rx();
      "reset_ctl": test_reset_ctl();
      "saturate": test_framed("saturate", 20);
      "reset_core": test_reset_core();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    test_done = 1'b1;
    finish_run();
  end

endmodule
