// Merge buffer: holds partial line writes, coalesces later writes to the same line, and
// issues entries to the two bank pipelines. A write is matched in one cycle and applied to
// its entry in the next, with a bypass for back-to-back writes to one line. While a dump is
// open, a write to a line the dump has not read goes only to a held entry of its own, and
// each dump read takes the pre-dump entry of its line along to the bank.
module ce_merge_buffer #(
  parameter int MERGE_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic                 write_marker,
  input  logic [8:0]           write_line,
  input  logic [3:0]           write_mask,
  input  logic [127:0]         write_data,
  input  logic [8:0]           write_offset,
  input  logic                 write_in_dump,
  input  logic [1:0][8:0]      next_offset,
  input  logic [1:0]           next_in_dump,
  input  logic [1:0][8:0]      next_line,
  output logic                 write_pop,

  input  logic                 read_valid,
  input  logic [8:0]           read_line,
  input  logic [1:0][8:0]      read_next_line,
  output logic                 read_pop,

  input  logic [1:0]           read_place,
  input  logic [1:0]           retire_place,
  output logic [1:0]           issue_valid,
  output logic [1:0]           issue_dump,
  output logic [1:0]           issue_write_back,
  output logic [1:0][7:0]      issue_row,
  output logic [1:0][3:0]      issue_mask,
  output logic [1:0][127:0]    issue_data
);

  localparam int HIGH_WATER = MERGE_DEPTH - 4;
  localparam int PAIRS = MERGE_DEPTH * (MERGE_DEPTH - 1) / 2;

  // Unread test against the open dump
  function automatic logic line_unread(
    input logic [8:0] line,
    input logic       open,
    input logic [8:0] first,
    input logic [9:0] served,
    input logic [9:0] count
  );
    logic [9:0] offset;
    offset = {1'b0, line - first};
    return open && offset >= served && offset < count;
  endfunction

  // Pair index into the age bits
  function automatic int pair_index(input int older, input int younger);
    return older * MERGE_DEPTH - older * (older + 1) / 2 + younger - older - 1;
  endfunction

  // Dump state
  logic       dump_open;
  logic [8:0] dump_first;
  logic [9:0] dump_served;
  logic [9:0] dump_count;

  // Entries
  logic [MERGE_DEPTH-1:0] entry_valid;
  logic [MERGE_DEPTH-1:0] entry_post;
  logic [MERGE_DEPTH-1:0] entry_held;
  logic [8:0]             entry_line [MERGE_DEPTH];
  logic [3:0]             entry_mask [MERGE_DEPTH];
  logic [127:0]           entry_data [MERGE_DEPTH];
  logic [5:0]             entry_idle [MERGE_DEPTH];
  logic [PAIRS-1:0]       pair_older;
  logic                   pressure;
  logic [MERGE_DEPTH-1:0] entry_apply;
  logic [MERGE_DEPTH-1:0] entry_alloc;
  logic [MERGE_DEPTH-1:0] entry_issue;

  // Apply stage
  logic                   apply_valid;
  logic [8:0]             apply_line;
  logic [3:0]             apply_mask;
  logic [127:0]           apply_data;
  logic                   apply_post;
  logic [8:0]             apply_offset;
  logic                   apply_in_dump;
  logic [MERGE_DEPTH-1:0] apply_target;

  // Read service
  logic read_bank;
  logic read_pick;

  assign read_bank = read_line[0];
  assign read_pick = read_valid && dump_open && read_place[read_bank];
  assign read_pop = read_pick;

  // Match stage
  logic                   head_marker;
  logic                   head_write;
  logic                   head_unread;
  logic                   head_bypass;
  logic [MERGE_DEPTH-1:0] head_match;
  logic [MERGE_DEPTH-1:0] entry_free;
  logic [MERGE_DEPTH-1:0] first_free;
  logic [MERGE_DEPTH-1:0] head_target;
  logic                   head_accept;
  logic                   head_apply;

  assign head_marker = write_valid && write_marker;
  assign head_write = write_valid && !write_marker;

  // The head's unread test is registered one cycle ahead, against the count served so far,
  // for both the current head and the one behind it. A stale result can only say unread for
  // a line that has just been read, and such a line has no pre-dump entry left, so it
  // matches the same entry either way.
  logic [1:0] next_unread;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_unread[i] = dump_open && next_in_dump[i] && {1'b0, next_offset[i]} >= dump_served;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_unread <= 1'b0;
    end else if (head_marker) begin
      head_unread <= next_in_dump[1] && write_data[9:0] != 10'd0;
    end else begin
      head_unread <= write_pop ? next_unread[1] : next_unread[0];
    end
  end

  // Registered address match
  // Each entry's line is compared a cycle ahead with both lines that can be at the head of
  // each stream next, and the pops choose between the results. The bypass to the apply
  // stage is prepared the same way.
  logic [MERGE_DEPTH-1:0] write_line_match;
  logic [MERGE_DEPTH-1:0] read_line_match;
  logic [8:0]             entry_next_line [MERGE_DEPTH];

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      entry_next_line[e] = entry_apply[e] ? apply_line : entry_line[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_line_match <= '0;
      read_line_match <= '0;
      head_bypass <= 1'b0;
    end else begin
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        write_line_match[e] <= entry_next_line[e] == next_line[write_pop];
        read_line_match[e] <= entry_next_line[e] == read_next_line[read_pop];
      end
      head_bypass <= head_apply && next_line[1] == write_line;
    end
  end

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      head_match[e] = entry_valid[e] && write_line_match[e] && (entry_post[e] || !head_unread);
      entry_free[e] = !entry_valid[e] && !(apply_valid && apply_target[e]);
    end
  end

  always_comb begin
    first_free = '0;
    for (int e = MERGE_DEPTH - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  always_comb begin
    if (head_bypass) begin
      head_target = apply_target;
    end else if (head_match != '0) begin
      head_target = head_match;
    end else begin
      head_target = first_free;
    end
  end

  // A write with an empty mask changes nothing and is dropped here. Any other write waits
  // while no entry is free, even one that could coalesce, to keep the match off the pop path.
  assign head_accept = head_write && (write_mask == 4'd0 || entry_free != '0);
  assign head_apply = head_accept && write_mask != 4'd0;
  assign write_pop = head_marker || head_accept;

  // Apply stage registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
      apply_line <= '0;
      apply_mask <= '0;
      apply_post <= 1'b0;
      apply_offset <= '0;
      apply_in_dump <= 1'b0;
      apply_target <= '0;
    end else begin
      apply_valid <= head_apply;
      apply_line <= write_line;
      apply_mask <= write_mask;
      apply_post <= dump_open;
      apply_offset <= write_offset;
      apply_in_dump <= write_in_dump;
      apply_target <= head_apply ? head_target : '0;
    end
  end

  logic apply_clk;

  ce_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (head_apply || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (!reset_n) begin
      apply_data <= '0;
    end else begin
      apply_data <= write_data;
    end
  end

  // Dump window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dump_open <= 1'b0;
      dump_first <= '0;
      dump_served <= '0;
      dump_count <= '0;
    end else if (head_marker) begin
      dump_open <= write_data[9:0] != 10'd0;
      dump_first <= write_line;
      dump_served <= '0;
      dump_count <= write_data[9:0];
    end else if (read_pick) begin
      dump_open <= dump_served + 10'd1 != dump_count;
      dump_served <= dump_served + 10'd1;
    end
  end

  // Issue selection
  logic [MERGE_DEPTH-1:0] take;
  logic [MERGE_DEPTH-1:0] retire_ready;
  logic [1:0][MERGE_DEPTH-1:0] retire_oldest;
  logic [1:0][MERGE_DEPTH-1:0] retire_choice;
  logic [1:0][MERGE_DEPTH-1:0] retire_current;
  logic [1:0][MERGE_DEPTH-1:0] issue_vector;
  logic [MERGE_DEPTH-1:0] older [MERGE_DEPTH];

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      older[i] = '0;
    end
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      for (int j = i + 1; j < MERGE_DEPTH; j++) begin
        older[i][j] = pair_older[pair_index(i, j)];
        older[j][i] = !pair_older[pair_index(i, j)];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      take[e] = entry_valid[e] && !entry_post[e] && read_line_match[e];
      retire_ready[e] = entry_valid[e] && !entry_held[e] && !apply_target[e]
                        && (entry_mask[e] == 4'hf || entry_idle[e][5] || pressure);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        retire_oldest[b][e] = retire_ready[e] && entry_line[e][0] == b[0];
        for (int j = 0; j < MERGE_DEPTH; j++) begin
          if (j != e && retire_ready[j] && entry_line[j][0] == b[0] && !older[e][j]) begin
            retire_oldest[b][e] = 1'b0;
          end
        end
      end
    end
  end

  // The oldest retirement of each bank is chosen a cycle ahead. A choice that has since been
  // issued by a dump read, or that the apply stage is writing, is passed over.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_choice <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        retire_choice[b] <= retire_oldest[b] & ~entry_issue;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      retire_current[b] = retire_choice[b] & entry_valid & ~apply_target;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      issue_dump[b] = read_pick && read_bank == b[0];
      if (issue_dump[b]) begin
        issue_vector[b] = take;
      end else if (retire_place[b]) begin
        issue_vector[b] = retire_current[b];
      end else begin
        issue_vector[b] = '0;
      end
      issue_valid[b] = issue_dump[b] || (retire_place[b] && retire_current[b] != '0);
      issue_write_back[b] = issue_vector[b] != '0;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      issue_row[b] = issue_dump[b] ? read_line[8:1] : '0;
      issue_mask[b] = '0;
      issue_data[b] = '0;
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        if (issue_vector[b][e]) begin
          issue_row[b] = issue_row[b] | entry_line[e][8:1];
          issue_mask[b] = issue_mask[b] | entry_mask[e];
          issue_data[b] = issue_data[b] | entry_data[e];
        end
      end
    end
  end

  // Entry state
  logic apply_held;

  assign entry_apply = apply_valid ? apply_target : '0;
  assign entry_alloc = entry_apply & ~entry_valid;
  assign entry_issue = issue_vector[0] | issue_vector[1];

  int occupancy;

  always_comb begin
    occupancy = 0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      occupancy = occupancy + int'(entry_valid[e]);
    end
  end

  // An allocation is held only if the dump has still not read the line after this cycle's read.
  assign apply_held = apply_post && dump_open && apply_in_dump && {1'b0, apply_offset} >= dump_served
                      && !(read_pick && read_line == apply_line);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_post <= '0;
      entry_held <= '0;
      pressure <= 1'b0;
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        entry_idle[e] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid & ~entry_issue) | entry_apply;
      pressure <= occupancy > HIGH_WATER;
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        if (entry_alloc[e]) begin
          entry_post[e] <= apply_post;
          entry_held[e] <= apply_held;
        end else begin
          entry_post[e] <= entry_post[e] && !head_marker;
          entry_held[e] <= entry_held[e] && !(read_pick && read_line_match[e]);
        end
        if (entry_apply[e]) begin
          entry_idle[e] <= '0;
        end else if (!entry_idle[e][5]) begin
          entry_idle[e] <= entry_idle[e] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_older <= '0;
    end else begin
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        for (int j = i + 1; j < MERGE_DEPTH; j++) begin
          if (entry_alloc[j]) begin
            pair_older[pair_index(i, j)] <= 1'b1;
          end else if (entry_alloc[i]) begin
            pair_older[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Gated entry storage, one gate for line and mask and one per dword
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
    logic       tag_clk;
    logic [8:0] line_q;
    logic [3:0] mask_q;

    ce_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (entry_apply[e] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!reset_n) begin
        line_q <= '0;
        mask_q <= '0;
      end else begin
        line_q <= apply_line;
        mask_q <= (entry_valid[e] ? mask_q : 4'd0) | apply_mask;
      end
    end

    assign entry_line[e] = line_q;
    assign entry_mask[e] = mask_q;

    for (genvar d = 0; d < 4; d++) begin : g_dword
      logic        dword_clk;
      logic [31:0] dword_q;

      ce_clock_gate u_gate (
        .clk         (clk),
        .enable      ((entry_apply[e] && apply_mask[d]) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (dword_clk)
      );

      always_ff @(posedge dword_clk) begin
        if (!reset_n) begin
          dword_q <= '0;
        end else begin
          dword_q <= apply_data[32*d +: 32];
        end
      end

      assign entry_data[e][32*d +: 32] = dword_q;
    end
  end

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (reset_seen)
  );

  // Invariants
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      entry_valid[e] |-> entry_held[e] == (entry_post[e]
        && line_unread(entry_line[e], dump_open, dump_first, dump_served, dump_count)));
    for (genvar j = e + 1; j < MERGE_DEPTH; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
        entry_valid[e] && entry_valid[j] && entry_line[e] == entry_line[j] |-> entry_held[e] != entry_held[j]);
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (entry_issue & entry_held) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (issue_vector[0] & issue_vector[1]) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (entry_issue & entry_apply) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (head_match & (head_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (take & (take - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) read_pick |-> dump_open);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    read_pick |-> read_line == dump_first + dump_served[8:0]);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) head_marker |-> !dump_open && !apply_post);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    head_write && head_bypass |-> head_match == '0 || head_match == apply_target);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !dump_open |-> entry_held == '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) head_write |-> head_bypass == (apply_valid && apply_line == write_line));
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_match_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      head_write |-> write_line_match[e] == (entry_line[e] == write_line));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      read_valid |-> read_line_match[e] == (entry_line[e] == read_line));
  end
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    head_write && dump_open && write_in_dump && {1'b0, write_offset} >= dump_served |-> head_unread);

endmodule
