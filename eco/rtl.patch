diff -ru a/rtl/config_decoder.v b/rtl/config_decoder.v
--- a/rtl/config_decoder.v
+++ b/rtl/config_decoder.v
@@ -29,6 +29,7 @@
     input  wire                     status_ready,
     output wire [31:0]              status_data,
     output wire                     status_last,
+    output wire                     count_read,
     output wire                     reply_waiting
 );
 
@@ -77,9 +78,15 @@
     reg        reply_valid;
     reg [2:0]  reply_word;
     reg [31:0] reply_data;
+    reg [3:0]  read_sequence;
 
     wire take = in_valid & in_ready;
 
+    // word 4 takes both counts, which restart from the events after it
+    wire        counts_taken = reply_valid & status_ready & (reply_word == 3'd3);
+    wire [15:0] error_base   = counts_taken ? 16'd0 : error_count;
+    wire        error_full   = &error_base;
+
     // header checks
     wire [7:0]  header_opcode   = in_data[31:24];
     wire [7:0]  header_length   = in_data[23:16];
@@ -233,8 +240,7 @@
 
             // the count follows a cycle later, to keep the decode and the increment apart
             error_seen <= malformed;
-            if (error_seen)
-                error_count <= error_count + 16'd1;
+            error_count <= error_base + {15'd0, error_seen & ~error_full};
         end
     end
 
@@ -260,12 +266,16 @@
             reply_valid <= 1'b0;
             reply_word <= 3'd0;
             reply_data <= 32'd0;
+            read_sequence <= 4'd0;
         end else begin
+            if (counts_taken)
+                read_sequence <= read_sequence + 4'd1;
+
             if (act_status) begin
                 reply_pending <= 1'b1;
                 reply_valid <= 1'b1;
                 reply_word <= 3'd0;
-                reply_data <= {4'h3, 4'h0, 8'd5, header_argument};
+                reply_data <= {4'h3, read_sequence, 8'd5, header_argument};
             end else if (reply_end) begin
                 reply_pending <= 1'b0;
                 reply_valid <= 1'b0;
@@ -291,6 +301,7 @@
     assign status_valid = reply_valid;
     assign status_data = reply_data;
     assign status_last = reply_valid & (reply_word == 3'd5);
+    assign count_read = counts_taken;
     assign reply_waiting = reply_pending;
 
 endmodule
diff -ru a/rtl/stream_arbiter.v b/rtl/stream_arbiter.v
--- a/rtl/stream_arbiter.v
+++ b/rtl/stream_arbiter.v
@@ -17,6 +17,7 @@
     output wire [31:0] fifo_data,
     output wire        fifo_last,
     input  wire [9:0]  fifo_free,
+    input  wire        count_read,
     output wire [15:0] drop_count
 );
 
@@ -52,6 +53,13 @@
 
     wire [31:0] gsm_header = {4'h2, 4'h0, 8'd16, gsm_sequence, 8'h00};
 
+    // drops since the last status reply, held at the top
+    wire        gsm_drop    = gsm_full & ~gsm_room;
+    wire        symbol_drop = ~gsm_full & ~(status_valid & status_room) & symbol_valid & ~symbol_room;
+    wire        drop_now    = decide & (gsm_drop | symbol_drop);
+    wire [15:0] drop_base = count_read ? 16'd0 : dropped;
+    wire        drop_full = &drop_base;
+
     assign symbol_ready = (state == SYMBOL_WRITE) | (state == SYMBOL_DROP);
     assign status_ready = (state == STATUS);
 
@@ -67,6 +75,7 @@
             gsm_word <= 5'd0;
         end else begin
             out_valid <= 1'b0;
+            dropped <= drop_base + {15'd0, drop_now & ~drop_full};
 
             case (state)
                 IDLE: begin
@@ -76,7 +85,6 @@
                             if (gsm_room) begin
                                 state <= GSM_WRITE;
                             end else begin
-                                dropped <= dropped + 16'd1;
                                 gsm_sequence <= gsm_sequence + 8'd1;
                             end
                         end else if (status_valid & status_room) begin
@@ -86,7 +94,6 @@
                                 state <= SYMBOL_WRITE;
                             end else begin
                                 state <= SYMBOL_DROP;
-                                dropped <= dropped + 16'd1;
                             end
                         end
                     end
diff -ru a/rtl/unzha_rake.v b/rtl/unzha_rake.v
--- a/rtl/unzha_rake.v
+++ b/rtl/unzha_rake.v
@@ -298,6 +298,7 @@
     wire        fifo_write_last;
     wire [9:0]  fifo_free_words;
     wire [15:0] drop_count;
+    wire        count_read;
 
     stream_arbiter u_stream_arbiter (
         .clk           (core_clk_root),
@@ -318,6 +319,7 @@
         .fifo_data     (fifo_write_data),
         .fifo_last     (fifo_write_last),
         .fifo_free     (fifo_free_words),
+        .count_read    (count_read),
         .drop_count    (drop_count)
     );
 
@@ -432,6 +434,7 @@
         .status_ready  (status_ready),
         .status_data   (status_data),
         .status_last   (status_last),
+        .count_read    (count_read),
         .reply_waiting (reply_waiting)
     );
 
