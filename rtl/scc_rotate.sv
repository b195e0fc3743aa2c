// Rotation of the corrected point by the sector angle.
module scc_rotate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [23:0] corrected_x,
    input  logic [23:0] corrected_y,
    input  logic [23:0] corrected_z,
    input  logic [19:0] tag,
    input  logic [3:0]  flags,
    input  logic [17:0] cosine,
    input  logic [17:0] sine,
    output logic        point_valid,
    output logic [95:0] point_data,
    output logic        busy
);

    // CARRY-SAVE ARITHMETIC

    // Radix-4 Booth rows of a * b, both signed (an unsigned operand is passed
    // with a zero sign bit). Row k holds digit k of b times a, a further row
    // the digit signs, and the last row the constant that stands in for the
    // sign extension of every digit row.
    function automatic logic [10:0][39:0] booth_rows(
        input logic [23:0] a,
        input int          a_width,
        input logic [17:0] b,
        input int          b_width
    );
        logic [10:0][39:0] rows;
        logic [39:0]       negative;
        logic [39:0]       correction;
        logic [19:0]       b_extended;
        int                digits;
        digits = (b_width + 1) / 2;
        rows = '0;
        negative = '0;
        correction = '0;
        b_extended = '0;
        for (int i = 0; i < 18; i++) begin
            b_extended[i+1] = (i < b_width) ? b[i] : b[b_width-1];
        end
        b_extended[19] = b[b_width-1];
        for (int k = 0; k < digits; k++) begin
            logic [2:0]  code;
            logic        one;
            logic        two;
            logic [24:0] multiple;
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
            rows[k] = 40'(multiple) << (2 * k);
            negative[2*k] = code[2];
            correction = correction - (40'(1) << (2 * k + a_width));
        end
        rows[digits] = negative;
        rows[digits+1] = correction;
        return rows;
    endfunction

    // Wallace reduction of the first `used` rows to a sum and a carry row.
    function automatic logic [1:0][39:0] reduce_rows(
        input logic [22:0][39:0] rows,
        input int                used
    );
        logic [22:0][39:0] level;
        int                count;
        int                next;
        level = rows;
        count = used;
        while (count > 2) begin
            next = 0;
            for (int group = 0; group < count / 3; group++) begin
                logic [39:0] a;
                logic [39:0] b;
                logic [39:0] c;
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

    logic product_valid;
    logic clk_valid;
    logic clk_product;
    logic clk_sum;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_product (
        .clk      (clk),
        .enable   (in_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_product)
    );

    scc_clock_gate u_cg_sum (
        .clk      (clk),
        .enable   (product_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_sum)
    );

    // VALID

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            product_valid <= 1'b0;
            point_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            point_valid <= product_valid;
        end
    end

    assign busy = product_valid | point_valid;

    // EDGE 14+N: PRODUCTS IN CARRY-SAVE FORM

    // Both sums of products form one carry-save pair each, kept above bit 16
    // with the carry out of the bits below. Since -y = ~y + 1, the term
    // -y * SIN enters as ~y * SIN plus a row holding SIN.
    logic [22:0][39:0] x_rows;
    logic [22:0][39:0] y_rows;
    logic [1:0][39:0]  x_pair;
    logic [1:0][39:0]  y_pair;

    always_comb begin
        x_rows = '0;
        y_rows = '0;
        x_rows[10:0] = booth_rows(corrected_x, 24, cosine, 18);
        x_rows[21:11] = booth_rows(~corrected_y, 24, sine, 18);
        x_rows[22] = 40'(signed'(sine));
        y_rows[10:0] = booth_rows(corrected_x, 24, sine, 18);
        y_rows[21:11] = booth_rows(corrected_y, 24, cosine, 18);
        x_pair = reduce_rows(x_rows, 23);
        y_pair = reduce_rows(y_rows, 22);
    end

    logic [1:0][23:0] x_high;       // bits 39:16 of the sum of products
    logic [1:0][23:0] y_high;
    logic             x_carry;
    logic             y_carry;

    always_ff @(posedge clk_product) begin
        x_high <= {x_pair[1][39:16], x_pair[0][39:16]};
        y_high <= {y_pair[1][39:16], y_pair[0][39:16]};
        x_carry <= 1'((17'(x_pair[0][15:0]) + 17'(x_pair[1][15:0])) >> 16);
        y_carry <= 1'((17'(y_pair[0][15:0]) + 17'(y_pair[1][15:0])) >> 16);
    end

    // EDGE 15+N: GLOBAL X AND Y

    // The carry from below bit 16 enters as the low bit of a widened adder.
    logic [23:0] x_global;
    logic [23:0] y_global;

    always_ff @(posedge clk_sum) begin
        x_global <= 24'((25'({x_high[0], 1'b1}) + 25'({x_high[1], x_carry})) >> 1);
        y_global <= 24'((25'({y_high[0], 1'b1}) + 25'({y_high[1], y_carry})) >> 1);
    end

    // OUTPUT

    // Z, tag and flags come straight from the correction registers, which
    // hold the point until the next one arrives N edges later.
    assign point_data = {flags, tag, corrected_z, y_global, x_global};

endmodule
