// Command port: takes one dump or load at a time and holds cmd_ready low until
// it has finished on the slice side. The port registers load every cycle, so
// acceptance is seen one cycle later from the registered valid and ready.
// cmd_ready is high whenever the engine is idle and out of reset.
module ce_command (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_op,
  input  logic [1:0]  cmd_ring,
  input  logic [9:0]  cmd_first,
  input  logic [10:0] cmd_beats,
  input  logic [39:0] cmd_addr,

  // Accepted command, straight from the port registers
  output logic        dump_start,
  output logic        load_start,
  output logic [1:0]  command_ring,
  output logic [9:0]  command_first,
  output logic [10:0] command_beats,
  output logic [39:5] command_addr,

  input  logic        dump_done,
  input  logic        load_done,

  output logic        load_hold,
  output logic        command_open,
  output logic        dump_open,
  output logic        load_open
);

  // Port registers
  logic        cmd_valid_q;
  logic        cmd_op_q;
  logic [1:0]  cmd_ring_q;
  logic [9:0]  cmd_first_q;
  logic [10:0] cmd_beats_q;
  logic [39:5] cmd_addr_q;
  logic        cmd_ready_q;
  logic        cmd_ready_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_op_q <= 1'b0;
      cmd_ring_q <= '0;
      cmd_first_q <= '0;
      cmd_beats_q <= '0;
      cmd_addr_q <= '0;
      cmd_ready_prev_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_op_q <= cmd_op;
      cmd_ring_q <= cmd_ring;
      cmd_first_q <= cmd_first;
      cmd_beats_q <= cmd_beats;
      cmd_addr_q <= cmd_addr[39:5];
      cmd_ready_prev_q <= cmd_ready_q;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] address_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign address_unused = cmd_addr[4:0];

  // Acceptance
  logic accepted;
  logic nonzero;

  assign accepted = cmd_valid_q && cmd_ready_prev_q;
  assign command_beats = cmd_beats_q[10] ? 11'd1024 : cmd_beats_q;
  assign nonzero = (command_beats != 11'd0);
  assign dump_start = accepted && nonzero && !cmd_op_q;
  assign load_start = accepted && nonzero && cmd_op_q;
  assign command_ring = cmd_ring_q;
  assign command_first = cmd_first_q;
  assign command_addr = cmd_addr_q;

  // Open command
  logic dump_open_q;
  logic load_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_open_q <= 1'b0;
      load_open_q <= 1'b0;
    end else begin
      if (dump_start) begin
        dump_open_q <= 1'b1;
      end else if (dump_done) begin
        dump_open_q <= 1'b0;
      end
      if (load_start) begin
        load_open_q <= 1'b1;
      end else if (load_done) begin
        load_open_q <= 1'b0;
      end
    end
  end

  // Ready while idle
  // The handshake at the pins clears the ready register in the same cycle, so
  // a second command can't be taken before the registered acceptance is seen.
  // This and the load hold below are the only logic between these pins and a
  // flop, one gate each.
  logic taken_now;
  logic ready_next;

  assign taken_now = cmd_valid && cmd_ready_q;
  assign ready_next = !taken_now && !accepted && !dump_open_q && !load_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= ready_next;
    end
  end

  // Updates taken with a load come first, so upd_ready falls from the cycle
  // after the load's handshake until the load ends.
  assign load_hold = (taken_now && cmd_op) || (accepted && cmd_op_q) || load_open_q;

  assign cmd_ready = cmd_ready_q;
  assign command_open = dump_open_q || load_open_q;
  assign dump_open = dump_open_q;
  assign load_open = load_open_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(dump_done && !dump_open_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load_done && !load_open_q));

endmodule
