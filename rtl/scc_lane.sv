// Interpolation lane: weights dx, dy and dz of one node a cycle and accumulates them.
module scc_lane #(
    parameter int LANES = 8,
    parameter int LANE  = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic [31:0] word_low,
    input  logic [31:0] word_high,
    input  logic        tag_x_valid,
    input  logic [3:0]  tag_x_node,
    input  logic [15:0] node_weight,
    output logic [27:0] sum_x,
    output logic [27:0] sum_y,
    output logic [27:0] sum_z,
    output logic        sum_valid
);

    localparam int N = 64 / LANES;

    if (LANE < 0 || LANE >= LANES) begin : g_lane_check
        $error("LANE must lie in 0 to LANES - 1");
    end

    // CARRY-SAVE ARITHMETIC

    // Radix-4 Booth rows of a * b, both signed (an unsigned operand is passed
    // with a zero sign bit). Row k holds digit k of b times a, a further row
    // the digit signs, and the last row the constant that stands in for the
    // sign extension of every digit row.
    function automatic logic [7:0][27:0] booth_rows(
        input logic [16:0] a,
        input int          a_width,
        input logic [10:0] b,
        input int          b_width
    );
        logic [7:0][27:0] rows;
        logic [27:0]      negative;
        logic [27:0]      correction;
        logic [12:0]      b_extended;
        int               digits;
        digits = (b_width + 1) / 2;
        rows = '0;
        negative = '0;
        correction = '0;
        b_extended = '0;
        for (int i = 0; i < 11; i++) begin
            b_extended[i+1] = (i < b_width) ? b[i] : b[b_width-1];
        end
        b_extended[12] = b[b_width-1];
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
            rows[k] = 28'(multiple) << (2 * k);
            negative[2*k] = code[2];
            correction = correction - (28'(1) << (2 * k + a_width));
        end
        rows[digits] = negative;
        rows[digits+1] = correction;
        return rows;
    endfunction

    // Wallace reduction of the first `used` rows to a sum and a carry row.
    function automatic logic [1:0][27:0] reduce_rows(
        input logic [7:0][27:0] rows,
        input int               used
    );
        logic [7:0][27:0] level;
        int               count;
        int               next;
        level = rows;
        count = used;
        while (count > 2) begin
            next = 0;
            for (int group = 0; group < count / 3; group++) begin
                logic [27:0] a;
                logic [27:0] b;
                logic [27:0] c;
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

    logic [4:1] valid;      // stage valid, edges 8+n to 11+n
    logic       clk_valid;
    logic       clk_align1;
    logic       clk_align2;
    logic       clk_align3;
    logic       clk_product;
    logic       clk_accumulate;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_align1 (
        .clk      (clk),
        .enable   (tag_x_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_align1)
    );

    scc_clock_gate u_cg_align2 (
        .clk      (clk),
        .enable   (valid[1] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_align2)
    );

    scc_clock_gate u_cg_align3 (
        .clk      (clk),
        .enable   (valid[2] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_align3)
    );

    scc_clock_gate u_cg_product (
        .clk      (clk),
        .enable   (valid[3] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_product)
    );

    scc_clock_gate u_cg_accumulate (
        .clk      (clk),
        .enable   (valid[4] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_accumulate)
    );

    // NODE TAG

    logic [4:1] first;      // node cycle 0: the accumulator loads
    logic [4:1] last;       // node cycle N-1: the sums are complete after this node

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            valid <= '0;
            sum_valid <= 1'b0;
        end else begin
            valid <= {valid[3:1], tag_x_valid};
            sum_valid <= valid[4] & last[4];
        end
    end

    always_ff @(posedge clk_align1) begin
        first[1] <= tag_x_node == 4'd0;
        last[1] <= tag_x_node == 4'(N - 1);
    end

    always_ff @(posedge clk_align2) begin
        first[2] <= first[1];
        last[2] <= last[1];
    end

    always_ff @(posedge clk_align3) begin
        first[3] <= first[2];
        last[3] <= last[2];
    end

    always_ff @(posedge clk_product) begin
        first[4] <= first[3];
        last[4] <= last[3];
    end

    // EDGES 8+n TO 10+n: ALIGNMENT

    // The node word waits three edges for its weight, which arrives at
    // edge 10+n. With four lanes the crossbar word is held two cycles and
    // the half selects it.
    logic [31:0] word_align1;
    logic [31:0] word_align2;
    logic [31:0] word_align3;

    always_ff @(posedge clk_align1) begin
        word_align1 <= ((LANES == 4) && tag_x_node[0]) ? word_high : word_low;
    end

    always_ff @(posedge clk_align2) begin
        word_align2 <= word_align1;
    end

    always_ff @(posedge clk_align3) begin
        word_align3 <= word_align2;
    end

    // EDGE 11+n: PRODUCTS IN CARRY-SAVE FORM

    logic [7:0][27:0] x_rows;
    logic [7:0][27:0] y_rows;
    logic [7:0][27:0] z_rows;
    logic [1:0][27:0] x_pair_next;
    logic [1:0][27:0] y_pair_next;
    logic [1:0][27:0] z_pair_next;
    wire  [55:0]      x_pair;       // {carry row, sum row}
    wire  [55:0]      y_pair;
    wire  [55:0]      z_pair;

    always_comb begin
        x_rows = booth_rows({1'b0, node_weight}, 17, word_align3[10:0], 11);
        y_rows = booth_rows({1'b0, node_weight}, 17, word_align3[21:11], 11);
        z_rows = booth_rows({1'b0, node_weight}, 17, {1'b0, word_align3[31:22]}, 10);
        x_pair_next = reduce_rows(x_rows, 8);
        y_pair_next = reduce_rows(y_rows, 8);
        z_pair_next = reduce_rows(z_rows, 7);
    end

    // Some bits of the product pairs are the same for every operand: the
    // constant part of the Booth rows (the sign corrections) leaves them at
    // one or zero. Those bits are constants here and not registers, so that
    // no register holds a value that its input can never give. Bit i of a
    // mask is bit i of {carry row, sum row}; the assertion holds the row
    // arithmetic to these values.
    localparam logic [55:0] XY_FIXED = 56'h00000_2b800_0000;
    localparam logic [55:0] XY_VALUE = 56'h00000_00800_0000;
    localparam logic [55:0] Z_FIXED  = 56'hc0000_17c00_0000;
    localparam logic [55:0] Z_VALUE  = 56'h00000_00c00_0000;

    for (genvar i = 0; i < 56; i++) begin : g_pair_bit
        if (XY_FIXED[i]) begin : g_xy_fixed
            assign x_pair[i] = XY_VALUE[i];
            assign y_pair[i] = XY_VALUE[i];
        end else begin : g_xy_register
            logic x_q;
            logic y_q;
            always_ff @(posedge clk_product) begin
                x_q <= x_pair_next[i/28][i%28];
                y_q <= y_pair_next[i/28][i%28];
            end
            assign x_pair[i] = x_q;
            assign y_pair[i] = y_q;
        end
        if (Z_FIXED[i]) begin : g_z_fixed
            assign z_pair[i] = Z_VALUE[i];
        end else begin : g_z_register
            logic z_q;
            always_ff @(posedge clk_product) begin
                z_q <= z_pair_next[i/28][i%28];
            end
            assign z_pair[i] = z_q;
        end
    end

    always_ff @(posedge clk_product) begin
        if ((^{x_pair_next, y_pair_next, z_pair_next}) !== 1'bx) begin
            assert ((x_pair_next & XY_FIXED) == XY_VALUE && (y_pair_next & XY_FIXED) == XY_VALUE
                    && (z_pair_next & Z_FIXED) == Z_VALUE);
        end
    end

    // EDGE 12+n: ACCUMULATE

    // The accumulator joins the product pair through one carry-save level,
    // so each sum takes a single two-input adder.
    logic [2:0][1:0][27:0] pairs;
    logic [2:0][27:0]      sums;
    logic [2:0][27:0]      next_sums;

    assign pairs = {z_pair, y_pair, x_pair};
    assign sums = {sum_z, sum_y, sum_x};

    for (genvar k = 0; k < 3; k++) begin : g_accumulate
        logic [1:0][27:0] pair;
        logic [27:0]      base;
        logic [27:0]      save_sum;
        logic [27:0]      save_carry;

        assign pair = pairs[k];
        assign base = first[4] ? '0 : sums[k];
        assign save_sum = base ^ pair[0] ^ pair[1];
        assign save_carry = ((base & pair[0]) | (base & pair[1]) | (pair[0] & pair[1])) << 1;
        assign next_sums[k] = save_sum + save_carry;
    end

    always_ff @(posedge clk_accumulate) begin
        {sum_z, sum_y, sum_x} <= next_sums;
    end

endmodule
