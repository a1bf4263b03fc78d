// Enables a unit's assertions once its reset has been held for four cycles
module ce_reset_watch (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  // A synchronized reset can pulse high for a cycle or two after power-up, before the reset pin has
  // reached it, so a reset seen in those cycles may not yet have cleared every register. Four
  // cycles in a row can only come from the pin. The counter feeds only assertions, and synthesis
  // removes it.
  logic [2:0] low_cycles = 3'd0;
  logic       seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
    if (low_cycles == 3'd4) begin
      seen <= 1'b1;
    end
  end

  assign checking = seen;

endmodule
