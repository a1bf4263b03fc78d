// Register file in the core domain. An APB access arrives as a four-phase request
// from the pclk side, whose address, data and direction stay stable while the
// request is up. It is decoded once, and the response is held in clk flops for
// as long as the acknowledge is up.
module ce_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the pclk domain
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // Rings
  output logic        config_write,
  output logic [1:0]  config_ring,
  output logic [2:0]  config_register,
  output logic [31:0] config_data,
  input  logic        config_refused,
  output logic [1:0]  status_ring,
  output logic [2:0]  status_register,
  input  logic [31:0] status_data,

  // Snapshot reports to the draw engine
  input  logic        snap_valid,
  input  logic        snap_ready,
  input  logic        snap_error,
  input  logic [1:0]  snap_ring,
  input  logic [15:0] snap_version,

  // Error sources and engine state
  input  logic        write_error,
  input  logic        read_error,
  input  logic        consumed_error,
  input  logic        command_open,
  input  logic        dump_open,
  input  logic        load_open
);

  localparam logic [11:2] ADDRESS_ERROR = 10'h020;
  localparam logic [11:2] ADDRESS_ENGINE_STATUS = 10'h021;
  localparam logic [11:2] ADDRESS_ERROR_SNAPSHOT = 10'h022;

  // Decode
  logic access;
  logic ring_space;
  logic ring_writable;
  logic ring_readable;
  logic error_register;
  logic engine_register;
  logic snapshot_register;
  logic refused;

  assign access = request && !acknowledge;
  assign ring_space = (request_address[11:7] == 5'd0);
  assign ring_writable = ring_space && (request_address[4:2] <= 3'd2);
  assign ring_readable = ring_space && (request_address[4:2] <= 3'd5);
  assign error_register = (request_address == ADDRESS_ERROR);
  assign engine_register = (request_address == ADDRESS_ENGINE_STATUS);
  assign snapshot_register = (request_address == ADDRESS_ERROR_SNAPSHOT);

  assign status_ring = request_address[6:5];
  assign status_register = request_address[4:2];
  assign config_ring = request_address[6:5];
  assign config_register = request_address[4:2];
  assign config_data = request_data;
  assign config_write = access && request_write && ring_writable;

  always_comb begin
    if (request_write) begin
      refused = !(ring_writable || error_register || snapshot_register) || (ring_writable && config_refused);
    end else begin
      refused = !(ring_readable || error_register || engine_register || snapshot_register);
    end
  end

  // Error register
  logic [2:0] error_q;
  logic [2:0] error_clear;

  assign error_clear = (access && request_write && error_register) ? request_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | {consumed_error, read_error, write_error};
    end
  end

  // Error snapshot
  // A capture and a clearing write in the same cycle leave VALID set with the new report.
  logic        snapshot_valid_q;
  logic        snapshot_lost_q;
  logic [1:0]  snapshot_ring_q;
  logic [15:0] snapshot_version_q;
  logic        snapshot_clear;
  logic        snapshot_capture;
  logic        snapshot_miss;

  assign snapshot_clear = access && request_write && snapshot_register && request_data[31];
  assign snapshot_capture = snap_valid && snap_ready && snap_error && (!snapshot_valid_q || snapshot_clear);
  assign snapshot_miss = snap_valid && snap_ready && snap_error && snapshot_valid_q && !snapshot_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid_q <= 1'b0;
      snapshot_ring_q <= '0;
      snapshot_version_q <= '0;
    end else begin
      if (snapshot_capture) begin
        snapshot_valid_q <= 1'b1;
        snapshot_ring_q <= snap_ring;
        snapshot_version_q <= snap_version;
      end else if (snapshot_clear) begin
        snapshot_valid_q <= 1'b0;
      end
    end
  end

  // Lost reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_lost_q <= 1'b0;
    end else begin
      snapshot_lost_q <= snapshot_miss || (snapshot_lost_q && !snapshot_clear);
    end
  end

  // Response
  logic        acknowledge_q;
  logic [31:0] response_data_q;
  logic        response_error_q;
  logic [31:0] read_value;

  always_comb begin
    if (refused || request_write) begin
      read_value = '0;
    end else if (error_register) begin
      read_value = {29'd0, error_q};
    end else if (engine_register) begin
      read_value = {29'd0, load_open, dump_open, command_open};
    end else if (snapshot_register) begin
      read_value = {snapshot_valid_q, snapshot_lost_q, 12'd0, snapshot_ring_q, snapshot_version_q};
    end else begin
      read_value = status_data;
    end
  end

  // The response has no reset. The APB side takes it for up to two pclk cycles after a core
  // reset has dropped the acknowledge, so a reset must not change it under it.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data_q <= read_value;
      response_error_q <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      if (access) begin
        acknowledge_q <= 1'b1;
      end else if (!request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;

endmodule
