# ----------------------------------------------------------------------------
# 10-rtl.patch  TRIGGER_COUNT register and its event flops
# ----------------------------------------------------------------------------

diff -ru a/rtl/top/clct_top.sv b/rtl/top/clct_top.sv
--- a/rtl/top/clct_top.sv
+++ b/rtl/top/clct_top.sv
@@ -152,6 +152,7 @@
   logic [15:0] bist_fail;
   logic [15:0] bist_fail_map;
   logic        prim_hold_off;
+  logic        trigger_event;
 
   clct_top_regfile u_regfile (
     .clk               (clk),
@@ -168,6 +169,7 @@
     .core_alive        (core_alive),
     .cancel            (cancel),
     .slip_event        (slip_event),
+    .trigger_event     (trigger_event),
     .stat_parity       (stat_parity),
     .bist_running      (bist_running),
     .bist_done         (mbist_done),
@@ -377,4 +379,13 @@
     .prim_valid  (prim_valid)
   );
 
+  // Valid best primitive, taken beside the output registers for TRIGGER_COUNT
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      trigger_event <= 1'b0;
+    end else begin
+      trigger_event <= prim_valid && prim_data[15];
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/clct_top_regfile.sv b/rtl/top/clct_top_regfile.sv
--- a/rtl/top/clct_top_regfile.sv
+++ b/rtl/top/clct_top_regfile.sv
@@ -21,6 +21,7 @@
   // Events
   input  logic         cancel,
   input  logic         slip_event,
+  input  logic         trigger_event,
   input  logic [15:0]  stat_parity,
 
   // BIST status
@@ -55,6 +56,7 @@
   localparam logic [9:0]  ADDRESS_EMPTY     = 10'h00C;
   localparam logic [9:0]  ADDRESS_SLIP      = 10'h00D;
   localparam logic [9:0]  ADDRESS_PARITY    = 10'h00E;
+  localparam logic [9:0]  ADDRESS_TRIGGER   = 10'h00F;
 
   localparam logic [31:0] ID_VALUE          = 32'h434C_4354;
 
@@ -265,6 +267,7 @@
   logic [15:0] empty_count;
   logic [15:0] slip_count;
   logic [15:0] parity_count;
+  logic [15:0] trigger_count;
   logic [15:0] parity_events;
   logic [4:0]  parity_total;
   logic [4:0]  parity_sum;
@@ -289,6 +292,28 @@
     .count (slip_count)
   );
 
+  // The event is taken at the east end of the band, beside the primitive
+  // output registers, and crosses the band in a cycle of its own.
+  logic trigger_step;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trigger_step <= 1'b0;
+    end else begin
+      trigger_step <= trigger_event;
+    end
+  end
+
+  clct_top_counter #(
+    .STEP_WIDTH (1)
+  ) u_trigger_counter (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (write_strobe && access_address == ADDRESS_TRIGGER),
+    .step  (trigger_step),
+    .count (trigger_count)
+  );
+
   // Parity events of 16 banks, registered and summed ahead of the counter
   always_comb begin
     parity_sum = 5'd0;
@@ -339,6 +364,7 @@
       ADDRESS_EMPTY:     read_value = {16'd0, empty_count};
       ADDRESS_SLIP:      read_value = {16'd0, slip_count};
       ADDRESS_PARITY:    read_value = {16'd0, parity_count};
+      ADDRESS_TRIGGER:   read_value = {16'd0, trigger_count};
       default: begin
         if (mask_select) begin
           read_value = mask[32 * mask_index +: 32];
