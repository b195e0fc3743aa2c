// Space-charge corrector of one TPC sector.
module scc #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,

    input  logic        clu_valid,
    input  logic [63:0] clu_data,
    output logic        clu_ready,

    output logic        pt_valid,
    output logic [95:0] pt_data,
    input  logic        pt_ready,

    input  logic [96:0] mon_in,
    output logic [96:0] mon_out,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // STALL
    logic stall;
    logic stall_next;

    // CONSTANTS AND CONTROL
    logic [19:0] t0;
    logic [15:0] vdrift;
    logic [23:0] z0;
    logic [17:0] gx_scale;
    logic [19:0] gx_offset;
    logic [17:0] gy_scale;
    logic [19:0] gy_offset;
    logic [17:0] gz_scale;
    logic [19:0] gz_offset;
    logic [17:0] cosine;
    logic [17:0] sine;
    logic        ctrl_enable;
    logic        ctrl_load;

    // FRONT END
    logic        front_valid;
    logic [23:0] sector_x;
    logic [23:0] sector_y;
    logic [23:0] sector_z;
    logic [19:0] front_tag;
    logic        row_flag;
    logic [23:0] grid_u_x;
    logic [23:0] grid_u_y;
    logic [23:0] grid_u_z;
    logic        front_busy;

    // ADDRESS AND WEIGHT
    logic [3:0]       start_x;
    logic [3:0]       start_y;
    logic [3:0]       start_z;
    logic [3:0]       window_x;
    logic [3:0]       window_y;
    logic [3:0]       window_z;
    logic [2:0]       clamp_flags;
    logic             weight_stage_valid;
    logic [3:0][15:0] weight_x;
    logic [3:0][15:0] weight_y;
    logic [3:0][15:0] weight_z;
    logic             weight_busy;

    // READ SCHEDULE AND BANKS
    logic [7:0][8:0]  read_addr;
    logic [7:0]       read_enable;
    logic             tag_m_valid;
    logic [3:0]       tag_m_node;
    logic             tag_r_valid;
    logic [3:0]       tag_r_node;
    logic [2:0]       tag_r_parity;
    logic             read_busy;
    logic [7:0][31:0] bank_data;
    logic [7:0][8:0]  pin_addr;
    logic [7:0]       pin_read;

    // CROSSBAR, WEIGHTS AND LANES
    logic [7:0][31:0]       lane_data;
    logic                   tag_x_valid;
    logic [3:0]             tag_x_node;
    logic [LANES-1:0][15:0] node_weight;
    logic [LANES-1:0][27:0] sum_x;
    logic [LANES-1:0][27:0] sum_y;
    logic [LANES-1:0][27:0] sum_z;
    logic [LANES-1:0]       sum_valid;

    // QUEUE, REDUCE, ROTATE AND OUTPUT
    logic [95:0] queue_head;
    logic        queue_busy;
    logic        queue_pop;
    logic [23:0] corrected_x;
    logic [23:0] corrected_y;
    logic [23:0] corrected_z;
    logic [19:0] corrected_tag;
    logic [3:0]  corrected_flags;
    logic        corrected_valid;
    logic        reduce_busy;
    logic        point_valid;
    logic [95:0] point_data;
    logic        rotate_busy;
    logic        out_full_next;
    logic        out_busy;
    logic        core_busy_q;

    // GRID WRITE
    logic        grid_request;
    logic [11:0] grid_node;
    logic [31:0] grid_data;
    logic [3:0]  grid_strobe;
    logic        grid_done;
    logic        grid_error;
    logic        write_pending;
    logic        core_reset;
    logic [7:0]  write_enable;
    logic [8:0]  write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_mask;
    logic        write_busy;
    logic        write_valid;
    logic [2:0]  write_bank;

    // FRONT END
    scc_front_end #(
        .LANES(LANES)
    ) u_front_end (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .stall     (stall),
        .stall_next(stall_next),
        .enable    (ctrl_enable),
        .clu_valid (clu_valid),
        .clu_data  (clu_data),
        .t0        (t0),
        .vdrift    (vdrift),
        .z0        (z0),
        .gx_scale  (gx_scale),
        .gx_offset (gx_offset),
        .gy_scale  (gy_scale),
        .gy_offset (gy_offset),
        .gz_scale  (gz_scale),
        .gz_offset (gz_offset),
        .clu_ready (clu_ready),
        .out_valid (front_valid),
        .sector_x  (sector_x),
        .sector_y  (sector_y),
        .sector_z  (sector_z),
        .tag       (front_tag),
        .row_flag  (row_flag),
        .grid_u_x  (grid_u_x),
        .grid_u_y  (grid_u_y),
        .grid_u_z  (grid_u_z),
        .busy      (front_busy)
    );

    // ADDRESS AND WEIGHT
    scc_addr_weight u_addr_weight (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stall      (stall),
        .in_valid   (front_valid),
        .grid_u_x   (grid_u_x),
        .grid_u_y   (grid_u_y),
        .grid_u_z   (grid_u_z),
        .start_x    (start_x),
        .start_y    (start_y),
        .start_z    (start_z),
        .window_x   (window_x),
        .window_y   (window_y),
        .window_z   (window_z),
        .clamp_flags(clamp_flags),
        .out_valid4 (weight_stage_valid),
        .weight_x   (weight_x),
        .weight_y   (weight_y),
        .weight_z   (weight_z),
        .busy       (weight_busy)
    );

    // READ SCHEDULE
    scc_read_seq #(
        .LANES(LANES)
    ) u_read_seq (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stall       (stall),
        .start       (front_valid),
        .start_x     (start_x),
        .start_y     (start_y),
        .start_z     (start_z),
        .window_x    (window_x),
        .window_y    (window_y),
        .window_z    (window_z),
        .read_addr   (read_addr),
        .read_enable (read_enable),
        .tag_m_valid (tag_m_valid),
        .tag_m_node  (tag_m_node),
        .tag_m_parity(),
        .tag_r_valid (tag_r_valid),
        .tag_r_node  (tag_r_node),
        .tag_r_parity(tag_r_parity),
        .busy        (read_busy)
    );

    // BANKS
    for (genvar b = 0; b < 8; b++) begin : g_bank
        scc_sram_bank u_bank (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .stall       (stall),
            .read_enable (read_enable[b]),
            .read_addr   (read_addr[b]),
            .write_enable(write_enable[b]),
            .write_addr  (write_addr),
            .write_data  (write_data),
            .write_mask  (write_mask),
            .read_data   (bank_data[b]),
            .pin_addr    (pin_addr[b]),
            .pin_read    (pin_read[b])
        );
    end

    // CROSSBAR
    scc_crossbar #(
        .LANES(LANES)
    ) u_crossbar (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stall       (stall),
        .bank_data   (bank_data),
        .tag_r_valid (tag_r_valid),
        .tag_r_node  (tag_r_node),
        .tag_r_parity(tag_r_parity),
        .lane_data   (lane_data),
        .tag_x_valid (tag_x_valid),
        .tag_x_node  (tag_x_node)
    );

    // NODE WEIGHTS
    scc_weight3d #(
        .LANES(LANES)
    ) u_weight3d (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stall       (stall),
        .weight_x    (weight_x),
        .weight_y    (weight_y),
        .weight_z    (weight_z),
        .tag_m_valid (tag_m_valid),
        .tag_m_node  (tag_m_node),
        .node_weight (node_weight),
        .weight_valid()
    );

    // LANES
    for (genvar j = 0; j < LANES; j++) begin : g_lane
        scc_lane #(
            .LANES(LANES),
            .LANE (j)
        ) u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .stall      (stall),
            .word_low   (lane_data[j]),
            .word_high  (lane_data[LANES == 4 ? j + 4 : j]),
            .tag_x_valid(tag_x_valid),
            .tag_x_node (tag_x_node),
            .node_weight(node_weight[j]),
            .sum_x      (sum_x[j]),
            .sum_y      (sum_y[j]),
            .sum_z      (sum_z[j]),
            .sum_valid  (sum_valid[j])
        );
    end

    // The reduce unit takes lane 0's flag, so the others must agree with it.
    // The lanes clear their flags one edge after rst_n, inside the two edges
    // that core_reset covers.
    always_ff @(posedge clk) begin
        if (rst_n && !core_reset) begin
            assert (sum_valid == '0 || sum_valid == '1);
        end
    end

    // COORDINATE QUEUE
    scc_coord_queue u_coord_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .stall    (stall),
        .push     (weight_stage_valid & ~stall),
        .push_data({row_flag, clamp_flags, front_tag, sector_z, sector_y, sector_x}),
        .pop      (queue_pop),
        .head_data(queue_head),
        .busy     (queue_busy)
    );

    // REDUCE
    scc_reduce #(
        .LANES(LANES)
    ) u_reduce (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stall      (stall),
        .sum_x      (sum_x),
        .sum_y      (sum_y),
        .sum_z      (sum_z),
        .sum_valid  (sum_valid[0]),
        .head_data  (queue_head),
        .pop        (queue_pop),
        .corrected_x(corrected_x),
        .corrected_y(corrected_y),
        .corrected_z(corrected_z),
        .tag        (corrected_tag),
        .flags      (corrected_flags),
        .out_valid  (corrected_valid),
        .busy       (reduce_busy)
    );

    // ROTATE
    scc_rotate u_rotate (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stall      (stall),
        .in_valid   (corrected_valid),
        .corrected_x(corrected_x),
        .corrected_y(corrected_y),
        .corrected_z(corrected_z),
        .tag        (corrected_tag),
        .flags      (corrected_flags),
        .cosine     (cosine),
        .sine       (sine),
        .point_valid(point_valid),
        .point_data (point_data),
        .busy       (rotate_busy)
    );

    // OUTPUT BUFFER
    scc_out_buffer u_out_buffer (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .stall    (stall),
        .in_valid (point_valid),
        .in_data  (point_data),
        .pt_ready (pt_ready),
        .pt_valid (pt_valid),
        .pt_data  (pt_data),
        .full_next(out_full_next),
        .busy     (out_busy)
    );

    // STALL REGISTER
    scc_stall u_stall (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (ctrl_load),
        .write_busy   (write_busy),
        .out_full_next(out_full_next),
        .write_valid  (write_valid),
        .write_bank   (write_bank),
        .write_addr   (write_addr),
        .pin_addr     (pin_addr),
        .pin_read     (pin_read),
        .stall        (stall),
        .stall_next   (stall_next)
    );

    // BUSY STATUS
    always_ff @(posedge clk) begin
        core_busy_q <= front_busy | weight_busy | read_busy | queue_busy
                     | reduce_busy | rotate_busy | out_busy;
    end

    // MONITOR BUS
    scc_monitor_pipe u_monitor (
        .clk    (clk),
        .mon_in (mon_in),
        .mon_out(mon_out)
    );

    // AXI REGISTERS
    scc_axi_regs #(
        .LANES(LANES)
    ) u_axi_regs (
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .scan_en      (scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .t0           (t0),
        .vdrift       (vdrift),
        .z0           (z0),
        .gx_scale     (gx_scale),
        .gx_offset    (gx_offset),
        .gy_scale     (gy_scale),
        .gy_offset    (gy_offset),
        .gz_scale     (gz_scale),
        .gz_offset    (gz_offset),
        .cosine       (cosine),
        .sine         (sine),
        .ctrl_enable  (ctrl_enable),
        .ctrl_load    (ctrl_load),
        .core_busy    (core_busy_q),
        .core_reset   (core_reset),
        .write_pending(write_pending),
        .grid_request (grid_request),
        .grid_node    (grid_node),
        .grid_data    (grid_data),
        .grid_strobe  (grid_strobe),
        .grid_done    (grid_done),
        .grid_error   (grid_error)
    );

    // GRID WRITE
    scc_grid_write u_grid_write (
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .grid_request (grid_request),
        .grid_node    (grid_node),
        .grid_data    (grid_data),
        .grid_strobe  (grid_strobe),
        .grid_done    (grid_done),
        .grid_error   (grid_error),
        .write_pending(write_pending),
        .core_reset   (core_reset),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .write_busy   (write_busy),
        .write_valid  (write_valid),
        .write_bank   (write_bank)
    );

    // SCAN
    // The chains are stitched in the flow, which replaces this tie.
    assign scan_out = '0;

endmodule
