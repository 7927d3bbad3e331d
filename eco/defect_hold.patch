diff --git a/rtl/rdc.sv b/rtl/rdc.sv
index 7301ecb..13b01b4 100644
--- a/rtl/rdc.sv
+++ b/rtl/rdc.sv
@@ -48,6 +48,7 @@ module rdc
   logic [1:0]              cfg_enable;
   logic [1:0]              cfg_adapt;
   logic [7:0]              cfg_kmax;
+  logic [3:0]              cfg_hold;
   logic [1:0]              sts_running;
   logic [1:0]              sts_fill_done;
   logic [2*INDEX_BITS-1:0] sts_set;
@@ -118,6 +119,7 @@ module rdc
     .cfg_enable        (cfg_enable),
     .cfg_adapt         (cfg_adapt),
     .cfg_kmax          (cfg_kmax),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running),
     .sts_fill_done     (sts_fill_done),
     .sts_set           (sts_set),
@@ -148,6 +150,7 @@ module rdc
     .cfg_enable        (cfg_enable[0]),
     .cfg_adapt         (cfg_adapt[0]),
     .cfg_kmax          (cfg_kmax[3:0]),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running[0]),
     .sts_fill_done     (sts_fill_done[0]),
     .sts_set           (sts_set[0 +: INDEX_BITS]),
@@ -178,6 +181,7 @@ module rdc
     .cfg_enable        (cfg_enable[1]),
     .cfg_adapt         (cfg_adapt[1]),
     .cfg_kmax          (cfg_kmax[7:4]),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running[1]),
     .sts_fill_done     (sts_fill_done[1]),
     .sts_set           (sts_set[INDEX_BITS +: INDEX_BITS]),
diff --git a/rtl/rdc_channel.sv b/rtl/rdc_channel.sv
index ed3a1af..0f2ffab 100644
--- a/rtl/rdc_channel.sv
+++ b/rtl/rdc_channel.sv
@@ -15,6 +15,7 @@ module rdc_channel
   input  logic                   cfg_enable,
   input  logic                   cfg_adapt,
   input  logic [3:0]             cfg_kmax,
+  input  logic [3:0]             cfg_hold,
   output logic                   sts_running,
   output logic                   sts_fill_done,
   output logic [INDEX_BITS-1:0]  sts_set,
@@ -169,6 +170,7 @@ module rdc_channel
     .in_sample  (in_sample),
     .in_defect  (in_defect),
     .in_index   (in_index),
+    .cfg_hold   (cfg_hold),
     .s1_valid   (s1_valid),
     .s1_sample  (s1_sample),
     .s1_defect  (s1_defect),
@@ -285,7 +287,6 @@ module rdc_channel
     .clear             (clear[TABLE_UNIT]),
     .s1_valid          (s1_valid),
     .s1_index          (s1_index),
-    .s1_defect         (s1_defect),
     .s1_inhibit        (s1_inhibit),
     .cfg_adapt         (cfg_adapt),
     .hold_swaps        (hold_swaps),
diff --git a/rtl/rdc_input_stage.sv b/rtl/rdc_input_stage.sv
index c2a8d8b..78ae581 100644
--- a/rtl/rdc_input_stage.sv
+++ b/rtl/rdc_input_stage.sv
@@ -11,6 +11,7 @@ module rdc_input_stage
   input  logic [SAMPLE_BITS-1:0] in_sample,
   input  logic                   in_defect,
   input  logic [INDEX_BITS-1:0]  in_index,
+  input  logic [3:0]             cfg_hold,
   output logic                   s1_valid,
   output logic [SAMPLE_BITS-1:0] s1_sample,
   output logic                   s1_defect,
@@ -35,7 +36,25 @@ module rdc_input_stage
     end
   end
 
