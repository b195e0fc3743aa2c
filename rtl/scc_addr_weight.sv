// Grid cell, window start and cubic B-spline weights of the three axes.
module scc_addr_weight (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             stall,
    input  logic             in_valid,
    input  logic [23:0]      grid_u_x,
    input  logic [23:0]      grid_u_y,
    input  logic [23:0]      grid_u_z,
    output logic [3:0]       start_x,
    output logic [3:0]       start_y,
    output logic [3:0]       start_z,
    output logic [3:0]       window_x,
    output logic [3:0]       window_y,
    output logic [3:0]       window_z,
    output logic [2:0]       clamp_flags,
    output logic             out_valid4,
    output logic [3:0][15:0] weight_x,
    output logic [3:0][15:0] weight_y,
    output logic [3:0][15:0] weight_z,
    output logic             busy
);

    // CARRY-SAVE ARITHMETIC

    // Wallace reduction of the first `used` rows to a sum and a carry row.
    function automatic logic [1:0][35:0] reduce_rows(
        input logic [23:0][35:0] rows,
        input int                used
    );
        logic [23:0][35:0] level;
        int                count;
        int                next;
        level = rows;
        count = used;
        while (count > 2) begin
            next = 0;
            for (int group = 0; group < count / 3; group++) begin
                logic [35:0] a;
                logic [35:0] b;
                logic [35:0] c;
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

    // SIX-BIT TABLES

    // Powers of a 6-bit digit are looked up, which is faster than a multiplier.
    function automatic logic [11:0] square_of(input logic [5:0] digit);
        square_of = '0;
        for (int value = 0; value < 64; value++) begin
            if (digit == 6'(value)) square_of = 12'(value * value);
        end
    endfunction

    function automatic logic [13:0] triple_square_of(input logic [5:0] digit);
        triple_square_of = '0;
        for (int value = 0; value < 64; value++) begin
            if (digit == 6'(value)) triple_square_of = 14'(3 * value * value);
        end
    endfunction

    function automatic logic [17:0] cube_of(input logic [5:0] digit);
        cube_of = '0;
        for (int value = 0; value < 64; value++) begin
            if (digit == 6'(value)) cube_of = 18'(value * value * value);
        end
    endfunction

    // CONSTANT ROWS

    // A row subtracted as -(v << k), v 16 bits, is added as (~v << k) + 2**k - 2**(k + 16).
    function automatic longint inverted_row_offset(input int shift);
        return (longint'(1) << shift) - (longint'(1) << (shift + 16));
    endfunction

    // P3 reaches edge 5 as a pair S + C + carry. -(S << k) and -(C << k) enter
    // inverted, and -(carry << k) as the inverted bit minus 2**k.
    function automatic longint weight0_constant();
        longint total;
        total = 64'd43690 * 64'd65536;
        total = total + inverted_row_offset(17);
        total = total + inverted_row_offset(1);
        for (int k = 1; k < 16; k += 2) begin
            total = total + 2 * inverted_row_offset(k) - (longint'(1) << k);
        end
        return total;
    endfunction

    function automatic longint weight1_constant();
        longint total;
        total = 64'd43690 * 64'd262144;
        total = total + inverted_row_offset(18);
        total = total + 2 * inverted_row_offset(1) - 2;
        return total;
    endfunction

    function automatic longint weight2_constant();
        longint total;
        total = 64'd43690 * 64'd65536;
        total = total + 2 * inverted_row_offset(17) - (longint'(1) << 17);
        total = total + 2 * inverted_row_offset(1);
        return total;
    endfunction

    localparam logic [35:0] WEIGHT0_BASE = 36'(weight0_constant());
    localparam logic [35:0] WEIGHT1_BASE = 36'(weight1_constant());
    localparam logic [35:0] WEIGHT2_BASE = 36'(weight2_constant());

    // Fractions T = 3968 + j for which the truncated N0 is negative, bit j
    function automatic logic [127:0] negative_weight0_table();
        logic [127:0] table_bits;
        longint t;
        longint n0;
        for (int j = 0; j < 128; j++) begin
            t = 3968 + longint'(j);
            n0 = 65536 - 3 * (t << 4) + 3 * ((t * t) >> 8) - ((t * t * t) >> 20);
            table_bits[j] = n0 < 0;
        end
        return table_bits;
    endfunction

    localparam logic [127:0] NEGATIVE_WEIGHT0 = negative_weight0_table();

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // CLOCK GATES

    logic valid5;
    logic valid6;
    logic clk_valid;
    logic clk_window;
    logic clk_shared;
    logic clk_products;
    logic clk_shared_products;
    logic clk_weight;
    logic clk_weight_z;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_window (
        .clk      (clk),
        .enable   (in_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_window)
    );

    scc_clock_gate u_cg_shared (
        .clk      (clk),
        .enable   ((in_valid | out_valid4) & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_shared)
    );

    scc_clock_gate u_cg_products (
        .clk      (clk),
        .enable   (out_valid4 & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_products)
    );

    scc_clock_gate u_cg_shared_products (
        .clk      (clk),
        .enable   ((out_valid4 | valid5) & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_shared_products)
    );

    scc_clock_gate u_cg_weight (
        .clk      (clk),
        .enable   (valid5 & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_weight)
    );

    scc_clock_gate u_cg_weight_z (
        .clk      (clk),
        .enable   (valid6 & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_weight_z)
    );

    // VALID

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            out_valid4 <= 1'b0;
            valid5 <= 1'b0;
            valid6 <= 1'b0;
        end else begin
            out_valid4 <= in_valid;
            valid5 <= out_valid4;
            valid6 <= valid5;
        end
    end

    assign busy = out_valid4 | valid5 | valid6;

    // CLAMP AND WINDOW

    logic [2:0][23:0] grid_u;
    logic [2:0][3:0]  start;
    logic [2:0][3:0]  window;
    logic [2:0]       below;
    logic [2:0]       above;

    assign grid_u = {grid_u_z, grid_u_y, grid_u_x};

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [23:12] u;

        assign u = grid_u[axis][23:12];
        assign below[axis] = u[23] | (u[22:12] == '0);
        assign above[axis] = ~u[23] & ((u[22:16] != '0) | (u[15:13] == 3'b111));
        assign start[axis] = below[axis] ? 4'd0 : above[axis] ? 4'd12 : u[15:12] - 4'd1;

        always_ff @(posedge clk_window) begin
            window[axis] <= start[axis];
            clamp_flags[axis] <= below[axis] | above[axis];
        end
    end

    // WEIGHT DATAPATHS

    // The weights take three stages: T, P2 and the cube at edge 4, the
    // products 43690 * Nk at edge 5 and w0 to w3 at edge 6. Datapath 0 serves
    // axis x. Datapath 1 serves y at edges 4 to 6 and z at edges 5 to 7,
    // since the z weights are first read one edge later.
    logic [1:0][11:0]      operand;
    logic [1:0]            operand_below;
    logic [1:0]            operand_above;
    logic [1:0][3:0][15:0] weight_next;

    assign operand[0] = grid_u_x[11:0];
    assign operand_below[0] = below[0];
    assign operand_above[0] = above[0];
    assign operand[1] = out_valid4 ? grid_u_z[11:0] : grid_u_y[11:0];
    assign operand_below[1] = out_valid4 ? below[2] : below[1];
    assign operand_above[1] = out_valid4 ? above[2] : above[1];

    for (genvar path = 0; path < 2; path++) begin : g_path

        logic clk_stage4;
        logic clk_stage5;

        if (path == 0) begin : g_clock_x
            assign clk_stage4 = clk_window;
            assign clk_stage5 = clk_products;
        end else begin : g_clock_yz
            assign clk_stage4 = clk_shared;
            assign clk_stage5 = clk_shared_products;
        end

        // Edge 4: T, P2 and the cube in carry-save form

        logic [5:0]        digit_high;
        logic [5:0]        digit_low;
        logic [23:0][35:0] cube_rows;
        logic [1:0][35:0]  cube_pair;
        logic              cube_carry;
        logic [23:0][35:0] square_rows;
        logic [1:0][35:0]  square_pair;
        logic [23:0]       square;

        // T = 64 * digit_high + digit_low, so T**2 and T**3 are sums of
        // table terms and short products.
        assign digit_high = operand[path][11:6];
        assign digit_low = operand[path][5:0];

        always_comb begin
            // Terms that share no bit position share a row.
            cube_rows = '0;
            cube_rows[0] = (36'(cube_of(digit_high)) << 18) | 36'(cube_of(digit_low));
            for (int j = 0; j < 6; j++) begin
                cube_rows[1+j] = digit_low[j] ? 36'(triple_square_of(digit_high)) << (12 + j) : '0;
                cube_rows[7+j] = digit_high[j] ? 36'(triple_square_of(digit_low)) << (6 + j) : '0;
            end
            cube_pair = reduce_rows(cube_rows, 13);

            square_rows = '0;
            square_rows[0] = (36'(square_of(digit_high)) << 12) | 36'(square_of(digit_low));
            for (int j = 0; j < 6; j++) begin
                square_rows[1+j] = digit_low[j] ? 36'(digit_high) << (7 + j) : '0;
            end
            square_pair = reduce_rows(square_rows, 7);
        end

        assign cube_carry = 1'((13'(cube_pair[0][11:0]) + 13'(cube_pair[1][11:0])) >> 12);
        assign square = 24'(square_pair[0] + square_pair[1]);

        // The cube pair is kept from bit 12 up with the carry into bit 12.
        // The clamp selects the values of T = 0 and T = 4095 after the
        // products.
        logic [11:0] fraction;
        logic [15:0] p2;
        logic [23:0] cube_sum;
        logic [23:0] cube_spill;
        logic        cube_carry_12;

        always_ff @(posedge clk_stage4) begin
            if (operand_below[path]) begin
                fraction <= 12'd0;
                p2 <= 16'd0;
                cube_sum <= 24'd0;
                cube_spill <= 24'd0;
                cube_carry_12 <= 1'b0;
            end else if (operand_above[path]) begin
                fraction <= 12'd4095;
                p2 <= 16'd65504;
                cube_sum <= {16'd65488, 8'd0};
                cube_spill <= 24'd0;
                cube_carry_12 <= 1'b0;
            end else begin
                fraction <= operand[path];
                p2 <= 16'(square >> 8);
                cube_sum <= cube_pair[0][35:12];
                cube_spill <= cube_pair[1][35:12];
                cube_carry_12 <= cube_carry;
            end
        end

        // Edge 5: the products 43690 * Nk in carry-save form

        // Since 3 * 43690 = 2**17 - 2, the products of N1 and N2 are shifted
        // P terms. Every 16-bit term of negative weight enters inverted and
        // the constant row corrects it.
        logic [15:0]       p1;
        logic [15:0]       p1_inverted;
        logic [15:0]       p2_inverted;
        logic [15:0]       sum_inverted;
        logic [15:0]       spill_inverted;
        logic              low_inverted;
        logic [23:0][35:0] rows0;
        logic [23:0][35:0] rows1;
        logic [23:0][35:0] rows2;
        logic [2:0][1:0][35:0] pair;

        // P3 = p3_sum + p3_spill + cube_low, with cube_low the carry into bit
        // 20. Its short chain runs beside the first levels of the trees.
        logic [15:0] p3_sum;
        logic [15:0] p3_spill;
        logic        cube_low;

        assign p3_sum = cube_sum[23:8];
        assign p3_spill = cube_spill[23:8];
        assign cube_low = 1'((10'({cube_sum[7:0], 1'b1}) + 10'({cube_spill[7:0], cube_carry_12})) >> 9);

        assign p1 = {fraction, 4'b0000};
        assign p1_inverted = ~p1;
        assign p2_inverted = ~p2;
        assign sum_inverted = ~p3_sum;
        assign spill_inverted = ~p3_spill;
        assign low_inverted = ~cube_low;

        always_comb begin
            // 43690 * N0 = 43690 * 2**16 + (2**17 - 2) * (P2 - P1) - 43690 * P3
            rows0 = '0;
            rows0[0] = WEIGHT0_BASE;
            rows0[1] = (36'(p2) << 17) | (36'(p2_inverted) << 1);
            rows0[2] = (36'(p1_inverted) << 17) | (36'(p1) << 1);
            for (int k = 0; k < 8; k++) begin
                rows0[3+k] = 36'(sum_inverted) << (2 * k + 1);
                rows0[11+k] = 36'(spill_inverted) << (2 * k + 1);
            end
            rows0[19] = cube_low ? '0 : 36'(16'hAAAA);
            pair[0] = reduce_rows(rows0, 20);

            // 43690 * N1 = 43690 * 2**18 - (2**18 - 4) * P2 + (2**17 - 2) * P3
            rows1 = '0;
            rows1[0] = WEIGHT1_BASE;
            rows1[1] = (36'(p2_inverted) << 18) | (36'(p2) << 2);
            rows1[2] = (36'(p3_sum) << 17) | (36'(sum_inverted) << 1);
            rows1[3] = (36'(p3_spill) << 17) | (36'(spill_inverted) << 1);
            rows1[4] = (36'(cube_low) << 17) | (36'(low_inverted) << 1);
            pair[1] = reduce_rows(rows1, 5);

            // 43690 * N2 = 43690 * 2**16 + (2**17 - 2) * (P1 + P2 - P3)
            rows2 = '0;
            rows2[0] = WEIGHT2_BASE;
            rows2[1] = (36'(p1) << 17) | (36'(p1_inverted) << 1);
            rows2[2] = (36'(p2) << 17) | (36'(p2_inverted) << 1);
            rows2[3] = (36'(sum_inverted) << 17) | (36'(p3_sum) << 1);
            rows2[4] = (36'(spill_inverted) << 17) | (36'(p3_spill) << 1);
            rows2[5] = (36'(low_inverted) << 17) | (36'(cube_low) << 1);
            pair[2] = reduce_rows(rows2, 6);
        end

        // wk is bits 33:18 of pair k. The carry into bit 18 is formed here,
        // and edge 6 adds the two halves.
        logic [2:0][1:0][15:0] pair_high;
        logic [2:0]            pair_carry;
        logic                  negative_w0;

        for (genvar k = 0; k < 3; k++) begin : g_pair
            logic [1:0][15:0] high;
            logic             carry;

            always_ff @(posedge clk_stage5) begin
                high <= {pair[k][1][33:18], pair[k][0][33:18]};
                carry <= 1'((19'(pair[k][0][17:0]) + 19'(pair[k][1][17:0])) >> 18);
            end

            assign pair_high[k] = high;
            assign pair_carry[k] = carry;
        end

        always_ff @(posedge clk_stage5) begin
            negative_w0 <= (&fraction[11:7]) & NEGATIVE_WEIGHT0[fraction[6:0]];
        end

        // Edge 6: w0 to w3

        // N0 falls to -1 or -2 for 54 values of T near 4095, where w0 is
        // clamped to 0 and the pair of w0 reads -1. Then w3 = -(sum + 1), so
        // w3 = ~(sum + clamp - 1) covers both cases with one adder. The
        // clamp is decoded from T to keep it off the adders' path. Carries
        // enter as the low bit of a widened adder.
        logic [2:0][15:0]  high_sum;
        logic [15:0]       w0;
        logic [15:0]       w3;
        logic [23:0][35:0] total_rows;
        logic [1:0][35:0]  total_pair;

        for (genvar k = 0; k < 3; k++) begin : g_weight
            assign high_sum[k] = 16'((17'({pair_high[k][0], 1'b1}) + 17'({pair_high[k][1], pair_carry[k]})) >> 1);
        end

        assign w0 = negative_w0 ? 16'd0 : high_sum[0];

        always_comb begin
            total_rows = '0;
            total_rows[0] = 36'(pair_high[0][0]);
            total_rows[1] = 36'(pair_high[0][1]);
            total_rows[2] = 36'(pair_high[1][0]);
            total_rows[3] = 36'(pair_high[1][1]);
            total_rows[4] = 36'(pair_high[2][0]);
            total_rows[5] = 36'(pair_high[2][1]);
            total_rows[6] = 36'(pair_carry[0]);
            total_rows[7] = 36'(pair_carry[1]);
            total_rows[8] = negative_w0 ? '0 : 36'(16'hFFFF);
            total_pair = reduce_rows(total_rows, 9);
        end

        assign w3 = ~16'((17'({total_pair[0][15:0], 1'b1}) + 17'({total_pair[1][15:0], pair_carry[2]})) >> 1);

        assign weight_next[path] = {w3, high_sum[2], high_sum[1], w0};
    end

    // WEIGHT REGISTERS

    always_ff @(posedge clk_weight) begin
        weight_x <= weight_next[0];
        weight_y <= weight_next[1];
    end

    always_ff @(posedge clk_weight_z) begin
        weight_z <= weight_next[1];
    end

    // OUTPUTS

    assign {start_z, start_y, start_x} = start;
    assign {window_z, window_y, window_x} = window;

endmodule
