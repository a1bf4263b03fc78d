// Dump sequencer: waits for ring space, writes the header beat and then issues
// the dump reads, one beat a cycle (slices 0 and 1 for even beats, 2 and 3 for odd
// ones). A read goes out only under both slices' read credits, with at most four
// lines of each slice not yet paired, and with a dump-buffer slot reserved for its
// beat. The two lines of each beat meet in a small FIFO per slice, bypassed when
// empty, and leave together through the beat register. A slot is released one
// cycle after its beat leaves the dump buffer, which keeps axi_wready off the count.
module ce_dump_seq (
  input  logic              clk,
  input  logic              rst_n,

  // Accepted dump, straight from the command port registers
  input  logic              dump_start,
  input  logic [1:0]        command_ring,
  input  logic [9:0]        command_first,
  input  logic [10:0]       command_beats,
  output logic              dump_done,

  // Ring space, registered in the ring unit
  input  logic [3:0][10:0]  ring_free_beats,
  input  logic [3:0]        ring_room,
  input  logic              snapshot_idle,

  // Space grant
  output logic              grant,
  output logic [1:0]        grant_ring,
  output logic [10:0]       grant_beats,
  output logic              reserve,
  output logic [1:0]        reserve_ring,
  output logic [10:0]       reserve_beats,
  input  logic [15:0]       reserve_version,
  output logic              dump_waiting,

  // Slice read streams
  output logic [3:0]        rd_valid,
  output logic [3:0][8:0]   rd_line,
  input  logic [3:0]        rd_credit,
  input  logic [3:0]        dmp_valid,
  input  logic [3:0][127:0] dmp_data,

  // Beat register
  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic              beat_clean,
  input  logic              beat_taken
);

  localparam int PAIR_DEPTH = 4;
  localparam int BUFFER_BEATS = 128;

  // Dump state
  logic        pending_q;
  logic        active_q;
  logic [1:0]  ring_q;
  logic [9:0]  first_q;
  logic [10:0] beats_q;
  logic [10:0] total_q;
  logic        reserve_q;
  logic [1:0]  reserve_prev_q;
  logic [10:0] issued_q;
  logic [10:0] formed_q;
  logic [9:0]  read_beat_q;
  logic        expect_parity_q;

  // Space grant
  logic        want;
  logic [1:0]  want_ring;
  logic [9:0]  want_first;
  logic [10:0] want_beats;
  logic [11:0] want_total;

  // The space check starts from a copy of the command held here, not from the
  // command's port register at the west edge, because the wire from there and
  // the check together missed the clock by 28 ps at placement. It costs the
  // snapshot one cycle.
  assign want = pending_q;
  assign want_ring = ring_q;
  assign want_first = first_q;
  assign want_beats = beats_q;
  assign want_total = {1'b0, want_beats} + 12'd1;

  // The free count lags a reservation by three cycles, so no grant is given until it has caught up.
  assign grant = want && ring_room[want_ring] && ({1'b0, ring_free_beats[want_ring]} >= want_total)
                 && snapshot_idle && !reserve_q && (reserve_prev_q == 2'd0);
  assign grant_ring = want_ring;
  assign grant_beats = want_total[10:0];

  // Pairing
  logic [3:0]        pair_empty;
  logic [3:0][127:0] pair_head;
  logic [3:0]        line_available;
  logic [3:0][127:0] line_data;
  logic [3:0]        consume;
  logic              form;
  logic              form_last;
  logic              form_clean;
  logic              parity;

  for (genvar s = 0; s < 4; s++) begin : gen_pair
    logic [2:0] count_unused;

    ce_fifo #(.WIDTH(128), .DEPTH(PAIR_DEPTH)) u_pair (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (dmp_valid[s] && !(consume[s] && pair_empty[s])),
      .push_data (dmp_data[s]),
      .pop       (consume[s] && !pair_empty[s]),
      .head      (pair_head[s]),
      .empty     (pair_empty[s]),
      .count     (count_unused)
    );

    assign line_available[s] = !pair_empty[s] || dmp_valid[s];
    assign line_data[s] = pair_empty[s] ? dmp_data[s] : pair_head[s];
  end

  assign parity = expect_parity_q;
  assign form = active_q && (formed_q != beats_q)
                && line_available[{parity, 1'b0}] && line_available[{parity, 1'b1}];
  assign form_last = form && (formed_q + 11'd1 == beats_q);
  assign form_clean = form && pair_empty[{parity, 1'b0}] && pair_empty[{parity, 1'b1}];

  always_comb begin
    consume = 4'd0;
    consume[{parity, 1'b0}] = form;
    consume[{parity, 1'b1}] = form;
  end

  // Read issue
  logic [3:0][2:0] read_credit_q;
  logic [3:0][2:0] unpaired_q;
  logic [3:0]      slice_ready;
  logic [3:0]      issue_slice;
  logic [7:0]      reserved_q;
  logic            taken_q;
  logic            issue;
  logic            issue_parity;

  for (genvar s = 0; s < 4; s++) begin : gen_slice_ready
    assign slice_ready[s] = ((read_credit_q[s] != 3'd0) || rd_credit[s])
                            && (unpaired_q[s] - {2'd0, consume[s]} < 3'd4);
  end

  assign issue_parity = read_beat_q[0];
  assign issue = active_q && (issued_q != beats_q)
                 && slice_ready[{issue_parity, 1'b0}] && slice_ready[{issue_parity, 1'b1}]
                 && (reserved_q + {7'd0, reserve_q} < BUFFER_BEATS[7:0]);

  always_comb begin
    issue_slice = 4'd0;
    issue_slice[{issue_parity, 1'b0}] = issue;
    issue_slice[{issue_parity, 1'b1}] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        read_credit_q[s] <= 3'd4;
        unpaired_q[s] <= 3'd0;
      end
      reserved_q <= '0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= beat_taken;
      for (int s = 0; s < 4; s++) begin
        read_credit_q[s] <= read_credit_q[s] + {2'd0, rd_credit[s]} - {2'd0, issue_slice[s]};
        unpaired_q[s] <= unpaired_q[s] + {2'd0, issue_slice[s]} - {2'd0, consume[s]};
      end
      reserved_q <= reserved_q + {7'd0, issue} + {7'd0, reserve_q} - {7'd0, taken_q};
    end
  end

  // Sequencer
  logic dump_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      ring_q <= '0;
      first_q <= '0;
      beats_q <= '0;
      total_q <= '0;
      reserve_q <= 1'b0;
      reserve_prev_q <= '0;
      issued_q <= '0;
      formed_q <= '0;
      read_beat_q <= '0;
      expect_parity_q <= 1'b0;
      dump_done_q <= 1'b0;
    end else begin
      reserve_q <= grant;
      reserve_prev_q <= {reserve_prev_q[0], reserve_q};
      dump_done_q <= form_last;
      if (dump_start) begin
        ring_q <= command_ring;
        first_q <= command_first;
        beats_q <= command_beats;
      end
      if (grant) begin
        pending_q <= 1'b0;
        active_q <= 1'b1;
        total_q <= want_total[10:0];
        issued_q <= '0;
        formed_q <= '0;
        read_beat_q <= want_first;
        expect_parity_q <= want_first[0];
      end else begin
        if (dump_start) begin
          pending_q <= 1'b1;
        end
        if (issue) begin
          issued_q <= issued_q + 11'd1;
          read_beat_q <= read_beat_q + 10'd1;
        end
        if (form) begin
          formed_q <= formed_q + 11'd1;
          expect_parity_q <= !expect_parity_q;
        end
        if (form_last) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  assign dump_done = dump_done_q;
  assign reserve = reserve_q;
  assign reserve_ring = ring_q;
  assign reserve_beats = total_q;
  assign dump_waiting = pending_q;

  // Read-stream output registers
  logic [3:0]      rd_valid_q;
  logic [3:0][8:0] rd_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
      rd_line_q <= '0;
    end else begin
      rd_valid_q <= issue_slice;
      for (int s = 0; s < 4; s++) begin
        if (issue_slice[s]) begin
          rd_line_q[s] <= read_beat_q[9:1];
        end
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_line = rd_line_q;

  // Beat register
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_clean_q;
  logic [255:0] header;

  always_comb begin
    header = '0;
    header[15:0] = reserve_version;
    header[17:16] = ring_q;
    header[41:32] = first_q;
    header[74:64] = beats_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_data_q <= '0;
      beat_clean_q <= 1'b0;
    end else begin
      beat_valid_q <= form || reserve_q;
      beat_clean_q <= form_clean;
      if (form) begin
        beat_data_q <= {line_data[{parity, 1'b1}], line_data[{parity, 1'b0}]};
      end else if (reserve_q) begin
        beat_data_q <= header;
      end
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;
  assign beat_clean = beat_clean_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  // Bounds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(form && reserve_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) reserved_q <= BUFFER_BEATS[7:0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(dmp_valid != 4'd0 && !active_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(dump_start && (pending_q || active_q)));

endmodule
