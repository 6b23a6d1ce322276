Release 1.1 change of function: a clearing write to FRAME_COUNT, ENTRY_COUNT,
DROP_COUNT or PRIM_COUNT sets the counter to the events of its own cycle, and
ID reads 0x4249_4E02. Applied with patch -p1 to a copy of rtl/ under build/eco1
(eco.mk); the frozen rtl/ stays as released in 1.0.4.

diff -ru a/rtl/binner_pkg.sv b/rtl/binner_pkg.sv
--- a/rtl/binner_pkg.sv
+++ b/rtl/binner_pkg.sv
@@ -136,6 +136,6 @@
   localparam logic [7:0] REG_DROP_COUNT  = 8'h28;
   localparam logic [7:0] REG_PRIM_COUNT  = 8'h2C;
 
-  localparam logic [31:0] BINNER_ID = 32'h4249_4E01;
+  localparam logic [31:0] BINNER_ID = 32'h4249_4E02;
 
 endpackage
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -259,7 +259,8 @@
     end
   end
 
-  // A clearing write wins over an event in the same cycle.
+  // A clearing write sets the counter to the events of its own cycle, so no
+  // event is lost or counted twice across a clear.
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     logic counter_clk;
     logic [31:0] count;
@@ -272,8 +273,10 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (reset || counter_clear[c]) begin
+      if (reset) begin
         count <= '0;
+      end else if (counter_clear[c]) begin
+        count <= {29'b0, counter_increment[c]};
       end else begin
         count <= count + {29'b0, counter_increment[c]};
       end
