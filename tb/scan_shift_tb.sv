`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 50.0;
  localparam int MAX_CYCLES = 8192;

  // PORTS
  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        clu_valid;
  logic [63:0] clu_data;
  logic        clu_ready;
  logic        pt_valid;
  logic [95:0] pt_data;
  logic        pt_ready;
  logic [96:0] mon_in;
  logic [96:0] mon_out;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b1;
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

  // FUNCTIONAL INPUTS
  // Every functional input, the resets included, takes a new random value in
  // every cycle, so a flop that still listens to D in shift mode corrupts
  // its chain.
  task automatic scramble_inputs();
    rst_n         = $urandom;
    s_axi_aresetn = $urandom;
    clu_valid     = $urandom;
    clu_data      = {$urandom, $urandom};
    pt_ready      = $urandom;
    mon_in        = {$urandom, $urandom, $urandom, $urandom};
    s_axi_awvalid = $urandom;
    s_axi_awaddr  = $urandom;
    s_axi_wvalid  = $urandom;
    s_axi_wdata   = $urandom;
    s_axi_wstrb   = $urandom;
    s_axi_bready  = $urandom;
    s_axi_arvalid = $urandom;
    s_axi_araddr  = $urandom;
    s_axi_rready  = $urandom;
  endtask

  // SHIFT
  // Both clocks run in phase at the shift period. Inputs change at the
  // falling edge and scan_out is sampled 5 ns before the rising edge, so
  // the bit applied in cycle k leaves a chain of length L in cycle k + L.
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycle_count;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycle_count)) begin
      $display("SHIFT ERROR +pattern=FILE and +cycles=N are required");
      $finish;
    end
    if (cycle_count < 1 || cycle_count > MAX_CYCLES) begin
      $display("SHIFT ERROR +cycles=%0d is outside 1 to %0d", cycle_count, MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < cycle_count; k++)
      pattern[k] = 8'bx;
    $readmemb(pattern_file, pattern, 0, cycle_count - 1);
    for (int k = 0; k < cycle_count; k++) begin
      if ($isunknown(pattern[k])) begin
        $display("SHIFT ERROR pattern line %0d is missing or unknown", k);
        $finish;
      end
    end

    for (int k = 0; k < cycle_count; k++) begin
      scan_in = pattern[k];
      scramble_inputs();
      #(PERIOD_NS / 2.0 - 5.0);
      $display("SHIFT %0d %b %b", k, scan_in, scan_out);
      #5.0;
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
    $display("SHIFT DONE %0d", cycle_count);
    $finish;
  end

endmodule
