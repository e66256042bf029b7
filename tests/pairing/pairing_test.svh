// Slot and response pairing after drops

  // run options
  string pairing_case = "";
  int reset_edges = 110;
  int reset_delay = 200;
  int dropped_slots = 140;
  int bad_responses = 12;
  int waiting_slots = 12;
  int race_chip = 0;
  int race_fall = 32000;

  localparam int FAST_FIELD_EDGES = 2212;
  localparam int SECOND_SLOT_EDGES = 7404;
  localparam int OVERFLOW_CHIPS = 17;
  localparam int STALL_SYMBOL = 700;
  localparam int WHOLE_RESPONSES = 40;

  task automatic wait_chips(int run_slot, int count, output longint unsigned at);
    while (rx_progress[run_slot] < count) @(negedge clk_core);
    at = cycle;
  endtask

  // A case whose timing does not build the drop it is about fails here, so
  // that it can never pass without testing anything.
  function automatic void check_premise(bit holds, string text);
    if (!holds) begin
      fail($sformatf("case %s is not built: %s", pairing_case, text));
    end
  endfunction

  // STATUS must hold one or more of the flags in allowed and nothing else.
  task automatic check_drop_flags(logic [31:0] allowed, output logic [31:0] flags);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & ~allowed) != 0 || (value & allowed) == 0) begin
      fail($sformatf("STATUS reads %h, expected one or both of %h", value, allowed));
    end
    repeat (2) @(negedge clk_ctl);
    if (irq !== |(value & irq_enable)) begin
      fail($sformatf("irq is %b with STATUS %h and IRQ_EN %h", irq, value, irq_enable));
    end
    flags = value & allowed;
  endtask

  // Slots at the frame timing
  // Slot 1 either holds the sink low from its 700th symbol or sends its
  // response late. Bit n of drop_plan marks slot n as one that must be
  // dropped, and DROP_COUNT is read after each slot's chips.
  task automatic run_framed(int slots, logic [15:0] drop_plan, int stall_cycles, int late_cycles);
    int kept = 0;
    int drops = 0;
    int last_drop = 0;
    longint unsigned overflow_cycle = 0;
    longint unsigned hold_end = 0;

    for (int slot = 0; slot < slots; slot++) begin
      if (drop_plan[slot]) begin
        drops++;
        last_drop = slot;
      end else begin
        kept++;
      end
    end
    $display("pairing %s: %0d slots at the frame timing, plan %b (1 = dropped)", pairing_case, slots, drop_plan);
    watchdog_cycles = slots * SLOT_CORE_CYCLES + stall_cycles + late_cycles + 100000;

    fork
      begin
        int dropped_so_far = 0;
        for (int slot = 0; slot < slots; slot++) begin
          if (drop_plan[slot]) begin
            dropped_so_far++;
          end else begin
            expect_slot(slot, slot % case_slots);
          end
          send_framed_slot(slot, slot % case_slots, REAL_TIME_SPACING);
          check_register(REG_DROP_COUNT, 32'(dropped_so_far), $sformatf("DROP_COUNT after slot %0d's chips", slot));
        end
      end
      begin
        for (int slot = 0; slot < slots; slot++) begin
          while (rx_progress[slot] <= CHIPS) @(negedge clk_core);
          send_response(slot % case_slots, BEATS, BEATS - 1,
                        field1_cycle[slot] + RESPONSE_DEADLINE + ((slot == 1) ? late_cycles : 0) - BEATS - 4);
          if (slot == 1 && late_cycles > 0) begin
            hold_end = response_last_cycle;
          end
        end
      end
      begin
        if (stall_cycles > 0) begin
          while (symbols_left[1] != expect_count[1 % case_slots] - STALL_SYMBOL) @(negedge clk_core);
          ready_percent = 0;
          $display("cycle %0d: sink held low for %0d cycles after slot 1's symbol %0d", cycle, stall_cycles, STALL_SYMBOL);
          wait_core_cycles(stall_cycles);
          ready_percent = 100;
          hold_end = cycle;
        end
      end
      wait_chips(last_drop, OVERFLOW_CHIPS, overflow_cycle);
    join

    // The burst macro that the last dropped slot needs is held at least until
    // the stall or the late response ends.
    $display("pairing %s: slot %0d's chip %0d at cycle %0d, burst macro held to cycle %0d at least",
             pairing_case, last_drop, OVERFLOW_CHIPS, overflow_cycle, hold_end);
    check_premise(overflow_cycle < hold_end,
                  $sformatf("slot %0d's chip %0d comes after cycle %0d", last_drop, OVERFLOW_CHIPS, hold_end));
    wait_for_slots(kept);
    status_expected |= STATUS_OVERRUN;
    final_checks(kept, drops);
  endtask

  // Slot A at the fast spacing, then b_chips chips of slot B from 7,404
  // rx_clk cycles after A's first chip
  task automatic send_slot_pair(int b_chips, output longint unsigned b_last_edge);
    longint unsigned start = rx_edges + 2;

    expect_slot(0, 0);
    $display("cycle %0d: slot A starts on rx_clk edge %0d, slot B with %0d chips on edge %0d",
             cycle, start, b_chips, start + SECOND_SLOT_EDGES);
    send_chips(0, 0, 0, 0, CHIPS, FAST_SPACING, start);
    send_chips(0, 0, 1, 0, CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);

    start += SECOND_SLOT_EDGES;
    if (b_chips <= CHIPS) begin
      send_chips(1, 1, 0, 0, b_chips, FAST_SPACING, start);
      b_last_edge = start + FAST_SPACING * (b_chips - 1);
    end else begin
      send_chips(1, 1, 0, 0, CHIPS, FAST_SPACING, start);
      send_chips(1, 1, 1, 0, b_chips - CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);
      b_last_edge = start + FAST_FIELD_EDGES + FAST_SPACING * (b_chips - CHIPS - 1);
    end
  endtask

  // 1b: B overruns and nothing follows it
  task automatic case_overrun_last();
    longint unsigned b_last_edge;
    longint unsigned a_first;
    longint unsigned a_response_end;
    longint unsigned b_overflow;

    watchdog_cycles = 250000;
    fork
      send_slot_pair(2 * CHIPS, b_last_edge);
      begin
        wait_chips(0, 1, a_first);
        send_response(0, BEATS, BEATS - 1, a_first + 60000);
        a_response_end = response_last_cycle;
      end
      wait_chips(1, OVERFLOW_CHIPS, b_overflow);
    join
    $display("pairing %s: B's chip %0d at cycle %0d, A's response ends at cycle %0d",
             pairing_case, OVERFLOW_CHIPS, b_overflow, a_response_end);
    check_premise(b_overflow < a_response_end,
                  $sformatf("B's chip %0d at cycle %0d comes after A's response", OVERFLOW_CHIPS, b_overflow));

    wait_for_slots(1);
    while (cycle < done_cycle[0] + 20000) @(negedge clk_core);
    status_expected |= STATUS_OVERRUN;
    final_checks(1, 1);
  endtask

  // 1c: rx reset while B's chips wait, then the responses of A and B and a
  // slot C with its own
  task automatic case_rx_reset(bit b_whole);
    longint unsigned b_last_edge;
    longint unsigned a_first;
    logic [31:0] flags;
    logic [31:0] allowed = b_whole ? (STATUS_OVERRUN | STATUS_FRAMING) : STATUS_FRAMING;

    watchdog_cycles = 400000;
    fork
      begin
        send_slot_pair(b_whole ? 2 * CHIPS : 10, b_last_edge);
        while (rx_edges + 1 < b_last_edge + reset_delay) @(negedge rx_clk);
        check_premise(responses_sent == 0 && response_beats == 0, "A's response began before the rx reset");
        $display("cycle %0d: rx reset for %0d rx_clk cycles, %0d after B's last chip", cycle, reset_edges, reset_delay);
        rx_rst_n = 1'b0;
        repeat (reset_edges) @(negedge rx_clk);
        rx_rst_n = 1'b1;
        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT after rx reset");
        check_drop_flags(allowed, flags);

        wait_for_slots(1);
        expect_slot(2, 2);
        send_framed_slot(2, 2, REAL_TIME_SPACING);
      end
      begin
        wait_chips(0, 1, a_first);
        send_response(0, BEATS, BEATS - 1, a_first + 90000);
        send_response(1);
        send_response(2);
      end
    join
    wait_for_slots(2);
    status_expected |= flags;
    final_checks(2, 1);
  endtask

  // 1c-many: rx reset while the first chips of many one-chip slots wait
  // behind A, then A's response, one short response for each waiting slot,
  // and a slot C with its own
  task automatic case_rx_reset_many();
    longint unsigned start = rx_edges + 2;
    longint unsigned a_first;
    logic [31:0] flags;

    $display("pairing %s: %0d one-chip slots wait at an rx reset", pairing_case, waiting_slots);
    watchdog_cycles = 400000;
    expect_slot(0, 0);
    fork
      begin
        send_chips(0, 0, 0, 0, CHIPS, FAST_SPACING, start);
        send_chips(0, 0, 1, 0, CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);
        for (int slot = 0; slot < waiting_slots; slot++) begin
          send_chip(1'b1, 1'b0, chip_words[2 * CHIPS + slot][23:0], FAST_SPACING,
                    (slot == 0) ? start + SECOND_SLOT_EDGES : 0);
        end
        repeat (reset_delay) @(negedge rx_clk);
        check_premise(responses_sent == 0 && response_beats == 0, "A's response began before the rx reset");
        $display("cycle %0d: rx reset for %0d rx_clk cycles, %0d after the last first chip", cycle, reset_edges,
                 reset_delay);
        rx_rst_n = 1'b0;
        repeat (reset_edges) @(negedge rx_clk);
        rx_rst_n = 1'b1;
        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'(waiting_slots), "DROP_COUNT after rx reset");
        check_drop_flags(STATUS_FRAMING, flags);

        wait_for_slots(1);
        expect_slot(2, 2);
        send_framed_slot(2, 2, REAL_TIME_SPACING);
      end
      begin
        wait_chips(0, 1, a_first);
        send_response(0, BEATS, BEATS - 1, a_first + 90000);
        for (int slot = 0; slot < waiting_slots; slot++) begin
          send_response(1, 1, 0);
        end
        send_response(2);
      end
    join
    wait_for_slots(2);
    status_expected |= flags | STATUS_RESP_ERR;
    final_checks(2, waiting_slots);
  endtask

  // 1e: two rounds, each a fast slot H whose response comes 90,000 cycles
  // after its first chip, then B's first chip and 15 more, which wait behind
  // H and fill the FIFO, so that the first chip of a whole fast slot C is
  // lost. Round 1's H starts once round 0's H is out and STATUS is cleared,
  // and after round 1's C comes a slot D with its own response. Run slot 3r + k is H, B or C of
  // round r for k = 0, 1, 2, and D is run slot 6.
  localparam int FIFO_ENTRIES = 16;
  localparam int LOST_ROUNDS = 2;

  task automatic case_lost_first();
    longint unsigned start;
    longint unsigned h_first;
    longint unsigned c_start;
    logic [31:0] flags;

    $display("pairing %s: %0d rounds, each with %0d chips of B filling the FIFO ahead of C's first chip",
             pairing_case, LOST_ROUNDS, FIFO_ENTRIES);
    watchdog_cycles = 600000;
    fork
      begin
        for (int round = 0; round < LOST_ROUNDS; round++) begin
          if (round > 0) begin
            wait_for_slots(round);
            reg_write(REG_STATUS, 32'h1F);
          end
          start = rx_edges + 2;
          expect_slot(3 * round, (3 * round) % case_slots);
          $display("cycle %0d: round %0d, slot H starts on rx_clk edge %0d", cycle, round, start);
          send_chips(3 * round, (3 * round) % case_slots, 0, 0, CHIPS, FAST_SPACING, start);
          send_chips(3 * round, (3 * round) % case_slots, 1, 0, CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);
          send_chips(3 * round + 1, (3 * round + 1) % case_slots, 0, 0, FIFO_ENTRIES, FAST_SPACING,
                     start + SECOND_SLOT_EDGES);
          c_start = start + SECOND_SLOT_EDGES + FAST_SPACING * FIFO_ENTRIES;
          $display("cycle %0d: round %0d, slot C starts on rx_clk edge %0d", cycle, round, c_start);
          send_chips(3 * round + 2, (3 * round + 2) % case_slots, 0, 0, 1, FAST_SPACING, c_start);
          check_premise(responses_sent == 3 * round && response_beats == 0,
                        $sformatf("round %0d's H response began before C's first chip", round));
          send_chips(3 * round + 2, (3 * round + 2) % case_slots, 0, 1, CHIPS - 1, FAST_SPACING);
          check_register(REG_DROP_COUNT, 32'(2 * round + 2),
                         $sformatf("DROP_COUNT after round %0d's C field 0 chips", round));
          send_chips(3 * round + 2, (3 * round + 2) % case_slots, 1, 0, CHIPS, FAST_SPACING,
                     c_start + FAST_FIELD_EDGES);
          wait_core_cycles(100);
          check_register(REG_DROP_COUNT, 32'(2 * round + 2), $sformatf("DROP_COUNT after round %0d's C", round));
          check_drop_flags(STATUS_OVERRUN, flags);
        end

        wait_for_slots(LOST_ROUNDS);
        expect_slot(3 * LOST_ROUNDS, (3 * LOST_ROUNDS) % case_slots);
        send_framed_slot(3 * LOST_ROUNDS, (3 * LOST_ROUNDS) % case_slots, REAL_TIME_SPACING);
      end
      begin
        for (int round = 0; round < LOST_ROUNDS; round++) begin
          wait_chips(3 * round, 1, h_first);
          send_response((3 * round) % case_slots, BEATS, BEATS - 1, h_first + 90000);
          send_response((3 * round + 1) % case_slots);
          send_response((3 * round + 2) % case_slots);
        end
        send_response((3 * LOST_ROUNDS) % case_slots);
      end
    join
    wait_for_slots(LOST_ROUNDS + 1);
    status_expected |= flags;
    final_checks(LOST_ROUNDS + 1, 2 * LOST_ROUNDS);
  endtask

  // rx port and rx_rst_n around edge RACE_EDGE, for 1d
  // Edge 209 comes 0.14 ns after a rising clk_core edge, so a fall up to
  // 12.6 ns after it reaches the core side at the same edge as the FIFO write
  // of a chip sampled on edge 208.
  localparam longint unsigned RACE_EDGE = 209;
  bit race_watch = 1'b0;
  realtime race_edge_time = 0;
  realtime race_next_time = 0;
  realtime core_edge_time = 0;
  realtime race_core_time = 0;
  int port_chips = 0;
  longint unsigned port_chip_edge = 0;
  logic [2:0] port_chip_bits = '0;
  int reset_low_edges = 0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  always @(posedge rx_clk) begin
    if (race_watch && rx_edges + 1 == RACE_EDGE) begin
      race_edge_time = $realtime;
      race_core_time = core_edge_time;
    end
    if (race_watch && rx_edges == RACE_EDGE) begin
      race_next_time = $realtime;
    end
    if (race_watch && !rx_rst_n) begin
      reset_low_edges++;
    end
    if (rx_valid) begin
      port_chips++;
      port_chip_edge = rx_edges + 1;
      port_chip_bits = {rx_first, rx_field, rx_rst_n};
    end
  end

  // 1d: a slot's only chip on edge RACE_EDGE + race_chip, rx_rst_n falling
  // race_fall ps after edge RACE_EDGE, then a fast slot C
  task automatic case_reset_race();
    longint unsigned chip_edge = longint'(RACE_EDGE) + race_chip;
    longint unsigned start;
    realtime fall_time;
    realtime rise_time;
    logic [31:0] flags;

    if (race_chip < -3 || race_chip > 2 || race_fall < 1 || race_fall > 65103
        || reset_edges < 3 || reset_edges > 20) begin
      fail("run options out of range for 1d");
      finish_run();
    end
    $display("pairing %s: first chip on rx_clk edge %0d, rx_rst_n low %0d ps after edge %0d for %0d cycles",
             pairing_case, chip_edge, race_fall, RACE_EDGE, reset_edges);
    watchdog_cycles = 200000;
    race_watch = 1'b1;
    fork
      begin
        fork
          send_chip(1'b1, 1'b0, chip_words[2 * CHIPS][23:0], FAST_SPACING, chip_edge);
          begin
            while (rx_edges + 1 < RACE_EDGE) @(negedge rx_clk);
            @(posedge rx_clk);
            #(race_fall / 1000.0);
            rx_rst_n = 1'b0;
            fall_time = $realtime;
            repeat (reset_edges) @(posedge rx_clk);
            #(race_fall / 1000.0);
            rx_rst_n = 1'b1;
            rise_time = $realtime;
          end
        join
        $display("pairing %s: edge %0d at %0.3f ns (clk_core rose at %0.3f ns), rx_rst_n low from %0.3f to %0.3f ns",
                 pairing_case, RACE_EDGE, race_edge_time, race_core_time, fall_time, rise_time);
        check_premise(fall_time > race_edge_time && fall_time < race_next_time,
                      $sformatf("rx_rst_n falls at %0.3f ns, not between edge %0d at %0.3f ns and the next at %0.3f ns",
                                fall_time, RACE_EDGE, race_edge_time, race_next_time));
        check_premise(port_chips == 1 && port_chip_edge == chip_edge,
                      $sformatf("%0d chips at the rx port, the last on edge %0d", port_chips, port_chip_edge));
        check_premise(port_chip_bits == {2'b10, race_chip <= 0},
                      $sformatf("the chip has rx_first, rx_field and rx_rst_n %b", port_chip_bits));
        check_premise(reset_low_edges == reset_edges,
                      $sformatf("rx_rst_n is low at %0d rx_clk edges", reset_low_edges));

        wait_core_cycles(100);
        check_register(REG_DROP_COUNT, 32'h1, "DROP_COUNT after rx reset");
        check_drop_flags(STATUS_FRAMING, flags);

        start = rx_edges + 2;
        expect_slot(1, 2);
        $display("cycle %0d: slot C starts on rx_clk edge %0d", cycle, start);
        send_chips(1, 2, 0, 0, CHIPS, FAST_SPACING, start);
        send_chips(1, 2, 1, 0, CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);
      end
      begin
        send_response(1);
        send_response(2);
      end
    join
    wait_for_slots(1);
    status_expected |= flags;
    final_checks(1, 1);
  endtask

  // 2a: many framing drops, then a good slot, and every response after its
  // first chip. Among the first responses every fourth has its tlast 20
  // beats late, and the later ones are a single beat.
  task automatic case_many_drops();
    longint unsigned start;

    $display("pairing %s: %0d slots dropped for framing ahead of a good slot", pairing_case, dropped_slots);
    watchdog_cycles = dropped_slots * 1500 + 300000;
    fork
      begin
        for (int slot = 0; slot < dropped_slots; slot++) begin
          for (int chip = 0; chip < 2 + (slot * 7) % 30; chip++) begin
            send_chip(chip == 0, 1'b0, chip_words[2 * CHIPS + chip][23:0], FAST_SPACING);
          end
        end
        start = rx_edges + 2;
        expect_slot(0, 0);
        send_chips(0, 0, 0, 0, CHIPS, FAST_SPACING, start);
        send_chips(0, 0, 1, 0, CHIPS, FAST_SPACING, start + FAST_FIELD_EDGES);
        check_register(REG_DROP_COUNT, 32'(dropped_slots), "DROP_COUNT after the good slot's chips");
      end
      begin
        while (rx_progress[0] == 0) @(negedge clk_core);
        for (int slot = 0; slot < dropped_slots; slot++) begin
          if (slot >= WHOLE_RESPONSES) begin
            send_response(1, 1, 0);
          end else if (slot % 4 == 3) begin
            send_response(1, BEATS + 20, BEATS + 19);
          end else begin
            send_response(1);
          end
        end
        send_response(0);
      end
    join
    wait_for_slots(1);
    status_expected |= STATUS_FRAMING | STATUS_RESP_ERR;
    final_checks(1, dropped_slots);
  endtask

  // 2b: bad responses before any slot, then as many slots and a good one
  task automatic case_bad_first();
    int beats;

    $display("pairing %s: %0d short responses ahead of the slots", pairing_case, bad_responses);
    watchdog_cycles = bad_responses * 30000 + 200000;
    for (int response = 0; response < bad_responses; response++) begin
      beats = 1 + (response * 7) % 20;
      send_response(1 + response % 5, beats, beats - 1);
    end
    fork
      begin
        for (int slot = 0; slot < bad_responses; slot++) begin
          send_slot(slot, 1 + slot % 5, FAST_SPACING);
          check_register(REG_DROP_COUNT, 32'(slot + 1), $sformatf("DROP_COUNT after slot %0d's chips", slot));
        end
        expect_slot(bad_responses, 0);
        send_slot(bad_responses, 0, FAST_SPACING);
      end
      begin
        while (rx_progress[bad_responses] == 0) @(negedge clk_core);
        send_response(0);
      end
    join
    wait_for_slots(1);
    status_expected |= STATUS_RESP_ERR;
    final_checks(1, bad_responses);
  endtask

  task automatic test_pairing();
    void'($value$plusargs("pairing_case=%s", pairing_case));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("dropped_slots=%d", dropped_slots));
    void'($value$plusargs("bad_responses=%d", bad_responses));
    void'($value$plusargs("waiting_slots=%d", waiting_slots));
    void'($value$plusargs("race_chip=%d", race_chip));
    void'($value$plusargs("race_fall=%d", race_fall));
    if (bad_responses < 1 || bad_responses >= MAX_RUN_SLOTS || dropped_slots < 1
        || waiting_slots < 1 || waiting_slots > 15) begin
      fail("run options out of range");
      finish_run();
    end
    $display("pairing case %s", pairing_case);

    load_case("workload");
    write_config(0);
    reg_write(REG_IRQ_EN, (pairing_case == "1b") ? STATUS_OVERRUN : 32'h1F);
    settle_after_write();
    fork
      pivot_monitor();
    join_none

    case (pairing_case)
      "1a": run_framed(7, 16'b0001_1000, 90000, 0);
      "1a-late": run_framed(7, 16'b0000_1100, 0, 70000);
      "1b": case_overrun_last();
      "1c": case_rx_reset(1'b0);
      "1c-overflow": case_rx_reset(1'b1);
      "1c-many": case_rx_reset_many();
      "1d": case_reset_race();
      "1e": case_lost_first();
      "2a": case_many_drops();
      "2b": case_bad_first();
      default: begin
        fail($sformatf("unknown pairing case '%s'", pairing_case));
        finish_run();
      end
    endcase
  endtask
