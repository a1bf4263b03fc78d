// Fetch-return pass-through, two register stages without reset
module ce_fetch_pipe (
  input  logic         clk,
  input  logic [528:0] fetch_in,
  output logic [528:0] fetch_out
);

  // Stage one sits at the south pins and stage two at the north pins.
  logic [528:0] fetch_stage1_q;
  logic [528:0] fetch_stage2_q;

  always_ff @(posedge clk) begin
    fetch_stage1_q <= fetch_in;
    fetch_stage2_q <= fetch_stage1_q;
  end

  assign fetch_out = fetch_stage2_q;

endmodule
