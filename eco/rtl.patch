--- a/rtl/scc.sv
+++ b/rtl/scc.sv
@@ -98,6 +98,8 @@
     logic [7:0][31:0] bank_data;
     logic [7:0][8:0]  pin_addr;
     logic [7:0]       pin_read;
+    logic [7:0][8:0]  replay_addr;
+    logic [7:0]       replay_read;
 
     // CROSSBAR, WEIGHTS AND LANES
     logic [7:0][31:0]       lane_data;
@@ -243,7 +245,9 @@
             .write_mask  (write_mask),
             .read_data   (bank_data[b]),
             .pin_addr    (pin_addr[b]),
-            .pin_read    (pin_read[b])
+            .pin_read    (pin_read[b]),
+            .replay_addr_q(replay_addr[b]),
+            .replay_read_q(replay_read[b])
         );
     end
 
@@ -394,6 +398,10 @@
         .write_addr   (write_addr),
         .pin_addr     (pin_addr),
         .pin_read     (pin_read),
+        .read_addr    (read_addr),
+        .read_enable  (read_enable),
+        .replay_addr  (replay_addr),
+        .replay_read  (replay_read),
         .stall        (stall),
         .stall_next   (stall_next)
     );
--- a/rtl/scc_sram_bank.sv
+++ b/rtl/scc_sram_bank.sv
@@ -12,7 +12,9 @@
     input  logic [3:0]  write_mask,
     output logic [31:0] read_data,
     output logic [8:0]  pin_addr,
-    output logic        pin_read
+    output logic        pin_read,
+    output logic [8:0]  replay_addr_q,
+    output logic        replay_read_q
 );
 
     logic [8:0]  replay_addr;
@@ -41,6 +43,9 @@
     assign pin_addr = stall ? replay_addr : read_addr;
     assign pin_read = stall ? replay_read : read_enable;
 
+    assign replay_addr_q = replay_addr;
+    assign replay_read_q = replay_read;
+
     always_ff @(posedge clk) begin
         replay_addr <= pin_addr;
         if (!rst_n_q) begin
--- a/rtl/scc_stall.sv
+++ b/rtl/scc_stall.sv
@@ -3,19 +3,28 @@
     input  logic            clk,
     input  logic            rst_n,
     input  logic            load,           // CTRL.LOAD, AXI domain
-    input  logic            write_busy,
+    input  logic            write_busy,     // base revision's grid-write term, unread
     input  logic            out_full_next,
     input  logic            write_valid,
     input  logic [2:0]      write_bank,
     input  logic [8:0]      write_addr,
-    input  logic [7:0][8:0] pin_addr,
-    input  logic [7:0]      pin_read,
+    input  logic [7:0][8:0] pin_addr,       // port-1 pins, unread
+    input  logic [7:0]      pin_read,       // port-1 pins, unread
+    input  logic [7:0][8:0] read_addr,
+    input  logic [7:0]      read_enable,
+    input  logic [7:0][8:0] replay_addr,
+    input  logic [7:0]      replay_read,
     output logic            stall,
     output logic            stall_next
 );
 
     logic load_q;   // core copy of CTRL.LOAD
     logic stall_q;
+    logic collision;    // grid write meets a read of its word
+    logic read_hit;     // ... the read of the read sequencer
+    logic replay_hit;   // ... the replayed read
+    logic [8:0] read_word;      // the selected bank's address in the read sequencer
+    logic [8:0] replay_word;    // ... in its replay registers
 
     // CORE COPY OF LOAD
     always_ff @(posedge clk) begin
@@ -23,7 +32,7 @@
     end
 
     // STALL REGISTER
-    assign stall_next = rst_n & (load_q | write_busy | out_full_next);
+    assign stall_next = rst_n & (load_q | collision | out_full_next);
 
     always_ff @(posedge clk) begin
         stall_q <= stall_next;
@@ -33,13 +42,24 @@
 
     // WRITE AND READ COLLISION
     // A bank that latches a grid write and a read of the same word at one edge
-    // returns undefined data, so the edge after it must be stalled for the
-    // replay. The pending write and the pin addresses are routed here for that
-    // compare even though the grid-load term already covers it.
-    always_ff @(posedge clk) begin
-        if (rst_n && write_valid && pin_read[write_bank] && pin_addr[write_bank] == write_addr) begin
-            assert (stall_next);
-        end
-    end
+    // returns undefined data, so the edge after it is stalled and the replay
+    // reads the new word. The read that the macro latches is the one on its
+    // port-1 pins: the replay registers while the stall register is set, else
+    // the read sequencer's registers. The compare is made on both and the
+    // stall register selects the result, so that its fan-out to the pins is
+    // not in front of the compare.
+    //
+    // Every bank reads at the same edges, and bank b's address is made of the
+    // x field of b[0], the y field of b[1] and the z field of b[2] (read
+    // schedule). Each field of the selected bank's address is therefore read
+    // from one of two banks, and its read enable from bank 0, so that four
+    // banks' registers are compared instead of eight.
+    assign read_word   = (read_addr[{write_bank[2], 2'b00}] & 9'h1c0) | (read_addr[{1'b0, write_bank[1], 1'b0}] & 9'h038)
+                       | (read_addr[{2'b00, write_bank[0]}] & 9'h007);
+    assign replay_word = (replay_addr[{write_bank[2], 2'b00}] & 9'h1c0) | (replay_addr[{1'b0, write_bank[1], 1'b0}] & 9'h038)
+                       | (replay_addr[{2'b00, write_bank[0]}] & 9'h007);
+    assign read_hit    = read_enable[0] & (read_word == write_addr);
+    assign replay_hit  = replay_read[0] & (replay_word == write_addr);
+    assign collision   = write_valid & (stall_q ? replay_hit : read_hit);
 
 endmodule
