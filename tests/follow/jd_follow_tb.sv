// The testbench with port checks on the two-lane walk and the rotation store

module jd_follow_tb;
  import jd_pkg::*;

  jd_tb bench ();

  // Rotation cells: a load never meets a write-back, a read-back never meets
  // a stream element
  for (genvar index = 0; index < ROT_CELLS; index++) begin : cell_check
    always @(posedge bench.clk_core) begin
      if (bench.dut.u_array.rot[index].u_cell.load_valid && bench.dut.u_array.rot[index].u_cell.write_valid) begin
        bench.fail($sformatf("cell %0d: load at position %0d meets a write-back at %0d", index,
                             bench.dut.u_array.rot[index].u_cell.load_pos,
                             bench.dut.u_array.rot[index].u_cell.write_pos));
      end
      if (bench.dut.u_array.rot[index].u_cell.unload_read && bench.dut.u_array.rot[index].u_cell.in_valid) begin
        bench.fail($sformatf("cell %0d: read-back at position %0d meets a stream element at %0d", index,
                             bench.dut.u_array.rot[index].u_cell.unload_pos,
                             bench.dut.u_array.rot[index].u_cell.in_pos));
      end
    end
  end

  // Lanes and macro ports
  always @(posedge bench.clk_core) begin
    if (bench.dut.u_array.load_valid && bench.dut.u_array.load2_valid
        && bench.dut.u_array.load_cell == bench.dut.u_array.load2_cell) begin
      bench.fail($sformatf("both lanes load cell %0d", bench.dut.u_array.load_cell));
    end
    if (bench.dut.u_seq.vec_issue_load && (bench.dut.u_seq.unl2_arrive || bench.dut.u_seq.copy_arrive)) begin
      bench.fail("a vector load meets a burst write on port 0");
    end
  end

  // Rotation accesses against the other users of each port
  // The u_resp, u_burst1 and factor ports are checked at their pins, where
  // the loser of a meeting would vanish. The u_gen_a and u_gen_b write ports
  // are checked where the sequencer issues, because their pins are muxed
  // inside it.
  string port_users;

  function automatic void add_user(logic used, string name);
    if (used) begin
      port_users = (port_users == "") ? name : {port_users, " and ", name};
    end
  endfunction

  function automatic void check_port(logic rotation_on, logic rotation_write, string port);
    if (rotation_on && port_users != "") begin
      bench.fail($sformatf("rotation %s meets %s on %s", rotation_write ? "write" : "fetch", port_users, port));
    end
  endfunction

  always @(posedge bench.clk_core) begin
    if (bench.dut.core_rst_sync_n) begin

      // u_resp port 0
      port_users = "";
      add_user(bench.dut.resp_z_on, "a back-substitution read");
      add_user(bench.dut.resp_bst_on, "a vector lane access");
      add_user(!bench.dut.rsp_csb, "a band lane load");
      add_user(!bench.dut.ri_csb, "a response write");
      check_port(bench.dut.resp_rot_on, !bench.dut.rot_web, "u_resp port 0");

      // u_burst1 port 0
      // The burst writer takes the port only in cycles that the sequencer
      // leaves free, so it can wait but never meet a rotation access.
      port_users = "";
      add_user(bench.dut.bst_req && bench.dut.bst_target == 2'd0, "a vector lane access");
      check_port(bench.dut.rot_burst1, !bench.dut.rot_web, "u_burst1 port 0");

      // Factor macros
      for (int k = 0; k < 4; k++) begin
        port_users = "";
        add_user(bench.dut.fac_req && bench.dut.fac_sel == 2'(k), "a factor write");
        add_user(bench.dut.f_rd && bench.dut.f_sel == 2'(k), "a back-substitution read");
        check_port(bench.dut.rot_req && bench.dut.rot_macro == 3'(4 + k), !bench.dut.rot_web,
                   $sformatf("u_factor%0d port 0", k));
      end

      // u_gen_a and u_gen_b read ports
      port_users = "";
      add_user(bench.dut.u_seq.rd_ga, "a stream read");
      add_user(bench.dut.u_seq.copy_ga, "a copy read");
      add_user(bench.dut.u_seq.bl_rd_ga, "a band lane load");
      check_port(bench.dut.u_seq.fetch_ga, 1'b0, "u_gen_a port 1");
      port_users = "";
      add_user(bench.dut.u_seq.rd_gb, "a stream read");
      check_port(bench.dut.u_seq.fetch_gb, 1'b0, "u_gen_b port 1");

      // u_gen_a and u_gen_b write ports, and the rotation port itself
      port_users = "";
      add_user(bench.dut.u_seq.wb_band && !bench.dut.u_seq.eng_hyp, "a stream write-back");
      add_user(bench.dut.u_seq.unl_arrive, "a band lane read-back");
      check_port(bench.dut.u_seq.queue_pop && bench.dut.u_seq.queue_home == 4'b0001, 1'b1, "u_gen_a port 0");
      port_users = "";
      add_user(bench.dut.u_seq.copy_arrive && bench.dut.u_seq.tag_copy_ga[1], "a copy write");
      add_user(bench.dut.u_seq.wb_band && bench.dut.u_seq.eng_hyp, "a stream write-back");
      check_port(bench.dut.u_seq.queue_pop && bench.dut.u_seq.queue_home == 4'b0010, 1'b1, "u_gen_b port 0");
      port_users = "";
      add_user(bench.dut.u_seq.grant_valid && bench.dut.u_seq.grant_home[12], "a rotation fetch");
      check_port(bench.dut.u_seq.queue_pop && bench.dut.u_seq.queue_home[3], 1'b1, "the rotation port");
    end
  end

  // Rotation scoreboard
  // Every row that the stream issues is named by its step, pass and row, and
  // each cell sees the rows of a phase in that order, so a count per cell
  // names the row at a capture or at a replayed row's start. A capture is
  // followed from the cell through the array and the write queue to its macro
  // word, and the word's owner is kept until the replay reads it.
  localparam int MACROS = 8;
  localparam int KIND_NONE = 0;
  localparam int KIND_ROTATION = 1;
  localparam int KIND_OTHER = 2;

  logic [ROT_CELLS-1:0] cell_capture;
  logic [20:0]          cell_capture_word [ROT_CELLS];
  logic [ROT_CELLS-1:0] cell_take;
  logic [20:0]          cell_take_word [ROT_CELLS];
  logic [ROT_CELLS-1:0] cell_load;

  // Tap 10 is the head of the cell's delay line, where a replayed row takes
  // its word.
  for (genvar index = 0; index < ROT_CELLS; index++) begin : cell_tap
    assign cell_capture[index] = bench.dut.u_array.rot[index].u_cell.capture_valid;
    assign cell_capture_word[index] = bench.dut.u_array.rot[index].u_cell.capture_rotation;
    assign cell_take[index] = bench.dut.u_array.rot[index].u_cell.replaying
                            && bench.dut.u_array.rot[index].u_cell.line_valid[10]
                            && bench.dut.u_array.rot[index].u_cell.line_first[10];
    assign cell_take_word[index] = bench.dut.u_array.rot[index].u_cell.replay_next;
    assign cell_load[index] = bench.dut.u_array.rot[index].u_cell.replay_load;
  end

  // Macro pins by store index
  logic [MACROS-1:0] macro_write;
  logic [8:0]        macro_addr [MACROS];
  logic [31:0]       macro_din [MACROS];

  assign macro_write[0] = !bench.dut.u_resp.csb0 && !bench.dut.u_resp.web0;
  assign macro_write[1] = !bench.dut.u_burst1.csb0 && !bench.dut.u_burst1.web0;
  assign macro_write[2] = !bench.dut.u_gen_a.csb0 && !bench.dut.u_gen_a.web0;
  assign macro_write[3] = !bench.dut.u_gen_b.csb0 && !bench.dut.u_gen_b.web0;
  assign macro_write[4] = !bench.dut.u_factor0.csb0 && !bench.dut.u_factor0.web0;
  assign macro_write[5] = !bench.dut.u_factor1.csb0 && !bench.dut.u_factor1.web0;
  assign macro_write[6] = !bench.dut.u_factor2.csb0 && !bench.dut.u_factor2.web0;
  assign macro_write[7] = !bench.dut.u_factor3.csb0 && !bench.dut.u_factor3.web0;
  assign macro_addr[0] = bench.dut.u_resp.addr0;
  assign macro_addr[1] = bench.dut.u_burst1.addr0;
  assign macro_addr[2] = bench.dut.u_gen_a.addr0;
  assign macro_addr[3] = bench.dut.u_gen_b.addr0;
  assign macro_addr[4] = bench.dut.u_factor0.addr0;
  assign macro_addr[5] = bench.dut.u_factor1.addr0;
  assign macro_addr[6] = bench.dut.u_factor2.addr0;
  assign macro_addr[7] = bench.dut.u_factor3.addr0;
  assign macro_din[0] = bench.dut.u_resp.din0;
  assign macro_din[1] = bench.dut.u_burst1.din0;
  assign macro_din[2] = bench.dut.u_gen_a.din0;
  assign macro_din[3] = bench.dut.u_gen_b.din0;
  assign macro_din[4] = bench.dut.u_factor0.din0;
  assign macro_din[5] = bench.dut.u_factor1.din0;
  assign macro_din[6] = bench.dut.u_factor2.din0;
  assign macro_din[7] = bench.dut.u_factor3.din0;

  function automatic string macro_name(int macro);
    case (macro)
      0: return "u_resp";
      1: return "u_burst1";
      2: return "u_gen_a";
      3: return "u_gen_b";
      default: return $sformatf("u_factor%0d", macro - 4);
    endcase
  endfunction

  // Home codes of the sequencer, -1 for none
  function automatic int home_macro(logic [3:0] home);
    case (home)
      4'b0001: return 2;
      4'b0010: return 3;
      4'b1000: return 0;
      4'b1001: return 1;
      4'b1100: return 4;
      4'b1101: return 5;
      4'b1110: return 6;
      4'b1111: return 7;
      default: return -1;
    endcase
  endfunction

  // A row key is {slot, step, row base, cell, row}.
  function automatic int row_key(int slot, int row_name, int cell_index);
    return ((slot & 16'hFFFF) << 13) | ((row_name >> 4) << 6) | (cell_index << 4) | (row_name & 15);
  endfunction

  // Input row held by the cell: row base plus cell index
  function automatic int row_held(int key);
    return ((key >> 6) & 31) + ((key >> 4) & 3);
  endfunction

  function automatic string row_text(int key);
    return $sformatf("step %0d, pass %0d, row %0d of cell %0d", (key >> 11) & 3, ((key >> 6) & 31) / ROT_CELLS,
                     key & 15, (key >> 4) & 3);
  endfunction

  int slot;
  bit slot_live;
  int rows [$];
  int captured [int];
  int capture_index [ROT_CELLS];
  int take_index [ROT_CELLS];
  int awaiting [ROT_CELLS][$];
  int awaiting_cycle [ROT_CELLS][$];
  int kept [$];
  bit loaded [ROT_CELLS];
  int capture_total;
  int write_total;
  int fetch_total;
  int take_total;

  // owner of each macro word, and the fetches each cell has still to take
  int owner_kind [MACROS][512];
  int owner_key [MACROS][512];
  int owner_cycle [MACROS][512];
  bit owner_read [MACROS][512];
  int fetch_macro [ROT_CELLS][$];
  int fetch_word [ROT_CELLS][$];
  int fetch_kind [ROT_CELLS][$];
  int fetch_key [ROT_CELLS][$];
  int fetch_cycle [ROT_CELLS][$];

  // the rotation write and the fetch issued in the cycle before
  bit          write_due;
  int          write_macro;
  int          write_word;
  logic [20:0] write_rotation;
  int          write_key;
  bit          fetch_due;
  int          fetch_due_cell;
  int          fetch_due_macro;
  int          fetch_due_word;

  function automatic bit rotation_live(int macro, int word);
    return slot_live && owner_kind[macro][word] == KIND_ROTATION && !owner_read[macro][word]
           && (owner_key[macro][word] >> 13) == (slot & 16'hFFFF);
  endfunction

  function automatic string owner_text(int kind, int key, int cycle);
    case (kind)
      KIND_ROTATION: return $sformatf("the rotation of %s (written at cycle %0d)", row_text(key), cycle);
      KIND_OTHER: return $sformatf("other data written at cycle %0d", cycle);
      default: return "no rotation";
    endcase
  endfunction

  task automatic clear_phase();
    rows.delete();
    for (int c = 0; c < ROT_CELLS; c++) begin
      capture_index[c] = 0;
      take_index[c] = 0;
      awaiting[c].delete();
      awaiting_cycle[c].delete();
      loaded[c] = 1'b0;
      fetch_macro[c].delete();
      fetch_word[c].delete();
      fetch_kind[c].delete();
      fetch_key[c].delete();
      fetch_cycle[c].delete();
    end
    kept.delete();
    write_due = 1'b0;
    fetch_due = 1'b0;
  endtask

  initial begin
    slot = 0;
    slot_live = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      for (int w = 0; w < 512; w++) begin
        owner_kind[m][w] = KIND_NONE;
      end
    end
    clear_phase();
  end

  final begin
    $display("rotation store: %0d captures, %0d writes, %0d fetches from macros, %0d replayed rows", capture_total,
             write_total, fetch_total, take_total);
  end

  always @(posedge bench.clk_core) begin
    int key;
    int cell_index;
    int macro;
    bit written;

    if (!bench.dut.core_rst_sync_n) begin
      slot_live = 1'b0;
      captured.delete();
      clear_phase();
    end else begin

      // Phase start
      if (bench.dut.u_seq.pass_start) begin
        if (bench.dut.u_seq.ps_phase[0] && kept.size() != 0) begin
          bench.fail($sformatf("the replay starts before every kept rotation is written (%0d left)", kept.size()));
        end
        if (bench.dut.u_seq.ps_phase == 2'd0) begin
          slot++;
          slot_live = 1'b1;
          captured.delete();
        end
        clear_phase();
      end
      if (bench.dut.u_seq.ps_kill) begin
        slot_live = 1'b0;
      end

      // Rows in stream order
      if (bench.dut.u_seq.issue_stream && bench.dut.u_seq.pos == bench.dut.u_seq.stream_first_pos) begin
        rows.push_back((int'(bench.dut.u_seq.eng_step) << 9) | (int'(bench.dut.u_seq.row_base) << 4)
                       | int'(bench.dut.u_seq.row));
      end

      // Fetch reads at the pins, ahead of this cycle's writes
      if (fetch_due) begin
        if (fetch_due_macro >= 0) begin
          fetch_kind[fetch_due_cell].push_back(owner_kind[fetch_due_macro][fetch_due_word]);
          fetch_key[fetch_due_cell].push_back(owner_key[fetch_due_macro][fetch_due_word]);
          fetch_cycle[fetch_due_cell].push_back(owner_cycle[fetch_due_macro][fetch_due_word]);
          owner_read[fetch_due_macro][fetch_due_word] = 1'b1;
          fetch_total++;
        end else begin
          fetch_kind[fetch_due_cell].push_back(KIND_NONE);
          fetch_key[fetch_due_cell].push_back(0);
          fetch_cycle[fetch_due_cell].push_back(0);
        end
        fetch_macro[fetch_due_cell].push_back(fetch_due_macro);
        fetch_word[fetch_due_cell].push_back(fetch_due_word);
      end
      fetch_due = bench.dut.u_seq.grant_valid;
      fetch_due_cell = int'(bench.dut.u_seq.grant_cell);
      fetch_due_macro = home_macro(bench.dut.u_seq.grant_home[12:9]);
      fetch_due_word = int'(bench.dut.u_seq.grant_home[8:0]);

      // Macro writes: the due rotation write, and everything else
      written = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_write[m]) begin
          if (write_due && write_macro == m && macro_addr[m] == 9'(write_word)
              && macro_din[m][20:0] == write_rotation && !written) begin
            if (rotation_live(m, write_word)) begin
              bench.fail($sformatf("%s word %0d: the rotation of %s overwrites the unread rotation of %s",
                                   macro_name(m), write_word, row_text(write_key), row_text(owner_key[m][write_word])));
            end
            owner_kind[m][write_word] = KIND_ROTATION;
            owner_key[m][write_word] = write_key;
            owner_cycle[m][write_word] = int'(bench.cycle);
            owner_read[m][write_word] = 1'b0;
            written = 1'b1;
            write_total++;
          end else begin
            if (rotation_live(m, int'(macro_addr[m]))) begin
              bench.fail($sformatf("%s word %0d: a write overwrites the unread rotation of %s", macro_name(m),
                                   macro_addr[m], row_text(owner_key[m][macro_addr[m]])));
            end
            owner_kind[m][macro_addr[m]] = KIND_OTHER;
            owner_cycle[m][macro_addr[m]] = int'(bench.cycle);
          end
        end
      end
      if (write_due && !written) begin
        bench.fail($sformatf("the kept rotation of %s never reached %s word %0d", row_text(write_key),
                             macro_name(write_macro), write_word));
      end
      write_due = 1'b0;

      // Replayed rows take their rotations, before this cycle's loads land
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (cell_take[c]) begin
          if (take_index[c] >= rows.size()) begin
            bench.fail($sformatf("cell %0d starts a row that the stream never issued", c));
            continue;
          end
          key = row_key(slot, rows[take_index[c]], c);
          take_index[c]++;
          take_total++;
          if (!loaded[c]) begin
            bench.fail($sformatf("the rotation of %s reaches its cell after the row started", row_text(key)));
          end
          loaded[c] = 1'b0;
          if (fetch_kind[c].size() != 0) begin
            macro = fetch_macro[c].pop_front();
            if (macro >= 0 && (fetch_kind[c][0] != KIND_ROTATION || fetch_key[c][0] != key)) begin
              bench.fail($sformatf("%s word %0d, read for %s, held %s", macro_name(macro), fetch_word[c][0],
                                   row_text(key), owner_text(fetch_kind[c][0], fetch_key[c][0], fetch_cycle[c][0])));
            end
            void'(fetch_word[c].pop_front());
            void'(fetch_kind[c].pop_front());
            void'(fetch_key[c].pop_front());
            void'(fetch_cycle[c].pop_front());
          end
          if (!captured.exists(key)) begin
            bench.fail($sformatf("%s takes rotation %06h, the factor pass captured none", row_text(key),
                                 cell_take_word[c]));
          end else if (int'(cell_take_word[c]) != captured[key]) begin
            bench.fail($sformatf("%s takes rotation %06h, the factor pass captured %06h", row_text(key),
                                 cell_take_word[c], captured[key]));
          end
        end
        if (cell_load[c]) begin
          loaded[c] = 1'b1;
        end
      end

      // Captures at the cells
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (cell_capture[c]) begin
          if (capture_index[c] >= rows.size()) begin
            bench.fail($sformatf("cell %0d starts a row that the stream never issued", c));
          end else begin
            key = row_key(slot, rows[capture_index[c]], c);
            captured[key] = int'(cell_capture_word[c]);
            awaiting[c].push_back(key);
            awaiting_cycle[c].push_back(int'(bench.cycle));
            capture_total++;
          end
          capture_index[c]++;
        end
      end

      // Captures leaving the array, and the ones kept for the store
      if (bench.dut.u_seq.arr_capture_valid) begin
        cell_index = int'(bench.dut.u_seq.arr_capture_cell);
        if (awaiting[cell_index].size() == 0) begin
          bench.fail($sformatf("the array hands out a capture of cell %0d that the cell never made", cell_index));
        end else begin
          key = awaiting[cell_index].pop_front();
          void'(awaiting_cycle[cell_index].pop_front());
          if (int'(bench.dut.u_seq.arr_capture_rotation) != captured[key]) begin
            bench.fail($sformatf("the capture of %s leaves the array as %06h, the cell gave %06h", row_text(key),
                                 bench.dut.u_seq.arr_capture_rotation, captured[key]));
          end
          if (bench.dut.u_seq.capture_keep) begin
            kept.push_back(key);
            if (row_held(key) >= ((((key >> 11) & 3) == 0) ? P : 16)) begin
              bench.fail($sformatf("the capture of %s is kept, but its cell holds no row in that pass",
                                   row_text(key)));
            end
          end
        end
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (awaiting[c].size() != 0 && int'(bench.cycle) - awaiting_cycle[c][0] > ROT_CELLS + 2) begin
          bench.fail($sformatf("the capture of %s is lost in the array", row_text(awaiting[c][0])));
          void'(awaiting[c].pop_front());
          void'(awaiting_cycle[c].pop_front());
        end
      end

      // Write queue
      if (bench.dut.u_seq.capture_keep && !bench.dut.u_seq.queue_pop
          && bench.dut.u_seq.queue_count >= 4'(bench.dut.u_seq.QUEUE_DEPTH)) begin
        bench.fail($sformatf("the rotation write queue overflows at %0d entries", bench.dut.u_seq.queue_count));
      end
      if (bench.dut.u_seq.queue_pop) begin
        if (kept.size() == 0) begin
          bench.fail("a rotation write leaves the queue with no capture behind it");
        end else begin
          write_due = 1'b1;
          write_key = kept.pop_front();
          write_macro = home_macro(bench.dut.u_seq.queue_home);
          write_word = int'(bench.dut.u_seq.queue_word);
          write_rotation = bench.dut.u_seq.queue_rotation;
        end
      end
    end
  end

endmodule
