--- a/rtl/prach_accumulator.v
+++ b/rtl/prach_accumulator.v
@@ -234,6 +234,7 @@
     reg [1:0]  write_wait;
     reg        write_final_q;
     reg [10:0] address_q;
+    reg        done_pre_q;
     reg        done_q;
 
     wire read_request       = read_now | read_q;
@@ -250,6 +251,7 @@
             write_wait    <= 2'd0;
             write_final_q <= 1'b0;
             address_q     <= 11'd0;
+            done_pre_q    <= 1'b0;
             done_q        <= 1'b0;
         end else begin
             store_read_q  <= read_request;
@@ -257,7 +259,8 @@
             write_high_q  <= write_high;
             write_wait    <= {write_high_request & ~write_high, write_low_request & ~write_low};
             write_final_q <= write_high & exit_final;
-            done_q        <= write_q & write_final_q;
+            done_pre_q    <= write_q & write_final_q;
+            done_q        <= done_pre_q;
             if (read_now)
                 address_q <= {beam_tone, beam_row, 1'b0};
             else if (read_q)
