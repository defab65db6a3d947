--- rtl/fp_packer_lane.sv
+++ rtl/fp_packer_lane.sv
@@ -93,11 +93,13 @@
     // class table entry
     logic [3:0] class_in;
     logic [5:0] entry;
+    logic       remark;
     logic [3:0] class_out;
 
     assign class_in = info[43:40];
     assign entry = final_color[1] ? class_row[2] : (final_color[0] ? class_row[1] : class_row[0]);
-    assign class_out = entry[1] ? entry[5:2] : class_in;
+    assign remark = entry[1] & ~entry[0];
+    assign class_out = remark ? entry[5:2] : class_in;
 
     logic         fields_vld_q;
     logic [111:0] fields_q;
@@ -120,7 +122,7 @@
 
     always_ff @(posedge fields_clk) begin
         fields_q <= {info[39:0], info[51:44],
-                     info[71:52], info[89:78], class_in, class_out, final_color, entry[0], entry[1],
+                     info[71:52], info[89:78], class_in, class_out, final_color, entry[0], remark,
                      info[73:72], mcolor_q, enables, line_tag};
     end
 
