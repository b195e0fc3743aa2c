// AXI4-Lite slave with the control, status and constant registers.
module scc_axi_regs #(
    parameter int LANES = 8
) (
    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    input  logic        scan_en,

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

    output logic [19:0] t0,
    output logic [15:0] vdrift,
    output logic [23:0] z0,
    output logic [17:0] gx_scale,
    output logic [19:0] gx_offset,
    output logic [17:0] gy_scale,
    output logic [19:0] gy_offset,
    output logic [17:0] gz_scale,
    output logic [19:0] gz_offset,
    output logic [17:0] cosine,
    output logic [17:0] sine,
    output logic        ctrl_enable,
    output logic        ctrl_load,

    input  logic        core_busy,
    input  logic        core_reset,
    input  logic        write_pending,

    output logic        grid_request,
    output logic [11:0] grid_node,
    output logic [31:0] grid_data,
    output logic [3:0]  grid_strobe,
    input  logic        grid_done,
    input  logic        grid_error
);

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    localparam logic [31:0] ID_VALUE = {16'h5CC0, 8'h01, 8'(LANES)};

    localparam int CONSTANTS = 11;

    localparam logic [13:0] WORD_ID     = 14'd0;
    localparam logic [13:0] WORD_CTRL   = 14'd1;
    localparam logic [13:0] WORD_STATUS = 14'd2;

    // write channel
    logic        awready_q;
    logic        wready_q;
    logic        aw_held;
    logic        w_held;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic [13:0] write_word_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic        aw_transfer;
    logic        w_transfer;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;
    logic        write_grid;
    logic        write_mapped;
    logic        register_write;
    logic        grid_dropped;
    logic        dropped_done;
    logic        write_done;
    logic        aw_clk;
    logic        w_clk;

    // read channel
    logic        arready_q;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;
    logic        ar_transfer;
    logic [13:0] read_word;
    logic [31:0] read_value;
    logic [1:0]  read_resp;
    logic        read_clk;

    // registers
    logic [1:0]                  ctrl_q;
    logic                        ctrl_clk;
    logic [CONSTANTS-1:0]        constant_select;
    wire  [CONSTANTS-1:0][23:0]  constant_value;

    // CONSTANT MAP
    // word index (address bits 15:2) of constant r, T0 first and SIN last
    function automatic int constant_word(input int r);
        return r < 3 ? r + 4 : r + 5;
    endfunction

    function automatic int constant_width(input int r);
        case (r)
            0, 4, 6, 8: return 20;  // T0 and the offsets
            1:          return 16;  // VDRIFT
            2:          return 24;  // Z0
            default:    return 18;  // scales, COS and SIN
        endcase
    endfunction

    // ADDRESS DECODE
    // grid window 0x4000 to 0x7FFC, from address bits 15:14
    function automatic logic is_grid(input logic [1:0] upper);
        return upper == 2'b01;
    endfunction

    function automatic logic is_mapped(input logic [13:0] word);
        logic mapped;
        mapped = word == WORD_ID || word == WORD_CTRL || word == WORD_STATUS;
        for (int r = 0; r < CONSTANTS; r++) begin
            mapped = mapped || word == 14'(constant_word(r));
        end
        return mapped;
    endfunction

    // WRITE ADDRESS AND DATA
    // awready and wready are high while the slave can take a write. While the
    // core is in reset awready rises only after awvalid, and only for an
    // address outside the grid window.
    assign aw_transfer  = s_axi_awvalid & awready_q;
    assign w_transfer   = s_axi_wvalid & wready_q;
    assign aw_held_next = (aw_held | aw_transfer) & ~write_done;
    assign w_held_next  = (w_held | w_transfer) & ~write_done;
    assign bvalid_next  = write_done | (bvalid_q & ~s_axi_bready);

    always_ff @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
        end else begin
            awready_q <= ~aw_held_next & ~bvalid_next
                       & (~core_reset | (s_axi_awvalid & ~awready_q & ~is_grid(s_axi_awaddr[15:14])));
            wready_q  <= ~w_held_next & ~bvalid_next;
        end
    end

    scc_clock_gate u_cg_aw (
        .clk      (s_axi_aclk),
        .enable   (aw_transfer),
        .scan_en  (scan_en),
        .gated_clk(aw_clk)
    );

    always_ff @(posedge aw_clk) begin
        write_word_q <= s_axi_awaddr[15:2];
    end

    scc_clock_gate u_cg_w (
        .clk      (s_axi_aclk),
        .enable   (w_transfer),
        .scan_en  (scan_en),
        .gated_clk(w_clk)
    );

    always_ff @(posedge w_clk) begin
        wdata_q <= s_axi_wdata;
        wstrb_q <= s_axi_wstrb;
    end

    // WRITE EXECUTION
    // A register write takes effect at the edge after both halves are held.
    // A grid write waits for the grid write path, which answers once the
    // word is in the macro or the core reset has dropped it.
    assign write_grid     = is_grid(write_word_q[13:12]);
    assign write_mapped   = is_mapped(write_word_q);
    assign register_write = aw_held & w_held & ~write_grid;
    assign grid_request   = aw_held & w_held & write_grid & ~grid_dropped;
    assign dropped_done   = aw_held & w_held & write_grid & grid_dropped;
    assign write_done     = register_write | grid_done | dropped_done;

    assign grid_node   = write_word_q[11:0];
    assign grid_data   = wdata_q;
    assign grid_strobe = wstrb_q;

    // HANDSHAKE STATE
    always_ff @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            aw_held      <= 1'b0;
            w_held       <= 1'b0;
            grid_dropped <= 1'b0;
            bvalid_q     <= 1'b0;
            bresp_q      <= OKAY;
        end else begin
            aw_held  <= aw_held_next;
            w_held   <= w_held_next;
            bvalid_q <= bvalid_next;

            // A grid write that is open at an edge where core_reset is seen
            // answers SLVERR, up to the edge that raises its B. awready can
            // already be high when rst_n falls, so one grid address may still
            // be taken at that edge.
            if (write_done) begin
                grid_dropped <= 1'b0;
            end else if (core_reset & ((aw_transfer & is_grid(s_axi_awaddr[15:14])) | (aw_held & write_grid))) begin
                grid_dropped <= 1'b1;
            end

            if (dropped_done) begin
                bresp_q <= SLVERR;
            end else if (grid_done) begin
                bresp_q <= grid_error | core_reset ? SLVERR : OKAY;
            end else if (register_write) begin
                bresp_q <= write_mapped ? OKAY : DECERR;
            end
        end
    end

    // CONTROL REGISTER
    scc_clock_gate u_cg_ctrl (
        .clk      (s_axi_aclk),
        .enable   ((register_write & write_word_q == WORD_CTRL & wstrb_q[0]) | ~s_axi_aresetn),
        .scan_en  (scan_en),
        .gated_clk(ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        if (!s_axi_aresetn) begin
            ctrl_q <= '0;
        end else begin
            ctrl_q <= wdata_q[1:0];
        end
    end

    assign ctrl_enable = ctrl_q[0];
    assign ctrl_load   = ctrl_q[1];

    // CONSTANT REGISTERS
    // One gate per byte lane of each constant. The gates are not forced on
    // by the AXI reset, so the constants keep their values through it.
    for (genvar r = 0; r < CONSTANTS; r++) begin : g_constant
        assign constant_select[r] = write_word_q == 14'(constant_word(r));

        for (genvar i = 0; i < 3; i++) begin : g_byte
            localparam int BITS = constant_width(r) - 8 * i > 8 ? 8 : constant_width(r) - 8 * i;

            if (BITS > 0) begin : g_used
                logic            byte_clk;
                logic [BITS-1:0] value_q;

                scc_clock_gate u_cg_byte (
                    .clk      (s_axi_aclk),
                    .enable   (register_write & constant_select[r] & wstrb_q[i]),
                    .scan_en  (scan_en),
                    .gated_clk(byte_clk)
                );

                always_ff @(posedge byte_clk) begin
                    value_q <= wdata_q[8 * i +: BITS];
                end

                assign constant_value[r][8 * i +: 8] = 8'(value_q);
            end else begin : g_unused
                assign constant_value[r][8 * i +: 8] = '0;
            end
        end
    end

    assign t0        = constant_value[0][19:0];
    assign vdrift    = constant_value[1][15:0];
    assign z0        = constant_value[2][23:0];
    assign gx_scale  = constant_value[3][17:0];
    assign gx_offset = constant_value[4][19:0];
    assign gy_scale  = constant_value[5][17:0];
    assign gy_offset = constant_value[6][19:0];
    assign gz_scale  = constant_value[7][17:0];
    assign gz_offset = constant_value[8][19:0];
    assign cosine    = constant_value[9][17:0];
    assign sine      = constant_value[10][17:0];

    // READ CHANNEL
    // arready is high while no R is waiting. The read data are taken at the
    // AR transfer, so a write at the same edge is not yet visible.
    assign ar_transfer = s_axi_arvalid & arready_q;
    assign read_word   = s_axi_araddr[15:2];

    always_comb begin
        read_value = '0;
        read_resp  = DECERR;
        if (is_grid(read_word[13:12])) begin
            read_resp = SLVERR;
        end else if (read_word == WORD_ID) begin
            read_value = ID_VALUE;
            read_resp  = OKAY;
        end else if (read_word == WORD_CTRL) begin
            read_value = {30'b0, ctrl_q};
            read_resp  = OKAY;
        end else if (read_word == WORD_STATUS) begin
            read_value = {29'b0, core_reset, write_pending, core_busy};
            read_resp  = OKAY;
        end else begin
            for (int r = 0; r < CONSTANTS; r++) begin
                if (read_word == 14'(constant_word(r))) begin
                    read_value = {8'b0, constant_value[r]};
                    read_resp  = OKAY;
                end
            end
        end
    end

    always_ff @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
            rresp_q   <= OKAY;
        end else begin
            arready_q <= ~ar_transfer & ~(rvalid_q & ~s_axi_rready);
            rvalid_q  <= ar_transfer | (rvalid_q & ~s_axi_rready);
            if (ar_transfer) begin
                rresp_q <= read_resp;
            end
        end
    end

    scc_clock_gate u_cg_read (
        .clk      (s_axi_aclk),
        .enable   (ar_transfer),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata_q <= read_value;
    end

    // OUTPUTS
    assign s_axi_awready = awready_q;
    assign s_axi_wready  = wready_q;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = bresp_q;
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rresp   = rresp_q;
    assign s_axi_rdata   = rdata_q;

endmodule
