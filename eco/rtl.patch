diff -ruN a/rtl/top/llc_error_counters.v b/rtl/top/llc_error_counters.v
--- a/rtl/top/llc_error_counters.v
+++ b/rtl/top/llc_error_counters.v
@@ -7,9 +7,12 @@
     input  [7:0]  err_kind,
     input  [35:0] err_line,
     input         badop,
+    input         clear_request,
+    input  [15:0] clear_value,
+    output        clear_acknowledge,
     output        snapshot_request,
     input         snapshot_acknowledge,
-    output [93:0] snapshot,
+    output [94:0] snapshot,
     output        busy
 );
 
@@ -20,12 +23,15 @@
     reg  [63:0] error_count;
     reg  [15:0] badop_count;
     reg  [13:0] log;
+    reg         overflow;
+    reg         clear_done;
     reg         request;
-    reg  [93:0] snapshot_data;
+    reg  [94:0] snapshot_data;
     reg         busy_flag;
 
     wire [1:0] enable;
     wire       acknowledge_seen;
+    wire       clear_seen;
 
     // crossings from ring_clk
     llc_sync #(.WIDTH(2)) u_control_sync (
@@ -40,6 +46,12 @@
         .q   (acknowledge_seen)
     );
 
+    llc_sync u_clear_sync (
+        .clk (clk),
+        .d   (clear_request),
+        .q   (clear_seen)
+    );
+
     wire count_enable = enable[0];
     wire log_enable = enable[1];
 
@@ -92,16 +104,62 @@
         end
     end
 
-    // log, lowest bank wins
-    wire [1:0] log_bank = event_valid[0] ? 2'd0 : event_valid[1] ? 2'd1 : event_valid[2] ? 2'd2 : 2'd3;
+    // log, most severe event first: the key is valid above kind, and a
+    // higher bank is taken only when its key is strictly higher
+    wire [2:0] key0 = {event_valid[0], event_kind[1:0]};
+    wire [2:0] key1 = {event_valid[1], event_kind[3:2]};
+    wire [2:0] key2 = {event_valid[2], event_kind[5:4]};
+    wire [2:0] key3 = {event_valid[3], event_kind[7:6]};
+    wire       pick1 = key1 > key0;
+    wire       pick3 = key3 > key2;
+    wire [2:0] key01 = pick1 ? key1 : key0;
+    wire [2:0] key23 = pick3 ? key3 : key2;
+    wire       pick23 = key23 > key01;
+    wire [1:0] log_bank = pick23 ? {1'b1, pick3} : {1'b0, pick1};
     wire [1:0] log_kind = event_kind[2*log_bank +: 2];
     wire [8:0] log_line = event_line[9*log_bank +: 9];
 
