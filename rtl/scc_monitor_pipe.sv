// Two-stage pass-through of the readout monitor bus.
module scc_monitor_pipe (
    input  logic        clk,
    input  logic [96:0] mon_in,
    output logic [96:0] mon_out
);

    logic [96:0] stage1_q;
    logic [96:0] stage2_q;

    // The stages have no reset and no gate, so the delay is two cycles in every state.
    always_ff @(posedge clk) begin
        stage1_q <= mon_in;
        stage2_q <= stage1_q;
    end

    assign mon_out = stage2_q;

endmodule
