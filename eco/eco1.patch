diff --git a/rtl/cg_depth_compare.sv b/rtl/cg_depth_compare.sv
index ff2bc10..876e22f 100644
--- a/rtl/cg_depth_compare.sv
+++ b/rtl/cg_depth_compare.sv
@@ -3,28 +3,38 @@
 module cg_depth_compare (
   input  logic [31:0] depth_ref,
   input  logic [31:0] texel,
+  input  logic        round_up,
   input  logic [2:0]  function_select,
   output logic        pass
 );
 
   // classify operands
+  // The texel is compared as texel + round_up in its last place. round_up is set only for a
+  // positive UNORM value whose fraction never carries, so the increment leaves the exponent and
+  // the sign alone and the compare need not wait for it.
   logic unordered;
   logic both_zero;
 
   assign unordered = (depth_ref[30:23] == 8'hFF && depth_ref[22:0] != 23'd0)
                   || (texel[30:23] == 8'hFF && texel[22:0] != 23'd0);
-  assign both_zero = depth_ref[30:0] == 31'd0 && texel[30:0] == 31'd0;
+  assign both_zero = depth_ref[30:0] == 31'd0 && texel[30:0] == 31'd0 && !round_up;
 
   // map both operands to unsigned keys in value order
   logic [31:0] ref_key;
   logic [31:0] texel_key;
+  logic [31:0] ref_below;
+  logic        key_less;
+  logic        word_equal;
   logic        equal;
   logic        less;
 
   assign ref_key = depth_ref[31] ? ~depth_ref : {1'b1, depth_ref[30:0]};
   assign texel_key = texel[31] ? ~texel : {1'b1, texel[30:0]};
-  assign equal = depth_ref == texel || both_zero;
-  assign less = ref_key < texel_key && !both_zero;
+  assign ref_below = depth_ref - 32'd1;
+  assign key_less = ref_key < texel_key;
+  assign word_equal = depth_ref == texel;
+  assign equal = round_up ? ref_below == texel : word_equal || both_zero;
+  assign less = round_up ? key_less || word_equal : key_less && !both_zero;
 
   // apply the function
   always_comb begin
diff --git a/rtl/cg_output_path.sv b/rtl/cg_output_path.sv
index 5078ec7..2512a41 100644
--- a/rtl/cg_output_path.sv
+++ b/rtl/cg_output_path.sv
@@ -184,25 +184,44 @@ module cg_output_path (
     out_tag <= third_tag;
   end
 
+  logic [3:0] pass;
+
   for (genvar k = 0; k < 4; k++) begin : g_texel
     logic [31:0] texel;
+    logic [1:0]  passed;
+    logic [31:0] fraction;
 
     // insert the UNORM average
     // The average has a register of its own in cycle 18 and is picked here, so that the
     // division by three ends at a register and not at the four texel selects.
     assign texel = second_synthesized[k] ? average_unorm : second_texel[k];
 
+    // count the compares of the other three texels
+    // At a corner these are the three fetched texels, and the synthesized texel returns the fraction.
+    assign passed = 2'(pass[(k + 1) % 4]) + 2'(pass[(k + 2) % 4]) + 2'(pass[(k + 3) % 4]);
+
+    always_comb begin
+      case (passed)
+        2'd0: fraction = 32'h0000_0000;
+        2'd1: fraction = 32'h3EAA_AAAB;
+        2'd2: fraction = 32'h3F2A_AAAB;
+        default: fraction = 32'h3F80_0000;
+      endcase
+    end
+
     cg_output_stage u_output_stage (
       .clk_convert    (clk_third),
       .clk_result     (clk_fourth),
       .texel          (texel),
       .format         (second_format),
       .channel        (second_channel),
-      .use_average    (second_synthesized[k] && second_format[1] && second_channel == 2'd0),
+      .use_average    (second_synthesized[k] && second_channel == 2'd0 && (second_format[1] || second_compare_enable)),
       .average_float  (average_float),
       .compare_enable (third_compare_enable),
       .compare_func   (third_compare_func),
       .depth_ref      (third_depth_ref),
+      .fraction       (fraction),
+      .pass           (pass[k]),
       .result         (out_data[32*k+:32])
     );
   end
diff --git a/rtl/cg_output_stage.sv b/rtl/cg_output_stage.sv
index 130380f..ec5f09e 100644
--- a/rtl/cg_output_stage.sv
+++ b/rtl/cg_output_stage.sv
@@ -11,6 +11,8 @@ module cg_output_stage (
   input  logic        compare_enable,
   input  logic [2:0]  compare_func,
   input  logic [31:0] depth_ref,
+  input  logic [31:0] fraction,
+  output logic        pass,
   output logic [31:0] result
 );
 
@@ -76,21 +78,26 @@ module cg_output_stage (
 
   assign rounded_value = {value_q[31:23], value_q[22:0] + {22'd0, round_up_q}};
 
-  // compare or pass the value
+  // pick the value
   logic [31:0] sample;
-  logic        pass;
 
   assign sample = use_average_q ? average_float : rounded_value;
 
+  // compare the value before its rounding increment
   cg_depth_compare u_depth_compare (
     .depth_ref       (depth_ref),
-    .texel           (sample),
+    .texel           (value_q),
+    .round_up        (round_up_q),
     .function_select (compare_func),
     .pass            (pass)
   );
 
+  // take the fraction of the fetched texels, the compare or the value
+  // With compare on, use_average_q marks the synthesized texel of a corner quad.
   always_ff @(posedge clk_result) begin
-    if (compare_enable) begin
+    if (compare_enable && use_average_q) begin
+      result <= fraction;
+    end else if (compare_enable) begin
       result <= pass ? 32'h3F80_0000 : 32'h0000_0000;
     end else begin
       result <= sample;
