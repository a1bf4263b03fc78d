// Dump line register and the slice's dump output port register
module ce_dump_output (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [1:0]        merge_dump,
  input  logic [1:0][127:0] merge_line,

  output logic              dmp_valid,
  output logic [127:0]      dmp_data
);

  logic         dump_valid;
  logic [127:0] dump_line;
  logic         dump_clk;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dump_valid <= 1'b0;
      dmp_valid <= 1'b0;
    end else begin
      dump_valid <= merge_dump != 2'd0;
      dmp_valid <= dump_valid;
    end
  end

  // Dump line
  ce_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (merge_dump != 2'd0 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (!reset_n) begin
      dump_line <= '0;
    end else begin
      dump_line <= merge_dump[1] ? merge_line[1] : merge_line[0];
    end
  end

  // Output port register
  ce_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (dump_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      dmp_data <= '0;
    end else begin
      dmp_data <= dump_line;
    end
  end

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (reset_seen)
  );

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) merge_dump != 2'b11);

endmodule
