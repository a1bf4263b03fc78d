// APB3 slave in the pclk domain. Each access is passed to the core domain as a
// four-phase request and acknowledge, with address, data and direction held in
// pclk flops until the acknowledge returns. While the core domain is in reset an
// access completes at once with PSLVERR and reads 0.
module ce_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the core domain
  input  logic        core_ready,
  output logic        request,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // Port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] byte_address_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign byte_address_unused = paddr_q[1:0];

  // Access control
  // The port registers still show the finished access in the cycle after pready,
  // so a new access is only taken after penable has been seen low.
  logic        armed_q;
  logic        request_q;
  logic [11:2] address_q;
  logic [31:0] data_q;
  logic        write_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;

  // Core state settling
  // The core-ready synchronizer restarts with the APB reset and shows the core
  // in reset for two cycles afterwards. An access in that time waits instead of
  // being refused.
  logic [1:0] settle_q;
  logic       core_known;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign core_known = settle_q[1];
  assign access = psel_q && penable_q && armed_q && !request_q;
  assign refuse = (access || request_q) && core_known && !core_ready;
  assign start = access && core_ready && !acknowledge;
  assign finish = request_q && core_ready && acknowledge;

  // The request's fields have no reset. The core takes them for up to two of its cycles after
  // an APB reset has dropped the request, so a reset must not change them under it.
  always_ff @(posedge pclk) begin
    if (start) begin
      address_q <= paddr_q[11:2];
      data_q <= pwdata_q;
      write_q <= pwrite_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= refuse || finish;
      if (!penable_q) begin
        armed_q <= 1'b1;
      end else if (refuse || finish) begin
        armed_q <= 1'b0;
      end
      if (start) begin
        request_q <= 1'b1;
      end else if (refuse || finish) begin
        request_q <= 1'b0;
      end
      if (refuse) begin
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (finish) begin
        pslverr_q <= response_error;
        prdata_q <= response_data;
      end
    end
  end

  assign request = request_q;
  assign request_address = address_q;
  assign request_data = data_q;
  assign request_write = write_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
