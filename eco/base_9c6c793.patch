diff --git b/constraints/mirbat_scl.sdc a/constraints/mirbat_scl.sdc
index fd96456..1ea1c1b 100644
--- b/constraints/mirbat_scl.sdc
+++ a/constraints/mirbat_scl.sdc
@@ -161,17 +161,6 @@ set_max_delay $video_period -ignore_clock_latency -from [get_cells u_rst_sync_vi
 # Video reset level, synchronized
 set_false_path -hold -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins $fifo.u_video_running_sync.sync_meta*/D]
 
-# Video reset level into clk, for the joint FIFO reset
-set_max_delay $video_period -ignore_clock_latency -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins u_joint_sync.sync_meta*/D]
-# Video reset level for the joint FIFO reset, synchronized
-set_false_path -hold -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins u_joint_sync.sync_meta*/D]
-
-# Joint FIFO reset into vid_clk. It asserts the video pointers' reset
-# synchronizer asynchronously and is released through it.
-set_max_delay $core_period -ignore_clock_latency -from [get_cells fifo_joint_q_n*] -to [get_cells u_rst_sync_fifo_video.sync_*]
-# Joint FIFO reset, released through the video side's synchronizer
-set_false_path -hold -from [get_cells fifo_joint_q_n*] -to [get_cells u_rst_sync_fifo_video.sync_*]
-
 # Overflow flag into clk
 set_max_delay $video_period -ignore_clock_latency -from [get_cells $fifo.overflow_flag*] -to [get_pins $fifo.u_overflow_sync.sync_meta*/D]
 # Overflow flag, synchronized
diff --git b/rtl/mirbat_scl.sv a/rtl/mirbat_scl.sv
index 0bbce56..44a3e2a 100644
--- b/rtl/mirbat_scl.sv
+++ a/rtl/mirbat_scl.sv
@@ -77,31 +77,8 @@ module mirbat_scl #(
     .rst_out_n (video_rst_n)
   );
 
