diff -ruN a/rtl/frc_bank.v b/rtl/frc_bank.v
--- a/rtl/frc_bank.v	2026-12-23 06:24:26.373525187 +0000
+++ b/rtl/frc_bank.v	2026-12-23 06:24:26.451322521 +0000
@@ -17,6 +17,7 @@
     input  wire [5:0]  sweep_address,
     output wire        busy,
     output wire        emit,
+    output wire        clipped,
     output wire [5:0]  result_address,
     output wire [23:0] result_re,
     output wire [23:0] result_im
@@ -41,6 +42,7 @@
     reg  [47:0] result_word;
     reg         result_final;
     reg  [47:0] older_word;
+    reg         update_clipped;
 
     // Stage valids
     always @(posedge clk) begin
@@ -110,6 +112,16 @@
     wire [23:0] updated_im  = overflow_im ? limit_im : sum_im[23:0];
     wire [47:0] updated     = {updated_im, updated_re};
 
+    // Clip event, for STATUS
+    // It is clocked with the stage valids and never from a stage gate, so that it
+    // falls again in the cycle after the last update of a run.
+    always @(posedge clk) begin
+        if (!rst_n)
+            update_clipped <= 1'b0;
+        else
+            update_clipped <= update_valid && (overflow_re || overflow_im);
+    end
+
     // Write back: the sum, or zero on a final contribution and during the clear sweep
     wire        write_zero    = addend_final || sweep_active;
     wire        write_enable  = update_valid || sweep_active;
@@ -154,6 +166,7 @@
 
     assign busy           = lookup_valid || update_valid || result_valid;
     assign emit           = result_valid && result_final;
+    assign clipped        = update_clipped;
     assign result_address = result_word_address;
     assign result_re      = result_word[23:0];
     assign result_im      = result_word[47:24];
diff -ruN a/rtl/frc_csr.v b/rtl/frc_csr.v
--- a/rtl/frc_csr.v	2026-12-23 06:24:26.373551389 +0000
+++ b/rtl/frc_csr.v	2026-12-23 07:55:49.808417177 +0000
@@ -34,6 +34,8 @@
     input  wire        frame_start,
     input  wire        frame_error,
     input  wire        frame_drop,
+    input  wire [7:0]  bank_clipped,
+    input  wire [3:0]  pair_clipped,
     output wire        datapath_clock_enable
 );
 
@@ -56,6 +58,7 @@
     localparam [6:0]  FOLD_RESET   = 7'd64;
     localparam [2:0]  SHIFT_RESET  = 3'd0;
     localparam [31:0] INFO_VALUE   = LANES;
+    localparam [3:0]  REVISION     = 4'd1;
     localparam [31:0] TABLE_BITS   = 32'h1FFF_1FFF;
 
     // Serve states
@@ -87,6 +90,8 @@
     reg         range_error_flag;
     reg         frame_error_flag;
     reg         drop_error_flag;
+    reg         acc_saturated_flag;
+    reg         out_saturated_flag;
     reg  [31:0] frame_count;
     reg  [31:0] read_value;
 
@@ -202,6 +207,14 @@
     wire [31:0] register_result = copy_write ? 32'b0 : read_value;
     wire [31:0] table_result    = copy_write ? 32'b0 : (table_read_data & TABLE_BITS);
 
+    // Saturation flags and revision, joined after the read select
+    // They are ORed onto the selected word, because the change that added
+    // them was made in metal on the acknowledge data inputs.
+    wire        status_read   = address_status && !copy_write;
+    wire        info_read     = (copy_address == ADDRESS_INFO) && !copy_write;
+    wire [31:0] flag_read     = {18'b0, out_saturated_flag && status_read, acc_saturated_flag && status_read, 12'b0};
+    wire [31:0] revision_read = {24'b0, REVISION & {4{info_read}}, 4'b0};
+
     // Acknowledge
     // The acknowledge falls only when the synchronized request falls, so a
     // core reset cannot take back an acknowledge that was already given.
@@ -217,9 +230,9 @@
     always @(posedge clk) begin
         if (acknowledge_load) begin
             if (table_finish)
-                acknowledge_value <= table_result;
+                acknowledge_value <= table_result | flag_read | revision_read;
             else
-                acknowledge_value <= register_result;
+                acknowledge_value <= register_result | flag_read | revision_read;
         end
     end
 
@@ -337,6 +350,24 @@
             drop_error_flag <= 1'b0;
     end
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            acc_saturated_flag <= 1'b0;
+        else if (|bank_clipped)
+            acc_saturated_flag <= 1'b1;
+        else if (status_write && copy_data[12])
+            acc_saturated_flag <= 1'b0;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            out_saturated_flag <= 1'b0;
+        else if (|pair_clipped)
+            out_saturated_flag <= 1'b1;
+        else if (status_write && copy_data[13])
+            out_saturated_flag <= 1'b0;
+    end
+
     // Frame counter
     always @(posedge clk) begin
         if (!rst_n)
