// Behavioural model of sky130_sram_2kbyte_1rw1r_32x512_8 for Icarus simulation.
`timescale 1ns/1ps

// The kit's model reads its memory array before declaring it, which Icarus
// refuses at elaboration, so this model is written from the macro's port
// list instead. Like the kit model, it registers the inputs at the rising
// edge, writes and reads at the falling edge and drives unknown data on a
// port for the rest of a cycle without a read.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam real HOLD_NS = 1.0;
  localparam real ACCESS_NS = 3.0;

  reg [31:0] memory [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // PORT 0
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #(HOLD_NS) 32'bx;
  end

  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0_q[lane] !== 1'b0)
          memory[addr0_q][8*lane +: 8] <= wmask0_q[lane] === 1'b1 ? din0_q[8*lane +: 8] : 8'bx;
    end
    else if (csb0_q === 1'b0 && web0_q === 1'b1)
      dout0 <= #(ACCESS_NS) memory[addr0_q];
  end

  // SELECTS
  // With +report_selects, each rising clock edge at which a chip select is
  // not high is printed, for benches in which no port may be selected.
  bit report_selects;
  initial report_selects = $test$plusargs("report_selects");
  always @(posedge clk0)
    if (report_selects && csb0 !== 1'b1) $display("SRAM SELECT %m port 0 csb0=%b at %t", csb0, $time);
  always @(posedge clk1)
    if (report_selects && csb1 !== 1'b1) $display("SRAM SELECT %m port 1 csb1=%b at %t", csb1, $time);

  // PORT 1
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= #(HOLD_NS) 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_q === 1'b0)
      dout1 <= #(ACCESS_NS) memory[addr1_q];
  end

endmodule
