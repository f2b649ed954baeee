diff --git a/rtl/bfwc.sv b/rtl/bfwc.sv
index c80506c..9a4138c 100644
--- a/rtl/bfwc.sv
+++ b/rtl/bfwc.sv
@@ -91,6 +91,7 @@ module bfwc
   logic             floor_write;
   logic [7:0]       floor_data;
   logic [7:0]       floor_value;
+  logic             floor_event;
   logic             event_rejected;
   logic             event_dropped;
   logic             event_discarded;
@@ -117,7 +118,7 @@ module bfwc
     .event_rejected     (event_rejected),
     .event_dropped      (event_dropped),
     .event_discarded    (event_discarded),
-    .event_floor        (1'b0),
+    .event_floor        (floor_event),
     .event_precoder_sent(event_precoder_sent),
     .busy               (csi_busy || seq_busy || out_busy)
   );
@@ -376,7 +377,8 @@ module bfwc
     .discard      (pivot_discard),
     .floor_wr_en  (floor_write),
     .floor_wr_data(floor_data),
-    .floor_value  (floor_value)
+    .floor_value  (floor_value),
+    .floor_event  (floor_event)
   );
 
   // OUTPUT UNIT
diff --git a/rtl/bfwc_pivot.sv b/rtl/bfwc_pivot.sv
index c4e6abb..bd03353 100644
--- a/rtl/bfwc_pivot.sv
+++ b/rtl/bfwc_pivot.sv
@@ -16,7 +16,8 @@ module bfwc_pivot
   output logic        discard,
   input  logic        floor_wr_en,
   input  logic [7:0]  floor_wr_data,
-  output logic [7:0]  floor_value
+  output logic [7:0]  floor_value,
+  output logic        floor_event
 );
 
   // FUNCTIONS
@@ -228,11 +229,13 @@ module bfwc_pivot
   endfunction
 
   // PIVOT FLOOR FIELD
+  // The field resets to -128, below every signed upper byte, so that the floor stays off until
+  // software writes it.
   logic [7:0] floor_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      floor_q <= '0;
+      floor_q <= FLOOR_RESET;
     end else if (floor_wr_en) begin
       floor_q <= floor_wr_data;
     end
@@ -264,14 +267,25 @@ module bfwc_pivot
     end
   end
 
+  // PIVOT FLOOR
+  // Diagonal pivots only, so the output scale is never replaced. A pivot held in forward_d for
+  // several cycles gives one event, in the cycle after its start.
+  logic floor_below;
+  logic floor_replace;
+  logic signed [15:0] floored_d;
+
+  assign floor_below = signed'(forward_d[15:8]) < signed'(floor_q);
+  assign floor_replace = forward_diagonal && floor_below;
+  assign floored_d = floor_replace ? {floor_q, forward_d[7:0]} : forward_d;
+  assign floor_event = floor_replace && valid[0];
+
   // INPUT STAGE
-  // Kept free of logic: the pivot floor of the next stepping is inserted here.
   logic signed [15:0] input_d;
   logic signed [6:0] input_e;
   logic input_diagonal;
 
   always_ff @(posedge clk) begin
-    input_d <= forward_d;
+    input_d <= floored_d;
     input_e <= forward_e;
     input_diagonal <= forward_diagonal;
   end
diff --git a/rtl/bfwc_pkg.sv b/rtl/bfwc_pkg.sv
index 5d624fe..e7f23e7 100644
--- a/rtl/bfwc_pkg.sv
+++ b/rtl/bfwc_pkg.sv
@@ -33,6 +33,7 @@ package bfwc_pkg;
   parameter logic [15:0] ADDR_VARIANCE = 16'h0008;  // 8 entries
   parameter logic [15:0] BLOCK_ID = 16'hBF0C;
   parameter logic [14:0] LOADING_RESET = 15'h0100;
+  parameter logic [7:0] FLOOR_RESET = 8'h80;  // pivot floor off
 
   // BUFFER STATES
   parameter logic [2:0] BUF_FREE = 3'd0;
diff --git a/rtl/bfwc_regs.sv b/rtl/bfwc_regs.sv
index 55e5550..9fb6584 100644
--- a/rtl/bfwc_regs.sv
+++ b/rtl/bfwc_regs.sv
@@ -25,7 +25,7 @@ module bfwc_regs
   input  logic             event_rejected,
   input  logic             event_dropped,
   input  logic             event_discarded,
-  input  logic             event_floor,  // kept for the respin, no status bit in this revision
+  input  logic             event_floor,
   input  logic             event_precoder_sent,
   input  logic             busy
 );
@@ -79,11 +79,12 @@ module bfwc_regs
   // STATUS
   // Reads and clears of STATUS act one cycle after the bus request, in the same cycle, so an
   // event is either seen by a read or kept through a clear. The clear strobe is a flop of its
-  // own, with the write data still held on the bus, so that the respin's sticky bit can reuse it.
+  // own, with the write data still held on the bus.
   logic status_clear;
   logic rejected;
   logic dropped;
   logic discarded;
+  logic floored;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -91,11 +92,13 @@ module bfwc_regs
       rejected <= 1'b0;
       dropped <= 1'b0;
       discarded <= 1'b0;
+      floored <= 1'b0;
     end else begin
       status_clear <= write_status;
       rejected <= event_rejected || (rejected && !(status_clear && bus_wdata[1]));
       dropped <= event_dropped || (dropped && !(status_clear && bus_wdata[2]));
       discarded <= event_discarded || (discarded && !(status_clear && bus_wdata[3]));
+      floored <= event_floor || (floored && !(status_clear && bus_wdata[4]));
     end
   end
 
@@ -118,7 +121,7 @@ module bfwc_regs
     case (bus_addr)
       ADDR_CAPABILITY: read_data = {BLOCK_ID, 8'h0, 8'(LANES)};
       ADDR_CONTROL: read_data = {31'h0, enable};
-      ADDR_STATUS: read_data = {27'h0, 1'b0, discarded, dropped, rejected, busy};
+      ADDR_STATUS: read_data = {27'h0, floored, discarded, dropped, rejected, busy};
       ADDR_LOADING: read_data = {17'h0, delta};
       ADDR_PIVOT_FLOOR: read_data = {24'h0, floor_value};
       ADDR_PRECODER_COUNT: read_data = {16'h0, precoder_count};
