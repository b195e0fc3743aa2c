// Cluster input register, sector coordinates and grid coordinates.
module scc_front_end #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        stall_next,
    input  logic        enable,
    input  logic        clu_valid,
    input  logic [63:0] clu_data,
    input  logic [19:0] t0,
    input  logic [15:0] vdrift,
    input  logic [23:0] z0,
    input  logic [17:0] gx_scale,
    input  logic [19:0] gx_offset,
    input  logic [17:0] gy_scale,
    input  logic [19:0] gy_offset,
    input  logic [17:0] gz_scale,
    input  logic [19:0] gz_offset,
    output logic        clu_ready,
    output logic        out_valid,
    output logic [23:0] sector_x,
    output logic [23:0] sector_y,
    output logic [23:0] sector_z,
    output logic [19:0] tag,
    output logic        row_flag,
    output logic [23:0] grid_u_x,
    output logic [23:0] grid_u_y,
    output logic [23:0] grid_u_z,
    output logic        busy
);

    localparam int N = 64 / LANES;
    localparam int COUNT_WIDTH = $clog2(N);

    // CARRY-SAVE ARITHMETIC

    // Radix-4 Booth rows of a * b, both signed (an unsigned operand is passed
    // with a zero sign bit). Row k holds digit k of b times a, a further row
    // the digit signs, and the last row the constant that stands in for the
    // sign extension of every digit row.
    function automatic logic [10:0][39:0] booth_rows(
        input logic [20:0] a,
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
            logic [21:0] multiple;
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
        input logic [10:0][39:0] rows,
        input int                used
    );
        logic [10:0][39:0] level;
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
    // The stages take rst_n one edge late from a register of their own. The
    // clu_ready register keeps the port reset, so no cluster is taken in the
    // cycle after an edge that sampled rst_n low.
    logic rst_n_q;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // CLOCK GATES

    logic       transfer;
    logic [3:0] valid;          // stage valid, edges 0 to 3
    logic       clk_valid;
    logic       clk_input;
    logic       clk_stage1;
    logic       clk_stage2;
    logic       clk_stage3;

    assign transfer = clu_valid & clu_ready;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    // clu_ready is low in every cycle whose edge is stalled, so a transfer needs no stall term.
    scc_clock_gate u_cg_input (
        .clk      (clk),
        .enable   (transfer),
        .scan_en  (scan_en),
        .gated_clk(clk_input)
    );

    scc_clock_gate u_cg_stage1 (
        .clk      (clk),
        .enable   (valid[0] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_stage1)
    );

    scc_clock_gate u_cg_stage2 (
        .clk      (clk),
        .enable   (valid[1] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_stage2)
    );

    scc_clock_gate u_cg_stage3 (
        .clk      (clk),
        .enable   (valid[2] & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_stage3)
    );

    // CLUSTER HANDSHAKE

    logic                   enable_core;
    logic [COUNT_WIDTH-1:0] cooldown;
    logic [COUNT_WIDTH-1:0] cooldown_next;

    always_ff @(posedge clk) begin
        enable_core <= enable;
    end

    // Cycles left until the next transfer may take place, counted at unstalled
    // edges. The count is taken as zero at an edge that resets it, so
    // clu_ready rises at the first edge that samples rst_n high.
    always_comb begin
        if (!rst_n_q) begin
            cooldown_next = '0;
        end else if (transfer) begin
            cooldown_next = COUNT_WIDTH'(N - 1);
        end else if (!stall && cooldown != '0) begin
            cooldown_next = cooldown - 1'b1;
        end else begin
            cooldown_next = cooldown;
        end
    end

    always_ff @(posedge clk) begin
        clu_ready <= rst_n & enable_core & ~stall_next & (cooldown_next == '0);
    end

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            cooldown <= '0;
            valid <= '0;
        end else begin
            cooldown <= cooldown_next;
            valid <= {valid[2:0], transfer};
        end
    end

    assign out_valid = valid[3];
    assign busy = |valid;

    // EDGE 0: INPUT REGISTER

    // The input register holds the point until the next transfer, at least N
    // edges later, so the tag and the row flag are read from it at edge 5.
    logic [7:0]  row;
    logic [15:0] pad;
    logic [19:0] time_bin;

    always_ff @(posedge clk_input) begin
        row <= clu_data[7:0];
        pad <= clu_data[23:8];
        time_bin <= clu_data[43:24];
        tag <= clu_data[63:44];
    end

    assign row_flag = row > 8'd151;

    // EDGE 1: SECTOR COORDINATES, DRIFT TIME

    logic [18:0]        radius_next;
    logic signed [18:0] across_next;
    logic [18:0]        radius;
    logic signed [18:0] across;
    logic signed [20:0] drift_time;

    always_comb begin
        if (row < 8'd63) begin
            radius_next = 19'd108608 + 19'd960 * 19'(row);
            across_next = 19'(signed'(pad)) <<< 1;
        end else if (row < 8'd127) begin
            radius_next = 19'd172288 + 19'd1280 * 19'(row - 8'd63);
            across_next = (19'(signed'(pad)) <<< 1) + 19'(signed'(pad));
        end else begin
            radius_next = 19'd254208 + 19'd1920 * 19'(row - 8'd127);
            across_next = (19'(signed'(pad)) <<< 1) + 19'(signed'(pad));
        end
    end

    always_ff @(posedge clk_stage1) begin
        radius <= radius_next;
        across <= across_next;
        drift_time <= signed'({1'b0, time_bin}) - signed'({1'b0, t0});
    end

    // Held from edge 1 until the next point, so the queue reads them at edge 5.
    assign sector_x = {5'b00000, radius};
    assign sector_y = 24'(across);

    // EDGE 2: PRODUCTS IN CARRY-SAVE FORM

    // Each product is kept as a sum and a carry row above the lowest bit of
    // the shifted result, with the carry out of the bits below it.
    logic [10:0][39:0] z_rows;
    logic [10:0][39:0] ux_rows;
    logic [10:0][39:0] uy_rows;
    logic [10:0][39:0] uz_rows;
    logic [1:0][39:0]  z_pair;
    logic [1:0][39:0]  ux_pair;
    logic [1:0][39:0]  uy_pair;
    logic [1:0][39:0]  uz_pair;

    always_comb begin
        z_rows = booth_rows(drift_time, 21, 18'(signed'(vdrift)), 16);
        ux_rows = booth_rows({2'b00, radius}, 20, gx_scale, 18);
        uy_rows = booth_rows(21'(across), 19, gy_scale, 18);
        uz_rows = booth_rows(drift_time, 21, gz_scale, 18);
        z_pair = reduce_rows(z_rows, 10);
        ux_pair = reduce_rows(ux_rows, 11);
        uy_pair = reduce_rows(uy_rows, 11);
        uz_pair = reduce_rows(uz_rows, 11);
    end

    logic [1:0][23:0] z_high;       // bits 35:12 of the product t * VDRIFT
    wire  [47:0]      ux_high;      // bits 39:16 of the product x * GX_SCALE, {carry, sum}
    wire  [47:0]      uy_high;
    wire  [47:0]      uz_high;
    logic             z_carry;
    logic             ux_carry;
    logic             uy_carry;
    logic             uz_carry;

    always_ff @(posedge clk_stage2) begin
        z_high <= {z_pair[1][35:12], z_pair[0][35:12]};
        z_carry <= 1'((13'(z_pair[0][11:0]) + 13'(z_pair[1][11:0])) >> 12);
        ux_carry <= 1'((17'(ux_pair[0][15:0]) + 17'(ux_pair[1][15:0])) >> 16);
        uy_carry <= 1'((17'(uy_pair[0][15:0]) + 17'(uy_pair[1][15:0])) >> 16);
        uz_carry <= 1'((17'(uz_pair[0][15:0]) + 17'(uz_pair[1][15:0])) >> 16);
    end

    // Some bits of the grid products are the same for every operand: the
    // constant part of the Booth rows (the sign corrections) leaves them at
    // one or zero. Those bits are constants here and not registers, so that
    // no register holds a value that its input can never give. Bit i of a
    // mask is bit i of {carry row, sum row} of the kept bits; the assertion
    // holds the row arithmetic to these values.
    localparam logic [47:0] UXY_FIXED = 48'hc000_00e0_0000;
    localparam logic [47:0] UXY_VALUE = 48'h0000_00e0_0000;
    localparam logic [47:0] UZ_FIXED  = 48'h0000_0080_0000;
    localparam logic [47:0] UZ_VALUE  = 48'h0000_0080_0000;

    logic [47:0] ux_high_next;
    logic [47:0] uy_high_next;
    logic [47:0] uz_high_next;
    assign ux_high_next = {ux_pair[1][39:16], ux_pair[0][39:16]};
    assign uy_high_next = {uy_pair[1][39:16], uy_pair[0][39:16]};
    assign uz_high_next = {uz_pair[1][39:16], uz_pair[0][39:16]};

    for (genvar i = 0; i < 48; i++) begin : g_high_bit
        if (UXY_FIXED[i]) begin : g_xy_fixed
            assign ux_high[i] = UXY_VALUE[i];
            assign uy_high[i] = UXY_VALUE[i];
        end else begin : g_xy_register
            logic ux_q;
            logic uy_q;
            always_ff @(posedge clk_stage2) begin
                ux_q <= ux_high_next[i];
                uy_q <= uy_high_next[i];
            end
            assign ux_high[i] = ux_q;
            assign uy_high[i] = uy_q;
        end
        if (UZ_FIXED[i]) begin : g_z_fixed
            assign uz_high[i] = UZ_VALUE[i];
        end else begin : g_z_register
            logic uz_q;
            always_ff @(posedge clk_stage2) begin
                uz_q <= uz_high_next[i];
            end
            assign uz_high[i] = uz_q;
        end
    end

    always_ff @(posedge clk_stage2) begin
        if ((^{ux_high_next, uy_high_next, uz_high_next}) !== 1'bx) begin
            assert ((ux_high_next & UXY_FIXED) == UXY_VALUE && (uy_high_next & UXY_FIXED) == UXY_VALUE
                    && (uz_high_next & UZ_FIXED) == UZ_VALUE);
        end
    end

    // EDGE 3: Z AND GRID COORDINATES

    // Offset and pair meet in one carry-save level, and the carry from the
    // low bits enters as the low bit of a widened adder.
    function automatic logic [23:0] add_offset(input logic [23:0] offset, input logic [1:0][23:0] pair,
                                               input logic carry);
        logic [23:0] save_sum;
        logic [23:0] save_carry;
        save_sum = offset ^ pair[0] ^ pair[1];
        save_carry = ((offset & pair[0]) | (offset & pair[1]) | (pair[0] & pair[1])) << 1;
        return 24'((25'({save_sum, 1'b1}) + 25'({save_carry, carry})) >> 1);
    endfunction

    always_ff @(posedge clk_stage3) begin
        sector_z <= add_offset(z0, z_high, z_carry);
        grid_u_x <= add_offset(24'(signed'(gx_offset)), ux_high, ux_carry);
        grid_u_y <= add_offset(24'(signed'(gy_offset)), uy_high, uy_carry);
        grid_u_z <= add_offset(24'(signed'(gz_offset)), uz_high, uz_carry);
    end

endmodule
