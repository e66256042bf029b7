// Reset synchronizer
module jd_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // Both edges of the reset are delayed by two clock edges, so the flops have no
  // asynchronous clear. The layout's scan stage adds a bypass mux behind stage2_n,
  // so that shifting never clears a chain.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
  end

  assign rst_n = stage2_n;

endmodule
