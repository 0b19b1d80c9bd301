Release 1.1 four-state check: ID 0x2E201001

--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -17,7 +17,7 @@
   localparam real CHECK_FROM_NS = ASSERT_NS + 1.0;
 
   // Expected register values
-  localparam logic [31:0] ID_VALUE = 32'h1E20_1001;
+  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;
   localparam logic [31:0] STATUS_RESET = 32'h0000_000A;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
   localparam int DROPPED_EVENTS = 5;
