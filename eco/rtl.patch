Release 1.1: sticky STATUS.SATURATED (bit 11) and ID 0x2E201001

--- a/rtl/bank.sv
+++ b/rtl/bank.sv
@@ -24,7 +24,9 @@
   input  logic [WORD_WIDTH-1:0] bist_addr,
   input  logic                  bist_pattern,
   input  logic                  bist_clear,
-  output logic                  bist_fail
+  output logic                  bist_fail,
+  // saturation flag to the register block
+  output logic                  saturate_flag
 );
 
   // Hop input registers
@@ -72,6 +74,7 @@
   logic [DATA_WIDTH-1:0]    source;
   logic [COUNTER_WIDTH-1:0] counter;
   logic [COUNTER_WIDTH-1:0] bumped;
+  logic                     clamp;
   logic [DATA_WIDTH-1:0]    result;
 
   // SRAM functional port
@@ -270,6 +273,7 @@
   // Add one or subtract one with saturation
   assign source = forward ? write_data : capture;
   assign counter = source[op_data.lane * COUNTER_WIDTH +: COUNTER_WIDTH];
+  assign clamp = op_data.prompt ? (counter == 16'h7fff) : (counter == 16'h8000);
 
   always_comb begin
     if (op_data.prompt) begin
@@ -315,6 +319,16 @@
     write_data <= result;
   end
 
+  // Flag an update that clamps, in the cycle its result loads the write stage
+  // A sweep's zero write passes the add stage with a stale lane, so it never sets the flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturate_flag <= 1'b0;
+    end else begin
+      saturate_flag <= read_slot && op_valid && !op_zero && clamp;
+    end
+  end
+
   // Delay the BIST read and its pattern to the capture
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ezhou_hist.sv
+++ b/rtl/ezhou_hist.sv
@@ -111,6 +111,7 @@
   wire                 cnt_event;
   wire                 cnt_drop;
   wire                 cnt_update;
+  wire                 saturated;
   wire [15:0]          core_ro_data;
 
   // JTAG MBIST handshake
@@ -335,6 +336,7 @@
     .flush_done      (flush_done),
     .refused         (refused),
     .overflow        (overflow),
+    .saturated       (saturated),
     .cnt_event       (cnt_event),
     .cnt_drop        (cnt_drop),
     .cnt_update      (cnt_update),
@@ -404,6 +406,7 @@
     .cnt_event     (cnt_event),
     .cnt_drop      (cnt_drop),
     .cnt_update    (cnt_update),
+    .saturated     (saturated),
     .ro_div_clk    (ro_div_clk),
     .ro_rst_n      (ro_rst_n),
     .ro_data       (core_ro_data),
--- a/rtl/hist_core.sv
+++ b/rtl/hist_core.sv
@@ -41,6 +41,7 @@
   output logic                 cnt_event,
   output logic                 cnt_drop,
   output logic                 cnt_update,
+  output logic                 saturated,
   // readout port
   input  logic                 ro_div_clk,
   input  logic                 ro_rst_n,
@@ -81,6 +82,9 @@
   logic                  bist_finish;
   logic [NUM_BANKS-1:0]  bank_fail;
 
+  // Saturation flags from the banks
+  logic [NUM_BANKS-1:0]  bank_saturated;
+
   // Owner
   logic                  owner_idle;
 
@@ -148,10 +152,16 @@
       .bist_addr     (bist_addr),
       .bist_pattern  (bist_pattern),
       .bist_clear    (bist_clear),
-      .bist_fail     (bank_fail[b])
+      .bist_fail     (bank_fail[b]),
+      .saturate_flag (bank_saturated[b])
     );
   end
 
+  // Merge the flags for the register block
+  // The merge is not registered. Each flag leaves its own bank's register, and STATUS takes the
+  // merge in the next cycle, one hop across the channel like the dispatcher's.
+  assign saturated = |bank_saturated;
+
   // Sweep, clear and send the banks
   readout u_readout (
     .clk         (clk),
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -19,7 +19,7 @@
   input  logic [NUM_BANKS-1:0] bist_fail
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h1E20_1001;
+  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;
 
   localparam logic [3:0] IR_IDCODE  = 4'b0001;
   localparam logic [3:0] IR_MBIST   = 4'b1000;
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -42,13 +42,14 @@
   input  logic                 flush_done,
   input  logic                 refused,
   input  logic                 overflow,
+  input  logic                 saturated,
   input  logic                 cnt_event,
   input  logic                 cnt_drop,
   input  logic                 cnt_update,
   input  logic [15:0]          port_drop_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h1E20_1001;
+  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;
 
   localparam logic [6:0] ADDR_ID            = 7'h00;
   localparam logic [6:0] ADDR_CTRL          = 7'h01;
@@ -73,6 +74,7 @@
 
   logic        refused_sticky;
   logic        overflow_sticky;
+  logic        saturated_sticky;
   logic [31:0] status_value;
   logic [31:0] bist_result_value;
 
@@ -149,6 +151,7 @@
     if (!rst_n) begin
       refused_sticky  <= 1'b0;
       overflow_sticky <= 1'b0;
+      saturated_sticky <= 1'b0;
     end else begin
       if (refused | (config_write & config_locked)) begin
         refused_sticky <= 1'b1;
@@ -160,6 +163,11 @@
       end else if (status_write & write_data[9]) begin
         overflow_sticky <= 1'b0;
       end
+      if (saturated) begin
+        saturated_sticky <= 1'b1;
+      end else if (run_rise | (status_write & write_data[11])) begin
+        saturated_sticky <= 1'b0;
+      end
     end
   end
 
@@ -188,7 +196,8 @@
 
   // Assemble the status words
   assign status_value = {
-    21'd0,
+    20'd0,
+    saturated_sticky,
     pending,
     overflow_sticky,
     refused_sticky,
