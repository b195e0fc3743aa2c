// Grid write hand-off from the AXI domain to the macros' write ports.
module scc_grid_write (
    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        grid_request,
    input  logic [11:0] grid_node,      // {iz, iy, ix}
    input  logic [31:0] grid_data,
    input  logic [3:0]  grid_strobe,
    output logic        grid_done,
    output logic        grid_error,
    output logic        write_pending,
    output logic        core_reset,
    output logic [7:0]  write_enable,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_mask,
    output logic        write_busy,
    output logic        write_valid,
    output logic [2:0]  write_bank
);

    // AXI side
    logic axi_reset_q;          // s_axi_aresetn as seen by the core
    logic request_toggle;
    logic request_pending;
    logic done_q;
    logic error_q;
    logic request_start;
    logic acknowledged;

    // core side
    logic       reset_seen_q;
    logic       core_reset_q;
    logic       acknowledge_toggle;
    logic [7:0] write_enable_q;
    logic       take;
    logic [2:0] node_bank;
    logic [8:0] node_addr;
    logic       write_clk;

    // AXI RESET FOR THE CORE
    // s_axi_aresetn is timed against s_axi_aclk at the port, so it is
    // registered on that clock and the core logic reads the register.
    always_ff @(posedge s_axi_aclk) begin
        axi_reset_q <= ~s_axi_aresetn;
    end

    // AXI SIDE
    // The core reset is checked before the toggles, because a core reset
    // between two s_axi_aclk edges can clear the acknowledge toggle back to
    // the request value without having written.

    assign request_start = grid_request & ~request_pending & ~done_q;
    assign acknowledged  = request_toggle == acknowledge_toggle;

    always_ff @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            request_toggle  <= 1'b0;
            request_pending <= 1'b0;
            done_q          <= 1'b0;
            error_q         <= 1'b0;
        end else if (core_reset_q) begin
            request_toggle  <= 1'b0;
            request_pending <= 1'b0;
            done_q          <= request_start | request_pending;
            error_q         <= 1'b1;
        end else begin
            if (request_start) begin
                request_toggle <= ~request_toggle;
            end
            request_pending <= request_start | (request_pending & ~acknowledged);
            done_q          <= request_pending & acknowledged;
            error_q         <= 1'b0;
        end
    end

    assign grid_done     = done_q;
    assign grid_error    = error_q;
    assign write_pending = request_pending;

    // CORE RESET STRETCH
    // core_reset stays high for two clk cycles after every low sample of
    // rst_n, so the AXI side sees even a one-cycle core reset.
    always_ff @(posedge clk) begin
        reset_seen_q <= ~rst_n;
        core_reset_q <= ~rst_n | reset_seen_q;
    end

    assign core_reset = core_reset_q;

    // REQUEST TAKE
    // No request is taken while core_reset is high either, because the AXI
    // side may not have cleared its toggle yet after rst_n has risen.
    assign take = rst_n & ~core_reset_q & ~axi_reset_q & ~write_valid
                & (request_toggle != acknowledge_toggle);

    always_ff @(posedge clk) begin
        if (!rst_n || axi_reset_q) begin
            acknowledge_toggle <= 1'b0;
        end else if (write_valid) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // PENDING WRITE
    // The one-hot select is not reset, because a write already copied here
    // must still reach the macro while either reset is low.
    assign node_bank = {grid_node[8], grid_node[4], grid_node[0]};
    assign node_addr = {grid_node[11:9], grid_node[7:5], grid_node[3:1]};

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            write_enable_q[b] <= take & (node_bank == 3'(b));
        end
    end

    scc_clock_gate u_cg_write (
        .clk      (clk),
        .enable   (take),
        .scan_en  (scan_en),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_bank <= node_bank;
        write_addr <= node_addr;
        write_data <= grid_data;
        write_mask <= grid_strobe;
    end

    assign write_enable = write_enable_q;
    assign write_valid  = |write_enable_q;

    // The stall register is set from the edge that takes the request through
    // the edge at which the macro latches the write.
    assign write_busy = take | write_valid;

endmodule
