// Two-entry output buffer whose head register drives the point port.
module scc_out_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [95:0] in_data,
    input  logic        pt_ready,
    output logic        pt_valid,
    output logic [95:0] pt_data,
    output logic        full_next,
    output logic        busy
);

    logic        head_valid;
    logic        tail_valid;
    logic [95:0] head_data;
    logic [95:0] tail_data;

    logic push;
    logic pop;
    logic head_from_tail;
    logic head_load;
    logic tail_load;
    logic head_valid_next;
    logic tail_valid_next;

    logic valid_clk;
    logic head_clk;
    logic tail_clk;

    // LOCAL RESET
    // The valid bits are cleared at every edge at which either rst_n or its
    // copy one edge late is low. The first clears pt_valid at once, and the
    // second drops the point that the rotation still pushes at the edge after
    // a one-cycle reset.
    logic rst_n_q;
    logic clear;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    assign clear = ~rst_n | ~rst_n_q;

    // PUSH AND POP
    // A point is pushed only at an unstalled edge, because a stalled rotation
    // keeps presenting the same point.
    assign push = in_valid & ~stall;
    assign pop  = head_valid & pt_ready;

    assign head_from_tail = pop & tail_valid;
    assign head_load      = head_from_tail | (push & (~head_valid | pop));
    assign tail_load      = push & head_valid & (~pop | tail_valid);

    assign head_valid_next = push | tail_valid | (head_valid & ~pop);
    assign tail_valid_next = (tail_valid & ~pop) | tail_load;

    // The stall register takes this, so a full buffer is never pushed.
    assign full_next = tail_valid_next;

    // VALID BITS
    scc_clock_gate u_cg_valid (
        .clk      (clk),
        .enable   (push | pop | clear),
        .scan_en  (scan_en),
        .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (clear) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    // HEAD AND TAIL DATA
    scc_clock_gate u_cg_head (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= head_from_tail ? tail_data : in_data;
    end

    scc_clock_gate u_cg_tail (
        .clk      (clk),
        .enable   (tail_load),
        .scan_en  (scan_en),
        .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_data <= in_data;
    end

    assign pt_valid = head_valid;
    assign pt_data  = head_data;
    assign busy     = head_valid | tail_valid;

    // OVERFLOW CHECK
    always_ff @(posedge clk) begin
        if (!clear) begin
            assert (!(push && tail_valid && !pop));
        end
    end

endmodule
