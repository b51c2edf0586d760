diff --git a/rtl/rdec_entropy.sv b/rtl/rdec_entropy.sv
index d218a63..b9ba97f 100644
--- a/rtl/rdec_entropy.sv
+++ b/rtl/rdec_entropy.sv
@@ -332,7 +332,19 @@ module rdec_entropy (
   // RETURN
   // The return register holds or advances on the ready pin itself.
 
-  assign return_bitpos = {chunk_count, 5'b0} - {13'd0, buffered_bits};
+  // A unit that ends before its first chunk is taken has read no bit, so it returns the position
+  // it started at: the chunk count still points at the start of the first chunk then.
+  logic        chunk_taken;
+
+  always_ff @(posedge clk) begin
+    if (rst || ad_taken) begin
+      chunk_taken <= 1'b0;
+    end else if (chunk_take) begin
+      chunk_taken <= 1'b1;
+    end
+  end
+
+  assign return_bitpos = chunk_taken ? ({chunk_count, 5'b0} - {13'd0, buffered_bits}) : {13'd0, ad_bitpos};
 
   always_ff @(posedge clk) begin
     if (rst) begin
