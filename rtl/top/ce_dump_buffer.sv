// Dump buffer: a 128-beat FIFO in two 64x256 macros, even beats in u_sram_even
// and odd beats in u_sram_odd, so a write and a read normally use different macros.
// Every beat is written. A beat that finds the FIFO empty and the W side ready
// also goes straight to W and its slot is skipped. Reads run one beat ahead of W,
// and a read whose data W could not take is issued again.
module ce_dump_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  output logic [255:0] head_data,
  input  logic         head_ready,
  output logic         head_taken,
  output logic         backlog
);

  logic [7:0] write_ptr_q;
  logic [7:0] read_ptr_q;
  logic [7:0] read_next_q;
  logic [7:0] fetch_ptr_q;
  logic       fetched_q;
  logic [7:0] fetched_ptr_q;

  // Head selection
  logic         head_valid;
  logic         buffered;
  logic         head_from_sram;
  logic         head_from_beat;
  logic [255:0] even_data;
  logic [255:0] odd_data;

  assign buffered = (read_ptr_q != write_ptr_q);
  assign head_from_sram = fetched_q && (fetched_ptr_q == read_ptr_q);
  assign head_from_beat = !buffered && beat_valid;
  assign head_valid = head_from_sram || head_from_beat;
  assign head_data = head_from_sram ? (fetched_ptr_q[0] ? odd_data : even_data) : beat_data;
  assign head_taken = head_valid && head_ready;
  assign backlog = buffered;

  // Macro access
  // On a clash the write goes first and the read waits a cycle.
  logic write_now;
  logic fetch_now;

  assign write_now = beat_valid;
  assign fetch_now = (fetch_ptr_q != write_ptr_q) && !(write_now && (fetch_ptr_q[0] == write_ptr_q[0]));

  // Pointers
  // read_next_q always holds read_ptr_q + 1.
  logic       missed;
  logic       bypass_taken;
  logic [7:0] fetch_ptr_step;

  assign missed = fetched_q && !(head_from_sram && head_taken);
  assign bypass_taken = head_from_beat && head_taken;
  assign fetch_ptr_step = fetch_ptr_q + {7'd0, fetch_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_next_q <= 8'd1;
      fetch_ptr_q <= '0;
      fetched_q <= 1'b0;
      fetched_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + {7'd0, write_now};
      if (head_taken) begin
        read_ptr_q <= read_next_q;
        read_next_q <= read_next_q + 8'd1;
      end
      if (missed) begin
        fetch_ptr_q <= read_ptr_q;
      end else if (bypass_taken) begin
        fetch_ptr_q <= read_next_q;
      end else begin
        fetch_ptr_q <= fetch_ptr_step;
      end
      fetched_q <= !missed && fetch_now;
      fetched_ptr_q <= fetch_ptr_q;
    end
  end

  // Macros
  logic       even_write;
  logic       odd_write;
  logic       even_fetch;
  logic       odd_fetch;

  assign even_write = write_now && !write_ptr_q[0];
  assign odd_write = write_now && write_ptr_q[0];
  assign even_fetch = fetch_now && !fetch_ptr_q[0];
  assign odd_fetch = fetch_now && fetch_ptr_q[0];

  ce_sram_64x256 u_sram_even (
    .clk          (clk),
    .enable       (even_write || even_fetch),
    .write_enable (even_write),
    .address      (even_write ? write_ptr_q[6:1] : fetch_ptr_q[6:1]),
    .write_data   (beat_data),
    .read_data    (even_data)
  );

  ce_sram_64x256 u_sram_odd (
    .clk          (clk),
    .enable       (odd_write || odd_fetch),
    .write_enable (odd_write),
    .address      (odd_write ? write_ptr_q[6:1] : fetch_ptr_q[6:1]),
    .write_data   (beat_data),
    .read_data    (odd_data)
  );

  // Occupancy
  logic [7:0] stored;

  assign stored = write_ptr_q - read_ptr_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) stored <= 8'd128);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (fetch_ptr_q - read_ptr_q) <= stored);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(fetched_q && (fetched_ptr_q != read_ptr_q)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) read_next_q == read_ptr_q + 8'd1);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(head_from_beat && fetch_now));

endmodule
