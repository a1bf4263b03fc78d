// Bank pipeline: read-modify-write of one bank's width-split macro pair.
// An issued operation reads its row (cycle 0), and in the merge cycle the entry's dwords
// replace the macro data, or the newest line of that row still waiting for the macro. The
// merged line then waits, in issue order, in one of three queue places until a cycle with
// no issue leaves the port free, and is written to both halves.
module ce_bank_pipe (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic         issue_dump,
  input  logic         issue_write_back,
  input  logic [7:0]   issue_row,
  input  logic [3:0]   issue_mask,
  input  logic [127:0] issue_data,
  output logic         read_place,
  output logic         retire_place,

  output logic         access_dump,
  output logic         merge_dump,
  output logic [127:0] merge_line
);

  // Waiting queue, with one-hot head and tail places
  logic [2:0]   queue_used;
  logic [2:0]   queue_written;
  logic [7:0]   queue_row [3];
  logic [127:0] queue_line [3];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [1:0]   queue_count;
  logic         queue_ready;
  logic [7:0]   head_row;
  logic [127:0] head_line;

  always_comb begin
    head_row = '0;
    head_line = '0;
    for (int place = 0; place < 3; place++) begin
      if (queue_head[place]) begin
        head_row = head_row | queue_row[place];
        head_line = head_line | queue_line[place];
      end
    end
  end

  assign queue_ready = (queue_head & queue_used & queue_written) != 3'd0;

  // A retirement leaves one place free so that a dump read taking an entry does not wait.
  assign read_place = queue_count != 2'd3;
  assign retire_place = queue_count < 2'd2 && !queue_ready;

  // Pick
  logic issue_read;
  logic write_pick;

  assign issue_read = issue_dump || issue_mask != 4'hf;
  assign write_pick = !issue_valid && queue_ready;

  // Macro pins and access stage
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         access_valid;
  logic         access_dump_q;
  logic         access_write_back;
  logic [2:0]   access_place;
  logic [3:0]   access_mask;
  logic [127:0] access_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_row <= '0;
      access_valid <= 1'b0;
      access_dump_q <= 1'b0;
      access_write_back <= 1'b0;
      access_place <= '0;
      access_mask <= '0;
    end else begin
      macro_enable <= issue_valid ? issue_read : write_pick;
      macro_write <= write_pick;
      macro_row <= issue_valid ? issue_row : head_row;
      access_valid <= issue_valid;
      access_dump_q <= issue_valid && issue_dump;
      access_write_back <= issue_valid && issue_write_back;
      access_place <= queue_tail;
      access_mask <= issue_valid ? issue_mask : 4'd0;
    end
  end

  assign access_dump = access_dump_q;

  logic access_clk;
  logic write_data_clk;

  ce_clock_gate u_access_gate (
    .clk         (clk),
    .enable      ((issue_valid && issue_write_back) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!reset_n) begin
      access_data <= '0;
    end else begin
      access_data <= issue_data;
    end
  end

  ce_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_pick || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!reset_n) begin
      macro_write_data <= '0;
    end else begin
      macro_write_data <= head_line;
    end
  end

  // Macro pair
  ce_sram_256x64 u_sram_lo (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_row),
    .write_data   (macro_write_data[63:0]),
    .read_data    (macro_read_data[63:0])
  );

  ce_sram_256x64 u_sram_hi (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_row),
    .write_data   (macro_write_data[127:64]),
    .read_data    (macro_read_data[127:64])
  );

  // Forwarding select
  // The operation's own place is the newest one in use, so it is left out of the search.
  logic [2:0] forward_hit;
  logic [2:0] forward_newest;

  always_comb begin
    for (int place = 0; place < 3; place++) begin
      forward_hit[place] = queue_used[place] && queue_row[place] == macro_row
                           && !(access_write_back && access_place[place]);
    end
  end

  always_comb begin
    logic [2:0] place;
    forward_newest = '0;
    place = queue_head;
    for (int position = 0; position < 3; position++) begin
      if ((forward_hit & place) != 3'd0) begin
        forward_newest = place;
      end
      place = {place[1:0], place[2]};
    end
  end

  // Merge stage, with one set of selects per dword
  logic            merge_valid;
  logic            merge_dump_q;
  logic            merge_write_back;
  logic [2:0]      merge_place;
  logic [3:0]      select_entry;
  logic [3:0]      select_macro;
  logic [2:0][3:0] select_queue;
  logic [127:0]    merge_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_dump_q <= 1'b0;
      merge_write_back <= 1'b0;
      merge_place <= '0;
      select_entry <= '0;
      select_macro <= '0;
      select_queue <= '0;
    end else begin
      merge_valid <= access_valid;
      merge_dump_q <= access_dump_q;
      merge_write_back <= access_write_back;
      merge_place <= access_place;
      select_entry <= access_mask;
      select_macro <= ~access_mask & {4{forward_newest == 3'd0}};
      for (int place = 0; place < 3; place++) begin
        select_queue[place] <= ~access_mask & {4{forward_newest[place]}};
      end
    end
  end

  logic merge_clk;

  ce_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (access_write_back || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!reset_n) begin
      merge_data <= '0;
    end else begin
      merge_data <= access_data;
    end
  end

  // Merge
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      merge_line[32*d +: 32] = (merge_data[32*d +: 32] & {32{select_entry[d]}})
                             | (macro_read_data[32*d +: 32] & {32{select_macro[d]}})
                             | (queue_line[0][32*d +: 32] & {32{select_queue[0][d]}})
                             | (queue_line[1][32*d +: 32] & {32{select_queue[1][d]}})
                             | (queue_line[2][32*d +: 32] & {32{select_queue[2][d]}});
    end
  end

  assign merge_dump = merge_valid && merge_dump_q;

  // Queue control
  logic reserve;
  logic written;

  assign reserve = issue_valid && issue_write_back;
  assign written = merge_valid && merge_write_back;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_used <= '0;
      queue_written <= '0;
      queue_head <= 3'b001;
      queue_tail <= 3'b001;
      queue_count <= '0;
    end else begin
      if (reserve) begin
        queue_used <= queue_used | queue_tail;
        queue_written <= (queue_written & ~queue_tail) | (written ? merge_place : 3'd0);
        queue_tail <= {queue_tail[1:0], queue_tail[2]};
        queue_count <= queue_count + 2'd1;
      end else begin
        queue_written <= queue_written | (written ? merge_place : 3'd0);
      end
      if (write_pick) begin
        queue_used <= queue_used & ~queue_head;
        queue_head <= {queue_head[1:0], queue_head[2]};
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  for (genvar place = 0; place < 3; place++) begin : g_queue_place
    logic         row_clk;
    logic         line_clk;
    logic [7:0]   row_q;
    logic [127:0] line_q;

    ce_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((reserve && queue_tail[place]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        row_q <= '0;
      end else begin
        row_q <= issue_row;
      end
    end

    ce_clock_gate u_line_gate (
      .clk         (clk),
      .enable      ((written && merge_place[place]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!reset_n) begin
        line_q <= '0;
      end else begin
        line_q <= merge_line;
      end
    end

    assign queue_row[place] = row_q;
    assign queue_line[place] = line_q;
  end

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (reset_seen)
  );

  // Queue checks
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) reserve |-> (queue_used & queue_tail) == 3'd0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) written |-> (queue_used & merge_place) != 3'd0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    queue_count == 2'(queue_used[0]) + 2'(queue_used[1]) + 2'(queue_used[2]));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) issue_valid && issue_dump |-> read_place);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    issue_valid && !issue_dump |-> retire_place && issue_write_back);

endmodule
