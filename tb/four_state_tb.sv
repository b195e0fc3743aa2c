`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 12.475;
  localparam int AXI_TIMEOUT = 200;      // s_axi_aclk cycles
  localparam int MAX_REPORTED = 20;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_GRID   = 16'h4000;
  localparam logic [15:0] ADDR_UNUSED = 16'h0100;

  // PORTS
  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        clu_valid = 1'b0;
  logic [63:0] clu_data = '0;
  logic        clu_ready;
  logic        pt_valid;
  logic [95:0] pt_data;
  logic        pt_ready = 1'b0;
  logic [96:0] mon_in = '0;
  logic [96:0] mon_out;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  scc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .clu_valid     (clu_valid),
    .clu_data      (clu_data),
    .clu_ready     (clu_ready),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .pt_ready      (pt_ready),
    .mon_in        (mon_in),
    .mon_out       (mon_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial $timeformat(-9, 3, " ns", 0);

  // CLOCKS
  // s_axi_aclk rises at every other rising edge of clk. Inputs change at the
  // falling edge of clk.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // COUNTERS
  int errors = 0;
  int unknowns = 0;
  int samples = 0;
  int clusters_in = 0;
  int points_out = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  bit checking = 0;
  bit traffic = 0;
  int valid_percent = 80;
  int ready_percent = 70;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("FOURSTATE ERROR %0t %s", $realtime, message);
  endfunction

  // CONTROL OUTPUTS
  // Sampled three quarters into every clk cycle, where every output has
  // settled since the last rising edge. The monitor bus has no valid bit of
  // its own, so all of mon_out is held to be known, as mon_in always is.
  task automatic expect_known(string name, logic [127:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= MAX_REPORTED)
          $display("FOURSTATE UNKNOWN %0t %s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
        return;
      end
    end
  endtask

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      samples++;
      expect_known("clu_ready", clu_ready, 1);
      expect_known("pt_valid", pt_valid, 1);
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_bresp", s_axi_bresp, 2);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      expect_known("s_axi_rresp", s_axi_rresp, 2);
      expect_known("mon_out", mon_out, 97);
    end
  end

  // MONITOR BUS
  always @(negedge clk)
    mon_in <= {$urandom, $urandom, $urandom, $urandom};

  // CLUSTERS AND POINTS
  // A transfer is decided at the falling edge before the rising edge that
  // takes it, because both ready outputs come straight from registers.
  bit cluster_taken = 0;

  always @(negedge clk) begin
    if (cluster_taken)
      clusters_in++;
    if (cluster_taken || !clu_valid) begin
      clu_valid = traffic && ($urandom % 100 < valid_percent);
      clu_data  = {20'($urandom), 20'($urandom % 24'h40000), 16'($urandom % 16'h4000), 8'($urandom % 170)};
    end
    cluster_taken = clu_valid && clu_ready === 1'b1;

    pt_ready = $urandom % 100 < ready_percent;
    if (pt_valid === 1'b1 && pt_ready)
      points_out++;
  end

  // AXI4-LITE
  task automatic axi_edge();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now, w_now;
    int ticks = 0;
    axi_edge();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (1) begin
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now  = s_axi_wvalid && s_axi_wready === 1'b1;
      if (aw_done && w_done && s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== expected)
          fail($sformatf("write to %h answered %b, wanted %b", address, s_axi_bresp, expected));
        axi_edge();
        break;
      end
      axi_edge();
      if (aw_now) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (++ticks > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never completed", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_writes++;
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    bit ar_done = 0;
    bit ar_now;
    int ticks = 0;
    axi_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    data = 'x;
    while (1) begin
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      if (ar_done && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== expected)
          fail($sformatf("read of %h answered %b, wanted %b", address, s_axi_rresp, expected));
        axi_edge();
        break;
      end
      axi_edge();
      if (ar_now) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
      end
      if (++ticks > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never completed", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_reads++;
  endtask

  // T0 to SIN, with COS at 1.0 and SIN at 0
  task automatic write_constants();
    axi_write(16'h0010, 32'h0, 2'b00);
    axi_write(16'h0014, 32'h400, 2'b00);
    axi_write(16'h0018, 32'h0, 2'b00);
    axi_write(16'h0020, 32'h1000, 2'b00);
    axi_write(16'h0024, 32'h8000, 2'b00);
    axi_write(16'h0028, 32'h1000, 2'b00);
    axi_write(16'h002C, 32'h8000, 2'b00);
    axi_write(16'h0030, 32'h1000, 2'b00);
    axi_write(16'h0034, 32'h8000, 2'b00);
    axi_write(16'h0038, 32'h10000, 2'b00);
    axi_write(16'h003C, 32'h0, 2'b00);
  endtask

  // RUN
  logic [31:0] value;

  initial begin
    repeat (10) @(negedge clk);
    while (s_axi_aclk !== 1'b0)
      @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    @(posedge clk);
    checking = 1;
    $display("FOURSTATE RESETS RELEASED %0t", $realtime);

    // REGISTERS AND GRID
    axi_read(ADDR_ID, 2'b00, value);
    if (value !== 32'h5CC0_0108)
      fail($sformatf("ID reads %h", value));
    write_constants();
    for (int node = 0; node < 16; node++)
      axi_write(ADDR_GRID + 16'(4 * (node * 37 % 4096)), $urandom, 2'b00);
    axi_write(ADDR_CTRL, 32'h1, 2'b00);

    // TRAFFIC
    traffic = 1;
    repeat (200) @(negedge clk);
    axi_read(ADDR_STATUS, 2'b00, value);
    axi_read(ADDR_GRID, 2'b10, value);
    axi_read(ADDR_UNUSED, 2'b11, value);
    axi_write(ADDR_UNUSED, 32'h1234, 2'b11);
    axi_write(ADDR_GRID + 16'h0104, 32'h0000_0801, 2'b00);
    axi_write(ADDR_CTRL, 32'h3, 2'b00);
    repeat (40) @(negedge clk);
    axi_write(ADDR_CTRL, 32'h1, 2'b00);

    // BACKPRESSURE
    ready_percent = 0;
    repeat (120) @(negedge clk);
    ready_percent = 70;
    repeat (100) @(negedge clk);

    // CORE RESET ALONE
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (150) @(negedge clk);

    // AXI RESET ALONE
    while (s_axi_aclk !== 1'b0)
      @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (4) @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_read(ADDR_CTRL, 2'b00, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %h after the AXI reset", value));
    axi_write(ADDR_CTRL, 32'h1, 2'b00);
    repeat (300) @(negedge clk);

    // DRAIN
    traffic = 0;
    ready_percent = 100;
    repeat (200) @(negedge clk);
    axi_read(ADDR_STATUS, 2'b00, value);

    $display("FOURSTATE DONE samples=%0d unknowns=%0d errors=%0d clusters=%0d points=%0d writes=%0d reads=%0d",
             samples, unknowns, errors, clusters_in, points_out, axi_writes, axi_reads);
    $finish;
  end

endmodule
