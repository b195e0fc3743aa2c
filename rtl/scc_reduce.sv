// Lane sums and the correction of the sector coordinates.
module scc_reduce #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   stall,
    input  logic [LANES-1:0][27:0] sum_x,
    input  logic [LANES-1:0][27:0] sum_y,
    input  logic [LANES-1:0][27:0] sum_z,
    input  logic                   sum_valid,
    input  logic [95:0]            head_data,
    output logic                   pop,
    output logic [23:0]            corrected_x,
    output logic [23:0]            corrected_y,
    output logic [23:0]            corrected_z,
    output logic [19:0]            tag,
    output logic [3:0]             flags,
    output logic                   out_valid,
    output logic                   busy
);

    // CARRY-SAVE ARITHMETIC

    // Wallace reduction of the first `used` rows to a sum and a carry row.
    function automatic logic [1:0][27:0] reduce_rows(
        input logic [7:0][27:0] rows,
        input int               used
    );
        logic [7:0][27:0] level;
        int count;
        int next;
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

    logic total_valid;
    logic clk_valid;
    logic clk_total;
    logic clk_corrected;

    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (~stall | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_valid)
    );

    scc_clock_gate u_cg_total (
        .clk      (clk),
        .enable   (sum_valid & ~stall),
        .scan_en  (scan_en),
        .gated_clk(clk_total)
    );

    scc_clock_gate u_cg_corrected (
        .clk      (clk),
        .enable   (pop),
        .scan_en  (scan_en),
        .gated_clk(clk_corrected)
    );

    // VALID

    always_ff @(posedge clk_valid) begin
        if (!rst_n_q) begin
            total_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            total_valid <= sum_valid;
            out_valid <= total_valid;
        end
    end

    assign pop = total_valid & ~stall;
    assign busy = total_valid | out_valid;

    // EDGE 12+N: LANE SUMS

    // Only the correction, the sum shifted right by 12, is kept.
    logic [27:0]        total_x;
    logic [27:0]        total_y;
    logic [27:0]        total_z;
    logic signed [15:0] correction_x;
    logic signed [15:0] correction_y;
    logic signed [15:0] correction_z;

    always_comb begin
        logic [7:0][27:0] x_rows;
        logic [7:0][27:0] y_rows;
        logic [7:0][27:0] z_rows;
        logic [1:0][27:0] x_pair;
        logic [1:0][27:0] y_pair;
        logic [1:0][27:0] z_pair;
        x_rows = '0;
        y_rows = '0;
        z_rows = '0;
        x_rows[LANES-1:0] = sum_x;
        y_rows[LANES-1:0] = sum_y;
        z_rows[LANES-1:0] = sum_z;
        x_pair = reduce_rows(x_rows, LANES);
        y_pair = reduce_rows(y_rows, LANES);
        z_pair = reduce_rows(z_rows, LANES);
        total_x = x_pair[0] + x_pair[1];
        total_y = y_pair[0] + y_pair[1];
        total_z = z_pair[0] + z_pair[1];
    end

    always_ff @(posedge clk_total) begin
        correction_x <= 16'(total_x >> 12);
        correction_y <= 16'(total_y >> 12);
        correction_z <= 16'(total_z >> 12);
    end

    // EDGE 13+N: CORRECTED COORDINATES

    // The queue holds x zero-extended and y and z sign-extended to 24 bits.
    always_ff @(posedge clk_corrected) begin
        corrected_x <= head_data[23:0] + 24'(correction_x);
        corrected_y <= head_data[47:24] + 24'(correction_y);
        corrected_z <= head_data[71:48] + 24'(correction_z);
        tag <= head_data[91:72];
        flags <= head_data[95:92];
    end

endmodule
