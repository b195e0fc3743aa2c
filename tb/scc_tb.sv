`timescale 1ns/1ps

module scc_tb;

  import scc_model_pkg::*;

  // LIMITS
  localparam int AXI_TIMEOUT      = 3000;   // s_axi_aclk cycles
  localparam int DRAIN_TIMEOUT    = 4000;   // clk cycles
  localparam int WORKLOAD_POINTS  = 3000;
  localparam int MAX_REPORTED     = 25;

  typedef enum int {PROFILE_FULL, PROFILE_BOX} profile_t;
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_BLOCKED} sink_mode_t;

  typedef struct {
    logic [63:0] cluster;
    logic [95:0] expected;
    logic [95:0] alternate;
    bit          has_alternate;
    int          alternate_node;
    logic [31:0] alternate_word;
    longint      accept_edge;
    longint      raise_edge;
  } point_entry_t;

  typedef struct {
    int          node;
    logic [31:0] other_word;
  } open_write_t;

  // CLOCKS AND RESETS
  real  period_ns = 12.475;
  realtime last_falling_edge = -1.0;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // PORTS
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

  // RUN STATE
  string  test_name = "workload";
  string  phase = "power-up";
  int     errors = 0;
  longint sample_index = 0;       // clk edges before the current sample

  // MODEL STATE
  constants_t model_constants;
  logic [31:0] ctrl_value = '0;
  longint      ctrl_change_edge = 0;
  bit          ctrl_write_pending = 0;
  bit          grid_write_active = 0;
  bit          grid_known   [GRID_NODES];
  bit          node_blocked [GRID_NODES];
  int          ambiguous_node = -1;
  logic [31:0] ambiguous_word;
  open_write_t open_writes [$];
  profile_t    profile = PROFILE_FULL;
  int          box_first = 0;   // first node on each axis of the small grid

  // SCOREBOARD
  point_entry_t scoreboard [$];
  int     clusters_accepted = 0;
  int     points_received = 0;
  int     points_dropped = 0;
  int     alternate_matches = 0;

  // THROUGHPUT AND LATENCY
  bit     measure_active = 0;
  int     measured_clusters = 0;
  int     measured_points = 0;
  longint first_cluster_edge, last_cluster_edge_measured;
  longint first_point_edge, last_point_edge;
  longint latency_max = 0;
  longint latency_min = 1000;

  // EDGE RESULTS FOR THE DRIVERS
  // Published at the sample before an edge and read at the falling edge after it.
  bit          edge_cluster_taken = 0;
  bit          axi_edge_aw = 0;
  bit          axi_edge_w = 0;
  bit          axi_edge_b = 0;
  bit          axi_edge_ar = 0;
  bit          axi_edge_r = 0;
  bit          axi_edge_reset = 0;
  logic [1:0]  axi_edge_bresp;
  logic [1:0]  axi_edge_rresp;
  logic [31:0] axi_edge_rdata;

  // ERRORS
  // A run ends at the last reported error, so a broken design does not sit out the watchdog.
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns edge %0d [%s] %s", $time, sample_index, phase, message);
    if (errors >= MAX_REPORTED) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS AND SAMPLE POINT
  // Inputs change at the falling edge of clk and everything is sampled a quarter period
  // later, so the bench never races the design, whichever way a netlist orders its events.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      last_falling_edge = $realtime;
      clk = 1'b0;
    end
  end

  // MONITOR
  bit          core_reset_seen = 0;
  bit          axi_reset_seen = 0;
  logic        previous_rst_n = 1'b1;
  logic        earlier_rst_n = 1'b1;
  logic        previous_pt_valid = 1'b0;
  logic        previous_pt_ready = 1'b0;
  logic [95:0] previous_pt_data = '0;
  bit          previous_point_taken = 0;
  int          rst_low_run = 0;
  longint      last_accept_edge = -1000;
  logic [96:0] mon_history [4];

  logic        axi_previous_aresetn = 1'b1;
  logic        axi_previous_bvalid = 1'b0;
  logic        axi_previous_bready = 1'b0;
  logic [1:0]  axi_previous_bresp = '0;
  logic        axi_previous_rvalid = 1'b0;
  logic        axi_previous_rready = 1'b0;
  logic [31:0] axi_previous_rdata = '0;
  logic [1:0]  axi_previous_rresp = '0;
  bit          axi_previous_ar = 0;
  bit          write_address_held = 0;
  bit          write_data_held = 0;
  bit          read_held = 0;

  function automatic bit ctrl_running();
    return ctrl_value[0] && !ctrl_value[1] && !ctrl_write_pending &&
           (sample_index - ctrl_change_edge) >= 4;
  endfunction

  function automatic bit ctrl_stopped();
    return (!ctrl_value[0] || ctrl_value[1]) && !ctrl_write_pending &&
           (sample_index - ctrl_change_edge) >= 4;
  endfunction

  function automatic void check_point(logic [95:0] data);
    point_entry_t entry;
    if (scoreboard.size() == 0) begin
      fail($sformatf("point %h left without an accepted cluster", data));
      return;
    end
    entry = scoreboard.pop_front();
    points_received++;

    if (data === entry.expected) begin
      if (entry.has_alternate && ambiguous_node == entry.alternate_node)
        ambiguous_node = -1;
    end
    else if (entry.has_alternate && data === entry.alternate) begin
      alternate_matches++;
      if (ambiguous_node == entry.alternate_node) begin
        grid_image[entry.alternate_node] = entry.alternate_word;
        ambiguous_node = -1;
      end
      else if (grid_image[entry.alternate_node] !== entry.alternate_word)
        fail($sformatf("node %0d read with two different words", entry.alternate_node));
    end
    else begin
      cluster_state_t s = cluster_state(model_constants, entry.cluster);
      fail($sformatf("point mismatch: cluster %h (u %0d %0d %0d) expected %h seen %h", entry.cluster,
                     s.u[0], s.u[1], s.u[2], entry.expected, data));
    end

    if (measure_active) begin
      longint latency = entry.raise_edge - entry.accept_edge;
      if (measured_points == 0)
        first_point_edge = sample_index + 1;
      last_point_edge = sample_index + 1;
      measured_points++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
  endfunction

  function automatic void accept_cluster(logic [63:0] cluster);
    point_entry_t entry;
    entry.cluster        = cluster;
    entry.expected       = expected_point(model_constants, cluster);
    entry.has_alternate  = 0;
    entry.alternate_node = -1;
    entry.accept_edge    = sample_index + 1;
    entry.raise_edge     = -1;
    if (ambiguous_node >= 0 && window_contains(model_constants, cluster, ambiguous_node)) begin
      entry.alternate      = expected_point(model_constants, cluster, ambiguous_node, ambiguous_word);
      entry.alternate_node = ambiguous_node;
      entry.alternate_word = ambiguous_word;
      entry.has_alternate  = (entry.alternate !== entry.expected);
    end
    scoreboard.push_back(entry);
    clusters_accepted++;

    if (measure_active) begin
      if (measured_clusters == 0)
        first_cluster_edge = sample_index + 1;
      last_cluster_edge_measured = sample_index + 1;
      measured_clusters++;
    end
  endfunction

  function automatic void sample_core();
    bit cluster_taken;
    bit point_taken;

    // outputs after the last edge
    if (core_reset_seen) begin
      if (previous_rst_n === 1'b0) begin
        if (clu_ready !== 1'b0)
          fail("clu_ready high after an edge that sampled rst_n low");
        if (pt_valid !== 1'b0)
          fail("pt_valid high after an edge that sampled rst_n low");
      end
      else begin
        if (previous_pt_valid === 1'b1 && previous_pt_ready !== 1'b1 &&
            (pt_valid !== 1'b1 || pt_data !== previous_pt_data))
          fail("pt_valid or pt_data changed before the point was taken");
        if (earlier_rst_n === 1'b0 && ctrl_running() &&
            !grid_write_active && clu_ready !== 1'b1)
          fail("clu_ready not raised at the first edge that sampled rst_n high");
      end
      if (ctrl_stopped() && clu_ready === 1'b1)
        fail("clu_ready high while CTRL.ENABLE is clear or CTRL.LOAD is set");
      if (pt_valid === 1'b1 && scoreboard.size() > 0 &&
          (previous_pt_valid !== 1'b1 || previous_point_taken || previous_rst_n === 1'b0))
        scoreboard[0].raise_edge = sample_index;
    end

    // transfers at the next edge
    cluster_taken = core_reset_seen && clu_valid === 1'b1 && clu_ready === 1'b1;
    point_taken   = core_reset_seen && pt_valid === 1'b1 && pt_ready === 1'b1;

    if (point_taken)
      check_point(pt_data);
    if (cluster_taken) begin
      if (sample_index + 1 - last_accept_edge < NODE_CYCLES)
        fail($sformatf("clusters taken %0d edges apart", sample_index + 1 - last_accept_edge));
      last_accept_edge = sample_index + 1;
      accept_cluster(clu_data);
    end
    if (rst_n === 1'b0) begin
      points_dropped += scoreboard.size();
      scoreboard.delete();
      last_accept_edge = -1000;
    end

    edge_cluster_taken   = cluster_taken;
    earlier_rst_n        = previous_rst_n;
    previous_rst_n       = rst_n;
    previous_pt_valid    = pt_valid;
    previous_pt_ready    = pt_ready;
    previous_pt_data     = pt_data;
    previous_point_taken = point_taken;
    if (rst_n === 1'b0)
      core_reset_seen = 1;
  endfunction

  function automatic void sample_axi();
    bit aw, w, b, ar, r;

    // outputs after the last s_axi_aclk edge
    if (axi_reset_seen) begin
      if (axi_previous_aresetn === 1'b0) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail("AXI ready or valid high after an edge that sampled s_axi_aresetn low");
      end
      else begin
        if (axi_previous_bvalid === 1'b1 && axi_previous_bready !== 1'b1 &&
            (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_previous_bresp))
          fail("B changed before it was taken");
        if (axi_previous_rvalid === 1'b1 && axi_previous_rready !== 1'b1 &&
            (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_previous_rdata ||
             s_axi_rresp !== axi_previous_rresp))
          fail("R changed before it was taken");
        if (axi_previous_ar && s_axi_rvalid !== 1'b1)
          fail("R not raised in the cycle after the AR transfer");
      end
      if (s_axi_bvalid === 1'b1 && !(write_address_held && write_data_held))
        fail("B raised without a write");
      if (s_axi_rvalid === 1'b1 && !read_held)
        fail("R raised without a read");
    end

    // transfers at the next s_axi_aclk edge
    aw = axi_reset_seen && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w  = axi_reset_seen && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b  = axi_reset_seen && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar = axi_reset_seen && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r  = axi_reset_seen && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (aw && write_address_held)
      fail("AW accepted before the B of the previous write");
    if (w && write_data_held)
      fail("W accepted before the B of the previous write");
    if (ar && read_held)
      fail("AR accepted while an R waits");
    if (aw && register_kind(s_axi_awaddr) == REGISTER_GRID && rst_low_run >= 3)
      fail("grid write accepted on AW while rst_n is low");

    if (b) begin
      write_address_held = 0;
      write_data_held    = 0;
    end
    if (r)
      read_held = 0;
    if (aw)
      write_address_held = 1;
    if (w)
      write_data_held = 1;
    if (ar)
      read_held = 1;
    if (s_axi_aresetn === 1'b0) begin
      write_address_held = 0;
      write_data_held    = 0;
      read_held          = 0;
    end

    axi_edge_aw    = aw;
    axi_edge_w     = w;
    axi_edge_b     = b;
    axi_edge_ar    = ar;
    axi_edge_r     = r;
    axi_edge_reset = (s_axi_aresetn === 1'b0);
    axi_edge_bresp = s_axi_bresp;
    axi_edge_rresp = s_axi_rresp;
    axi_edge_rdata = s_axi_rdata;

    axi_previous_aresetn = s_axi_aresetn;
    axi_previous_bvalid  = s_axi_bvalid;
    axi_previous_bready  = s_axi_bready;
    axi_previous_bresp   = s_axi_bresp;
    axi_previous_rvalid  = s_axi_rvalid;
    axi_previous_rready  = s_axi_rready;
    axi_previous_rdata   = s_axi_rdata;
    axi_previous_rresp   = s_axi_rresp;
    axi_previous_ar      = ar && s_axi_aresetn === 1'b1;

    if (s_axi_aresetn === 1'b0) begin
      axi_reset_seen   = 1;
      ctrl_value       = '0;
      ctrl_change_edge = sample_index + 1;
    end
  endfunction

  function automatic void sample_monitor_bus();
    if (sample_index >= 2 && mon_out !== mon_history[(sample_index - 2) % 4])
      fail($sformatf("mon_out %h, expected %h", mon_out, mon_history[(sample_index - 2) % 4]));
    mon_history[sample_index % 4] = mon_in;
  endfunction

  function automatic void sample();
    sample_core();
    if (s_axi_aclk === 1'b0)
      sample_axi();
    sample_monitor_bus();
    rst_low_run = (rst_n === 1'b0) ? rst_low_run + 1 : 0;
  endfunction

  // Every output comes from a register, so none may move when the inputs change at the
  // falling edge. The outputs are taken a quarter period after each rising edge and compared
  // at the next sample.
  logic [266:0] outputs_after_edge;
  bit           outputs_taken = 0;

  function automatic logic [266:0] output_vector();
    return {clu_ready, pt_valid, pt_data, mon_out, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      outputs_after_edge = output_vector();
      outputs_taken      = 1;
    end
  end

  initial begin
    #(period_ns / 4.0);
    sample();
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      sample_index++;
      if (outputs_taken && output_vector() !== outputs_after_edge)
        fail($sformatf("outputs moved between clock edges: %h to %h", outputs_after_edge,
                       output_vector()));
      sample();
    end
  end

  // MONITOR BUS DRIVER
  initial begin
    mon_in = {$urandom, $urandom, $urandom, $urandom};
    forever begin
      @(negedge clk);
      mon_in = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // CLUSTER SOURCE
  logic [63:0] cluster_queue [$];
  int          stream_remaining = 0;
  int          gap_percent = 0;
  int          gap_max = 1;
  int          gap_count = 0;
  bit          offer_valid = 0;
  logic [63:0] offer_data;

  function automatic bit cluster_usable(logic [63:0] cluster);
    cluster_state_t s = cluster_state(model_constants, cluster);
    for (int oz = 0; oz < 4; oz++)
      for (int oy = 0; oy < 4; oy++)
        for (int ox = 0; ox < 4; ox++) begin
          int index = node_index(s.i0[0] + ox, s.i0[1] + oy, s.i0[2] + oz);
          if (!grid_known[index] || node_blocked[index])
            return 0;
        end
    return 1;
  endfunction

  function automatic logic [63:0] random_cluster();
    logic [63:0] cluster;
    for (int attempt = 0; attempt < 5000; attempt++) begin
      logic [7:0] row;
      logic [15:0] pad;
      row = ($urandom % 100 < 8) ? 8'(152 + $urandom % 104) : 8'($urandom % 152);
      pad = ($urandom % 8 == 0) ? 16'($urandom) : 16'(int'($urandom % 43691) - 21845);
      cluster = {20'($urandom), 20'($urandom), pad, row};
      if (cluster_usable(cluster))
        return cluster;
    end
    fail("no cluster found whose window avoids unknown and blocked nodes");
    return cluster;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (edge_cluster_taken) begin
        offer_valid = 0;
        if (gap_percent > 0 && $urandom % 100 < gap_percent)
          gap_count = 1 + $urandom % gap_max;
      end
      if (!offer_valid) begin
        if (gap_count > 0)
          gap_count--;
        else if (cluster_queue.size() > 0) begin
          offer_data  = cluster_queue.pop_front();
          offer_valid = 1;
        end
        else if (stream_remaining > 0) begin
          offer_data  = random_cluster();
          offer_valid = 1;
          stream_remaining--;
        end
      end
      clu_valid = offer_valid;
      clu_data  = offer_valid ? offer_data : {$urandom, $urandom};
    end
  end

  // POINT SINK
  sink_mode_t sink_mode = SINK_READY;
  int         sink_percent = 100;
  int         burst_percent = 0;
  int         burst_max = 1;
  int         burst_count = 0;

  initial begin
    forever begin
      @(negedge clk);
      case (sink_mode)
        SINK_READY:   pt_ready = 1'b1;
        SINK_BLOCKED: pt_ready = 1'b0;
        default: begin
          if (burst_count > 0) begin
            burst_count--;
            pt_ready = 1'b0;
          end
          else if (burst_percent > 0 && $urandom % 100 < burst_percent) begin
            burst_count = $urandom % burst_max;
            pt_ready = 1'b0;
          end
          else
            pt_ready = ($urandom % 100 < sink_percent);
        end
      endcase
    end
  end

  // CYCLE HELPERS

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The falling edge of clk just before a rising edge of s_axi_aclk
  task automatic axi_wait();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_align();
    if ($realtime != last_falling_edge || s_axi_aclk !== 1'b0)
      axi_wait();
    while (s_axi_aresetn !== 1'b1 || axi_edge_reset)
      axi_wait();
  endtask

  // AXI CHANNELS
  int last_aw_ticks, last_w_ticks, last_ar_ticks;

  task automatic axi_address_write(input logic [15:0] address, output bit accepted);
    int ticks = 0;
    accepted      = 0;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    forever begin
      axi_wait();
      ticks++;
      if (axi_edge_reset)
        break;
      if (axi_edge_aw) begin
        accepted = 1;
        break;
      end
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("AW to %h never accepted", address));
        break;
      end
    end
    last_aw_ticks = ticks;
    s_axi_awvalid = 1'b0;
  endtask

  task automatic axi_write_data(input logic [31:0] data, input logic [3:0] strobe, output bit accepted);
    int ticks = 0;
    accepted     = 0;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    forever begin
      axi_wait();
      ticks++;
      if (axi_edge_reset)
        break;
      if (axi_edge_w) begin
        accepted = 1;
        break;
      end
      if (ticks > AXI_TIMEOUT) begin
        fail("W never accepted");
        break;
      end
    end
    last_w_ticks = ticks;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_write_response(input int hold, output logic [1:0] response, output bit received);
    int waited = 0;
    int ticks = 0;
    received     = 0;
    response     = 2'bxx;
    s_axi_bready = (hold == 0);
    forever begin
      axi_wait();
      ticks++;
      if (axi_edge_reset)
        break;
      if (axi_edge_b) begin
        response = axi_edge_bresp;
        received = 1;
        break;
      end
      if (s_axi_bvalid === 1'b1) begin
        waited++;
        if (waited >= hold)
          s_axi_bready = 1'b1;
      end
      if (ticks > AXI_TIMEOUT) begin
        fail("B never raised");
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_address_read(input logic [15:0] address, output bit accepted);
    int ticks = 0;
    accepted      = 0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      axi_wait();
      ticks++;
      if (axi_edge_reset)
        break;
      if (axi_edge_ar) begin
        accepted = 1;
        break;
      end
      if (ticks > AXI_TIMEOUT) begin
        fail($sformatf("AR to %h never accepted", address));
        break;
      end
    end
    last_ar_ticks = ticks;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_data(input int hold, output logic [31:0] data, output logic [1:0] response,
                               output bit received);
    int waited = 0;
    int ticks = 0;
    received     = 0;
    data         = 'x;
    response     = 2'bxx;
    s_axi_rready = (hold == 0);
    forever begin
      axi_wait();
      ticks++;
      if (axi_edge_reset)
        break;
      if (axi_edge_r) begin
        data     = axi_edge_rdata;
        response = axi_edge_rresp;
        received = 1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        waited++;
        if (waited >= hold)
          s_axi_rready = 1'b1;
      end
      if (ticks > AXI_TIMEOUT) begin
        fail("R never raised");
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // AXI TRANSACTIONS
  // The simulator copies a timed task into every caller, so the handshakes and the register
  // checks run in one write process and one read process, and the callers only queue a
  // request and wait.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          hold;
    bit          checked;                // compare with the register model
  } axi_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    bit          address_accepted;
    bit          data_accepted;
  } axi_result_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  axi_result_t  write_results [int];
  axi_result_t  read_results [int];
  int           writes_issued = 0;
  int           writes_finished = 0;
  int           reads_issued = 0;
  int           reads_finished = 0;
  event         write_queued, write_done, read_queued, read_done;

  function automatic logic [1:0] expected_write_response(logic [15:0] address);
    return (register_kind(address) == REGISTER_NONE) ? RESP_DECERR : RESP_OKAY;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    case (register_kind(address))
      REGISTER_CTRL: begin
        ctrl_value       = merge_strobes(ctrl_value, data, strobe) & 32'h3;
        ctrl_change_edge = sample_index;
      end
      REGISTER_CONSTANT:
        model_constants = constant_write(model_constants, address, data, strobe);
      REGISTER_GRID:
        grid_image[node_of_address(address)] = merge_strobes(grid_image[node_of_address(address)], data, strobe);
      default: ;
    endcase
  endfunction

  function automatic void check_write(axi_request_t request, axi_result_t result);
    if (!result.completed)
      fail($sformatf("write to %h got no response", request.address));
    else if (result.response !== expected_write_response(request.address))
      fail($sformatf("write to %h answered %0d, expected %0d", request.address, result.response,
                     expected_write_response(request.address)));
    else
      apply_write(request.address, request.data, request.strobe);
    if (register_kind(request.address) == REGISTER_CTRL) begin
      ctrl_write_pending = 0;
      ctrl_change_edge   = sample_index;
    end
    grid_write_active = 0;
  endfunction

  function automatic void check_read(axi_request_t request, axi_result_t result);
    logic [31:0] expected;
    register_kind_t kind = register_kind(request.address);
    if (!result.completed) begin
      fail($sformatf("read of %h got no response", request.address));
      return;
    end
    case (kind)
      REGISTER_NONE:
        if (result.response !== RESP_DECERR)
          fail($sformatf("read of unmapped %h answered %0d", request.address, result.response));
      REGISTER_GRID:
        if (result.response !== RESP_SLVERR || result.data !== 32'h0)
          fail($sformatf("grid read of %h answered %0d with %h", request.address, result.response,
                         result.data));
      default: begin
        if (result.response !== RESP_OKAY)
          fail($sformatf("read of %h answered %0d", request.address, result.response));
        expected = (kind == REGISTER_ID)       ? ID_VALUE :
                   (kind == REGISTER_CTRL)     ? ctrl_value :
                   (kind == REGISTER_CONSTANT) ? constant_read(model_constants, request.address) :
                                                 result.data;
        if (result.data !== expected)
          fail($sformatf("read of %h returned %h, expected %h", request.address, result.data, expected));
        if (kind == REGISTER_STATUS && result.data[31:3] !== '0)
          fail($sformatf("STATUS unused bits set: %h", result.data));
      end
    endcase
  endfunction

  initial begin : write_engine
    forever begin
      axi_request_t request;
      axi_result_t  result;
      bit aw_ok, w_ok;
      while (writes_issued == writes_finished)
        @(write_queued);
      request = write_requests.pop_front();
      if (request.checked && register_kind(request.address) == REGISTER_CTRL)
        ctrl_write_pending = 1;
      if (request.checked && register_kind(request.address) == REGISTER_GRID)
        grid_write_active = 1;
      axi_align();
      fork
        begin
          repeat (request.address_delay) axi_wait();
          axi_address_write(request.address, aw_ok);
        end
        begin
          repeat (request.data_delay) axi_wait();
          axi_write_data(request.data, request.strobe, w_ok);
        end
      join
      result.address_accepted = aw_ok;
      result.data_accepted    = w_ok;
      result.completed        = 0;
      result.response         = 2'bxx;
      result.data             = '0;
      if (aw_ok && w_ok)
        axi_write_response(request.hold, result.response, result.completed);
      if (request.checked)
        check_write(request, result);
      write_results[writes_finished + 1] = result;
      writes_finished++;
      -> write_done;
    end
  end : write_engine

  initial begin : read_engine
    forever begin
      axi_request_t request;
      axi_result_t  result;
      bit ar_ok;
      while (reads_issued == reads_finished)
        @(read_queued);
      request = read_requests.pop_front();
      axi_align();
      axi_address_read(request.address, ar_ok);
      result.completed        = 0;
      result.data             = 'x;
      result.response         = 2'bxx;
      result.address_accepted = ar_ok;
      result.data_accepted    = 0;
      if (ar_ok)
        axi_read_data(request.hold, result.data, result.response, result.completed);
      if (request.checked)
        check_read(request, result);
      read_results[reads_finished + 1] = result;
      reads_finished++;
      -> read_done;
    end
  end : read_engine

  task automatic queue_write(axi_request_t request, output axi_result_t result);
    int ticket;
    write_requests.push_back(request);
    writes_issued++;
    ticket = writes_issued;
    -> write_queued;
    while (writes_finished < ticket)
      @(write_done);
    result = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic queue_read(axi_request_t request, output axi_result_t result);
    int ticket;
    read_requests.push_back(request);
    reads_issued++;
    ticket = reads_issued;
    -> read_queued;
    while (reads_finished < ticket)
      @(read_done);
    result = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed,
                           output bit address_accepted, output bit data_accepted);
    axi_result_t result;
    queue_write('{address, data, strobe, 0, 0, 0, 0}, result);
    response         = result.response;
    completed        = result.completed;
    address_accepted = result.address_accepted;
    data_accepted    = result.data_accepted;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input int hold = 0);
    axi_result_t result;
    queue_read('{address, 32'h0, 4'h0, 0, 0, hold, 0}, result);
    data      = result.data;
    response  = result.response;
    completed = result.completed;
  endtask

  // REGISTER ACCESS WITH THE MODEL
  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int address_delay = 0,
                                input int data_delay = 0, input int hold = 0);
    axi_result_t result;
    queue_write('{address, data, strobe, address_delay, data_delay, hold, 1}, result);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, input int hold = 0);
    axi_result_t result;
    queue_read('{address, 32'h0, 4'h0, 0, 0, hold, 1}, result);
    data = result.data;
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [15:0] addresses [13] = '{ADDR_ID, ADDR_CTRL, ADDR_T0, ADDR_VDRIFT, ADDR_Z0,
                                     ADDR_GX_SCALE, ADDR_GX_OFFSET, ADDR_GY_SCALE, ADDR_GY_OFFSET,
                                     ADDR_GZ_SCALE, ADDR_GZ_OFFSET, ADDR_COS, ADDR_SIN};
    foreach (addresses[i])
      register_read(addresses[i], data);
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(ADDR_STATUS, status);
  endtask

  task automatic expect_idle_status();
    logic [31:0] status;
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %h while idle", status));
  endtask

  task automatic write_constants(constants_t c);
    register_write(ADDR_T0, 32'(c.t0));
    register_write(ADDR_VDRIFT, 32'(c.vdrift));
    register_write(ADDR_Z0, 32'(c.z0));
    register_write(ADDR_GX_SCALE, 32'(c.scale[0]));
    register_write(ADDR_GX_OFFSET, 32'(c.offset[0]));
    register_write(ADDR_GY_SCALE, 32'(c.scale[1]));
    register_write(ADDR_GY_OFFSET, 32'(c.offset[1]));
    register_write(ADDR_GZ_SCALE, 32'(c.scale[2]));
    register_write(ADDR_GZ_OFFSET, 32'(c.offset[2]));
    register_write(ADDR_COS, 32'(c.cosine));
    register_write(ADDR_SIN, 32'(c.sine));
  endtask

  // CONSTANTS
  function automatic void axis_mapping(longint value_min, longint value_max, longint u_low, longint u_high,
                                       bit negative, output logic [17:0] scale, output logic [19:0] offset);
    longint s = ((u_high - u_low) * 65536) / (value_max - value_min);
    longint o;
    if (negative)
      s = -s;
    o = (negative ? u_high : u_low) - ((value_min * s) >>> 16);
    scale  = 18'(s);
    offset = 20'(o);
  endfunction

  function automatic constants_t random_constants(profile_t mapping);
    constants_t c;
    // The small grid at node 0 reaches below the grid, so that the clamp is taken; one
    // further up starts at its first node, so that its windows stay on known nodes.
    longint u_low  = (mapping == PROFILE_FULL) ? U_MIN - 3000 :
                     (box_first == 0) ? U_MIN - 1500 : U_MIN + box_first * 4096;
    longint u_high = (mapping == PROFILE_FULL) ? U_MAX + 3000 : (6 + box_first) * 4096 - 1;
    real    angle  = real'($urandom % 3600) * 3.14159265358979 / 1800.0;
    c.t0     = 20'($urandom);
    c.vdrift = 16'($urandom);
    c.z0     = 24'($urandom);
    axis_mapping(108608, 300288, u_low, u_high, 0, c.scale[0], c.offset[0]);
    axis_mapping(-65536, 65534, u_low, u_high, 1'($urandom), c.scale[1], c.offset[1]);
    axis_mapping(-longint'(c.t0), 1048575 - longint'(c.t0), u_low, u_high, 1'($urandom),
                 c.scale[2], c.offset[2]);
    c.cosine = 18'($rtoi($cos(angle) * 65536.0));
    c.sine   = 18'($rtoi($sin(angle) * 65536.0));
    return c;
  endfunction

  // BRING-UP
  task automatic power_up();
    phase     = "reset";
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(8);
    axi_wait();
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_wait();
    axi_wait();
  endtask

  function automatic bit in_box(int i);
    return i >= box_first && i < box_first + 8;
  endfunction

  task automatic load_grid(profile_t mapping);
    phase = "grid load";
    register_write(ADDR_CTRL, CTRL_LOAD);
    for (int index = 0; index < GRID_NODES; index++) begin
      int ix, iy, iz;
      node_coordinates(index, ix, iy, iz);
      if (mapping == PROFILE_FULL || (in_box(ix) && in_box(iy) && in_box(iz))) begin
        register_write(node_address(index), $urandom);
        grid_known[index] = 1;
      end
    end
    register_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic bring_up(profile_t mapping);
    logic [31:0] id;
    power_up();
    phase = "setup";
    register_read(ADDR_ID, id);
    expect_idle_status();
    profile = mapping;
    model_constants = random_constants(mapping);
    write_constants(model_constants);
    check_registers();
    load_grid(mapping);
    register_write(ADDR_CTRL, CTRL_ENABLE);
    phase = test_name;
  endtask

  // TRAFFIC HELPERS
  task automatic wait_stream_done();
    int waited = 0;
    while (stream_remaining > 0 || cluster_queue.size() > 0 || offer_valid) begin
      cycles(1);
      if (++waited > 200000) begin
        fail("cluster stream stuck");
        return;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    wait_stream_done();
    sink_mode = SINK_READY;
    while (scoreboard.size() > 0) begin
      cycles(1);
      if (++waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d points never left", scoreboard.size()));
        scoreboard.delete();
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_accepted(int target);
    int waited = 0;
    while (clusters_accepted < target) begin
      cycles(1);
      if (++waited > DRAIN_TIMEOUT) begin
        fail("cluster never accepted");
        return;
      end
    end
  endtask

  task automatic send_one(logic [63:0] cluster);
    int target = clusters_accepted + 1;
    cluster_queue.push_back(cluster);
    wait_accepted(target);
  endtask

  task automatic run_points(int count);
    stream_remaining = count;
    drain();
  endtask

  // PROBES
  // The window on one axis must give the node a large weight and, through the node, run
  // over usable nodes only.
  function automatic bit axis_weight_ok(logic [63:0] cluster, int axis, int index);
    cluster_state_t s = cluster_state(model_constants, cluster);
    longint weight [4];
    int position [3];
    int offset;
    node_coordinates(index, position[0], position[1], position[2]);
    offset = position[axis] - s.i0[axis];
    if (offset < 0 || offset > 3)
      return 0;
    for (int k = 0; k < 4; k++) begin
      int line [3] = position;
      int other;
      line[axis] = s.i0[axis] + k;
      other = node_index(line[0], line[1], line[2]);
      if (!grid_known[other] || (node_blocked[other] && other != index))
        return 0;
    end
    axis_weights(s.fraction[axis], weight);
    return weight[offset] >= 10900;
  endfunction

  // A probe gives the node at least 1/6 of the weight on every axis, so a change of 256
  // in dz moves the corrected z of the point.
  function automatic bit find_probe(int index, output logic [63:0] cluster);
    logic [7:0] rows [$];
    cluster = '0;
    for (int row = 0; row < 256; row++) begin
      cluster[7:0] = 8'(row);
      if (axis_weight_ok(cluster, 0, index))
        rows.push_back(8'(row));
    end
    if (rows.size() == 0)
      return 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit found = 0;
      cluster[7:0] = rows[$urandom % rows.size()];
      for (int tries = 0; tries < 1000 && !found; tries++) begin
        cluster[23:8] = 16'($urandom);
        found = axis_weight_ok(cluster, 1, index);
      end
      if (!found)
        continue;
      found = 0;
      for (int tries = 0; tries < 1000 && !found; tries++) begin
        cluster[43:24] = 20'($urandom);
        found = axis_weight_ok(cluster, 2, index);
      end
      if (!found)
        continue;
      cluster[63:44] = 20'($urandom);
      if (cluster_usable(cluster))
        return 1;
    end
    return 0;
  endfunction

  int probe_requests [$];
  int probes_issued = 0;
  int probes_finished = 0;
  event probe_queued, probe_done;

  initial begin : probe_engine
    forever begin
      int index;
      logic [63:0] cluster;
      bit blocked;
      while (probes_issued == probes_finished)
        @(probe_queued);
      index = probe_requests.pop_front();
      blocked = node_blocked[index] && !node_open(index);
      node_blocked[index] = 0;
      if (!find_probe(index, cluster))
        fail($sformatf("no probe cluster found for node %0d", index));
      else begin
        cluster_queue.push_back(cluster);
        drain();
      end
      node_blocked[index] = blocked;
      probes_finished++;
      -> probe_done;
    end
  end : probe_engine

  task automatic probe_node(int index);
    int ticket;
    probe_requests.push_back(index);
    probes_issued++;
    ticket = probes_issued;
    -> probe_queued;
    while (probes_finished < ticket)
      @(probe_done);
  endtask

  // Probe a node whose last write may or may not have taken place
  task automatic probe_open_node(int index, logic [31:0] other_word);
    ambiguous_node = index;
    ambiguous_word = other_word;
    probe_node(index);
    if (ambiguous_node != -1)
      fail($sformatf("probe of node %0d told neither word apart", index));
    ambiguous_node = -1;
  endtask

  task automatic probe_open_writes();
    foreach (open_writes[i])
      node_blocked[open_writes[i].node] = 1;
    while (open_writes.size() > 0) begin
      open_write_t open = open_writes[0];
      node_blocked[open.node] = 0;
      probe_open_node(open.node, open.other_word);
      void'(open_writes.pop_front());
    end
  endtask

  function automatic logic [31:0] flipped_word(logic [31:0] word);
    logic [31:0] other = $urandom;
    other[30] = ~word[30];
    return other;
  endfunction

  function automatic int random_known_node();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int index = $urandom % GRID_NODES;
      if (grid_known[index] && !node_open(index))
        return index;
    end
    fail("no known node left");
    return 0;
  endfunction

  // A node that clusters reach with a large weight. On the small grid the window starts at
  // 4 at most, so nodes 7 on an axis take a large weight only from a rare fraction.
  function automatic int random_probe_node();
    logic [63:0] cluster;
    for (int attempt = 0; attempt < 200; attempt++) begin
      int index = random_known_node();
      int ix, iy, iz;
      node_coordinates(index, ix, iy, iz);
      if (profile == PROFILE_BOX && (ix > box_first + 6 || iy > box_first + 6 || iz > box_first + 6))
        continue;
      if (find_probe(index, cluster))
        return index;
    end
    fail("no node found that a probe can reach");
    return 0;
  endfunction

  function automatic bit node_open(int index);
    foreach (open_writes[i])
      if (open_writes[i].node == index)
        return 1;
    return 0;
  endfunction

  // A grid write that was never taken leaves the old word and an OKAY leaves the new one.
  // SLVERR, or a write taken whose B was lost, leaves either, and the node is kept out of
  // every window until a probe has told which.
  task automatic grid_write_judged(int index, logic [31:0] word, bit slverr_allowed, output bit open);
    logic [1:0] response;
    bit completed, address_accepted, data_accepted;
    if (node_open(index))
      fail($sformatf("node %0d written again before its last write was probed", index));
    grid_write_active = 1;
    axi_write(node_address(index), word, 4'hF, response, completed, address_accepted, data_accepted);
    grid_write_active = 0;
    open = 0;
    if (completed && response === RESP_OKAY)
      grid_image[index] = word;
    else if (completed && response === RESP_SLVERR) begin
      if (!slverr_allowed)
        fail("grid write answered SLVERR without a core reset");
      open = 1;
    end
    else if (completed)
      fail($sformatf("grid write answered %0d", response));
    else if (address_accepted && data_accepted)
      open = 1;
    if (open) begin
      open_writes.push_back('{index, word});
      node_blocked[index] = 1;
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > 50) begin
        fail("STATUS.CORE_RESET never cleared");
        break;
      end
    end while (status[2] !== 1'b0);
  endtask

  // RESET PULSES
  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int length);
    axi_wait();
    s_axi_aresetn = 1'b0;
    repeat (length) axi_wait();
    s_axi_aresetn = 1'b1;
  endtask

  // TRAFFIC SETTINGS
  task automatic random_traffic_settings();
    int choice = $urandom % 5;
    sink_mode     = SINK_RANDOM;
    sink_percent  = (choice == 0) ? 95 : (choice == 1) ? 60 : (choice == 2) ? 30 : (choice == 3) ? 10 : 80;
    burst_percent = ($urandom % 3 == 0) ? 0 : 1 + $urandom % 8;
    burst_max     = 2 + $urandom % 60;
    gap_percent   = ($urandom % 3 == 0) ? 0 : $urandom % 70;
    gap_max       = 1 + $urandom % 20;
  endtask

  task automatic quiet_traffic();
    stream_remaining = 0;
    drain();
    sink_mode   = SINK_READY;
    gap_percent = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real cluster_rate, point_rate, cycles_per_point;
    bring_up(PROFILE_FULL);
    sink_mode   = SINK_READY;
    gap_percent = 0;
    measure_active = 1;
    $display("FIGURE traffic_start_ns %0d", $time);
    stream_remaining = WORKLOAD_POINTS;
    wait_stream_done();
    drain();
    $display("FIGURE traffic_end_ns %0d", $time);
    measure_active = 0;

    cluster_rate = real'(last_cluster_edge_measured - first_cluster_edge) / real'(measured_clusters - 1);
    point_rate   = real'(last_point_edge - first_point_edge) / real'(measured_points - 1);
    cycles_per_point = (cluster_rate > point_rate) ? cluster_rate : point_rate;
    $display("FIGURE cycles_per_point %0.3f", cycles_per_point);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("workload: %0d points, cluster interval %0.3f, point interval %0.3f, latency %0d to %0d",
             measured_points, cluster_rate, point_rate, latency_min, latency_max);
    if (measured_points != WORKLOAD_POINTS)
      fail($sformatf("%0d of %0d points measured", measured_points, WORKLOAD_POINTS));
    if (cycles_per_point > real'(NODE_CYCLES))
      fail($sformatf("%0.3f cycles per point, limit %0d", cycles_per_point, NODE_CYCLES));
    if (latency_max > LATENCY)
      fail($sformatf("latency %0d, limit %0d", latency_max, LATENCY));
    expect_idle_status();
  endtask

  // TEST: BACKPRESSURE
  task automatic stall_sweep_backpressure();
    phase = "backpressure sweep";
    quiet_traffic();
    for (int delay = 0; delay <= 18; delay++)
      for (int extra = 0; extra < 3; extra++) begin
        sink_mode = SINK_BLOCKED;
        send_one(random_cluster());
        cycles(7);
        send_one(random_cluster());
        cycles(7 + delay);
        cluster_queue.push_back(random_cluster());
        cycles(20 - delay);
        cycles(extra == 0 ? 0 : extra == 1 ? 1 : 2 + $urandom % 12);
        sink_mode = SINK_READY;
        drain();
      end
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    bring_up(PROFILE_BOX);

    phase = "random backpressure";
    stream_remaining = 1 << 30;
    for (int step = 0; step < 10; step++) begin
      random_traffic_settings();
      cycles(500);
    end
    quiet_traffic();

    phase = "full backpressure";
    sink_mode = SINK_BLOCKED;
    stream_remaining = 12;
    cycles(150);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS.BUSY clear with points held at the output");
    sink_mode = SINK_READY;
    drain();
    expect_idle_status();

    stall_sweep_backpressure();

    // One point is held by CTRL.LOAD at each stage in turn, or waits at the output, and
    // STATUS.BUSY must read 1 wherever it is.
    phase = "STATUS.BUSY along the pipeline";
    for (int delay = 0; delay < 32; delay++) begin
      sink_mode = SINK_BLOCKED;
      send_one(random_cluster());
      cycles(delay);
      register_write(ADDR_CTRL, CTRL_ENABLE | CTRL_LOAD);
      read_status(status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS.BUSY clear with a point held %0d cycles after it was taken", delay));
      register_write(ADDR_CTRL, CTRL_ENABLE);
      drain();
    end
    expect_idle_status();

    phase = "single-cycle stalls";
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    burst_percent = 0;
    run_points(300);
    expect_idle_status();
  endtask

  // TEST: GRID WRITES DURING TRAFFIC
  function automatic int random_blocked_node();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int index = $urandom % GRID_NODES;
      int ix, iy, iz;
      node_coordinates(index, ix, iy, iz);
      if (profile == PROFILE_BOX && (ix > box_first + 6 || iy > box_first + 6 || iz > box_first + 6))
        continue;
      if (node_blocked[index] && !node_open(index))
        return index;
    end
    fail("no blocked node left to write");
    return 0;
  endfunction

  task automatic test_gridwrite();
    int written [$];
    int count;
    bring_up(PROFILE_FULL);

    // Points keep out of the plane ix = 15, which takes new words during traffic.
    for (int index = 0; index < GRID_NODES; index++)
      node_blocked[index] = (index % 16 == 15);

    phase = "grid writes in traffic";
    stream_remaining = 1 << 30;
    for (int step = 0; step < 80; step++) begin
      int index;
      if (step % 10 == 0)
        random_traffic_settings();
      cycles($urandom % 40);
      if ($urandom % 2) begin
        index = $urandom % GRID_NODES;
        register_write(node_address(index), grid_image[index], 4'($urandom));
      end
      else begin
        index = random_blocked_node();
        register_write(node_address(index), $urandom, 4'($urandom | 1));
        written.push_back(index);
      end
    end
    quiet_traffic();

    phase = "grid write stall sweep";
    for (int parity = 0; parity < 2; parity++)
      for (int delay = 0; delay < 24; delay++) begin
        int index = random_blocked_node();
        do
          @(negedge clk);
        while (s_axi_aclk !== 1'(parity));
        if (delay % 3 == 2)
          stream_remaining = 3;
        else
          cluster_queue.push_back(random_cluster());
        wait_accepted(clusters_accepted + 1);
        cycles(delay);
        register_write(node_address(index), $urandom);
        written.push_back(index);
        drain();
      end

    phase = "grid load in traffic";
    for (int round = 0; round < 3; round++) begin
      stream_remaining = 1 << 30;
      random_traffic_settings();
      sink_percent = 90;
      cycles(40 + $urandom % 120);
      register_write(ADDR_CTRL, CTRL_ENABLE | CTRL_LOAD);
      sink_mode = SINK_READY;
      cycles(6);
      count = points_received;
      for (int step = 0; step < 6; step++) begin
        int index = random_blocked_node();
        register_write(node_address(index), $urandom, 4'($urandom | 2));
        written.push_back(index);
      end
      cycles(60);
      if (points_received - count > 2)
        fail($sformatf("%0d points left while CTRL.LOAD was set", points_received - count));
      register_write(ADDR_CTRL, CTRL_ENABLE);
      cycles(100 + $urandom % 100);
      quiet_traffic();
    end

    phase = "written nodes";
    for (int index = 0; index < GRID_NODES; index++)
      node_blocked[index] = 0;
    for (int i = 0; i < 16 && written.size() > 0; i++) begin
      int pick = $urandom % written.size();
      probe_node(written[pick]);
      written.delete(pick);
    end
    random_traffic_settings();
    run_points(300);
    expect_idle_status();
  endtask

  // RANDOM SCALES
  function automatic longint random_target();
    return U_MIN + longint'($urandom % (U_MAX - U_MIN + 1));
  endfunction

  // The bits that a shift drops lie within 2**closeness of a carry into the kept bits, on
  // either side, where a wrong low product bit moves the result.
  function automatic bit near_carry(longint product, int shift, int closeness);
    longint unit = longint'(1) << shift;
    longint band = longint'(1) << closeness;
    longint low  = product & (unit - 1);
    return low < band || low >= unit - band;
  endfunction

  // Every scale is drawn over its whole field. The offsets of y and t place zero inside the
  // clamp range, and the offset of x places some row there, so that clusters can be found.
  function automatic constants_t random_scaled_constants();
    constants_t c;
    longint scale;
    c.t0     = 20'($urandom);
    c.vdrift = 16'($urandom);
    c.z0     = 24'($urandom);
    c.cosine = 18'($urandom);
    c.sine   = 18'($urandom);
    for (int axis = 0; axis < 3; axis++)
      do
        c.scale[axis] = 18'($urandom);
      while (c.scale[axis] == '0);
    c.offset[1] = 20'(random_target());
    c.offset[2] = 20'(random_target());

    // row 0 always leaves the offset within its 20 bits
    scale = sign_extend(longint'(c.scale[0]), 18);
    for (int attempt = 0; attempt < 20; attempt++) begin
      logic [7:0] row = (attempt == 19) ? 8'd0 : 8'($urandom);
      longint radius = cluster_state(c, 64'(row)).x;
      longint offset = random_target() - ((radius * scale) >>> 16);
      if (offset >= -524288 && offset < 524288) begin
        c.offset[0] = 20'(offset);
        break;
      end
    end
    return c;
  endfunction

  // A cluster aimed inside the clamp range on every axis, with its y product near a carry and
  // its t product near a carry of either uz or z
  function automatic logic [63:0] scaled_cluster(constants_t c, logic [7:0] rows [$]);
    logic [7:0] row   = rows[$urandom % rows.size()];
    longint factor    = (row < 63) ? 2 : 3;
    longint scale_y   = sign_extend(longint'(c.scale[1]), 18);
    longint scale_t   = sign_extend(longint'(c.scale[2]), 18);
    longint vdrift    = sign_extend(longint'(c.vdrift), 16);
    bit     drift     = ($urandom % 2 == 0) && vdrift != 0;
    int     closeness = 7 + $urandom % 7;
    longint pad;
    longint time_;

    pad = ((random_target() - sign_extend(longint'(c.offset[1]), 20)) * 65536) / (factor * scale_y);
    pad = (pad < -32768) ? -32768 : (pad > 32767) ? 32767 : pad;
    for (int step = 0; step < 4096; step++) begin
      if (near_carry(factor * pad * scale_y, 16, closeness))
        break;
      pad = (pad == 32767) ? -32768 : pad + 1;
    end

    time_ = longint'(c.t0) +
            ((random_target() - sign_extend(longint'(c.offset[2]), 20)) * 65536) / scale_t;
    time_ = (time_ < 0) ? 0 : (time_ > 1048575) ? 1048575 : time_;
    for (int step = 0; step < 4096; step++) begin
      longint t = sign_extend(time_ - longint'(c.t0), 21);
      if (drift ? near_carry(t * vdrift, 12, closeness - 4) : near_carry(t * scale_t, 16, closeness))
        break;
      time_ = (time_ + 1) % 1048576;
    end

    return {20'($urandom), 20'(time_), 16'(pad), row};
  endfunction

  // TEST: GRID EDGES AND FIELD LIMITS
  task automatic test_edges();
    constants_t base;
    int values [22] = '{-524288, -4096, -1, 0, 1, 4095, 4096, 4097, 8191, 8192, 12175, 16295,
                        32768, 53247, 53248, 57342, 57343, 57344, 61439, 65535, 65536, 524287};
    logic [7:0]  rows [8] = '{0, 62, 63, 126, 127, 151, 152, 255};
    logic [15:0] pads [5] = '{16'h8000, 16'hFFFF, 16'h0000, 16'h7FFF, 16'h0001};
    int targets [6] = '{4095, 4096, 4097, 57342, 57343, 57344};
    bring_up(PROFILE_FULL);
    base = model_constants;

    phase = "fixed grid coordinate";
    for (int axis = 0; axis < 3; axis++) begin
      for (int v = 0; v < 22; v++) begin
        register_write(ADDR_GX_SCALE + 16'(8 * axis), 32'h0);
        register_write(ADDR_GX_OFFSET + 16'(8 * axis), 32'(values[v]));
        run_points(3);
      end
      register_write(ADDR_GX_SCALE + 16'(8 * axis), 32'(base.scale[axis]));
      register_write(ADDR_GX_OFFSET + 16'(8 * axis), 32'(base.offset[axis]));
    end
    drain();

    phase = "unit scale at the clamp";
    for (int axis = 0; axis < 3; axis++) begin
      register_write(ADDR_GX_SCALE + 16'(8 * axis), 32'h10000);
      for (int i = 0; i < 6; i++)
        for (int copy = 0; copy < 2; copy++) begin
          logic [63:0] cluster = {20'($urandom), 20'($urandom), 16'($urandom), 8'($urandom)};
          cluster_state_t s;
          longint value;
          // keep the drift time small enough for a 20-bit offset
          cluster[43:24] = model_constants.t0 + 20'($urandom % 800000) - 20'd400000;
          s = cluster_state(model_constants, cluster);
          value = (axis == 0) ? s.x : (axis == 1) ? s.y : s.t;
          drain();
          register_write(ADDR_GX_OFFSET + 16'(8 * axis), 32'(longint'(targets[i]) - value));
          cluster_queue.push_back(cluster);
        end
      drain();
      register_write(ADDR_GX_SCALE + 16'(8 * axis), 32'(base.scale[axis]));
      register_write(ADDR_GX_OFFSET + 16'(8 * axis), 32'(base.offset[axis]));
    end

    phase = "field limits";
    foreach (rows[r])
      foreach (pads[p]) begin
        logic [19:0] times [5] = '{20'h0, base.t0 - 20'd1, base.t0, base.t0 + 20'd1, 20'hFFFFF};
        foreach (times[t])
          cluster_queue.push_back({20'($urandom), times[t], pads[p], rows[r]});
      end
    drain();

    phase = "extreme constants";
    for (int set = 0; set < 12; set++) begin
      constants_t wild;
      logic [223:0] bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      wild = bits[$bits(constants_t) - 1:0];
      if (set % 3 == 0) begin
        wild.cosine = (set % 2) ? 18'h1FFFF : 18'h20000;
        wild.sine   = (set % 4) ? 18'h20000 : 18'h1FFFF;
      end
      write_constants(wild);
      stream_remaining = 20;
      drain();
    end

    phase = "random scales";
    for (int set = 0; set < 24; set++) begin
      constants_t scaled = random_scaled_constants();
      logic [7:0] rows [$];
      write_constants(scaled);
      for (int row = 0; row < 256; row++)
        if (!cluster_state(scaled, 64'(row)).clamped[0])
          rows.push_back(8'(row));
      for (int i = 0; i < 16; i++)
        cluster_queue.push_back(scaled_cluster(scaled, rows));
      drain();
    end
    write_constants(base);
    check_registers();
    run_points(100);
    expect_idle_status();
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit open;
    bring_up(PROFILE_BOX);

    phase = "rst_n in traffic";
    stream_remaining = 1 << 30;
    for (int round = 0; round < 8; round++) begin
      random_traffic_settings();
      cycles(30 + $urandom % 200);
      core_reset_pulse(1 + $urandom % 4);
    end

    phase = "rst_n in full backpressure";
    random_traffic_settings();
    gap_percent = 0;
    sink_mode = SINK_BLOCKED;
    cycles(120);
    core_reset_pulse(2);
    cycles(3);
    sink_mode = SINK_READY;
    cycles(150);

    // The units take rst_n one edge late, so a one-cycle pulse is placed at
    // every node cycle after a transfer, with the pipeline full and then with
    // the output buffer full as well.
    phase = "one-cycle rst_n at every node cycle";
    gap_percent = 0;
    for (int offset = 0; offset < 2 * NODE_CYCLES; offset++) begin
      sink_mode = SINK_READY;
      cycles(LATENCY + 2 * NODE_CYCLES);
      do cycles(1); while (!edge_cluster_taken);
      cycles(offset);
      core_reset_pulse(1);
    end

    phase = "one-cycle rst_n with the output held";
    for (int round = 0; round < 2 * NODE_CYCLES; round++) begin
      sink_mode = SINK_READY;
      cycles(LATENCY + 2 * NODE_CYCLES);
      sink_mode = SINK_BLOCKED;
      cycles(2 + $urandom % (LATENCY + 2 * NODE_CYCLES));
      sink_mode = (round % 2) ? SINK_READY : SINK_BLOCKED;
      core_reset_pulse(1);
      sink_mode = SINK_READY;
    end
    cycles(150);

    phase = "rst_n in a grid load";
    for (int round = 0; round < 3; round++) begin
      random_traffic_settings();
      cycles(50 + $urandom % 50);
      register_write(ADDR_CTRL, CTRL_ENABLE | CTRL_LOAD);
      fork
        for (int step = 0; step < 8; step++) begin
          int index = random_probe_node();
          grid_write_judged(index, flipped_word(grid_image[index]), 1, open);
        end
        begin
          cycles(20 + $urandom % 60);
          core_reset_pulse(1 + $urandom % 5);
        end
      join
      register_write(ADDR_CTRL, CTRL_ENABLE);
      cycles(100);
      quiet_traffic();
      probe_open_writes();
      stream_remaining = 1 << 30;
    end
    quiet_traffic();

    phase = "long rst_n";
    rst_n = 1'b0;
    cycles(6);
    read_status(status);
    if (status[2] !== 1'b1)
      fail("STATUS.CORE_RESET clear while rst_n is low");
    register_write(ADDR_T0, 32'(model_constants.t0 ^ 20'h5));
    register_read(ADDR_T0, data);
    if (rst_n !== 1'b0)
      fail("register access did not go on while rst_n was low");
    fork
      begin
        int index = random_probe_node();
        grid_write_judged(index, flipped_word(grid_image[index]), 1, open);
        if (open)
          fail("grid write offered during rst_n did not complete with OKAY");
        probe_open_writes();
      end
      begin
        cycles(40);
        rst_n = 1'b1;
      end
    join

    phase = "grid write after CORE_RESET";
    for (int round = 0; round < 4; round++) begin
      int index = random_probe_node();
      core_reset_pulse(3 + round);
      wait_core_out_of_reset();
      grid_write_judged(index, flipped_word(grid_image[index]), 1, open);
      if (open || last_aw_ticks > 4)
        fail($sformatf("grid write after CORE_RESET cleared: open %0d, AW after %0d cycles",
                       open, last_aw_ticks));
      probe_node(index);
    end

    phase = "rst_n around a grid write";
    for (int offset = -6; offset <= 16; offset++)
      for (int length = 1; length <= 3; length += 2) begin
        int index = random_probe_node();
        logic [31:0] word = flipped_word(grid_image[index]);
        axi_wait();
        fork
          begin
            cycles(6);
            grid_write_judged(index, word, 1, open);
          end
          begin
            cycles(6 + offset);
            core_reset_pulse(length);
          end
        join
        wait_core_out_of_reset();
        probe_open_writes();
        probe_node(index);
      end

    phase = "rst_n between s_axi_aclk edges";
    for (int offset = 1; offset <= 15; offset += 2) begin
      int index = random_probe_node();
      logic [31:0] word = flipped_word(grid_image[index]);
      axi_wait();
      fork
        grid_write_judged(index, word, 1, open);
        begin
          cycles(offset);
          core_reset_pulse(1);
        end
      join
      wait_core_out_of_reset();
      probe_open_writes();
      probe_node(index);
    end

    phase = test_name;
    check_registers();
    random_traffic_settings();
    run_points(200);
    expect_idle_status();
  endtask

  // TEST: AXI RESET ALONE
  task automatic first_access_after_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_wait();
    fork
      axi_read(ADDR_CTRL, data, response, completed);
      register_write(ADDR_CTRL, CTRL_ENABLE);
    join
    if (!completed || response !== RESP_OKAY || data !== 32'h0)
      fail($sformatf("CTRL read %h (response %0d) after s_axi_aresetn", data, response));
    if (last_aw_ticks != 1 || last_w_ticks != 1 || last_ar_ticks != 1)
      fail($sformatf("first access after s_axi_aresetn took AW %0d W %0d AR %0d cycles",
                     last_aw_ticks, last_w_ticks, last_ar_ticks));
  endtask

  task automatic test_axi_reset();
    bit open;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bring_up(PROFILE_BOX);

    phase = "s_axi_aresetn in traffic";
    stream_remaining = 1 << 30;
    for (int round = 0; round < 5; round++) begin
      random_traffic_settings();
      cycles(40 + $urandom % 200);
      axi_reset_pulse(1 + $urandom % 3);
      if (round % 2)
        cycles(10 + $urandom % 60);
      first_access_after_axi_reset();
    end

    quiet_traffic();

    phase = "s_axi_aresetn with B and R waiting";
    for (int round = 0; round < 2; round++) begin
      logic [19:0] new_t0 = model_constants.t0 ^ 20'(1 + $urandom % 255);
      fork
        begin
          axi_result_t result;
          queue_write('{ADDR_T0, 32'(new_t0), 4'hF, 0, 0, 40, 0}, result);
          completed = result.completed;
          if (completed)
            fail("B survived s_axi_aresetn");
        end
        begin
          axi_read(ADDR_Z0, data, response, completed, 40);
          if (completed)
            fail("R survived s_axi_aresetn");
        end
        begin
          int waited = 0;
          do begin
            axi_wait();
            waited++;
          end while ((s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) && waited < 100);
          repeat (round) axi_wait();
          axi_reset_pulse(1 + round);
        end
      join
      // B is raised after the write, so the register already holds the new value.
      model_constants.t0 = new_t0;
      first_access_after_axi_reset();
      check_registers();
    end

    phase = "s_axi_aresetn around a grid write";
    for (int offset = -4; offset <= 10; offset++)
      for (int length = 1; length <= 2; length++) begin
        int index = random_probe_node();
        logic [31:0] word = flipped_word(grid_image[index]);
        axi_wait();
        fork
          begin
            repeat (4) axi_wait();
            grid_write_judged(index, word, 0, open);
          end
          begin
            repeat (3 + offset) axi_wait();
            axi_reset_pulse(length);
          end
        join
        if (!ctrl_value[0])
          first_access_after_axi_reset();
        probe_open_writes();
        probe_node(index);
      end

    phase = "grid after s_axi_aresetn";
    probe_node(0);
    for (int i = 0; i < 6; i++)
      probe_node(random_probe_node());
    check_registers();
    random_traffic_settings();
    run_points(200);
    expect_idle_status();
  endtask

  // TEST: AXI SLAVE
  task automatic test_axi();
    logic [31:0] data, data2;
    logic [1:0] response, response2;
    bit completed;
    logic [15:0] unmapped [10] = '{16'h000C, 16'h001C, 16'h0040, 16'h0044, 16'h0100, 16'h3FFC,
                                   16'h8000, 16'h8004, 16'hC000, 16'hFFFC};
    logic [15:0] constants_list [11] = '{ADDR_T0, ADDR_VDRIFT, ADDR_Z0, ADDR_GX_SCALE, ADDR_GX_OFFSET,
                                         ADDR_GY_SCALE, ADDR_GY_OFFSET, ADDR_GZ_SCALE, ADDR_GZ_OFFSET,
                                         ADDR_COS, ADDR_SIN};
    constants_t base;
    bring_up(PROFILE_BOX);
    base = model_constants;

    phase = "ID and low address bits";
    for (int low = 0; low < 4; low++)
      register_read(ADDR_ID + 16'(low), data);
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_read(ADDR_ID, data);
    register_write(ADDR_T0 + 16'd3, 32'h000A_BCDE);
    register_read(ADDR_T0 + 16'd1, data);

    phase = "constants and byte strobes";
    foreach (constants_list[i]) begin
      register_write(constants_list[i], $urandom);
      register_read(constants_list[i], data);
      for (int strobe = 0; strobe < 16; strobe++) begin
        register_write(constants_list[i], $urandom, 4'(strobe));
        register_read(constants_list[i], data);
      end
    end
    register_write(ADDR_CTRL, 32'hFFFF_FFFC | CTRL_ENABLE);
    register_read(ADDR_CTRL, data);

    phase = "AW and W apart";
    for (int delay = 0; delay <= 6; delay++) begin
      register_write(constants_list[delay % 11], $urandom, 4'hF, delay, 0);
      if (last_w_ticks > 4)
        fail($sformatf("W alone waited %0d cycles", last_w_ticks));
      register_read(constants_list[delay % 11], data);
      register_write(constants_list[(delay + 3) % 11], $urandom, 4'hF, 0, delay);
      if (last_aw_ticks > 4)
        fail($sformatf("AW alone waited %0d cycles", last_aw_ticks));
      register_read(constants_list[(delay + 3) % 11], data);
    end

    phase = "held B and R";
    for (int hold = 1; hold <= 8; hold++) begin
      register_write(constants_list[hold], $urandom, 4'hF, 0, 0, hold);
      register_read(constants_list[hold], data, hold);
    end

    phase = "second request while B or R waits";
    for (int round = 0; round < 4; round++) begin
      logic [31:0] first_word = $urandom;
      logic [31:0] second_word = $urandom;
      fork
        register_write(ADDR_GX_OFFSET, first_word, 4'hF, 0, 0, 12);
        register_read(ADDR_T0, data, 12);
        begin
          // offered on the channels directly, so the request waits beside the held B
          bit aw_ok, w_ok, received;
          repeat (3) axi_wait();
          fork
            begin
              repeat (round % 2) axi_wait();
              axi_address_write(ADDR_GY_OFFSET, aw_ok);
            end
            begin
              repeat (round / 2) axi_wait();
              axi_write_data(second_word, 4'hF, w_ok);
            end
          join
          axi_write_response(0, response2, received);
          if (!(aw_ok && w_ok && received) || response2 !== RESP_OKAY)
            fail("second write failed");
          else
            apply_write(ADDR_GY_OFFSET, second_word, 4'hF);
        end
        begin
          bit ar_ok, received;
          repeat (3) axi_wait();
          axi_address_read(ADDR_Z0, ar_ok);
          axi_read_data(0, data2, response, received);
          if (!(ar_ok && received) || response !== RESP_OKAY ||
              data2 !== constant_read(model_constants, ADDR_Z0))
            fail($sformatf("second read returned %h", data2));
        end
      join
      register_read(ADDR_GX_OFFSET, data);
      register_read(ADDR_GY_OFFSET, data);
    end

    phase = "unmapped addresses";
    foreach (unmapped[i]) begin
      register_read(unmapped[i], data);
      register_write(unmapped[i], $urandom);
    end
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address = ($urandom % 2) ? 16'h8000 + 16'($urandom % 16'h8000) : 16'h0040 + 16'($urandom % 16'h3FC0);
      register_read(address, data);
      register_write(address, $urandom, 4'($urandom));
    end
    check_registers();

    phase = "grid read";
    register_read(ADDR_GRID, data);
    register_read(16'h7FFC, data);
    register_read(16'h7FFF, data);
    for (int i = 0; i < 4; i++)
      register_read(node_address($urandom % GRID_NODES), data, i);

    phase = "same-cycle read and write";
    for (int round = 0; round < 6; round++) begin
      logic [15:0] address = (round < 4) ? constants_list[$urandom % 11] : ADDR_CTRL;
      logic [31:0] word = (round < 4) ? $urandom : CTRL_ENABLE | 32'(round == 4 ? CTRL_LOAD : 32'h0);
      logic [31:0] old_value = (round < 4) ? constant_read(model_constants, address) : ctrl_value;
      axi_wait();
      fork
        register_write(address, word);
        axi_read(address, data, response, completed);
      join
      if (!completed || response !== RESP_OKAY || data !== old_value)
        fail($sformatf("same-cycle read of %h returned %h, value before the write %h", address, data, old_value));
      register_read(address, data);
    end
    register_write(ADDR_CTRL, CTRL_ENABLE);

    phase = "grid byte strobes";
    write_constants(base);
    for (int i = 0; i < 10; i++) begin
      int index = random_probe_node();
      logic [31:0] word = ~grid_image[index];
      logic [3:0] strobe = (i < 4) ? 4'(1 << i) : 4'($urandom);
      register_write(node_address(index), word, strobe);
      probe_node(index);
    end

    phase = "registers in traffic";
    stream_remaining = 1 << 30;
    random_traffic_settings();
    for (int i = 0; i < 20; i++) begin
      register_read(constants_list[$urandom % 11], data, $urandom % 3);
      register_read(ADDR_ID, data);
      read_status(data);
      register_write(unmapped[$urandom % 10], $urandom);
    end
    quiet_traffic();
    write_constants(base);
    check_registers();
    run_points(100);
    expect_idle_status();
  endtask

  // TEST: RANDOM MIX
  // Probe the open nodes with the plane unblocked, then carry on
  task automatic settle_open_writes(int plane);
    quiet_traffic();
    for (int index = 0; index < GRID_NODES; index++)
      if (index / 256 == plane && !node_open(index))
        node_blocked[index] = 0;
    probe_open_writes();
    for (int index = 0; index < GRID_NODES; index++)
      node_blocked[index] = grid_known[index] && (index / 256 == plane);
  endtask

  task automatic test_random();
    int written [$];
    int duration = 16000;
    longint end_edge;
    bit open;
    bring_up(PROFILE_BOX);

    // Points keep out of the plane iz = 5, which takes new words during traffic.
    for (int index = 0; index < GRID_NODES; index++)
      node_blocked[index] = grid_known[index] && (index / 256 == 5);

    phase = "random mix";
    stream_remaining = 1 << 30;
    end_edge = sample_index + duration;
    while (sample_index < end_edge) begin
      int action = $urandom % 100;
      int index;
      logic [31:0] data;
      if (open_writes.size() > 0) begin
        settle_open_writes(5);
        stream_remaining = 1 << 30;
      end
      if (action < 10)
        random_traffic_settings();
      else if (action < 35) begin
        index = random_known_node();
        register_write(node_address(index), grid_image[index], 4'($urandom));
      end
      else if (action < 60) begin
        index = random_blocked_node();
        grid_write_judged(index, $urandom, 0, open);
        written.push_back(index);
      end
      else if (action < 70) begin
        register_read(ADDR_T0 + 16'(4 * ($urandom % 12)), data);
        read_status(data);
      end
      else if (action < 76) begin
        register_write(ADDR_CTRL, CTRL_ENABLE | CTRL_LOAD);
        cycles($urandom % 80);
        index = random_blocked_node();
        grid_write_judged(index, $urandom, 0, open);
        written.push_back(index);
        register_write(ADDR_CTRL, CTRL_ENABLE);
      end
      else if (action < 83) begin
        index = random_blocked_node();
        fork
          grid_write_judged(index, flipped_word(grid_image[index]), 1, open);
          begin
            cycles($urandom % 16);
            core_reset_pulse(1 + $urandom % 3);
          end
        join
        written.push_back(index);
        wait_core_out_of_reset();
      end
      else if (action < 89) begin
        index = random_blocked_node();
        fork
          grid_write_judged(index, flipped_word(grid_image[index]), 0, open);
          begin
            repeat ($urandom % 8) axi_wait();
            axi_reset_pulse(1 + $urandom % 2);
          end
        join
        written.push_back(index);
        first_access_after_axi_reset();
      end
      else
        cycles($urandom % 100);
    end
    quiet_traffic();

    phase = "written plane";
    for (int index = 0; index < GRID_NODES; index++)
      node_blocked[index] = 0;
    probe_open_writes();
    for (int i = 0; i < 12 && written.size() > 0; i++) begin
      int pick = $urandom % written.size();
      probe_node(written[pick]);
      written.delete(pick);
    end
    check_registers();
    random_traffic_settings();
    run_points(300);
    expect_idle_status();
  endtask

  // RUN SELECTION
  task automatic finish_run();
    if (scoreboard.size() > 0)
      fail($sformatf("%0d points still expected at the end", scoreboard.size()));
    $display("%s: %0d clusters, %0d points, %0d dropped by rst_n, %0d on the second word, %0d errors",
             test_name, clusters_accepted, points_received, points_dropped, alternate_matches, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    automatic int limit_cycles = 150000;
    void'($value$plusargs("limit=%d", limit_cycles));
    cycles(limit_cycles);
    fail($sformatf("watchdog after %0d cycles", limit_cycles));
    finish_run();
  end : watchdog

  initial begin : run
    automatic int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < GRID_NODES; index++) begin
      grid_known[index]   = 0;
      node_blocked[index] = 0;
      grid_image[index]   = '0;
    end

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "gridwrite":    test_gridwrite();
      "edges":        test_edges();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "axi":          test_axi();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end : run

endmodule
