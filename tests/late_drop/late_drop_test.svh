// Slots at the frame timing with one response late

  logic [31:0] late_words [0:MAX_SLOTS-1];

  // Each line of the plan gives a slot's response lateness in bits 15:0 and,
  // in bit 16, whether the schedule model drops the slot. A dropped slot gets
  // no expected symbols, so any symbol it sent would be taken for the next
  // slot's and fail.
  task automatic test_late_drop();
    string plan = "tests/cases/late_drop/late.hex";
    int drops = 0;
    int kept = 0;

    void'($value$plusargs("late_plan=%s", plan));
    load_case("late_drop");
    foreach (late_words[index]) late_words[index] = '1;
    $readmemh(plan, late_words);
    for (int slot = 0; slot < case_slots; slot++) begin
      if (late_words[slot] == '1 || late_words[slot][31:17] != 0) begin
        fail($sformatf("%s has no valid line for slot %0d", plan, slot));
        finish_run();
      end
      if (late_words[slot][16]) begin
        drops++;
      end else begin
        kept++;
      end
    end
    $display("late plan %s: %0d slots kept, %0d dropped", plan, kept, drops);

    watchdog_cycles = case_slots * SLOT_CORE_CYCLES + 100000;
    write_config(0);
    settle_after_write();
    fork
      begin
        for (int slot = 1; slot < case_slots; slot++) begin
          while (rx_progress[slot - 1] < 20) @(negedge clk_ctl);
          write_config(slot);
        end
      end
      begin
        int dropped_so_far = 0;
        for (int slot = 0; slot < case_slots; slot++) begin
          if (late_words[slot][16]) begin
            dropped_so_far++;
          end else begin
            expect_slot(slot, slot);
          end
          send_framed_slot(slot, slot, REAL_TIME_SPACING);
          check_register(REG_DROP_COUNT, 32'(dropped_so_far), $sformatf("DROP_COUNT after slot %0d's chips", slot));
        end
      end
      begin
        for (int slot = 0; slot < case_slots; slot++) begin
          while (rx_progress[slot] <= CHIPS) @(negedge clk_core);
          send_response(slot, BEATS, BEATS - 1,
                        field1_cycle[slot] + RESPONSE_DEADLINE + late_words[slot][15:0] - BEATS - 4);
        end
      end
      pivot_monitor();
    join_any
    wait_for_slots(kept);
    if (drops != 0) status_expected |= STATUS_OVERRUN;
    final_checks(kept, drops);
  endtask