+    wire any_event = event_valid != 4'd0;
+    wire several = (event_valid[0] & event_valid[1]) | (event_valid[0] & event_valid[2]) | (event_valid[0] & event_valid[3]) | (event_valid[1] & event_valid[2]) | (event_valid[1] & event_valid[3]) | (event_valid[2] & event_valid[3]);
+
+    // clear from the ring: the written value is held beside the request, and
+    // the log is cleared only while it still reads as that value
+    wire [15:0] log_value = {log[13:9], 1'b0, overflow, log[8:0]};
+    wire clear_take = clear_seen & ~clear_done;
+    wire clear_match = clear_take & (clear_value == log_value);
+    wire held_valid = log[13] & ~clear_match;
+    wire replace = log_enable & any_event & (~held_valid | (log_kind > log[12:11]));
+    wire overflow_set = log_enable & any_event & (held_valid | several);
+
     always @(posedge clk) begin
         if (core_rst) begin
             log <= 14'd0;
-        end else if (log_enable & (event_valid != 4'd0)) begin
+        end else if (replace) begin
             log <= {1'b1, log_kind, log_bank, log_line};
+        end else if (clear_match) begin
+            log <= 14'd0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (core_rst) begin
+            overflow <= 1'b0;
+        end else if (overflow_set) begin
+            overflow <= 1'b1;
+        end else if (clear_match) begin
+            overflow <= 1'b0;
+        end
+    end
+
+    // clear acknowledge, raised when the request is taken and dropped when
+    // the request falls
+    always @(posedge clk) begin
+        if (core_rst) begin
+            clear_done <= 1'b0;
+        end else if (clear_take) begin
+            clear_done <= 1'b1;
+        end else if (~clear_seen) begin
+            clear_done <= 1'b0;
         end
     end
 
@@ -120,7 +178,7 @@
     // can still see it high through its synchronizer and capture this copy
     always @(posedge clk) begin
         if (~core_rst & ~request & ~acknowledge_seen) begin
-            snapshot_data <= {log, badop_count, error_count};
+            snapshot_data <= {overflow, log, badop_count, error_count};
         end
     end
 
@@ -129,6 +187,7 @@
         busy_flag <= core_rst | core_busy;
     end
 
+    assign clear_acknowledge = clear_done;
     assign snapshot_request = request;
     assign snapshot = snapshot_data;
     assign busy = busy_flag;
diff -ruN a/rtl/top/llc_regs.v b/rtl/top/llc_regs.v
--- a/rtl/top/llc_regs.v
+++ b/rtl/top/llc_regs.v
@@ -29,9 +29,12 @@
     wire [11:0] inject_fields;
     wire        inject_acknowledge;
     wire        inject_armed;
+    wire        clear_request;
+    wire [15:0] clear_value;
+    wire        clear_acknowledge;
     wire        snapshot_request;
     wire        snapshot_acknowledge;
-    wire [93:0] snapshot;
+    wire [94:0] snapshot;
     wire        busy;
 
     // ring_clk side
@@ -61,6 +64,9 @@
         .inject_request       (inject_request),
         .inject_fields        (inject_fields),
         .inject_acknowledge   (inject_acknowledge),
+        .clear_request        (clear_request),
+        .clear_value          (clear_value),
+        .clear_acknowledge    (clear_acknowledge),
         .snapshot_request     (snapshot_request),
         .snapshot_acknowledge (snapshot_acknowledge),
         .snapshot             (snapshot),
@@ -78,6 +84,9 @@
         .err_kind             (err_kind),
         .err_line             (err_line),
         .badop                (badop),
+        .clear_request        (clear_request),
+        .clear_value          (clear_value),
+        .clear_acknowledge    (clear_acknowledge),
         .snapshot_request     (snapshot_request),
         .snapshot_acknowledge (snapshot_acknowledge),
         .snapshot             (snapshot),
diff -ruN a/rtl/top/llc_ring_registers.v b/rtl/top/llc_ring_registers.v
--- a/rtl/top/llc_ring_registers.v
+++ b/rtl/top/llc_ring_registers.v
@@ -3,18 +3,18 @@
     input         ring_rst,
     input         access_write,
     input  [7:0]  access_address,
-    // bits 11:9 of a write have no register behind them
-    /* verilator lint_off UNUSEDSIGNAL */
     input  [15:0] write_data,
-    /* verilator lint_on UNUSEDSIGNAL */
     output [15:0] read_data,
     output [1:0]  control,
     output        inject_request,
     output [11:0] inject_fields,
     input         inject_acknowledge,
+    output        clear_request,
+    output [15:0] clear_value,
+    input         clear_acknowledge,
     input         snapshot_request,
     output        snapshot_acknowledge,
-    input  [93:0] snapshot,
+    input  [94:0] snapshot,
     input         core_busy,
     input         inject_armed
 );
@@ -37,13 +37,16 @@
     reg         request;
     reg  [11:0] request_fields;
     reg         acknowledge;
-    reg  [93:0] shadow;
+    reg         clear_pending;
+    reg  [15:0] clear_held;
+    reg  [94:0] shadow;
     reg  [15:0] read_value;
 
     wire acknowledge_seen;
     wire request_seen;
     wire busy_seen;
     wire armed_seen;
+    wire clear_seen;
 
     // crossings from clk
     llc_sync u_acknowledge_sync (
@@ -70,6 +73,12 @@
         .q   (armed_seen)
     );
 
+    llc_sync u_clear_sync (
+        .clk (ring_clk),
+        .d   (clear_acknowledge),
+        .q   (clear_seen)
+    );
+
     wire write_control = access_write & (access_address == ADDRESS_CONTROL);
     wire write_inject = access_write & (access_address == ADDRESS_INJECT) & ~pending;
 
@@ -110,6 +119,28 @@
         end
     end
 
+    // log clear request to the core, started only by a write to LOG while
+    // no earlier request or its acknowledge is seen
+    wire write_log = access_write & (access_address == ADDRESS_LOG) & ~clear_pending & ~clear_seen;
+
+    always @(posedge ring_clk) begin
+        if (ring_rst) begin
+            clear_pending <= 1'b0;
+        end else if (write_log) begin
+            clear_pending <= 1'b1;
+        end else if (clear_seen) begin
+            clear_pending <= 1'b0;
+        end
+    end
+
+    // value read by software, held beside the request and without reset for
+    // the same reason as the inject fields
+    always @(posedge ring_clk) begin
+        if (write_log) begin
+            clear_held <= write_data;
+        end
+    end
+
     // held copy for the core, without reset: after a ring reset drops the
     // request, the core can still see it high through its synchronizer
     always @(posedge ring_clk) begin
@@ -133,7 +164,7 @@
     // behind them were not reset, and read zero while the core is busy
     always @(posedge ring_clk) begin
         if (busy_seen) begin
-            shadow <= 94'd0;
+            shadow <= 95'd0;
         end else if (request_seen & ~acknowledge & ~ring_rst) begin
             shadow <= snapshot;
         end
@@ -150,7 +181,7 @@
             ADDRESS_UNCORRECTABLE: read_value = shadow[47:32];
             ADDRESS_FATAL: read_value = shadow[63:48];
             ADDRESS_BADOP: read_value = shadow[79:64];
-            ADDRESS_LOG: read_value = {shadow[93:89], 2'd0, shadow[88:80]};
+            ADDRESS_LOG: read_value = {shadow[93:89], 1'b0, shadow[94], shadow[88:80]};
             default: read_value = 16'd0;
         endcase
     end
@@ -160,5 +191,7 @@
     assign inject_request = request;
     assign inject_fields = request_fields;
     assign snapshot_acknowledge = acknowledge;
+    assign clear_request = clear_pending;
+    assign clear_value = clear_held;
 
 endmodule
