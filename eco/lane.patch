Late change of the lane: run flags on the hash table's insert ports

--- a/rtl/lane/lzc_hash_unit.sv
+++ b/rtl/lane/lzc_hash_unit.sv
@@ -207,8 +207,51 @@
   assign look0  = index_valid & index_live0;
   assign look1  = index_valid & index_live1 & ~skip1;
 
+  // Run windows: four equal bytes. Window 1 is window 0 one byte on, so the
+  // two share the compares of their middle bytes.
+  logic [3:0] byte_equal;
+  logic       run0;
+  logic       run1;
+
+  assign byte_equal[0] = index_window0[7:0] == index_window0[15:8];
+  assign byte_equal[1] = index_window0[15:8] == index_window0[23:16];
+  assign byte_equal[2] = index_window0[23:16] == index_window0[31:24];
+  assign byte_equal[3] = index_window0[31:24] == index_window1[31:24];
+  assign run0          = &byte_equal[2:0];
+  assign run1          = &byte_equal[3:1];
+
+  // Run flag of each insert port
+  logic run_flag0;
+  logic run_flag1;
+  logic suppress0;
+  logic suppress1;
+  logic insert0;
+  logic insert1;
+
+  assign suppress0 = run0 & run_flag0;
+  assign suppress1 = run1 & run_flag1;
+  assign insert0   = look0 & ~suppress0;
+  assign insert1   = look1 & ~suppress1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      run_flag0 <= 1'b0;
+    end else if (advance & insert0) begin
+      run_flag0 <= run0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      run_flag1 <= 1'b0;
+    end else if (advance & insert1) begin
+      run_flag1 <= run1;
+    end
+  end
+
   logic [127:0] bank_filled [2];
   logic [1:0]   table_enable;
+  logic [1:0]   table_write_enable;
   logic [6:0]   table_address [2];
   logic [1:0]   table_filled;
   logic [63:0]  table_write_data [2];
@@ -225,13 +268,23 @@
     assign table_address[b]  = (index_live0 & (bank0 == 1'(b))) ? word0 : word1;
     assign table_filled[b]   = bank_filled[b][table_address[b]];
 
+    // Each port is gated before the merge, so that a written insert keeps its
+    // entry when the other port's insert there is suppressed. The valid flag
+    // follows the gated enable, or it would mark a word of old entries valid.
+    logic write0;
+    logic write1;
+
+    assign write0                = use0 & ~suppress0;
+    assign write1                = use1 & ~suppress1;
+    assign table_write_enable[b] = (write0 | write1) & advance;
+
     // p+1 is written last, so it wins an entry that both positions hit
     for (genvar e = 0; e < 4; e++) begin : g_entry
       logic hit0;
       logic hit1;
 
-      assign hit0 = use0 & (entry0 == 2'(e));
-      assign hit1 = use1 & (entry1 == 2'(e));
+      assign hit0 = write0 & (entry0 == 2'(e));
+      assign hit1 = write1 & (entry1 == 2'(e));
       assign table_write_data[b][16*e +: 16] = hit1 ? {check1, index_position | 12'd1} :
                                                hit0 ? {check0, index_position} : 16'hFFFF;
       assign table_write_mask[b][16*e +: 16] = {16{hit0 | hit1 | ~table_filled[b]}};
@@ -240,7 +293,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n || start) begin
         bank_filled[b] <= '0;
-      end else if (table_enable[b]) begin
+      end else if (table_write_enable[b]) begin
         bank_filled[b][table_address[b]] <= 1'b1;
       end
     end
@@ -253,7 +306,7 @@
     .read_enable   (table_enable[0]),
     .read_address  (table_address[0]),
     .read_data     (table_read_data[0]),
-    .write_enable  (table_enable[0]),
+    .write_enable  (table_write_enable[0]),
     .write_address (table_address[0]),
     .write_data    (table_write_data[0]),
     .write_mask    (table_write_mask[0])
@@ -266,7 +319,7 @@
     .read_enable   (table_enable[1]),
     .read_address  (table_address[1]),
     .read_data     (table_read_data[1]),
-    .write_enable  (table_enable[1]),
+    .write_enable  (table_write_enable[1]),
     .write_address (table_address[1]),
     .write_data    (table_write_data[1]),
     .write_mask    (table_write_mask[1])
