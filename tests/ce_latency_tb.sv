`timescale 1ns/1ps

// Testbench of ce_top: dumps under AW back-pressure and held write responses

module ce_latency_tb;

  import ce_tb_pkg::update_data;

  // Clocks

  real period_ns;
  real high_ns;
  logic clk = 0;
  logic pclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 0;
      #(period_ns - high_ns) clk = 1;
    end
  end

  initial begin
    #3.7;
    forever #5.0 pclk = !pclk;
  end

  // Resets

  // Both resets start high and fall just after time 0, so an asynchronous reset sees an edge
  // even in a gate-level run that starts its flops at 1. The design's assertions wait for two
  // clk edges of reset, because such a run has its local reset registers released until then.
  logic rst_n = 1;
  logic presetn = 1;

  initial begin
    $assertoff;
    #0.1;
    rst_n = 0;
    presetn = 0;
    repeat (2) @(posedge clk);
    $asserton;
  end

  initial begin
    #0.2;
    repeat (200) @(posedge clk);
    rst_n <= 1;
  end

  initial begin
    #0.2;
    repeat (22) @(posedge pclk);
    presetn <= 1;
  end

  // Design

  logic         upd_valid = 0;
  logic         upd_ready;
  logic [127:0] upd_data = '0;
  logic [3:0]   upd_mask = 4'hF;
  logic [10:0]  upd_line = '0;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [1:0]   cmd_ring = '0;
  logic [9:0]   cmd_first = '0;
  logic [10:0]  cmd_beats = '0;
  logic         de_snap_valid;
  logic [1:0]   de_snap_ring;
  logic [15:0]  de_snap_version;
  logic         de_snap_error;
  logic         de_consumed = 0;
  logic [1:0]   de_consumed_ring = '0;
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic [528:0] fetch_out;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  ce_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (1'b0),
    .scan_in          (21'h0),
    .scan_out         (scan_out),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_data         (upd_data),
    .upd_mask         (upd_mask),
    .upd_line         (upd_line),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (1'b0),
    .cmd_ring         (cmd_ring),
    .cmd_first        (cmd_first),
    .cmd_beats        (cmd_beats),
    .cmd_addr         (40'h0),
    .de_snap_valid    (de_snap_valid),
    .de_snap_ready    (1'b1),
    .de_snap_ring     (de_snap_ring),
    .de_snap_version  (de_snap_version),
    .de_snap_error    (de_snap_error),
    .de_consumed      (de_consumed),
    .de_consumed_ring (de_consumed_ring),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (1'b1),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (2'b00),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rdata        (256'h0),
    .axi_rresp        (2'b00),
    .axi_rlast        (1'b0),
    .fetch_in         (529'h0),
    .fetch_out        (fetch_out),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // Scoreboard state

  int           errors = 0;
  longint       cycle = 0;
  int           live_cycles = 0;
  int           reports = 0;
  logic [127:0] shadow [2048];
  logic [39:0]  ring_base [4];
  logic [31:0]  ring_size [4];
  logic [31:0]  ring_offset [4];
  logic [15:0]  ring_version [4];

  // The open dump, captured at its handshake
  logic [1:0]   dump_ring;
  logic [15:0]  dump_version;
  logic [9:0]   dump_first;
  int           dump_beats;
  logic [31:0]  dump_offset;
  longint       dump_cycle;
  logic [255:0] dump_expected [1024];

  // Fabric state
  logic [255:0] memory [logic [39:0]];
  logic [39:0]  aw_address [$];
  int           aw_length [$];
  logic [255:0] w_data [$];
  logic         w_last [$];
  int           burst_beat = 0;
  int           bursts_open = 0;
  int           bursts_due = 0;
  int           bursts = 0;
  int           bursts_open_peak = 0;
  int           aw_hold_next = 0;
  int           aw_hold_left = 0;
  int           b_hold_left = 0;

  task automatic fail(input string text);
    $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
    errors++;
  endtask

  task automatic finish_run();
    $display("latency run: %0d cycles, %0d bursts, %0d reports, %0d errors", cycle, bursts,
             reports, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic logic [255:0] header(input logic [15:0] version, input logic [1:0] ring,
                                          input logic [9:0] first, input int beats);
    logic [255:0] word;
    word = '0;
    word[15:0] = version;
    word[17:16] = ring;
    word[41:32] = first;
    word[74:64] = 11'(beats);
    return word;
  endfunction

  // Monitor and write slave

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      live_cycles = 0;
      aw_address.delete();
      aw_length.delete();
      w_data.delete();
      w_last.delete();
      burst_beat = 0;
      bursts_open = 0;
      bursts_due = 0;
      axi_awready <= 0;
      axi_bvalid <= 0;
    end else begin
      live_cycles++;
    end

    // The core logic leaves reset at the third edge after rst_n rises
    if (rst_n && live_cycles > 3) begin

      // Micro-engine transfers
      if (upd_valid && upd_ready)
        shadow[upd_line] = upd_data;
      if (cmd_valid && cmd_ready) begin
        dump_ring = cmd_ring;
        dump_first = cmd_first;
        dump_beats = cmd_beats > 11'd1024 ? 1024 : int'(cmd_beats);
        dump_version = ring_version[cmd_ring];
        dump_offset = ring_offset[cmd_ring];
        dump_cycle = cycle;
        for (int i = 0; i < dump_beats; i++)
          dump_expected[i] = {shadow[2 * ((int'(dump_first) + i) % 1024) + 1],
                              shadow[2 * ((int'(dump_first) + i) % 1024)]};
        ring_version[cmd_ring] = ring_version[cmd_ring] + 16'd1;
        ring_offset[cmd_ring] = (ring_offset[cmd_ring] + 32 * (1 + dump_beats)) % ring_size[cmd_ring];
      end

      // Write address
      if (axi_awvalid && axi_awready) begin
        if (axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awlen > 8'd15 || axi_awaddr[4:0] != 0)
          fail($sformatf("AW at %h with length %0d, size %0d, burst %0d", axi_awaddr, axi_awlen,
                         axi_awsize, axi_awburst));
        if (32'(axi_awaddr[8:0]) + 32 * (32'(axi_awlen) + 1) > 512)
          fail($sformatf("AW at %h with length %0d crosses a 512-byte boundary", axi_awaddr,
                         axi_awlen));
        aw_address.push_back(axi_awaddr);
        aw_length.push_back(int'(axi_awlen));
        bursts_open++;
        bursts++;
        if (bursts_open > bursts_open_peak)
          bursts_open_peak = bursts_open;
        if (aw_hold_next > 0) begin
          aw_hold_left = aw_hold_next;
          aw_hold_next = 0;
        end
      end

      // Write data, taken in every cycle and matched to its burst in AW order
      if (axi_wvalid) begin
        if (axi_wstrb != '1)
          fail($sformatf("W strobe %h", axi_wstrb));
        w_data.push_back(axi_wdata);
        w_last.push_back(axi_wlast);
      end
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        memory[aw_address[0] + 40'(32 * burst_beat)] = w_data.pop_front();
        if (w_last.pop_front() != (burst_beat == aw_length[0]))
          fail($sformatf("WLAST wrong at beat %0d of the burst at %h", burst_beat, aw_address[0]));
        if (burst_beat == aw_length[0]) begin
          void'(aw_address.pop_front());
          void'(aw_length.pop_front());
          burst_beat = 0;
          bursts_due++;
        end else begin
          burst_beat++;
        end
      end
      if (aw_address.size() == 0 && w_data.size() > 16)
        fail($sformatf("%0d W beats ahead of their AW", w_data.size()));

      // Write responses, in order
      if (axi_bvalid && axi_bready) begin
        bursts_open--;
        bursts_due--;
      end
      if (!(axi_bvalid && !axi_bready))
        axi_bvalid <= bursts_due > 0 && b_hold_left == 0;
      if (b_hold_left > 0)
        b_hold_left--;
      axi_awready <= aw_hold_left == 0;
      if (aw_hold_left > 0)
        aw_hold_left--;

      // Reports
      if (de_snap_valid) begin
        if (de_snap_ring != dump_ring || de_snap_version != dump_version || de_snap_error)
          fail($sformatf("report ring %0d version %0d error %0d, expected ring %0d version %0d",
                         de_snap_ring, de_snap_version, de_snap_error, dump_ring, dump_version));
        if (bursts_open != 0)
          fail($sformatf("report with %0d bursts awaiting B", bursts_open));
        reports++;
      end

      if (axi_arvalid)
        fail($sformatf("AR at %h with no load", axi_araddr));
    end

    // Watchdog
    if (cycle > 40000) begin
      fail("watchdog: no end after 40,000 cycles");
      finish_run();
    end
  end

  // Register and micro-engine accesses

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    do
      @(posedge pclk);
    while (!apb_pready);
    if (apb_pslverr)
      fail($sformatf("APB write of %h to %h completed with PSLVERR", data, address));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic configure(input logic [1:0] ring, input logic [39:0] base, input logic [31:0] size);
    apb_write(12'(32 * ring), base[31:0]);
    apb_write(12'(32 * ring + 4), {24'd0, base[39:32]});
    apb_write(12'(32 * ring + 8), size);
    ring_base[ring] = base;
    ring_size[ring] = size;
    ring_offset[ring] = 0;
  endtask

  task automatic update(input logic [10:0] line, input logic [127:0] data);
    upd_valid <= 1;
    upd_line <= line;
    upd_data <= data;
    do
      @(posedge clk);
    while (!upd_ready);
    upd_valid <= 0;
  endtask

  // Every line of the snapshot, header first, must be in memory at its place in the ring
  task automatic check_snapshot();
    logic [39:0]  address;
    logic [255:0] expected;
    for (int i = 0; i <= dump_beats; i++) begin
      address = ring_base[dump_ring] + 40'((dump_offset + 32 * i) % ring_size[dump_ring]);
      if (i == 0)
        expected = header(dump_version, dump_ring, dump_first, dump_beats);
      else
        expected = dump_expected[i - 1];
      if (!memory.exists(address)) begin
        fail($sformatf("ring %0d version %0d beat %0d at %h was not written", dump_ring,
                       dump_version, i, address));
      end else begin
        if (memory[address] !== expected)
          fail($sformatf("ring %0d version %0d beat %0d at %h is %h, expected %h", dump_ring,
                         dump_version, i, address, memory[address], expected));
        memory.delete(address);
      end
    end
  endtask

  task automatic dump(input logic [1:0] ring, input logic [9:0] first, input int beats);
    int reports_before;
    reports_before = reports;
    cmd_valid <= 1;
    cmd_ring <= ring;
    cmd_first <= first;
    cmd_beats <= 11'(beats);
    do
      @(posedge clk);
    while (!cmd_ready);
    cmd_valid <= 0;
    while (reports == reports_before)
      @(posedge clk);
    $display("ring %0d version %0d at offset %0d: %0d beats, reported %0d cycles after the command, %s%0d",
             ring, dump_version, dump_offset, beats, cycle - dump_cycle,
             "bursts awaiting B at most ", bursts_open_peak);
    bursts_open_peak = 0;

    // A consumed pulse counts only in a cycle after the report handshake
    @(posedge clk);
    de_consumed <= 1;
    de_consumed_ring <= ring;
    @(posedge clk);
    de_consumed <= 0;
    check_snapshot();
  endtask

  // Sequence

  initial begin
    string test;
    string which;
    int hold;
    int holds [$];
    for (int r = 0; r < 4; r++)
      ring_version[r] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "latency";
    if (!$value$plusargs("case=%s", which))
      which = "ab";
    holds = '{5, 20};
    if ($value$plusargs("aw_hold=%d", hold))
      holds = '{hold};
    if (test != "latency" || (which != "a" && which != "b" && which != "ab")) begin
      fail($sformatf("unknown test %s or case %s", test, which));
      finish_run();
    end

    // Rings
    // Ring 0 starts one beat below a 512-byte boundary, and its 32-beat snapshots keep every
    // header there, so each header is a burst of its own and the data needs a second AW.
    wait (!rst_n && !presetn);
    wait (rst_n && presetn);
    repeat (8) @(posedge pclk);
    configure(0, 40'h12_0000_01E0, 32'h0001_0000);
    configure(1, 40'h00_4000_0000, 32'h0001_0000);

    // Staging RAM contents
    @(posedge clk);
    for (int line = 0; line < 2048; line++)
      update(11'(line), update_data(32'(line)));

    // Input a: AWREADY held after the header's AW, WREADY high
    if (which != "b") begin
      foreach (holds[i]) begin
        $display("case a: AWREADY held for %0d cycles after the header's AW", holds[i]);
        aw_hold_next = holds[i];
        dump(0, 10'(100 + 900 * i), 31);
      end
    end

    // Input b: write responses held while updates run one a cycle
    // Each 1,025-beat snapshot starts the next one a beat later within its 512-byte block, so
    // five of them meet the 32-burst limit at five successive phases of the latency assertion.
    if (which != "a") begin
      for (int pass = 0; pass < 5; pass++) begin
        $display("case b: write responses held for 700 cycles, updates one a cycle");
        b_hold_left = 700;
        fork
          dump(1, 10'd0, 1024);
          for (int line = 0; line < 1024; line++)
            update(11'(line), update_data(32'((pass + 1) << 16) + 32'(line)));
        join
      end

      // The updates made during the held dumps must all be in the next snapshot
      dump(1, 10'd0, 1024);
    end

    if (memory.size() != 0)
      fail($sformatf("%0d beats written outside every snapshot", memory.size()));
    finish_run();
  end

endmodule
