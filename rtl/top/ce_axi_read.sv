// Load reads on AXI. Once every write response of earlier dumps has returned, the
// load's range is read in bursts of at most 16 beats that stay inside a 512-byte
// block. Each R beat is handed to the update steering as two full lines of staging
// beat (first + i) mod 1,024.
module ce_axi_read (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_start,
  input  logic [39:5]  load_address,
  input  logic [9:0]   load_first,
  input  logic [10:0]  load_beats,
  input  logic         write_idle,
  output logic         load_done,
  output logic         response_error,

  // Beats to the update steering
  output logic         load_valid,
  output logic [9:0]   load_beat,
  output logic [255:0] load_data,
  input  logic         load_ready,

  // AXI read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int DATA_DEPTH = 2;

  // Load state
  logic        open_q;
  logic        waiting_q;
  logic        requesting_q;
  logic [39:5] address_q;
  logic [10:0] remaining_q;
  logic [9:0]  beat_q;
  logic [10:0] left_q;

  // AR output register
  logic        arvalid_q;
  logic [39:0] araddr_q;
  logic [3:0]  arlen_q;
  logic        ar_load;
  logic        step_q;
  logic [4:0]  step_beats_q;
  logic [4:0]  to_block;
  logic [4:0]  burst_beats;

  assign to_block = 5'd16 - {1'b0, address_q[8:5]};
  assign burst_beats = ({6'd0, to_block} < remaining_q) ? to_block : remaining_q[4:0];
  assign ar_load = requesting_q && !step_q && !arvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      requesting_q <= 1'b0;
      address_q <= '0;
      remaining_q <= '0;
    end else begin
      if (load_start) begin
        waiting_q <= 1'b1;
        address_q <= load_address;
        remaining_q <= load_beats;
      end else if (waiting_q && write_idle) begin
        waiting_q <= 1'b0;
        requesting_q <= 1'b1;
      end else if (step_q) begin
        address_q <= address_q + {30'd0, step_beats_q};
        remaining_q <= remaining_q - {6'd0, step_beats_q};
        if (remaining_q == {6'd0, step_beats_q}) begin
          requesting_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
      arlen_q <= '0;
      step_q <= 1'b0;
      step_beats_q <= '0;
    end else begin
      step_q <= ar_load;
      if (ar_load) begin
        step_beats_q <= burst_beats;
      end
      if (ar_load) begin
        arvalid_q <= 1'b1;
        araddr_q <= {address_q, 5'd0};
        arlen_q <= burst_beats[3:0] - 4'd1;
      end else if (axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = araddr_q;
  assign axi_arlen = {4'd0, arlen_q};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // R port registers
  logic         rvalid_q;
  logic [255:0] rdata_q;
  logic         rresp_error_q;
  logic         rready_q;
  logic         rready_prev_q;
  logic         r_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_error_q <= 1'b0;
      rready_prev_q <= 1'b0;
    end else begin
      rvalid_q <= axi_rvalid;
      rdata_q <= axi_rdata;
      rresp_error_q <= axi_rresp[1];
      rready_prev_q <= rready_q;
    end
  end

  assign r_accepted = rvalid_q && rready_prev_q;

  // The beat count ends the load, so rlast is not needed, and both error
  // responses have bit 1 of rresp set.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] response_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign response_unused = {axi_rlast, axi_rresp[0]};

  // R data buffer
  logic       data_empty;
  logic [1:0] data_count;
  logic       data_pop;
  logic [1:0] data_count_next;
  logic       error_q;

  ce_fifo #(.WIDTH(256), .DEPTH(DATA_DEPTH)) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (r_accepted),
    .push_data (rdata_q),
    .pop       (data_pop),
    .head      (load_data),
    .empty     (data_empty),
    .count     (data_count)
  );

  assign data_count_next = data_count + {1'b0, r_accepted} - {1'b0, data_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      rready_q <= open_q && ({1'b0, data_count_next} + {2'd0, rready_q} + 3'd1 <= DATA_DEPTH[2:0]);
      error_q <= r_accepted && rresp_error_q;
    end
  end

  assign axi_rready = rready_q;
  assign response_error = error_q;

  // Hand-off to the write streams
  logic done_q;

  assign load_valid = !data_empty;
  assign load_beat = beat_q;
  assign data_pop = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      beat_q <= '0;
      left_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= data_pop && (left_q == 11'd1);
      if (load_start) begin
        open_q <= 1'b1;
        beat_q <= load_first;
        left_q <= load_beats;
      end else if (data_pop) begin
        beat_q <= beat_q + 10'd1;
        left_q <= left_q - 11'd1;
        if (left_q == 11'd1) begin
          open_q <= 1'b0;
        end
      end
    end
  end

  assign load_done = done_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(r_accepted && !open_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load_start && open_q));

endmodule
