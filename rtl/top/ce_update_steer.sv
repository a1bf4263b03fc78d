// Update steering: builds each slice's write stream in acceptance order from
// micro-engine updates, load lines and the dump-start marker. Updates pass a
// four-entry skid, bypassed when empty, and leave one a cycle, routed by
// line[1:0], under each slice's four write credits. The marker waits until every
// update accepted before or with its dump has left, then goes to all four slices
// in one cycle.
module ce_update_steer (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                upd_valid,
  output logic                upd_ready,
  input  logic [127:0]        upd_data,
  input  logic [3:0]          upd_mask,
  input  logic [10:0]         upd_line,

  input  logic                load_hold,

  // Dump-start marker
  input  logic                marker_request,
  input  logic [9:0]          marker_first,
  input  logic [10:0]         marker_beats,

  // Load beats
  input  logic                load_valid,
  input  logic [9:0]          load_beat,
  input  logic [255:0]        load_data,
  output logic                load_ready,

  // Slice write streams
  output logic [3:0]          req_valid,
  output logic [3:0]          req_marker,
  output logic [3:0][8:0]     req_line,
  output logic [3:0][3:0]     req_mask,
  output logic [3:0][127:0]   req_data,
  input  logic [3:0]          req_credit
);

  localparam int SKID_DEPTH = 4;

  // Port registers
  logic         upd_valid_q;
  logic [127:0] upd_data_q;
  logic [3:0]   upd_mask_q;
  logic [10:0]  upd_line_q;
  logic         upd_ready_q;
  logic         upd_ready_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
      upd_data_q <= '0;
      upd_mask_q <= '0;
      upd_line_q <= '0;
      upd_ready_prev_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      upd_data_q <= upd_data;
      upd_mask_q <= upd_mask;
      upd_line_q <= upd_line;
      upd_ready_prev_q <= upd_ready_q;
    end
  end

  logic update_accepted;

  assign update_accepted = upd_valid_q && upd_ready_prev_q;

  // Skid buffer
  logic         skid_push;
  logic         skid_pop;
  logic         skid_empty;
  logic [2:0]   skid_count;
  logic [142:0] skid_head;
  logic [127:0] head_data;
  logic [3:0]   head_mask;
  logic [10:0]  head_line;

  ce_fifo #(.WIDTH(143), .DEPTH(SKID_DEPTH)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data ({upd_line_q, upd_mask_q, upd_data_q}),
    .pop       (skid_pop),
    .head      (skid_head),
    .empty     (skid_empty),
    .count     (skid_count)
  );

  assign head_data = skid_empty ? upd_data_q : skid_head[127:0];
  assign head_mask = skid_empty ? upd_mask_q : skid_head[131:128];
  assign head_line = skid_empty ? upd_line_q : skid_head[142:132];

  // Write credits
  logic [3:0][2:0] credit_q;
  logic [3:0]      credit_available;
  logic [3:0]      credit_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit_q[s] <= 3'd4;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit_q[s] <= credit_q[s] - {2'd0, credit_used[s]} + {2'd0, req_credit[s]};
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_credit
    assign credit_available[s] = (credit_q[s] != 3'd0);
  end

  // Marker bookkeeping
  logic       marker_pending_q;
  logic [2:0] marker_ahead_q;
  logic [8:0] marker_even_line_q;
  logic [8:0] marker_odd_line_q;
  logic [9:0] marker_even_count_q;
  logic [9:0] marker_odd_count_q;
  logic       marker_send;
  logic [2:0] skid_count_next;
  logic [8:0] even_line;
  logic [9:0] even_count;

  assign skid_count_next = skid_count + {2'd0, skid_push} - {2'd0, skid_pop};

  // Even beats start at the first beat rounded up to even, odd beats at it rounded down.
  assign even_line = marker_first[9:1] + {8'd0, marker_first[0]};
  assign even_count = marker_beats[10:1] + {9'd0, marker_beats[0] && !marker_first[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending_q <= 1'b0;
      marker_ahead_q <= '0;
      marker_even_line_q <= '0;
      marker_odd_line_q <= '0;
      marker_even_count_q <= '0;
      marker_odd_count_q <= '0;
    end else begin
      if (marker_request) begin
        marker_pending_q <= 1'b1;
        marker_ahead_q <= skid_count_next;
        marker_even_line_q <= even_line;
        marker_odd_line_q <= marker_first[9:1];
        marker_even_count_q <= even_count;
        marker_odd_count_q <= marker_beats[9:0] - even_count;
      end else if (marker_pending_q) begin
        if (marker_send) begin
          marker_pending_q <= 1'b0;
        end
        marker_ahead_q <= marker_ahead_q - {2'd0, skid_pop};
      end
    end
  end

  // Stream arbitration
  logic       marker_due;
  logic       update_send;
  logic [1:0] head_slice;
  logic       load_parity;
  logic       load_send;

  assign marker_due = marker_pending_q && (marker_ahead_q == 3'd0);
  assign marker_send = marker_due && (credit_available == 4'hF);
  assign head_slice = head_line[1:0];
  // A bypassed update cannot pass a pending marker. The marker either still has
  // updates ahead of it in the skid or is due, and a due marker holds every update.
  assign update_send = (!skid_empty || update_accepted) && !marker_due && credit_available[head_slice];
  assign skid_pop = update_send && !skid_empty;
  assign skid_push = update_accepted && !(skid_empty && update_send);
  assign load_parity = load_beat[0];
  assign load_ready = skid_empty && !update_accepted && !marker_pending_q && !marker_request
                      && credit_available[{load_parity, 1'b0}] && credit_available[{load_parity, 1'b1}];
  assign load_send = load_valid && load_ready;

  always_comb begin
    credit_used = 4'd0;
    if (marker_send) begin
      credit_used = 4'hF;
    end else if (update_send) begin
      credit_used[head_slice] = 1'b1;
    end else if (load_send) begin
      credit_used[{load_parity, 1'b0}] = 1'b1;
      credit_used[{load_parity, 1'b1}] = 1'b1;
    end
  end

  // Write-stream output registers
  logic [3:0]        req_valid_q;
  logic [3:0]        req_marker_q;
  logic [3:0][8:0]   req_line_q;
  logic [3:0][3:0]   req_mask_q;
  logic [3:0][127:0] req_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      req_marker_q <= '0;
      req_line_q <= '0;
      req_mask_q <= '0;
      req_data_q <= '0;
    end else begin
      req_valid_q <= credit_used;
      for (int s = 0; s < 4; s++) begin
        if (credit_used[s]) begin
          if (marker_send) begin
            req_marker_q[s] <= 1'b1;
            req_line_q[s] <= (s < 2) ? marker_even_line_q : marker_odd_line_q;
            req_mask_q[s] <= 4'd0;
            req_data_q[s] <= {118'd0, (s < 2) ? marker_even_count_q : marker_odd_count_q};
          end else if (update_send) begin
            req_marker_q[s] <= 1'b0;
            req_line_q[s] <= head_line[10:2];
            req_mask_q[s] <= head_mask;
            req_data_q[s] <= head_data;
          end else begin
            req_marker_q[s] <= 1'b0;
            req_line_q[s] <= load_beat[9:1];
            req_mask_q[s] <= 4'hF;
            req_data_q[s] <= s[0] ? load_data[255:128] : load_data[127:0];
          end
        end
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_marker = req_marker_q;
  assign req_line = req_line_q;
  assign req_mask = req_mask_q;
  assign req_data = req_data_q;

  // Update ready
  // Two more updates can arrive before a change here is seen: the one accepted in
  // this cycle and the one accepted while the new value is on the pin.
  logic ready_next;

  assign ready_next = !load_hold && ({1'b0, skid_count_next} + {3'd0, upd_ready_q} + 4'd1 <= SKID_DEPTH[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready_q <= 1'b0;
    end else begin
      upd_ready_q <= ready_next;
    end
  end

  assign upd_ready = upd_ready_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  // Credit bounds
  for (genvar s = 0; s < 4; s++) begin : gen_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credit_q[s] <= 3'd4);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(credit_used[s] && !credit_available[s]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(marker_request && marker_pending_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(marker_pending_q && ({1'b0, marker_ahead_q} > {1'b0, skid_count})));

endmodule