+  logic [3:0] hold_count;
+
+  // Defect hold
+  // Every valid defective sample reloads the count, so the hold starts when
+  // the last one leaves the input stage. A field written during a hold takes
+  // effect at the next defect.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_count <= '0;
+    end else if (clear) begin
+      hold_count <= '0;
+    end else if (s1_valid && s1_defect) begin
+      hold_count <= cfg_hold;
+    end else if (hold_count != '0) begin
+      hold_count <= hold_count - 1'b1;
+    end
+  end
+
   // Adapt inhibit
-  assign s1_inhibit = s1_defect;
+  assign s1_inhibit = s1_defect || (hold_count != '0);
 
 endmodule
diff --git a/rtl/rdc_regs.sv b/rtl/rdc_regs.sv
index 4c60999..9b6fc22 100644
--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -18,6 +18,7 @@ module rdc_regs
   output logic [1:0]             cfg_enable,
   output logic [1:0]             cfg_adapt,
   output logic [7:0]             cfg_kmax,
+  output logic [3:0]             cfg_hold,
   input  logic [1:0]             sts_running,
   input  logic [1:0]             sts_fill_done,
   input  logic [2*INDEX_BITS-1:0] sts_set,
@@ -67,6 +68,7 @@ module rdc_regs
   logic [DATA_BITS-1:0] read_data;
   logic [1:0]           ctrl_enable;
   logic [1:0]           ctrl_adapt;
+  logic [3:0]           ctrl_hold;
   logic [3:0]           step_a;
   logic [3:0]           step_b;
   logic [2:0]           events_a;
@@ -156,7 +158,7 @@ module rdc_regs
     read_data = '0;
     case (req_addr)
       ADDR_ID: read_data = BLOCK_ID;
-      ADDR_CTRL: read_data[5:0] = {ctrl_adapt, 2'b00, ctrl_enable};
+      ADDR_CTRL: read_data[11:0] = {ctrl_hold, 2'b00, ctrl_adapt, 2'b00, ctrl_enable};
       ADDR_STATUS: read_data[5:0] = {sts_fill_done, 2'b00, sts_running};
       ADDR_STEP_A: read_data[3:0] = step_a;
       ADDR_EVENTS_A: read_data[2:0] = events_a;
@@ -190,12 +192,14 @@ module rdc_regs
     if (!rst_n) begin
       ctrl_enable <= 2'b11;
       ctrl_adapt <= 2'b11;
+      ctrl_hold <= 4'd0;
       step_a <= 4'd7;
       step_b <= 4'd7;
     end else if (register_access && is_write) begin
       if (req_addr == ADDR_CTRL) begin
         ctrl_enable <= req_data[1:0];
         ctrl_adapt <= req_data[5:4];
+        ctrl_hold <= req_data[11:8];
       end
       if (req_addr == ADDR_STEP_A) begin
         step_a <= req_data[3:0];
@@ -209,6 +213,7 @@ module rdc_regs
   assign cfg_enable = ctrl_enable;
   assign cfg_adapt = ctrl_adapt;
   assign cfg_kmax = {step_b, step_a};
+  assign cfg_hold = ctrl_hold;
 
   // EVENTS, sticky and write 1 to clear
   // A new event wins over a clear in the same cycle.
diff --git a/rtl/rdc_table_mgr.sv b/rtl/rdc_table_mgr.sv
index 565d40d..44e00f7 100644
--- a/rtl/rdc_table_mgr.sv
+++ b/rtl/rdc_table_mgr.sv
@@ -9,7 +9,6 @@ module rdc_table_mgr
   input  logic                           clear,
   input  logic                           s1_valid,
   input  logic [INDEX_BITS-1:0]          s1_index,
-  input  logic                           s1_defect,
   input  logic                           s1_inhibit,
   input  logic                           cfg_adapt,
   input  logic                           hold_swaps,
@@ -114,7 +113,7 @@ module rdc_table_mgr
   logic                              access_start;
 
   // Paces the save and gates its table writes
-  assign writeback_allowed = !(s1_valid && s1_defect);
+  assign writeback_allowed = !(s1_valid && s1_inhibit);
 
   // Swap condition
   assign pending = zone_req_valid && (!set_valid || zone_req != cur_set);
