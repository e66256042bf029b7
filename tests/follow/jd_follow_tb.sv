// The testbench with port checks on the two-lane walk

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

endmodule
