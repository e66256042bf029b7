// Slots at the frame timing with the response and symbol ports at their limits

  // run options
  string limits_case = "workload";
  int limits_slots = 0;
  bit early_responses = 1'b0;
  int beat_cycles = 1;
  int stall_field = 0;
  int stall_cycles = 0;
  int stall_slot = -1;
  bit stall_last = 1'b0;

  // response port record
  // A rise is counted for the response after the last one taken. Low cycles
  // are counted from a response's first beat to its last.
  int responses_taken = 0;
  bit response_open = 1'b0;
  bit rise_seen [MAX_RUN_SLOTS] = '{default: 1'b0};
  longint unsigned ready_rise [MAX_RUN_SLOTS] = '{default: 0};
  longint unsigned response_end [MAX_RUN_SLOTS] = '{default: 0};
  int ready_low [MAX_RUN_SLOTS] = '{default: 0};
  int ready_low_longest [MAX_RUN_SLOTS] = '{default: 0};
  int ready_low_spells [MAX_RUN_SLOTS] = '{default: 0};
  int low_spell = 0;

  always @(posedge clk_core) begin
    if (core_pins == 3'b111 && responses_taken < MAX_RUN_SLOTS) begin
      if (resp_tvalid && resp_tready && resp_tlast) begin
        response_end[responses_taken] = cycle;
        response_open = 1'b0;
        responses_taken++;
      end else begin
        if (resp_tready && !rise_seen[responses_taken]) begin
          rise_seen[responses_taken] = 1'b1;
          ready_rise[responses_taken] = cycle;
        end
        if (resp_tvalid && resp_tready) begin
          response_open = 1'b1;
        end
        if (response_open && !resp_tready) begin
          if (low_spell == 0) ready_low_spells[responses_taken]++;
          low_spell++;
          ready_low[responses_taken]++;
          if (low_spell > ready_low_longest[responses_taken]) ready_low_longest[responses_taken] = low_spell;
        end else begin
          low_spell = 0;
        end
      end
    end
  end

  // symbol stalls
  // Every cycle in which a symbol waits on sym_tready is charged to the slot
  // whose symbol is due.
  int own_stall [MAX_RUN_SLOTS] = '{default: 0};
  int stall_count = 0;

  always @(posedge clk_core) begin
    if (core_cleared && sym_tvalid && !sym_tready && expected_queue.size() != 0) begin
      own_stall[expected_queue[0].slot]++;
      stall_count++;
    end
  end

  // The sink goes low once the field's first symbol (or with +stall_last its
  // last) is next in line and stays low for exactly stall_cycles cycles with
  // that symbol waiting.
  // Decisions are made 1 ns after the rising edge, so that the sink takes
  // the new level at the falling edge that follows.
  task automatic stall_symbols();
    int first_index;
    for (int slot = 0; slot < limits_slots; slot++) begin
      if (stall_slot >= 0 && slot != stall_slot) continue;
      first_index = stall_field * (expect_count[slot % case_slots] / 2);
      if (stall_last) first_index += expect_count[slot % case_slots] / 2 - 1;
      forever begin
        @(posedge clk_core);
        #1;
        if (expected_queue.size() != 0 && expected_queue[0].slot == 8'(slot) &&
            expected_queue[0].index == 16'(first_index)) break;
      end
      ready_percent = 0;
      stall_count = 0;
      while (stall_count < stall_cycles) begin
        @(posedge clk_core);
        #1;
      end
      ready_percent = 100;
      $display("cycle %0d: slot %0d field %0d symbols held %0d cycles", cycle, slot, stall_field, stall_cycles);
    end
  endtask

  // One beat every beat_cycles cycles. A beat that resp_tready holds back
  // waits, and the next one still comes beat_cycles after it is taken.
  task automatic offer_response(int case_slot, longint unsigned start_cycle);
    while (cycle < start_cycle) @(negedge clk_core);
    for (int beat = 0; beat < BEATS; beat++) begin
      resp_tvalid = 1'b1;
      resp_tdata = response_words[case_slot * BEATS + beat][31:0];
      resp_tlast = (beat == BEATS - 1);
      do @(posedge clk_core); while (!resp_tready);
      @(negedge clk_core);
      if (beat_cycles > 1) begin
        resp_tvalid = 1'b0;
        resp_tlast = 1'b0;
        resp_tdata = $urandom;
        repeat (beat_cycles - 1) @(negedge clk_core);
      end
    end
    resp_tvalid = 1'b0;
    resp_tlast = 1'b0;
    resp_tdata = $urandom;
  endtask

  // Early responses go in as soon as the port takes them. Otherwise the last
  // beat is due at the deadline, or as close after it as the port allows.
  // A slow response must start before field 1's first chip, so its start is
  // reckoned from field 0's first chip until field 1's is seen.
  localparam int FIELD1_CORE_CYCLES = 30273;

  task automatic send_limit_responses();
    longint unsigned start;
    longint unsigned first_chip;
    int length;
    for (int slot = 0; slot < limits_slots; slot++) begin
      start = 0;
      if (!early_responses) begin
        length = (BEATS - 1) * beat_cycles + 4;
        while (rx_progress[slot] == 0) @(negedge clk_core);
        first_chip = cycle;
        forever begin
          if (rx_progress[slot] > CHIPS) begin
            start = field1_cycle[slot] + RESPONSE_DEADLINE - length;
          end else begin
            start = first_chip + FIELD1_CORE_CYCLES + RESPONSE_DEADLINE - length;
          end
          if (cycle >= start) break;
          @(negedge clk_core);
        end
      end
      offer_response(slot % case_slots, start);
      if (!early_responses) begin
        $display("cycle %0d: slot %0d's last response beat, %0d cycles after its deadline, resp_tready low %0d cycles in mid-response",
                 cycle, slot, longint'(response_end[slot]) - longint'(field1_cycle[slot] + RESPONSE_DEADLINE),
                 ready_low[slot]);
      end
    end
  endtask

  // Latency less the slot's own stall, and the response port's record
  task automatic limits_report();
    longint unsigned latency;
    longint unsigned worst = 0;
    longint unsigned worst_raw = 0;
    int worst_low = 0;
    int longest_low = 0;
    longint signed rise_margin;
    longint signed least_margin = 0;
    longint signed end_margin;
    longint signed latest_end = -100000;

    for (int slot = 0; slot < limits_slots; slot++) begin
      latency = done_cycle[slot] - last_chip_cycle[slot];
      rise_margin = longint'(field1_cycle[slot] + RESPONSE_DEADLINE) - longint'(ready_rise[slot]);
      end_margin = longint'(response_end[slot]) - longint'(field1_cycle[slot] + RESPONSE_DEADLINE);
      $display("slot %0d: latency %0d, own stall %0d; resp_tready rose %0d cycles before the deadline, low %0d cycles in %0d spells (longest %0d), last beat %0d cycles after it",
               slot, latency, own_stall[slot], rise_margin, ready_low[slot], ready_low_spells[slot],
               ready_low_longest[slot], end_margin);
      if (latency - own_stall[slot] > SLOT_CYCLE_LIMIT) begin
        fail($sformatf("slot %0d: %0d cycles from the last chip to the last symbol, less its own stall of %0d, is over %0d",
                       slot, latency, own_stall[slot], SLOT_CYCLE_LIMIT));
      end
      if (latency - own_stall[slot] > worst) worst = latency - own_stall[slot];
      if (latency > worst_raw) worst_raw = latency;
      if (ready_low[slot] > worst_low) worst_low = ready_low[slot];
      if (ready_low_longest[slot] > longest_low) longest_low = ready_low_longest[slot];
      if (slot > 0 && (slot == 1 || rise_margin < least_margin)) least_margin = rise_margin;
      if (end_margin > latest_end) latest_end = end_margin;
    end
    $display("FIGURE slot_cycles %0d less own stall, %0d in all", worst, worst_raw);
    $display("FIGURE ready_rise %0d cycles before the deadline at least, from slot 1", least_margin);
    $display("FIGURE ready_low %0d cycles in one response at most, longest spell %0d", worst_low, longest_low);
    $display("FIGURE last_beat %0d cycles after the deadline at most", latest_end);
  endtask

  task automatic run_at_limits();
    void'($value$plusargs("case=%s", limits_case));
    void'($value$plusargs("slots=%d", limits_slots));
    void'($value$plusargs("beat_cycles=%d", beat_cycles));
    void'($value$plusargs("stall_field=%d", stall_field));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_slot=%d", stall_slot));
    if ($test$plusargs("stall_last")) stall_last = 1'b1;
    if ($test$plusargs("early")) early_responses = 1'b1;
    load_case(limits_case);
    if (limits_slots == 0) limits_slots = case_slots;
    if (limits_slots > MAX_RUN_SLOTS || beat_cycles < 1 || beat_cycles > 60 || stall_field > 1) begin
      fail("run options out of range");
      finish_run();
    end
    $display("limits run: case %s, %0d slots, %s responses at one beat every %0d cycles, field %0d stall of %0d cycles in %s",
             limits_case, limits_slots, early_responses ? "early" : "deadline", beat_cycles, stall_field,
             stall_cycles, (stall_slot < 0) ? "every slot" : $sformatf("slot %0d", stall_slot));

    watchdog_cycles = limits_slots * SLOT_CORE_CYCLES + 100000;
    write_config(0);
    settle_after_write();
    fork
      begin
        for (int slot = 1; slot < limits_slots; slot++) begin
          while (rx_progress[slot - 1] < 20) @(negedge clk_ctl);
          write_config(slot % case_slots);
        end
      end
      begin
        for (int slot = 0; slot < limits_slots; slot++) begin
          expect_slot(slot, slot % case_slots);
          send_framed_slot(slot, slot % case_slots, REAL_TIME_SPACING);
          check_register(REG_DROP_COUNT, 32'h0, $sformatf("DROP_COUNT after slot %0d's chips", slot));
        end
      end
      send_limit_responses();
      begin
        if (stall_cycles > 0) stall_symbols();
      end
      pivot_monitor();
    join_any
    wait_for_slots(limits_slots);
    limits_report();
    final_checks(limits_slots, 0);
  endtask

  task automatic test_early_response();
    early_responses = 1'b1;
    run_at_limits();
  endtask

  task automatic test_beat_rate();
    run_at_limits();
  endtask

  task automatic test_stall_limit();
    run_at_limits();
  endtask
