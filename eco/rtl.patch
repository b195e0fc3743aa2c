--- a/rtl/scc_stall.sv
+++ b/rtl/scc_stall.sv
@@ -3,7 +3,7 @@
     input  logic            clk,
     input  logic            rst_n,
     input  logic            load,           // CTRL.LOAD, AXI domain
-    input  logic            write_busy,
+    input  logic            write_busy,     // base revision's grid-write term, unread
     input  logic            out_full_next,
     input  logic            write_valid,
     input  logic [2:0]      write_bank,
@@ -16,6 +16,7 @@
 
     logic load_q;   // core copy of CTRL.LOAD
     logic stall_q;
+    logic collision;    // grid write meets a read of its word
 
     // CORE COPY OF LOAD
     always_ff @(posedge clk) begin
@@ -23,7 +24,7 @@
     end
 
     // STALL REGISTER
-    assign stall_next = rst_n & (load_q | write_busy | out_full_next);
+    assign stall_next = rst_n & (load_q | collision | out_full_next);
 
     always_ff @(posedge clk) begin
         stall_q <= stall_next;
@@ -33,13 +34,9 @@
 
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
+    // reads the new word. The port-1 address is taken after the replay
+    // multiplexer, because that is what the macro latches.
+    assign collision = write_valid & pin_read[write_bank] & (pin_addr[write_bank] == write_addr);
 
 endmodule
