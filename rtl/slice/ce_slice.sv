// Constant engine slice: 8 KB of staging RAM in two banks, with its merge buffer.
// Line writes arrive on the write stream and coalesce in the merge buffer, which retires
// them through a read-modify-write pipeline per bank. Dump reads arrive on their own stream,
// pick up any pre-dump entry of their line and leave on dmp_data three cycles after the
// macro read, in the order of the reads.
module ce_slice #(
  parameter int MERGE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic         req_marker,
  input  logic [8:0]   req_line,
  input  logic [3:0]   req_mask,
  input  logic [127:0] req_data,
  output logic         req_credit,

  input  logic         rd_valid,
  input  logic [8:0]   rd_line,
  output logic         rd_credit,

  output logic         dmp_valid,
  output logic [127:0] dmp_data
);

  // Local reset register
  logic slice_reset_n;

  // A plain copy, so that an unknown reset stays unknown here in a four-state run.
  always_ff @(posedge clk) begin
    slice_reset_n <= rst_n;
  end

  // Scan chains are stitched in the layout, so scan_in stays open and scan_out is tied low here.
  assign scan_out = 4'd0;

  // Ingress
  logic            write_valid;
  logic            write_marker;
  logic [8:0]      write_line;
  logic [3:0]      write_mask;
  logic [127:0]    write_data;
  logic [8:0]      write_offset;
  logic            write_in_dump;
  logic [1:0][8:0] next_offset;
  logic [1:0]      next_in_dump;
  logic [1:0][8:0] next_line;
  logic            write_pop;
  logic            read_valid;
  logic [8:0]      read_line;
  logic [1:0][8:0] read_next_line;
  logic            read_pop;

  ce_slice_ingress u_ingress (
    .clk            (clk),
    .reset_n        (slice_reset_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_marker     (req_marker),
    .req_line       (req_line),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .rd_valid       (rd_valid),
    .rd_line        (rd_line),
    .rd_credit      (rd_credit),
    .write_valid    (write_valid),
    .write_marker   (write_marker),
    .write_line     (write_line),
    .write_mask     (write_mask),
    .write_data     (write_data),
    .write_offset   (write_offset),
    .write_in_dump  (write_in_dump),
    .next_offset    (next_offset),
    .next_in_dump   (next_in_dump),
    .next_line      (next_line),
    .write_pop      (write_pop),
    .read_valid     (read_valid),
    .read_line      (read_line),
    .read_next_line (read_next_line),
    .read_pop       (read_pop)
  );

  // Merge buffer
  logic [1:0]        read_place;
  logic [1:0]        retire_place;
  logic [1:0]        issue_valid;
  logic [1:0]        issue_dump;
  logic [1:0]        issue_write_back;
  logic [1:0][7:0]   issue_row;
  logic [1:0][3:0]   issue_mask;
  logic [1:0][127:0] issue_data;

  ce_merge_buffer #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk              (clk),
    .reset_n          (slice_reset_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_marker     (write_marker),
    .write_line       (write_line),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .write_offset     (write_offset),
    .write_in_dump    (write_in_dump),
    .next_offset      (next_offset),
    .next_in_dump     (next_in_dump),
    .next_line        (next_line),
    .write_pop        (write_pop),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .read_next_line   (read_next_line),
    .read_pop         (read_pop),
    .read_place       (read_place),
    .retire_place     (retire_place),
    .issue_valid      (issue_valid),
    .issue_dump       (issue_dump),
    .issue_write_back (issue_write_back),
    .issue_row        (issue_row),
    .issue_mask       (issue_mask),
    .issue_data       (issue_data)
  );

  // Bank pipelines
  logic [1:0]        access_dump;
  logic [1:0]        merge_dump;
  logic [1:0][127:0] merge_line;

  ce_bank_pipe u_bank0 (
    .clk              (clk),
    .reset_n          (slice_reset_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid[0]),
    .issue_dump       (issue_dump[0]),
    .issue_write_back (issue_write_back[0]),
    .issue_row        (issue_row[0]),
    .issue_mask       (issue_mask[0]),
    .issue_data       (issue_data[0]),
    .read_place       (read_place[0]),
    .retire_place     (retire_place[0]),
    .access_dump      (access_dump[0]),
    .merge_dump       (merge_dump[0]),
    .merge_line       (merge_line[0])
  );

  ce_bank_pipe u_bank1 (
    .clk              (clk),
    .reset_n          (slice_reset_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid[1]),
    .issue_dump       (issue_dump[1]),
    .issue_write_back (issue_write_back[1]),
    .issue_row        (issue_row[1]),
    .issue_mask       (issue_mask[1]),
    .issue_data       (issue_data[1]),
    .read_place       (read_place[1]),
    .retire_place     (retire_place[1]),
    .access_dump      (access_dump[1]),
    .merge_dump       (merge_dump[1]),
    .merge_line       (merge_line[1])
  );

  // Dump output
  ce_dump_output u_dump_output (
    .clk        (clk),
    .reset_n    (slice_reset_n),
    .scan_en    (scan_en),
    .merge_dump (merge_dump),
    .merge_line (merge_line),
    .dmp_valid  (dmp_valid),
    .dmp_data   (dmp_data)
  );

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (slice_reset_n),
    .checking (reset_seen)
  );

  // Dump latency: dmp_valid follows each macro access of a dump read by exactly three cycles.
  assert property (@(posedge clk) disable iff (slice_reset_n !== 1'b1 || !reset_seen) dmp_valid == $past(access_dump != 2'd0, 3));
  assert property (@(posedge clk) disable iff (slice_reset_n !== 1'b1 || !reset_seen) access_dump != 2'b11);

endmodule
