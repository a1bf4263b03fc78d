// Small FIFO in flops
module ce_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [PTR:0]     write_ptr_q;
  logic [PTR:0]     read_ptr_q;
  logic [PTR:0]     read_ptr_plus_one;

  assign read_ptr_plus_one = read_ptr_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
    end else begin
      if (push) begin
        entry_q[write_ptr_q[PTR-1:0]] <= push_data;
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_plus_one;
      end
    end
  end

  assign head = entry_q[read_ptr_q[PTR-1:0]];
  assign count = write_ptr_q - read_ptr_q;
  assign empty = (write_ptr_q == read_ptr_q);

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  // Overflow and underflow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !pop && count == DEPTH[PTR:0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && empty));

endmodule
