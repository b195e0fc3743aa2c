// Read schedule of the eight banks and the node tags that follow the reads.
module scc_read_seq #(
    parameter int LANES = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            stall,
    input  logic            start,
    input  logic [3:0]      start_x,
    input  logic [3:0]      start_y,
    input  logic [3:0]      start_z,
    input  logic [3:0]      window_x,
    input  logic [3:0]      window_y,
    input  logic [3:0]      window_z,
    output logic [7:0][8:0] read_addr,
    output logic [7:0]      read_enable,
    output logic            tag_m_valid,
    output logic [3:0]      tag_m_node,
    output logic [2:0]      tag_m_parity,
    output logic            tag_r_valid,
    output logic [3:0]      tag_r_node,
    output logic [2:0]      tag_r_parity,
    output logic            busy
);

    localparam int N         = 64 / LANES;
    localparam int NODE_BITS = $clog2(N);

    logic                 address_valid;
    logic [NODE_BITS-1:0] node;
    logic [NODE_BITS-1:0] node_next;
    logic                 advance;
    logic                 address_load;
    logic                 bank_read;
    logic [2:0]           cycle;          // read cycle {cz, cy, cx}
    logic [3:0]           origin_x;
    logic [3:0]           origin_y;
    logic [3:0]           origin_z;
    logic [1:0][2:0]      field_x;        // index [3:1] for bank bit 0 and 1
    logic [1:0][2:0]      field_y;
    logic [1:0][2:0]      field_z;

    logic [NODE_BITS-1:0] tag_m_node_q;
    logic [NODE_BITS-1:0] tag_r_node_q;

    logic valid_clk;
    logic address_clk;
    logic tag_m_clk;
    logic tag_r_clk;

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // NODE CYCLE
    assign advance      = address_valid & (node != NODE_BITS'(N - 1));
    assign address_load = start | advance;
    assign node_next    = start ? '0 : node + 1'b1;

    if (LANES == 8) begin : g_eight
        assign cycle     = node_next;
        assign bank_read = address_load;
    end else begin : g_four
        assign cycle     = node_next[3:1];
        assign bank_read = address_load & ~node_next[0];
    end

    // BANK ADDRESSES
    // Bank bit k reads index i0 + (b_k ^ i0[0]) + 2*c_k on axis k, whose
    // upper bits are i0[3:1] + (i0[0] & ~b_k) + c_k.
    assign origin_x = start ? start_x : window_x;
    assign origin_y = start ? start_y : window_y;
    assign origin_z = start ? start_z : window_z;

    assign field_x[0] = origin_x[3:1] + 3'(origin_x[0]) + 3'(cycle[0]);
    assign field_x[1] = origin_x[3:1] + 3'(cycle[0]);
    assign field_y[0] = origin_y[3:1] + 3'(origin_y[0]) + 3'(cycle[1]);
    assign field_y[1] = origin_y[3:1] + 3'(cycle[1]);
    assign field_z[0] = origin_z[3:1] + 3'(origin_z[0]) + 3'(cycle[2]);
    assign field_z[1] = origin_z[3:1] + 3'(cycle[2]);

    scc_clock_gate u_cg_address (
        .clk      (clk),
        .enable   (~stall & address_load),
        .scan_en  (scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        node <= node_next;
        for (int b = 0; b < 8; b++) begin
            read_addr[b] <= {field_z[b / 4 % 2], field_y[b / 2 % 2], field_x[b % 2]};
        end
    end

    // VALID BITS
    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (!rst_n_q) begin
            address_valid <= 1'b0;
            read_enable   <= '0;
            tag_m_valid   <= 1'b0;
            tag_r_valid   <= 1'b0;
        end else begin
            address_valid <= address_load;
            read_enable   <= {8{bank_read}};
            tag_m_valid   <= address_valid;
            tag_r_valid   <= tag_m_valid;
        end
    end

    // NODE TAGS
    // The window registers hold the point of the address stage, so they give
    // the bank parity of the read that the macros latch next.
    scc_clock_gate u_cg_tag_m (
        .clk      (clk),
        .enable   (~stall & address_valid),
        .scan_en  (scan_en),
        .gated_clk(tag_m_clk)
    );

    always_ff @(posedge tag_m_clk) begin
        tag_m_node_q <= node;
        tag_m_parity <= {window_z[0], window_y[0], window_x[0]};
    end

    scc_clock_gate u_cg_tag_r (
        .clk      (clk),
        .enable   (~stall & tag_m_valid),
        .scan_en  (scan_en),
        .gated_clk(tag_r_clk)
    );

    always_ff @(posedge tag_r_clk) begin
        tag_r_node_q <= tag_m_node_q;
        tag_r_parity <= tag_m_parity;
    end

    assign tag_m_node = 4'(tag_m_node_q);
    assign tag_r_node = 4'(tag_r_node_q);
    assign busy       = address_valid | tag_m_valid | tag_r_valid;

endmodule