-  // Joint FIFO reset
-  // The pointers are reset only when both domains are in reset. Both levels
-  // are sampled in clk through synchronizers and the decision is registered,
-  // so the pulse is whole clk cycles long and reaches both pointer
-  // synchronizers, or is not made at all. An OR of the two pins would give a
-  // runt when one reset rises as the other falls.
-  logic core_held_n;
-  logic video_held_n;
-  logic fifo_joint_q_n;
-
-  scl_sync #(
-    .WIDTH (2)
-  ) u_joint_sync (
-    .clk   (clk),
-    .rst_n (1'b1),
-    .d     ({core_rst_n, video_rst_n}),
-    .q     ({core_held_n, video_held_n})
-  );
-
-  always_ff @(posedge clk) begin
-    fifo_joint_q_n <= core_held_n | video_held_n;
-  end
-
-  // In test mode the pins drive the pointer resets, as the other resets
-  assign fifo_joint_rst_in_n = test_mode ? (rst_n | vid_rst_n) : fifo_joint_q_n;
+  // The FIFO pointers are reset only while both resets are low together
+  assign fifo_joint_rst_in_n = rst_n | vid_rst_n;
 
   scl_reset_sync u_rst_sync_fifo_core (
     .clk       (clk),
diff --git b/rtl/scl_deinterlace.sv a/rtl/scl_deinterlace.sv
index af3a424..6e25245 100644
--- b/rtl/scl_deinterlace.sv
+++ a/rtl/scl_deinterlace.sv
@@ -160,9 +160,7 @@ module scl_deinterlace (
   logic        source_last;
 
   assign take         = pacing || (seq_pix_valid && line_live);
-  // The paced last pass still has pacing set in the abort cycle, so the
-  // abort gates the request too.
-  assign source_valid = take && pass_on && !seq_abort;
+  assign source_valid = take && pass_on;
   assign source_last  = x == LAST_X;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git b/rtl/scl_fetch.sv a/rtl/scl_fetch.sv
index 87e4132..1375d57 100644
--- b/rtl/scl_fetch.sv
+++ a/rtl/scl_fetch.sv
@@ -234,7 +234,6 @@ module scl_fetch (
   logic [3:0] queue_burst [4];
   logic [1:0] queue_head;
   logic [1:0] queue_tail;
-  logic [3:0] queue_stale;
   logic       burst_done;
 
   always_ff @(posedge clk) begin
@@ -260,18 +259,6 @@ module scl_fetch (
     end
   end
 
-  // Bursts launched before a fetch start, including those still in the AR
-  // registers, are written as usual but count in no field's fills
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      queue_stale <= 4'd0;
-    end else if (seq_fetch_start) begin
-      queue_stale <= 4'hf;
-    end else if (launch) begin
-      queue_stale[queue_tail] <= 1'b0;
-    end
-  end
-
   // ------------------------------------------------------------------
   // Read data through the port registers, two channel stages and the fill
   // ------------------------------------------------------------------
@@ -313,11 +300,9 @@ module scl_fetch (
   end
 
   logic        channel_valid;
-  logic        channel_stale;
   logic [2:0]  channel_sel;
   logic [9:0]  channel_addr;
   logic [39:0] channel_data;
-  logic        fill_stale;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -330,14 +315,12 @@ module scl_fetch (
   end
 
   always_ff @(posedge clk) begin
-    channel_stale <= queue_stale[queue_head] || seq_fetch_start;
-    channel_sel   <= queue_sel[queue_head];
-    channel_addr  <= {queue_burst[queue_head], beat};
-    channel_data  <= port_data;
-    fill_stale    <= channel_stale || seq_fetch_start;
-    fill_sel      <= channel_sel;
-    fill_addr     <= channel_addr;
-    fill_data     <= channel_data;
+    channel_sel  <= queue_sel[queue_head];
+    channel_addr <= {queue_burst[queue_head], beat};
+    channel_data <= port_data;
+    fill_sel     <= channel_sel;
+    fill_addr    <= channel_addr;
+    fill_data    <= channel_data;
   end
 
   // ------------------------------------------------------------------
@@ -348,7 +331,7 @@ module scl_fetch (
   logic [9:0] t_needed;
   logic       line_filled;
 
-  assign line_filled = fill_valid && fill_addr == LAST_WORD && !fill_stale;
+  assign line_filled = fill_valid && fill_addr == LAST_WORD;
 
   // Pass m reads T lines up to m+1 for F = 0, except in the last pass
   assign t_needed = di_pass_m + ((field_f || video_ended) ? 10'd1 : 10'd2);
@@ -386,13 +369,10 @@ module scl_fetch (
       check_pass_m      <= 10'd0;
       check_bursts_open <= 3'd0;
     end else begin
-      // A pass whose start meets the abort never runs
-      if (seq_abort) begin
-        check_pass_open <= 1'b0;
-      end else if (di_pass_start) begin
+      if (di_pass_start) begin
         check_pass_open <= 1'b1;
         check_pass_m    <= di_pass_m;
-      end else if (di_pass_end) begin
+      end else if (di_pass_end || seq_abort) begin
         check_pass_open <= 1'b0;
       end
       if (late_fetch_event) begin
diff --git b/rtl/scl_line_buffers.sv a/rtl/scl_line_buffers.sv
index caa90d3..9390ab4 100644
--- b/rtl/scl_line_buffers.sv
+++ a/rtl/scl_line_buffers.sv
@@ -169,10 +169,8 @@ module scl_line_buffers (
     endcase
   end
 
-  // A fill and a read meet on one macro only in a pass that started before
-  // its lines were filled. The request registers then give the macro to the
-  // fill, and that read returns undefined data. The fetch checks that no
-  // other pass reads a buffer being filled.
+  // A macro takes one access a cycle
+  fill_read_apart: assert property (@(posedge clk) (fill_hit & read_hit) == 5'd0);
   lb_c_one_access: assert property (@(posedge clk) !lb_c_we || lb_c_en);
 
 endmodule
