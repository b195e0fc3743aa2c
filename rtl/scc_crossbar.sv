// Steers the eight bank words to the lanes by the window parity.
module scc_crossbar #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             stall,
    input  logic [7:0][31:0] bank_data,
    input  logic             tag_r_valid,
    input  logic [3:0]       tag_r_node,
    input  logic [2:0]       tag_r_parity,
    output logic [7:0][31:0] lane_data,
    output logic             tag_x_valid,
    output logic [3:0]       tag_x_node
);

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // CLOCK GATES

    logic clk_valid;
    logic clk_tag;
    logic clk_data;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_tag (
        .clk      (clk),
        .enable   (tag_r_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_tag)
    );

    // With four lanes the banks read on even node cycles only, and the words
    // are held for the odd cycle that follows.
    scc_clock_gate u_cg_data (
        .clk      (clk),
        .enable   (tag_r_valid & ~stall & ((LANES == 8) | ~tag_r_node[0])),
        .scan_en  (scan_en),
        .gated_clk(clk_data)
    );

    // NODE TAG

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            tag_x_valid <= 1'b0;
        end else begin
            tag_x_valid <= tag_r_valid;
        end
    end

    always_ff @(posedge clk_tag) begin
        tag_x_node <= tag_r_node;
    end

    // LANE WORDS

    // Lane l takes bank l ^ p, so it always sees offsets of parity l.
    always_ff @(posedge clk_data) begin
        for (int lane = 0; lane < 8; lane++) begin
            lane_data[lane] <= bank_data[3'(lane) ^ tag_r_parity];
        end
    end

endmodule
