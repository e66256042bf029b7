// Chip sample FIFO from rx_clk to clk_core, 16 entries with Gray-coded pointers.
// The rx port is registered on rx_clk, and each registered chip is written if
// the FIFO has room. An rx reset only closes the port: the FIFO keeps every
// chip taken before it, and the next chip written carries broken = 1. A chip
// that finds the FIFO full is lost, and the next chip written carries lost = 1.
// Resets, runs of lost chips, lost first chips of field 0 and first chips of
// field 0 written are also counted and cross in Gray code, so the core learns
// of a reset or a loss with no later chip and of every slot whose first chip
// was lost. Only the core reset clears the FIFO.
module jd_rx_fifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        port_open,
  input  logic        w_valid,
  input  logic [25:0] w_data,

  input  logic        rclk,
  input  logic        rrst_n,
  output logic        r_valid,
  input  logic        r_ready,
  output logic [27:0] r_data,
  output logic [4:0]  r_breaks,
  output logic [4:0]  r_losses,
  output logic [3:0]  r_lost_slots,
  output logic [4:0]  r_firsts
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // Port registers
  // port_open is the rx reset after its synchronizer, so a chip at the second
  // rx_clk edge after the reset pin falls is still taken and written.
  logic        chip_valid;
  logic [25:0] chip_data;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      chip_valid <= 1'b0;
      chip_data <= '0;
    end else begin
      chip_valid <= w_valid & port_open;
      chip_data <= w_data;
    end
  end

  // Write side
  logic [27:0] entries [0:DEPTH-1];
  logic [4:0]  write_count;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_at_write;
  logic        full;
  logic        written;
  logic        lost;
  logic        broken;

  assign full = write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};
  assign written = chip_valid & ~full;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_count <= '0;
      write_gray <= '0;
      lost <= 1'b0;
    end else if (chip_valid) begin
      if (full) begin
        lost <= 1'b1;
      end else begin
        write_count <= write_count + 5'd1;
        write_gray <= to_gray(write_count + 5'd1);
        lost <= 1'b0;
      end
    end
  end

  // Reset breaks
  // A break begins while the port is closed, unless one is already waiting for
  // its next chip. The last chip taken before the reset can be written in the
  // same cycle, and it goes ahead of the new break.
  logic [4:0] break_count;
  logic [4:0] break_gray;
  logic       break_begins;

  assign break_begins = ~port_open & (~broken | written);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      broken <= 1'b0;
      break_count <= '0;
      break_gray <= '0;
    end else begin
      if (break_begins) begin
        break_count <= break_count + 5'd1;
        break_gray <= to_gray(break_count + 5'd1);
      end
      if (!port_open) begin
        broken <= 1'b1;
      end else if (written) begin
        broken <= 1'b0;
      end
    end
  end

  // Loss and first-chip counts
  // The loss and break counts move at least one rx_clk cycle before the write
  // pointer passes the next chip written, so the core sees each of them no
  // later than the entry that follows it.
  logic [4:0] loss_count;
  logic [4:0] loss_gray;
  logic [3:0] lost_slot_count;
  logic [3:0] lost_slot_gray;
  logic [4:0] first_count;
  logic [4:0] first_gray;
  logic       chip_starts_slot;

  assign chip_starts_slot = chip_data[25] & ~chip_data[24];

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      loss_count <= '0;
      loss_gray <= '0;
      lost_slot_count <= '0;
      lost_slot_gray <= '0;
      first_count <= '0;
      first_gray <= '0;
    end else if (chip_valid && full) begin
      if (!lost) begin
        loss_count <= loss_count + 5'd1;
        loss_gray <= to_gray(loss_count + 5'd1);
      end
      if (chip_starts_slot) begin
        lost_slot_count <= lost_slot_count + 4'd1;
        lost_slot_gray <= 4'(to_gray(5'(lost_slot_count + 4'd1)));
      end
    end else if (chip_valid && chip_starts_slot) begin
      first_count <= first_count + 5'd1;
      first_gray <= to_gray(first_count + 5'd1);
    end
  end

  always_ff @(posedge wclk) begin
    if (written) begin
      entries[write_count[3:0]] <= {broken, lost, chip_data};
    end
  end

  // Pointer crossings
  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic [4:0] write_gray_at_read;

  jd_sync #(.WIDTH(5)) u_sync_read_gray (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  jd_sync #(.WIDTH(5)) u_sync_write_gray (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  // Count crossings
  logic [4:0] break_gray_at_read;
  logic [4:0] loss_gray_at_read;
  logic [3:0] lost_slot_gray_at_read;
  logic [4:0] first_gray_at_read;

  jd_sync #(.WIDTH(5)) u_sync_breaks (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (break_gray),
    .q     (break_gray_at_read)
  );

  jd_sync #(.WIDTH(5)) u_sync_losses (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (loss_gray),
    .q     (loss_gray_at_read)
  );

  jd_sync #(.WIDTH(4)) u_sync_lost_slots (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (lost_slot_gray),
    .q     (lost_slot_gray_at_read)
  );

  jd_sync #(.WIDTH(5)) u_sync_firsts (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (first_gray),
    .q     (first_gray_at_read)
  );

  always_comb begin
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      r_breaks[bit_index] = ^(break_gray_at_read >> bit_index);
      r_losses[bit_index] = ^(loss_gray_at_read >> bit_index);
      r_firsts[bit_index] = ^(first_gray_at_read >> bit_index);
    end
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      r_lost_slots[bit_index] = ^(lost_slot_gray_at_read >> bit_index);
    end
  end

  // Read side
  // An entry is read only after its write pointer has crossed, so it has been
  // stable in the write domain for at least two read clocks.
  assign r_valid = read_gray != write_gray_at_read;
  assign r_data = entries[read_count[3:0]];

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (r_valid && r_ready) begin
      read_count <= read_count + 5'd1;
      read_gray <= to_gray(read_count + 5'd1);
    end
  end

endmodule
