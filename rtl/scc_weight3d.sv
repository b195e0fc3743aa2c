// Three-dimensional node weight of every lane in every node cycle.
module scc_weight3d #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   stall,
    input  logic [3:0][15:0]       weight_x,
    input  logic [3:0][15:0]       weight_y,
    input  logic [3:0][15:0]       weight_z,
    input  logic                   tag_m_valid,
    input  logic [3:0]             tag_m_node,
    output logic [LANES-1:0][15:0] node_weight,
    output logic                   weight_valid
);

    // Lane l in read cycle c takes wx[lx + 2cx] * wy[ly + 2cy] * wz[lz + 2cz].
    // Lanes that share lx and ly share the xy product, so four are formed.
    // With four lanes, lane j serves l = j + 4h and lz is the half h.
    localparam int Z_CHOICES = (LANES == 8) ? 2 : 1;

    // CARRY-SAVE ARITHMETIC

    // Radix-4 Booth rows of a * b, both signed (an unsigned operand is passed
    // with a zero sign bit). Row k holds digit k of b times a, a further row
    // the digit signs, and the last row the constant that stands in for the
    // sign extension of every digit row.
    function automatic logic [10:0][31:0] booth_rows(
        input logic [16:0] a,
        input int          a_width,
        input logic [16:0] b,
        input int          b_width
    );
        logic [10:0][31:0] rows;
        logic [31:0]       negative;
        logic [31:0]       correction;
        logic [18:0]       b_extended;
        int                digits;
        digits = (b_width + 1) / 2;
        rows = '0;
        negative = '0;
        correction = '0;
        b_extended = '0;
        for (int i = 0; i < 17; i++) begin
            b_extended[i+1] = (i < b_width) ? b[i] : b[b_width-1];
        end
        b_extended[18] = b[b_width-1];
        for (int k = 0; k < digits; k++) begin
            logic [2:0]  code;
            logic        one;
            logic        two;
            logic [17:0] multiple;
            code = b_extended[2*k +: 3];
            one = code[1] ^ code[0];
            two = (code == 3'b011) || (code == 3'b100);
            multiple = '0;
            for (int j = 0; j <= a_width; j++) begin
                logic a_here;
                logic a_below;
                a_here = (j < a_width) ? a[j] : a[a_width-1];
                a_below = (j == 0) ? 1'b0 : a[j-1];
                multiple[j] = ((one & a_here) | (two & a_below)) ^ code[2];
            end
            multiple[a_width] = ~multiple[a_width];
            rows[k] = 32'(multiple) << (2 * k);
            negative[2*k] = code[2];
            correction = correction - (32'(1) << (2 * k + a_width));
        end
        rows[digits] = negative;
        rows[digits+1] = correction;
        return rows;
    endfunction

    // Wallace reduction of the first `used` rows to a sum and a carry row.
    function automatic logic [1:0][31:0] reduce_rows(
        input logic [10:0][31:0] rows,
        input int                used
    );
        logic [10:0][31:0] level;
        int                count;
        int                next;
        level = rows;
        count = used;
        while (count > 2) begin
            next = 0;
            for (int group = 0; group < count / 3; group++) begin
                logic [31:0] a;
                logic [31:0] b;
                logic [31:0] c;
                a = level[3*group];
                b = level[3*group+1];
                c = level[3*group+2];
                level[next] = a ^ b ^ c;
                level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
                next = next + 2;
            end
            for (int row = 3 * (count / 3); row < count; row++) begin
                level[next] = level[row];
                next = next + 1;
            end
            count = next;
        end
        return level[1:0];
    endfunction

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // CLOCK GATES

    logic valid_tag;
    logic valid_a;
    logic valid_b;
    logic valid_c;
    logic clk_valid;
    logic clk_tag;
    logic clk_a;
    logic clk_b;
    logic clk_c;
    logic clk_d;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_tag (
        .clk      (clk),
        .enable   (tag_m_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_tag)
    );

    scc_clock_gate u_cg_a (
        .clk      (clk),
        .enable   (valid_tag & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_a)
    );

    scc_clock_gate u_cg_b (
        .clk      (clk),
        .enable   (valid_a & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_b)
    );

    scc_clock_gate u_cg_c (
        .clk      (clk),
        .enable   (valid_b & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_c)
    );

    scc_clock_gate u_cg_d (
        .clk      (clk),
        .enable   (valid_c & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_d)
    );

    // VALID

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            valid_tag <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            weight_valid <= 1'b0;
        end else begin
            valid_tag <= tag_m_valid;
            valid_a <= valid_tag;
            valid_b <= valid_a;
            valid_c <= valid_b;
            weight_valid <= valid_c;
        end
    end

    // EDGE 6+n: NODE TAG

    // The per-axis weights are complete only at edge 6 (x, y) and 7 (z), so
    // the node tag waits one edge here and the weights are read from 7+n on.
    logic [3:0] node;
    logic [2:0] cycle;
    logic       half;

    always_ff @(posedge clk_tag) begin
        node <= tag_m_node;
    end

    assign cycle = (LANES == 8) ? node[2:0] : node[3:1];
    assign half = (LANES == 4) & node[0];

    // EDGES 7+n, 8+n: XY PRODUCTS

    logic [1:0][15:0] x_select;
    logic [1:0][15:0] y_select;
    logic [3:0][15:0] xy_weight;
    logic [1:0]       z_cycle_half;

    assign x_select[0] = weight_x[{cycle[0], 1'b0}];
    assign x_select[1] = weight_x[{cycle[0], 1'b1}];
    assign y_select[0] = weight_y[{cycle[1], 1'b0}];
    assign y_select[1] = weight_y[{cycle[1], 1'b1}];

    always_ff @(posedge clk_a) begin
        z_cycle_half <= {cycle[2], half};
    end

    // Product k pairs x weight k % 2 with y weight k / 2. Edge 7+n keeps
    // the carry-save pair above bit 16 and the carry out of the bits below.
    for (genvar k = 0; k < 4; k++) begin : g_xy
        logic [10:0][31:0] rows;
        logic [1:0][31:0]  pair;
        logic [1:0][15:0]  high;
        logic              carry_next;
        logic              carry;
        logic [15:0]       product;

        always_comb begin
            rows = booth_rows({1'b0, x_select[k%2]}, 17, {1'b0, y_select[k/2]}, 17);
            pair = reduce_rows(rows, 11);
        end

        assign carry_next = 1'((17'(pair[0][15:0]) + 17'(pair[1][15:0])) >> 16);

        always_ff @(posedge clk_a) begin
            high <= {pair[1][31:16], pair[0][31:16]};
            carry <= carry_next;
        end

        always_ff @(posedge clk_b) begin
            product <= 16'((17'({high[0], 1'b1}) + 17'({high[1], carry})) >> 1);
        end

        assign xy_weight[k] = product;
    end

    // EDGE 8+n: Z SELECT

    // The z weights are loaded one edge after x and y and held one edge
    // longer, so they are selected here and not at edge 7+n.
    logic [Z_CHOICES-1:0][15:0] z_select;

    for (genvar lz = 0; lz < Z_CHOICES; lz++) begin : g_z
        logic [1:0]  index;
        logic [15:0] value;

        assign index = (LANES == 8) ? {z_cycle_half[1], 1'(lz)} : z_cycle_half;

        always_ff @(posedge clk_b) begin
            value <= weight_z[index];
        end

        assign z_select[lz] = value;
    end

    // EDGES 9+n, 10+n: NODE WEIGHTS

    for (genvar j = 0; j < LANES; j++) begin : g_node
        logic [10:0][31:0] rows;
        logic [1:0][31:0]  pair;
        logic [1:0][15:0]  high;
        logic              carry_next;
        logic              carry;
        logic [15:0]       product;

        always_comb begin
            rows = booth_rows({1'b0, xy_weight[j%4]}, 17, {1'b0, z_select[(j/4)%Z_CHOICES]}, 17);
            pair = reduce_rows(rows, 11);
        end

        assign carry_next = 1'((17'(pair[0][15:0]) + 17'(pair[1][15:0])) >> 16);

        always_ff @(posedge clk_c) begin
            high <= {pair[1][31:16], pair[0][31:16]};
            carry <= carry_next;
        end

        always_ff @(posedge clk_d) begin
            product <= 16'((17'({high[0], 1'b1}) + 17'({high[1], carry})) >> 1);
        end

        assign node_weight[j] = product;
    end

endmodule
