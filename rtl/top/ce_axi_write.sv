// Snapshot writes on AXI: cuts each snapshot into bursts of at most 16 beats that
// stay inside a 512-byte block and end at the ring's end, where the snapshot wraps
// to the base. Each burst leaves its length for the W side as it is loaded into the
// AW register, so W never waits for an AW handshake, and a last-burst flag for the
// B side at its handshake, so B responses, which return in order, close the
// snapshots in dump order.
module ce_axi_write (
  input  logic         clk,
  input  logic         rst_n,

  // Snapshot start
  input  logic         start,
  input  logic [1:0]   start_ring,
  input  logic [39:5]  start_base,
  input  logic [31:5]  start_size,
  input  logic [31:5]  start_offset,
  input  logic [10:0]  start_beats,
  output logic         generator_idle,
  output logic         write_idle,

  // Beats from the dump buffer
  input  logic [255:0] head_data,
  input  logic         head_taken,
  output logic         head_ready,

  // Snapshot completion
  output logic         snapshot_done,
  output logic [1:0]   snapshot_ring,
  output logic         snapshot_error,
  output logic         response_error,

  // AXI write channels
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int LENGTH_DEPTH = 8;
  localparam int BURST_DEPTH = 32;

  // Burst generator
  logic        active_q;
  logic        prime_q;
  logic [1:0]  ring_q;
  logic [39:5] base_q;
  logic [31:5] size_q;
  logic [31:5] offset_q;
  logic [31:5] to_end_q;
  logic [10:0] remaining_q;

  // AW output register
  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic [3:0]  awlen_q;
  logic        aw_last_q;
  logic [1:0]  aw_ring_q;
  logic        aw_sent_q;

  logic [3:0]  length_count;
  logic [5:0]  burst_count;
  logic        aw_load;
  logic        step_q;
  logic [4:0]  step_beats_q;
  logic        step_last_q;
  logic        step_wraps_q;
  logic [3:0]  block_beat;
  logic [4:0]  to_block;
  logic [4:0]  to_end_clamped;
  logic [4:0]  remaining_clamped;
  logic [4:0]  burst_beats;
  logic        burst_last;
  logic        burst_wraps;

  assign block_beat = base_q[8:5] + offset_q[8:5];
  assign to_block = 5'd16 - {1'b0, block_beat};
  assign to_end_clamped = (to_end_q > 27'd16) ? 5'd16 : to_end_q[9:5];
  assign remaining_clamped = (remaining_q > 11'd16) ? 5'd16 : remaining_q[4:0];

  always_comb begin
    burst_beats = to_block;
    if (to_end_clamped < burst_beats) begin
      burst_beats = to_end_clamped;
    end
    if (remaining_clamped < burst_beats) begin
      burst_beats = remaining_clamped;
    end
  end

  assign burst_last = (remaining_q == {6'd0, burst_beats});
  assign burst_wraps = (to_end_q == {22'd0, burst_beats});

  // The generator steps in the cycle after a burst is loaded, which is always
  // before the AW register is free again, and the length is pushed in that step.
  // Room for the last-burst flag is counted with the push that follows a
  // handshake still to come.
  assign aw_load = active_q && !prime_q && !step_q && !awvalid_q
                   && (length_count < LENGTH_DEPTH[3:0])
                   && ({1'b0, burst_count} + {6'd0, aw_sent_q} < BURST_DEPTH[6:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      prime_q <= 1'b0;
      ring_q <= '0;
      base_q <= '0;
      size_q <= '0;
      offset_q <= '0;
      to_end_q <= '0;
      remaining_q <= '0;
    end else begin
      prime_q <= start;
      if (start) begin
        active_q <= 1'b1;
        ring_q <= start_ring;
        base_q <= start_base;
        size_q <= start_size;
        offset_q <= start_offset;
        remaining_q <= start_beats;
      end else if (prime_q) begin
        to_end_q <= size_q - offset_q;
      end else if (step_q) begin
        remaining_q <= remaining_q - {6'd0, step_beats_q};
        if (step_last_q) begin
          active_q <= 1'b0;
        end
        if (step_wraps_q) begin
          offset_q <= '0;
          to_end_q <= size_q;
        end else begin
          offset_q <= offset_q + {22'd0, step_beats_q};
          to_end_q <= to_end_q - {22'd0, step_beats_q};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      awaddr_q <= '0;
      awlen_q <= '0;
      aw_last_q <= 1'b0;
      aw_ring_q <= '0;
      aw_sent_q <= 1'b0;
      step_q <= 1'b0;
      step_beats_q <= '0;
      step_last_q <= 1'b0;
      step_wraps_q <= 1'b0;
    end else begin
      aw_sent_q <= awvalid_q && axi_awready;
      step_q <= aw_load;
      if (aw_load) begin
        step_beats_q <= burst_beats;
        step_last_q <= burst_last;
        step_wraps_q <= burst_wraps;
      end
      if (aw_load) begin
        awvalid_q <= 1'b1;
        awaddr_q <= {base_q + {8'd0, offset_q}, 5'd0};
        awlen_q <= burst_beats[3:0] - 4'd1;
        aw_last_q <= burst_last;
        aw_ring_q <= ring_q;
      end else if (axi_awready) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  assign generator_idle = !active_q && !start;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(step_q && aw_load));
  assign axi_awvalid = awvalid_q;
  assign axi_awaddr = awaddr_q;
  assign axi_awlen = {4'd0, awlen_q};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // Burst lengths for W, pushed in the step after a load, and last-burst flags for
  // B, pushed after each handshake
  logic       length_empty;
  logic [3:0] length_head;
  logic       length_pop;
  logic       burst_empty;
  logic [2:0] burst_head;
  logic       burst_pop;

  ce_fifo #(.WIDTH(4), .DEPTH(LENGTH_DEPTH)) u_lengths (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (step_q),
    .push_data (awlen_q),
    .pop       (length_pop),
    .head      (length_head),
    .empty     (length_empty),
    .count     (length_count)
  );

  ce_fifo #(.WIDTH(3), .DEPTH(BURST_DEPTH)) u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_sent_q),
    .push_data ({aw_last_q, aw_ring_q}),
    .pop       (burst_pop),
    .head      (burst_head),
    .empty     (burst_empty),
    .count     (burst_count)
  );

  // W output register and skid
  // axi_wready drives only the hold selects of the W register and its skid. A beat
  // that arrives while W is stalled waits in the skid, and no beat is taken while
  // the skid is full, so the dump buffer sees a registered ready.
  logic         wvalid_q;
  logic [255:0] wdata_q;
  logic         wlast_q;
  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic         skid_last_q;
  logic [3:0]   w_beat_q;
  logic         w_free;
  logic         w_last_beat;

  assign head_ready = !skid_valid_q && !length_empty;
  assign w_free = !wvalid_q || axi_wready;
  assign w_last_beat = (w_beat_q == length_head);
  assign length_pop = head_taken && w_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      wdata_q <= '0;
      wlast_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
      w_beat_q <= '0;
    end else begin
      if (head_taken) begin
        w_beat_q <= w_last_beat ? 4'd0 : w_beat_q + 4'd1;
      end
      if (w_free) begin
        if (skid_valid_q) begin
          wvalid_q <= 1'b1;
          wdata_q <= skid_data_q;
          wlast_q <= skid_last_q;
        end else if (head_taken) begin
          wvalid_q <= 1'b1;
          wdata_q <= head_data;
          wlast_q <= w_last_beat;
        end else begin
          wvalid_q <= 1'b0;
        end
      end
      if (w_free) begin
        skid_valid_q <= 1'b0;
      end else if (head_taken) begin
        skid_valid_q <= 1'b1;
        skid_data_q <= head_data;
        skid_last_q <= w_last_beat;
      end
    end
  end

  assign axi_wvalid = wvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_wlast = wlast_q;
  assign axi_wstrb = '1;

  // B port registers
  logic       bvalid_q;
  logic       bresp_error_q;
  logic       bready_q;
  logic       bready_prev_q;
  logic       b_accepted;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
      bready_q <= 1'b0;
      bready_prev_q <= 1'b0;
    end else begin
      bvalid_q <= axi_bvalid;
      bresp_error_q <= axi_bresp[1];
      bready_q <= 1'b1;
      bready_prev_q <= bready_q;
    end
  end

  assign axi_bready = bready_q;
  assign b_accepted = bvalid_q && bready_prev_q;
  assign b_error = bresp_error_q;

  // SLVERR and DECERR both have bit 1 set, so bit 0 is not needed.
  // verilator lint_off UNUSEDSIGNAL
  logic bresp_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign bresp_unused = axi_bresp[0];
  assign burst_pop = b_accepted && !burst_empty;

  // Snapshot completion
  logic       error_seen_q;
  logic       done_q;
  logic [1:0] done_ring_q;
  logic       done_error_q;
  logic       response_error_q;
  logic       write_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen_q <= 1'b0;
      done_q <= 1'b0;
      done_ring_q <= '0;
      done_error_q <= 1'b0;
      response_error_q <= 1'b0;
      write_idle_q <= 1'b0;
    end else begin
      done_q <= burst_pop && burst_head[2];
      response_error_q <= b_accepted && b_error;
      write_idle_q <= !active_q && !start && !awvalid_q && !aw_sent_q && burst_empty;
      if (burst_pop) begin
        done_ring_q <= burst_head[1:0];
        done_error_q <= error_seen_q || b_error;
        error_seen_q <= burst_head[2] ? 1'b0 : (error_seen_q || b_error);
      end
    end
  end

  assign snapshot_done = done_q;
  assign snapshot_ring = done_ring_q;
  assign snapshot_error = done_error_q;
  assign response_error = response_error_q;
  assign write_idle = write_idle_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(b_accepted && burst_empty));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(head_taken && skid_valid_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(start && active_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(aw_load && burst_beats == 5'd0));

endmodule
