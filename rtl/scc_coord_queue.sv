// Queue of sector coordinates, tag and flags between edge 5 and the correction.
module scc_coord_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        push,
    input  logic [95:0] push_data,
    input  logic        pop,
    output logic [95:0] head_data,
    output logic        busy
);

    // A point is pushed at edge 5 and popped at edge 13 + N, and points are
    // at least N unstalled edges apart. With N of 8 or 16 at most two points
    // are held, and at a full queue a pop always meets the push.
    localparam int DEPTH = 2;

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // CLOCK GATES

    logic                       write_index;
    logic                       read_index;
    logic [$clog2(DEPTH+1)-1:0] count;
    logic                       clk_pointer;
    logic [DEPTH-1:0]           clk_entry;

    scc_clock_gate u_cg_pointer (
        .clk      (clk),
        .enable   (push | pop | ~rst_n_q),
        .scan_en  (scan_en),
        .gated_clk(clk_pointer)
    );

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        scc_clock_gate u_cg_entry (
            .clk      (clk),
            .enable   (push & (write_index == 1'(slot))),
            .scan_en  (scan_en),
            .gated_clk(clk_entry[slot])
        );
    end

    // POINTERS

    always_ff @(posedge clk_pointer) begin
        if (!rst_n_q) begin
            write_index <= 1'b0;
            read_index <= 1'b0;
            count <= '0;
        end else begin
            write_index <= write_index ^ push;
            read_index <= read_index ^ pop;
            count <= count + $bits(count)'(push) - $bits(count)'(pop);
        end
    end

    assign busy = count != '0;

    // ENTRIES

    logic [DEPTH-1:0][95:0] entry;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_data
        logic [95:0] value;

        always_ff @(posedge clk_entry[slot]) begin
            value <= push_data;
        end

        assign entry[slot] = value;
    end

    assign head_data = entry[read_index];

    // CHECKS

    always_ff @(posedge clk) begin
        if (rst_n_q) begin
            assert (!(stall && (push || pop)))
                else $error("coordinate queue moved at a stalled edge");
            assert (!(push && !pop && count == $bits(count)'(DEPTH)))
                else $error("coordinate queue overflow");
            assert (!(pop && count == '0))
                else $error("coordinate queue underflow");
        end
    end

endmodule
