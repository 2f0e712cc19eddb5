--- a/rtl/saft_pixel_loop.sv
+++ b/rtl/saft_pixel_loop.sv
@@ -36,7 +36,8 @@
       accept_read <= 1'b0;
     end else begin
       accept_valid <= pick_valid;
-      accept_read <= pick_valid || drain_read;
+      // A first contribution never uses its word, so only the drain can read for it.
+      accept_read <= (pick_valid && !pick_first) || drain_read;
     end
   end
 
@@ -101,7 +102,8 @@
       data_valid <= read_valid;
   end
 
-  // A first contribution adds to zero, so it takes neither the bank nor a forwarded sum.
+  // A first contribution adds to zero, so it takes neither the bank nor a forwarded sum. Its bank word was not read
+  // and holds whatever the last read left.
   always_ff @(posedge clk) begin
     data_address <= read_address;
     data_product <= read_product;
