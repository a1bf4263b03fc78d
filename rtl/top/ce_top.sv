// Warminster-CE constant engine. Updates and commands are steered into four
// staging-RAM slices, dumps leave through the dump buffer to the AXI master, and
// loads come back from it. Four snapshot rings and the APB register port complete
// the top.
module ce_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // Micro-engine
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,
  input  logic [3:0]   upd_mask,
  input  logic [10:0]  upd_line,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_op,
  input  logic [1:0]   cmd_ring,
  input  logic [9:0]   cmd_first,
  input  logic [10:0]  cmd_beats,
  input  logic [39:0]  cmd_addr,

  // Draw engine
  output logic         de_snap_valid,
  input  logic         de_snap_ready,
  output logic [1:0]   de_snap_ring,
  output logic [15:0]  de_snap_version,
  output logic         de_snap_error,
  input  logic         de_consumed,
  input  logic [1:0]   de_consumed_ring,

  // AXI4 master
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
  input  logic [1:0]   axi_bresp,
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
  input  logic         axi_rlast,

  // Fetch-return pass-through
  input  logic [528:0] fetch_in,
  output logic [528:0] fetch_out,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  ce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ce_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Scan
  // The top's own chains are stitched in the layout, so their ports are tied here.
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in[4:0];
  assign scan_out[4:0] = 5'd0;

  // Slice streams
  logic [3:0]        req_valid;
  logic [3:0]        req_marker;
  logic [3:0][8:0]   req_line;
  logic [3:0][3:0]   req_mask;
  logic [3:0][127:0] req_data;
  logic [3:0]        req_credit;
  logic [3:0]        rd_valid;
  logic [3:0][8:0]   rd_line;
  logic [3:0]        rd_credit;
  logic [3:0]        dmp_valid;
  logic [3:0][127:0] dmp_data;

  ce_slice u_slice0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:5]),
    .scan_out   (scan_out[8:5]),
    .req_valid  (req_valid[0]),
    .req_marker (req_marker[0]),
    .req_line   (req_line[0]),
    .req_mask   (req_mask[0]),
    .req_data   (req_data[0]),
    .req_credit (req_credit[0]),
    .rd_valid   (rd_valid[0]),
    .rd_line    (rd_line[0]),
    .rd_credit  (rd_credit[0]),
    .dmp_valid  (dmp_valid[0]),
    .dmp_data   (dmp_data[0])
  );

  ce_slice u_slice1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:9]),
    .scan_out   (scan_out[12:9]),
    .req_valid  (req_valid[1]),
    .req_marker (req_marker[1]),
    .req_line   (req_line[1]),
    .req_mask   (req_mask[1]),
    .req_data   (req_data[1]),
    .req_credit (req_credit[1]),
    .rd_valid   (rd_valid[1]),
    .rd_line    (rd_line[1]),
    .rd_credit  (rd_credit[1]),
    .dmp_valid  (dmp_valid[1]),
    .dmp_data   (dmp_data[1])
  );

  ce_slice u_slice2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16:13]),
    .scan_out   (scan_out[16:13]),
    .req_valid  (req_valid[2]),
    .req_marker (req_marker[2]),
    .req_line   (req_line[2]),
    .req_mask   (req_mask[2]),
    .req_data   (req_data[2]),
    .req_credit (req_credit[2]),
    .rd_valid   (rd_valid[2]),
    .rd_line    (rd_line[2]),
    .rd_credit  (rd_credit[2]),
    .dmp_valid  (dmp_valid[2]),
    .dmp_data   (dmp_data[2])
  );

  ce_slice u_slice3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:17]),
    .scan_out   (scan_out[20:17]),
    .req_valid  (req_valid[3]),
    .req_marker (req_marker[3]),
    .req_line   (req_line[3]),
    .req_mask   (req_mask[3]),
    .req_data   (req_data[3]),
    .req_credit (req_credit[3]),
    .rd_valid   (rd_valid[3]),
    .rd_line    (rd_line[3]),
    .rd_credit  (rd_credit[3]),
    .dmp_valid  (dmp_valid[3]),
    .dmp_data   (dmp_data[3])
  );

  // Commands
  logic        dump_start;
  logic        load_start;
  logic [1:0]  command_ring;
  logic [9:0]  command_first;
  logic [10:0] command_beats;
  logic [39:5] command_addr;
  logic        dump_done;
  logic        load_done;
  logic        load_hold;
  logic        command_open;
  logic        dump_open;
  logic        load_open;

  ce_command u_command (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_ring      (cmd_ring),
    .cmd_first     (cmd_first),
    .cmd_beats     (cmd_beats),
    .cmd_addr      (cmd_addr),
    .dump_start    (dump_start),
    .load_start    (load_start),
    .command_ring  (command_ring),
    .command_first (command_first),
    .command_beats (command_beats),
    .command_addr  (command_addr),
    .dump_done     (dump_done),
    .load_done     (load_done),
    .load_hold     (load_hold),
    .command_open  (command_open),
    .dump_open     (dump_open),
    .load_open     (load_open)
  );

  // Update steering
  logic         load_valid;
  logic [9:0]   load_beat;
  logic [255:0] load_data;
  logic         load_ready;

  ce_update_steer u_update_steer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_mask       (upd_mask),
    .upd_line       (upd_line),
    .load_hold      (load_hold),
    .marker_request (dump_start),
    .marker_first   (command_first),
    .marker_beats   (command_beats),
    .load_valid     (load_valid),
    .load_beat      (load_beat),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .req_valid      (req_valid),
    .req_marker     (req_marker),
    .req_line       (req_line),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit)
  );

  // Dump sequencer
  logic [3:0][10:0] ring_free_beats;
  logic [3:0]       ring_room;
  logic             generator_idle;
  logic             grant;
  logic [1:0]       grant_ring;
  logic [10:0]      grant_beats;
  logic             reserve;
  logic [1:0]       reserve_ring;
  logic [10:0]      reserve_beats;
  logic [15:0]      reserve_version;
  logic             dump_waiting;
  logic             beat_valid;
  logic [255:0]     beat_data;
  logic             beat_clean;
  logic             beat_taken;

  ce_dump_seq u_dump_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dump_start      (dump_start),
    .command_ring    (command_ring),
    .command_first   (command_first),
    .command_beats   (command_beats),
    .dump_done       (dump_done),
    .ring_free_beats (ring_free_beats),
    .ring_room       (ring_room),
    .snapshot_idle   (generator_idle),
    .grant           (grant),
    .grant_ring      (grant_ring),
    .grant_beats     (grant_beats),
    .reserve         (reserve),
    .reserve_ring    (reserve_ring),
    .reserve_beats   (reserve_beats),
    .reserve_version (reserve_version),
    .dump_waiting    (dump_waiting),
    .rd_valid        (rd_valid),
    .rd_line         (rd_line),
    .rd_credit       (rd_credit),
    .dmp_valid       (dmp_valid),
    .dmp_data        (dmp_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_clean      (beat_clean),
    .beat_taken      (beat_taken)
  );

  // Dump buffer
  logic [255:0] head_data;
  logic         head_ready;
  logic         buffer_backlog;

  ce_dump_buffer u_dump_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .head_data       (head_data),
    .head_ready      (head_ready),
    .head_taken      (beat_taken),
    .backlog    (buffer_backlog)
  );

  // AXI writes
  logic [39:5] reserve_base;
  logic [31:5] reserve_size;
  logic [31:5] reserve_offset;
  logic        write_idle;
  logic        snapshot_done;
  logic [1:0]  snapshot_ring;
  logic        snapshot_error;
  logic        write_error;
  logic        write_awvalid;
  logic        write_wvalid;

  ce_axi_write u_axi_write (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (reserve),
    .start_ring     (reserve_ring),
    .start_base     (reserve_base),
    .start_size     (reserve_size),
    .start_offset   (reserve_offset),
    .start_beats    (reserve_beats),
    .generator_idle (generator_idle),
    .write_idle     (write_idle),
    .head_data       (head_data),
    .head_taken      (beat_taken),
    .head_ready      (head_ready),
    .snapshot_done  (snapshot_done),
    .snapshot_ring  (snapshot_ring),
    .snapshot_error (snapshot_error),
    .response_error (write_error),
    .axi_awvalid    (write_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (write_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp)
  );

  // AXI reads
  logic read_error;
  logic read_arvalid;

  ce_axi_read u_axi_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load_start     (load_start),
    .load_address   (command_addr),
    .load_first     (command_first),
    .load_beats     (command_beats),
    .write_idle     (write_idle),
    .load_done      (load_done),
    .response_error (read_error),
    .load_valid     (load_valid),
    .load_beat      (load_beat),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .axi_arvalid    (read_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // AXI valids in reset
  // The fabric's port takes rst_n as its ARESETn, so the three valids are gated with
  // the pin itself. The core reset reaches their flops only after its synchronizer.
  assign axi_awvalid = write_awvalid && rst_n;
  assign axi_wvalid = write_wvalid && rst_n;
  assign axi_arvalid = read_arvalid && rst_n;

  // Rings
  logic        config_write;
  logic [1:0]  config_ring;
  logic [2:0]  config_register;
  logic [31:0] config_data;
  logic        config_refused;
  logic [1:0]  status_ring;
  logic [2:0]  status_register;
  logic [31:0] status_data;
  logic        consumed_error;

  ce_ring u_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .grant_ring       (grant_ring),
    .grant_beats      (grant_beats),
    .reserve          (reserve),
    .reserve_ring     (reserve_ring),
    .reserve_beats    (reserve_beats),
    .reserve_base     (reserve_base),
    .reserve_size     (reserve_size),
    .reserve_offset   (reserve_offset),
    .reserve_version  (reserve_version),
    .ring_free_beats  (ring_free_beats),
    .ring_room        (ring_room),
    .dump_waiting     (dump_waiting),
    .waiting_ring     (reserve_ring),
    .snapshot_done    (snapshot_done),
    .snapshot_ring    (snapshot_ring),
    .snapshot_error   (snapshot_error),
    .de_snap_valid    (de_snap_valid),
    .de_snap_ready    (de_snap_ready),
    .de_snap_ring     (de_snap_ring),
    .de_snap_version  (de_snap_version),
    .de_snap_error    (de_snap_error),
    .de_consumed      (de_consumed),
    .de_consumed_ring (de_consumed_ring),
    .consumed_error   (consumed_error),
    .config_write     (config_write),
    .config_ring      (config_ring),
    .config_register  (config_register),
    .config_data      (config_data),
    .config_refused   (config_refused),
    .status_ring      (status_ring),
    .status_register  (status_register),
    .status_data      (status_data)
  );

  // Register port
  logic        core_ready;
  logic        request;
  logic        request_seen;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] response_data;
  logic        response_error;

  ce_apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_ready      (core_ready),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge_seen),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  ce_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  ce_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  ce_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  ce_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request_seen),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .config_write    (config_write),
    .config_ring     (config_ring),
    .config_register (config_register),
    .config_data     (config_data),
    .config_refused  (config_refused),
    .status_ring     (status_ring),
    .status_register (status_register),
    .status_data     (status_data),
    .snap_valid      (de_snap_valid),
    .snap_ready      (de_snap_ready),
    .snap_error      (de_snap_error),
    .snap_ring       (de_snap_ring),
    .snap_version    (de_snap_version),
    .write_error     (write_error),
    .read_error      (read_error),
    .consumed_error  (consumed_error),
    .command_open    (command_open),
    .dump_open       (dump_open),
    .load_open       (load_open)
  );

  // Fetch return
  ce_fetch_pipe u_fetch (
    .clk       (clk),
    .fetch_in  (fetch_in),
    .fetch_out (fetch_out)
  );

  // Dump latency check
  // Cycle 0 is the cycle in which a slice presents the read address to its macros.
  // The line is loaded into the slice's dump output register at the end of cycle 1
  // and into its output port register at the end of cycle 2, so dmp_valid is high
  // in cycle 3 and the top's beat register shows the beat in cycle 4. A beat with
  // nothing ahead of it in the dump buffer or the W register, axi_wready high and
  // its burst's length loaded throughout, must be on axi_wdata by cycle 8. A beat
  // whose burst is not yet loaded into the AW register, which AWREADY or the limit
  // on bursts awaiting B can hold back, meets contention.
  logic [15:0] beats_formed_q;
  logic [15:0] beats_loaded_q;
  logic        watch_q;
  logic [15:0] watch_index_q;
  logic [3:0]  watch_cycle_q;
  logic        watch_start;
  logic [15:0] watch_lead;

  assign watch_start = beat_valid && beat_clean && !buffer_backlog && head_ready && (!axi_wvalid || axi_wready) && !watch_q;
  assign watch_lead = beats_loaded_q - watch_index_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beats_formed_q <= '0;
      beats_loaded_q <= '0;
      watch_q <= 1'b0;
      watch_index_q <= '0;
      watch_cycle_q <= '0;
    end else begin
      beats_formed_q <= beats_formed_q + {15'd0, beat_valid};
      beats_loaded_q <= beats_loaded_q + {15'd0, beat_taken};
      if (watch_start) begin
        watch_q <= 1'b1;
        watch_index_q <= beats_formed_q;
        watch_cycle_q <= 4'd5;
      end else if (watch_q) begin
        watch_cycle_q <= watch_cycle_q + 4'd1;
        if (!axi_wready || !head_ready || watch_cycle_q == 4'd8) begin
          watch_q <= 1'b0;
        end
      end
    end
  end

  // Assertions wait until the reset has acted
  logic reset_seen;

  ce_reset_watch u_reset_watch (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .checking (reset_seen)
  );

  // watch_cycle_q counts the cycles from cycle 0. In cycle 8 the beat must already
  // have been loaded into the W register, which drives axi_wdata.
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    (watch_q && watch_cycle_q == 4'd8) |-> (watch_lead != 16'd0) && !watch_lead[15]);

endmodule
