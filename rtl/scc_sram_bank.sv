// One grid bank: macro, read data register, port-1 replay and pin drivers.
module scc_sram_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    output logic [31:0] read_data,
    output logic [8:0]  pin_addr,
    output logic        pin_read
);

    logic [8:0]  replay_addr;
    logic        replay_read;
    logic [31:0] macro_data;
    logic        read_clk;

    logic [8:0] addr1_drive_n;
    logic [8:0] addr0_drive_n;
    logic [3:0] mask_drive_n;
    logic [8:0] addr1_pin;
    logic [8:0] addr0_pin;
    logic [3:0] mask_pin;

    // LOCAL RESET
    logic rst_n_q;      // rst_n one edge late, for this unit only

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // REPLAY OF PORT 1
    // The macro latches its inputs at every edge, stalled or not. While the
    // stall register is set the pins repeat the read latched at the last edge,
    // so its data are still there at the first free edge.
    assign pin_addr = stall ? replay_addr : read_addr;
    assign pin_read = stall ? replay_read : read_enable;

    always_ff @(posedge clk) begin
        replay_addr <= pin_addr;
        if (!rst_n_q) begin
            replay_read <= 1'b0;
        end else begin
            replay_read <= pin_read;
        end
    end

    // READ DATA REGISTER
    scc_clock_gate u_cg_read (
        .clk      (clk),
        .enable   (~stall & replay_read),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

    // PIN DRIVERS
    // Each address and mask pin is driven by an inv_16 placed at the pin to
    // meet the macro's 0.04 ns transition limit, so the logic behind it
    // produces the inverted value.
    assign addr1_drive_n = ~pin_addr;
    assign addr0_drive_n = ~write_addr;
    assign mask_drive_n  = ~write_mask;

    for (genvar i = 0; i < 9; i++) begin : g_addr1_drv
        sky130_fd_sc_hd__inv_16 u_drv (
            .A(addr1_drive_n[i]),
            .Y(addr1_pin[i])
        );
    end

    for (genvar i = 0; i < 9; i++) begin : g_addr0_drv
        sky130_fd_sc_hd__inv_16 u_drv (
            .A(addr0_drive_n[i]),
            .Y(addr0_pin[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : g_mask_drv
        sky130_fd_sc_hd__inv_16 u_drv (
            .A(mask_drive_n[i]),
            .Y(mask_pin[i])
        );
    end

    // MACRO
    // Both chip selects are held high during scan shift so that shifting
    // never writes or reads the grid. Port 0 only writes.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0  (clk),
        .csb0  (~write_enable | scan_en),
        .web0  (1'b0),
        .wmask0(mask_pin),
        .addr0 (addr0_pin),
        .din0  (write_data),
        .dout0 (),
        .clk1  (clk),
        .csb1  (~pin_read | scan_en),
        .addr1 (addr1_pin),
        .dout1 (macro_data)
    );

endmodule
