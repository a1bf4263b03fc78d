// Slice ingress: pin registers, the write and read stream FIFOs and their credits.
// The top holds four credits per stream and sends only against a credit, so each FIFO
// always has room for the entry in its pin register. A credit pulse leaves the slice
// one cycle after its entry is popped.
module ce_slice_ingress (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            req_valid,
  input  logic            req_marker,
  input  logic [8:0]      req_line,
  input  logic [3:0]      req_mask,
  input  logic [127:0]    req_data,
  output logic            req_credit,

  input  logic            rd_valid,
  input  logic [8:0]      rd_line,
  output logic            rd_credit,

  output logic            write_valid,
  output logic            write_marker,
  output logic [8:0]      write_line,
  output logic [3:0]      write_mask,
  output logic [127:0]    write_data,
  output logic [8:0]      write_offset,
  output logic            write_in_dump,
  output logic [1:0][8:0] next_offset,
  output logic [1:0]      next_in_dump,
  output logic [1:0][8:0] next_line,
  input  logic            write_pop,

  output logic            read_valid,
  output logic [8:0]      read_line,
  output logic [1:0][8:0] read_next_line,
  input  logic            read_pop
);

  localparam int WRITE_WIDTH = 1 + 9 + 4 + 128 + 9 + 1;

  // Pin registers
  logic         req_valid_q;
  logic         req_marker_q;
  logic [8:0]   req_line_q;
  logic [3:0]   req_mask_q;
  logic [127:0] req_data_q;
  logic         rd_valid_q;
  logic [8:0]   rd_line_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid_q <= 1'b0;
      req_marker_q <= 1'b0;
      req_line_q <= '0;
      req_mask_q <= '0;
      req_data_q <= '0;
      rd_valid_q <= 1'b0;
      rd_line_q <= '0;
    end else begin
      req_valid_q <= req_valid;
      req_marker_q <= req_marker;
      req_line_q <= req_line;
      req_mask_q <= req_mask;
      req_data_q <= req_data;
      rd_valid_q <= rd_valid;
      rd_line_q <= rd_line;
    end
  end

  // Each write is tagged with its offset into the range of the last marker before it,
  // which keeps the subtraction out of the merge buffer's match cycle.
  logic [8:0] marker_first;
  logic [9:0] marker_count;
  logic [8:0] push_offset;
  logic       push_in_dump;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_first <= '0;
      marker_count <= '0;
    end else if (req_valid_q && req_marker_q) begin
      marker_first <= req_line_q;
      marker_count <= req_data_q[9:0];
    end
  end

  assign push_offset = req_line_q - marker_first;
  assign push_in_dump = {1'b0, push_offset} < marker_count;

  // Write stream FIFO
  // The head's tag fields are also kept in a register of their own, loaded from the entry
  // that will be at the head next cycle, so the merge buffer's match starts from flops.
  localparam int TAG_WIDTH = 1 + 9 + 4 + 9 + 1;

  logic [1:0]             write_head;
  logic [1:0]             write_tail;
  logic [2:0]             write_count;
  logic [WRITE_WIDTH-1:0] write_entry [4];
  logic [TAG_WIDTH-1:0]   push_tag;
  logic [TAG_WIDTH-1:0]   next_tag;
  logic [1:0]             next_head;
  logic [2:0]             next_count;
  logic                   head_valid;
  logic [TAG_WIDTH-1:0]   head_tag;

  assign push_tag = {req_marker_q, req_line_q, req_mask_q, push_offset, push_in_dump};

  for (genvar e = 0; e < 4; e++) begin : g_write_entry
    logic                   entry_clk;
    logic [WRITE_WIDTH-1:0] entry_q;

    ce_clock_gate u_gate (
      .clk         (clk),
      .enable      ((req_valid_q && write_tail == e) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {req_data_q, push_tag};
      end
    end

    assign write_entry[e] = entry_q;
  end

  assign next_head = write_head + 2'(write_pop);
  assign next_count = write_count + 3'(req_valid_q) - 3'(write_pop);

  // Tag of the next head, with the late pop as the last select
  logic [TAG_WIDTH-1:0] stay_tag;
  logic [TAG_WIDTH-1:0] pop_tag;
  logic [1:0]           second_head;

  assign second_head = write_head + 2'd1;
  assign stay_tag = write_count == 3'd0 ? push_tag : head_tag;

  always_comb begin
    pop_tag = '0;
    if (write_count == 3'd1) begin
      pop_tag = push_tag;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (second_head == 2'(e)) begin
          pop_tag = pop_tag | write_entry[e][TAG_WIDTH-1:0];
        end
      end
    end
  end

  assign next_tag = write_pop ? pop_tag : stay_tag;
  assign next_offset[0] = stay_tag[9:1];
  assign next_offset[1] = pop_tag[9:1];
  assign next_in_dump[0] = stay_tag[0];
  assign next_in_dump[1] = pop_tag[0];
  assign next_line[0] = stay_tag[22:14];
  assign next_line[1] = pop_tag[22:14];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      head_valid <= 1'b0;
      head_tag <= '0;
      req_credit <= 1'b0;
    end else begin
      if (req_valid_q) begin
        write_tail <= write_tail + 2'd1;
      end
      write_head <= next_head;
      write_count <= next_count;
      head_valid <= next_count != 3'd0;
      head_tag <= next_tag;
      req_credit <= write_pop;
    end
  end

  logic [127:0] head_data;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < 4; e++) begin
      if (write_head == 2'(e)) begin
        head_data = head_data | write_entry[e][WRITE_WIDTH-1:TAG_WIDTH];
      end
    end
  end

  assign write_valid = head_valid;
  assign {write_marker, write_line, write_mask, write_offset, write_in_dump} = head_tag;
  assign write_data = head_data;

  // Read stream FIFO, with the same head register
  logic [1:0] read_head;
  logic [1:0] read_tail;
  logic [2:0] read_count;
  logic [8:0] read_entry [4];
  logic [1:0] read_next_head;
  logic [2:0] read_next_count;
  logic       read_head_valid;
  logic [8:0] read_head_line;

  assign read_next_head = read_head + 2'(read_pop);
  assign read_next_count = read_count + 3'(rd_valid_q) - 3'(read_pop);

  // Line of the next head, for a pop and for none
  logic [1:0] read_second_head;

  assign read_second_head = read_head + 2'd1;
  assign read_next_line[0] = read_count == 3'd0 ? rd_line_q : read_head_line;
  assign read_next_line[1] = read_count == 3'd1 ? rd_line_q : read_entry[read_second_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_head_valid <= 1'b0;
      read_head_line <= '0;
      rd_credit <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        read_entry[e] <= '0;
      end
    end else begin
      if (rd_valid_q) begin
        read_entry[read_tail] <= rd_line_q;
        read_tail <= read_tail + 2'd1;
      end
      read_head <= read_next_head;
      read_count <= read_next_count;
      read_head_valid <= read_next_count != 3'd0;
      read_head_line <= read_pop ? read_next_line[1] : read_next_line[0];
      rd_credit <= read_pop;
    end
  end

  assign read_valid = read_head_valid;
  assign read_line = read_head_line;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (reset_seen)
  );

  // Head register checks
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) head_valid == (write_count != 3'd0));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    head_valid |-> head_tag == write_entry[write_head][TAG_WIDTH-1:0]);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    read_head_valid |-> read_head_line == read_entry[read_head]);

  // Credit checks
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) write_count + 3'(req_valid_q) <= 3'd4);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) read_count + 3'(rd_valid_q) <= 3'd4);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) write_pop |-> head_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) read_pop |-> read_head_valid);

endmodule
