Release 1.1: the four-state simulation expects the new ID, 0x4249_4E02.
Applied with patch -p1 to a copy of checks/ under build/eco1 (eco/bench.mk).

diff -ru a/checks/four_state_tb.sv b/checks/four_state_tb.sv
--- a/checks/four_state_tb.sv
+++ b/checks/four_state_tb.sv
@@ -196,7 +196,7 @@
 
     // registers and START
     register_read(8'h00, value);
-    expect_value("ID", value, 32'h4249_4E01);
+    expect_value("ID", value, 32'h4249_4E02);
     register_write(8'h0C, LIST_BASE);
     register_write(8'h10, HEADER_BASE);
     register_write(8'h04, 32'h1);