diff -ruN a/rtl/frc_output.v b/rtl/frc_output.v
--- a/rtl/frc_output.v	2026-12-23 06:24:26.373615196 +0000
+++ b/rtl/frc_output.v	2026-12-23 07:55:49.808079637 +0000
@@ -16,9 +16,12 @@
     output wire [71:0]  out_index,
     output wire [127:0] out_re,
     output wire [127:0] out_im,
-    output wire         busy
+    output wire         busy,
+    output reg  [3:0]   pair_clipped
 );
 
+    wire [7:0] lane_clipped;
+
     always @(posedge clk) begin
         if (!rst_n)
             out_valid <= 8'd0;
@@ -58,19 +61,25 @@
 
             wire [15:0] saturated_re;
             wire [15:0] saturated_im;
+            wire        clipped_re;
+            wire        clipped_im;
 
             frc_output_round u_round_re (
                 .value        (result_re[24*lane +: 24]),
                 .shift_select (shift_re),
-                .saturated    (saturated_re)
+                .saturated    (saturated_re),
+                .clipped      (clipped_re)
             );
 
             frc_output_round u_round_im (
                 .value        (result_im[24*lane +: 24]),
                 .shift_select (shift_im),
-                .saturated    (saturated_im)
+                .saturated    (saturated_im),
+                .clipped      (clipped_im)
             );
 
+            assign lane_clipped[lane] = clipped_re || clipped_im;
+
             clock_gate u_lane_gate (
                 .clk         (gated_clk),
                 .enable      (emit[lane] || !rst_n),
@@ -91,4 +100,17 @@
         end
     endgenerate
 
+    // Clipped bins that leave, by pair of lanes, for STATUS
+    // Like out_valid, these load on every edge, so they never hold a clip
+    // after the last bin of a run.
+    wire [7:0] sent_clipped = emit & lane_clipped;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            pair_clipped <= 4'd0;
+        else
+            pair_clipped <= {sent_clipped[7] || sent_clipped[6], sent_clipped[5] || sent_clipped[4],
+                             sent_clipped[3] || sent_clipped[2], sent_clipped[1] || sent_clipped[0]};
+    end
+
 endmodule
diff -ruN a/rtl/frc_output_round.v b/rtl/frc_output_round.v
--- a/rtl/frc_output_round.v	2026-12-23 06:24:26.373626599 +0000
+++ b/rtl/frc_output_round.v	2026-12-23 07:20:50.493669364 +0000
@@ -2,7 +2,8 @@
 module frc_output_round (
     input  wire [23:0] value,
     input  wire [7:0]  shift_select,
-    output wire [15:0] saturated
+    output wire [15:0] saturated,
+    output wire        clipped
 );
 
     // floor((x + 2^(s-1)) / 2^s) equals (x >>> s) plus bit s-1 of x, so the
@@ -41,4 +42,8 @@
 
     assign saturated = too_high ? 16'h7FFF : (too_low ? 16'h8000 : rounded);
 
+    // The low limit is decided before the round-up, as in the saturation above,
+    // so a value that the round-up carries onto -0x8000 also counts as clipped.
+    assign clipped = too_high || too_low;
+
 endmodule
diff -ruN a/rtl/pohang_frc.v b/rtl/pohang_frc.v
--- a/rtl/pohang_frc.v	2026-12-23 06:24:26.373735490 +0000
+++ b/rtl/pohang_frc.v	2026-12-23 07:55:49.808665688 +0000
@@ -94,6 +94,8 @@
     wire        frame_error;
     wire        frame_drop;
     wire        datapath_clock_enable;
+    wire [7:0]  bank_clipped;
+    wire [3:0]  pair_clipped;
 
     frc_csr #(
         .LANES (LANES)
@@ -124,6 +126,8 @@
         .frame_start           (frame_start),
         .frame_error           (frame_error),
         .frame_drop            (frame_drop),
+        .bank_clipped          (bank_clipped),
+        .pair_clipped          (pair_clipped),
         .datapath_clock_enable (datapath_clock_enable)
     );
 
@@ -334,6 +338,7 @@
                 .sweep_address  (sweep_address),
                 .busy           (bank_busy[bank]),
                 .emit           (emit[bank]),
+                .clipped        (bank_clipped[bank]),
                 .result_address (result_address[6*bank +: 6]),
                 .result_re      (result_re[24*bank +: 24]),
                 .result_im      (result_im[24*bank +: 24])
@@ -359,7 +364,8 @@
         .out_index      (out_index),
         .out_re         (out_re),
         .out_im         (out_im),
-        .busy           (output_busy)
+        .busy           (output_busy),
+        .pair_clipped   (pair_clipped)
     );
 
     // Pipeline empty: no stage valid from the input register to the output register
