diff --git a/rtl/axil_registers.sv b/rtl/axil_registers.sv
index 7d56f92..feecb71 100644
--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -27,6 +27,7 @@ module axil_registers (
   input  logic                 s_axil_rready,
 
   output logic                 enable,
+  output logic                 row_last,
   output logic                 commit_valid,
   input  logic                 adopt,
   input  logic                 busy,
@@ -197,11 +198,14 @@ module axil_registers (
   end
 
   // Control registers
+  // ROW_LAST (CTRL bit 1) reaches each window as the sequencer issues its descriptor.
   always_ff @(posedge axil_clk or negedge axil_rst_n) begin
     if (!axil_rst_n) begin
-      enable <= 1'b0;
+      enable   <= 1'b0;
+      row_last <= 1'b0;
     end else if (write_fire && write_address == ADDR_CTRL && s_axil_wstrb[0]) begin
-      enable <= s_axil_wdata[0];
+      enable   <= s_axil_wdata[0];
+      row_last <= s_axil_wdata[1];
     end
   end
 
@@ -278,7 +282,7 @@ module axil_registers (
   always_comb begin
     read_mapped = 1'b1;
     case (s_axil_araddr)
-      ADDR_CTRL:         read_value = {31'd0, enable};
+      ADDR_CTRL:         read_value = {30'd0, row_last, enable};
       ADDR_COMMIT:       read_value = {31'd0, commit_bit};
       ADDR_STATUS:       read_value = {frame_count, 12'd0, adopted_bit, read_error_bit, commit_bit, busy_sample};
       ADDR_LANES:        read_value = {24'd0, LANES_VALUE};
diff --git a/rtl/window_sequencer.sv b/rtl/window_sequencer.sv
index d5d87c6..33d7fba 100644
--- a/rtl/window_sequencer.sv
+++ b/rtl/window_sequencer.sv
@@ -8,6 +8,7 @@ module window_sequencer (
   input  logic                   scan_en,
 
   input  logic                   enable,
+  input  logic                   row_last,
   input  logic                   commit_valid,
   input  logic                   mbist_active,
   output logic                   frame_start,
@@ -146,7 +147,8 @@ module window_sequencer (
   assign descriptor_push            = issue;
   assign descriptor_column          = column;
   assign descriptor_row             = row;
-  assign descriptor_last            = last_column && last_row;
+  // With ROW_LAST the last window of every row closes a packet, not only the frame's last.
+  assign descriptor_last            = last_column && (last_row || row_last);
   assign descriptor_tag             = frame_tag;
   assign descriptor_vx              = vx;
   assign descriptor_vy              = vy;
diff --git a/rtl/xcorr_top.sv b/rtl/xcorr_top.sv
index 1f062d9..7c4b5f5 100644
--- a/rtl/xcorr_top.sv
+++ b/rtl/xcorr_top.sv
@@ -98,6 +98,7 @@ module xcorr_top
   // ===========================================================================
 
   logic             enable;
+  logic             row_last;
   logic             commit_valid;
   logic             frame_start;
   logic             busy;
@@ -145,6 +146,7 @@ module xcorr_top
     .s_axil_rvalid           (s_axil_rvalid),
     .s_axil_rready           (s_axil_rready),
     .enable                  (enable),
+    .row_last                (row_last),
     .commit_valid            (commit_valid),
     .adopt                   (frame_start),
     .busy                    (busy),
@@ -214,6 +216,7 @@ module xcorr_top
     .rst_n                      (core_rst_n_sync),
     .scan_en                    (scan_en),
     .enable                     (enable),
+    .row_last                   (row_last),
     .commit_valid               (commit_valid),
     .mbist_active               (mbist_active),
     .frame_start                (frame_start),
