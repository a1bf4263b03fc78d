// Reset synchronizer built from two flops without reset
module ce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // The raw reset pin is sampled as data, so its assertion also waits for the clock. Every flop of
  // the engine then has a synchronous reset and a scan twin, and the clock must run during reset.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
