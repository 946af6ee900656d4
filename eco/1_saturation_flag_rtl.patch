Release 1.1 RTL: the solver reports a limited entry, and the sequencer keeps the saturated flag for result bit 127

diff -ru a/rtl/ame_sequencer.sv b/rtl/ame_sequencer.sv
--- a/rtl/ame_sequencer.sv	2026-12-23 02:30:56.661555070 +0000
+++ b/rtl/ame_sequencer.sv	2026-12-23 02:31:02.599815677 +0000
@@ -33,6 +33,7 @@
     output logic         cu_finish,
 
     input  logic         pass_done,
+    input  logic         solve_saturation,
     input  logic [26:0]  pass_cost,
     input  logic         update_zero,
     input  logic [15:0]  update_dv0x,
@@ -57,6 +58,7 @@
     logic [2:0]  pass_count;
     logic        finish_now;
     logic [8:0]  subblocks;
+    logic        cu_saturated;
 
     // Add an update to a vector and limit it
     function automatic logic [15:0] clamp_add(input logic [15:0] vector, input logic [15:0] delta);
@@ -162,6 +164,18 @@
         end
     end
 
+    // Note a limited value in any solve of the CU
+    // The flag runs on the ungated clock, so that it clears in the cycle that starts the next CU.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            cu_saturated <= 1'b0;
+        end else if (state == IDLE && cu_start) begin
+            cu_saturated <= 1'b0;
+        end else if (solve_saturation) begin
+            cu_saturated <= 1'b1;
+        end
+    end
+
     // Build the result word of the last pass
     always_ff @(posedge clk) begin
         if (finish_now) begin
@@ -174,7 +188,7 @@
             result_word[122:96]  <= pass_cost;
             result_word[125:123] <= pass_count;
             result_word[126]     <= cu_model6;
-            result_word[127]     <= 1'b0;
+            result_word[127]     <= cu_saturated;
         end
     end
 
diff -ru a/rtl/ame_solver.sv b/rtl/ame_solver.sv
--- a/rtl/ame_solver.sv	2026-12-23 02:30:56.661599974 +0000
+++ b/rtl/ame_solver.sv	2026-12-23 03:42:34.806145577 +0000
@@ -14,6 +14,7 @@
     input  logic [1079:0] sums,
 
     output logic          pass_done,
+    output logic          saturation,
     output logic          update_zero,
     output logic [15:0]   update_dv0x,
     output logic [15:0]   update_dv0y,
@@ -82,6 +83,8 @@
     logic [49:0] scale2_sum;
     logic [49:0] scale2_shifted;
     logic [31:0] scale_result;
+    logic [4:0]  scale_shift;
+    logic        scale_overflow;
     logic        scale3_valid;
     logic [2:0]  scale3_column;
     logic [2:0]  scale3_pivot;
@@ -133,6 +136,11 @@
         sum_at = all_sums[40*index +: 40];
     endfunction
 
+    // Tell whether a value lies outside the 32-bit signed range, from its bits above bit 30
+    function automatic logic overflows(input logic [18:0] upper);
+        overflows = !(upper == {19{1'b0}} || upper == {19{1'b1}});
+    endfunction
+
     // Limit a 32-bit signed value
     function automatic logic [31:0] saturate(input logic [49:0] value);
         if (value[49:31] == {19{1'b0}} || value[49:31] == {19{1'b1}}) begin
@@ -360,6 +368,26 @@
         end
     end
 
+    // Flag a scaled or eliminated entry that is limited
+    // The shifted scale sum leaves the 32-bit range when a bit from position 31 + shift up to 48 differs from its
+    // sign. This is tested on the unshifted sum, so that the flag does not wait for the shifter. Rows 4 and 5 are
+    // eliminated in a 4-parameter CU too, but hold no unknown of its system and do not count.
+    always_comb begin
+        scale_shift = reciprocal_length - 5'd1;
+        scale_overflow = 1'b0;
+        for (int b = 31; b < 49; b++) begin
+            if (6'(b) >= 6'd31 + {1'b0, scale_shift} && scale2_sum[b] != scale2_sum[49]) begin
+                scale_overflow = 1'b1;
+            end
+        end
+        saturation = scale2_valid && scale_overflow;
+        for (int i = 0; i < ROWS; i++) begin
+            if (eliminate2_valid && eliminate2_pivot != i[2:0] && (cu_model6 || i < 4) && overflows(eliminate2_shifted[i][49:31])) begin
+                saturation = 1'b1;
+            end
+        end
+    end
+
     // Track the pipeline stages
     always_ff @(posedge clk) begin
         if (!rst_n) begin
diff -ru a/rtl/azurite_ame.sv b/rtl/azurite_ame.sv
--- a/rtl/azurite_ame.sv	2026-12-23 02:30:56.661835345 +0000
+++ b/rtl/azurite_ame.sv	2026-12-23 02:31:02.599987248 +0000
@@ -144,6 +144,7 @@
     logic         pass_done;
     logic [26:0]  pass_cost;
     logic         update_zero;
+    logic         solve_saturation;
     logic [15:0]  update_dv0x;
     logic [15:0]  update_dv0y;
     logic [15:0]  update_dv1x;
@@ -323,6 +324,7 @@
         .region_end        (region_end),
         .cu_finish         (cu_finish),
         .pass_done         (pass_done),
+        .solve_saturation  (solve_saturation),
         .pass_cost         (pass_cost),
         .update_zero       (update_zero),
         .update_dv0x       (update_dv0x),
@@ -533,6 +535,7 @@
         .sums_valid     (sums_valid),
         .sums           (sums),
         .pass_done      (pass_done),
+        .saturation     (solve_saturation),
         .update_zero    (update_zero),
         .update_dv0x    (update_dv0x),
         .update_dv0y    (update_dv0y),
