--- a/rtl/fab_config.sv
+++ b/rtl/fab_config.sv
@@ -24,7 +24,7 @@
   input  logic [MACROS-1:0]      mbist_result
 );
 
-  localparam logic [DATA_W-1:0] ID_VALUE = 64'h0000_0000_5249_5501;
+  localparam logic [DATA_W-1:0] ID_VALUE = 64'h0000_0000_5249_5502;
   localparam int COUNTERS = 2 + BANKS;
   localparam int COUNTER_W = 32;
 
@@ -51,6 +51,7 @@
   logic                               opcode_error;
   logic [COUNTERS-1:0]                event_pulse;
   logic [COUNTERS-1:0][COUNTER_W-1:0] count;
+  logic                               cache_error;
 
   // PIN REGISTERS
   always_ff @(posedge clk) begin
@@ -142,7 +143,7 @@
     case (current_number)
       8'h00: read_value = ID_VALUE;
       8'h01: read_value = '0;
-      8'h02: read_value = {61'd0, |result_in, done_in, link_up};
+      8'h02: read_value = {60'd0, cache_error, |result_in, done_in, link_up};
       8'h03: read_value = {{(DATA_W - MACROS){1'b0}}, result_in};
       8'h04: read_value = {32'd0, count[0]};
       8'h05: read_value = {32'd0, count[1]};
@@ -201,4 +202,16 @@
     end
   end
 
+  // CACHE ERROR
+  // STATUS bit 3 reads 1 while any cache error counter is non-zero: it is set by the events that
+  // those counters count, whether or not a counter has saturated, and cleared with them. A clear in
+  // the same cycle as an event wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      cache_error <= 1'b0;
+    end else if (bank_error_in != '0) begin
+      cache_error <= 1'b1;
+    end
+  end
+
 endmodule
