// Four snapshot rings. Each ring keeps its committed base and size, the write and
// read offsets, its versions and a queue of the sizes of the snapshots it holds.
// A grant reserves a snapshot's space at the write offset, a consumed pulse frees
// the oldest reported one at the read offset, and completed snapshots are reported
// on de_snap_* in completion order, which is dump order. The space left in each
// ring is kept registered for the dump sequencer.
module ce_ring (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Reservation at a space grant
  input  logic              grant,
  input  logic [1:0]        grant_ring,
  input  logic [10:0]       grant_beats,
  input  logic              reserve,
  input  logic [1:0]        reserve_ring,
  input  logic [10:0]       reserve_beats,
  output logic [39:5]       reserve_base,
  output logic [31:5]       reserve_size,
  output logic [31:5]       reserve_offset,
  output logic [15:0]       reserve_version,
  output logic [3:0][10:0]  ring_free_beats,
  output logic [3:0]        ring_room,

  input  logic              dump_waiting,
  input  logic [1:0]        waiting_ring,

  // Snapshot completion
  input  logic              snapshot_done,
  input  logic [1:0]        snapshot_ring,
  input  logic              snapshot_error,

  // Draw engine
  output logic              de_snap_valid,
  input  logic              de_snap_ready,
  output logic [1:0]        de_snap_ring,
  output logic [15:0]       de_snap_version,
  output logic              de_snap_error,
  input  logic              de_consumed,
  input  logic [1:0]        de_consumed_ring,
  output logic              consumed_error,

  // Register access
  input  logic              config_write,
  input  logic [1:0]        config_ring,
  input  logic [2:0]        config_register,
  input  logic [31:0]       config_data,
  output logic              config_refused,
  input  logic [1:0]        status_ring,
  input  logic [2:0]        status_register,
  output logic [31:0]       status_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [2:0] REG_BASE_LO = 3'd0;
  localparam logic [2:0] REG_BASE_HI = 3'd1;
  localparam logic [2:0] REG_SIZE = 3'd2;
  localparam logic [2:0] REG_WRITE_OFFSET = 3'd3;
  localparam logic [2:0] REG_READ_OFFSET = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;

  // Smallest size: one snapshot of 1,024 beats and its header
  localparam logic [31:0] SIZE_MINIMUM = 32'd32800;

  // Draw-engine port registers
  logic       de_consumed_q;
  logic [1:0] de_consumed_ring_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de_consumed_q <= 1'b0;
      de_consumed_ring_q <= '0;
    end else begin
      de_consumed_q <= de_consumed;
      de_consumed_ring_q <= de_consumed_ring;
    end
  end

  // Ring state
  logic [3:0][31:5] staged_low_q;
  logic [3:0][7:0]  staged_high_q;
  logic [3:0][39:5] base_q;
  logic [3:0][31:5] size_q;
  logic [3:0][31:5] write_offset_q;
  logic [3:0][31:5] read_offset_q;
  logic [3:0][15:0] next_version_q;
  logic [3:0][15:0] report_version_q;
  logic [3:0][3:0]  held_q;
  logic [3:0][3:0]  reported_q;
  logic [3:0][3:0]  in_flight_q;
  logic [3:0][2:0]  queue_read_q;
  logic [3:0][2:0]  queue_write_q;
  logic [10:0]      queue_q [4][QUEUE_DEPTH];
  logic [3:0][10:0] free_beats_q;
  logic [3:0]       room_q;

  // Register writes
  logic [3:0] write_ring;
  logic [3:0] ring_idle;
  logic       size_valid;
  logic       commit;

  for (genvar r = 0; r < 4; r++) begin : gen_idle
    assign write_ring[r] = config_write && (config_ring == r);
    assign ring_idle[r] = (held_q[r] == 4'd0) && !(reserve && (reserve_ring == r)) && !(grant && (grant_ring == r));
  end

  assign size_valid = (config_data[4:0] == 5'd0) && (config_data >= SIZE_MINIMUM);
  assign config_refused = config_write && (config_register == REG_SIZE) && !(size_valid && ring_idle[config_ring]);
  assign commit = config_write && (config_register == REG_SIZE) && !config_refused;

  // Staged and committed configuration, clocked only on a register write
  logic config_clk;

  ce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      staged_low_q <= '0;
      staged_high_q <= '0;
      base_q <= '0;
      size_q <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (write_ring[r] && (config_register == REG_BASE_LO)) begin
          staged_low_q[r] <= config_data[31:5];
        end
        if (write_ring[r] && (config_register == REG_BASE_HI)) begin
          staged_high_q[r] <= config_data[7:0];
        end
        if (write_ring[r] && commit) begin
          base_q[r] <= {staged_high_q[r], staged_low_q[r]};
          size_q[r] <= config_data[31:5];
        end
      end
    end
  end

  assign ring_free_beats = free_beats_q;
  assign ring_room = room_q;

  // Offset limits
  // An offset wraps when it reaches the size less the beats added, so that limit
  // is registered ahead of the update: at the grant for a reservation, and one
  // cycle after the pulse for a consumed snapshot.
  logic [32:5] write_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_limit_q <= '0;
    end else if (grant) begin
      write_limit_q <= {1'b0, size_q[grant_ring]} - {17'd0, grant_beats};
    end
  end

  // Reservation outputs
  assign reserve_base = base_q[reserve_ring];
  assign reserve_size = size_q[reserve_ring];
  assign reserve_offset = write_offset_q[reserve_ring];
  assign reserve_version = next_version_q[reserve_ring];

  // Report queue, in completion order
  logic       report_empty;
  logic [2:0] report_head;
  logic       report_pop;
  logic [5:0] report_count_unused;

  ce_fifo #(.WIDTH(3), .DEPTH(32)) u_reports (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (snapshot_done),
    .push_data ({snapshot_error, snapshot_ring}),
    .pop       (report_pop),
    .head      (report_head),
    .empty     (report_empty),
    .count     (report_count_unused)
  );

  // Snapshot report register
  // de_snap_ready drives the hold select of the report register directly.
  logic        snap_valid_q;
  logic [1:0]  snap_ring_q;
  logic [15:0] snap_version_q;
  logic        snap_error_q;
  logic        snap_fired_q;
  logic [1:0]  snap_fired_ring_q;
  logic        snap_loaded_q;
  logic        snap_load;
  logic        head_ready_q;
  logic [2:0]  head_q;

  // A report is loaded only into the empty register, so two handshakes are at
  // least two cycles apart however de_snap_ready moves. The registered copy of the
  // queue head is stale only in the cycle after a load, when the register is full.
  // The ring's report version then counts up from the loaded ring.
  assign snap_load = !snap_valid_q && head_ready_q;
  assign report_pop = snap_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid_q <= 1'b0;
      snap_ring_q <= '0;
      snap_version_q <= '0;
      snap_error_q <= 1'b0;
      snap_fired_q <= 1'b0;
      snap_fired_ring_q <= '0;
      snap_loaded_q <= 1'b0;
      head_ready_q <= 1'b0;
      head_q <= '0;
    end else begin
      snap_loaded_q <= snap_load;
      head_ready_q <= !report_empty;
      head_q <= report_head;
      snap_fired_q <= snap_valid_q && de_snap_ready;
      snap_fired_ring_q <= snap_ring_q;
      if (snap_load) begin
        snap_valid_q <= 1'b1;
        snap_ring_q <= head_q[1:0];
        snap_version_q <= report_version_q[head_q[1:0]];
        snap_error_q <= head_q[2];
      end else if (de_snap_ready) begin
        snap_valid_q <= 1'b0;
      end
    end
  end

  assign de_snap_valid = snap_valid_q;
  assign de_snap_ring = snap_ring_q;
  assign de_snap_version = snap_version_q;
  assign de_snap_error = snap_error_q;

  // Consumed pulses
  logic consume_valid;
  logic consumed_error_q;

  assign consume_valid = de_consumed_q && (reported_q[de_consumed_ring_q] != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed_error_q <= 1'b0;
    end else begin
      consumed_error_q <= de_consumed_q && !consume_valid;
    end
  end

  assign consumed_error = consumed_error_q;

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (reset_seen)
  );

  // Offsets, counts and queues
  for (genvar r = 0; r < 4; r++) begin : gen_ring
    logic        reserve_here;
    logic        consume_here;
    logic        commit_here;
    logic        freed_q;
    logic [10:0] freed_beats_q;
    logic        limited_q;
    logic [10:0] limited_beats_q;
    logic [32:5] read_limit_q;
    logic [32:5] write_wrapped;
    logic [32:5] read_wrapped;
    logic [32:5] gap_q;
    logic [31:5] free_beats;

    assign reserve_here = reserve && (reserve_ring == r);
    assign consume_here = consume_valid && (de_consumed_ring_q == r);
    assign commit_here = commit && (config_ring == r);

    // Offsets wrap at the ring's end. The read offset moves two cycles after its
    // consumed pulse, which only delays the space that the pulse frees.
    assign write_wrapped = {1'b0, write_offset_q[r]} - write_limit_q;
    assign read_wrapped = {1'b0, read_offset_q[r]} - read_limit_q;

    // Free space runs from the write offset up to the read offset, or is the whole
    // ring when empty. It is kept two register stages behind the offsets.
    always_comb begin
      if (held_q[r] == 4'd0) begin
        free_beats = size_q[r];
      end else if (gap_q[32]) begin
        free_beats = gap_q[31:5] + size_q[r];
      end else begin
        free_beats = gap_q[31:5];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_offset_q[r] <= '0;
        read_offset_q[r] <= '0;
        next_version_q[r] <= '0;
        report_version_q[r] <= '0;
        held_q[r] <= '0;
        reported_q[r] <= '0;
        in_flight_q[r] <= '0;
        queue_read_q[r] <= '0;
        queue_write_q[r] <= '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_q[r][i] <= '0;
        end
        free_beats_q[r] <= '0;
        room_q[r] <= 1'b0;
        freed_q <= 1'b0;
        freed_beats_q <= '0;
        limited_q <= 1'b0;
        limited_beats_q <= '0;
        read_limit_q <= '0;
        gap_q <= '0;
      end else begin
        gap_q <= {1'b0, read_offset_q[r]} - {1'b0, write_offset_q[r]};
        free_beats_q[r] <= (free_beats > 27'd2047) ? 11'd2047 : free_beats[15:5];
        freed_q <= consume_here;
        if (consume_here) begin
          freed_beats_q <= queue_q[r][queue_read_q[r]];
        end
        // A commit empties the ring, so it drops a read offset move still on its way.
        limited_q <= freed_q && !commit_here;
        if (freed_q) begin
          limited_beats_q <= freed_beats_q;
          read_limit_q <= {1'b0, size_q[r]} - {17'd0, freed_beats_q};
        end
        room_q[r] <= (held_q[r] < 4'd8) && (size_q[r] != 27'd0);

        if (commit_here) begin
          write_offset_q[r] <= '0;
          read_offset_q[r] <= '0;
        end else begin
          if (reserve_here) begin
            write_offset_q[r] <= write_wrapped[32] ? write_offset_q[r] + {16'd0, reserve_beats} : write_wrapped[31:5];
          end
          if (limited_q) begin
            read_offset_q[r] <= read_wrapped[32] ? read_offset_q[r] + {16'd0, limited_beats_q} : read_wrapped[31:5];
          end
        end

        if (reserve_here) begin
          next_version_q[r] <= next_version_q[r] + 16'd1;
          queue_q[r][queue_write_q[r]] <= reserve_beats;
          queue_write_q[r] <= queue_write_q[r] + 3'd1;
        end
        if (consume_here) begin
          queue_read_q[r] <= queue_read_q[r] + 3'd1;
        end
        held_q[r] <= held_q[r] + {3'd0, reserve_here} - {3'd0, consume_here};
        in_flight_q[r] <= in_flight_q[r] + {3'd0, reserve_here} - {3'd0, snapshot_done && (snapshot_ring == r)};
        reported_q[r] <= reported_q[r] + {3'd0, snap_fired_q && (snap_fired_ring_q == r)} - {3'd0, consume_here};
        if (snap_loaded_q && (snap_ring_q == r)) begin
          report_version_q[r] <= report_version_q[r] + 16'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) held_q[r] <= 4'd8);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(reserve_here && !room_q[r]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) reported_q[r] <= held_q[r]);
  end

  // Status read
  logic [31:0] ring_status;

  always_comb begin
    ring_status = '0;
    ring_status[3:0] = held_q[status_ring];
    ring_status[4] = (in_flight_q[status_ring] != 4'd0);
    ring_status[5] = dump_waiting && (waiting_ring == status_ring);
    ring_status[31:16] = next_version_q[status_ring];
  end

  always_comb begin
    case (status_register)
      REG_BASE_LO: status_data = {staged_low_q[status_ring], 5'd0};
      REG_BASE_HI: status_data = {24'd0, staged_high_q[status_ring]};
      REG_SIZE: status_data = {size_q[status_ring], 5'd0};
      REG_WRITE_OFFSET: status_data = {write_offset_q[status_ring], 5'd0};
      REG_READ_OFFSET: status_data = {read_offset_q[status_ring], 5'd0};
      REG_STATUS: status_data = ring_status;
      default: status_data = '0;
    endcase
  end

endmodule
