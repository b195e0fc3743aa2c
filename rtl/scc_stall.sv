// Stall register that enables every stage of the corrector pipeline.
module scc_stall (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            load,           // CTRL.LOAD, AXI domain
    input  logic            write_busy,
    input  logic            out_full_next,
    input  logic            write_valid,
    input  logic [2:0]      write_bank,
    input  logic [8:0]      write_addr,
    input  logic [7:0][8:0] pin_addr,
    input  logic [7:0]      pin_read,
    output logic            stall,
    output logic            stall_next
);

    logic load_q;   // core copy of CTRL.LOAD
    logic stall_q;

    // CORE COPY OF LOAD
    always_ff @(posedge clk) begin
        load_q <= load;
    end

    // STALL REGISTER
    assign stall_next = rst_n & (load_q | write_busy | out_full_next);

    always_ff @(posedge clk) begin
        stall_q <= stall_next;
    end

    assign stall = stall_q;

    // WRITE AND READ COLLISION
    // A bank that latches a grid write and a read of the same word at one edge
    // returns undefined data, so the edge after it must be stalled for the
    // replay. The pending write and the pin addresses are routed here for that
    // compare even though the grid-load term already covers it.
    always_ff @(posedge clk) begin
        if (rst_n && write_valid && pin_read[write_bank] && pin_addr[write_bank] == write_addr) begin
            assert (stall_next);
        end
    end

endmodule
